source flow/common.tcl
source flow/backend.tcl

set step $::env(ECO_STEP)
set mode $::env(SIGNOFF_MODE)
set prefix $::env(BUILD)/reports/5_3_eco
set changed_file $::env(BUILD)/5_3_eco.changed
set iterations [expr {[info exists ::env(DETAILED_ROUTE_ITERATIONS)] ? $::env(DETAILED_ROUTE_ITERATIONS) : 64}]

# PARASITICS
# The routed database is extracted once, corner by corner, as the sign-off extracts it.
# The later sessions read these files, with placement estimates on the nets that their
# repairs add.
if {$step eq "extract"} {
  read_db $::env(BUILD)/5_2_route.odb
  foreach corner $corners {
    extract_corner_parasitics $corner $::env(BUILD)/5_2_route_$corner.spef
  }
  exit
}

read_db $::env(BUILD)/5_3_eco.odb
set ::clock_tree_built 1
setup_timing
set block [ord::get_db_block]

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_max_transition 1.0 [current_design]

proc load_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::env(BUILD)/5_2_route_$corner.spef
  }
}

proc timing_line {label} {
  return [format "%s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f), %d setup and %d hold endpoints" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc record {line} {
  puts "eco: $line"
  set file [open $::prefix.txt a]
  puts $file $line
  close $file
}

# Cells that a session adds, resizes or moves, so that the last session routes their nets
# again.
proc save_changed {snapshot} {
  set file [open $::changed_file a]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[changed $snapshot $inst]} {
      puts $file [$inst getName]
    }
  }
  close $file
}

# CLOCK SLEW
# Buffers on slow clock nets move the arrival at their registers, so they go in first, in a
# session of their own, and every hold repair after them sees the new tree.
if {$step eq "clock"} {
  load_parasitics
  set snapshot [placement_snapshot]
  set ::clock_delay_count [llength [$block getInsts]]
  set slow_clocks [slow_clock_groups 0.25 {^(core_clk|core_clk_regs|clknet_[0-2]_.*core_clk.*)$}]
  estimate_parasitics -placement
  foreach line [buffer_clock_groups $slow_clocks sg13g2_buf_8] {
    record "slow clock net $line"
  }
  lock_unchanged $snapshot
  detailed_placement
  unlock
  save_changed $snapshot
  # New buffers get their supply pins here, or the grid check finds them unconnected.
  global_connect
  write_db $::env(BUILD)/5_3_eco.odb
  exit
}

# HOLD IN A TEST MODE
# One session for each test mode, which adds and places hold cells without routing them.
# The margin covers what the later routing of the changed nets takes back (up to 0.11 ns
# at the fast corner with a margin of 0.03).
set hold_margin 0.08
if {$step eq "hold"} {
  load_parasitics
  record [timing_line "$mode before"]
  set snapshot [placement_snapshot]
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  move_hold_cells_to_sinks $snapshot
  lock_unchanged $snapshot
  detailed_placement
  unlock

  # Moving the cells to their sinks and legalizing them shortens some of their delays, which
  # left a few endpoints 10 ps short. A second repair mends those where the cells now stand.
  load_parasitics
  if {[sta::worst_slack_cmd min] < 0} {
    set settled [placement_snapshot]
    set cells_second [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin -verbose
    incr added [expr {[llength [$block getInsts]] - $cells_second}]
    lock_unchanged $settled
    detailed_placement
    unlock
  }
  save_changed $snapshot
  load_parasitics
  record "[timing_line "$mode after"], $added hold cells"
  global_connect
  write_db $::env(BUILD)/5_3_eco.odb
  exit
}

# ANTENNAS
# The nets that the ECO routes again can break the antenna ratios. The repair session
# mends them after its own detailed route, while the incremental router holds the new
# guides: a later session reads the main route's guides for those nets from the database,
# and its detailed route stopped with DRT-0206 (checkConnectivity). Each net over the ratio
# gets an sg13g2_antennanp beside each of its four loads farthest from the driver and is
# routed again. Clock nets get no diode, and are listed in the figures.
proc antenna_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {[ant::check_net_violation [$net getName]]} {
      lappend found $net
    }
  }
  return $found
}

proc add_antenna_diodes {nets per_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set added 0
  foreach net $nets {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lassign [$driver getLocation] dx dy
    } else {
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found dx dy
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
      }
    }
    foreach load [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {$per_net - 1}]] {
      lassign $load distance x y
      set inst [odb::dbInst_create $block $master "eco_antenna_[incr ::antenna_serial]"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr added
    }
  }
  return $added
}

