Baitfish-RX integration notes
=============================

Baitfish-RX comes in an 80-pin QFN with 20 pads on each side. The radio's sample bus enters on
the west side, decoded bytes leave for the host on the east side, the core clock, reset, SPI
and the status flags sit on the south side, and the scan pins on the north side. These notes
are for the team that puts the chip on its board and tests it. Pin numbers are those of the
Baitfish-RX pad list, and every timing figure is taken at the chip's pins, so the bond wires,
the package and the traces belong to the board's budget.

The chip is not signed off yet. The open items and their figures are listed at the end.

Supplies
--------

The core runs from VDD at 1.2 V and the I/O from IOVDD at 3.3 V. Every pad cell joins the
core ring and the I/O ring by abutment, so both rings are closed around the die and every
supply pad feeds the whole ring (Baitfish-RX pad list). The chip has 8 core pairs and 6 I/O
pairs, with a supply on every side.

.. list-table::
   :header-rows: 1

   * - net
     - supply
     - pad cell
     - pins
   * - VDD
     - core, 1.2 V
     - sg13g2_IOPadVdd
     - 1, 5, 15, 19, 43, 50, 57, 70
   * - VSS
     - core ground
     - sg13g2_IOPadVss
     - 2, 6, 16, 20, 44, 51, 58, 72
   * - IOVDD
     - I/O, 3.3 V
     - sg13g2_IOPadIOVdd
     - 3, 17, 37, 39, 41, 59
   * - IOVSS
     - I/O ground
     - sg13g2_IOPadIOVss
     - 4, 18, 38, 40, 42, 60

.. list-table::
   :header-rows: 1

   * - side
     - pins
     - core pairs
     - I/O pairs
   * - south
     - 1 to 20
     - 4
     - 2
   * - east
     - 21 to 40
     - 0
     - 2
   * - north
     - 41 to 60
     - 3
     - 2
   * - west
     - 61 to 80
     - 1
     - 0

- The signal pads switch at I/O levels. Inputs use sg13g2_IOPadIn and outputs
  sg13g2_IOPadOut16mA.
- We time the chip at three corners: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
  (1.32 V, -40 C). The sign-off configuration takes the pad library at 3.0 V, 3.3 V and 3.6 V
  on IOVDD for these corners.
- Our documents give no order, ramp time or delay between VDD and IOVDD at power-up, and no
  decoupling figure.

Power-up and reset
------------------

.. list-table::
   :header-rows: 1

   * - reset
     - how
     - what it clears
     - minimum length
   * - rst_n (pin 11), active low
     - board
     - the whole chip, asserted asynchronously and released through two-flop synchronizers
       in clk_core, smp_clk and clk_div4
     - 200 ns, which covers four smp_clk and eight clk_core periods
   * - soft reset
     - SPI write of 1 to CONTROL bit 0 (address 0x01)
     - the receiver datapath in clk_core. The sample FIFO, its pointers, SPI and the
       registers keep their state.
     - self-timed, 32 clk_core cycles
   * - spi_cs_n high
     - host
     - the SPI shifter and bit counter, asynchronously
     - 100 ns between frames

We bring the chip up in this order.

#. Supplies up. Our documents set no order between VDD and IOVDD.
#. rst_n low for at least 200 ns with the supplies up. The length is sized to cover four
   smp_clk and eight clk_core periods.
#. rst_n high. Each clock domain leaves reset on the second rising edge of its own clock.
   The divider is held until the clk_core domain is released, so clk_div4 and out_clk
   start only then.
#. spi_cs_n high, and the first SPI frame starts at least 100 ns after rst_n rises. A frame
   that is running when rst_n rises is ignored to its end, because the core only takes
   requests after it has seen spi_cs_n high.
#. A read of ID (0x00) returns 0xB5. CONTROL resets to 0x02, so reception is on, and each
   channel ignores sample words until its next smp_sof.

Notes on the resets:

