source flow/common.tcl
source flow/backend.tcl
read_db $::env(BUILD)/4_place.odb
setup_timing

set block [ord::get_db_block]
set prefix $::env(BUILD)/reports/5_cts

# CELLS FOR REPAIR
# Delay cells are freed here for hold repair. Pads, clock gates, antenna diodes and fill
# stay out of every repair.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_max_transition 1.0 [current_design]

# The falling-edge divider flop takes its clock through an inverter, which is copied to
# the flop so that the tree builder sees a plain sink.
repair_clock_inverters

# BANKS OFF THE TREE
# The tree builder puts macros on a tree of their own that ends about 1.4 ns ahead of the
# gated registers that read them, so the banks' clock pins are taken off here and hung on
# the register tree, one buffer below a leaf, once it is balanced.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getName]
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# CLOCK GATES AMONG THEIR REGISTERS
# The placer draws a clock gate toward the driver of its enable, up to 900 um from the
# registers that it clocks, and the branch behind it was then a nanosecond later than the
# rest of the tree. Each gate goes to the median location of its loads before the tree is
# built.
proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set gates_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [median $xs] [median $ys]
    incr gates_moved
  }
}
detailed_placement
puts "cts: $gates_moved clock gates moved among their loads"

# CLOCK TREE
# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold at most 8 sinks.
# Repeaters every 150 um keep the tree's nets short enough that their routed delay stays
# close to the placement estimate. The router's non-default rule on the trunk is set
# below by hand, because the tree builder's own rule stops timing repair (ODB-0445).
clock_tree_synthesis \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 150 \
  -repair_clock_nets \
  -apply_ndr none

# The roots of the small trees can drive more sinks than the fanout limit allows.
set ::clock_delay_count 0
foreach net [split_clock_fanout 8 sg13g2_buf_8] {
  puts "cts: split tree net $net"
}

# PAD CLOCK REPEATERS
# The clk pad sits on the north edge, about 1,050 um from the roots of the register and
# gated trees in the middle strip, with the ch2 and report queue bank rows between them,
# whose obstructions leave vertical wires only the 40 um channel between the banks. Driven
# by the pad cell alone, that net took 1.2 to 1.45 ns at the slow corner on global routes
# with a 1.5 ns edge, its two roots 0.24 ns apart, and its route went 2,189 to 3,960 um
# round the rows. Three repeaters lead it through the channel: beside the pad, at the
# channel's north end and at its south end. A session on release candidate r3's clock tree
# database read the roots at 0.88 ns, equal within 1 ps, with edges under 0.09 ns and
# 1,663 um of route in all (runs/power.rst).
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set root_ys {}
foreach iterm [[$pad_pin getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend root_ys $y
  }
}
set root_y [mean $root_ys]
set channel {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] && [$box yMax] > $root_y && [$box yMin] < $pad_y} {
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pad_x)}]
    if {$channel eq "" || $distance < [lindex $channel 0]} {
      set channel [list $distance [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } elseif {$distance == [lindex $channel 0]} {
      lset channel 3 [expr {min([lindex $channel 3], [$box yMin])}]
      lset channel 4 [expr {max([lindex $channel 4], [$box yMax])}]
    }
  }
}
if {$channel eq ""} {
  error "cts: no channel between the clk pad and the tree's roots"
}
lassign $channel distance channel_x0 channel_x1 channel_y0 channel_y1
set channel_x [ord::dbu_to_microns [expr {($channel_x0 + $channel_x1) / 2}]]
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set pad_points [list \
  [list $channel_x [expr {[ord::dbu_to_microns $channel_y0] - 5}]] \
  [list $channel_x [expr {[ord::dbu_to_microns $channel_y1] + 5}]] \
  [list [expr {[ord::dbu_to_microns $pad_x] - 15}] [expr {$core_top - 20}]]]
foreach line [buffer_pad_clock [[$pad_pin getNet] getName] $pad_points sg13g2_buf_16] {
  puts "cts: pad clock repeater $line"
}
detailed_placement

# FAR SINKS
# Trunk nets are left alone, so that the rule below still finds them by name.
set trunk_pattern {^(core_clk|core_clk_pad_.*|core_clk_regs|clknet_[0-2]_.*core_clk.*)$}
foreach group [buffer_far_sinks 300 sg13g2_buf_8 $trunk_pattern] {
  puts "cts: far sinks [join $group {, }] um"
}

# Latencies follow the built tree, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
setup_timing
estimate_parasitics -placement

# CLOCK SLEW
# The typical corner's limit of 150 ps is about 0.25 ns at the slow corner, at which this
# session times. Every tree net over it, gated branches included, gets buffers. They come
# ahead of the branch balancing, which then sees their delay, and once more after it for
# the nets of the delay stages and the bank clocks.
foreach line [buffer_clock_groups [slow_clock_groups 0.25 $trunk_pattern] sg13g2_buf_8] {
  puts "cts: slow clock net $line"
}
estimate_parasitics -placement