# REPAIR IN FUNC
# The last repair session marks the nets of the earlier sessions' cells for the incremental
# route by connecting their pins again, then repairs slew and capacitance, setup by sizing
# and hold, all on the extracted wiring at every corner. Its hold cells stay where the
# repair put them: one moved onto its load's routing cell got no guide from the
# incremental route and was left open.
if {$step eq "repair"} {
  load_parasitics
  exclude_forwarded_clock_paths
  record [timing_line "func before"]
  set snapshot [placement_snapshot]
  set earlier {}
  if {[file exists $changed_file]} {
    set handle [open $changed_file]
    set earlier [lsort -unique [split [string trim [read $handle]] \n]]
    close $handle
  }
  set cells_before [llength [$block getInsts]]

  # A net that an earlier session created has neither wires nor guides, and the incremental
  # router, started on this database, does not know it: connected again it stayed unrouted
  # (686 open nets). Such a net is made again in this session, with the same pins.
  global_route -start_incremental
  set remade 0
  foreach name $earlier {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match *_eco [$net getName]]} {
        continue
      }
      if {[$net getWire] eq "NULL" && [llength [$net getBTerms]] == 0} {
        set new_net [odb::dbNet_create $block "[$net getName]_eco"]
        $new_net setSigType [$net getSigType]
        foreach pin [$net getITerms] {
          $pin disconnect
          $pin connect $new_net
        }
        odb::dbNet_destroy $net
        incr remade
      } else {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  record "func repair: $remade nets of the earlier sessions made again"

  # The clock tree is left as built.
  set tree_cells {}
  foreach inst [$block getInsts] {
    if {[string match clk* [$inst getName]]} {
      lappend tree_cells [$inst getName]
    }
  }
  set_dont_touch [get_cells $tree_cells]

  # Connecting pins again leaves the parasitics out of step with the netlist (EST-0104).
  load_parasitics
  exclude_forwarded_clock_paths
  repair_electrical
  repair_timing -setup -setup_margin 0.03 -repair_tns 100 -sequence sizeup -verbose
  set cells_setup [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set cells_hold [llength [$block getInsts]]
  repair_electrical
  lock_unchanged $snapshot
  detailed_placement
  unlock

  # Nets on the cells of every session lose their wires and are routed again.
  set rerouted [destroy_changed_wires $snapshot]
  foreach name $earlier {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  record "func repair: [expr {$cells_setup - $cells_before}] electrical and setup cells,\
    [expr {$cells_hold - $cells_setup}] hold cells, [llength $earlier] cells of the test mode sessions,\
    $rerouted nets routed again"

  detailed_route \
    -output_drc $prefix.drc.rpt \
    -droute_end_iter $iterations \
    -verbose 1

  set ::antenna_serial 0
  check_antennas
  for {set round 1} {$round <= 2} {incr round} {
    set clock_nets {}
    set nets {}
    foreach net [antenna_nets] {
      if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]]} {
        lappend clock_nets [$net getName]
      } else {
        lappend nets $net
      }
    }
    record "antenna round $round: [llength $nets] signal nets over the ratio,\
      [llength $clock_nets] clock nets left as routed [lrange $clock_nets 0 9]"
    if {[llength $nets] == 0} {
      break
    }
    global_route -start_incremental
    set snapshot [placement_snapshot]
    set added [add_antenna_diodes $nets 4]
    lock_unchanged $snapshot
    detailed_placement
    unlock
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    record "antenna round $round: $added diodes on [llength $nets] nets"
    detailed_route \
      -output_drc $prefix.drc.rpt \
      -droute_end_iter $iterations \
      -verbose 1
    check_antennas
  }
  global_connect
  write_db $::env(BUILD)/5_3_eco.odb
  exit
}

# FIGURES
# The last session checks antennas, placement and open nets, and extracts every corner.
check_antennas -report_file $prefix.antennas.txt
check_placement -verbose
global_connect

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set core_pins 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      incr core_pins
    }
  }
  if {$core_pins >= 2} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "[llength $open] signal nets have no wires after the ECO route: [lrange $open 0 9]"
}

# The database is written ahead of the extraction, which drops the router's patches.
write_db $::env(BUILD)/5_3_eco.odb
foreach corner $corners {
  extract_corner_parasitics $corner $::env(BUILD)/5_3_eco_$corner.spef
  read_spef -corner $corner $::env(BUILD)/5_3_eco_$corner.spef
}
record [timing_line "func after"]
