Baitfish-RX specification
=========================

Baitfish-RX is the baseband receiver of a smart-meter mesh concentrator. It decodes eight
IEEE 802.15.4g MR-OFDM option 1 channels at once and hands the decoded PSDU bytes to the host
MCU. A companion radio delivers the eight channels as synchronized, frequency-corrected
baseband samples on a 32 MHz sample bus. The host configures the chip over SPI and reads
status there. The chip is built in IHP SG13G2 and runs its datapath at 120 MHz at the slow
corner (1.08 V, 125 C).

The port and register level behaviour is in Baitfish-RX interface. The review findings and
the tests that cover them are in Design review.

Standard
--------

We rely on IEEE Std 802.15.4g-2012, clause 18.2 (MR-OFDM PHY), for the frame and the
modulation. The figures that the chip and its reference model use are listed below with the
sub-clause they come from. Where a public source did not settle a detail, the value we chose
is marked as our choice. Our test vectors come from our own model, so such a choice affects
interworking with other transmitters, not the chip's own tests.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - source
   * - FFT and tones
     - 128 points, 104 active tones (-52 to 52 without DC), 96 data and 8 pilots
     - 18.2, option 1 numerology
   * - symbol
     - 128 samples and a 32-sample cyclic prefix at 1.333 MS/s, 120 us
     - 18.2
   * - MCS0 to MCS3
     - BPSK 1/2 with 4x spreading, BPSK 1/2 with 2x, QPSK 1/2 with 2x, QPSK 1/2
     - 18.2.3.6, Table 148
   * - code
     - K = 7, rate 1/2, g0 = 133 and g1 = 171 (octal), A before B
     - 18.2.3.4
   * - interleaver
     - i = C (k mod N_row) + floor(k / N_row), N_row = 12 / SF, C = N_cbps / N_row
     - 18.2.3.5 (N_row is our reading)
   * - mapping
     - BPSK 0 to -1 and 1 to +1, QPSK the same on I and Q with 1/sqrt(2)
     - 18.2.3.7, Table 149
   * - pilots
     - eight tones from 13 rotating sets. Symbol n, counted from the first PHR symbol into the
       PSDU, uses set n mod 13. The values are PN9 bits from the all-ones seed, started at the
       first PHR symbol and taken one per pilot in increasing tone order, a 1 giving +1.
     - 18.2.3.8, 18.2.3.9, Table 153 (value order is our choice)
   * - spreading
     - copy c of point n on data subcarrier c P + n with phase j^q(c, n). For the copies in
       frequency order the phases are j^(2n+1) and j^0 at SF 2, and j^(2n+1), j^(3n+2), j^0
       and j^n at SF 4.
     - 18.2.3.6 (phase table is our reading)
   * - long training field
     - 64-sample prefix and two 128-sample symbols, BPSK on all 104 tones, no boost
     - 18.2.1.2
   * - PHR
     - 36 bits at MCS0 in three symbols: rate (5), reserved, length (11), reserved (2),
       scrambler (2), reserved, HCS (8), tail (6)
     - 18.2.1.3
   * - HCS
     - CRC-8, x^8 + x^2 + x + 1, register preset to ones, result inverted
     - 18.2.1.3
   * - scrambler
     - PN9, x^9 + x^5 + 1, one of four seeds from the PHR, tail bits zeroed after scrambling.
       The register b8 to b0 starts at 0x017, 0x01C, 0x177 or 0x17C for seeds 0 to 3, with the
       seed's first bit in b8. Each sequence bit is b5 XOR b0, which is shifted in at b8 as the
       register shifts right.
     - 18.2.3.10, Table 158
   * - bit order
     - PSDU octets least significant bit first, PHR fields most significant bit first
     - 18.2.1.3, 18.2.3.10

The radio sends the short training field for its own use but does not pass it on. smp_sof
marks the first sample of the long training field's 64-sample prefix.

Clocks and throughput
---------------------

The core clock is 120 MHz, which is 90 times the channel sample rate of 1.333 MS/s. One OFDM
symbol of 160 samples therefore lasts 160 x 90 = 14,400 core cycles on every channel. The
eight channels share that period, so each channel-symbol gets 14,400 / 8 = 1,800 cycles of
each processing unit. At MCS3 a symbol carries 96 data bits in 120 us, which is 800 kb/s per
channel.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - relation
   * - clk_core
     - pad
     - 8.333 ns (func), 40 ns (shift)
     - reference
   * - smp_clk
     - pad
     - 31.25 ns
     - asynchronous
   * - spi_sclk
     - pad
     - 100 ns or more
     - asynchronous, runs only inside a transfer
   * - clk_div4
     - clk_core divided by four
     - 33.333 ns
     - synchronous, fixed phase
   * - out_clk
     - clk_div4 forwarded to a pad
     - 33.333 ns
     - synchronous

The sample bus carries 8 channels x 1.333 MS/s x 2 words = 21.3 M words/s at 32 MHz, so
smp_valid is high on two thirds of the smp_clk cycles at full load.

Processing
----------

