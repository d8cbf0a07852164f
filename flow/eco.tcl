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
# Clock nets stay on Metal4 and Metal5, as in the routing stage.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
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

# HELD TRUNK
# The ECO's detailed routes re-routed clock trunk nets, which carry the clock_trunk rule,
# and left 9 of them open without a router violation (runs/closure.rst), while the main
# route had left them clean. Wire type FIXED did not hold them. Around each detailed route
# of this stage, every trunk net that keeps its wire becomes a special net whose shapes are
# special wires, which the router takes as fixed obstacles and does not route; its own
# wire is copied into a wire of no net and copied back after the route. A trunk net whose
# pins changed has lost its wire before and is routed as any other net.
proc wire_shapes {wire} {
  set shapes {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via [$point getX] [$point getY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort -unique $shapes]
}

# The patches of a wire (its RECT entries: the router's minimum-area and pin access patches),
# as {layer x0 y0 x1 y1}. dbWirePathItr, which wire_shapes reads, passes over them.
proc wire_patches {wire} {
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set x 0
  set y 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # The rectangle's four offsets from the last point follow the entry.
      set entry [$decoder getJunctionId]
      set offsets {}
      for {set i 0} {$i < 4} {incr i} {
        lappend offsets [$wire getData [expr {$entry + $i}]]
      }
      lassign $offsets x1 y1 x2 y2
      lappend patches [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return [lsort -unique $patches]
}

proc hold_trunk_wires {} {
  set block [ord::get_db_block]
  set ::held_trunk {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
      continue
    }
    set saved [odb::dbWire_create $block]
    $saved append $wire
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [wire_shapes $wire]
    # A via of the held wire also goes in as plain boxes on its metal layers: held as a via
    # alone, its landing pads were not seen by the router, which ran other nets' wires over
    # the trunk's pin via stacks (probe r8: a Metal3 short and two Metal2 spacing markers, each
    # at a trunk buffer's via stack; r7: four such markers).
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            odb::dbSBox_create $swire $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] NONE
          }
        }
      } else {
        odb::dbSBox_create $swire {*}$shape NONE
      }
    }
    # The wire's patches go in too. Left out, they were not seen by the router either, and
    # the ECO's routes ran over the patches beside the trunk buffers' pin via stacks (probe
    # r10: a Metal3 short and three Metal2 spacing markers, each on such a patch).
    set patches [wire_patches $wire]
    foreach patch $patches {
      odb::dbSBox_create $swire {*}$patch NONE
    }
    lappend shapes {*}$patches
    # The router reads a special net's guides too, and stops on them (DRT-0218), so they
    # are taken off for the route and given back after it: a trunk net that a later round
    # frees is routed from them.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend ::held_trunk [list [$net getName] $saved $shapes $guides]
    odb::dbWire_destroy $wire
    $net clearGuides
    $net setSpecial
  }
  return [llength $::held_trunk]
}

proc release_trunk_wires {} {
  set block [ord::get_db_block]
  set changed {}
  foreach held $::held_trunk {
    lassign $held name saved shapes guides
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      lappend changed $name
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $wire append $saved
    odb::dbWire_destroy $saved
    if {[concat [wire_shapes $wire] [wire_patches $wire]] ne $shapes} {
      error "trunk net $name: the wire written back differs from the held one"
    }
    $net clearGuides
    foreach entry $guides {
      lassign $entry layer via_layer x0 y0 x1 y1 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
    }
  }
  set ::held_trunk {}
  return $changed
}

