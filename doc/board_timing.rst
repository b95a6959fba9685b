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

The margins below were measured by scripts/board_timing.sh at commit e8c4fec. Each is
the slack in ns of the worst path behind its check, on the extracted final layout of the
sign-off run, with viterbi_acs timed flat from its own netlist and parasitics. Each
mode and corner ran in its own timer session.

The run passed, with no negative margin.

.. csv-table:: Functional mode (baitfish_rx_func.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.756, 4.927, 5.970
   7, "ovf", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   8, "irq", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.162, 4.595, 5.810
   8, "irq", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   9, "spi_miso", "setup", "spi_sclk", "valid 35 ns after SCLK falls, into 10 pF", "line 64, ``set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]``", 26.021, 29.127, 30.754
   9, "spi_miso", "hold", "spi_sclk", "held until SCLK rises, into 10 pF", "line 65, ``set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]``", 57.196, 54.449, 53.113
   10, "clk_core", "internal setup", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.204, 3.312, 4.962
   10, "clk_core", "internal hold", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.115, 0.070, 0.041
   11, "rst_n", "bound", "any", "asynchronous, at every reset pin within a core period", "line 82, ``set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]``", 5.379, 6.288, 6.792
   11, "rst_n", "no hold check", "-", "released through a synchronizer in each domain", "line 83, ``set_false_path -hold -from [get_ports rst_n]``", -, -, -
   12, "spi_sclk", "internal setup", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 7.243, 7.687, 7.914
   12, "spi_sclk", "internal hold", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 0.528, 0.311, 0.184
   13, "spi_cs_n", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 26.415, 27.451, 28.049
   13, "spi_cs_n", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 1.063, 0.543, 0.273
   13, "spi_cs_n", "bound", "clk_core", "settled at its clk_core synchronizer a core period after the 20 ns", "line 107, ``set_max_delay 28.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]``", 4.455, 5.728, 6.434
   14, "spi_mosi", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 26.643, 27.548, 28.059
   14, "spi_mosi", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 50.359, 50.217, 50.154
   21, "out_chan[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.250, 5.681, 5.893
   21, "out_chan[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.519, 6.390, 6.371
   22, "out_chan[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.210, 5.650, 5.871
   22, "out_chan[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.543, 6.409, 6.385
   23, "out_chan[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.263, 5.694, 5.905
   23, "out_chan[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.511, 6.381, 6.363
   24, "out_data[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.273, 5.705, 5.919
   24, "out_data[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.491, 6.363, 6.348
   25, "out_data[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.307, 5.727, 5.934
   25, "out_data[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.469, 6.349, 6.338
   26, "out_data[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.279, 5.710, 5.923
   26, "out_data[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.482, 6.358, 6.345
   27, "out_data[3]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.305, 5.729, 5.940
   27, "out_data[3]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.478, 6.350, 6.335
   28, "out_clk", "reference", "out_clk", "clk_core divided by four, the edge for the output bus", "line 10, ``create_generated_clock -name out_clk -master_clock clk_div4 -source $divider_output``", -, -, -
   29, "out_data[4]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.267, 5.704, 5.924
   29, "out_data[4]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.433, 6.332, 6.325
   30, "out_data[5]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.298, 5.722, 5.935
   30, "out_data[5]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.417, 6.321, 6.318
   31, "out_data[6]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.295, 5.725, 5.941
   31, "out_data[6]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.420, 6.318, 6.313
   32, "out_data[7]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.293, 5.724, 5.940
   32, "out_data[7]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.424, 6.321, 6.314
   33, "out_valid", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.306, 5.727, 5.938
   33, "out_valid", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.415, 6.320, 6.317
   34, "out_start", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.349, 5.756, 5.954
   34, "out_start", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.455, 6.338, 6.328
   35, "out_end", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.328, 5.739, 5.938
   35, "out_end", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.475, 6.353, 6.341
   36, "out_error", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.309, 5.728, 5.934
   36, "out_error", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.492, 6.362, 6.345
   45, "scan_out[3]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   46, "scan_out[2]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   47, "scan_out[1]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   48, "scan_out[0]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   49, "scan_en", "held at 0", "-", "held low in functional mode", "line 34, ``set_case_analysis 0 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 0", "-", "held low in functional mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.340, 3.091, 3.537
   53, "scan_in[0]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   54, "scan_in[1]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.909, 3.403, 3.730
   54, "scan_in[1]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   55, "scan_in[2]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.818, 3.355, 3.699
   55, "scan_in[2]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   56, "scan_in[3]", "setup", "clk_core", "3.3 ns after clk_core rises, at a partition flop", "line 71, ``set_input_delay -clock clk_core -max 3.3 $scan_inputs``", 2.890, 3.490, 3.811
   56, "scan_in[3]", "hold", "clk_core", "0.4 ns after clk_core rises, at a partition flop", "line 72, ``set_input_delay -clock clk_core -min 0.4 $scan_inputs``", 0.445, 0.244, 0.151
   61, "smp_chan[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.298, 4.604, 4.792
   61, "smp_chan[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.837, 1.827, 1.836
   62, "smp_chan[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.043, 4.456, 4.701
   62, "smp_chan[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.106, 1.999, 1.935
   63, "smp_chan[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.254, 4.587, 4.786
   63, "smp_chan[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.879, 1.853, 1.848
   64, "smp_sof", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.471, 4.699, 4.851
   64, "smp_sof", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.654, 1.726, 1.780
   65, "smp_valid", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.218, 4.560, 4.764
   65, "smp_valid", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.915, 1.878, 1.865
   66, "smp_data[11]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.391, 4.659, 4.829
   66, "smp_data[11]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.753, 1.778, 1.807
   67, "smp_data[10]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.610, 4.774, 4.894
   67, "smp_data[10]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.513, 1.650, 1.739
   68, "smp_data[9]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.601, 4.769, 4.892
   68, "smp_data[9]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.524, 1.656, 1.742
   69, "smp_data[8]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.689, 4.814, 4.918
   69, "smp_data[8]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.433, 1.607, 1.716
   71, "smp_clk", "internal setup", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 5.790, 6.814, 7.392
   71, "smp_clk", "internal hold", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 0.356, 0.203, 0.117
   73, "smp_data[7]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.204, 4.497, 4.696
   73, "smp_data[7]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.852, 1.888, 1.921
   74, "smp_data[6]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.270, 4.537, 4.723
   74, "smp_data[6]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.781, 1.845, 1.892
   75, "smp_data[5]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.266, 4.536, 4.723
   75, "smp_data[5]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.785, 1.846, 1.892
   76, "smp_data[4]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.095, 4.443, 4.668
   76, "smp_data[4]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.951, 1.937, 1.944
   77, "smp_data[3]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.176, 4.487, 4.693
   77, "smp_data[3]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.874, 1.896, 1.922
   78, "smp_data[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.198, 4.499, 4.700
   78, "smp_data[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.853, 1.884, 1.916
   79, "smp_data[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.122, 4.458, 4.676
   79, "smp_data[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.925, 1.923, 1.937
   80, "smp_data[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.785, 4.870, 4.953
   80, "smp_data[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.346, 1.558, 1.686

.. csv-table:: Scan shift (baitfish_rx_shift.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 31.260, 34.497, 36.122
   7, "ovf", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.175, 4.239, 2.829
   8, "irq", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 30.666, 34.165, 35.963
   8, "irq", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.448, 4.381, 2.908
   9, "spi_miso", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 9.375, 13.029, 14.984
   9, "spi_miso", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.685, 25.443, 23.810
   10, "clk_core", "internal setup", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 13.306, 16.023, 17.471
   10, "clk_core", "internal hold", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 0.115, 0.070, 0.041
   11, "rst_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 3.472, 4.039, 4.320
   11, "rst_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.186, 0.768, 1.101
   12, "spi_sclk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   13, "spi_cs_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.508, 22.817, 22.995
   13, "spi_cs_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 1.493, 1.543, 1.569
   14, "spi_mosi", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.103, 22.511, 22.748
   14, "spi_mosi", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.745, 1.153, 1.392
   21, "out_chan[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.677, 13.784, 15.400
   21, "out_chan[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.932, 25.019, 23.559
   22, "out_chan[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.637, 13.754, 15.378
   22, "out_chan[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.956, 25.039, 23.573
   23, "out_chan[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.690, 13.797, 15.412
   23, "out_chan[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.924, 25.011, 23.551
   24, "out_data[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.699, 13.809, 15.427
   24, "out_data[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.904, 24.993, 23.537
   25, "out_data[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.734, 13.831, 15.441
   25, "out_data[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.882, 24.978, 23.526
   26, "out_data[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.706, 13.814, 15.431
   26, "out_data[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.895, 24.988, 23.533
   27, "out_data[3]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.731, 13.833, 15.448
   27, "out_data[3]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.891, 24.979, 23.524
   28, "out_clk", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 11.618, 14.599, 16.073
   28, "out_clk", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 6.418, 3.971, 2.745
   29, "out_data[4]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.693, 13.807, 15.432
   29, "out_data[4]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.846, 24.961, 23.513
   30, "out_data[5]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.724, 13.826, 15.442
   30, "out_data[5]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.830, 24.951, 23.506
   31, "out_data[6]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.721, 13.829, 15.448
   31, "out_data[6]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.832, 24.948, 23.501
   32, "out_data[7]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.719, 13.828, 15.447
   32, "out_data[7]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.837, 24.950, 23.502
   33, "out_valid", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.732, 13.831, 15.445
   33, "out_valid", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.828, 24.949, 23.505
   34, "out_start", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.775, 13.860, 15.462
   34, "out_start", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.868, 24.967, 23.516
   35, "out_end", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.754, 13.843, 15.446
   35, "out_end", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.888, 24.982, 23.529
   36, "out_error", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.735, 13.832, 15.441
   36, "out_error", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.905, 24.991, 23.533
   45, "scan_out[3]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.305, 17.801, 19.611
   45, "scan_out[3]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 6.053, 2.882, 1.306
   46, "scan_out[2]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.082, 17.710, 19.585
   46, "scan_out[2]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 6.223, 2.929, 1.315
   47, "scan_out[1]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.929, 18.265, 19.976
   47, "scan_out[1]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.502, 2.458, 0.975
   48, "scan_out[0]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.928, 18.199, 19.892
   48, "scan_out[0]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.503, 2.519, 1.051
   49, "scan_en", "held at 1", "-", "held high in scan shift", "line 17, ``set_case_analysis 1 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 1", "-", "held high in scan shift", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.631, 23.479, 23.411
   53, "scan_in[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.382, 0.870, 1.166
   54, "scan_in[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.215, 4.689, 4.395
   54, "scan_in[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.758, 19.595, 20.118
   55, "scan_in[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.195, 4.693, 4.398
   55, "scan_in[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.742, 19.569, 20.104
   56, "scan_in[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 21.857, 22.457, 22.778
   56, "scan_in[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 2.045, 1.844, 1.751
   61, "smp_chan[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.418, 23.357, 23.340
   61, "smp_chan[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.599, 0.995, 1.231
   62, "smp_chan[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.163, 23.209, 23.249
   62, "smp_chan[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.867, 1.166, 1.330
   63, "smp_chan[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.375, 23.340, 23.334
   63, "smp_chan[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.640, 1.021, 1.243
   64, "smp_sof", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.592, 23.453, 23.399
   64, "smp_sof", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.415, 0.894, 1.175
   65, "smp_valid", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.339, 23.313, 23.312
   65, "smp_valid", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.676, 1.046, 1.260
   66, "smp_data[11]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.512, 23.412, 23.376
   66, "smp_data[11]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.514, 0.946, 1.202
   67, "smp_data[10]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.731, 23.527, 23.442
   67, "smp_data[10]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.274, 0.817, 1.133
   68, "smp_data[9]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.722, 23.522, 23.439
   68, "smp_data[9]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.285, 0.823, 1.136
   69, "smp_data[8]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.810, 23.567, 23.466
   69, "smp_data[8]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.194, 0.775, 1.110
   71, "smp_clk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   73, "smp_data[7]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.325, 23.251, 23.244
   73, "smp_data[7]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.613, 1.056, 1.315
   74, "smp_data[6]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.391, 23.290, 23.270
   74, "smp_data[6]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.542, 1.013, 1.286
   75, "smp_data[5]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.387, 23.289, 23.270
   75, "smp_data[5]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.546, 1.014, 1.287
   76, "smp_data[4]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.215, 23.196, 23.216
   76, "smp_data[4]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.712, 1.104, 1.339
   77, "smp_data[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.297, 23.240, 23.241
   77, "smp_data[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.635, 1.064, 1.317
   78, "smp_data[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.319, 23.252, 23.248
   78, "smp_data[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.614, 1.052, 1.311
   79, "smp_data[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.243, 23.211, 23.224
   79, "smp_data[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.686, 1.090, 1.331
   80, "smp_data[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.906, 23.623, 23.500
   80, "smp_data[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.107, 0.726, 1.081
