# CLOCKS
# In test mode every register runs on clk_core through the clock multiplexers.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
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
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# TESTER TIMING
# The tester drives every input from 2 to 16 ns after a rising edge of the
# 40 ns shift clock. scan_out is held steady from 24 ns after a rising edge
# to 2 ns after the next, and the tester samples it inside that window.
set inputs [all_inputs -no_clocks]
set_input_delay -clock clk_core -max 16.0 $inputs
set_input_delay -clock clk_core -min 2.0 $inputs
set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]
set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]

# The functional outputs carry no test data in shift and the tester masks them.
# Their registers change on the falling edge, as in functional mode, so they are
# held only to settle within the shift period.
set functional_outputs [get_ports {out_* spi_miso irq ovf}]
set_output_delay -clock clk_core -max 0.0 $functional_outputs
set_output_delay -clock clk_core -min 0.0 $functional_outputs
