# CLOCK TREE QUERIES
# Nets of the clock trunk: the root net and the nets driven by the first LEVELS levels of
# tree buffers below it.
proc clock_trunk_nets {root_name levels} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $root_name]]
  set front $nets
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    lappend nets {*}$next
    set front $next
  }
  return $nets
}

proc clock_arrivals {pins} {
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  return [list $late $early]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Register clock pins below a net, through buffers only.
proc register_clock_pins {net} {
  set pins {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
          lappend next [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *gcp* $master]} {
          lappend pins [iterm_name $iterm]
        }
      }
    }
    set front $next
  }
  return $pins
}

# Leaf buffers of a tree: buffers below NET whose output reaches a register clock pin
# directly, or with SINKS "gates" a clock gate's clock pin.
proc leaf_buffers {net {sinks registers}} {
  set leaves {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} {
        continue
      }
      set is_leaf 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
          lappend next [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *gcp* $master] == ($sinks eq "gates")} {
          set is_leaf 1
        }
      }
      if {$is_leaf} {
        set driver [net_driver $net]
        if {$driver ne "NULL"} {
          lappend leaves $driver
        }
      }
    }
    set front $next
  }
  return $leaves
}

# Pins by their exact flat names, which hold escaped brackets that a pattern would lose.
proc find_pins {names} {
  return [lmap name $names {sta::find_pin $name}]
}

proc mean_late_arrival {names} {
  return [mean [lindex [clock_arrivals [find_pins $names]] 0]]
}

# DELAY AHEAD OF A PIN
# Buffers are added in front of the pin, one at a time, until its late arrival reaches
# the target or the next stage would overshoot it by more than half its own delay. The
# stages sit on top of each other until legalization, so their short nets are left
# without estimated wires.
proc delay_pin_to {pin_name target cell} {
  set block [ord::get_db_block]
  lassign [split $pin_name /] inst_name pin
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set stages 0
  set stage_delay 0
  while {$stages < 40} {
    set arrival [get_property [sta::find_pin $pin_name] arrival_max_rise]
    if {$target - $arrival < max(0.05, 0.5 * $stage_delay)} {
      break
    }
    incr ::clock_delay_count
    insert_buffer -buffer_cell $cell -load_pins [list $pin_name] \
      -location $location -buffer_name clkdelay_$::clock_delay_count \
      -net_name clkdelay_net_$::clock_delay_count
    incr stages
    set stage_delay [expr {[get_property [sta::find_pin $pin_name] arrival_max_rise] - $arrival}]
  }
  return $stages
}

# DELAY BEHIND A CLOCK GATE
# Buffers go in right after the gate's output, ahead of its whole subtree, until the mean
# late arrival of the branch's registers reaches the target. Behind the gate they stop
# with the branch, where buffers ahead of its CLK pin would toggle every cycle.
proc delay_branch_to {inst_name sinks target cell} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set stages 0
  set stage_delay 0
  while {$stages < 40} {
    set arrival [mean_late_arrival $sinks]
    if {$target - $arrival < max(0.05, 0.5 * $stage_delay)} {
      break
    }
    set loads {}
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [iterm_name $iterm]
      }
    }
    incr ::clock_delay_count
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -location $location -buffer_name clkdelay_$::clock_delay_count \
      -net_name clkdelay_net_$::clock_delay_count
    incr stages
    set stage_delay [expr {[mean_late_arrival $sinks] - $arrival}]
  }
  return $stages
}

# BANK CLOCK PINS
# Each bank's clock pins hang on the leaf net of the register tree nearest to its A_CLK
# pin that has room for one more load under the fanout limit of 8. A buffer beside the
# leaf drives the pins, so that the leaf's own registers keep a short net and a sharp
# edge while the bank's wire runs up to a few hundred um.
proc attach_bank_clocks {tree_root banks cell {sinks registers}} {
  set block [ord::get_db_block]
  set leaves [leaf_buffers [$block findNet $tree_root] $sinks]
  set attached {}
  foreach name $banks {
    set inst [$block findInst $name]
    lassign [[$inst findITerm A_CLK] getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
      if {[load_count [output_net $leaf]] > 7} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf net with room for the clock pins of $name"
    }
    set net [output_net $best]
    foreach pin {A_CLK A_BIST_CLK} {
      [$inst findITerm $pin] connect $net
    }
    lassign [$best getLocation] leaf_x leaf_y
    incr ::clock_delay_count
    insert_buffer -buffer_cell $cell -load_pins [list $name/A_CLK $name/A_BIST_CLK] \
      -location [list [ord::dbu_to_microns $leaf_x] [ord::dbu_to_microns $leaf_y]] \
      -buffer_name clkbank_$::clock_delay_count -net_name clkbank_net_$::clock_delay_count
    lappend attached [list $name [$net getName] [ord::dbu_to_microns $best_distance]]
  }
  return $attached
}

