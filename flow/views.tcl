source flow/common.tcl
source flow/backend.tcl

set design $::env(DESIGN)
set out $::env(VIEWS_DIR)
set corner [lindex $corners 0]
read_db $::env(VIEWS_FINAL).odb

# CONSTRAINTS WITHOUT BOARD DRIVERS
# write_timing_model adds the driving cell of the clock port to every arc, so the SDC is
# read with set_driving_cell as a no-op. The model then starts from ideal edges at the pads.
set ::clock_tree_built 1
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
setup_timing
rename set_driving_cell ""
rename board_driving_cell set_driving_cell

# PARASITICS
# The corner's SPEF of the final stage is taken where the flow wrote one, and otherwise
# extracted here in the same way.
set spef $out/${design}_$corner.spef
set flow_spef $::env(VIEWS_FINAL)_$corner.spef
if {[file exists $flow_spef]} {
  exec cp --dereference $flow_spef $spef
  puts "views: parasitics of $corner copied from $flow_spef"
} else {
  extract_corner_parasitics $corner $spef
  puts "views: parasitics of $corner extracted"
}
read_spef $spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# FLAT PORT TIMING
# Worst path of each port to and from every clock that enters at a port, for the
# comparison with the model.
proc record {paths header args} {
  set file [open $paths a]
  puts $file "QUERY $header"
  close $file
  report_checks {*}$args -format json >> $paths
}

if {$corner eq $::env(VIEWS_COMPARE_CORNER)} {
  set paths $::env(VIEWS_WORK)/flat_$corner.txt
  close [open $paths w]
  set port_clocks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] {get_full_name $source}]
    if {[llength $sources] == 1 && [llength [get_ports -quiet $sources]] == 1} {
      lappend port_clocks $clock
      lappend clock_ports {*}$sources
    }
  }

  foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach clock $port_clocks {
      set clock_port [get_full_name [get_property $clock sources]]
      foreach edge {rise fall} {
        foreach from {rise fall} {
          foreach delay {max min} {
            record $paths "input $name $from $clock_port $edge $delay" \
              -${from}_from $port -${edge}_to $clock -path_delay $delay
          }
        }
      }
    }
  }

  foreach port [get_ports * -filter "direction == output"] {
    set name [get_full_name $port]
    foreach clock $port_clocks {
      set clock_port [get_full_name [get_property $clock sources]]
      foreach edge {rise fall} {
        foreach to {rise fall} {
          record $paths "output $name $to $clock_port $edge max" \
            -${edge}_from $clock -${to}_to $port -path_delay max
        }
      }
    }
  }
}