# Cells that a session adds, resizes or moves are legalized away from the trunk's Metal2
# wires and its Via1 and Via2 cuts: a held trunk wire over a changed cell's pin left pin
# access that the router could not mend (a probe on the release's routed database: a short
# and a spacing marker on Metal2 next to clknet_1_1_1_core_clk_regs and
# clknet_2_3_2_core_clk_regs). Placement blockages over those shapes, widened by the
# margin, stand during the legalization; unchanged cells stay locked.
proc legalize_changed {snapshot margin} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin]
  set blockages {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
      continue
    }
    foreach shape [concat [wire_shapes $wire] [wire_patches $wire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        set box [list $x $y $x $y]
      } else {
        lassign $shape layer x0 y0 x1 y1
        if {[$layer getName] ne "Metal2"} {
          continue
        }
        set box [list $x0 $y0 $x1 $y1]
      }
      lassign $box x0 y0 x1 y1
      lappend blockages [odb::dbBlockage_create $block [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
        [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  lock_unchanged $snapshot
  detailed_placement
  unlock
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  return [llength $blockages]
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
  legalize_changed $snapshot 0.6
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
  if {$mode eq "shift"} {
    record "shift: [leave_out_functional_hold] functional D pins left to the capture session"
  }
  load_parasitics
  record [timing_line "$mode before"]
  set snapshot [placement_snapshot]
  set cells_before [llength [$block getInsts]]
  repair_timing -hold -hold_margin $hold_margin -verbose
  set added [expr {[llength [$block getInsts]] - $cells_before}]
  move_hold_cells_to_sinks $snapshot
  legalize_changed $snapshot 0.6

  # Moving the cells to their sinks and legalizing them shortens some of their delays, which
  # left a few endpoints 10 ps short. A second repair mends those where the cells now stand.
  load_parasitics
  if {[sta::worst_slack_cmd min] < 0} {
    set settled [placement_snapshot]
    set cells_second [llength [$block getInsts]]
    repair_timing -hold -hold_margin $hold_margin -verbose
    incr added [expr {[llength [$block getInsts]] - $cells_second}]
    legalize_changed $settled 0.6
  }
  label_hold_cells $snapshot $mode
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
      set inst [odb::dbInst_create $block $master "${::antenna_prefix}[incr ::antenna_serial]"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      incr added
    }
  }
  return $added
}

# A trunk wire on Metal2, or a trunk cut to Metal2, over or next to a cell that this stage
# adds, resizes or moves can block that cell's pin access, and the router cannot move a
# held wire: such a trunk net loses its wire and is routed again from its global route,
# with one pin connected again so that the incremental global router takes it as changed.
# This is done in the repair session only, where the trunk still has the main route's
# guides. In a later round, a freed trunk net was left open (its guides had gone with an
# earlier hold, or were cleared on purpose: the incremental global router gave it none) or
# stopped the router (DRT-0218 on core_clk, with the guides given back); there the
# changed cells are legalized off the trunk and the whole trunk is held.
proc free_trunk_near {insts margin} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin]
  set bin [ord::microns_to_dbu 20]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set freed {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
      continue
    }
    set near 0
    foreach shape [concat [wire_shapes $wire] [wire_patches $wire]] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        if {[[$via getBottomLayer] getName] ni {Metal1 Metal2}} {
          continue
        }
        set sx0 $x; set sy0 $y; set sx1 $x; set sy1 $y
      } else {
        lassign $shape layer sx0 sy0 sx1 sy1
        if {[$layer getName] ne "Metal2"} {
          continue
        }
      }
      for {set bx [expr {$sx0 / $bin}]} {$bx <= $sx1 / $bin && !$near} {incr bx} {
        for {set by [expr {$sy0 / $bin}]} {$by <= $sy1 / $bin && !$near} {incr by} {
          if {![dict exists $boxes "$bx,$by"]} {
            continue
          }
          foreach box [dict get $boxes "$bx,$by"] {
            lassign $box x0 y0 x1 y1
            if {$sx0 <= $x1 && $sx1 >= $x0 && $sy0 <= $y1 && $sy1 >= $y0} {
              set near 1
              break
            }
          }
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      odb::dbWire_destroy $wire
      set iterm [lindex [$net getITerms] 0]
      set inst [$iterm getInst]
      set dont_touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $dont_touch
      lappend freed [$net getName]
    }
  }
  return $freed
}