# Clock arrival at each bank against the registers that capture its read data and the
# registers that drive its inputs, late at the slow corner and early at the fast one.
proc report_bank_balance {file_name} {
  set file [open $file_name w]
  puts $file [format "%-22s %8s %8s %8s %8s | %8s %8s %8s" bank clk_late read_late read_min \
    read_max clk_early read_early drive_early]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lassign [clock_arrivals [get_pins $name/A_CLK]] clock_late clock_early
    set captures [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat]
    set read_clocks [lsort -unique [lmap pin $captures {
      get_full_name [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    }]]
    lassign [clock_arrivals [find_pins $read_clocks]] read_late read_early
    set starts [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
      -startpoints_only -flat]
    set drive_clocks {}
    foreach start $starts {
      if {[get_property $start is_register_clock]} {
        lappend drive_clocks [get_full_name $start]
      }
    }
    lassign [clock_arrivals [find_pins [lsort -unique $drive_clocks]]] drive_late drive_early
    puts $file [format "%-22s %8.3f %8.3f %8.3f %8.3f | %8.3f %8.3f %8.3f" \
      [string map {u_core. "" .u_macro ""} $name] $clock_late [mean $read_late] \
      [tcl::mathfunc::min {*}$read_late] [tcl::mathfunc::max {*}$read_late] \
      $clock_early [mean $read_early] [mean $drive_early]]
  }
  close $file
  puts [exec cat $file_name]
}

# BANKS FOLLOW THEIR READERS
# A bank hung on the register tree took the leaf nearest to its clock pin, and near channel
# 0's banks that leaf ended a chain of far-sink repeaters from a tree node 1,200 um away,
# across a bank row: after the ECO (probe r7) way 2 was clocked at 5.35 ns at the slow
# corner against 3.65 to 4.18 ns for the registers that read it, 0.95 ns later than the
# clock tree stage's estimate, and setup missed by 0.236 ns on its reads. The banks now hang
# on the nearest leaf of the gate tree, which clocks the readers' own gates among their
# registers in the strip that faces the bank's pin edge and arrives about 1.5 ns ahead of
# them, and delay stages ahead of the bank's clock buffer bring it to the mean late arrival
# of its readers plus OFFSET.
proc banks_follow_readers {offset cell} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set readers {}
    foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
      if {[llength $clock_pin] == 1} {
        lappend readers [get_full_name $clock_pin]
      }
    }
    if {[llength $readers] == 0} {
      error "bank $name: no register captures its read data"
    }
    set readers [lsort -unique $readers]
    set target [expr {[mean_late_arrival $readers] + $offset}]
    set buffer [net_driver [[$inst findITerm A_CLK] getNet]]
    set buffer_pin [iterm_name [input_iterm $buffer]]
    set before [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set stages [delay_pin_to $buffer_pin $target $cell]
    lappend lines [format "%s, %d readers, clock %.3f to %.3f ns (target %.3f), %d delay stages" \
      $name [llength $readers] $before [get_property [get_pins $name/A_CLK] arrival_max_rise] $target $stages]
  }
  return $lines
}

# READERS FOLLOW THEIR BANKS
# The registers that capture a bank's read data sit behind clock gates whose branches are
# balanced to the register tree, while a bank far from the roots is clocked later. Each
# gate whose registers read a bank gets delay stages behind it, up to the earliest clock
# of the banks that it reads less the gap.
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      return [$driver getName]
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[input_iterm $driver] getNet]
  }
  return ""
}