# GATED AND FREE BRANCHES
# The tree builder balances the branches behind the clock gates against the free register
# tree only coarsely. Each branch whose registers arrive early on average gets buffers
# behind its gate, or ahead of the register tree's root, up to the latest branch. The gate
# of the test clock branch drives the clock muxes alone and is balanced with them below.
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set sinks [register_clock_pins [output_net $inst]]
    if {[llength $sinks] > 0} {
      dict set branches [$inst getName]/CLK $sinks
    }
  }
}
set register_root [net_driver [$block findNet core_clk_regs]]
set register_root_pin [iterm_name [input_iterm $register_root]]
dict set branches $register_root_pin [register_clock_pins [$block findNet core_clk_regs]]

set latest 0
dict for {pin sinks} $branches {
  dict set branch_arrival $pin [mean_late_arrival $sinks]
  set latest [expr {max($latest, [dict get $branch_arrival $pin])}]
}
dict for {pin sinks} $branches {
  set offset [expr {$latest - [dict get $branch_arrival $pin]}]
  if {$pin eq $register_root_pin} {
    set target [expr {[get_property [get_pins $pin] arrival_max_rise] + $offset}]
    set stages [delay_pin_to $pin $target sg13g2_buf_4]
  } else {
    set stages [delay_branch_to [file dirname $pin] $sinks $latest sg13g2_buf_4]
  }
  puts [format "cts: branch %s, %d sinks, %.3f ns early, %d delay stages" \
    $pin [llength $sinks] $offset $stages]
}

foreach line [balance_test_clock_muxes $latest sg13g2_buf_4] {
  puts "cts: test clock mux $line"
}

# BANK CLOCKS
# Each bank hangs on the nearest leaf of the gate tree and is delayed to its readers'
# arrival plus 0.2 ns (banks_follow_readers in flow/backend.tcl). Hung behind the register
# tree's far-sink repeaters, channel 0's banks were clocked 1.2 to 1.7 ns after their
# readers and drivers after the ECO (probe r7): reads missed setup by 0.236 ns, and the
# write data paths carried two or three hold cells each for the same skew.
foreach line [attach_bank_clocks core_clk $banks sg13g2_buf_8 gates] {
  puts "cts: bank clock [join $line {, }] um"
}
estimate_parasitics -placement
foreach line [banks_follow_readers 0.2 sg13g2_buf_4] {
  puts "cts: bank delay $line"
}
estimate_parasitics -placement
foreach line [buffer_clock_groups [slow_clock_groups 0.25 $trunk_pattern] sg13g2_buf_8] {
  puts "cts: slow clock net $line"
}
estimate_parasitics -placement

foreach line [readers_follow_banks 0.2 sg13g2_buf_4] {
  puts "cts: bank readers $line"
}
estimate_parasitics -placement

set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# TRUNK RULE
# The net from the clk pad and its repeaters' nets, the root nets and the first two levels
# of the tree are routed at twice the minimum width and spacing.
create_ndr -name clock_trunk \
  -width {Metal2 0.40 Metal3 0.40 Metal4 0.40 Metal5 0.40} \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in {core_clk core_clk_regs} || [regexp {^(clknet_[0-2]_.*core_clk|core_clk_pad_)} $name]} {
    $net setNonDefaultRule $trunk_rule
    lappend trunk_nets $name
  }
}
puts "cts: trunk rule on [llength $trunk_nets] nets: [join $trunk_nets {, }]"

report_bank_balance $prefix.banks_balanced.txt

# TIMING REPAIR
# Setup first at both corners, then hold with a small margin. Hold cells are counted by
# the instances that the repair adds.
exclude_forwarded_clock_paths
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
set cells_setup [llength [$block getInsts]]
set snapshot [placement_snapshot]
repair_timing -hold -hold_margin 0.05 -verbose
set cells_hold [llength [$block getInsts]]
puts "cts: [move_hold_cells_to_sinks $snapshot] hold cells moved to their sinks"
detailed_placement

# Electrical repair follows hold repair, whose cells can drive long wires.
estimate_parasitics -placement
repair_electrical
set cells_electrical [llength [$block getInsts]]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_bank_balance $prefix.banks.txt

set file [open $prefix.cells.txt w]
puts $file "setup repair cells [expr {$cells_setup - $cells_before}]"
puts $file "hold repair cells [expr {$cells_hold - $cells_setup}]"
puts $file "electrical repair cells [expr {$cells_electrical - $cells_hold}]"
close $file
puts "cts: setup repair added [expr {$cells_setup - $cells_before}] cells, hold repair [expr {$cells_hold - $cells_setup}]"

write_db $::env(BUILD)/5_cts.odb
