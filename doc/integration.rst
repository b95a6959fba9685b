Baitfish-RX integration notes
=============================

Baitfish-RX comes in an 80-pin QFN with 20 pads on each side. The radio's sample bus enters on
the west side, decoded bytes leave for the host on the east side, the core clock, reset, SPI
and the status flags sit on the south side, and the scan pins on the north side. These notes
are for the team that puts the chip on its board and tests it. Pin numbers are those of the
Baitfish-RX pad list, and every timing figure is taken at the chip's pins, so the bond wires,
the package and the traces belong to the board's budget.

These notes are those of release 1.5, the layout of commit b0b17cf, signed off at both levels (SIGNOFF PASS for the partition at commit 3849e7e and for the chip at commit b0b17cf).
Release 1.5 mends a hang of the memory test after a soft reset (Baitfish-RX interface,
section Registers) that release 1.3, the last release before it signed off at both levels,
has.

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
   that is running when rst_n rises is ignored to its end.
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
- The SPI unit has no reset synchronizer. Its frame registers (bit counter, shifter, read flag
  and MISO shifter) are held in reset while rst_n is low or spi_cs_n is high, and spi_cs_n
  falling releases them. Its command registers and request toggle are held in reset while
  rst_n is low. rst_n releases them all asynchronously to SCLK, so a frame that is running
  when rst_n rises may leave its frame and command registers in any state. That frame is
  ignored to its end, because the core takes a request only after it has seen spi_cs_n high
  since the reset and absorbs the frame's request toggle. spi_cs_n high then holds the frame
  registers in reset until the next frame, whose command overwrites the command registers at
  the SCLK edge that toggles its request.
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

What a frame with extra bits or a frame cut short does is given in the Baitfish-RX
interface, section SPI, and the registers in its section Registers.

Sample bus and output bus
-------------------------

The requirements at the pins are:

- Sample bus (pins 61 to 80, smp_clk on pin 71). The bus is SDR, with 6 ns setup and 2 ns
  hold to the rising edge of smp_clk. At full load smp_valid is high on two thirds of the
  smp_clk cycles.
- Output bus (pins 21 to 36, out_clk on pin 28). out_* are valid from 10 ns before to 10 ns
  after the rising edge of out_clk, into 10 pF. They change on the falling edge of out_clk,
  and the chip sends at most one record per out_clk cycle.
- irq (pin 8) and ovf (pin 7) are levels, which the host reads as asynchronous.

The Baitfish-RX board timing sheet gives these requirements per pin group in its section Board
requirements, and the delays that the constraints derive from them in its section
Constraints. The record formats are in the Baitfish-RX interface, sections Sample bus and
Output bus.

The sheet's section Measured at the pins gives every pin's margin at the three corners, on the
extracted layout of release 1.5's sign-off run (``scripts/board_timing.sh`` in ``make
signoff-checks`` in a clean checkout at commit b0b17cf). Every pin meets its requirement in
both modes. The worst margins over the three corners in the functional mode are:

.. list-table::
   :header-rows: 1

   * - pins
     - setup (ns)
     - hold (ns)
   * - smp_data, smp_valid, smp_sof, smp_chan against smp_clk
     - +3.817
     - +1.591
   * - out_* against out_clk, into 10 pF
     - +4.918
     - +6.347
   * - spi_miso against SCLK
     - +25.9
     - +53.1
   * - spi_mosi and spi_cs_n against SCLK
     - +26.4
     - +0.30

In scan shift, where the tester drives the inputs 2 ns after the clock edge, the closest is
the sample bus at +0.189 ns of hold and spi_mosi at +0.474 ns.

- The east I/O supply pads (pins 37 to 40) face the keep-out.

Power
-----

The chip takes 29.5 mW (29.50) on the activity of the testbench's sustained workload, with all eight
channels decoding. The figure is from the final netlist with extracted parasitics, in the
functional mode at 120 MHz and at the typical corner. Static IR drop with the supply pads as
sources is 0.36% on VDD and 0.30% on VSS, against 2.0% for the top (3% per rail, less 1.0%
inside viterbi_acs).

The power and IR figures and the other figures of these notes come from release 1.5's chip
sign-off run (``signoff run signoff/baitfish_rx.toml -j 14 --record``) and its own checks
(``make signoff-checks``) in a clean checkout at commit b0b17cf.

Memory timing
-------------

Every bank answers a read in 4 cycles from the requester's address register to its data
register, the same for all eight banks (bench run workload). The crossbar's worst setup slack
per bank on the extracted layout at the slow corner, from ``scripts/bank_slack.sh`` on the
files of release 1.5's sign-off run:

