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

The margins below were measured by scripts/board_timing.sh at commit b0b17cf. Each is
the slack in ns of the worst path behind its check, on the extracted final layout of the
sign-off run, with viterbi_acs timed flat from its own netlist and parasitics. Each
mode and corner ran in its own timer session.

The run passed, with no negative margin.

.. csv-table:: Functional mode (baitfish_rx_func.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.598, 4.853, 5.954
   7, "ovf", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   8, "irq", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.722, 4.930, 5.996
   8, "irq", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   9, "spi_miso", "setup", "spi_sclk", "valid 35 ns after SCLK falls, into 10 pF", "line 64, ``set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]``", 25.937, 29.103, 30.758
   9, "spi_miso", "hold", "spi_sclk", "held until SCLK rises, into 10 pF", "line 65, ``set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]``", 57.300, 54.484, 53.117
   10, "clk_core", "internal setup", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.086, 3.417, 5.130
   10, "clk_core", "internal hold", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.123, 0.062, 0.031
   11, "rst_n", "bound", "any", "asynchronous, at every reset pin within a core period", "line 82, ``set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]``", 5.323, 6.251, 6.762
   11, "rst_n", "no hold check", "-", "released through a synchronizer in each domain", "line 83, ``set_false_path -hold -from [get_ports rst_n]``", -, -, -
   12, "spi_sclk", "internal setup", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 6.868, 7.486, 7.833
   12, "spi_sclk", "internal hold", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 0.540, 0.318, 0.189
   13, "spi_cs_n", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 26.353, 27.403, 28.011
   13, "spi_cs_n", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 1.094, 0.583, 0.300
   13, "spi_cs_n", "bound", "clk_core", "settled at its clk_core synchronizer a core period after the 20 ns", "line 107, ``set_max_delay 28.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]``", 5.396, 6.243, 6.743
   14, "spi_mosi", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 26.984, 27.831, 28.293
   14, "spi_mosi", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 50.516, 50.255, 50.119
   21, "out_chan[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.214, 5.654, 5.890
   21, "out_chan[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.611, 6.448, 6.394
   22, "out_chan[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.197, 5.635, 5.871
   22, "out_chan[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.611, 6.456, 6.404
   23, "out_chan[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 4.918, 5.487, 5.792
   23, "out_chan[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.794, 6.558, 6.461
   24, "out_data[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.206, 5.647, 5.883
   24, "out_data[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.614, 6.453, 6.398
   25, "out_data[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.211, 5.652, 5.888
   25, "out_data[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.613, 6.450, 6.395
   26, "out_data[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.238, 5.671, 5.903
   26, "out_data[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.594, 6.436, 6.385
   27, "out_data[3]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.252, 5.684, 5.917
   27, "out_data[3]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.564, 6.414, 6.368
   28, "out_clk", "reference", "out_clk", "clk_core divided by four, the edge for the output bus", "line 10, ``create_generated_clock -name out_clk -master_clock clk_div4 -source $divider_output``", -, -, -
   29, "out_data[4]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.244, 5.680, 5.917
   29, "out_data[4]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.513, 6.387, 6.349
   30, "out_data[5]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.234, 5.672, 5.911
   30, "out_data[5]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.520, 6.394, 6.355
   31, "out_data[6]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.255, 5.685, 5.920
   31, "out_data[6]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.505, 6.383, 6.347
   32, "out_data[7]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.251, 5.683, 5.918
   32, "out_data[7]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.506, 6.385, 6.349
   33, "out_valid", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.226, 5.668, 5.910
   33, "out_valid", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.529, 6.397, 6.356
   34, "out_start", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.234, 5.674, 5.914
   34, "out_start", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.525, 6.394, 6.353
   35, "out_end", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.265, 5.697, 5.927
   35, "out_end", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.574, 6.418, 6.367
   36, "out_error", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.226, 5.671, 5.910
   36, "out_error", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.612, 6.441, 6.382
   45, "scan_out[3]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   46, "scan_out[2]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   47, "scan_out[1]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   48, "scan_out[0]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   49, "scan_en", "held at 0", "-", "held low in functional mode", "line 34, ``set_case_analysis 0 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 0", "-", "held low in functional mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.908, 3.413, 3.739
   53, "scan_in[0]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   54, "scan_in[1]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.871, 3.379, 3.713
   54, "scan_in[1]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   55, "scan_in[2]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.804, 3.342, 3.682
   55, "scan_in[2]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   56, "scan_in[3]", "setup", "clk_core", "3.3 ns after clk_core rises, at a partition flop", "line 71, ``set_input_delay -clock clk_core -max 3.3 $scan_inputs``", 3.052, 3.518, 3.790
   56, "scan_in[3]", "hold", "clk_core", "0.4 ns after clk_core rises, at a partition flop", "line 72, ``set_input_delay -clock clk_core -min 0.4 $scan_inputs``", 0.271, 0.213, 0.177
   61, "smp_chan[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.817, 4.329, 4.622
   61, "smp_chan[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.346, 2.135, 2.023
   62, "smp_chan[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.837, 4.342, 4.628
   62, "smp_chan[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.315, 2.112, 2.012
   63, "smp_chan[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.966, 4.416, 4.675
   63, "smp_chan[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.193, 2.037, 1.968
   64, "smp_sof", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.828, 4.338, 4.628
   64, "smp_sof", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.333, 2.124, 2.015
   65, "smp_valid", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.961, 4.414, 4.671
   65, "smp_valid", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.194, 2.035, 1.968
   66, "smp_data[11]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.999, 4.434, 4.683
   66, "smp_data[11]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.161, 2.014, 1.956
   67, "smp_data[10]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.162, 4.519, 4.732
   67, "smp_data[10]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.985, 1.919, 1.904
   68, "smp_data[9]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.341, 4.618, 4.792
   68, "smp_data[9]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.809, 1.822, 1.852
   69, "smp_data[8]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.281, 4.586, 4.774
   69, "smp_data[8]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.878, 1.859, 1.871
   71, "smp_clk", "internal setup", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 6.624, 7.346, 7.699
   71, "smp_clk", "internal hold", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 0.360, 0.199, 0.102
   73, "smp_data[7]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.977, 4.369, 4.615
   73, "smp_data[7]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.093, 2.025, 2.009
   74, "smp_data[6]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.988, 4.377, 4.620
   74, "smp_data[6]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.083, 2.018, 2.004
   75, "smp_data[5]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.014, 4.391, 4.629
   75, "smp_data[5]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.059, 2.005, 1.996
   76, "smp_data[4]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 3.970, 4.377, 4.627
   76, "smp_data[4]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.105, 2.021, 1.996
   77, "smp_data[3]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.059, 4.424, 4.655
   77, "smp_data[3]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.021, 1.976, 1.972
   78, "smp_data[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.007, 4.391, 4.631
   78, "smp_data[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 2.065, 2.005, 1.993
   79, "smp_data[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.567, 4.746, 4.873
   79, "smp_data[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.591, 1.699, 1.779
   80, "smp_data[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.503, 4.710, 4.852
   80, "smp_data[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.650, 1.731, 1.796

.. csv-table:: Scan shift (baitfish_rx_shift.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 31.033, 34.382, 36.080
   7, "ovf", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.311, 4.305, 2.861
   8, "irq", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 31.190, 34.478, 36.144
   8, "irq", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.409, 4.348, 2.870
   9, "spi_miso", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 9.067, 12.842, 14.864
   9, "spi_miso", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.992, 25.625, 23.925
   10, "clk_core", "internal setup", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 13.425, 16.105, 17.519
   10, "clk_core", "internal hold", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 0.123, 0.062, 0.031
   11, "rst_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 3.538, 4.086, 4.345
   11, "rst_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.752, 1.103, 1.271
   12, "spi_sclk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   13, "spi_cs_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.511, 23.369, 23.328
   13, "spi_cs_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.474, 0.962, 1.233
   14, "spi_mosi", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.651, 22.940, 23.094
   14, "spi_mosi", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.674, 1.028, 1.234
   21, "out_chan[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.652, 13.763, 15.388
   21, "out_chan[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.966, 25.045, 23.575
   22, "out_chan[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.636, 13.744, 15.369
   22, "out_chan[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.966, 25.053, 23.585
   23, "out_chan[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.357, 13.596, 15.290
   23, "out_chan[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.150, 25.155, 23.642
   24, "out_data[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.644, 13.756, 15.382
   24, "out_data[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.970, 25.050, 23.579
   25, "out_data[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.649, 13.761, 15.387
   25, "out_data[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.968, 25.047, 23.576
   26, "out_data[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.676, 13.780, 15.401
   26, "out_data[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.950, 25.033, 23.566
   27, "out_data[3]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.691, 13.793, 15.416
   27, "out_data[3]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.919, 25.011, 23.549
   28, "out_clk", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 11.571, 14.558, 16.043
   28, "out_clk", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 6.374, 3.942, 2.739
   29, "out_data[4]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.683, 13.789, 15.416
   29, "out_data[4]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.868, 24.985, 23.530
   30, "out_data[5]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.673, 13.781, 15.409
   30, "out_data[5]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.875, 24.991, 23.536
   31, "out_data[6]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.693, 13.794, 15.419
   31, "out_data[6]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.861, 24.980, 23.528
   32, "out_data[7]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.689, 13.791, 15.417
   32, "out_data[7]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.861, 24.982, 23.529
   33, "out_valid", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.664, 13.777, 15.409
   33, "out_valid", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.884, 24.994, 23.536
   34, "out_start", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.672, 13.783, 15.412
   34, "out_start", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.880, 24.991, 23.534
   35, "out_end", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.704, 13.806, 15.426
   35, "out_end", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.930, 25.015, 23.548
   36, "out_error", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.665, 13.780, 15.408
   36, "out_error", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.967, 25.038, 23.563
   45, "scan_out[3]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.163, 17.760, 19.633
   45, "scan_out[3]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 32, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 6.111, 2.860, 1.259
   46, "scan_out[2]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.336, 17.899, 19.747
   46, "scan_out[2]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 32, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.985, 2.745, 1.162
   47, "scan_out[1]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.890, 18.261, 19.985
   47, "scan_out[1]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 32, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.540, 2.463, 0.968
   48, "scan_out[0]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.037, 17.744, 19.674
   48, "scan_out[0]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 32, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 6.206, 2.854, 1.216
   49, "scan_en", "held at 1", "-", "held high in scan shift", "line 17, ``set_case_analysis 1 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 1", "-", "held high in scan shift", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.262, 4.739, 4.432
   53, "scan_in[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.697, 19.537, 20.076
   54, "scan_in[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.212, 4.697, 4.401
   54, "scan_in[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.750, 19.578, 20.106
   55, "scan_in[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.154, 4.666, 4.374
   55, "scan_in[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.801, 19.608, 20.131
   56, "scan_in[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.019, 22.485, 22.757
   56, "scan_in[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 1.871, 1.813, 1.777
   61, "smp_chan[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.086, 23.141, 23.187
   61, "smp_chan[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.943, 1.237, 1.399
   62, "smp_chan[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.106, 23.154, 23.193
   62, "smp_chan[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.912, 1.214, 1.388
   63, "smp_chan[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.236, 23.228, 23.239
   63, "smp_chan[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.790, 1.139, 1.344
   64, "smp_sof", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.097, 23.150, 23.193
   64, "smp_sof", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.930, 1.227, 1.391
   65, "smp_valid", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.231, 23.226, 23.236
   65, "smp_valid", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.791, 1.138, 1.343
   66, "smp_data[11]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.268, 23.246, 23.248
   66, "smp_data[11]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.758, 1.117, 1.331
   67, "smp_data[10]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.432, 23.331, 23.297
   67, "smp_data[10]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.583, 1.021, 1.280
   68, "smp_data[9]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.611, 23.430, 23.357
   68, "smp_data[9]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.406, 0.925, 1.228
   69, "smp_data[8]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.550, 23.398, 23.339
   69, "smp_data[8]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.476, 0.961, 1.247
   71, "smp_clk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   73, "smp_data[7]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.247, 23.181, 23.180
   73, "smp_data[7]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.690, 1.128, 1.385
   74, "smp_data[6]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.258, 23.188, 23.185
   74, "smp_data[6]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.680, 1.121, 1.380
   75, "smp_data[5]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.283, 23.203, 23.194
   75, "smp_data[5]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.656, 1.107, 1.371
   76, "smp_data[4]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.239, 23.189, 23.192
   76, "smp_data[4]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.703, 1.123, 1.372
   77, "smp_data[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.328, 23.236, 23.220
   77, "smp_data[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.618, 1.078, 1.348
   78, "smp_data[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.276, 23.203, 23.196
   78, "smp_data[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.662, 1.107, 1.369
   79, "smp_data[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.836, 23.558, 23.438
   79, "smp_data[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.189, 0.802, 1.154
   80, "smp_data[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.772, 23.522, 23.417
   80, "smp_data[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.247, 0.833, 1.172