- While rst_n is low no sample word is taken and the SPI logic is held in reset.
- CONTROL is written as a whole, so a soft reset that keeps reception on is a write of 0x03.
  CONTROL.SOFT_RESET reads 1 while it runs. SPI accesses during a soft reset are executed
  normally.
- During a soft reset the sample FIFO keeps taking words and the sample writer discards
  them. Each channel restarts at its next smp_sof. Records already in the output FIFO are
  dropped, so a frame cut this way ends without an out_end record and the host discards it.
- The SPI shifter and bit counter have no reset synchronizer. They are held in reset while
  rst_n is low or spi_cs_n is high, and spi_cs_n falling releases them. This is safe because
  SCLK runs only inside a frame and the first frame starts at least 100 ns after rst_n rises.
- In test mode every asynchronous reset is rst_n alone, the synchronizers are bypassed and
  the soft reset is held off.

What each reset does to the ports is described in the Baitfish-RX specification, section
Resets, and the Baitfish-RX interface, sections Sample bus and SPI.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - source
     - frequency
     - relation
   * - clk_core
     - 10, in
     - board
     - 120 MHz (8.333 ns), 25 MHz (40 ns) in scan shift
     - reference, 90 times the channel sample rate of 1.333 MS/s
   * - smp_clk
     - 71, in
     - radio
     - 32 MHz (31.25 ns)
     - asynchronous to clk_core
   * - spi_sclk
     - 12, in
     - host
     - 10 MHz at most (100 ns or more)
     - asynchronous, runs only inside a frame
   * - out_clk
     - 28, out
     - clk_core divided by four, forwarded with out_*
     - 30 MHz (33.333 ns)
     - synchronous to clk_core

- No phase relation is needed between clk_core, smp_clk and spi_sclk. The sample FIFO's
  Gray pointers, its overflow flag, the SPI request toggle and spi_cs_n cross into the other
  domain through two-flop synchronizers.
- The constraints assume a 50% duty cycle and a 1.0 ns transition (10% to 90%) on every
  input pin, clocks included. A board driver with slower edges is outside the analysis.
- The board clock's jitter must fit inside the 250 ps of setup uncertainty, since no other
  term covers it.
- In test mode the clock multiplexers give every register clk_core, so smp_clk and spi_sclk
  are not used and the divider is bypassed.

SPI
---

SPI is mode 0, most significant bit first. A frame starts with spi_cs_n falling, and its first
byte is the command, with bit 7 high for a read and bits 6:0 the register address.

.. list-table::
   :header-rows: 1

   * - frame
     - bits
     - content
   * - write
     - 16
     - command, data byte. The write takes effect after the 16th rising edge of SCLK.
   * - read
     - 24
     - command, dummy byte, data byte. spi_miso is 0 during the command and the dummy byte.
       The chip drives the data from the falling edge after the 16th rising edge, and the
       host samples it on rising edges 17 to 24.

The dummy byte is the read turnaround. The command crosses into clk_core by a synchronized
request toggle, and the read data waits in a core register until the shifter loads it. Without
the dummy byte the first data bit would be due 50 ns after the last address bit, which is less
than the crossing takes (Design review, section First review, DR-13).

.. list-table::
   :header-rows: 1

   * - rule
     - figure
   * - SCLK frequency
     - 10 MHz at most
   * - spi_cs_n falling to the first SCLK rising edge
     - 30 ns at least
   * - spi_cs_n high between frames
     - 100 ns at least
   * - spi_cs_n and spi_mosi after SCLK falls
     - the host changes them 0 to 20 ns later
   * - spi_miso after SCLK falls
     - valid 35 ns later, into 10 pF
   * - first frame after rst_n rises
     - 100 ns at least

Extra bits in a frame are ignored, and a frame cut short has no effect. The registers are
listed in the Baitfish-RX interface, section Registers.

Sample bus and output bus
-------------------------