.. list-table::
   :header-rows: 1

   * - bank
     - request (ns)
     - return (ns)
   * - 0
     - 5.153
     - 0.777
   * - 1
     - 5.668
     - 1.064
   * - 2
     - 5.077
     - 0.974
   * - 3
     - 5.824
     - 0.334
   * - 4
     - 5.319
     - 0.852
   * - 5
     - 5.976
     - 1.008
   * - 6
     - 5.538
     - 0.971
   * - 7
     - 5.920
     - 1.139

The request is the worst path into the SRAM's address, data, mask and enable pins, and the
return the worst path through its read data to the register that takes it.

Metal fixes and spare cells
---------------------------

The flow places spare cells from commit 1245bd3 on: release 1.3's layout holds 1,020 of them
(1.68% of 60,805 standard cells), and release 1.1's has none. The base layers hold 102 clusters of spare cells on a 200 um grid over the
standard-cell area and a 100 um grid between the bank ladder and viterbi_acs, where the
sequencer, the register file with the SPI slave and the crossbar's arbitration are placed.
Each cluster has two sg13g2_dfrbpq_1, an sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_a21oi_1,
sg13g2_o21ai_1 and sg13g2_mux2_1, two sg13g2_inv_1 and an sg13g2_buf_2, named
``spare_xXXXX_yYYYY_CELL_N`` after the cluster's grid point in um from the core's southwest
corner. runs/spare_cells.rst has their map. A fix in metal alone goes as follows.

- Synthesize the changed RTL and compare it with the final netlist to find the logic that
  changed. Pick the nearest cluster with the cells that the change needs.
- In an ECO session on the routed database, disconnect the chosen cells' inputs from their
  tie nets and connect them, and their outputs, to the nets of the fix. A tie cell whose
  loads are all gone is left in place, unconnected.
- Destroy the wires of every net whose pins changed, route those nets incrementally, and
  keep every other wire, as the flow's own ECO does (``flow/baitfish_rx/eco_route.tcl``).
  Only the metal and via layers change.
- A spare flop takes its clock from the nearest leaf net of the tree in its clock's domain
  (the net that drives the neighbouring registers' CLK pins), and its reset from the reset
  net of the unit that the fix is in. The leaf driver then has one more load, which adds a
  few ps at that leaf and a little slew. Time the result at both corners and in both modes,
  and check the clock pin's slew against the 150 ps limit. A leaf buffer already at its
  fanout limit of 8 needs a neighbouring leaf instead.
- The spare flops are not scan flops and stay out of the chains, so a fix that uses one
  leaves the chain order and every chain's length unchanged, and that flop is not tested by
  scan. The tester's patterns need no change.
- Run the sign-off again on the patched layout, equivalence against the changed RTL
  included.

``make metal-fix-drill`` takes these steps on the finished database with no change of
function: a spare flop joins a register file bit's leaf net, D and reset, and a spare
inverter takes the bit's output, both outputs open. It has not been run on the layouts of
releases 1.3 to 1.5. On release 1.2's layout it routed the 7
changed nets with no marker and kept every other net's wiring and every cell as they were;
setup and hold were unchanged, and the leaf came 3 ps later with under 2 ps more slew (the
chip metal fix drill record, which lists what the drill does not show).

Open items
----------

Release 1.3 has a hang that releases 1.4 and 1.5 mend: a soft reset while a memory-test read
waits for crossbar port 7 leaves MEMTEST_CONTROL.START at 1 and stops every later frame
until rst_n. With release 1.3, the host must not write CONTROL.SOFT_RESET while START reads
1.

Every sign-off check of both levels passes on release 1.5, and so do the project's own
checks but one: the clock tree's own targets are missed (signoff/pending, the clock tree mends
record).

- clk_core's insertion is 3.367 ns at the slow corner against 3.0 ns, and its skew between
  communicating registers 0.603 ns (0.621 ns in scan shift) against 0.3 ns; smp_clk's skew
  is 0.373 ns against 0.3 ns. Timing is met on every path (setup +0.086 ns and hold +0.031 ns over both modes and three corners at sign-off, and the same in flat timing over both levels), so the miss is of
  the tree's own target, not of a path.
- Every SRAM leads its registers within 0 to 0.5 ns at the slow corner; two of 11 are
  outside at the typical corner and four at the fast one, bank 0 at -0.089 ns at worst.
  Every SRAM path meets setup and hold.
- ``make release`` has not been run on release 1.5.
