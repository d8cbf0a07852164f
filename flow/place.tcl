source flow/common.tcl
source flow/scan_chains.tcl
read_db $::env(BUILD)/3_pdn.odb
setup_timing

set block [ord::get_db_block]

# CELLS FOR REPAIR
# Clock gates and pads are placed by hand, and delay cells are kept for hold repair.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The cells' own limit is 2.5 ns, and a net within it can still feed a bank input past
# that pin's 0.6 ns. The flow holds every net to 1 ns, which is not part of the SDC.
set_max_transition 1.0 [current_design]

# PLACEMENT DENSITY
# The free core is what the rows offer around the macros. The target density leaves
# each strip room for repair and the clock tree without spreading the logic over it.
set site_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_area [expr {$site_area + double([$site getWidth]) * [$site getHeight] * [$row getSiteCount]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {$cell_area / $site_area}]
set density [expr {min(0.75, max(0.55, $utilization + 0.30))}]
puts [format "place: cells %.0f um2 in rows of %.0f um2 (%.1f%%), density %.2f" \
  [expr {$cell_area / 1e6}] [expr {$site_area / 1e6}] [expr {100 * $utilization}] $density]

# SPI PORT UNDER ITS PADS
# The SPI registers talk to their pads and to the register file's read stage in the
# north strip. Left free, the placer spread them over both sides of rows D and E. They are
# set out on a grid in a box at the top edge of the core below the SPI pads and held
# there through global placement, which then draws their logic to them. A region of
# the placer's own made it diverge (GPL-0305).
set pad_xs {}
foreach port {spi_sck spi_cs_n spi_mosi spi_miso} {
  lassign [[$block findBTerm $port] getFirstPinLocation] found x y
  lappend pad_xs $x
}
set core [$block getCoreArea]
set spi_x0 [expr {[tcl::mathfunc::min {*}$pad_xs] - [ord::microns_to_dbu 120]}]
set spi_x1 [expr {[tcl::mathfunc::max {*}$pad_xs] + [ord::microns_to_dbu 120]}]
set spi_y1 [expr {[$core yMax] - [ord::microns_to_dbu 10]}]
set spi_registers {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_spi.* [$inst getName]]} {
    lappend spi_registers [$inst getName]
  }
}
set spi_registers [lsort $spi_registers]
set per_row 24
set pitch_x [expr {($spi_x1 - $spi_x0) / $per_row}]
set pitch_y [ord::microns_to_dbu 15.12]
set index 0
foreach name $spi_registers {
  set inst [$block findInst $name]
  $inst setLocation [expr {$spi_x0 + ($index % $per_row) * $pitch_x}] [expr {$spi_y1 - ($index / $per_row + 1) * $pitch_y}]
  $inst setPlacementStatus LOCKED
  incr index
}
puts "place: [llength $spi_registers] SPI port registers held below the SPI pads"

# GLOBAL PLACEMENT
# Ports sit on the bond pads, so the placer leaves them alone.
global_placement -skip_io -density $density -pad_left 1 -pad_right 1 -routability_driven -timing_driven
foreach name $spi_registers {
  [$block findInst $name] setPlacementStatus PLACED
}

# READ DATA AT THE BANK EDGE
# A bank's read data comes 3 ns after its clock at the slow corner, and the placer had
# put the registers that take it up to 3 repeaters away. Each such register goes in
# front of its own A_DOUT pin, just outside the pin edge, so that the register drives the
# long wire to the logic instead. Legalization moves it by a few um.
set edge_offset [ord::microns_to_dbu 6]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set moved 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - $edge_offset}]
    } else {
      set y [expr {[$box yMax] + $edge_offset}]
    }
    foreach load [$net getITerms] {
      set register [$load getInst]
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [[$register getMaster] isSequential]} {
        $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
        incr moved
      }
    }
  }
  puts "place: [$inst getName], $moved read data registers at the pin edge"
}

# SCAN CHAINS BY LOCATION
set flops [scan_flops]
set units [lsort -command {apply {{a b} {
  expr {[lindex [unit_location $a] 0] - [lindex [unit_location $b] 0]}
}}} [chain_units $flops]]
set chains [lmap members [balance_chains $units $scan_chain_count] {order_chain $members}]
unstitch_chains $flops
stitch_chains $chains $::env(BUILD)/reports/scan_chains.txt

# SPARE CELLS
# Gates and flops for a metal-only ECO stand in groups over the logic rows. The core is cut
# into a grid of 12 x 12 cells, and every grid cell with room for a group gets one, at the
# free place nearest its centre, with the group's centre inside the cell. Free means on a
# row and clear of every hard blockage, which leaves out the banks, their halos, the
# back-to-back gaps and the keep-out. They are made after the scan stitch, so that no spare
# flop joins a chain.
set spare_grid 12
set spare_masters [dict create \
  nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 \
  inv sg13g2_inv_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_1 \
  flop0 sg13g2_sdfrbp_1 flop1 sg13g2_sdfrbp_1 \
  tie_flop0 sg13g2_tielo tie_flop1 sg13g2_tielo tie_high sg13g2_tiehi tie_low sg13g2_tielo]
