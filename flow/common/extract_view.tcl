# Parasitics of the finished block at one corner, extracted as the flow's final report does
#
# The cell libraries of the corner are read first: without them the extraction splits the nets
# at other points than the final report's.

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# ASAP7's rules file holds a single model, which the flow uses for every corner.
define_process_corner -ext_model_index $::env(VIEW_RC_MODEL) X
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $::env(VIEW_FILE)
