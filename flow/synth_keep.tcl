# wrappers
# clock gates, clock muxes, synchronizers and memory wrappers stay whole through flattening, so their instances
# keep recognisable names and no optimization merges synchronizer flops.
setattr -mod -set keep_hierarchy 1 ccp_clock_gate* ccp_clock_mux* ccp_sync* ccp_reset_sync* ccp_sram_* ccp_fifo_ram_*
