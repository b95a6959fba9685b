source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift runs in test mode
set_case_analysis 1 [get_ports test_mode]
# Scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# ELECTRICAL
set_max_fanout 8 [current_design]
# The chip's own registers and buffers drive the ports.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# SCAN PORTS
# The tester drives every input from 2 to 16 ns after a rising edge of the
# 40 ns shift clock. scan_out is held steady from 24 ns after a rising edge
# to 2 ns after the next, and the tester samples it inside that window.
set inputs [all_inputs -no_clocks]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 2.0 $inputs
set_output_delay {*}$outside -max 16.0 [all_outputs]

# CORE INTERFACE
# The other outputs are captured by the chip's registers beside the partition,
# on the same clk_core, and never by the tester. Their hold does not depend on
# the period, so they keep the functional budget of 0.3 ns.
set_output_delay {*}$outside -min 0.3 [all_outputs]

# SCAN OUTPUT
# The chip's test-mode gate and output pad lie between scan_out and the
# tester, and take at least 1.6 ns at the fast corner into its 10 pF, so 1.5 ns
# of the tester's 2 ns hold window is left to them.
set_output_delay {*}$outside -min -0.5 [get_ports scan_out]
