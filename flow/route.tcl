source flow/common.tcl
source flow/backend.tcl

set step $::env(ROUTE_STEP)
set prefix $::env(BUILD)/reports
set block_layers Metal2-Metal5
set clock_layers Metal4-Metal5

if {$step eq "global"} {
  read_db $::env(BUILD)/5_cts.odb
} else {
  read_db $::env(BUILD)/5_1_grt.odb
}
set ::clock_tree_built 1
setup_timing
set block [ord::get_db_block]

set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_fill_* sg13g2_decap_*}
# Clock nets route on Metal4 and Metal5 only. The net from the clk pad to the root
# buffers crosses the bank rows, whose obstructions close Metal2 to Metal4 over each bank:
# with Metal2 to Metal5 allowed, the global route took it 3,960 um round a 1,050 um span,
# and its branches arrived late enough to fail 3,037 hold paths; on Metal4 and Metal5 it
# took 2,189 um, with 851 hold paths at or below zero (release 1.1: 921); probe p2 in
# runs/power.rst.
set_routing_layers -signal $block_layers -clock $clock_layers

# GLOBAL ROUTE
# Metal2 and Metal3 carry the cells' pins and most of the local wiring, so they are
# derated most. The keep-out's obstructions on Metal1 to Metal5 came with the floorplan.
if {$step eq "global"} {
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15

  # The channels between the banks of a row hold only clock and repair buffers, so their
  # Metal2 is nearly free. Derated like the rest, a channel carried a third of what it
  # can, and nets between two strips went round through a spine.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      set_global_routing_region_adjustment [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {ord::dbu_to_microns $value}] -layer Metal2 -adjustment 0.15
    }
  }

  pin_access
  global_route -verbose -congestion_iterations 100 \
    -congestion_report_file $prefix/5_1_grt.congestion.rpt

  # REPAIR ON GLOBAL ROUTES
  # Nets that cross a bank row detour through the channels and spines, which the
  # placement estimate did not see. Slew, capacitance, setup and hold are repaired on the
  # routes' parasitics at both corners, and the changed nets are routed again.
  exclude_forwarded_clock_paths
  estimate_parasitics -global_routing
  set cells_before [llength [$block getInsts]]
  repair_electrical
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose
  set cells_setup [llength [$block getInsts]]
  repair_timing -hold -hold_margin 0.05 -verbose
  set cells_hold [llength [$block getInsts]]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental

  # The incremental route can send a repaired net round a bank row again, so slew and
  # setup get a second round on the new routes.
  estimate_parasitics -global_routing
  repair_electrical
  repair_timing -setup -setup_margin 0.02 -repair_tns 100 -verbose
  set cells_second [llength [$block getInsts]]
  global_route -start_incremental
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -verbose -congestion_report_file $prefix/5_1_grt.congestion.rpt
  set route_log [utl::teeStringEnd]
  set file [open $prefix/5_1_grt.congestion.txt w]
  puts $file [join [regexp -all -inline -line {^(?:Metal\d|Total|Layer|-{5,}).*$} $route_log] \n]
  puts $file "repair cells: electrical and setup [expr {$cells_setup - $cells_before}], hold [expr {$cells_hold - $cells_setup}],\
    second round [expr {$cells_second - $cells_hold}]"
  close $file

  # Overflow stops the flow here, ahead of the detailed route.
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> horizontal vertical overflow]} {
    error "no congestion summary in the global route log"
  }
  if {$overflow > 0} {
    error "global route overflow $overflow, see $prefix/5_1_grt.congestion.rpt"
  }

  # ANTENNAS
  # Diodes go where the global routes break the technology's ratios. The repair reroutes
  # the nets that it changes.
  utl::teeStringBegin
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  check_antennas -report_file $prefix/5_1_grt.antennas.txt
  set antenna_log [utl::teeStringEnd]
  check_placement -verbose
  global_connect

  # TIMING AT GLOBAL ROUTE
  restore_forwarded_clock_paths
  estimate_parasitics -global_routing
  # Both corners are loaded, so setup reads the slow one and hold the fast one.
  set file [open $prefix/5_1_grt.timing.txt w]
  puts $file [format "setup wns %.3f ns, tns %.3f ns, hold wns %.3f ns, tns %.3f ns" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  puts $file [lindex [split [string trim $antenna_log] \n] end]
  close $file
  puts [exec cat $prefix/5_1_grt.timing.txt]
  report_checks -path_delay max -format summary -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    >> $prefix/5_1_grt.timing.txt
  report_checks -path_delay min -format summary -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    >> $prefix/5_1_grt.timing.txt

  write_db $::env(BUILD)/5_1_grt.odb
  exit
}

# DETAILED ROUTE
# The router's passes end at DETAILED_ROUTE_ITERATIONS. Its log lists the violations of
# each pass, so a run that stops converging shows there and can be ended early.
if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global routes"
}
set iterations [expr {[info exists ::env(DETAILED_ROUTE_ITERATIONS)] ? $::env(DETAILED_ROUTE_ITERATIONS) : 64}]
detailed_route \
  -output_drc $prefix/5_2_route.drc.rpt \
  -output_maze $prefix/5_2_route.maze.log \
  -droute_end_iter $iterations \
  -drc_report_iter_step 5 \
  -verbose 1

# Antennas that the detailed wiring breaks get diodes and a further detailed route.
route_antennas $prefix/5_2_route.drc.rpt $iterations

check_antennas -report_file $prefix/5_2_route.antennas.txt
global_connect

write_db $::env(BUILD)/5_2_route.odb
