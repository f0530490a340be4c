# The routed database's extraction for the routed repair, in a session of its own.
# extract_parasitics rewrites every wire of the database that it reads and drops the detailed
# router's patches, so the session that extracts must never write the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_extracted.spef
