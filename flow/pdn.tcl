source [file dirname [info script]]/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(BUILD)/2_1_scan.odb

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Ring and straps on the two thick top metals. The ring lies 10 um inside the pad ring and
# reaches into the core, which is free on these layers.
set ring_width $::env(PDN_RING_WIDTH)
set tm1_width $::env(PDN_TM1_WIDTH)
set tm2_width $::env(PDN_TM2_WIDTH)
set strap_pitch $::env(PDN_STRAP_PITCH)
set tm1_pitch $::env(PDN_TM1_PITCH)

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings 5 -pad_offsets 10
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing [expr {$tm1_pitch / 2.0 - $tm1_width}] -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2.0 - $tm2_width}] -offset 20 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# BANK GRID
# The banks bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes: VDD! only in the 38.8 um
# periphery at the pin edge and VDDARRAY! over the array. Three VDD straps on Metal5 sit
# symmetric about the bank's middle, so one lands in the periphery in R0 and in MX alike,
# and two VSS straps go between them.
set bank_strap_width $::env(PDN_BANK_STRAP_WIDTH)
set bank_strap_pitch 76.66
set bank_strap_offset [expr {19.0 - $bank_strap_width / 2.0}]

define_pdn_grid -name banks -macro -voltage_domains CORE -halo 5 \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -pitch $bank_strap_pitch \
  -spacing [expr {$bank_strap_pitch / 2.0 - $bank_strap_width}] -offset $bank_strap_offset \
  -starts_with POWER
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# PAD STRAPS
# Each core supply pad is joined to its ring by a strap that overlaps the pad's own pin on
# the same layer (TopMetal2 in a VDD pad, TopMetal1 in a VSS pad), because a cut inside a
# pad is not read by the grid extraction at sign-off. Vias go outside the pads, and where
# the other net's ring lies on the pin's layer the strap climbs to the other top metal
# just outside the pad. The strap's part inside the pad becomes a pin of the supply net, so
# that static drop is fed from the pads.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [ord::microns_to_dbu 1.96]
set via_margin [ord::microns_to_dbu 0.95]
set via_space [ord::microns_to_dbu 1.06]
set grid [$tech getManufacturingGrid]
set clearance [ord::microns_to_dbu 3.0]
set landing [ord::microns_to_dbu 5.0]
set core [$block getCoreArea]

# A strap wider than 30 um outside the bond pad needs slits (Slt.c), so it is split into
# fingers. The gap meets the 5 um wide-metal space of TopMetal2 (TM2.bR).
set finger_width [ord::microns_to_dbu 25.0]
set finger_gap [ord::microns_to_dbu 5.0]

# 24 mA per pad at 1.25 times peak, at 60% of the 8.1 mA a TopVia2 cut carries
set min_cuts 5

# The pdngen arrays where the core straps end on the ring are kept clear of the strap's
# own cuts, because two arrays over one spot give merged and too close cuts (TV2.a, TV2.b).
set ring_arrays {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getBlockVia] ne "NULL" \
          && [[[$shape getBlockVia] getBottomLayer] getName] eq "TopMetal1"} {
        lappend ring_arrays [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

# Pin shapes of an instance in die coordinates, as {x1 y1 x2 y2}.
proc pin_boxes {inst pin layer} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set boxes {}
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set xs {}
      set ys {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
          R0 {set point [list $x $y]}
          R90 {set point [list [expr {$height - $y}] $x]}
          R180 {set point [list [expr {$width - $x}] [expr {$height - $y}]]}
          R270 {set point [list $y [expr {$width - $x}]]}
          MX {set point [list $x [expr {$height - $y}]]}
          MY {set point [list [expr {$width - $x}] $y]}
          MXR90 {set point [list $y $x]}
          MYR90 {set point [list [expr {$height - $y}] [expr {$width - $x}]]}
        }
        lappend xs [expr {[lindex $point 0] + [$origin xMin]}]
        lappend ys [expr {[lindex $point 1] + [$origin yMin]}]
      }
      lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
        [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
  }
  return $boxes
}

# Boxes are handled as {along1 depth1 along2 depth2} with depth growing towards the core.
proc to_side {side box} {
  lassign $box x1 y1 x2 y2
  switch $side {
    south {return [list $x1 $y1 $x2 $y2]}
    north {return [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]]}
    west {return [list $y1 $x1 $y2 $x2]}
    east {return [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]]}
  }
}

proc from_side {side box} {
  lassign $box a1 d1 a2 d2
  switch $side {
    south {return [list $a1 $d1 $a2 $d2]}
    north {return [list $a1 [expr {-$d2}] $a2 [expr {-$d1}]]}
    west {return [list $d1 $a1 $d2 $a2]}
    east {return [list [expr {-$d2}] $a1 [expr {-$d1}] $a2]}
  }
}

# Shapes of a net on a layer, as {x1 y1 x2 y2}, optionally of one wire type only.
proc net_shapes {net layer {type ""}} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$type ne "" && [$box getWireShapeType] ne $type} {
        continue
      }
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

