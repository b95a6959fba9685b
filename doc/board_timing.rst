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
     - the tester drives and samples within 5% to 40% of the period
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

The margins below were measured by scripts/board_timing.sh at commit 068b7ed. Each is
the slack in ns of the worst path behind its check, on the extracted final layout of the
sign-off run, with viterbi_acs timed flat from its own netlist and parasitics. Each
mode and corner ran in its own timer session.

The run failed on 4 negative margins:

- clk_core, internal setup, functional mode, slow corner: -1.636 ns
- clk_core, internal hold, scan shift, slow corner: -0.047 ns
- clk_core, internal hold, scan shift, typical corner: -0.124 ns
- clk_core, internal hold, scan shift, fast corner: -0.157 ns

.. csv-table:: Functional mode (baitfish_rx_func.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.720, 4.904, 5.954
   7, "ovf", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   8, "irq", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.252, 4.640, 5.822
   8, "irq", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   9, "spi_miso", "setup", "spi_sclk", "valid 35 ns after SCLK falls, into 10 pF", "line 64, ``set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]``", 26.028, 29.122, 30.744
   9, "spi_miso", "hold", "spi_sclk", "held until SCLK rises, into 10 pF", "line 65, ``set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]``", 57.195, 54.460, 53.125
   10, "clk_core", "internal setup", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", -1.636, 2.529, 4.619
   10, "clk_core", "internal hold", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.077, 0.058, 0.050
   11, "rst_n", "bound", "any", "asynchronous, at every reset pin within a core period", "line 82, ``set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]``", 4.560, 5.846, 6.531
   11, "rst_n", "no hold check", "-", "released through a synchronizer in each domain", "line 83, ``set_false_path -hold -from [get_ports rst_n]``", -, -, -
   12, "spi_sclk", "internal setup", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 7.235, 7.670, 7.904
   12, "spi_sclk", "internal hold", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 0.532, 0.312, 0.186
   13, "spi_cs_n", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 25.982, 27.184, 27.875
   13, "spi_cs_n", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 1.427, 0.764, 0.416
   13, "spi_cs_n", "bound", "clk_core", "settled at its clk_core synchronizer a core period after the 20 ns", "line 107, ``set_max_delay 28.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]``", 5.313, 6.203, 6.721
   14, "spi_mosi", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 27.302, 27.994, 28.385
   14, "spi_mosi", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 50.631, 50.325, 50.165
   21, "out_chan[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.166, 5.613, 5.837
   21, "out_chan[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.577, 6.438, 6.410
   22, "out_chan[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.210, 5.652, 5.871
   22, "out_chan[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.560, 6.417, 6.392
   23, "out_chan[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.260, 5.692, 5.902
   23, "out_chan[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.529, 6.391, 6.370
   24, "out_data[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.244, 5.685, 5.904
   24, "out_data[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.524, 6.385, 6.365
   25, "out_data[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.283, 5.710, 5.920
   25, "out_data[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.497, 6.368, 6.353
   26, "out_data[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.263, 5.698, 5.912
   26, "out_data[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.505, 6.374, 6.358
   27, "out_data[3]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.282, 5.711, 5.924
   27, "out_data[3]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.504, 6.368, 6.351
   28, "out_clk", "reference", "out_clk", "clk_core divided by four, the edge for the output bus", "line 10, ``create_generated_clock -name out_clk -master_clock clk_div4 -source $divider_output``", -, -, -
   29, "out_data[4]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.239, 5.684, 5.909
   29, "out_data[4]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.466, 6.353, 6.342
   30, "out_data[5]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.279, 5.709, 5.923
   30, "out_data[5]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.442, 6.338, 6.332
   31, "out_data[6]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.282, 5.715, 5.931
   31, "out_data[6]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.441, 6.332, 6.325
   32, "out_data[7]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.282, 5.715, 5.931
   32, "out_data[7]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.443, 6.334, 6.326
   33, "out_valid", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.304, 5.725, 5.935
   33, "out_valid", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.426, 6.327, 6.323
   34, "out_start", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.312, 5.737, 5.942
   34, "out_start", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.495, 6.360, 6.342
   35, "out_end", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.311, 5.729, 5.931
   35, "out_end", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.498, 6.366, 6.350
   36, "out_error", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.292, 5.718, 5.926
   36, "out_error", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.514, 6.375, 6.354
   45, "scan_out[3]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   46, "scan_out[2]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   47, "scan_out[1]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   48, "scan_out[0]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   49, "scan_en", "held at 0", "-", "held low in functional mode", "line 34, ``set_case_analysis 0 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 0", "-", "held low in functional mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.340, 3.086, 3.534
   53, "scan_in[0]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   54, "scan_in[1]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.897, 3.394, 3.716
   54, "scan_in[1]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   55, "scan_in[2]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.883, 3.393, 3.717
   55, "scan_in[2]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   56, "scan_in[3]", "setup", "clk_core", "3.3 ns after clk_core rises, at a partition flop", "line 71, ``set_input_delay -clock clk_core -max 3.3 $scan_inputs``", 2.865, 3.404, 3.709
   56, "scan_in[3]", "hold", "clk_core", "0.4 ns after clk_core rises, at a partition flop", "line 72, ``set_input_delay -clock clk_core -min 0.4 $scan_inputs``", 0.635, 0.430, 0.321
   61, "smp_chan[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.873, 4.356, 4.637
   61, "smp_chan[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.289, 2.109, 2.008
   62, "smp_chan[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.978, 4.417, 4.670
   62, "smp_chan[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.174, 2.035, 1.970
   63, "smp_chan[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.985, 4.427, 4.683
   63, "smp_chan[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.175, 2.035, 1.965
   64, "smp_sof", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.184, 4.533, 4.743
   64, "smp_sof", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.979, 1.916, 1.901
   65, "smp_valid", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.010, 4.433, 4.679
   65, "smp_valid", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.140, 2.010, 1.957
   66, "smp_data[11]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.325, 4.602, 4.781
   66, "smp_data[11]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.813, 1.829, 1.855
   67, "smp_data[10]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.387, 4.638, 4.803
   67, "smp_data[10]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.749, 1.794, 1.837
   68, "smp_data[9]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.458, 4.676, 4.826
   68, "smp_data[9]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.681, 1.758, 1.817
   69, "smp_data[8]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.487, 4.694, 4.838
   69, "smp_data[8]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.653, 1.741, 1.806
   71, "smp_clk", "internal setup", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 5.805, 6.893, 7.477
   71, "smp_clk", "internal hold", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 0.305, 0.157, 0.070
   73, "smp_data[7]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.998, 4.377, 4.617
   73, "smp_data[7]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.069, 2.016, 2.004
   74, "smp_data[6]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.027, 4.392, 4.627
   74, "smp_data[6]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.043, 2.003, 1.997
   75, "smp_data[5]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.049, 4.406, 4.636
   75, "smp_data[5]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.022, 1.989, 1.988
   76, "smp_data[4]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.934, 4.347, 4.605
   76, "smp_data[4]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.134, 2.046, 2.016
   77, "smp_data[3]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.049, 4.408, 4.640
   77, "smp_data[3]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.025, 1.989, 1.985
   78, "smp_data[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.088, 4.429, 4.652
   78, "smp_data[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.987, 1.969, 1.975
   79, "smp_data[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.986, 4.375, 4.620
   79, "smp_data[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.084, 2.020, 2.002
   80, "smp_data[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.517, 4.710, 4.848
   80, "smp_data[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.636, 1.731, 1.799

.. csv-table:: Scan shift (baitfish_rx_shift.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 30.760, 34.232, 35.976
   7, "ovf", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.613, 4.470, 2.954
   8, "irq", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 30.364, 34.007, 35.866
   8, "irq", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.755, 4.543, 2.999
   9, "spi_miso", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 9.232, 12.983, 14.981
   9, "spi_miso", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.820, 25.490, 23.816
   10, "clk_core", "internal setup", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 16.043, 17.707, 18.297
   10, "clk_core", "internal hold", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", -0.047, -0.124, -0.157
   11, "rst_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 2.663, 3.532, 4.007
   11, "rst_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.126, 0.774, 1.128
   12, "spi_sclk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   13, "spi_cs_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.609, 23.415, 23.350
   13, "spi_cs_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.365, 0.913, 1.210
   14, "spi_mosi", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.877, 22.976, 23.057
   14, "spi_mosi", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.890, 1.239, 1.422
   21, "out_chan[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.500, 13.713, 15.374
   21, "out_chan[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.065, 25.067, 23.569
   22, "out_chan[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.545, 13.753, 15.407
   22, "out_chan[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.048, 25.046, 23.551
   23, "out_chan[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.594, 13.792, 15.439
   23, "out_chan[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.018, 25.019, 23.529
   24, "out_data[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.579, 13.786, 15.440
   24, "out_data[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.013, 25.013, 23.524
   25, "out_data[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.618, 13.811, 15.456
   25, "out_data[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.986, 24.996, 23.513
   26, "out_data[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.598, 13.799, 15.449
   26, "out_data[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.993, 25.002, 23.517
   27, "out_data[3]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.617, 13.812, 15.461
   27, "out_data[3]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.993, 24.997, 23.510
   28, "out_clk", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 11.508, 14.586, 16.095
   28, "out_clk", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 6.488, 3.964, 2.712
   29, "out_data[4]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.573, 13.785, 15.445
   29, "out_data[4]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.955, 24.981, 23.501
   30, "out_data[5]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.613, 13.809, 15.460
   30, "out_data[5]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.930, 24.966, 23.491
   31, "out_data[6]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.616, 13.815, 15.467
   31, "out_data[6]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.929, 24.961, 23.484
   32, "out_data[7]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.616, 13.816, 15.468
   32, "out_data[7]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.931, 24.962, 23.485
   33, "out_valid", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.638, 13.825, 15.471
   33, "out_valid", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.914, 24.955, 23.482
   34, "out_start", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.647, 13.837, 15.479
   34, "out_start", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.984, 24.988, 23.501
   35, "out_end", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.645, 13.829, 15.468
   35, "out_end", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.986, 24.994, 23.509
   36, "out_error", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.626, 13.819, 15.463
   36, "out_error", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.003, 25.003, 23.514
   45, "scan_out[3]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 13.527, 17.399, 19.404
   45, "scan_out[3]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 6.620, 3.149, 1.452
   46, "scan_out[2]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 13.355, 17.354, 19.437
   46, "scan_out[2]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 6.795, 3.190, 1.420
   47, "scan_out[1]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.799, 18.223, 19.968
   47, "scan_out[1]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.626, 2.501, 0.984
   48, "scan_out[0]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.416, 17.890, 19.690
   48, "scan_out[0]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.954, 2.785, 1.228
   49, "scan_en", "held at 1", "-", "held high in scan shift", "line 17, ``set_case_analysis 1 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 1", "-", "held high in scan shift", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.748, 23.546, 23.459
   53, "scan_in[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.240, 0.786, 1.107
   54, "scan_in[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.296, 4.689, 4.359
   54, "scan_in[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.666, 19.595, 20.156
   55, "scan_in[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.408, 4.785, 4.428
   55, "scan_in[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.528, 19.483, 20.076
   56, "scan_in[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 21.832, 22.371, 22.676
   56, "scan_in[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 2.235, 2.030, 1.921
   61, "smp_chan[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.134, 23.153, 23.191
   61, "smp_chan[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.896, 1.228, 1.397
   62, "smp_chan[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.239, 23.214, 23.223
   62, "smp_chan[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.781, 1.154, 1.358
   63, "smp_chan[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.246, 23.224, 23.236
   63, "smp_chan[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.781, 1.154, 1.354
   64, "smp_sof", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.444, 23.331, 23.297
   64, "smp_sof", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.585, 1.035, 1.289
   65, "smp_valid", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.271, 23.230, 23.232
   65, "smp_valid", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.747, 1.129, 1.345
   66, "smp_data[11]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.586, 23.399, 23.334
   66, "smp_data[11]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.420, 0.948, 1.243
   67, "smp_data[10]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.648, 23.435, 23.356
   67, "smp_data[10]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.356, 0.913, 1.225
   68, "smp_data[9]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.719, 23.473, 23.379
   68, "smp_data[9]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.288, 0.877, 1.205
   69, "smp_data[8]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.747, 23.491, 23.391
   69, "smp_data[8]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.259, 0.860, 1.195
   71, "smp_clk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   73, "smp_data[7]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.259, 23.174, 23.171
   73, "smp_data[7]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.676, 1.135, 1.393
   74, "smp_data[6]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.287, 23.189, 23.180
   74, "smp_data[6]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.650, 1.122, 1.386
   75, "smp_data[5]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.310, 23.204, 23.190
   75, "smp_data[5]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.628, 1.108, 1.377
   76, "smp_data[4]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.195, 23.144, 23.158
   76, "smp_data[4]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.740, 1.165, 1.404
   77, "smp_data[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.309, 23.205, 23.193
   77, "smp_data[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.631, 1.108, 1.374
   78, "smp_data[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.348, 23.226, 23.205
   78, "smp_data[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.594, 1.088, 1.363
   79, "smp_data[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.246, 23.172, 23.174
   79, "smp_data[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.691, 1.139, 1.391
   80, "smp_data[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.777, 23.507, 23.401
   80, "smp_data[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.242, 0.850, 1.188
