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

# paths between the domains
# scan_en high selects SI at every scan flop, so in shift a flop captures only its chain predecessor, and no chain
# crosses between the core_clk and fab_clk registers (6 chains on core_clk, 2 on fab_clk, shown on every database by
# the scan chain domains item of scripts/check_floorplan.tcl). The functional paths from one domain's registers to the
# other's D pins are therefore never captured in shift, and they keep only the bound of the crossings in func. The
# domains are traced from the root muxes through the clock network.
proc domain_registers {root} {
  set registers {}
  set pending [get_nets -of_objects [get_pins $root]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set output [get_pins -quiet -of_objects $cell -filter "direction == output && name =~ GCLK"]
      if {![llength $output] && [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
      }
      if {[llength $output]} {
        # an output left open has no net
        foreach next [get_nets -quiet -of_objects $output] {
          if {$next ne "NULL"} {
            lappend pending $next
          }
        }
      } elseif {[get_property $pin name] eq "CLK"} {
        lappend registers $cell
      }
    }
  }
  return $registers
}
set core_registers [domain_registers u_clock_ctrl.u_mux_core/u_mux/Y]
set fab_registers [domain_registers u_clock_ctrl.u_mux_fab/u_mux/Y]
foreach {from to} [list $core_registers $fab_registers $fab_registers $core_registers] {
  set data_pins [get_pins -of_objects $to -filter "direction == input && name == D"]
  # the bound of the crossings in func
  set_max_delay 1000 -ignore_clock_latency -from $from -to $data_pins
  # D is not captured while scan_en is high
  set_false_path -hold -from $from -to $data_pins
}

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
