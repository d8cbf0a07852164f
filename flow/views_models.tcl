source flow/common.tcl

set design $::env(DESIGN)
set out $::env(VIEWS_DIR)
set failures {}

# ABSTRACT
# Every pin must come out on a bond pad opening in TopMetal2.
read_lef [lindex $lef_files 0]
read_lef $out/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "$out/$design.lef holds no macro $design"
}
set pad [ord::microns_to_dbu 70]
set openings {}
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend signal_pins $name
  }
  set found 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2" &&
          [$box getDX] == $pad && [$box getDY] == $pad} {
        set found 1
        lappend openings $box
      }
    }
  }
  if {!$found} {
    lappend failures "pin $name has no bond pad opening on TopMetal2"
  }
}
set obstructions [$master getObstructions]
if {[llength $obstructions] == 0} {
  lappend failures "the abstract has no obstructions"
}
puts "abstract: [llength [$master getMTerms]] pins, [llength $openings] bond pad openings,\
  [llength $obstructions] obstructions, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"

# TIMING MODELS
# Each corner's model is linked as the only cell of a board wrapper, with the ports of
# the netlist view.
foreach corner $corners {
  read_liberty -corner $corner $out/${design}_$corner.lib
}
set handle [open $out/$design.v]
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;} [read $handle 200000]]
close $handle
set ports [lmap line $declarations {string trim [lindex [split [string trimright $line ";"] " "] end]}]
set wrapper $::env(VIEWS_WORK)/${design}_board.v
set handle [open $wrapper w]
puts $handle "module ${design}_board ([join $ports {, }]);"
puts $handle [join [lmap line $declarations {string trim $line}] \n]
puts $handle "$design u_chip ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $wrapper
link_design ${design}_board

set bits [lmap port [get_ports *] {get_full_name $port}]
foreach name $signal_pins {
  if {$name ni $bits} {
    lappend failures "LEF pin $name is no port of the model's wrapper"
  }
}
create_clock -name probe -period 10 [get_ports spi_sck]
set_output_delay 0 -clock probe [get_ports spi_miso]
foreach corner $corners {
  set path [find_timing_paths -corner $corner -to [get_ports spi_miso] -path_delay max]
  if {$path eq ""} {
    lappend failures "the $corner model has no path from spi_sck to spi_miso"
    continue
  }
  puts [format "model %s: spi_sck to spi_miso slack %.3f ns on a 10 ns clock" $corner \
    [get_property $path slack]]
}

if {[llength $failures] > 0} {
  puts [join $failures \n]
  exit 1
}
