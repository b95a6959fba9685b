Baitfish-RX interface
=====================

This is what the chip shows at its pins and registers. It is written to verify from. Timing
figures at the pins are in the specification's board timing table.

Pins
----

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - side
     - clock
     - function
   * - smp_clk
     - in
     - west
     -
     - sample bus clock, 32 MHz
   * - smp_data[11:0]
     - in
     - west
     - smp_clk
     - sample word, two's complement, I then Q
   * - smp_valid
     - in
     - west
     - smp_clk
     - word valid
   * - smp_sof
     - in
     - west
     - smp_clk
     - first sample (I word) of a frame's long training field prefix
   * - smp_chan[2:0]
     - in
     - west
     - smp_clk
     - channel of the word
   * - out_clk
     - out
     - east
     -
     - output clock, clk_core / 4, forwarded
   * - out_data[7:0]
     - out
     - east
     - out_clk
     - PSDU byte, descrambled, first received bit in bit 0
   * - out_chan[2:0]
     - out
     - east
     - out_clk
     - channel of the record
   * - out_valid
     - out
     - east
     - out_clk
     - record valid
   * - out_start
     - out
     - east
     - out_clk
     - first record of a frame
   * - out_end
     - out
     - east
     - out_clk
     - last record of a frame
   * - out_error
     - out
     - east
     - out_clk
     - frame failed (PHR error or aborted)
   * - clk_core
     - in
     - south
     -
     - core clock, 120 MHz
   * - rst_n
     - in
     - south
     - async
     - chip reset, active low
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - south
     - spi_sclk
     - SPI mode 0
   * - spi_miso
     - out
     - south
     - spi_sclk
     - SPI read data, changes on SCLK falling edges
   * - irq
     - out
     - south
     - async
     - level, OR of IRQ_STATUS and IRQ_ENABLE bits
   * - ovf
     - out
     - south
     - async
     - level, SAMPLE_OVERFLOW or OUTPUT_OVERFLOW
   * - scan_in[3:0], scan_out[3:0]
     - in, out
     - north
     - clk_core
     - scan chains, scan_out is 0 unless test_mode
   * - scan_en, test_mode
     - in
     - north
     - static
     - scan enable and test mode, 0 in functional use

Sample bus
----------

A word is taken on each rising edge of smp_clk with smp_valid high. A sample is two words of
one channel on consecutive valid cycles, I first, and idle cycles (smp_valid low) may fall
between the two. smp_sof is high on the I word of the first sample of the 64-sample prefix of
a frame's long training field, and pairing restarts there. The radio sends each channel's
samples without gaps within a frame, at 1.333 MS/s. From smp_sof the chip counts 160-sample
blocks. Blocks 0 and 1 are the long training field, blocks 2 to 4 the PHR, and later blocks
the PSDU with its tail and pad bits.

- After rst_n or a soft reset, a channel ignores words until its next smp_sof.
- smp_sof on a channel whose frame has not ended starts a new frame. The old frame's symbols
  that are still queued are dropped, and, if its PHR had been accepted, its output is closed
  with a record that has out_end and out_error set before the new frame's first record.
- Blocks after the end of a frame are ignored until the next smp_sof.
- Frames on one channel must start at least 160 samples after the previous frame's last
  sample. A frame's last record reaches the pins at most one symbol period (14,400 clk_core
  cycles) after its last sample, and a frame whose last symbol is still queued when its
  channel's next smp_sof arrives is closed as aborted. The standard's turnaround times are
  far longer than this gap.
- A frame cut before its PHR was accepted gives no record at all.
- The sample FIFO holds 16 words. A word that arrives while it is full is dropped and
  SAMPLE_OVERFLOW is set. The channel's frame is then corrupt, and it is the host's choice to
  restart the radio.
- While rst_n is low, and on the first two rising edges of smp_clk after it rises, no word is
  taken. During a soft reset words are taken and discarded. A frame whose smp_sof comes on
  those two edges, or as a soft reset ends, is taken whole or ignored.

Output bus
----------

The chip sends one record per out_clk cycle at most. A record is valid while out_valid is
high, and all out_* pins change on the falling edge of out_clk. Records of one channel come in
order, and records of different channels may interleave in any order.

.. list-table::
   :header-rows: 1

   * - record
     - out_start
     - out_end
     - out_error
     - out_data
   * - first PSDU byte
     - 1
     - 0 (1 for a one-byte PSDU)
     - 0
     - byte
   * - other PSDU byte
     - 0
     - 1 on the last
     - 0
     - byte
   * - PHR error (bad HCS, rate above 3 or length 0)
     - 1
     - 1
     - 1
     - 0
   * - aborted frame (early smp_sof or overrun after the PHR was accepted)
     - 0
     - 1
     - 1
     - 0

The output FIFO holds 16 records. When it is full a new record is dropped and OUTPUT_OVERFLOW
is set. At full load the chip produces 0.8 MB/s, far below the 30 M records/s of the bus, so an
overflow means a fault.

SPI
---

SPI is mode 0, most significant bit first. A frame starts with spi_cs_n falling. Its first
byte is the command, bit 7 high for a read, bits 6:0 the register address.

- A write frame has 16 bits, the command and the data byte. The write takes effect after the
  16th rising edge of SCLK.