set spare_lines {
  {flop0 tie_flop0}
  {flop1 tie_flop1}
  {nand2 nor2 and2 or2 inv mux2 buf tie_high tie_low}
}

# Each flop has a tielo of its own on all five inputs, so it sits in reset with its clock
# held low and stays off the clock tree. The gates' 13 inputs share a tiehi and a tielo,
# at most 8 loads each (the Liberty fanout limit), so an ECO finds both constants in every
# group.
set spare_ties {
  tie_flop0 {flop0}
  tie_flop1 {flop1}
  tie_high {nand2 nor2 and2 or2}
  tie_low {inv mux2 buf}
}

proc cut_spans {spans x0 x1} {
  set kept {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend kept $span
      continue
    }
    if {$a < $x0} {
      lappend kept [list $a $x0]
    }
    if {$x1 < $b} {
      lappend kept [list $x1 $b]
    }
  }
  return $kept
}

proc common_spans {first second} {
  set common {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

# Free spans at each row height
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [$blockage getBBox]
  }
}
set free_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blockage $hard_blockages {
    if {[$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
      set spans [cut_spans $spans [$blockage xMin] [$blockage xMax]]
    }
  }
  dict lappend free_spans [$box yMin] {*}$spans
  dict set row_orient [$box yMin] [$row getOrient]
}

# Places where a whole group fits, as a row and a range of lower-left x on the site grid
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set group_width 0
foreach line $spare_lines {
  set width 0
  foreach kind $line {
    incr width [[[ord::get_db] findMaster [dict get $spare_masters $kind]] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}
set group_height [expr {[llength $spare_lines] * $row_height}]
set places {}
dict for {y spans} $free_spans {
  for {set line 1} {$line < [llength $spare_lines]} {incr line} {
    set above [expr {$y + $line * $row_height}]
    if {[dict exists $free_spans $above]} {
      set spans [common_spans $spans [dict get $free_spans $above]]
    } else {
      set spans {}
    }
  }
  foreach span $spans {
    lassign $span x0 x1
    set low [expr {($x0 + $site_width - 1) / $site_width * $site_width}]
    set high [expr {($x1 - $group_width) / $site_width * $site_width}]
    if {$low <= $high} {
      lappend places [list $y $low $high]
    }
  }
}

# One group for each grid cell
set pitch_x [expr {double([$core dx]) / $spare_grid}]
set pitch_y [expr {double([$core dy]) / $spare_grid}]
set groups {}
for {set column 0} {$column < $spare_grid} {incr column} {
  for {set grid_row 0} {$grid_row < $spare_grid} {incr grid_row} {
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]
    set nearest {}
    foreach place $places {
      lassign $place y low high
      set x [expr {round(($centre_x - $group_width / 2.0) / $site_width) * $site_width}]
      set x [expr {min($high, max($low, $x))}]
      set dx [expr {$x + $group_width / 2.0 - $centre_x}]
      set dy [expr {$y + $group_height / 2.0 - $centre_y}]
      if {abs($dx) > $pitch_x / 2 || abs($dy) > $pitch_y / 2} {
        continue
      }
      set distance [expr {hypot($dx, $dy)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $x $y]
      }
    }
    if {$nearest ne ""} {
      lappend groups [list $column $grid_row {*}[lrange $nearest 1 2]]
    }
  }
}

foreach group $groups {
  lassign $group column grid_row x y
  set prefix spare_${column}_${grid_row}
  set line_y $y
  foreach line $spare_lines {
    set cell_x $x
    foreach kind $line {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $spare_masters $kind]] ${prefix}_$kind]
      $inst setOrient [dict get $row_orient $line_y]
      $inst setLocation $cell_x $line_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
    incr line_y $row_height
  }
  dict for {tie kinds} $spare_ties {
    set net [odb::dbNet_create $block ${prefix}_${tie}_net]
    foreach iterm [[$block findInst ${prefix}_$tie] getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach kind $kinds {
      foreach iterm [[$block findInst ${prefix}_$kind] getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
    }
  }
}

# The supply pins are joined first, because global_connect passes over a dont_touch cell
# without a word. A dont_touch flop stops the tree builder (ODB-0370), so the flops stay
# free. Their pins are on no timed path, which keeps every repair away from them.
global_connect
foreach group $groups {
  lassign $group column grid_row
  dict for {kind master} $spare_masters {
    if {![string match flop* $kind]} {
      [$block findInst spare_${column}_${grid_row}_$kind] setDoNotTouch 1
    }
  }
}

# SPARE REPORT
# Leakage is each cell's cell_leakage_power in the typical Liberty.
set file [open [lindex [dict get $liberty typ] 0]]
set typical [read $file]
close $file
if {![regexp {leakage_power_unit : "1pW"} $typical]} {
  error "typical Liberty does not give leakage in pW"
}
set spare_cells [dict create]
foreach kind [dict keys $spare_masters] {
  dict incr spare_cells [dict get $spare_masters $kind] [llength $groups]
}
set file [open $::env(BUILD)/reports/spare_cells.txt w]
puts $file [format "rule: a %d x %d grid over the core (%.2f x %.2f um cells), one group in every cell with room for one, at the free place nearest the cell's centre" \
  $spare_grid $spare_grid [expr {$pitch_x / [$block getDbUnitsPerMicron]}] [expr {$pitch_y / [$block getDbUnitsPerMicron]}]]
puts $file "groups [llength $groups]"
puts $file [format "%-18s %6s %12s %14s" cell count "area (um2)" "leakage (nW)"]
set total_cells 0
set total_area 0
set total_leakage 0
dict for {master count} $spare_cells {
  set start [string first "cell ($master)" $typical]
  if {$start < 0 || ![regexp -start $start {cell_leakage_power : ([0-9.eE+-]+);} $typical match power]} {
    error "no leakage for $master in the typical Liberty"
  }
  set cell [[ord::get_db] findMaster $master]
  set area [expr {$count * [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
  set leakage [expr {$count * $power / 1000.0}]
  puts $file [format "%-18s %6d %12.1f %14.2f" $master $count $area $leakage]
  incr total_cells $count
  set total_area [expr {$total_area + $area}]
  set total_leakage [expr {$total_leakage + $leakage}]
}
puts $file [format "%-18s %6d %12.1f %14.2f" total $total_cells $total_area $total_leakage]
close $file
puts [format "place: %d spare groups, %d cells, %.0f um2, %.1f nW typical leakage" \
  [llength $groups] $total_cells $total_area $total_leakage]

# RESET TREES
# Each reset net reaches over a thousand flops across a strip, and the repair's fanout
# buffering made chains of small buffers up to eight deep with 1.5 ns edges, which missed
# recovery and the clock gates' enable check. Every net with more than 32 reset pins gets a
# tree instead: its loads are cut into groups of at most 8 by halving along the longer
# side, each group gets a buffer at its centre, and the same is done with those buffers
# until the root drives 8 or fewer.
proc halve_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halve_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [halve_groups [lrange $sorted $half end] $size]]
}

proc build_reset_tree {net cell size} {
  set block [ord::get_db_block]
  set levels 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
      }
    }
    if {[llength $loads] <= $size} {
      return $levels
    }
    foreach group [halve_groups $loads $size] {
      set x 0
      set y 0
      foreach load $group {
        set x [expr {$x + [lindex $load 1]}]
        set y [expr {$y + [lindex $load 2]}]
      }
      incr ::reset_buffer_count
      insert_buffer -buffer_cell $cell -load_pins [lmap load $group {lindex $load 0}] \
        -location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] \
          [ord::dbu_to_microns [expr {$y / [llength $group]}]]] \
        -buffer_name reset_tree_$::reset_buffer_count -net_name reset_tree_net_$::reset_buffer_count
    }
    incr levels
  }
}

