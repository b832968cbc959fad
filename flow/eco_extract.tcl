# Extraction of the routed database for the repair ECO (flow/eco_repair.tcl)
#
# The extraction has a session of its own, which writes no database: with the extracted parasitics
# made in the repair's own session, the next detailed route of top-9 started from 2.6 million
# violations. It reads 5_route.odb and writes the SPEF that IECC_ECO_SPEF names.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(IECC_ECO_SPEF)