# The longest part of the along range that no shape of another net, on the layers and
# depth ranges of the strap's segments, comes within the clearance of.
proc free_range {side along segments other} {
  global clearance
  set free [list $along]
  foreach {layer depth1 depth2} $segments {
    foreach shape [net_shapes $other $layer] {
      lassign [to_side $side $shape] a1 d1 a2 d2
      if {$d2 + $clearance <= $depth1 || $d1 - $clearance >= $depth2} {
        continue
      }
      set cut {}
      foreach range $free {
        lassign $range f1 f2
        if {$a2 + $clearance <= $f1 || $a1 - $clearance >= $f2} {
          lappend cut $range
          continue
        }
        if {$a1 - $clearance > $f1} {
          lappend cut [list $f1 [expr {$a1 - $clearance}]]
        }
        if {$a2 + $clearance < $f2} {
          lappend cut [list [expr {$a2 + $clearance}] $f2]
        }
      }
      set free $cut
    }
  }
  set best {}
  foreach range $free {
    if {$best eq "" || [lindex $range 1] - [lindex $range 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $range
    }
  }
  return $best
}

proc on_grid {value} {
  global grid
  return [expr {($value + $grid - 1) / $grid * $grid}]
}

# Cuts on the manufacturing grid, none within a cut space of a ring array. Returns the count.
proc add_vias {swire box} {
  global top_via via_pitch via_margin via_space ring_arrays
  lassign $box x1 y1 x2 y2
  set reach [expr {$via_margin + $via_space}]
  set count 0
  for {set x [on_grid [expr {$x1 + $via_margin}]]} {$x <= $x2 - $via_margin} {incr x $via_pitch} {
    for {set y [on_grid [expr {$y1 + $via_margin}]]} {$y <= $y2 - $via_margin} {incr y $via_pitch} {
      set clear 1
      foreach array $ring_arrays {
        lassign $array ax1 ay1 ax2 ay2
        if {$x + $reach > $ax1 && $x - $reach < $ax2 && $y + $reach > $ay1 && $y - $reach < $ay2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $top_via $x $y STRIPE
        incr count
      }
    }
  }
  return $count
}

# Along ranges of the fingers. A gap may not cut through a core strap of the same net,
# which would leave slivers of metal in the gap.
proc fingers {side along segments net} {
  global finger_width finger_gap grid
  lassign $along along1 along2
  set stripes {}
  foreach {layer depth1 depth2} $segments {
    foreach shape [net_shapes $net $layer STRIPE] {
      lassign [to_side $side $shape] a1 d1 a2 d2
      if {$d2 > $depth1 && $d1 < $depth2 && $a2 > $along1 && $a1 < $along2} {
        lappend stripes [list $a1 $a2]
      }
    }
  }
  set ranges {}
  set start $along1
  while {$along2 - $start > $finger_width} {
    set rest [expr {$along2 - $start}]
    set count [expr {($rest + $finger_width + 2 * $finger_gap - 1) / ($finger_width + $finger_gap)}]
    set nominal [on_grid [expr {($rest - ($count - 1) * $finger_gap + $count - 1) / $count}]]
    set end [expr {$start + $nominal}]
    foreach stripe [lsort -integer -index 0 -decreasing $stripes] {
      lassign $stripe a1 a2
      if {$a1 < $end + $finger_gap && $a2 > $end} {
        if {$a1 - $finger_gap - $start >= $nominal / 2} {
          set end [expr {($a1 - $finger_gap) / $grid * $grid}]
        } else {
          set end [on_grid $a2]
        }
      }
    }
    if {$end - $start < $nominal / 2 || $end - $start > $finger_width \
        || $along2 - $end - $finger_gap < $nominal / 2} {
      error "no room for a gap between fingers at [ord::dbu_to_microns $start]"
    }
    lappend ranges [list $start $end]
    set start [expr {$end + $finger_gap}]
  }
  lappend ranges [list $start $along2]
  return $ranges
}

proc overlap {box1 box2} {
  lassign $box1 ax1 ay1 ax2 ay2
  lassign $box2 bx1 by1 bx2 by2
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] \
    [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

proc pad_strap {inst net_name pin pin_layer other_name} {
  global block core landing
  set net [$block findNet $net_name]
  set other [$block findNet $other_name]
  set pad [$inst getBBox]
  if {[$pad xMax] <= [$core xMin]} {
    set side west
  } elseif {[$pad xMin] >= [$core xMax]} {
    set side east
  } elseif {[$pad yMax] <= [$core yMin]} {
    set side south
  } else {
    set side north
  }
  set pad_box [to_side $side [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]]
  set pad_edge [lindex $pad_box 3]

  # Inner pin band of the pad, and the ring on this side.
  set pin_box ""
  foreach box [pin_boxes $inst $pin $pin_layer] {
    set box [to_side $side $box]
    if {$pin_box eq "" || [lindex $box 3] > [lindex $pin_box 3]} {
      set pin_box $box
    }
  }
  set ring ""
  foreach layer {TopMetal1 TopMetal2} {
    foreach shape [net_shapes $net $layer RING] {
      set box [to_side $side $shape]
      if {[lindex $box 1] > $pad_edge && [lindex $box 2] - [lindex $box 0] > 1000000 \
          && ($ring eq "" || [lindex $box 1] < [lindex [lindex $ring 1] 1])} {
        set ring [list $layer $box]
      }
    }
  }
  lassign $ring ring_layer ring_box
  set other_layer [expr {$pin_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]

  # Climb to the other top metal when the other net's ring on the pin's layer lies between.
  set blocked 0
  foreach shape [net_shapes $other $pin_layer RING] {
    set box [to_side $side $shape]
    if {[lindex $box 1] > $pad_edge && [lindex $box 3] < [lindex $ring_box 1]} {
      set blocked 1
    }
  }
  set depth1 [lindex $pin_box 1]
  set depth2 [lindex $ring_box 3]
  if {$blocked} {
    set segments [list $pin_layer $depth1 [expr {$pad_edge + $landing}] \
      $other_layer [expr {$pad_edge + $landing / 5}] $depth2]
  } else {
    set segments [list $pin_layer $depth1 $depth2]
  }

  set along [free_range $side [list [lindex $pin_box 0] [lindex $pin_box 2]] $segments $other]
  if {$along eq "" || [lindex $along 1] - [lindex $along 0] < 10000} {
    error "no room for a strap from [$inst getName] to the $net_name ring"
  }
  set bterm [$block findBTerm $net_name]
  set ranges [fingers $side $along $segments $net]
  set climb_cuts 0
  set ring_cuts 0
  foreach finger $ranges {
    lassign $finger along1 along2
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes {}
    foreach {layer segment1 segment2} $segments {
      set box [from_side $side [list $along1 $segment1 $along2 $segment2]]
      odb::dbSBox_create $swire [$::tech findLayer $layer] {*}$box STRIPE
      lappend shapes $layer $box
    }
    if {$blocked} {
      incr climb_cuts [add_vias $swire [overlap [lindex $shapes 1] [lindex $shapes 3]]]
    }
    lassign [lrange $shapes end-1 end] last_layer last_box
    if {$last_layer ne $ring_layer} {
      incr ring_cuts [add_vias $swire [overlap $last_box [from_side $side $ring_box]]]
    }

    # Supply pin on the finger inside the pad
    set pin_part [overlap [lindex $shapes 1] [list [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax]]]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$::tech findLayer $pin_layer] {*}$pin_part
    $bpin setPlacementStatus FIRM
  }
  if {($blocked && $climb_cuts < $::min_cuts) || ($last_layer ne $ring_layer && $ring_cuts < $::min_cuts)} {
    error "[$inst getName] strap has $climb_cuts cuts to climb and $ring_cuts to the ring"
  }
  puts [format "%s strap at %s, %.2f to %.2f in %d fingers on %s, %d cuts to climb, %d to the ring" \
    [$inst getName] $side {*}[lmap value $along {ord::dbu_to_microns $value}] [llength $ranges] \
    $pin_layer $climb_cuts $ring_cuts]
}

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd {pad_strap $inst VDD vdd TopMetal2 VSS}
    sg13g2_IOPadVss {pad_strap $inst VSS vss TopMetal1 VDD}
  }
}

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Every Metal4 stripe of VDD!, VDDARRAY! and VSS! must take Via4 cuts from a strap, and each
# rail of a bank at least 38 cuts, which carry its 9 mA at 1.25 times peak power within 60%
# of the kit's 0.4 mA a cut.
proc via4_arrays {net} {
  set arrays {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL"} {
        continue
      }
      set via [$shape getBlockVia]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        set params [$via getViaParams]
        lappend arrays [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
          [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
      }
    }
  }
  return $arrays
}