The requirements at the pins are:

- Sample bus (pins 61 to 80, smp_clk on pin 71). The bus is SDR, with 6 ns setup and 2 ns
  hold to the rising edge of smp_clk. A sample is two words of one channel on consecutive
  valid cycles, I first. At full load smp_valid is high on two thirds of the smp_clk cycles.
- Output bus (pins 21 to 36, out_clk on pin 28). out_* are valid from 10 ns before to 10 ns
  after the rising edge of out_clk, into 10 pF. They change on the falling edge of out_clk,
  and the chip sends at most one record per out_clk cycle.
- irq (pin 8) and ovf (pin 7) are levels, which the host reads as asynchronous.

The Baitfish-RX board timing sheet gives these requirements per pin group in its section Board
requirements, and the delays that the constraints derive from them in its section
Constraints. The record formats are in the Baitfish-RX interface, sections Sample bus and
Output bus.

The measured margins are not in the sheet yet. Every row of its section Measured at the pins
reads "not yet measured" at all three corners. The sheet states that the chip's sign-off run
held every port to these budgets at its three corners, but the per-pin figures have not been
taken from its reports. The one margin we can quote is by design and not measured. The out_*
registers change half an output period (16.7 ns) from out_clk's rising edge, which leaves
about 6.7 ns on each side of the 10 ns window.

Scan test
---------

Full scan has four chains, clocked from clk_core through the clock multiplexers. The pins are
scan_in[0] to scan_in[3] on pins 53 to 56, scan_out[0] to scan_out[3] on pins 48 down to 45,
scan_en on pin 49 and test_mode on pin 52.

- test_mode and scan_en are held low in functional use. scan_out is gated by test_mode, so it
  is 0 in functional mode. scan_en is gated with test_mode behind its pad, so a scan_en that
  moves in functional mode leaves every scan flop on its functional input.
- For shift, test_mode and scan_en are high and clk_core runs at 25 MHz (40 ns period).
- rst_n is the only asynchronous reset in test mode and must be high while shifting. Our scan
  shift check (``scripts/scan_shift_check.sh``) holds rst_n low for four clock cycles and then
  shifts with it high.
- The tester drives every input and samples scan_out between 5% and 40% of the period, that
  is 2 ns to 16 ns after clk_core rises. The functional outputs carry no test data in shift.
  They settle within the period and the tester masks them.
- scan_en is held constant in both modes at sign-off, so its switch between shift and capture
  is not timed there. The flow's constraints bound it to 24 ns. Our documents give no capture
  procedure.

The chain lengths come from the scan stitch report, which the flow writes after global
placement. The shift counts are those that the scan shift check measured through every chain
of the final netlist in the sign-off run's files.

.. list-table::
   :header-rows: 1

   * - chain
     - scan_in, scan_out pins
     - flops
     - falling-edge flops at the head
     - shift cycles
   * - 0
     - 53, 48
     - 1,880
     - 0
     - 1,880
   * - 1
     - 54, 47
     - 1,879
     - 15
     - 1,878
   * - 2
     - 55, 46
     - 1,879
     - 8
     - 1,878
   * - 3
     - 56, 45
     - 1,879 (975 at the top and the 904 of viterbi_acs)
     - 0
     - 1,879

The stitch puts each chain's falling-edge flops (the output port's and the SPI shifter's) at
its head. The tester moves scan_in a quarter period (10 ns) after the rising edge, so the
falling-edge run and the first rising-edge flop behind it take each bit within one cycle.
Chains 1 and 2 therefore shift in one cycle fewer than they have flops, and the tester's shift
count for them is the flop count less one. A full load of all four chains takes 1,880 cycles,
75.2 us at 40 ns.

The scan shift check simulates the netlist without its timing. It does not see the shift hold
misses listed below, and hold misses do not go away at a slower shift clock.

Monitor keep-out
----------------