# The detailed route of this stage, with the trunk held.
proc route_holding_trunk {label report} {
  record "$label: [hold_trunk_wires] trunk nets held"
  detailed_route \
    -output_drc $report \
    -droute_end_iter $::iterations \
    -verbose 1
  record "$label: trunk nets written back, [llength [release_trunk_wires]] of them routed by the router"
}

# Up to two rounds of diodes on the signal nets over the antenna ratio, each with an
# incremental route.
proc antenna_rounds {label name_prefix} {
  set block [ord::get_db_block]
  set ::antenna_serial 0
  set ::antenna_prefix $name_prefix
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
    record "${label}antenna round $round: [llength $nets] signal nets over the ratio,\
      [llength $clock_nets] clock nets left as routed [lrange $clock_nets 0 9]"
    if {[llength $nets] == 0} {
      break
    }
    set trunk_copies [save_trunk_wires]
    global_route -start_incremental
    set snapshot [placement_snapshot]
    set added [add_antenna_diodes $nets 4]
    legalize_changed $snapshot 0.6
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    set restored [restore_lost_trunk_wires $trunk_copies {}]
    record "${label}antenna round $round: $added diodes on [llength $nets] nets,\
      [llength $restored] trunk wires that the global route removed written back: $restored"
    route_holding_trunk "${label}antenna round $round" $::prefix.${name_prefix}$round.drc.rpt
    check_antennas
  }
}

# The incremental global router can remove the wire of a trunk net next to a changed cell
# without giving it guides, and the detailed router then leaves the net open: a probe on
# the release's routed database lost clknet_1_1_3_core_clk_regs so (runs/closure.rst).
# Trunk wires are copied before each incremental global route, and a trunk net that lost
# its wire there, with the same pins and not freed on purpose, gets its copy back.
proc trunk_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc save_trunk_wires {} {
  set block [ord::get_db_block]
  set saved {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] eq "NULL" || $wire eq "NULL"} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set saved [$net getName] [list $copy [trunk_pins $net]]
  }
  return $saved
}

proc restore_lost_trunk_wires {saved freed} {
  set block [ord::get_db_block]
  set restored {}
  dict for {name entry} $saved {
    lassign $entry copy pins
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] eq "NULL" && $name ni $freed && [trunk_pins $net] eq $pins} {
      set wire [odb::dbWire_create $net]
      $wire append $copy
      lappend restored $name
    }
    odb::dbWire_destroy $copy
  }
  return $restored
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
  set trunk_copies [save_trunk_wires]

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
  legalize_changed $snapshot 0.6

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
  set moved {}
  set earlier_cells [dict create]
  foreach name $earlier {
    dict set earlier_cells $name 1
  }
  foreach inst [$block getInsts] {
    if {[changed $snapshot $inst] || [dict exists $earlier_cells [$inst getName]]} {
      lappend moved $inst
    }
  }
  set freed [free_trunk_near $moved 1.0]
  record "func repair: [llength $freed] trunk nets next to [llength $moved] new or changed cells routed again: $freed"
  global_route -end_incremental
  set restored [restore_lost_trunk_wires $trunk_copies $freed]
  record "func repair: [llength $restored] trunk wires that the global route removed written back: $restored"
  record "func repair: [expr {$cells_setup - $cells_before}] electrical and setup cells,\
    [expr {$cells_hold - $cells_setup}] hold cells, [llength $earlier] cells of the test mode sessions,\
    $rerouted nets routed again"

  route_holding_trunk "func repair" $prefix.drc.rpt
  antenna_rounds "" eco_antenna_
  global_connect
  write_db $::env(BUILD)/5_3_eco.odb
  exit
}

# REPAIR ON THE ECO'S OWN EXTRACTION
# The repair session times its new nets on placement estimates, and their routing took
# setup back: with the trunk held, a probe on the release's routed database ended at
# -0.47 ns on 7 endpoints after a repair to +0.03 (runs/closure.rst). One more session
# repairs setup and hold on the routed stage's own extraction (the figures session's
# SPEF) and routes the nets that it touches as the repair session does.
proc load_eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::env(BUILD)/5_3_eco_$corner.spef
  }
}

