create_clock -name clk -period 892.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Tile-to-tile paths run from an output register through a channel of at most 10 um into the
# next tile's input register. Each side keeps half of the setup budget: 446 ps outside leaves
# 892.8 - 27 - 446 = 419.8 ps inside, and two inside halves leave 26 ps for the channel wire.
# The min input delay of -15 ps holds the input registers to 15 ps of hold margin.
set_input_delay {*}$outside -max 446 [all_inputs -no_clocks]
set_input_delay {*}$outside -min -15 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 446 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
