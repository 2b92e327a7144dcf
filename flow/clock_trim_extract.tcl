# parasitics of the second ECO's routed database for flow/clock_trim.tcl, in a session that writes no database, since
# the extractor rewrites every wire into its own order (see flow/eco_extract.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco_fix.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_clock_trim.spef