# SLEW BY HAND
# repair_design stops in the refine session on nets without global routes (RSZ-0074), and
# in the repair session it judged two nets by its own wire estimates and left them over the
# limit at the extraction (the closing run: a nor2_1 driving a bank's A_DIN[27] 110 um away
# at 0.629 ns against the pin's 0.595 ns, and a nand2_2 driving 0.43 pF over 520 um at
# 2.51 ns against 2.507 ns). The pins over their limit at the ECO's own extraction are
# mended here: the driver takes the next drive strength of its own function, and a driver
# that has none, or that stays over the limit, gets a sg13g2_buf_8 beside it that drives
# the net. The output pads' own pins stand apart, as in the sign-off's macro pin limits.
# The limits are the libraries' own: a pin within them is left alone.
# Capacitance goes the same way: the repair session's repair_design judged a shift hold
# cell's new net (a sg13g2_dlygate4sd3_1 feeding a scan-in pin 590 um away) by its
# estimate, and the extraction found 302.2 fF against the cell's 300 fF, at the ECO's own
# extraction as at the sign-off (probe r4). A driver pin over its capacitance limit is
# mended as a pin over its slew limit is.
proc slew_violators {} {
  return [dict merge [limit_violators slew] [limit_violators capacitance]]
}

proc limit_violators {kind} {
  # The sessions' own target of 1.0 ns is lifted here, so that only the cells' and the
  # banks' limits count, as in the sign-off.
  set_max_transition 100.0 [current_design]
  sta::redirect_string_begin
  if {$kind eq "slew"} {
    report_check_types -max_slew -violators -digits 4
  } else {
    report_check_types -max_capacitance -violators -digits 4
  }
  set text [sta::redirect_string_end]
  set_max_transition 1.0 [current_design]
  set column [expr {$kind eq "slew" ? "Slew" : "Cap"}]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max $kind" || [regexp {^-+$} $line] || [regexp "^Pin\\s+Limit\\s+$column\\s+Slack\$" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "$kind report line not understood: $line"
    }
    dict set pins $pin [list $limit $slew [expr {$kind eq "slew" ? "ns" : "pF"}]]
  }
  return $pins
}

proc pad_pin {pin_name} {
  # A chip port is a pad's bond-pad pin.
  if {[string first / $pin_name] < 0} {
    return 1
  }
  set pin [get_pins $pin_name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  return [string match sg13g2_IOPad* [[$inst getMaster] getName]]
}

proc next_drive {master_name} {
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells ${base}_*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other] && $other > $drive && \
        ($best eq "" || $other < $best_drive)} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

proc slew_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      return [list [get_full_name $net] [get_full_name [get_cells -of_objects $pin]]]
    }
  }
  return {}
}

proc repair_slew_by_hand {label} {
  set block [ord::get_db_block]
  set resized {}
  set buffered {}
  set left {}
  for {set round 0} {$round < 2} {incr round} {
    set nets {}
    dict for {pin figures} [slew_violators] {
      if {[pad_pin $pin]} {
        continue
      }
      set driver [slew_driver $pin]
      if {$driver eq ""} {
        lappend left $pin
        continue
      }
      dict set nets [lindex $driver 0] [list [lindex $driver 1] $pin {*}$figures]
    }
    dict for {net entry} $nets {
      lassign $entry inst_name pin limit slew unit
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [string match sg13g2_IOPad* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        lappend left $pin
        continue
      }
      set bigger [next_drive [[$inst getMaster] getName]]
      if {$round == 0 && $bigger ne ""} {
        replace_cell $inst_name $bigger
        lappend resized "$inst_name $bigger ($pin $slew/$limit $unit)"
      } else {
        lassign [$inst getLocation] x y
        incr ::slew_buffer_count
        insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name slewbuf_$::slew_buffer_count -net_name slewbuf_net_$::slew_buffer_count
        lappend buffered "$net ($pin $slew/$limit $unit)"
      }
    }
  }
  set still {}
  dict for {pin figures} [slew_violators] {
    if {![pad_pin $pin]} {
      lappend still "$pin [lindex $figures 1]/[lindex $figures 0] [lindex $figures 2]"
    }
  }
  record "$label: slew and capacitance by hand, [llength $resized] drivers resized: $resized"
  record "$label: slew and capacitance by hand, [llength $buffered] nets buffered: $buffered"
  record "$label: slew and capacitance by hand, [llength $still] pins over the limit left: $still"
  return [expr {[llength $resized] + [llength $buffered]}]
}

