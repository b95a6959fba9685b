Baitfish-RX board timing
========================

Baitfish-RX meets its board at the sample bus from the radio (west), the decoded data bus to the
host (east), SPI, the core clock and the reset (south), and the scan pins (north), which serve only
in test. Every figure below is taken at the chip's pins, the outside terminals of the pad
cells, so the bond wires, the package and the traces belong to the board's budget. The pin
numbers are those of the pad list.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - period
     - relation
   * - clk_core
     - clk_core, in
     - 120 MHz in functional mode, 25 MHz in scan shift
     - 8.333 ns, 40 ns
     - reference
   * - smp_clk
     - smp_clk, in
     - 32 MHz
     - 31.25 ns
     - from the radio, asynchronous to clk_core
   * - spi_sclk
     - spi_sclk, in
     - 10 MHz at most
     - 100 ns or more
     - from the host, asynchronous, runs only inside a frame
   * - out_clk
     - out_clk, out
     - 30 MHz
     - 33.333 ns
     - clk_core divided by four, forwarded with out_*

No phase relation is needed between clk_core, smp_clk and spi_sclk, since every crossing
inside the chip is synchronized.

Board requirements
------------------

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - reference
     - requirement at the pins
   * - sample bus in
     - smp_data[11:0], smp_valid, smp_sof, smp_chan[2:0]
     - smp_clk rising
     - SDR, 6 ns setup and 2 ns hold
   * - decoded data out
     - out_data[7:0], out_chan[2:0], out_valid, out_start, out_end, out_error
     - out_clk rising
     - valid from 10 ns before to 10 ns after the edge, into 10 pF
   * - SPI in
     - spi_cs_n, spi_mosi
     - spi_sclk falling
     - mode 0, the host changes them 0 to 20 ns after SCLK falls. spi_cs_n falls at least
       30 ns before the first rising edge and stays high at least 100 ns between frames.
   * - SPI out
     - spi_miso
     - spi_sclk falling
     - valid 35 ns after SCLK falls, into 10 pF
   * - core clock
     - clk_core
     - none
     - 120 MHz in functional mode, 25 MHz in scan shift
   * - reset
     - rst_n
     - asynchronous
     - low for at least 200 ns. The first SPI frame starts at least 100 ns after rst_n rises.
   * - status out
     - irq, ovf
     - asynchronous
     - levels, which the host reads as asynchronous
   * - scan, shift mode
     - scan_in[3:0], scan_en, test_mode, scan_out[3:0]
     - clk_core rising, 40 ns
     - the tester drives every input 2 to 16 ns after a rising edge. scan_out is held
       steady, and the tester samples it, from 24 ns after a rising edge to 2 ns after the
       next.
   * - scan, functional mode
     - scan_en, test_mode
     - static
     - held low

Constraints
-----------

The functional constraints (flow/constraints/baitfish_rx_func.sdc) turn these requirements into
the delays below. The scan shift constraints (baitfish_rx_shift.sdc) replace the clock and the
port delays for test.

.. list-table::
   :header-rows: 1

   * - pins
     - clock and edge
     - constraint
   * - smp_data, smp_valid, smp_sof, smp_chan
     - smp_clk rising
     - input delay 2.0 ns minimum, 25.25 ns maximum (31.25 - 6)
   * - out_data, out_chan, out_valid, out_start, out_end, out_error
     - out_clk rising, at the out_clk pin
     - output delay -10.0 ns minimum, 10.0 ns maximum
   * - spi_cs_n, spi_mosi
     - spi_sclk falling
     - input delay 0 ns minimum, 20 ns maximum
   * - spi_miso
     - spi_sclk rising
     - output delay 0 ns minimum, 15 ns maximum (50 - 35 at 10 MHz)
   * - rst_n
     - clk_core
     - input delay 0, a bound of 8.333 ns to every register that it reaches, no hold check
   * - irq, ovf
     - clk_core
     - output delay 0, a bound of 8.333 ns to the pin, no hold check
   * - scan_in, scan_en, test_mode in functional mode
     - clk_core rising
     - input delay 0.4 ns minimum, 3.3 ns maximum. test_mode and scan_en are held at 0.
   * - scan_out in functional mode
     - clk_core rising
     - output delay -0.4 ns minimum, 3.3 ns maximum. scan_out is gated to 0.
   * - every input in shift mode
     - clk_core rising, 40 ns
     - input delay 2 ns minimum, 16 ns maximum. test_mode and scan_en are held at 1.
   * - scan_out in shift mode
     - clk_core rising, 40 ns
     - output delay -2 ns minimum, 16 ns maximum
   * - functional outputs in shift mode
     - clk_core rising, 40 ns
     - output delay 0, so each settles within the shift period. The tester masks them.