proc inside {arrays box} {
  lassign $box x1 y1 x2 y2
  set found {}
  foreach array $arrays {
    lassign $array ax1 ay1 ax2 ay2
    if {$ax2 > $x1 && $ax1 < $x2 && $ay2 > $y1 && $ay1 < $y2} {
      lappend found $array
    }
  }
  return $found
}

foreach net_name {VDD VSS} {
  set arrays($net_name) [via4_arrays [$block findNet $net_name]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set bank [$inst getBBox]
  foreach net_name {VDD VSS} {
    set local [inside $arrays($net_name) [list [$bank xMin] [$bank yMin] [$bank xMax] [$bank yMax]]]
    set total [tcl::mathop::+ 0 {*}[lmap array $local {lindex $array 4}]]
    if {$total < 38} {
      error "[$inst getName] has $total Via4 cuts on $net_name"
    }
    set bare 0
    foreach pin [expr {$net_name eq "VDD" ? {VDD! VDDARRAY!} : {VSS!}}] {
      foreach box [pin_boxes $inst $pin Metal4] {
        if {[llength [inside $local $box]] == 0} {
          incr bare
        }
      }
    }
    if {$bare > 0} {
      error "[$inst getName] has $bare $net_name stripes without a Via4"
    }
    puts [format "%s %s: %d Via4 cuts" [$inst getName] $net_name $total]
  }
}

write_db $::env(BUILD)/3_pdn.odb
