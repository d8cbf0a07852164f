source flow/common.tcl

read_db $::env(VIEWS_FINAL).odb
set ::clock_tree_built 1
setup_timing
write_sdc -no_timestamp $::env(VIEWS_DIR)/$::env(DESIGN)_$::env(SIGNOFF_MODE).sdc