Each channel-symbol passes a two-stage pipeline that the frame sequencer controls. The front
stage transforms it and equalizes it. The back stage decodes it and feeds the decisions back
into the channel estimate.

Sample writer
~~~~~~~~~~~~~

The sample writer takes words out of the sample FIFO, pairs I and Q (I first), and counts each
channel's samples on a 160-sample grid that starts at smp_sof. It drops the first 32 samples
of each block and writes the other 128 into the channel's receive slot, sign-extended to 16
bits and multiplied by 8. Block 0 and block 1 after smp_sof hold the long training field,
block 2 to block 4 the PHR and later blocks the PSDU. Slots alternate per channel, with block 0
in slot 0. At the end of a block the writer tells the sequencer which channel and slot are
complete.

The uniform grid takes the first training symbol 32 samples late, which is a cyclic shift of
the second one, so Y1(m) = (-j)^m Y2(m) on tone m. The first estimate undoes that rotation.

FFT
~~~

The FFT is an in-place radix-2 decimation-in-frequency transform of the 128 points of a slot,
in seven ranks of 64 butterflies with one butterfly issued a cycle. Each rank halves the
result, so the output is the DFT of the loaded points divided by 128. The sum output is
(u + v + 1) >> 1 and the difference output is ((u - v) W + 2^14) >> 15, saturated to 16 bits,
where twiddle n is W = round(16384 cos(2 pi n / 128)) - j round(16384 sin(2 pi n / 128)).
Bin k lands on point bitrev7(k), and tone m is bin m mod 128.

First estimate
~~~~~~~~~~~~~~

The equalizer unit builds the first estimate in two passes, one for each training symbol, so
that each training symbol holds only its own slot.

- Pass 1 (LTF1) writes H(m) = j^m Y1(m) L(m) / 2 for the 104 tones. The factor j^m is an I/Q
  swap and sign change.
- Pass 2 (LTF2) reads H back and writes H(m) + Y2(m) L(m) / 2.

Each / 2 is an arithmetic shift right of its own term.

Pass 2 also measures the power P of the new estimate, the sum of |H|^2 over the 104 tones, and
reports the index of its highest set bit (power_msb) to the sequencer.

Equalizer and soft demapper
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each data tone the equalizer forms z = Y conj(H), which weights the tone by |H|^2 instead
of dividing by H. The SF copies of a constellation point are summed after removing their
spreading phase. BPSK gives one soft value from the real part, and QPSK gives two, real part
first. Each value v becomes (v + 2^(shift - 1)) >> shift, an arithmetic shift by a
per-channel-symbol shift (v itself at shift 0), saturated to four bits (-7 to 7). A positive
value means a coded 1.

The shift keeps the soft values in range through fades. It is

    shift = clamp(power_msb - 9 + log2(SF), 0, 40)

where power_msb comes from the latest estimate of the channel (after the second training
symbol or the last tracker update). A 12 dB fade lowers P by 24 dB and the shift by 8, so the
soft values keep their size. The value is written to its deinterleaved position in the
channel's soft buffer, one nibble at a time with the bank's bit mask.

Deinterleaver and Viterbi decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deinterleaver reads a symbol's soft words in order and feeds one trellis step (two soft
values) a cycle to the ACS array. The decoder is K = 7, rate 1/2, with 64 states and 8-bit
path metrics in modulo-256 arithmetic. The branch cost of a soft value v is max(0, v) for a
coded 0 and max(0, -v) for a coded 1, so a step costs 0 to 14. With this cost the metric spread
stays below 6 x 14 = 84, which is less than 128, and modulo comparison is exact.

One channel is decoded at a time. Its metrics live in the ACS array and are swapped with the
64x64 metric macro at each change of channel. Each step writes one 64-bit survivor row. The
state after input b is ((s << 1) | b) mod 64, and a decision bit selects the predecessor
s >> 1 (0) or (s >> 1) + 32 (1).

Host bits use a 48-step traceback. A release point is a step count of the field that is a
multiple of 32 and leaves at least 80 unreleased steps. At each release point we trace back
from the best state and release every unreleased step older than the count minus 48. The
first release, at step 96, therefore traces 96 steps and releases 48 bits, and every later
one traces 80 and releases 32. At most 96 survivor rows of a channel are live. At the end of
each symbol but a field's last, a traceback of the whole symbol from the best state gives the
tracker its decisions, and it doubles as the host traceback when the symbol ends on a release
point. The PHR ends at step 36 and the PSDU at step 8L + 6, where the trellis is in state 0
because the tail bits are zero. The decoder stops there, and the field's last traceback starts
from state 0 and releases all remaining bits. At the PHR's last symbol it also gives the
tracker its decisions. Pad bits are never decoded. The traceback emits bits newest first, and
a reversal buffer puts them back in order.