set ::reset_buffer_count 0
foreach net [$block getNets] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {$resets > 32 && [$net getSigType] ni {POWER GROUND CLOCK}} {
    set name [$net getName]
    set levels [build_reset_tree $net sg13g2_buf_8 8]
    puts "place: reset tree on $name, $resets reset pins, $levels levels"
  }
}

# BIST INPUTS AT THE BANK EDGE
# The BIST sequencer broadcasts its address, data and controls to all eleven banks, and
# the slew repair left a buffer up to 820 um from a bank's A_BIST pins, past their 0.476 ns
# limit at the typical corner. Each bank gets its own buffers just outside its pin edge,
# at most 8 pins a buffer (the cells' fanout limit), and the repair below drives the long nets
# to them.
set bist_buffer_count 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }
  set box [$bank getBBox]
  set bank_nets {}
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {![string match A_BIST_* $pin] || $pin eq "A_BIST_CLK" || $net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver [$net_iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match *tie* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend bank_nets [$net getName] [list "[$bank getName]/$pin" $x $y]
  }
  dict for {name pins} $bank_nets {
    foreach group [halve_groups $pins 8] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}]
      set y [lindex $group 0 2]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $edge_offset}]
      } else {
        set y [expr {[$box yMax] + $edge_offset}]
      }
      incr bist_buffer_count
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [lmap pin $group {lindex $pin 0}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name bist_input_$bist_buffer_count -net_name bist_input_net_$bist_buffer_count
    }
  }
}
puts "place: $bist_buffer_count BIST input buffers at the bank pin edges"

# ELECTRICAL AND TIMING REPAIR
# The SDC holds scan_en and test_mode by case analysis, and repair_design leaves a held
# net alone. Both are freed for the electrical repair, so that the scan enable gets its
# buffer tree, and held at their func values again for timing repair.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Synthesis maps for delay without ABC's buffers, so the placed netlist gets its fanout
# trees and drive strengths here. The margin covers what legalization takes back.
estimate_parasitics -placement
repair_electrical
repair_timing -setup -setup_margin 0.1 -repair_tns 100

# DETAILED PLACEMENT
set_placement_padding -global -left 0 -right 0
detailed_placement

# A short second repair mends the paths and the bank input slews (0.6 ns limit) that
# legalization moved, and the cells that it touched are legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 0
repair_electrical
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers arrived after the grid's global connection.
global_connect

write_db $::env(BUILD)/4_place.odb
