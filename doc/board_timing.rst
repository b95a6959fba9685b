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

The margins below were measured by scripts/board_timing.sh at commit e0e1c89. Each is
the slack in ns of the worst path behind its check, on the extracted final layout of the
sign-off run, with viterbi_acs timed flat from its own netlist and parasitics. Each
mode and corner ran in its own timer session.

The run passed, with no negative margin.

.. csv-table:: Functional mode (baitfish_rx_func.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.756, 4.927, 5.970
   7, "ovf", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   8, "irq", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.160, 4.594, 5.809
   8, "irq", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   9, "spi_miso", "setup", "spi_sclk", "valid 35 ns after SCLK falls, into 10 pF", "line 64, ``set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]``", 26.021, 29.127, 30.754
   9, "spi_miso", "hold", "spi_sclk", "held until SCLK rises, into 10 pF", "line 65, ``set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]``", 57.196, 54.449, 53.113
   10, "clk_core", "internal setup", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.052, 3.283, 4.985
   10, "clk_core", "internal hold", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.115, 0.067, 0.026
   11, "rst_n", "bound", "any", "asynchronous, at every reset pin within a core period", "line 82, ``set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]``", 5.376, 6.286, 6.792
   11, "rst_n", "no hold check", "-", "released through a synchronizer in each domain", "line 83, ``set_false_path -hold -from [get_ports rst_n]``", -, -, -
   12, "spi_sclk", "internal setup", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 7.243, 7.686, 7.913
   12, "spi_sclk", "internal hold", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 0.528, 0.311, 0.184
   13, "spi_cs_n", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 26.414, 27.451, 28.049
   13, "spi_cs_n", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 1.063, 0.543, 0.273
   13, "spi_cs_n", "bound", "clk_core", "settled at its clk_core synchronizer a core period after the 20 ns", "line 107, ``set_max_delay 28.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]``", 4.455, 5.728, 6.434
   14, "spi_mosi", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 26.641, 27.547, 28.058
   14, "spi_mosi", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 50.360, 50.217, 50.154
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
   54, "scan_in[1]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.908, 3.402, 3.730
   54, "scan_in[1]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   55, "scan_in[2]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.818, 3.355, 3.699
   55, "scan_in[2]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   56, "scan_in[3]", "setup", "clk_core", "3.3 ns after clk_core rises, at a partition flop", "line 71, ``set_input_delay -clock clk_core -max 3.3 $scan_inputs``", 2.955, 3.486, 3.780
   56, "scan_in[3]", "hold", "clk_core", "0.4 ns after clk_core rises, at a partition flop", "line 72, ``set_input_delay -clock clk_core -min 0.4 $scan_inputs``", 0.374, 0.248, 0.185
   61, "smp_chan[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.005, 4.420, 4.663
   61, "smp_chan[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.162, 2.031, 1.980
   62, "smp_chan[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.795, 4.302, 4.595
   62, "smp_chan[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.375, 2.168, 2.053
   63, "smp_chan[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.971, 4.408, 4.660
   63, "smp_chan[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.197, 2.054, 1.990
   64, "smp_sof", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.200, 4.527, 4.728
   64, "smp_sof", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.959, 1.920, 1.918
   65, "smp_valid", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.858, 4.339, 4.615
   65, "smp_valid", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.305, 2.122, 2.030
   66, "smp_data[11]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.107, 4.481, 4.703
   66, "smp_data[11]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.071, 1.978, 1.949
   67, "smp_data[10]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.312, 4.588, 4.765
   67, "smp_data[10]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.844, 1.856, 1.883
   68, "smp_data[9]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.395, 4.631, 4.791
   68, "smp_data[9]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.756, 1.810, 1.858
   69, "smp_data[8]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.374, 4.620, 4.784
   69, "smp_data[8]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.783, 1.824, 1.865
   71, "smp_clk", "internal setup", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 5.789, 6.814, 7.392
   71, "smp_clk", "internal hold", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 0.314, 0.172, 0.090
   73, "smp_data[7]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.960, 4.346, 4.590
   73, "smp_data[7]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.117, 2.054, 2.037
   74, "smp_data[6]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.953, 4.340, 4.587
   74, "smp_data[6]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.126, 2.061, 2.042
   75, "smp_data[5]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.948, 4.340, 4.588
   75, "smp_data[5]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.130, 2.061, 2.041
   76, "smp_data[4]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.905, 4.322, 4.581
   76, "smp_data[4]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.172, 2.078, 2.045
   77, "smp_data[3]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.983, 4.363, 4.605
   77, "smp_data[3]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.098, 2.039, 2.025
   78, "smp_data[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.005, 4.375, 4.612
   78, "smp_data[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.076, 2.027, 2.018
   79, "smp_data[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.930, 4.335, 4.589
   79, "smp_data[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.148, 2.065, 2.038
   80, "smp_data[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.473, 4.677, 4.820
   80, "smp_data[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.686, 1.770, 1.834

.. csv-table:: Scan shift (baitfish_rx_shift.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 31.009, 34.393, 36.089
   7, "ovf", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.402, 4.333, 2.859
   8, "irq", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 30.413, 34.059, 35.929
   8, "irq", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.676, 4.476, 2.938
   9, "spi_miso", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 9.328, 13.044, 15.016
   9, "spi_miso", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.727, 25.430, 23.781
   10, "clk_core", "internal setup", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 13.282, 16.013, 17.472
   10, "clk_core", "internal hold", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 0.115, 0.067, 0.026
   11, "rst_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 3.508, 4.022, 4.289
   11, "rst_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.112, 0.772, 1.134
   12, "spi_sclk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   13, "spi_cs_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.736, 22.911, 23.025
   13, "spi_cs_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 1.242, 1.439, 1.536
   14, "spi_mosi", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.169, 22.507, 22.718
   14, "spi_mosi", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.672, 1.156, 1.425
   21, "out_chan[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.632, 13.801, 15.434
   21, "out_chan[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.972, 25.004, 23.529
   22, "out_chan[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.592, 13.771, 15.412
   22, "out_chan[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.996, 25.024, 23.543
   23, "out_chan[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.645, 13.814, 15.445
   23, "out_chan[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.964, 24.996, 23.521
   24, "out_data[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.655, 13.825, 15.460
   24, "out_data[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.945, 24.978, 23.506
   25, "out_data[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.689, 13.848, 15.475
   25, "out_data[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.922, 24.963, 23.496
   26, "out_data[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.661, 13.830, 15.464
   26, "out_data[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.935, 24.973, 23.503
   27, "out_data[3]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.687, 13.849, 15.481
   27, "out_data[3]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.931, 24.964, 23.493
   28, "out_clk", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 11.573, 14.616, 16.106
   28, "out_clk", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 6.482, 3.967, 2.714
   29, "out_data[4]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.649, 13.824, 15.465
   29, "out_data[4]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.886, 24.946, 23.483
   30, "out_data[5]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.679, 13.842, 15.476
   30, "out_data[5]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.870, 24.936, 23.476
   31, "out_data[6]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.677, 13.846, 15.481
   31, "out_data[6]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.873, 24.933, 23.471
   32, "out_data[7]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.674, 13.844, 15.481
   32, "out_data[7]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.877, 24.935, 23.472
   33, "out_valid", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.688, 13.847, 15.478
   33, "out_valid", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.868, 24.934, 23.475
   34, "out_start", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.731, 13.877, 15.495
   34, "out_start", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.908, 24.952, 23.486
   35, "out_end", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.709, 13.859, 15.479
   35, "out_end", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.928, 24.968, 23.499
   36, "out_error", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 37, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.690, 13.849, 15.475
   36, "out_error", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.945, 24.976, 23.503
   45, "scan_out[3]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.134, 17.744, 19.603
   45, "scan_out[3]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 6.207, 2.934, 1.314
   46, "scan_out[2]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.010, 17.715, 19.619
   46, "scan_out[2]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 6.288, 2.924, 1.284
   47, "scan_out[1]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.977, 18.343, 20.059
   47, "scan_out[1]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.459, 2.388, 0.900
   48, "scan_out[0]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 30, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.654, 18.080, 19.843
   48, "scan_out[0]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.751, 2.627, 1.096
   49, "scan_en", "held at 1", "-", "held high in scan shift", "line 17, ``set_case_analysis 1 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 1", "-", "held high in scan shift", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.604, 23.418, 23.341
   53, "scan_in[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.412, 0.937, 1.244
   54, "scan_in[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.254, 4.673, 4.364
   54, "scan_in[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.715, 19.613, 20.152
   55, "scan_in[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.238, 4.679, 4.368
   55, "scan_in[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.695, 19.584, 20.136
   56, "scan_in[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 21.922, 22.453, 22.747
   56, "scan_in[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 1.974, 1.848, 1.785
   61, "smp_chan[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.391, 23.294, 23.266
   61, "smp_chan[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.631, 1.066, 1.314
   62, "smp_chan[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.180, 23.176, 23.197
   62, "smp_chan[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.844, 1.202, 1.388
   63, "smp_chan[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.356, 23.281, 23.262
   63, "smp_chan[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.666, 1.089, 1.325
   64, "smp_sof", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.585, 23.401, 23.330
   64, "smp_sof", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.428, 0.954, 1.252
   65, "smp_valid", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.243, 23.212, 23.217
   65, "smp_valid", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.774, 1.156, 1.365
   66, "smp_data[11]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.493, 23.354, 23.305
   66, "smp_data[11]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.540, 1.013, 1.283
   67, "smp_data[10]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.697, 23.462, 23.367
   67, "smp_data[10]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.312, 0.891, 1.217
   68, "smp_data[9]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.780, 23.504, 23.393
   68, "smp_data[9]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.225, 0.845, 1.192
   69, "smp_data[8]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.759, 23.493, 23.386
   69, "smp_data[8]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.252, 0.858, 1.200
   71, "smp_clk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   73, "smp_data[7]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.346, 23.219, 23.192
   73, "smp_data[7]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.586, 1.089, 1.372
   74, "smp_data[6]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.339, 23.214, 23.189
   74, "smp_data[6]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.595, 1.095, 1.377
   75, "smp_data[5]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.334, 23.214, 23.190
   75, "smp_data[5]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.599, 1.096, 1.376
   76, "smp_data[4]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.290, 23.195, 23.183
   76, "smp_data[4]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.641, 1.113, 1.380
   77, "smp_data[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.368, 23.236, 23.207
   77, "smp_data[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.567, 1.074, 1.359
   78, "smp_data[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.391, 23.249, 23.214
   78, "smp_data[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.545, 1.062, 1.352
   79, "smp_data[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.316, 23.208, 23.191
   79, "smp_data[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.617, 1.100, 1.373
   80, "smp_data[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 28, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.859, 23.551, 23.422
   80, "smp_data[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.155, 0.805, 1.168
