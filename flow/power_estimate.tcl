source flow/common.tcl
read_db $::env(POWER_DB)
set ::clock_tree_built 1
setup_timing
estimate_parasitics -placement

# ACTIVITY
# The file is the activity step of a sign-off power run on the same netlist. It sets the
# toggle rate and duty of every pin from the workload's window, in its own namespace.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# INSTANCE POWER
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
report_power
