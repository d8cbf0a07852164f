source flow/common.tcl
source flow/backend.tcl

set stage $::env(STAGE)
set mode $::env(SIGNOFF_MODE)
set corner [lindex $corners 0]
read_db $::env(BUILD)/$stage.odb

set ::clock_tree_built 1
setup_timing

# CHECKS TIMED
# Recovery, removal and the gating checks on clock muxes and gates are timed beside setup
# and hold, as in the sign-off.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# PARASITICS
# The final stage is read with its own corner's extraction, and a missing SPEF stops the
# report. Earlier stages use placement estimates.
if {$stage eq "6_final"} {
  set spef $::env(BUILD)/${stage}_$corner.spef
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set prefix $::env(BUILD)/reports/${stage}_${mode}_$corner
set file [open $prefix.rpt w]
puts $file "stage $stage, mode $mode, corner $corner, parasitics $parasitics"

# SLACK
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
puts $file [format "setup wns %.3f ns, tns %.3f ns" $setup_wns $setup_tns]
puts $file [format "hold wns %.3f ns, tns %.3f ns" $hold_wns $hold_tns]
puts $file "setup violating endpoints [sta::endpoint_violation_count max]"
puts $file "hold violating endpoints [sta::endpoint_violation_count min]"

# SLACK BY CHECK
# The worst path to every endpoint, counted by the kind of check at its end, so that setup
# on registers stands apart from recovery, gating and output checks. A bounded path to an
# output port (irq) counts as an output check, as in the sign-off's items.
set worst {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set check [string map {" " _} [$end check_role]]
    if {[[$end pin] is_top_level_port] && $check in {setup hold}} {
      set check output_$check
    }
    set key [list $check [get_full_name [$end pin]]]
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}
set checks {}
dict for {key slack} $worst {
  set check [lindex $key 0]
  if {![dict exists $checks $check]} {
    dict set checks $check {endpoints 0 wns 1e30 tns 0 failing 0}
  }
  dict with checks $check {
    incr endpoints
    set wns [expr {min($wns, $slack)}]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
}
puts $file ""
puts $file [format "%-20s %9s %9s %9s %9s" check endpoints wns_ns tns_ns failing]
foreach check [lsort [dict keys $checks]] {
  dict with checks $check {
    puts $file [format "%-20s %9d %9.3f %9.3f %9d" $check $endpoints $wns $tns $failing]
  }
}

# CLOCK SPREAD
# Arrival at every rising-edge register clock pin of each clock, read by pin, because
# the tool's skew report counts pairs of branches that share no path.
puts $file ""
puts $file [format "%-12s %7s %8s %8s %8s %8s  %s" clock sinks late_min late_max early_min early_max "earliest, latest"]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [all_registers -rise_clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    if {[lmap arriving [get_property $pin clocks] {get_name $arriving}] eq [list [get_name $clock]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [clock_arrivals $pins] late early
  set order [lsort -real -indices $late]
  puts $file [format "%-12s %7d %8.3f %8.3f %8.3f %8.3f  %s, %s" [get_name $clock] [llength $pins] \
    [lindex $late [lindex $order 0]] [lindex $late [lindex $order end]] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [get_full_name [lindex $pins [lindex $order 0]]] [get_full_name [lindex $pins [lindex $order end]]]]
}
close $file

# PATHS
report_checks -path_delay max -format summary -sort_by_slack -group_path_count 20 -endpoint_path_count 1 >> $prefix.rpt
report_checks -path_delay min -format summary -sort_by_slack -group_path_count 20 -endpoint_path_count 1 >> $prefix.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $prefix.setup_paths.txt
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $prefix.hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt

puts [format "timing %s %s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" \
  $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