A field's first step starts from metric 0 in state 0 and 32 in every other state. The
unwrapped spread then stays at or below 32 + 5 x 14 = 102 in the first five steps and at or
below 84 afterwards. The best state is found by scanning the eight metric rows, one a cycle,
in the same pass that stores them at the end of a symbol. Where several states share the
lowest metric, the lowest state number is the best state. The scan costs about eight cycles a
traceback and saves a 63-comparator tree (about a quarter of the partition). Metrics are
stored at the end of every symbol that is not the field's last, and loaded when the
partition holds another channel's metrics.

Channel tracker
~~~~~~~~~~~~~~~

The tracker re-encodes each symbol's decisions, interleaves, maps and spreads them again, and
updates every tone's estimate as a leaky average

    H = H + (Y conj(X) - H) / 2^k

with k from the TRACK_SHIFT register. Pilot tones use their known values. For QPSK the
1/sqrt(2) is applied as a multiplication by 23170 / 32768. The division by 2^k and the
product with 23170 / 32768 round down (arithmetic shifts). The re-encoding of a symbol starts
from the state that its traceback reaches before the symbol's first step. The tracker also
reports the new power_msb. It does not run for the last symbol of a PSDU, since that symbol's
pad bits are not decoded.

PHR and output
~~~~~~~~~~~~~~

After the third PHR symbol the sequencer checks the HCS. A PHR with a bad HCS, a rate above 3
or a length of zero is a PHR error. The channel then waits for its next smp_sof, and the host
receives one record with out_start, out_end and out_error set. Otherwise the PSDU is decoded
at the PHR's MCS, and its bits are descrambled with the seed that the PHR selects and packed
into bytes, least significant bit first.

Memory
------

Eight 512x32 banks form two quads. Banks 0 to 3 hold channels 0, 2, 4 and 6, and banks 4 to 7
hold channels 1, 3, 5 and 7. Every region of a channel is spread over the four banks of its
quad. Within a bank each channel owns 128 words, of which it uses 102.

.. list-table::
   :header-rows: 1

   * - region per channel
     - words
     - rows in each bank
     - bank and row
   * - receive slots s = 0, 1 (FFT point a)
     - 256
     - 0 to 63
     - bank {a1^a3^a5, a0^a2^a4^a6}, row 32 s + a[6:2]
   * - channel estimate (tone index t = 0 to 103)
     - 104
     - 64 to 89
     - bank t[1:0], row 64 + t[6:2]
   * - soft values, buffers p = 0, 1 (word w = 0 to 23)
     - 48
     - 96 to 107
     - bank w[1:0], row 96 + 6 p + w[4:2]
   * - total
     - 408
     - 102 of 128
     - 408 of 512 words, 80% with four channels

A complex value (a sample, an FFT point or an estimate) takes one word, with I in bits 31:16
and Q in bits 15:0. Estimate index t = 0 is tone -52, and t ascends in frequency with DC
skipped. Symbol n of a frame, counted from the first PHR symbol, uses soft buffer n mod 2.
Coded bit k is nibble k mod 8 of word floor(k / 8), in bits 4 (k mod 8) + 3 to 4 (k mod 8).

The word address in a bank is 128 l + row, where l is bits 2:1 of the channel number. An FFT
butterfly's operands a and a XOR 2^r differ in one bank bit, so each butterfly reads one bank
pair. Butterflies alternate between the two pairs, and the odd read-to-write depth of the
butterfly pipeline puts the two writes of each cycle on the other pair. The FFT therefore
reads two banks and writes two every cycle without conflict.

The two 512x64 survivor macros hold channels 0 to 3 and 4 to 7, 128 rows a channel, used as a
circular buffer. At most 112 rows of a channel are live. The 64x64 metric macro holds eight
rows of eight metrics per channel.

Crossbar
--------

The crossbar connects eight requester ports to the eight banks. Each bank serves one request a
cycle, given to the highest-priority requester that addresses it.

.. list-table::
   :header-rows: 1

   * - priority
     - port
   * - 0 (highest)
     - sample writer
   * - 1
     - tracker
   * - 2
     - deinterleaver
   * - 3 to 6
     - FFT read A, read B, write A, write B (granted or stalled together)
   * - 7
     - equalizer and memory test

A read takes exactly four cycles from the requester's address register to its data register,
from every bank: the request mux and wire, a bank input register beside the bank, the SRAM, a
bank output register beside the bank, and the return mux and wire. No bank has a register that
the others lack. The requirement allows six, and the two spare cycles are kept as margin.

Sequencing and budgets
----------------------

The sequencer keeps a queue of completed channel-symbols in the order in which they completed.
The next one enters the front stage as soon as the front stage is free, and the back stage
takes front-stage results in order. A channel's equalizer never starts while that channel's
back stage is still busy. Each stage is held to 1,600 cycles, stalls included, so that when
all eight channels complete a symbol together the last back stage ends within
9 x 1,600 = 14,400 cycles. The symbol is then fed back before the channel's next symbol reaches
the equalizer, and before its receive slot is reused by the first kept sample of the symbol
after next (14,400 + 32 x 90 = 17,280 cycles).

