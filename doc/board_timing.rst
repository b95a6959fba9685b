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

The margins below were measured by scripts/board_timing.sh at commit a658751. Each is
the slack in ns of the worst path behind its check, on the extracted final layout of the
sign-off run, with viterbi_acs timed flat from its own netlist and parasitics. Each
mode and corner ran in its own timer session.

The run passed, with no negative margin.

.. csv-table:: Functional mode (baitfish_rx_func.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.491, 4.790, 5.915
   7, "ovf", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   8, "irq", "bound", "clk_core", "asynchronous level, settled a core period after its register", "line 86, ``set_max_delay 8.333 -ignore_clock_latency -to [get_ports {irq ovf}]``", 2.564, 4.831, 5.940
   8, "irq", "no hold check", "-", "read by the host as an asynchronous level", "line 87, ``set_false_path -hold -to [get_ports {irq ovf}]``", -, -, -
   9, "spi_miso", "setup", "spi_sclk", "valid 35 ns after SCLK falls, into 10 pF", "line 64, ``set_output_delay -clock spi_sclk -max 15.0 [get_ports spi_miso]``", 26.476, 29.392, 30.907
   9, "spi_miso", "hold", "spi_sclk", "held until SCLK rises, into 10 pF", "line 65, ``set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]``", 56.845, 54.253, 52.994
   10, "clk_core", "internal setup", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.202, 3.233, 4.987
   10, "clk_core", "internal hold", "clk_core, clk_div4", "120 MHz, the registers on clk_core and clk_div4", "line 2, ``create_clock -name clk_core -period 8.333 [get_ports clk_core]``", 0.131, 0.077, 0.036
   11, "rst_n", "bound", "any", "asynchronous, at every reset pin within a core period", "line 82, ``set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]``", 5.375, 6.339, 6.788
   11, "rst_n", "no hold check", "-", "released through a synchronizer in each domain", "line 83, ``set_false_path -hold -from [get_ports rst_n]``", -, -, -
   12, "spi_sclk", "internal setup", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 6.748, 7.402, 7.760
   12, "spi_sclk", "internal hold", "spi_sclk", "10 MHz at most, the registers on SCLK", "line 4, ``create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]``", 0.528, 0.309, 0.182
   13, "spi_cs_n", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 26.835, 27.710, 28.220
   13, "spi_cs_n", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 1.112, 0.569, 0.283
   13, "spi_cs_n", "bound", "clk_core", "settled at its clk_core synchronizer a core period after the 20 ns", "line 107, ``set_max_delay 28.333 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk_core]``", 4.549, 5.780, 6.463
   14, "spi_mosi", "setup", "spi_sclk", "changes up to 20 ns after SCLK falls, taken at SCLK rising", "line 62, ``set_input_delay -clock spi_sclk -clock_fall -max 20.0 [get_ports {spi_cs_n spi_mosi}]``", 27.072, 27.854, 28.294
   14, "spi_mosi", "hold", "spi_sclk", "changes no sooner than SCLK falls", "line 63, ``set_input_delay -clock spi_sclk -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]``", 50.796, 50.434, 50.231
   21, "out_chan[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.209, 5.644, 5.875
   21, "out_chan[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.601, 6.449, 6.401
   22, "out_chan[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.209, 5.644, 5.876
   22, "out_chan[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.602, 6.449, 6.401
   23, "out_chan[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.193, 5.637, 5.873
   23, "out_chan[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.614, 6.455, 6.403
   24, "out_data[0]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.217, 5.656, 5.889
   24, "out_data[0]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.602, 6.443, 6.392
   25, "out_data[1]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.209, 5.655, 5.897
   25, "out_data[1]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.594, 6.433, 6.383
   26, "out_data[2]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.253, 5.683, 5.914
   26, "out_data[2]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.563, 6.414, 6.371
   27, "out_data[3]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.226, 5.666, 5.900
   27, "out_data[3]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.600, 6.438, 6.386
   28, "out_clk", "reference", "out_clk", "clk_core divided by four, the edge for the output bus", "line 10, ``create_generated_clock -name out_clk -master_clock clk_div4 -source $divider_output``", -, -, -
   29, "out_data[4]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.232, 5.669, 5.906
   29, "out_data[4]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.512, 6.391, 6.356
   30, "out_data[5]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.216, 5.661, 5.903
   30, "out_data[5]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.519, 6.394, 6.357
   31, "out_data[6]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.250, 5.681, 5.915
   31, "out_data[6]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.501, 6.382, 6.349
   32, "out_data[7]", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.242, 5.678, 5.915
   32, "out_data[7]", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.509, 6.385, 6.349
   33, "out_valid", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.255, 5.683, 5.915
   33, "out_valid", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.498, 6.381, 6.349
   34, "out_start", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.238, 5.674, 5.911
   34, "out_start", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.508, 6.387, 6.352
   35, "out_end", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.277, 5.696, 5.923
   35, "out_end", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.484, 6.373, 6.345
   36, "out_error", "setup", "out_clk", "valid 10 ns before out_clk rises, into 10 pF", "line 56, ``set_output_delay -clock out_clk -max 10.0 $output_bus``", 5.300, 5.715, 5.935
   36, "out_error", "hold", "out_clk", "valid until 10 ns after out_clk rises, into 10 pF", "line 57, ``set_output_delay -clock out_clk -min -10.0 $output_bus``", 6.539, 6.399, 6.359
   45, "scan_out[3]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   46, "scan_out[2]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   47, "scan_out[1]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   48, "scan_out[0]", "held at 0", "-", "gated low by test_mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   49, "scan_en", "held at 0", "-", "held low in functional mode", "line 34, ``set_case_analysis 0 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 0", "-", "held low in functional mode", "line 24, ``set_case_analysis 0 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.995, 3.466, 3.775
   53, "scan_in[0]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   54, "scan_in[1]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.911, 3.406, 3.732
   54, "scan_in[1]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   55, "scan_in[2]", "bound", "any", "scan data, settled at a chip flop within a core period", "line 38, ``set_max_delay 8.333 -ignore_clock_latency -to [get_pins */SCD]``", 2.777, 3.332, 3.685
   55, "scan_in[2]", "no hold check", "-", "ignored while scan_en is low", "line 39, ``set_false_path -hold -to [get_pins */SCD]``", -, -, -
   56, "scan_in[3]", "setup", "clk_core", "3.3 ns after clk_core rises, at a partition flop", "line 71, ``set_input_delay -clock clk_core -max 3.3 $scan_inputs``", 2.868, 3.405, 3.705
   56, "scan_in[3]", "hold", "clk_core", "0.4 ns after clk_core rises, at a partition flop", "line 72, ``set_input_delay -clock clk_core -min 0.4 $scan_inputs``", 0.471, 0.337, 0.269
   61, "smp_chan[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.197, 4.546, 4.760
   61, "smp_chan[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.941, 1.907, 1.874
   62, "smp_chan[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.206, 4.554, 4.761
   62, "smp_chan[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.915, 1.881, 1.867
   63, "smp_chan[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.272, 4.596, 4.789
   63, "smp_chan[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.851, 1.843, 1.844
   64, "smp_sof", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.378, 4.654, 4.823
   64, "smp_sof", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.750, 1.777, 1.808
   65, "smp_valid", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.362, 4.640, 4.811
   65, "smp_valid", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.764, 1.787, 1.815
   66, "smp_data[11]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.530, 4.734, 4.869
   66, "smp_data[11]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.596, 1.693, 1.763
   67, "smp_data[10]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.646, 4.794, 4.903
   67, "smp_data[10]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.459, 1.620, 1.723
   68, "smp_data[9]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.808, 4.892, 4.967
   68, "smp_data[9]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.313, 1.529, 1.664
   69, "smp_data[8]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.694, 4.817, 4.917
   69, "smp_data[8]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.405, 1.592, 1.708
   71, "smp_clk", "internal setup", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 6.486, 7.210, 7.602
   71, "smp_clk", "internal hold", "smp_clk", "32 MHz, the registers on smp_clk", "line 3, ``create_clock -name smp_clk -period 31.25 [get_ports smp_clk]``", 0.459, 0.273, 0.155
   73, "smp_data[7]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.435, 4.638, 4.785
   73, "smp_data[7]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.603, 1.737, 1.826
   74, "smp_data[6]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.391, 4.614, 4.771
   74, "smp_data[6]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.645, 1.759, 1.837
   75, "smp_data[5]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.492, 4.669, 4.803
   75, "smp_data[5]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.548, 1.707, 1.809
   76, "smp_data[4]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.397, 4.625, 4.782
   76, "smp_data[4]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.629, 1.742, 1.824
   77, "smp_data[3]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.462, 4.660, 4.802
   77, "smp_data[3]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.568, 1.710, 1.806
   78, "smp_data[2]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.990, 4.998, 5.033
   78, "smp_data[2]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.125, 1.421, 1.602
   79, "smp_data[1]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.955, 4.964, 5.005
   79, "smp_data[1]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.166, 1.458, 1.631
   80, "smp_data[0]", "setup", "smp_clk", "6 ns setup to smp_clk rising", "line 50, ``set_input_delay -clock smp_clk -max 25.25 $sample_inputs``", 4.892, 4.941, 4.998
   80, "smp_data[0]", "hold", "smp_clk", "2 ns hold after smp_clk rising", "line 51, ``set_input_delay -clock smp_clk -min 2.0 $sample_inputs``", 1.219, 1.473, 1.632

.. csv-table:: Scan shift (baitfish_rx_shift.sdc), margins in ns
   :header: pin, signal, check, reference, requirement, constraint, slow, typical, fast

   7, "ovf", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 30.945, 34.316, 36.036
   7, "ovf", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.426, 4.384, 2.909
   8, "irq", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 31.074, 34.403, 36.094
   8, "irq", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 7.257, 4.274, 2.842
   9, "spi_miso", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 9.653, 13.160, 15.030
   9, "spi_miso", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.495, 25.368, 23.788
   10, "clk_core", "internal setup", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 13.481, 16.153, 17.570
   10, "clk_core", "internal hold", "clk_core", "25 MHz, every register", "line 3, ``create_clock -name clk_core -period 40.0 [get_ports clk_core]``", 0.131, 0.077, 0.030
   11, "rst_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 4.359, 4.590, 4.669
   11, "rst_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.446, 0.875, 1.119
   12, "spi_sclk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   13, "spi_cs_n", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.597, 22.866, 23.023
   13, "spi_cs_n", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 1.406, 1.492, 1.543
   14, "spi_mosi", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 22.708, 22.945, 23.084
   14, "spi_mosi", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.988, 1.228, 1.358
   21, "out_chan[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.507, 13.634, 15.268
   21, "out_chan[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.089, 25.157, 23.679
   22, "out_chan[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.507, 13.635, 15.269
   22, "out_chan[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.089, 25.157, 23.678
   23, "out_chan[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.491, 13.627, 15.266
   23, "out_chan[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.102, 25.163, 23.681
   24, "out_data[0]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.515, 13.647, 15.283
   24, "out_data[0]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.090, 25.150, 23.670
   25, "out_data[1]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.506, 13.646, 15.290
   25, "out_data[1]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.082, 25.141, 23.661
   26, "out_data[2]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.551, 13.673, 15.307
   26, "out_data[2]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.051, 25.122, 23.649
   27, "out_data[3]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.523, 13.656, 15.293
   27, "out_data[3]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.088, 25.145, 23.664
   28, "out_clk", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 11.437, 14.443, 15.939
   28, "out_clk", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 6.513, 4.059, 2.840
   29, "out_data[4]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.529, 13.659, 15.300
   29, "out_data[4]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.000, 25.098, 23.634
   30, "out_data[5]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.514, 13.651, 15.296
   30, "out_data[5]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.006, 25.101, 23.635
   31, "out_data[6]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.548, 13.672, 15.309
   31, "out_data[6]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.988, 25.090, 23.627
   32, "out_data[7]", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.539, 13.668, 15.308
   32, "out_data[7]", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.996, 25.093, 23.627
   33, "out_valid", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.552, 13.674, 15.309
   33, "out_valid", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.985, 25.088, 23.627
   34, "out_start", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.536, 13.664, 15.304
   34, "out_start", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.996, 25.094, 23.630
   35, "out_end", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.575, 13.686, 15.316
   35, "out_end", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 27.972, 25.081, 23.623
   36, "out_error", "setup", "clk_core", "settled within the 40 ns period, masked by the tester", "line 38, ``set_output_delay -clock clk_core -max 0.0 $functional_outputs``", 10.598, 13.706, 15.328
   36, "out_error", "hold", "clk_core", "settled within the 40 ns period, masked by the tester", "line 39, ``set_output_delay -clock clk_core -min 0.0 $functional_outputs``", 28.027, 25.106, 23.637
   45, "scan_out[3]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.705, 18.026, 19.751
   45, "scan_out[3]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 32, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.700, 2.678, 1.184
   46, "scan_out[2]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.302, 17.880, 19.735
   46, "scan_out[2]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 32, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 6.003, 2.754, 1.169
   47, "scan_out[1]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.991, 18.297, 19.994
   47, "scan_out[1]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 32, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.448, 2.430, 0.959
   48, "scan_out[0]", "setup", "clk_core", "changes by 24 ns after clk_core rises", "line 31, ``set_output_delay -clock clk_core -max 16.0 [get_ports scan_out*]``", 14.828, 18.161, 19.882
   48, "scan_out[0]", "hold", "clk_core", "changes no sooner than 2 ns after clk_core rises", "line 32, ``set_output_delay -clock clk_core -min -2.0 [get_ports scan_out*]``", 5.577, 2.543, 1.057
   49, "scan_en", "held at 1", "-", "held high in scan shift", "line 17, ``set_case_analysis 1 [get_ports scan_en]``", -, -, -
   52, "test_mode", "held at 1", "-", "held high in scan shift", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   53, "scan_in[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.459, 4.891, 4.561
   53, "scan_in[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.490, 19.378, 19.940
   54, "scan_in[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.379, 4.830, 4.516
   54, "scan_in[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.573, 19.436, 19.983
   55, "scan_in[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 5.261, 4.755, 4.457
   55, "scan_in[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 18.663, 19.498, 20.035
   56, "scan_in[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 21.835, 22.372, 22.672
   56, "scan_in[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 2.071, 1.937, 1.869
   61, "smp_chan[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.174, 23.188, 23.217
   61, "smp_chan[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.862, 1.197, 1.369
   62, "smp_chan[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.182, 23.197, 23.218
   62, "smp_chan[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.836, 1.172, 1.362
   63, "smp_chan[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.249, 23.238, 23.246
   63, "smp_chan[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.772, 1.133, 1.338
   64, "smp_sof", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.354, 23.296, 23.280
   64, "smp_sof", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.671, 1.068, 1.303
   65, "smp_valid", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.338, 23.282, 23.268
   65, "smp_valid", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.685, 1.077, 1.310
   66, "smp_data[11]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.506, 23.376, 23.326
   66, "smp_data[11]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.517, 0.983, 1.258
   67, "smp_data[10]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.623, 23.436, 23.360
   67, "smp_data[10]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.379, 0.910, 1.218
   68, "smp_data[9]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.785, 23.534, 23.424
   68, "smp_data[9]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.233, 0.819, 1.158
   69, "smp_data[8]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.671, 23.459, 23.375
   69, "smp_data[8]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.326, 0.882, 1.202
   71, "smp_clk", "not timed", "-", "test_mode passes clk_core at its clock multiplexer", "line 15, ``set_case_analysis 1 [get_ports test_mode]``", -, -, -
   73, "smp_data[7]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.412, 23.280, 23.242
   73, "smp_data[7]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.524, 1.027, 1.320
   74, "smp_data[6]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.368, 23.256, 23.228
   74, "smp_data[6]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.566, 1.050, 1.332
   75, "smp_data[5]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.469, 23.311, 23.260
   75, "smp_data[5]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.468, 0.998, 1.304
   76, "smp_data[4]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.374, 23.267, 23.239
   76, "smp_data[4]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.550, 1.033, 1.319
   77, "smp_data[3]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.438, 23.303, 23.259
   77, "smp_data[3]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.489, 1.000, 1.301
   78, "smp_data[2]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.967, 23.640, 23.490
   78, "smp_data[2]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.045, 0.711, 1.096
   79, "smp_data[1]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.932, 23.606, 23.462
   79, "smp_data[1]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.087, 0.748, 1.126
   80, "smp_data[0]", "setup", "clk_core", "driven by 16 ns after clk_core rises", "line 29, ``set_input_delay -clock clk_core -max 16.0 $inputs``", 23.868, 23.583, 23.455
   80, "smp_data[0]", "hold", "clk_core", "driven no sooner than 2 ns after clk_core rises", "line 30, ``set_input_delay -clock clk_core -min 2.0 $inputs``", 0.139, 0.763, 1.126
