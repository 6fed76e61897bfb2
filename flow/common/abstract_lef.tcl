# LEF abstract of the finished block for the level above
#
# Every layer that the block uses is blocked over the whole die, and only the pins stay open: the
# signal pins on the edges and the M5 supply straps, where the top's via stacks land.
read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/rru_bank.lef
