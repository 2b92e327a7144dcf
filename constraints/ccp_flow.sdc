source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# scan_mode and scan_en stay free here, so that placement and repair see the functional and the shift paths in one session.
# the root muxes pass either scan_clk or the functional clocks, never both, so they are exclusive behind the muxes.
set_clock_groups -logically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk fab_clk}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so their own delays get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_64x64}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# mesh port on core_clk
set core_ref [at_mean_arrival core_clk]
set mesh_inputs [get_ports {mesh_rx*_flitv mesh_rx*_flit mesh_tx*_lcrdv mesh_txlinkactiveack mesh_rxlinkactivereq}]
set mesh_outputs [get_ports {mesh_tx*_flitv mesh_tx*_flit mesh_rx*_lcrdv mesh_txlinkactivereq mesh_rxlinkactiveack}]
set_input_delay {*}$core_ref -max 470 $mesh_inputs
set_input_delay {*}$core_ref -min 0 $mesh_inputs
set_output_delay {*}$core_ref -max 470 $mesh_outputs
set_output_delay {*}$core_ref -min 0 $mesh_outputs

# fabric port on fab_clk
set fab_ref [at_mean_arrival fab_clk]
set fab_inputs [get_ports {fab_req_valid fab_req_opcode fab_req_id fab_req_addr fab_wdat_valid fab_wdat_data fab_wdat_strb fab_wdat_last fab_rsp_ready}]
set fab_outputs [get_ports {fab_req_ready fab_wdat_ready fab_rsp_valid fab_rsp_kind fab_rsp_id fab_rsp_addr fab_rsp_data fab_rsp_last}]
set_input_delay {*}$fab_ref -max 1250 $fab_inputs
set_input_delay {*}$fab_ref -min 0 $fab_inputs
set_output_delay {*}$fab_ref -max 1250 $fab_outputs
set_output_delay {*}$fab_ref -min 0 $fab_outputs

# test ports on scan_clk
set scan_ref [at_mean_arrival scan_clk]
set_input_delay {*}$scan_ref -max 4000 [get_ports {scan_in scan_en scan_mode}]
set_input_delay {*}$scan_ref -min 0 [get_ports {scan_in scan_en scan_mode}]
set_output_delay {*}$scan_ref -max 4000 [get_ports scan_out]
set_output_delay {*}$scan_ref -min 0 [get_ports scan_out]

# scan ports in func
# the func mode times the scan inputs and outputs against the functional clock of their chains, and a hold miss there
# (scan_in[7] to a bridge register's SI, 3.7 ps at FF in R4) was seen by no repair while they had only scan_clk here
set_input_delay {*}$core_ref -max 470 -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_ref -min 0 -add_delay [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$fab_ref -max 470 -add_delay [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$fab_ref -min 0 -add_delay [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$core_ref -max 470 -add_delay [get_ports scan_out]
set_output_delay {*}$core_ref -min 0 -add_delay [get_ports scan_out]

# functional outputs in shift
# the shift mode times every port against scan_clk from a core_clk register, while the fabric port's registers clock
# about 150 ps earlier, since fab_clk is built for its own least insertion. Their output hold is repaired as in shift.
set_output_delay {*}$scan_ref -min 0 -add_delay [concat $mesh_outputs $fab_outputs]

# resets
# the input delays only give the resets a clock. Their bound is the set_max_delay below.
set_input_delay {*}$core_ref 0 [get_ports core_rst_n]
set_input_delay {*}$fab_ref 0 [get_ports fab_rst_n]
# both resets are asserted asynchronously and released through synchronizers, so only a bound applies
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# a synchronizer takes the release, so removal at the first stage is not a functional check
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# core_clk and fab_clk crossings
# the bridge reads crossed storage only after its Gray pointer has passed a two-flop synchronizer, so a crossing needs only a bound below the core_clk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so hold has no meaning across them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
