source flow/common.tcl

set design $::env(DESIGN)
set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_FINAL).odb

# ABSTRACT
# Every occupied layer is blocked over the die, and the bond pad openings in TopMetal2
# are the pins.
write_abstract_lef -bloat_occupied_layers $out/$design.lef

# NETLISTS
write_verilog -remove_cells {sg13g2_fill_*} $out/$design.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $out/${design}_power.v