The northeast 300 x 300 um of the core is left for the process and temperature monitor, which
is placed at tape-out. The core spans 363.36 to 2,268.48 um in x and 362.88 to 2,268.00 um in
y of the 2,633 um die, so the keep-out runs from (1,968.48, 1,968.00) to (2,268.48, 2,268.00)
um.

- It is free of cells, macros and Metal1 to Metal5. The flow puts a placement blockage and
  Metal1 to Metal5 obstructions over it and trims the cell rows there.
- ``scripts/chip_targets.sh`` finds no cell, wire, fill or pin on Metal1 to Metal5 in it, in
  the routed database and in the finished GDS.
- The power grid's TopMetal1 and TopMetal2 run over the whole core, the keep-out included
  (Baitfish-RX specification, section Power grid).
- The east I/O supply pads (pins 37 to 40) face the keep-out.

Power
-----

The chip takes 28.0 mW on the activity of the testbench's sustained workload, with all eight
channels decoding. The figure is from the final netlist with extracted parasitics, in the
functional mode at 120 MHz and at the typical corner. Static IR drop with the supply pads as
sources is 0.32% on VDD and 0.31% on VSS, against 2.0% for the top (3% per rail, less 1.0%
inside viterbi_acs).

These figures, and those of the open items below, come from the full sign-off run
(``signoff run signoff/baitfish_rx.toml -j 8 --record``) on the layout that the flow of commit
ea6ba04 built, recorded in the run records, chip closure, section Sign-off of the chip.

Open items
----------

The run's verdict is SIGNOFF OPEN. Each item below stands in the pending list of the sign-off
configuration under the key given. When a later run changes a figure, we update its row and
its run.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - pending key
     - run
   * - setup, func, slow corner
     - -1.64 ns on 93 of 14,287 endpoints, from viterbi_control's reader to the bank
       registers and the FFT
     - 0 ns
     - baitfish_rx:slack:setup/func/slow_1p08V_125C
     - sign-off, ea6ba04
   * - hold, shift
     - -0.157 ns on 23 scan links at the fast corner, -0.047 ns on 6 at the slow corner
     - 0 ns
     - baitfish_rx:slack:hold/shift/*
     - sign-off, ea6ba04
   * - port register skew, shift, slow corner
     - 1.85 ns at the divider's output register
     - 1.2 ns
     - baitfish_rx:clocks:port_skew/shift/*
     - sign-off, ea6ba04
   * - clock pin slew, typical corner
     - 167 ps on 8 clock pins of the sample FIFO's smp_clk registers
     - 150 ps
     - baitfish_rx:clocks:slew/*
     - sign-off, ea6ba04
   * - slew, slow corner
     - 52 pins over, worst 3.52 ns, on long crossbar nets
     - 2.51 ns (Liberty)
     - baitfish_rx:electrical:slew/*
     - sign-off, ea6ba04
   * - capacitance, slow corner
     - 45 pins over, worst 449 fF, on the same nets
     - 300 fF (Liberty)
     - baitfish_rx:electrical:capacitance/*
     - sign-off, ea6ba04
   * - signal layers
     - 52 signal ports counted above Metal5, because the kit draws each bond pad's terminal
       on TopMetal2. No signal wire lies above Metal5.
     - Metal1 to Metal5
     - baitfish_rx:routing:top_layer
     - sign-off, ea6ba04
   * - flat timing
     - the same misses as sign-off's slack (setup -1.636 ns on 93 endpoints, shift hold
       -0.157 ns on 23)
     - 0 ns
     - flat_timing
     - ``scripts/flat_timing.sh`` on the same files

Two further gaps matter to the board and the tester.

- The per-pin figures of the board timing sheet are not yet measured (see Sample bus and
  output bus).
- The fill that the top leaves inside viterbi_acs makes 141 minimum-area markers (M2.d, M3.d,
  M4.d). Sign-off does not count them inside the partition, and they are listed as a weakness
  rather than an open item.