.. list-table::
   :header-rows: 1

   * - stage
     - work at MCS3
     - cycles, 64 ACS
     - cycles, 32 ACS
   * - front
     - FFT, 7 x (64 + pipeline depth)
     - about 511
     - about 511
   * - front
     - equalizer, 192 reads and 192 soft-value writes
     - about 400
     - about 400
   * - back
     - metric load and store, ACS steps
     - about 110
     - about 206
   * - back
     - host tracebacks of 80 steps after steps 32 and 64, symbol-end traceback of 96
     - about 256
     - about 256
   * - back
     - tracker, read Y and H and write H for 104 tones
     - about 320
     - about 320

The sequencer reports an overrun when a slot is about to be overwritten while still held, or
when a stage runs past 1,600 cycles.

The sequencer follows these rules.

- A completed block is queued only if its channel has a frame open. Its kind follows from
  the channel's state: LTF1, LTF2, three PHR symbols, then PSDU symbols until the last one
  is dispatched, after which the channel waits for its next smp_sof.
- A slot is held from the block's completion. It is released at the end of the front stage
  for training symbols, the last PSDU symbol and discarded entries, and otherwise when the
  tracker is done (or the decoder, where the tracker is skipped).
- The tracker is skipped for the last PSDU symbol, after a PHR error and for a killed job.
- PSDU symbols run 12 << MCS steps, and the last one runs what is left of 8L + 6, so a PSDU
  has ceil((8L + 6) / (12 << MCS)) symbols.
- smp_sof on a channel with an open frame, a dropped block (a writer overrun or a full queue)
  and a PHR error each kill the channel's frame. Its queued entries are dropped and its slots
  released. Jobs that are running finish, and the sequencer ignores their results, but a
  decode still releases its host bits. A running last-PSDU decode is never killed.
- A frame killed after its PHR was accepted and before its last PSDU decode was dispatched
  is closed with one record with out_end and out_error. A frame killed before its PHR was
  accepted gives no record.
- A close record (abort or PHR error) leaves only once no bit of its channel is left in the
  host-bit path. The bytes released before the kill, and those that a decode running at the
  kill releases, therefore come out before the abort record, and nothing of the killed frame
  comes after it. A partial byte at the close is dropped, so the host sees a prefix of the
  frame in whole bytes.
- A bank won by a stalled FFT port stays idle for that cycle. This keeps the late group
  decision off the request multiplexer's select, and the equalizer, the only port below the
  FFT, never runs at the same time as the FFT.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - minimum length
   * - rst_n low
     - whole chip, asserted asynchronously, released through two-flop synchronizers in
       clk_core, smp_clk and clk_div4. Every channel discards samples until its next smp_sof.
     - 200 ns, which covers four smp_clk and eight clk_core periods
   * - soft reset (CONTROL bit 0)
     - receiver datapath in clk_core (sample writer, sequencer, FFT, equalizer, tracker,
       Viterbi, crossbar and output path). The sample FIFO, its pointers, SPI and the
       registers stay as they are. During the soft reset the sample writer pops and discards
       words, and afterwards each channel restarts at its next smp_sof. The crossbar grants
       no port from the cycle before the soft reset to the cycle after it.
     - self-timed, 32 clk_core cycles
   * - spi_cs_n high
     - SPI shifter and bit counter, asynchronously. The command holding register and the
       request toggle are not cleared.
     - 100 ns between frames

A frame that is already running on SPI when rst_n rises is ignored, because the core only
takes requests after it has seen spi_cs_n high. The host must start its first frame at least
100 ns after rst_n rises. In test mode every asynchronous reset is rst_n alone.

Modes
-----

The functional mode is ``func``. The scan shift mode is ``shift``, in which test_mode and
scan_en are high, every register is clocked from clk_core at 25 MHz through clock muxes, the
divider is bypassed, the synchronizers are bypassed for resets, and the soft reset is held off.
Full scan has four balanced chains. Every unit has its own clock gate (sg13g2_slgcp_1) whose
test enable is the gated scan enable described below. scan_out is gated by test_mode, so it is
constant in functional mode.

Behind its pad, scan_en is ANDed with test_mode by an sg13g2_and2_2 in the RTL (module
scan_enable_gate, instance u_scan_enable_gate), ahead of the buffer tree that placement builds.
The core, the partition's scan_en port, every clock gate's test enable and every scan flop's SCE
pin take the gated enable and never the pad's own net. A scan_en that moves in functional mode
therefore opens no clock gate and leaves every scan flop on its functional input. This matters
for function as well as for scan, because the output staging register has no load enable of its
own and would load in every clk_core cycle with its gate held open.

The stitch takes the flops along 60 um bands and puts each chain's falling-edge flops (the
output port's and the SPI shifter's) at its head. The tester moves scan_in a quarter period
after the rising edge, so the falling-edge run and the first rising-edge flop behind it take
each bit within one cycle. A chain that mixes both edges therefore shifts in one cycle fewer
than it has flops, and the tester's shift count per chain is the flop count less one for
such a chain.

Levels
------

