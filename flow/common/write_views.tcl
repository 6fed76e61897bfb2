# DEF and Verilog of one saved stage, for sign-off's early run and the equivalence check

set stage $::env(STAGE)
read_db $stage.odb
write_def $stage.def
write_verilog -remove_cells {TAPCELL*} $stage.v
