# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name smp_clk -period 31.25 [get_ports smp_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# The divider's register output is buffered first, because a generated clock on
# the register's own output stops the tree builder.
set divider_output [get_pins *u_div4_buffer.u_cell/X]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -divide_by 4 $divider_output
create_generated_clock -name out_clk -master_clock clk_div4 -source $divider_output \
  -divide_by 1 [get_ports out_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds test mode off
set_case_analysis 0 [get_ports test_mode]

# With test mode off the clock multiplexers pass only their functional clock.
# The timer's clock network ignores case analysis, so their clk_core inputs
# are cut here as well.
set_disable_timing -from A1 -to X [get_cells {*u_smp_mux.u_cell *u_spi_mux.u_cell *u_div4_mux.u_cell}]

# The flow leaves scan_en free, so that placement buffers its fan-out.
if {![info exists scan_enable_free]} {
  # Functional mode holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
  # Scan data is ignored while scan_en is low. The chains join registers of
  # different clocks, whose shift paths are timed in shift mode on clk_core,
  # so here each link keeps only a bound of one core period.
  set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]
  set_false_path -hold -to [get_pins */SCD]
}

# ELECTRICAL
set_max_fanout 8 [current_design]
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# SAMPLE BUS
# 6 ns setup and 2 ns hold at the pins to smp_clk rising.
set sample_inputs [get_ports {smp_data* smp_valid smp_sof smp_chan*}]
set_input_delay -clock smp_clk -max 25.25 $sample_inputs
set_input_delay -clock smp_clk -min 2.0 $sample_inputs

# OUTPUT BUS
# Valid from 10 ns before to 10 ns after out_clk rises at its pin.
set output_bus [get_ports {out_data* out_chan* out_valid out_start out_end out_error}]
set_output_delay -clock out_clk -max 10.0 $output_bus
set_output_delay -clock out_clk -min -10.0 $output_bus

# SPI
# In mode 0 the host changes spi_cs_n and spi_mosi 0 to 20 ns after SCLK falls,
# and reads spi_miso on the rising edge 35 ns after the falling edge that launched it.
set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# SCAN PORTS
# In functional mode the scan inputs reach only scan multiplexers, and test mode
# holds the scan outputs low.
set scan_inputs [get_ports {scan_in* test_mode scan_en}]
set_input_delay -clock clk_core -max 3.3 $scan_inputs
set_input_delay -clock clk_core -min 0.4 $scan_inputs
set_output_delay -clock clk_core -max 3.3 [get_ports scan_out*]
set_output_delay -clock clk_core -min -0.4 [get_ports scan_out*]

# ASYNCHRONOUS PORTS
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_output_delay -clock clk_core 0.0 [get_ports {irq ovf}]

# rst_n is asserted asynchronously and released through synchronizers in each
# domain, so it keeps only a bound on its wire to the flops' reset pins.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The host reads irq and ovf as asynchronous levels.
set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]
set_false_path -hold -to [get_ports {irq ovf}]

# CLOCK CROSSINGS
# The sample FIFO's Gray-coded write pointer and overflow flag enter clk_core
# through two-flop synchronizers, and the bound keeps the bits' skew under a
# core period.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk_core]

# The FIFO's Gray-coded read pointer returns to smp_clk through two-flop synchronizers.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks smp_clk]

# The SPI command in its holding register and the request toggle cross by a
# handshake. The toggle is synchronized, and the held command is stable by then.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk_core]

# spi_cs_n also reaches the core's frame flag through a synchronizer. Its bound
# counts from SCLK falling, so it adds the board's 20 ns to a core period.
set_max_delay 28.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# Read data waits in a core register for the dummy byte before the shifter loads it.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sclk]