The chip ``baitfish_rx`` holds the pads, the eleven SRAMs and all logic except the hardened
partition ``viterbi_acs``. The partition holds the ACS array (parameter ACS_UNITS), the branch
metrics, the active channel's 64 path metrics and the pipelined best-state search. It has no
SRAM, and it keeps the butterfly wiring inside one block beside the Viterbi macros. The
traceback, the survivor and metric macro control and the host bit reversal stay at the top.

The partition's ports work as follows.

.. list-table::
   :header-rows: 1

   * - ports
     - rule
   * - bm_valid, bm_ready, bm_soft[7:0]
     - A step is taken at a rising edge with bm_valid and bm_ready high. bm_soft[3:0] carries
       its first soft value (A) and bm_soft[7:4] the second (B).
   * - pm_store_request, best_request
     - A request is taken at every rising edge at which it and bm_ready are high, so it is
       held high for exactly one such edge.
   * - bm_first, pm_load_valid
     - A metric load, and a step with bm_first, come only after a cycle in which bm_ready is
       high and nothing is taken, following the last step or request.
   * - dec_valid, dec_half, dec_word
     - Bit s of dec_word is state s's decision. At 32 ACS units a step gives two words,
       dec_half 0 with states 0 to 31 in bits 31:0 and dec_half 1 with states 32 to 63 in
       bits 63:32.
   * - pm_load_row, pm_load_data, pm_store_row, pm_store_data
     - Byte j (bits 8j + 7 to 8j) of metric row r is state 8r + j.

Floorplan
---------

The core is square and sized for 53% utilization of cells and macros at the first synthesis.

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - eight 512x32 banks, 416.64 x 191.34 um each
     - 0.638 mm2
   * - two 512x64 survivor macros, 784.48 x 191.34 um each
     - 0.300 mm2
   * - one 64x64 metric macro, 784.48 x 64.36 um
     - 0.050 mm2
   * - standard cells (estimate)
     - 0.59 mm2
   * - core at 53%
     - (0.988 + 0.59) / 0.53 = 2.98 mm2, about 1,730 um on a side

