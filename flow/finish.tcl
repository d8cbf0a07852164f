source flow/common.tcl
source flow/backend.tcl

read_db $::env(BUILD)/5_3_eco.odb
set ::clock_tree_built 1
setup_timing
set block [ord::get_db_block]
set prefix $::env(BUILD)/reports/6_final

# FILL CELLS
# Plain fill only: the decap cells break Metal1 spacing (M1.b) next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# FINAL CHECKS
utl::teeStringBegin
check_placement -verbose
check_antennas -report_file $prefix.antennas.txt
report_design_area
set checks [utl::teeStringEnd]

# Utilization counts standard cells without fill, and the banks, over the core box.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0
set bank_area 0
set fill_count 0
set cell_count 0
set kinds {hold 0 clock 0 diode 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match hold* $name]} {
    dict incr kinds hold
  } elseif {[regexp {^clk(buf|load|delay|split|bank)_} $name]} {
    dict incr kinds clock
  } elseif {[$master getName] eq "sg13g2_antennanp"} {
    dict incr kinds diode
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {[$master isCore]} {
    if {[string match sg13g2_fill_* [$master getName]]} {
      incr fill_count
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
}

utl::teeStringBegin
report_wire_length -net * -detailed_route -summary
set wire_report [string trim [utl::teeStringEnd]]

set file [open $prefix.summary.txt w]
puts $file [format "standard cells %d, %.3f mm2" $cell_count [expr {$cell_area / 1e12}]]
puts $file [format "banks %.3f mm2" [expr {$bank_area / 1e12}]]
puts $file [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $bank_area) / $core_area}]]
puts $file "fill cells $fill_count"
puts $file "hold cells [dict get $kinds hold], clock tree cells [dict get $kinds clock], antenna diodes [dict get $kinds diode]"
puts $file $wire_report
puts $file [lindex [regexp -all -inline -line {^.*ANT-\d+.*$|^Found.*antenna.*$} $checks] end]
close $file
puts [exec cat $prefix.summary.txt]

# The monitor keep-out is read from its Metal1 obstruction for the GDS stage, which
# keeps fill out of it.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1"} {
    set file [open $::env(BUILD)/6_final.keepout w]
    puts $file [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    close $file
  }
}

# VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
write_verilog -remove_cells {sg13g2_fill_*} $::env(BUILD)/6_final.v

# PARASITICS
foreach corner {slow typ fast} {
  extract_corner_parasitics $corner $::env(BUILD)/6_final_$corner.spef
}
