source flow/common.tcl
source flow/backend.tcl

set stage $::env(HOLD_STAGE)
set mode $::env(SIGNOFF_MODE)
read_db $::env(BUILD)/$stage.odb
set ::clock_tree_built 1
setup_timing
set block [ord::get_db_block]

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_max_transition 1.0 [current_design]

# HOLD IN A TEST MODE
# The clock tree stage repairs func. Shift and capture clock every domain from clk
# through the test muxes, so each gets its own session at both corners, and only new
# cells move.
if {$mode eq "shift"} {
  puts "hold: [leave_out_functional_hold] functional D pins left to the capture session"
}
estimate_parasitics -placement
set before [sta::worst_slack_cmd min]
set snapshot [placement_snapshot]
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.05 -verbose
set added [expr {[llength [$block getInsts]] - $cells_before}]
set moved [move_hold_cells_to_sinks $snapshot]
label_hold_cells $snapshot $mode
lock_unchanged $snapshot
detailed_placement
unlock
check_placement -verbose
global_connect

estimate_parasitics -placement
set line [format "hold in %s at %s: %.3f ns before, %.3f ns after, %d hold cells added, %d moved to their sinks" \
  $mode $stage [expr {$before * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $added $moved]
puts $line
set file [open $::env(BUILD)/reports/${stage}_hold_$mode.txt w]
puts $file $line
close $file

write_db $::env(BUILD)/$stage.odb