The constraints also assume the following.

- Every input pin, clocks included, is driven with a 1.0 ns transition (10% to 90%, the pad
  library's thresholds). The requirements name no driving cell, so none is set. A board driver
  with slower edges is outside the analysis.
- Every output drives 10 pF. The output pad's Liberty capacitance limit (2.1 pF at the slow
  corner) lies below that, but its delay tables run to 15 pF, so the 10 pF is timed inside the
  tables. The sign-off run holds these pins to the tables' range instead of the limit.
- Clocks have a 50% duty cycle. Every clock carries 250 ps of setup and 50 ps of hold
  uncertainty, and cells and nets are derated by 5% early and late. The board clock's jitter must
  fit inside the 250 ps, since no other term covers it.
- out_clk is a generated clock on its own pin, so out_* are timed against out_clk as it leaves
  the chip, and the skew between the two pads is part of the measured window. The out_*
  registers change on the falling edge of the divided clock, half an output period (16.7 ns)
  from out_clk's rising edge, which leaves about 6.7 ns on each side of the 10 ns window before
  the pads and the clock skew take their share.
- spi_cs_n also reaches a clk_core synchronizer, bounded by 28.333 ns from SCLK falling (the
  host's 20 ns and one core period).
- scan_en is held constant in both modes, so its switch between shift and capture is not timed
  at sign-off. Only the constraints that the flow uses (baitfish_rx_flow.sdc) bound it, to 24 ns.

How the margins are measured
----------------------------

We measure every signal pin with scripts/board_timing.sh, which ``make signoff`` runs after
the sign-off command. It times the routed chip flat from the final netlists of both levels
and their extracted parasitics, in one OpenSTA session per mode and corner (slow 1.08 V
125 C, typical 1.20 V 25 C, fast 1.32 V -40 C). Each session loads a single corner, because
with several corners loaded the generated clocks' latencies mix corners. viterbi_acs is read
from its own netlist and parasitics instead of its Liberty view, so a path that enters it,
such as a scan chain that starts inside it, is timed through its cells and wires. Clocks
are propagated, cells and nets carry the constraints' 5% derates, clock reconvergence
pessimism is removed, and recovery, removal and clock-gating checks are on.

Each pin gets one row for each check that its mode's constraints make on it:

- setup and hold are the worst path from an input pin to the registers that take it, or
  from the registers to an output pin, against the input or output delay that holds the
  board requirement. The margin is how far the pin's timing can move before the check
  fails.
- bound is the worst path under a ``set_max_delay`` that replaces the clock relation.
- internal setup and internal hold, on a clock pin, are the worst register-to-register
  paths that its clock captures. A negative margin there means that the chip does not run
  at the required frequency at that corner, though no board figure is at fault.
- no hold check, held at 0 or 1, not timed and reference name a pin or a side that the
  constraints leave untimed, with the reason in the requirement column.

The constraints leave these pins or sides untimed:

- rst_n is asserted asynchronously and released through a synchronizer in each domain, so
  it keeps only a bound of one core period to every reset pin, and removal is not checked.
- irq and ovf are levels that the host reads as asynchronous, so they keep a bound of one
  core period from their registers and no hold check.
- test_mode and scan_en are held at 0 in functional mode and at 1 in scan shift by case
  analysis, and scan_out is gated low by test_mode in functional mode. Their switch between
  shift and capture is not timed.
- In functional mode scan data is ignored while scan_en is low, so the scan inputs keep a
  bound of one core period to the first flop of each chain and no hold check. The
  constraint reaches only the chip's own flops, so a chain that starts inside viterbi_acs
  is timed against the scan inputs' delays of 3.3 ns and 0.4 ns instead, hold included.
- In scan shift smp_clk and spi_sclk reach only their clock multiplexers, where test_mode
  selects clk_core.
- out_clk is the reference of out_* in functional mode, so its own timing is part of their
  margins.

The script fails where a margin is negative, where a signal pin of the pad list has no row
in a mode or at a corner, where a path meets a check or a clock that its pin's list does not
name, where a held pin is not constant, where a driver on a measured path has no
parasitics, where reading the constraints or the parasitics warns, where a listed SDC
command is not found on exactly one line, or where a session ends early. ``make signoff`` also runs it once with every
clock period halved (``CLOCK_SCALE=0.5``), where it must fail on the sample bus.

.. Generated by scripts/board_timing.sh from here to the end of the file (make signoff).
   Change the script, not the text below.

Margins at the pins
-------------------

The margins below were measured by scripts/board_timing.sh at commit 1c75b7e. Each is
the slack in ns of the worst path behind its check, on the extracted final layout of the
sign-off run, with viterbi_acs timed flat from its own netlist and parasitics. Each
mode and corner ran in its own timer session.

The run passed, with no negative margin.

.. csv-table:: Functional mode (baitfish_rx_func.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.725, 4.904, 5.952
   7, "ovf", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   8, "irq", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.714, 4.900, 5.952
   8, "irq", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   9, "spi_miso", "setup", "spi_sclk", "valid 35 ns after SCLK falls, into 10 pF", "line 64, ``set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]``", 26.074, 29.156, 30.768
   9, "spi_miso", "hold", "spi_sclk", "held until SCLK rises, into 10 pF", "line 65, ``set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]``", 57.148, 54.423, 53.099
   10, "clk_core", "internal setup", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.370, 3.455, 5.130
   10, "clk_core", "internal hold", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.094, 0.056, 0.033
   11, "rst_n", "bound", "any", "asynchronous, at every reset pin within a core period", "line 82, ``set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]``", 4.455, 5.824, 6.502
   11, "rst_n", "no hold check", "-", "released through a synchronizer in each domain", "line 83, ``set_false_path -hold -from [get_ports rst_n]``", -, -, -
   12, "spi_sclk", "internal setup", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 7.265, 7.689, 7.915
   12, "spi_sclk", "internal hold", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 0.518, 0.303, 0.178
   13, "spi_cs_n", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 26.440, 27.430, 28.030
   13, "spi_cs_n", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 0.974, 0.523, 0.268
   13, "spi_cs_n", "bound", "clk_core", "settled at its clk_core synchronizer a core period after the 20 ns", "line 107, ``set_max_delay 28.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]``", 5.076, 6.053, 6.618
   14, "spi_mosi", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 27.713, 28.176, 28.472
   14, "spi_mosi", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 50.168, 50.093, 50.064
   21, "out_chan[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.222, 5.653, 5.881
   21, "out_chan[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.585, 6.438, 6.393
   22, "out_chan[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.237, 5.666, 5.892
   22, "out_chan[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.579, 6.431, 6.386
   23, "out_chan[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.232, 5.666, 5.894
   23, "out_chan[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.585, 6.432, 6.386
   24, "out_data[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.241, 5.672, 5.900
   24, "out_data[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.580, 6.428, 6.382
   25, "out_data[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.253, 5.687, 5.918
   25, "out_data[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.557, 6.408, 6.365
   26, "out_data[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.243, 5.682, 5.917
   26, "out_data[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.569, 6.413, 6.367
   27, "out_data[3]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.293, 5.711, 5.935
   27, "out_data[3]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.528, 6.390, 6.353
   28, "out_clk", "reference", "out_clk", "clk_core divided by four, the edge for the output bus", "line 10, ``create_generated_clock -name out_clk -master_clock clk_div4 -source $divider_output``", -, -, -
   29, "out_data[4]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.319, 5.731, 5.947
   29, "out_data[4]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.520, 6.384, 6.348
   30, "out_data[5]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.271, 5.698, 5.928
   30, "out_data[5]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.484, 6.368, 6.338
   31, "out_data[6]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.274, 5.700, 5.929
   31, "out_data[6]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.486, 6.369, 6.338
   32, "out_data[7]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.274, 5.702, 5.931
   32, "out_data[7]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.485, 6.367, 6.337
   33, "out_valid", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.276, 5.701, 5.930
   33, "out_valid", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.486, 6.369, 6.338
   34, "out_start", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.272, 5.698, 5.927
   34, "out_start", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.482, 6.368, 6.339
   35, "out_end", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.302, 5.718, 5.937
   35, "out_end", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.543, 6.398, 6.358
   36, "out_error", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.289, 5.710, 5.932
   36, "out_error", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.552, 6.404, 6.361
   45, "scan_out[3]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   46, "scan_out[2]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   47, "scan_out[1]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   48, "scan_out[0]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   49, "scan_en", "held at 0", "-", "held low in functional mode", "line 34, ``set_case_analysis 0 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 0", "-", "held low in functional mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.906, 3.412, 3.739
   53, "scan_in[0]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   54, "scan_in[1]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.873, 3.386, 3.713
   54, "scan_in[1]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   55, "scan_in[2]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.881, 3.398, 3.724
   55, "scan_in[2]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   56, "scan_in[3]", "setup", "clk_core", "3.3 ns after clk_core rises, at a partition flop", "line 71, ``set_input_delay -clock clk_core -max 3.3 $scan_inputs``", 2.807, 3.361, 3.671
   56, "scan_in[3]", "hold", "clk_core", "0.4 ns after clk_core rises, at a partition flop", "line 72, ``set_input_delay -clock clk_core -min 0.4 $scan_inputs``", 0.542, 0.386, 0.308
   61, "smp_chan[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.157, 4.537, 4.755
   61, "smp_chan[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.971, 1.890, 1.870
   62, "smp_chan[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.216, 4.562, 4.767
   62, "smp_chan[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.898, 1.852, 1.852
   63, "smp_chan[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.278, 4.603, 4.796
   63, "smp_chan[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.848, 1.819, 1.828
   64, "smp_sof", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.270, 4.609, 4.804
   64, "smp_sof", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.871, 1.831, 1.831
   65, "smp_valid", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.376, 4.653, 4.825
   65, "smp_valid", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.755, 1.771, 1.802
   66, "smp_data[11]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.504, 4.723, 4.866
   66, "smp_data[11]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.615, 1.695, 1.761
   67, "smp_data[10]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.591, 4.774, 4.899
   67, "smp_data[10]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.536, 1.650, 1.735
   68, "smp_data[9]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.603, 4.781, 4.903
   68, "smp_data[9]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.530, 1.647, 1.734
   69, "smp_data[8]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.764, 4.871, 4.958
   69, "smp_data[8]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.366, 1.556, 1.681
   71, "smp_clk", "internal setup", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 6.496, 7.261, 7.685
   71, "smp_clk", "internal hold", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 0.386, 0.247, 0.117
   73, "smp_data[7]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.885, 4.935, 4.994
   73, "smp_data[7]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.256, 1.500, 1.652
   74, "smp_data[6]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.875, 4.930, 4.992
   74, "smp_data[6]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.266, 1.504, 1.653
   75, "smp_data[5]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.912, 4.960, 5.015
   75, "smp_data[5]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.229, 1.474, 1.628
   76, "smp_data[4]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.849, 4.918, 4.987
   76, "smp_data[4]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.289, 1.512, 1.654
   77, "smp_data[3]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.839, 4.912, 4.981
   77, "smp_data[3]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.300, 1.520, 1.660
   78, "smp_data[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.932, 4.982, 5.036
   78, "smp_data[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.210, 1.451, 1.607
   79, "smp_data[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.893, 4.961, 5.024
   79, "smp_data[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.245, 1.470, 1.616
   80, "smp_data[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.808, 4.894, 4.971
   80, "smp_data[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.326, 1.534, 1.668

.. csv-table:: Scan shift (baitfish_rx_shift.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 31.523, 34.662, 36.238
   7, "ovf", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 6.932, 4.085, 2.719
   8, "irq", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 31.511, 34.658, 36.238
   8, "irq", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.095, 4.176, 2.772
   9, "spi_miso", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 9.652, 13.197, 15.088
   9, "spi_miso", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.435, 25.291, 23.714
   10, "clk_core", "internal setup", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 13.539, 16.172, 17.566
   10, "clk_core", "internal hold", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 0.094, 0.056, 0.033
   11, "rst_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 2.628, 3.524, 3.995
   11, "rst_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.898, 1.175, 1.338
   12, "spi_sclk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   13, "spi_cs_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.859, 22.967, 23.055
   13, "spi_cs_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 1.159, 1.380, 1.509
   14, "spi_mosi", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.983, 23.022, 23.082
   14, "spi_mosi", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.764, 1.158, 1.389
   21, "out_chan[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.799, 13.861, 15.453
   21, "out_chan[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.817, 24.947, 23.508
   22, "out_chan[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.813, 13.874, 15.464
   22, "out_chan[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.811, 24.940, 23.501
   23, "out_chan[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.809, 13.874, 15.467
   23, "out_chan[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.817, 24.941, 23.501
   24, "out_data[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.818, 13.881, 15.472
   24, "out_data[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.812, 24.937, 23.497
   25, "out_data[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.830, 13.895, 15.490
   25, "out_data[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.790, 24.916, 23.480
   26, "out_data[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.820, 13.890, 15.489
   26, "out_data[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.802, 24.922, 23.482
   27, "out_data[3]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.869, 13.920, 15.507
   27, "out_data[3]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.761, 24.898, 23.468
   28, "out_clk", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 11.716, 14.663, 16.120
   28, "out_clk", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 6.259, 3.857, 2.674
   29, "out_data[4]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.896, 13.939, 15.519
   29, "out_data[4]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.753, 24.893, 23.463
   30, "out_data[5]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.847, 13.906, 15.500
   30, "out_data[5]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.716, 24.877, 23.453
   31, "out_data[6]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.850, 13.908, 15.502
   31, "out_data[6]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.719, 24.878, 23.453
   32, "out_data[7]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.851, 13.910, 15.503
   32, "out_data[7]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.717, 24.876, 23.452
   33, "out_valid", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.853, 13.910, 15.503
   33, "out_valid", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.718, 24.878, 23.453
   34, "out_start", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.849, 13.906, 15.499
   34, "out_start", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.715, 24.877, 23.454
   35, "out_end", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.879, 13.927, 15.509
   35, "out_end", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.776, 24.907, 23.473
   36, "out_error", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.866, 13.918, 15.504
   36, "out_error", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.785, 24.913, 23.476
   45, "scan_out[3]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.620, 18.076, 19.856
   45, "scan_out[3]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.711, 2.585, 1.064
   46, "scan_out[2]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.352, 17.912, 19.759
   46, "scan_out[2]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.939, 2.713, 1.143
   47, "scan_out[1]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 15.081, 18.383, 20.073
   47, "scan_out[1]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.347, 2.340, 0.882
   48, "scan_out[0]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.934, 18.215, 19.918
   48, "scan_out[0]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.472, 2.483, 1.018
   49, "scan_en", "held at 1", "-", "held high in scan shift", "line 17, ``set_case_analysis 1 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 1", "-", "held high in scan shift", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.100, 4.624, 4.350
   53, "scan_in[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.874, 19.663, 20.166
   54, "scan_in[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.071, 4.600, 4.324
   54, "scan_in[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.909, 19.692, 20.192
   55, "scan_in[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.052, 4.607, 4.339
   55, "scan_in[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.922, 19.681, 20.175
   56, "scan_in[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 21.774, 22.328, 22.638
   56, "scan_in[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 2.142, 1.986, 1.908
   61, "smp_chan[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.098, 23.147, 23.188
   61, "smp_chan[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.931, 1.216, 1.392
   62, "smp_chan[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.157, 23.173, 23.200
   62, "smp_chan[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.858, 1.177, 1.374
   63, "smp_chan[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.219, 23.214, 23.228
   63, "smp_chan[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.808, 1.144, 1.350
   64, "smp_sof", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.211, 23.219, 23.236
   64, "smp_sof", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.831, 1.156, 1.353
   65, "smp_valid", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.316, 23.264, 23.258
   65, "smp_valid", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.715, 1.096, 1.324
   66, "smp_data[11]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.445, 23.333, 23.298
   66, "smp_data[11]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.575, 1.020, 1.283
   67, "smp_data[10]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.532, 23.385, 23.332
   67, "smp_data[10]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.496, 0.975, 1.257
   68, "smp_data[9]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.544, 23.391, 23.335
   68, "smp_data[9]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.490, 0.972, 1.256
   69, "smp_data[8]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.705, 23.481, 23.391
   69, "smp_data[8]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.326, 0.882, 1.204
   71, "smp_clk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   73, "smp_data[7]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.826, 23.545, 23.427
   73, "smp_data[7]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.216, 0.825, 1.174
   74, "smp_data[6]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.816, 23.541, 23.425
   74, "smp_data[6]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.226, 0.829, 1.175
   75, "smp_data[5]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.853, 23.570, 23.448
   75, "smp_data[5]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.189, 0.799, 1.150
   76, "smp_data[4]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.790, 23.529, 23.419
   76, "smp_data[4]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.249, 0.837, 1.176
   77, "smp_data[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.780, 23.522, 23.413
   77, "smp_data[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.260, 0.845, 1.182
   78, "smp_data[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.873, 23.593, 23.469
   78, "smp_data[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.170, 0.776, 1.129
   79, "smp_data[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.834, 23.572, 23.457
   79, "smp_data[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.206, 0.795, 1.138
   80, "smp_data[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.749, 23.505, 23.403
   80, "smp_data[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.287, 0.860, 1.191
