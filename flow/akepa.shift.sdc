create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# fakeram7_256x256 has only a typical view, so its own delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# clk to ring_clk
# the two shift clocks are still separate sources, so the crossing keeps its bound of one core period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
# the crossing has no common edge to hold against
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ring_clk to clk
# the two shift clocks are still separate sources, so the crossing keeps its bound of one core period
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
# the crossing has no common edge to hold against
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# resets
# rst_n is asynchronous and enters through its akepa_reset_sync
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters through its akepa_reset_sync
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
# an asynchronous reset has no edge to hold against
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# every clock gate is open while shifting
set_case_analysis 1 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# core ports, 40% of the shift period
# chains 0 to 39 run on clk, chain 40 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_inputs [concat [get_ports {w_valid w_data[*] e_ready scan_en test_mode}] $core_scan_in]
set core_outputs [concat [get_ports {w_ready e_valid e_data[*]}] $core_scan_out]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ring ports, 40% of the shift period
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[40]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[40]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
