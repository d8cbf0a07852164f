source flow/common.tcl

set design $::env(DESIGN)
set out $::env(VIEWS_DIR)
set mode $::env(SIGNOFF_MODE)

# NETLIST
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $out/$design.v
link_design $design

# PARASITICS
# Every loaded net must be annotated from the corner's SPEF. The nets between a top port
# and its pad join by abutment at the bond pad and carry no wire, and the outputs of the
# clock tree's dummy loads drive nothing.
if {$::env(VIEWS_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $out/${design}_$corner.spef
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set annotation [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially} $annotation -> count listed partial]} {
      error "no annotation report for $out/${design}_$corner.spef"
    }
    set missing {}
    foreach driver [split [string trim $listed] \n] {
      set driver [string trim $driver]
      if {[string first / $driver] < 0 || [string match */pad $driver]} {
        continue
      }
      set net [get_nets -quiet -of_objects [sta::find_pin $driver]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing $driver
      }
    }
    if {[llength $missing] > 0 || $partial > 0} {
      error "$out/${design}_$corner.spef leaves [llength $missing] drivers unannotated, such as\
        [lindex $missing 0], and $partial partially annotated"
    }
    puts "netlist $corner: $count drivers without parasitics, none of them on a loaded net inside the pad ring"
  }
}

# CONSTRAINTS
set ::env(SDC) $out/${design}_$mode.sdc
setup_timing
# TIMING
# The slacks show only that the views time together. With three corners in one session a
# generated clock mixes their latencies, so the flow's one-corner reports stay the measure.
proc worst_slack {corner delay} {
  set slacks [lmap path [find_timing_paths -corner $corner -path_delay $delay] {get_property $path slack}]
  return [tcl::mathfunc::min {*}$slacks]
}

foreach corner $corners {
  puts [format "netlist %s %s: setup wns %.3f ns, hold wns %.3f ns" $mode $corner \
    [worst_slack $corner max] [worst_slack $corner min]]
}