proc readers_follow_banks {gap cell} {
  set targets {}
  set readers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set bank_late [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set captures [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat]
    foreach pin $captures {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
      if {[llength $clock_pin] != 1} {
        continue
      }
      set gate [clock_gate_of [[sta::sta_to_db_pin $clock_pin] getNet]]
      if {$gate eq ""} {
        continue
      }
      set target [expr {$bank_late - $gap}]
      if {![dict exists $targets $gate] || $target < [dict get $targets $gate]} {
        dict set targets $gate $target
      }
    }
  }
  set lines {}
  dict for {gate target} $targets {
    set sinks [register_clock_pins [output_net [[ord::get_db_block] findInst $gate]]]
    set before [mean_late_arrival $sinks]
    if {$target - $before < 0.05} {
      continue
    }
    set stages [delay_branch_to $gate $sinks $target $cell]
    lappend lines [format "%s, %d sinks, %.3f to %.3f ns (target %.3f), %d delay stages" $gate \
      [llength $sinks] $before [mean_late_arrival $sinks] $target $stages]
  }
  return $lines
}

# FANOUT LIMIT ON TREE NETS
# A tree net with more loads than the limit gets its loads split into groups of nearby
# pins, each behind a new buffer, so that every branch gains the same one stage.
proc split_clock_fanout {limit cell} {
  set block [ord::get_db_block]
  set split {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [iterm_name $iterm] $x $y]
      }
    }
    if {[llength $loads] <= $limit} {
      continue
    }
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set loads [lsort -integer -index 1 $loads]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x [mean [lmap member $members {lindex $member 1}]]
      set y [mean [lmap member $members {lindex $member 2}]]
      incr ::clock_delay_count
      insert_buffer -buffer_cell $cell -load_pins [lmap member $members {lindex $member 0}] \
        -location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]] \
        -buffer_name clksplit_$::clock_delay_count -net_name clksplit_net_$::clock_delay_count
    }
    lappend split "[$net getName] ([llength $loads] loads)"
  }
  return $split
}

# FAR SINKS
# The tree builder joins some sinks to a branch point up to 1.2 mm away, and their wires
# detour round the bank rows, so the clock edge at the far end slowed to 0.7 ns. Sinks
# farther than the distance from their driver get a buffer at the centre of each group,
# and a long way back to the driver gets repeaters.
proc buffer_far_sinks {distance cell skip} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance]
  set added {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [regexp $skip [$net getName]]} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        lappend far [list [iterm_name $iterm] $x $y]
      }
    }

    while {[llength $far] > 0} {
      lassign [lindex $far 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $far {
        lassign $sink name x y
        if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $limit / 2} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set far $rest
      set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
      set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
      set load_pins [lmap sink $group {lindex $sink 0}]
      set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set stages [expr {int($span / (2 * $limit))}]

      for {set stage 0} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / ($stages + 1)}]
        set stage_x [expr {round($x + ($driver_x - $x) * $fraction)}]
        set stage_y [expr {round($y + ($driver_y - $y) * $fraction)}]
        incr ::clock_delay_count
        set name clkfar_$::clock_delay_count
        insert_buffer -buffer_cell $cell -load_pins $load_pins \
          -location [list [ord::dbu_to_microns $stage_x] [ord::dbu_to_microns $stage_y]] \
          -buffer_name $name -net_name clkfar_net_$::clock_delay_count
        lassign [split [lindex $load_pins 0] /] load_inst load_pin
        set stage_net [[[$block findInst $load_inst] findITerm $load_pin] getNet]
        set load_pins [list [iterm_name [input_iterm [net_driver $stage_net]]]]
      }
      lappend added [list [$net getName] [llength $group] [expr {$stages + 1}] [ord::dbu_to_microns $span]]
    }
  }
  return $added
}

# PAD CLOCK REPEATERS
# The clk pad's input cell drives the tree's roots through a net that the tree builder
# does not see. Repeaters go at the given points, in order from the roots back to the
# pad: each takes the loads of the one before it, so the pad drives only the last. Their
# output nets are named NET_pad_N, which the trunk rule finds by name.
proc buffer_pad_clock {net_name points cell} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set load_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend load_pins [iterm_name $iterm]
    }
  }
  set added {}
  set stage 0
  foreach point $points {
    incr stage
    incr ::clock_delay_count
    insert_buffer -buffer_cell $cell -load_pins $load_pins -location $point \
      -buffer_name clkpad_$::clock_delay_count -net_name ${net_name}_pad_$stage
    lassign [split [lindex $load_pins 0] /] load_inst load_pin
    set stage_net [[[$block findInst $load_inst] findITerm $load_pin] getNet]
    set driver [net_driver $stage_net]
    lappend added "[$driver getName] at [join $point {, }] um drives [$stage_net getName] ([llength $load_pins] loads)"
    set load_pins [list [iterm_name [input_iterm $driver]]]
  }
  return $added
}

