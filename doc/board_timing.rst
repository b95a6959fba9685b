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
