# Constraints of one mode as the timer reads them, for the level above
#
# The port budgets count from the register nearest the mean clock arrival, which the written
# file names as a reference pin. The file therefore needs neither the sign-off helper that the
# source constraints call nor a clock tree of its own.

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_FILE)
