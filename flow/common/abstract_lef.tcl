# LEF abstract of the finished block for the level above
#
# Every layer that the block uses is blocked over the whole die, and only the pins stay open: the
# signal pins on the edges and the supply straps where the level above lands its vias (M5 in the
# bank, M9 at the top).
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]
if {[info exists ::env(VIEW_FILE)]} {
  set lef_file $::env(VIEW_FILE)
} else {
  set lef_file $::env(VIEW_DIR)/$design.lef
}
write_abstract_lef -bloat_occupied_layers $lef_file