# REPAIR EXCEPTIONS
# With two corners in one session a generated clock takes the slow latency up to its
# divider at the fast corner too, which shows hold misses on the report port and into
# the clk_half_q registers that a one-corner analysis does not have. Those paths are left
# out of the repairs only, and are judged by the one-corner reports.
proc exclude_forwarded_clock_paths {} {
  set_false_path -to [get_ports {rpt_valid rpt_data*}]
  set_false_path -hold -to [get_clocks clk_half_q]
}

# The SDC holds scan_en and test_mode by case analysis, and repair_design leaves a held
# net alone, so both are freed for the electrical repair.
proc repair_electrical {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc restore_forwarded_clock_paths {} {
  unset_path_exceptions -to [get_ports {rpt_valid rpt_data*}]
  unset_path_exceptions -hold -to [get_clocks clk_half_q]
}

# ANTENNAS AFTER A DETAILED ROUTE
# Diodes go where the detailed wiring breaks the ratios, and the router runs again, up
# to three rounds.
proc route_antennas {drc_report iterations} {
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route \
      -output_drc $drc_report \
      -droute_end_iter $iterations \
      -verbose 1
  }
}

# HOLD CELLS AT THEIR SINKS
# Hold repair puts its delay cells next to the driver, so a cell that feeds a far load
# drives the whole wire (over 300 fF). Each new hold cell is moved to the middle of its
# own loads, so that the wire hangs on the stronger original driver, and legalization
# follows.
proc move_hold_cells_to_sinks {snapshot} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || [dict exists $snapshot [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] == 0} {
      continue
    }
    $inst setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
    incr moved
  }
  return $moved
}

# SHIFT HOLD ON THE SCAN INPUTS
# Shift also times each scan flop's functional D pin, on the same clocks and with the same
# delays as capture, whose session repairs it. A shift repair that saw those pins put delay
# cells on functional paths, so the shift sessions leave them out and their cells go on
# the scan-in pins alone.
proc leave_out_functional_hold {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin "[$inst getName]/D"]
    }
  }
  set_false_path -hold -to $pins
  return [llength $pins]
}

# Hold cells of a test mode session carry the mode in their names, so that the final
# database tells which session added each.
proc label_hold_cells {snapshot mode} {
  set labelled 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && ![string match hold_* $name] && ![dict exists $snapshot $name]} {
      $inst rename hold_${mode}_[string range $name 4 end]
      incr labelled
    }
  }
  return $labelled
}

# TEST CLOCK MUXES
# In shift and capture every clock mux passes clk from its A1 pin, which the tree builder
# treats as an early sink near the root, so the registers behind the mux were clocked
# 1.5 ns ahead of the register tree and missed hold into it. The test branch is gated by
# test_mode, which this session holds low, so the muxes are balanced with test_mode held
# high: buffers go in front of A1 until the registers behind the mux reach the register
# tree's mean arrival.
proc balance_test_clock_muxes {target cell} {
  set block [ord::get_db_block]
  set lines {}
  set_case_analysis 1 [get_ports test_mode]
  foreach inst [$block getInsts] {
    if {![string match *_mux.u_cell [$inst getName]]} {
      continue
    }
    set name [$inst getName]
    set sinks [register_clock_pins [output_net $inst]]
    if {[llength $sinks] == 0} {
      continue
    }
    set arrival [get_property [sta::find_pin $name/A1] arrival_max_rise]
    set offset [expr {$target - [mean_late_arrival $sinks]}]
    set stages 0
    if {$offset > 0.05} {
      set stages [delay_pin_to $name/A1 [expr {$arrival + $offset}] $cell]
    }
    lappend lines [format "%s, %d sinks, A1 at %.3f ns, %.3f ns early, %d delay stages" \
      $name [llength $sinks] $arrival $offset $stages]
  }
  set_case_analysis 0 [get_ports test_mode]
  return $lines
}