set refine_setup_margin 0.10
if {$step eq "refine"} {
  set label [expr {[info exists ::env(REFINE_LABEL)] ? $::env(REFINE_LABEL) : "refine"}]
  set snapshot [placement_snapshot]
  set cells_before [llength [$block getInsts]]
  set trunk_copies [save_trunk_wires]
  global_route -start_incremental
  set tree_cells {}
  foreach inst [$block getInsts] {
    if {[string match clk* [$inst getName]]} {
      lappend tree_cells [$inst getName]
    }
  }
  set_dont_touch [get_cells $tree_cells]
  # Loaded after the incremental global route starts, as in the repair session: loaded
  # before it, the repair built trees from the global routes and stopped (RSZ-0074).
  load_eco_parasitics
  exclude_forwarded_clock_paths
  record [timing_line "func $label before"]
  # Rebuffering and buffer removal build trees from the global routes, which the incremental
  # router does not hold for every net (RSZ-0074 on a fanout buffer's net, with every move
  # and again with buffer removal and pin swaps), so the setup repair only sizes, as the
  # repair session's does. Should a repair stop all the same, the session says so and ends
  # without writing, and the database stays as the repair session left it.
  # The margin of 0.10 ns covers what the route of the changed nets takes back: with 0.03,
  # the closing run's refine ended at +0.039 ns and its final extraction read -0.034 ns on
  # an endpoint that the repair had not touched (runs/closure.rst).
  if {[catch {repair_timing -setup -setup_margin $::refine_setup_margin -repair_tns 100 -sequence sizeup -verbose} message]} {
    record "func $label: setup repair stopped ($message); the database is left as it was"
    exit
  }
  set cells_setup [llength [$block getInsts]]
  set slew_changes [repair_slew_by_hand "func $label"]
  set cells_slew [llength [$block getInsts]]
  if {[catch {repair_timing -hold -hold_margin 0.05 -verbose} message]} {
    record "func $label: hold repair stopped ($message); the database is left as it was"
    exit
  }
  set cells_hold [llength [$block getInsts]]
  move_hold_cells_to_sinks $snapshot
  set touched 0
  foreach inst [$block getInsts] {
    if {[changed $snapshot $inst]} {
      incr touched
    }
  }
  if {$touched == 0} {
    record "func $label: nothing to mend, the database is left as it was"
    exit
  }
  legalize_changed $snapshot 0.6
  save_changed $snapshot
  set rerouted [destroy_changed_wires $snapshot]
  global_route -end_incremental
  set restored [restore_lost_trunk_wires $trunk_copies {}]
  record "func $label: [llength $restored] trunk wires that the global route removed written back: $restored"
  record "func $label: $touched cells added or resized, [expr {$cells_setup - $cells_before}] setup cells,\
    [expr {$cells_slew - $cells_setup}] slew buffers, [expr {$cells_hold - $cells_slew}] hold cells, $rerouted nets routed again"
  route_holding_trunk "func $label" $prefix.$label.drc.rpt
  antenna_rounds "$label " eco_${label}_antenna_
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
# With the three corners loaded, the forwarded clocks' latency mixes them, so the report
# port and clk_half_q paths are left out of this line (the closing run's figures read
# -1.377 ns with them, -0.034 ns at the sign-off); the one-corner reports judge them.
exclude_forwarded_clock_paths
record [timing_line "func after"]