The first synthesis at 32 ACS units gave about 46,000 logic cells at the top (98,072 with
Yosys's buffers, which the flow removes) and 9,430 in viterbi_acs, so the chip is about 1.8
times the 32,000-cell estimate. At 64 units the partition is about 2,200 cells larger, so we
set ACS_UNITS to 32, the nearest to the estimate. The flow sizes the core from the placed
cell area and the macros at 53%, which gives 1,905.12 um on a side, 10% wider than the plan's
estimate.

Each side of the die adds 320 um for the seal ring offset, the bond pad and the 180 um pad
cell, about 17 um of core ring and a 20 um routing strip, so the die is about
1,905 + 2 x 357 = 2,619 um, and the flow uses 2,633 um. Twenty pads fill about 1,600 um of each
1,810 um pad row. The northeast 300 x 300 um of the core stays free of cells, macros and
Metal1 to Metal5 for the process and temperature monitor.

- Edges. The macros on the west and east sides stand 60 um in from the core edge, so that the
  sample bus and the output pads' nets can run along the edge to the channels. With the ladder
  flush against the edge, global routing overflowed 2,582 times in the west pad ring.
- South band. The two survivor macros sit side by side along the south core edge, facing
  north, with a gap of about 150 um between them. The south signal pads face the gap, and the
  clock trunk runs north through it. The metric macro sits 100 um above the west survivor
  macro, facing south, so that the nets of both leave east through the channel between them.
- viterbi_acs stands against the east side of the core, 100 um above the east survivor macro.
  It leaves no layer to cross on, and at mid-core, with logic on both sides, global routing
  overflowed over it. Its branch and path metric pins face west, its decisions face south.
- Bank ladder. The banks sit west of center in four rows of two. Rows 1 and 2 face channel A
  between them (quad 0), and rows 3 and 4 face channel B (quad 1). The channels are 160 um
  high and hold the crossbar and the bank registers, and the sample bus enters them from the
  west pads.
- North of the ladder. A placement blockage keeps cells out of the core's northwest corner
  above the ladder. Logic placed there reaches the crossbar channels only across the banks,
  which leave Metal5 alone and that east to west, and a global route overflowed over banks 4
  to 7 when the placer put the FFT there. The area carries the north and west pads' nets.
- East. The FFT, equalizer, tracker, deinterleaver and sequencer sit east of the ladder. The
  output path sits by the east pads below the keep-out, and SPI and reset logic by the south
  pads.

The SRAMs keep orientation R0 or MX, because their Metal4 supply pins run north to south and
are strapped by Metal5, which runs east to west. Over a macro only Metal5 carries signals, so
nothing crosses a macro from north to south, and we leave gaps between macros for that.

Spare cells
-----------

The base layers carry clusters of spare cells, so that a fix in the control logic after the
masks needs new metal and vias only. A typical fix in this design adds a state bit, gates an
enable or a strobe with a second condition, selects between two values or inverts or
repowers a signal, so each cluster holds:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - sg13g2_dfrbpq_1
     - 2
     - a register bit with its asynchronous reset
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 1 each
     - two-input functions
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1 each
     - an enable or a clear combined with a condition
   * - sg13g2_mux2_1
     - 1
     - a choice between two values
   * - sg13g2_inv_1
     - 2
     - polarity
   * - sg13g2_buf_2
     - 1
     - a repowered or delayed signal
   * - sg13g2_tiehi, sg13g2_tielo
     - 1, 2
     - tie cells for the inputs, at most 8 pins each (Liberty's fanout limit)

That is 10 spare cells and 3 tie cells in two rows, 27.84 um wide. Every input is tied (the
flops' RESET_B high, D and CLK low, the gates' inputs to either tie), and every output is left
open. The flops are not scan flops, so the stitch leaves them out of the chains, and their
clock and reset stay inactive. A cluster lies on a regular grid of 200 um over the
standard-cell area, so that every row position lies within about 150 um of one, and on a grid
of 100 um between the bank ladder and viterbi_acs, from the Viterbi metric SRAM north to
100 um above the ladder's middle, where the sequencer's queues, the register file with the SPI
slave and the crossbar's arbitration are placed. A cluster whose grid point falls on a macro
goes to the nearest free spot within 90 um, and is left out where there is none. None stands
in the northeast keep-out or a macro's halo. A row position still over 150 um from a cluster
would get a cluster of its own. The 102 clusters hold 1,020 spare cells, 1.7% of the 60,000
standard cells of the finished layout, within the 1 to 2% that a block of this kind carries.

``flow/baitfish_rx/spare_cells.tcl`` places the clusters before global placement, fixed, with
instance names ``spare_xXXXX_yYYYY_CELL_N`` whose XXXX and YYYY give the grid point in um from
the core's southwest corner, so an ECO finds a cluster by name. The gates and ties are marked
dont_touch, so that no repair or buffer removal takes them. The flops are left unmarked, since
a marked flop stops the tree builder. The blockage north of the ladder is cut around the
clusters that stand in it, since the detailed placer takes a hard blockage out of the rows.

Power grid
----------

The top uses TopMetal2 (horizontal) and TopMetal1 (vertical) over the whole core, Metal5
straps over every macro and the standard-cell rows, and Metal1 rails. viterbi_acs has Metal1
rails, Metal5 straps and TopMetal1 pins. The top keeps its own TopMetal1 off the partition and
its halo and joins the partition's pins from TopMetal2. The static IR-drop limit of 3% per
rail is split into 2.0% for the top and 1.0% inside the partition, since the drops add.

Clock tree
----------

clk_core enters at its south pad. A unit's registers spread over much of the core (the
tracker's over 1.5 mm), so one clock gate per unit would drive a tree across the core and
arrive up to 2.5 ns after the root's own registers. The tree is built in three steps.

- Every clock gate with 160 or more registers is cloned, once for each group of at most 128
  of its registers whose box is at most 450 um on a side (a group of fewer than 48 registers
  may be larger). The groups come from halving the registers along the longer side of their
  box at the median, so each is compact and about as large as the next, and each clone is
  placed at its group's centre (``flow/baitfish_rx/clock_gate_clones.tcl``). The nine large
  gates become 84, with the same enable and scan enable. By count alone the sample writer's
  gate kept 123 registers over 817 by 578 um, under a tree five levels deep whose registers
  came 0.4 ns after the placement estimate once extracted.
- The trunk from the pad to the middle of the root's loads, about 0.9 mm, gets an
  sg13g2_buf_16 repeater just inside the core at the pad and one for each further 450 um
  (``flow/baitfish_rx/pre_cts.tcl``). Built as one wire it handed the root buffers a slew of
  about 0.6 ns at the slow corner. The builder leaves the trunk's segments alone, and builds
  the tree on the net that the last repeater drives, so that the branch balance below measures
  the tree with the trunk in it.
- The partition's clock pin gets a repeater of its own, an sg13g2_buf_16 on the trunk's first
  segment beside the second repeater (``pre_cts.tcl``). The partition lies south-east of the
  root, and its own tree clocks its registers about 1.0 ns after its pin, against about 0.7 ns
  below a median gate. Hung on the H-tree at the root, its branch came 0.5 ns after a median
  gate's and set the balance target for every branch (2.93 ns on the placement estimate).
- smp_clk's test clock multiplexer takes clk_core at its A1 pin from a repeater of its own,
  an sg13g2_buf_16 on the trunk's first segment on the south side of the second repeater
  (``pre_cts.tcl``). In scan shift, clk_core reaches the sample FIFO's registers through that
  pin, the multiplexer and smp_clk's tree, about 1.2 ns deep. The builder moves the
  multiplexer to the middle of its output's loads after it has built clk_core's leaf for A1
  at the multiplexer's old place, and that leaf drove about 0.95 mm to it: the sample FIFO
  clocked 0.52 ns after clk_core's median in scan shift, with no chain to shorten. The
  builder leaves the repeater's net alone, and the branch balance delays A1 with a chain.
- Channels narrower than 40 um between two macros are blocked before the tree is built, and
  the few cells that the placer left in them are legalized out (``pre_cts.tcl``). The halos
  south of banks 0 and 1 leave a strip 6 um high, into which the legalizer moved the tree
  roots whose registers' middle fell inside a bank: the sample FIFO's root and two of its
  gates, the sample writer's root and the smp_clk multiplexer. Routed out of that 26 um
  channel between two SRAMs, the sample FIFO's tree came 0.8 ns late.
- The tree builder gives the trunk's last net an H-tree of sg13g2_buf_16, one buffer every 200 um,
  down to the gates and clones, the test clock multiplexers, the synchronizers and the
  divider's register. Below each gate it builds a short tree,
  with the unit's SRAM clock pins on a tree of their own. The branches then arrive within
  about 0.6 ns of each other, and the root's registers about 1.5 ns early.
- A clock gate or test clock multiplexer whose output reaches a load more than 100 um away
  gets an sg13g2_buf_16 beside it for its far loads (``clock_gate_drive.tcl``). The builder
  puts a gate's root buffer at the middle of the gate's registers, and where a macro splits
  them the legalizer moves it away: an sg13g2_slgcp_1 driving 250 to 420 um to its root gave
  about 1 ns of slew and 0.8 ns of delay, and those branches held the latest registers once
  routed (3.45 ns).
- Every branch that is still early is delayed at its root pin by a chain of sg13g2_buf_2
  until the mean arrival at its registers lies within about 0.1 ns of the latest branch
  (``flow/baitfish_rx/clock_balance.tcl``, run before the tree's timing repair). The root's
  registers, the divider's output register and the test clock multiplexers' clk_core inputs
  are branches of their own; a multiplexer's depth is counted from the functional clock at
  A0. The partition's clock pin counts as a branch 1.0 ns deep, its
  own tree's latency at the slow corner (0.88 to 1.13 ns).

With a buffer every 200 um the builder gives a clone's own tree no level below its first
buffer, which then drives up to 32 leaf buffers. Before the balance, such loads are split into
groups of at most 8, each behind a buffer of its own (``flow/baitfish_rx/clock_fanout.tcl``).

clk_div4 is defined on the buffer after the divider's register and drives the out_*
registers and the out_clk pad, so it moves with that register's chain. The builder clocks each
SRAM ahead of its unit's registers, which the 6.45 ns read path and the 0.85 ns input hold
both gain from, so it is kept.

The flow times the functional mode, with scan_en left free so that placement buffers its
fan-out, and with no hold check on scan links. Scan shift is repaired in a session of its own
after the tree (``flow/baitfish_rx/shift_hold.tcl``), where every register runs on clk_core:
it repairs hold on every chain link and buffers the test_mode wire. Routing moved branches
apart by up to 0.4 ns against the placement estimate, so the same session runs again after
global routing, on the global routes, and routes its buffers incrementally.

Routing moves the branches apart again, so the ECO on the routed chip
(``flow/baitfish_rx/eco.sh``) measures the tree on the extracted layout at the slow corner
and corrects it, each step a session of its own whose changed nets alone are routed again:

- Register clock pins at the end of a long leaf route get a leaf buffer, for slew
  (``eco_leaves.tcl``). It splits the route in two: halfway between the leaf's driver and the
  pins, or, where a macro lies across that way, midway along the detour round the macro's
  corner, since the macros block Metal2 to Metal4 and Metal5 runs east and west only.
  Up to three more rounds, each on the routed result of the one before, buffer the pins
  still over the bound where a leaf's route runs round two macros, until a round changes
  nothing. Where the pins over the bound are all those of an earlier round's leaf buffer,
  that buffer takes an sg13g2_buf_16 in place of its sg13g2_buf_8 instead of a second buffer
  in series, which clocked such registers about 0.3 ns after their branch.
- The paths into the latest branches are repaired to 0.3 ns of setup slack at the slow corner
  (setup only), so that the balance can move those branches.
- Each gate branch's chain of sg13g2_buf_2 loses or gains a stage a round until the branch's
  mean arrival lies near the median branch, while setup into and out of the branch keeps a
  stage's delay plus 0.03 ns, and its latest register stays within the insertion target
  (``eco_balance.tcl``). The partition's chain counts as a branch whose register lies 1.0 ns
  (with the 5% derate, 1.05 ns) after the partition's pin. A stage is added ahead of a chain's
  tail and taken out next to it, among stages that stand together, so that the tail's route to
  its loads keeps its extracted parasitics for the next round's measure.
- smp_clk's registers on its root tree get chains towards the mean of its gated registers
  (``eco_sample_balance.tcl``). The last stage of a chain is an sg13g2_buf_8, which drives the
  registers' leaf wire within the slew limit.
- In scan shift, the test clock multiplexers' branches are moved towards clk_core's median by
  stages out of their A1 chains, and a branch still late with its chain gone gets an
  sg13g2_mux2_2 in place of its sg13g2_mux2_1 (``eco_shift_balance.tcl``). No stage is added,
  since one added at the SPI clock's multiplexer put the shift mode's port register skew over
  its 1.2 ns bound. The moves are also held to that bound: every register is on a port path in
  scan shift (scan_en reaches them all), and a branch whose latest register, a falling-edge one
  counted from the falling edge, lies more than 1.14 ns after the mean of them all loses the
  stages that bring it within. The pad's input cell is about 1.1 ns slower on a falling edge,
  so the SPI unit's falling-edge miso shift register is its branch's latest.

Hold is then repaired at the fast corner in both modes and at the slow corner in scan shift,
where the sample chains delay the sample bus's capture registers, and setup and hold at the
slow corner in the functional mode. Nets that the ECO routed again and that break the antenna
rule get a diode beside the gate pin and are routed again (``eco_antennas.tcl``).

Each ECO session lists the nets whose cells it added, changed or removed. A net that had a
wire at the session's start and lost it with no change of its own is listed too, and named in
the session's log: the resizer's journal drops the wire of a net that a move it then undid
had touched.

Tree targets
~~~~~~~~~~~~

The tree is built to the targets below. ``scripts/clock_tree_check.sh`` reads
this table and measures the final layout with its extracted parasitics, one
corner and mode at a time, without the timing runs' 5% derates. The clk_core
pad and the H-tree down to the gates take about 1.3 ns of the insertion at the
slow corner.

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - insertion at the slow corner (ns)
     - skew between communicating registers (ns)
     - SRAM lead (ns)
   * - clk_core
     - func
     - 3.0
     - 0.3
     - 0 to 0.5
   * - clk_core
     - shift
     - 3.0
     - 0.3
     - 0 to 0.5
   * - clk_div4
     - func
     - 1.5
     - 0.3
     - none
   * - smp_clk
     - func
     - 2.5
     - 0.3
     - none
   * - spi_sclk
     - func
     - 2.5
     - 0.3
     - none

- Insertion is the latest clock arrival at a register's clock pin after the
  clock's edge at its source, the port or, for clk_div4, the divider's
  buffer. That buffer clocks about 1 ns after the clk_core pad, so clk_div4's
  own 1.5 ns keeps its registers within clk_core's 3.0 ns. Insertion is judged
  at the slow corner alone.
- A pair of registers communicates when a data path joins one's output to the
  other's D input (SCD in scan shift), both on one clock or on clocks timed
  against each other (clk_core and clk_div4). The pair's skew is the capture
  register's arrival less the launch register's, and its size is judged at
  every corner.
- The SRAM lead is how much earlier an SRAM's clock pin clocks than each
  register that captures its read data or launches its request. Every lead
  must lie in the window at every corner. A lead adds to the read path's
  margin and the macro inputs' hold, and takes as much from the request's
  setup.
- Registers on a falling edge (the out_* registers and the SPI shifter) and
  pairs across edges are not counted, since their arrivals include the clock
  pads' rise to fall difference of about 1.1 ns, and they have half a period
  of margin.
- out_clk clocks no register, so it has no row.

Timing budgets
--------------

- SRAM read. The clock-to-output of 6.45 ns at the slow corner, plus 5% OCV, 250 ps of
  uncertainty, clock skew and setup, leaves about 0.7 ns for the wire to the bank output
  register, so that register sits beside the bank's pins.
- Crossbar. The request and the return take one cycle each, with up to about 1.4 mm of
  buffered wire. The grant returns to the requester in the request cycle, which is the
  expected critical path.
- SRAM input hold. The macro inputs need 0.85 to 0.91 ns of hold at the slow corner, so about
  1,000 hold buffers are expected on the roughly 1,000 macro inputs.
- The ACS loop (add, compare, select) is one cycle, and the 64-way best-state search is
  pipelined. The FFT, equalizer and tracker multipliers are pipelined.

Board timing
------------

.. list-table::
   :header-rows: 1

   * - interface
     - board figure
     - constraint
   * - smp_* to smp_clk rising
     - 6 ns setup, 2 ns hold at the pins
     - input delay 2.0 ns minimum, 25.25 ns maximum
   * - out_* against out_clk rising
     - valid from 10 ns before to 10 ns after, into 10 pF
     - output delay -10 ns minimum, 10 ns maximum
   * - spi_miso after SCLK falls
     - valid 35 ns later
     - output delay 15 ns against the next rising edge at 10 MHz
   * - spi_cs_n, spi_mosi after SCLK falls
     - change 0 to 20 ns later
     - input delay against the falling edge
   * - scan ports in shift mode
     - the tester drives every input 2 to 16 ns after a rising edge of clk_core. scan_out is
       held steady, and the tester samples it, from 24 ns after a rising edge to 2 ns after
       the next.
     - input delay 2 ns minimum, 16 ns maximum, scan_out output delay -2 ns minimum, 16 ns
       maximum
   * - functional outputs in shift mode
     - masked by the tester, settled within the 40 ns period
     - output delay 0

The out_* registers are clocked by clk_div4 and change on its falling edge, half an output
period from out_clk's rising edge, so both board checks have about 6.7 ns of margin with no
exception. Every output drives 10 pF.