# SLOW CLOCK NETS
# A tree net whose register or bank clock pins see a slower edge than the limit, which
# the tree builder can leave on a gated branch whose few sinks lie far apart, gets one
# buffer for each group of nearby slow pins. Trunk nets keep their levels. The groups
# are found first and the buffers added after, because a buffer cannot be added while
# the parasitics come from a SPEF (EST-0104).
proc slow_clock_groups {limit skip} {
  set block [ord::get_db_block]
  set slow_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [regexp $skip [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [string match sg13g2_IOPad* [[$driver getMaster] getName]]} {
      continue
    }
    set slow {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [iterm_name $iterm]]
      if {$pin eq "NULL" || $pin eq "" || !([get_property $pin is_register_clock] || [[[$iterm getInst] getMaster] isBlock])} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq ""} {
        continue
      }
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        lassign [$iterm getAvgXY] found x y
        lappend slow [list [iterm_name $iterm] $x $y]
      }
    }
    if {[llength $slow] == 0} {
      continue
    }

    set groups {}
    set radius [ord::microns_to_dbu 40]
    while {[llength $slow] > 0} {
      lassign [lindex $slow 0] seed seed_x seed_y
      set group {}
      set rest {}
      foreach sink $slow {
        lassign $sink name x y
        if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set slow $rest
      lappend groups $group
    }
    lappend slow_nets [list [$net getName] $worst $groups]
  }
  return $slow_nets
}

proc buffer_clock_groups {found cell} {
  set lines {}
  foreach item $found {
    lassign $item net worst groups
    foreach group $groups {
      set x [expr {round([mean [lmap sink $group {lindex $sink 1}]])}]
      set y [expr {round([mean [lmap sink $group {lindex $sink 2}]])}]
      incr ::clock_delay_count
      insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {lindex $sink 0}] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkslew_$::clock_delay_count -net_name clkslew_net_$::clock_delay_count
    }
    lappend lines [format "%s, worst %.3f ns, %d buffers" $net $worst [llength $groups]]
  }
  return $lines
}

# ECO HELPERS
# Placement of every instance, to find afterwards the cells that a repair added, resized
# or moved.
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

proc changed {snapshot inst} {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  return [expr {![dict exists $snapshot $name] || [dict get $snapshot $name] ne $now}]
}

# Unchanged cells are locked around a legalization, so that only new and resized cells
# move. Only the cells locked here are released again, because the banks stay fixed.
proc lock_unchanged {snapshot} {
  set ::locked_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![changed $snapshot $inst]} {
      $inst setPlacementStatus LOCKED
      lappend ::locked_cells $inst
    }
  }
}

proc unlock {} {
  foreach inst $::locked_cells {
    $inst setPlacementStatus PLACED
  }
  set ::locked_cells {}
}

# Signal wires of every net on a changed instance are removed, so that the router
# connects them again.
proc destroy_changed_wires {snapshot} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![changed $snapshot $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# PARASITICS BY CORNER
# Each corner's SPEF is the one nominal extraction with its capacitance unit scaled, by
# 1.12 at the slow corner and 0.88 at the fast one, as the sign-off reads them.
# Cuts take the tech LEF's resistance during the extraction, as in the sign-off, and get
# back the tenth of it that setRC.tcl sets for the repair estimates. This extractor does
# not yet use them (1,000 ohm a cut gives the same SPEF).
proc extract_corner_parasitics {corner file} {
  set tech [ord::get_db_tech]
  set saved {}
  set handle [open $::platform/lef/sg13g2_tech.lef]
  set type ""
  while {[gets $handle line] >= 0} {
    regexp {^LAYER (\S+)} $line -> layer
    regexp {^\s*TYPE\s+(\S+)} $line -> type
    if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      dict set saved $layer [[$tech findLayer $layer] getResistance]
      [$tech findLayer $layer] setResistance $ohms
    }
  }
  close $handle

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $file.nominal
  dict for {layer ohms} $saved {
    [$tech findLayer $layer] setResistance $ohms
  }

  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set input [open $file.nominal]
  set output [open $file w]
  while {[gets $input line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      puts $output "*C_UNIT $scale PF"
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  file delete $file.nominal
}
