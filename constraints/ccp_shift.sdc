source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 75 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# scan_mode high selects scan_clk at both root muxes, so one clock drives both domains
set_case_analysis 1 [get_ports scan_mode]
# scan_en high holds every regional gate open and selects SI at every scan flop
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the memories have a typical view only, so their own delays get twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeregfile_64x64}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# every other port against scan_clk
set scan_ref [at_mean_arrival scan_clk]
set resets [get_ports {core_rst_n fab_rst_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {core_rst_n fab_rst_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}$scan_ref -max 4000 $inputs
set_input_delay {*}$scan_ref -min 0 $inputs
set_output_delay {*}$scan_ref -max 4000 [all_outputs]
set_output_delay {*}$scan_ref -min 0 [all_outputs]

# resets
# the input delay only gives the resets a clock. Their bound is the set_max_delay below.
set_input_delay {*}$scan_ref 0 $resets
# both resets are asserted asynchronously and released through synchronizers, so only a bound applies
set_max_delay 1000 -ignore_clock_latency -from $resets
# a synchronizer takes the release, so removal at the first stage is not a functional check
set_false_path -hold -from $resets
