source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_thread_count $::env(NUM_CORES)

# parasitics of the routed database
# the extractor rewrites every wire of the block into its own order, so it runs in a session that writes no database.
# The ECO's route holds the untouched wires as the repair's database has them, and in run R6, where the repair session
# had extracted, the GDS drawn from those reordered wires lost 16 wire ends that the database holds (sign-off's LVS).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