- A read frame has 24 bits, the command, one dummy byte and the data byte. The chip drives the
  data on spi_miso from the falling edge after the 16th rising edge, and the host samples it on
  rising edges 17 to 24. spi_miso is 0 during the command and dummy bytes.
- Extra bits in a frame are ignored. A write cut before its 16th bit has no effect. A read
  takes effect with its eighth bit, so a read cut after that still counts (a cut read of
  STAGE_MAX_LO captures HI).
- spi_cs_n must fall at least 30 ns before the first rising edge of SCLK, and stay high for at
  least 100 ns between frames.
- While rst_n is low the SPI logic is held in reset. A frame that was running when rst_n rose
  is ignored to its end. The first frame must start at least 100 ns after rst_n rises.
- A soft reset does not affect SPI or the registers, except that CONTROL.SOFT_RESET reads 1
  while it runs.

Registers
---------

Registers are eight bits wide. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - read
     - 0xB5
     - chip identifier
   * - 0x01
     - CONTROL
     - read, write
     - 0x02
     - bit 0 SOFT_RESET (write 1 to start a 32-cycle soft reset, reads 1 while it runs), bit 1
       RX_ENABLE (0 stops new stages from starting, running stages finish). A write sets both
       bits, so a soft reset that keeps reception on is a write of 0x03.
   * - 0x02
     - TRACK_SHIFT
     - read, write
     - 0x03
     - bits 2:0, k of the tracker's leaky average
   * - 0x03
     - IRQ_STATUS
     - read, write 1 to clear
     - 0x00
     - bit 0 OVERRUN, 1 PHR_ERROR, 2 SAMPLE_OVERFLOW, 3 OUTPUT_OVERFLOW, 4 FRAME_ABORTED,
       5 MEMTEST_DONE. Bits 2 and 3 are set when the overflow flag rises. FRAME_ABORTED is set
       by every kill of an open frame by an early smp_sof or a dropped block, whether or not
       the frame gets a record, and not by a PHR error. An event in the cycle of a clearing
       write leaves its bit set.
   * - 0x04
     - IRQ_ENABLE
     - read, write
     - 0x00
     - same bits as IRQ_STATUS
   * - 0x05
     - OVERRUN_COUNT
     - read, write clears
     - 0x00
     - overruns, saturating at 255
   * - 0x06, 0x07
     - STAGE_MAX_LO, STAGE_MAX_HI
     - read, write to either clears both
     - 0x0000
     - longest front or back stage time since clear, in clk_core cycles. Reading LO captures
       HI, so read LO first.
   * - 0x08
     - PHR_ERROR_COUNT
     - read, write clears
     - 0x00
     - PHR errors, saturating
   * - 0x09
     - FRAME_COUNT
     - read, write clears
     - 0x00
     - frames that ended with out_end and without out_error, wrapping
   * - 0x0A
     - MEMTEST_CONTROL
     - read, write
     - 0x00
     - bit 0 START (clears itself when done), bit 1 WRITE, bits 6:4 BANK
   * - 0x0B, 0x0C
     - MEMTEST_ADDR_LO, MEMTEST_ADDR_HI
     - read, write
     - 0x00
     - word address in the bank, bits 7:0 and bit 8
   * - 0x0D to 0x10
     - MEMTEST_DATA0 to MEMTEST_DATA3
     - read, write
     - 0x00
     - write data, or the data of the last read, DATA0 = bits 7:0
   * - 0x11
     - MEMTEST_LATENCY
     - read
     - 0x00
     - cycles from the memory test's address register to its data register in the last read
   * - 0x18 to 0x1F
     - CHANNEL_STATUS0 to 7
     - read
     - 0x00
     - bits 2:0 frame state (0 waiting for smp_sof, 1 LTF1, 2 LTF2, 3 PHR, 4 PSDU), bits 5:4
       MCS. Every smp_sof, an early one included, sets the state to 1, and it moves on as
       each block completes, to 4 at the third PHR block. A PHR error or a dropped block sets
       it to 0. MCS reads 0 from smp_sof until the PHR is accepted.

A memory test access runs only while RX_ENABLE is 0. A START written while RX_ENABLE is 1 is
ignored, so START reads 0, no bank is accessed and MEMTEST_DONE stays clear. An access goes
through the equalizer's crossbar port and takes the bank after every other requester.
A memory-test access that a soft reset meets is carried out after the soft reset.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requesters address one bank in a cycle
     - the higher priority wins (sample writer, tracker, deinterleaver, FFT group, equalizer),
       and the other holds its request
   * - a read and a write of one word
     - never in one cycle. A read granted after a write returns the new data.
   * - FFT ports stalled by a higher-priority requester
     - all four FFT ports wait together, so the bank-pair alternation is kept
   * - two channels complete a symbol in one cycle
     - the lower channel number is queued first
   * - a slot still held when its next block starts
     - the block is dropped, OVERRUN is set and the frame is closed with an error record if
       its PHR was accepted
   * - a stage longer than 1,600 cycles
     - OVERRUN is set, the work completes
   * - SPI access during rst_n
     - ignored
   * - SPI access during a soft reset
     - executed normally
   * - soft reset during a sample transfer
     - the FIFO keeps taking words, the writer discards them, channels restart at smp_sof
   * - soft reset during an output record
     - records already in the output FIFO are dropped. A frame cut this way ends without an
       out_end record, and the host discards it.
   * - sample or output FIFO full
     - the new word or record is dropped and the overflow bit is set
