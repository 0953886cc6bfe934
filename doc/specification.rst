Gouda-TRK specification
=======================

Gouda-TRK tracks the L2 P(Y) signal of GPS satellites by semi-codeless
processing. The RF front end delivers 2-bit I/Q samples of L1 and L2 at
40.92 MS/s on a forwarded sample clock. The chip buffers them, correlates them
against locally generated P code in time-shared lanes, estimates the
encryption (W) chip from the L1 prompt correlation, strips it from the L2
correlations and closes the L2 carrier and code loops with L1 aiding that the
host writes over SPI. Measurements go to two ping-pong pages that the host
reads over SPI.

The chip is one level, ``gouda_trk``, implemented flat with its pad ring around
the core ``trk_core``. The parameter ``LANES`` (2 to 4) sets the size. Each lane
serves five channels, so the chip has ``5*LANES`` channels, numbered
``ch = 5*lane + slot``. The default is 2 lanes and 10 channels, which trial
synthesis chose as the count nearest the first estimate of 32,000 logic cells.
The planned size is about 44,000 logic cells at two lanes, from trial
synthesis (44,293 cells, against 61,462 with three lanes).

What you see at the ports and registers is specified in the *Gouda-TRK
interface* document. This document gives the operation behind it, the
arithmetic that the reference model reproduces bit for bit, and the
implementation plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source port
     - Frequency
     - Period
     - Contents
   * - ``core_clk``
     - ``core_clk``
     - 122.76 MHz
     - 8.145 ns
     - scheduler, lanes, buffer read side, loop filter, pages, registers, BIST
   * - ``smp_clk``
     - ``smp_clk``
     - 40.92 MHz
     - 24.437 ns
     - sample capture, buffer write port, write pointer, epoch counter, ``tmark``
   * - ``spi_sck``
     - ``spi_sck``
     - 25 MHz max
     - 40.0 ns
     - SPI shift register and ``spi_miso`` launch
   * - ``scan_clk`` (mode ``shift``)
     - ``core_clk``
     - 25 MHz
     - 40.0 ns
     - every scan flop

The three functional clocks are asynchronous to each other. Every crossing
uses one of four structures: ``sync_bit`` (two flops), ``reset_sync``
(asynchronous assert, synchronous release), the Gray-coded write pointer, or a
toggle handshake with held data.

In mode ``func``, ``test_mode`` and ``scan_en`` are 0. In mode ``shift``,
``test_mode`` is 1. The ``clock_mux`` wrappers at the roots of the ``smp_clk``
and ``spi_sck`` trees then select the core clock pad, the reset synchronizers
are bypassed, and every clock gate is enabled through its test input, so one
clock shifts all six scan chains.

``rst_n`` resets all three domains. It is synchronized into ``core_clk`` and
``smp_clk`` by ``reset_sync``. The domain resets that can be applied alone are
given in the interface document, together with what each port accepts while
and after they act.

Sample capture
--------------

``smp_capture`` registers the eight sample bits on every rising edge of
``smp_clk``. A sample of one band is 4 bits, ``{i[1:0], q[1:0]}``. Each 2-bit
value is sign and magnitude: bit 1 is the sign (1 is negative) and bit 0 the
magnitude (0 is 1, 1 is 3).

While capture is enabled, the packer collects eight samples into one 32-bit
word per band, sample ``k`` of the word in bits ``[4k+3:4k]``. Sample 0 is the
oldest. Both words are written to the same address of the two sample buffers
when the eighth sample arrives, and the 9-bit write pointer then advances. The
buffers hold 256 words, the low 8 bits of the pointer, which is four frames of
64 words. The pointer crosses to ``core_clk`` in Gray code.

Capture starts and stops only at a word boundary. Clearing ``CAPTURE_EN``
lets the current word complete.

Epochs
------

``smp_capture`` holds the only epoch counter. It counts captured samples modulo
the epoch length ``L`` (register ``EPOCH_LEN``, at least 1024).
The counter counts down and reloads ``L`` at each epoch sample, so a new
``EPOCH_LEN`` takes effect at the next epoch sample.
The sample at which the count is 0 is the epoch sample. The first sample after
reset is the epoch sample of epoch 0, and the 32-bit epoch number increments at
each later epoch sample. ``tmark`` marks each epoch sample, with the edges
given in *Gouda-TRK interface*, Ports.

Each frame gets a tag, kept in a four-entry array in the sample domain and
indexed by frame number modulo 4. The tag holds whether the frame contains an
epoch sample, the epoch sample's offset in the frame (0 to 511) and the number
of the latest epoch at or before the frame's last sample. The scheduler reads
a frame's tag only after the synchronized write pointer has passed the frame's
last word, so the tag is stable when it crosses.

With an even ``L`` every epoch sample keeps the parity of its offset in the
frame. The parity can change only at ``SMP_RESET``, which drops the partial
word. ``EPOCH_INFO`` reports the offset of the latest epoch sample.

Frame schedule
--------------

A frame is 512 samples of each band, 64 words of each buffer. ``frame_sched``
starts a frame when the synchronized write pointer shows that all 64 words are
written. The write pointer passes a word three ``smp_clk`` edges after the edge
that takes its last sample at the pins, so a frame whose last sample arrives
just before ``smp_clk`` stops is processed when the clock runs again. All lanes
run in lockstep on the same frame and slot.

A frame has five slots, one per channel of each lane. A slot has fixed timing
in core cycles:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Phase
     - Activity
   * - 0 to 15
     - load
     - the lane reads the channel's 12 context words
   * - 16 to 271
     - burst
     - 256 cycles, two samples of each band a cycle, the whole frame
   * - 272 to 279
     - drain
     - the lane pipeline empties, the last window sums settle
   * - 280 to 291
     - store
     - the lane writes the 10 lane-owned context words back
   * - 292
     - next slot
     -

The last context word arrives in cycle 15, and cycle 16 neither loads nor
advances the NCOs, which first advance in cycle 17. The code and carrier NCOs
use that cycle to precompute the carries and the odd sample's
phase from the loaded state, so a schedule without it would break them.

A frame takes 1,460 core cycles against 1,536 between frames at nominal
clocks. The lane therefore correlates 2,560 samples of each band in 1,460
cycles, 1.753 samples a cycle, against the 5/3 that real time needs. The
margin of 76 cycles a frame absorbs a clock offset of up to 4.9%.

The scheduler counts processed frames (``FRAME_COUNT``) and the cycles in
which the lanes are in a slot (``BUSY_COUNT``). The figure
``lane_samples_per_cycle`` is ``2560 * FRAME_COUNT / BUSY_COUNT``.

When tracking is enabled, and after ``TRK_RESET``, the scheduler starts at the
first frame that begins at or after the synchronized write pointer, so a frame
is never processed from the middle. When a frame is due to start and three
or more complete frames are waiting, the writer is already filling the fourth
quarter of the buffer and would overwrite the oldest frame while it is read.
The scheduler then skips to the newest complete frame and adds the skipped
frames to ``OVERRUN_COUNT``.

The sample buses are two registered 32-bit words with a 2-bit pair index,
driven to every lane with a register stage at each lane. The scheduler reads
word ``w`` of the frame for burst cycles ``4w`` to ``4w+3``.

Lane
----

A lane holds one channel at a time. Its datapath has, for each band, a carrier
NCO, a code NCO with a P-code generator and a correlator with early, prompt and
late window sums for I and Q. ``window_close`` forms the W estimate and updates
the twelve integrators. ``lane_ctx`` holds the context SRAM of the five
channels, its swap engine and the arbiter of its control port.

The datapath clock is gated outside bursts and in a disabled channel's slot.
``lane_ctx`` and its control port run on the free-running core clock, so host
and loop-filter accesses never wait for more than one load or store phase
(16 cycles).

Channel stream
~~~~~~~~~~~~~~

The arithmetic below is defined per sample ``s`` of the channel's stream, in
pairs ``(2n, 2n+1)`` that the lane handles in one cycle. It is independent of
the pipeline.

Carrier NCO (each band). The phase ``P`` and rate ``R`` are 32-bit unsigned,
in cycles times 2^32. Sample ``s`` uses ``P(s)`` and ``P(s+1) = P(s) + R``
modulo 2^32. The quadrant ``q = (P[31:30] + P[29]) mod 4`` rounds the phase to
the nearest quarter cycle. Wipe-off multiplies the sample by exp(-j*pi*q/2):

.. list-table::
   :header-rows: 1

   * - ``q``
     - I out
     - Q out
   * - 0
     - I
     - Q
   * - 1
     - Q
     - -I
   * - 2
     - -I
     - -Q
   * - 3
     - -Q
     - I

Code NCO (each band). The code phase ``F`` is the 32-bit fraction of a chip,
the rate ``C`` is 31-bit unsigned in chips a sample times 2^32, so less than
half a chip a sample. ``F(s+1) = (F(s) + C) mod 2^32``, and the P-code
generator steps one chip when the addition carries. The generator's output at
sample ``s`` is the early chip ``e(s)``. The prompt chip is ``e(s-2)`` and the
late chip ``e(s-4)``, half a chip apart at four samples a chip. The last four
early chips of each band are kept in the context. A chip value of 0 stands for
+1 and 1 for -1.

P-code generator (each band), after *Navstar GPS Space Segment/Navigation User
Segment Interfaces* (IS-GPS-200), section 3.3.2.2. Four 12-stage shift
registers, stage 1 in bit 0 and stage 12 in bit 11. Each shift moves stage
``k`` to ``k+1`` and loads stage 1 with the exclusive or of the polynomial's
taps. The output of a register is stage 12.

.. list-table::
   :header-rows: 1

   * - Register
     - Feedback taps
     - Initial state
     - Last state
     - Cycle
   * - X1A
     - 6, 8, 11, 12
     - ``0x248``
     - ``0x124``
     - 4,092 chips
   * - X1B
     - 1, 2, 5, 8, 9, 10, 11, 12
     - ``0x554``
     - ``0x2AA``
     - 4,093 chips
   * - X2A
     - 1, 3, 4, 5, 7, 8, 9, 10, 11, 12
     - ``0x925``
     - ``0xC92``
     - 4,092 chips
   * - X2B
     - 2, 3, 4, 8, 9, 12
     - ``0x554``
     - ``0x2AA``
     - 4,093 chips

The initial states are the tabulated bit strings read with the leftmost digit
as stage 12, the register's first output chip. Only that reading gives the
first chips of IS-GPS-200 Table 3-Ia.

A register ends its cycle on the step taken from its last state, the state
reached 4,091 (X1A, X2A) or 4,092 (X1B, X2B) shifts after its initial state.
That step loads the initial state instead of shifting. The generator keeps a
count ``a`` of completed X1A cycles (0 to 3,749), a flag ``lag1`` that is 1 when
X1B has completed one cycle fewer than X1A, a count ``c`` of completed X2A
cycles (0 to 3,750), a flag ``lag2`` likewise for X2B, and a hold count ``h``
(0 to 36). On each step:

* X1B holds its last state, instead of starting cycle 3,750, once it completes
  3,749 cycles (``a - lag1 = 3749`` after the step). It stays held until the X1
  epoch ends.
* The X1 epoch ends on the step from X1A's last state with ``a = 3749``. X1A
  and X1B load their initial states, and ``a`` and ``lag1`` clear. An X1 epoch
  is 15,345,000 chips.
* X2A holds its last state once it completes 3,750 cycles, and X2B once it
  completes 3,749. While X2A is held, ``h`` counts the held steps. The X2 epoch
  ends on the step with ``c = 3750`` and ``h = 36``, after 37 held chips: X2A and
  X2B load their initial states and ``c``, ``lag2`` and ``h`` clear. An X2 epoch
  is 15,345,037 chips.

The output is ``X1A[11] ^ X1B[11] ^ X2A[11] ^ X2B[11]``. The X2 half of the
state is loaded by the host delayed by the satellite's PRN number of chips
(IS-GPS-200, section 3.3.2.2), so the generator needs no PRN delay line. The
week boundary resets of X1 and X2 are not made, and the host reloads the
channel at the start of each week.

Generator state, 80 bits: ``[11:0]`` X1A, ``[23:12]`` X1B, ``[35:24]`` X2A,
``[47:36]`` X2B, ``[59:48]`` ``a``, ``[60]`` ``lag1``, ``[72:61]`` ``c``,
``[73]`` ``lag2``, ``[79:74]`` ``h``.

Correlator (each band). For each sample the wiped-off I and Q (values -3, -1,
1, 3) are multiplied by the early, prompt and late chips. The six products are
added into six 9-bit signed window sums. Sum index ``k = 6*band + 2*tap + iq``
with band 0 for L1 and 1 for L2, tap 0 early, 1 prompt, 2 late, and iq 0 for I
and 1 for Q.

Window. The L2 window counter ``wc`` (0 to 19) counts steps of the L2
generator and wraps at 20. A window closes at the end of pair ``n`` when the
counter wrapped in pair ``n-1``, so windows follow prompt chips of L2. A wrap in a burst's last pair
leaves the close pending in the context, and the close then falls on the first
pair of the channel's next burst. At a close, the sums of pair ``n`` are included in the closing window and the sums
then restart from zero. L1 closes in the same cycle. The allowed L2 code rates
are 1,047,553,000 to 2^31-1 (0.2439 to 0.5 chips a sample). At these rates 20
chips take at most 82 samples, so a window holds at most 82 samples and a
window sum stays within 9 bits.

W estimate, in the close cycle, from the closing L1 prompt I sum ``S``:

* Sign mode (weight mode 0): ``w = +1`` if ``S >= 0``, else ``-1``. A sum of 0
  counts as positive in both modes.
* Soft mode (weight mode 1): ``m = |S|``, ``w`` has the sign of ``S`` and the
  magnitude 0 if ``m < T1``, 1 if ``m < T2``, 2 if ``m < T3``, else 3, with the
  thresholds of ``W_THRESH``.

Integrators. Each of the twelve integrators, 18-bit signed, becomes
``sat(I + w*S_k)``, saturating at -131,072 and +131,071. A result outside that
range, computed exactly, sets the
band's sticky overflow flag, which the next dump reports and clears. The L2
integrators feed the loops and the L1 ones are reported.

The close is the lane's critical path. The registered sums go to the compare
and, in parallel, to the 2x and 3x forms, so the weight only selects among
0, x, 2x and 3x, and its sign enters the integrator adder as inversion and
carry-in.

Epoch latch and dump. When the frame holds an epoch sample at offset ``o``,
the lane latches, at sample ``o``, both carrier phases, both code phases, and
both generators' X1A state and ``a``. That is the latch record. The integrators
dump at the first window close at or after sample ``o``: the dump record holds
the twelve integrators after that close and the overflow flags, and the
integrators and flags then clear. A dump that the frame does not reach is kept
pending in the context and happens in the channel's next slot. The lane holds
one latch record and queues two dump records for the loop filter.

A channel is due in an epoch when it is enabled and running (not held by
``ARM``) at the start of its slot in the frame that holds the epoch sample, or
armed to start at that epoch sample. A due channel with its dump pending that
is disabled at the start of its next slot still gives a dump record in that
slot, at the end of the load phase, marked disabled and not valid, with the
integrators as they stand. That slot clears the integrators, the flags and the pending bit and
stores the context, so the channel stays busy until then. The loop filter
completes the record but does not write the channel's word 11.

Start at an epoch. A channel with ``ARM`` set in ``CH_CTRL`` and the context's
started bit clear holds its loaded state until the frame that holds the epoch
sample of ``START_EPOCH``. It starts in that frame at the pair that holds the
epoch sample, and the loaded state is that of the pair's first sample: the
epoch sample for an even offset, the sample before it for an odd one. It then
sets the started bit, which the store phase writes back. An armed channel that
finds the frame's epoch number already past ``START_EPOCH`` (modulo 2^16, by
the sign of the difference), or equal to it in a frame without the epoch
sample, is not started, and ``ARM_MISSED`` is set in its ``CH_STATUS``. A channel without ``ARM`` runs from the first frame of its
enable.

Channel context
~~~~~~~~~~~~~~~

Channel ``c`` of a lane owns context words ``12c`` to ``12c+11`` of the 64x64
SRAM. Words 60 to 63 are spare. Words 0 to 9 are lane-owned and hold the
640-bit state vector below, word ``k`` in bits ``[64k+63:64k]``. Words 10 and 11
are control-owned.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - L1 carrier phase
   * - [63:32]
     - L2 carrier phase
   * - [95:64]
     - L1 code phase
   * - [127:96]
     - L2 code phase
   * - [207:128]
     - L1 generator state
   * - [287:208]
     - L2 generator state
   * - [395:288]
     - window sums, sum ``k`` in ``[288+9k+8:288+9k]``
   * - [611:396]
     - integrators, integrator ``k`` in ``[396+18k+17:396+18k]``
   * - [616:612]
     - L2 window counter ``wc``
   * - [617]
     - L1 overflow flag
   * - [618]
     - L2 overflow flag
   * - [619]
     - dump pending
   * - [625:620]
     - PRN, carried into the record
   * - [629:626]
     - L1 early chips of samples s-1 to s-4, s-1 in bit 626
   * - [633:630]
     - L2 early chips, likewise
   * - [634]
     - started
   * - [635]
     - close pending
   * - [639:636]
     - spare, written 0

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Written by
   * - 10
     - [31:0]
     - L1 carrier rate
     - host (aiding)
   * - 10
     - [62:32]
     - L1 code rate
     - host (aiding)
   * - 10
     - [63]
     - weight mode
     - host
   * - 11
     - [31:0]
     - L2 carrier rate
     - loop filter at each dump, host at any time
   * - 11
     - [62:32]
     - L2 code rate
     - loop filter at each dump, host at any time
   * - 11
     - [63]
     - spare
     -

The lane reads all twelve words at the load phase, so a new rate takes effect
at the channel's next slot. It writes words 0 to 9 back at the store phase of
every slot in which the channel ran. A host write to word 11 is taken at any
time, and while the channel runs its next dump overwrites it. The swap engine
has priority at the SRAM, and control-port accesses wait. Control-owned words
are written with the SRAM's bit mask, one 32-bit half at a time.

Loop filter
-----------

``loop_filter`` takes the records of the lanes in turn (round robin), one
record at a time, as streams of 32-bit words, and writes the page records. A
lane sends its latch record before its dump records. A latch record takes the
loop filter 8 core cycles and a dump record 44, a time set mostly by the
31-step division of the aiding. For each dump it computes the L2 discriminators
and the channel's new L2 rates, writes them to the lane's word 11 through the
control port, and completes the record. The update lands before the channel's next
slot, so rates from a dump in frame ``F`` are used from frame ``F+1``.

A record that finds its lane's buffer full is dropped, and ``RECORD_LOST`` is
set. In documented use (2 to 4 lanes, clocks within the 4.9% margin of Frame
schedule, BIST never overlapping a frame) this does not happen. The largest
burst, at the end of an epoch frame's last slot, is at most ``LANES`` latch and
``LANES`` dump records, 52 cycles of the loop filter for each lane. The next
frame's slot 0 adds one dump record per lane before slot 1, whose records come
at least one slot (292 cycles) later, so no lane holds more than two dump
records.

With ``IP``, ``QP``, ``IE``, ``QE``, ``IL``, ``QL`` the L2 integrators of the
dump:

* Carrier error ``ec = QP`` if ``IP >= 0``, else ``-QP`` saturated at
  +131,071 (18-bit).
* Code error ``ed = (|IE| + |QE|) - (|IL| + |QL|)`` (20-bit).
* Aiding ``ad = trunc((R1 - RIF1) * 60 / 77)``, where ``R1`` is the L1 carrier
  rate that the channel ran with in the slot of its dump and ``RIF1`` is
  ``L1_IF_RATE``, the difference taken as a 32-bit signed number and the
  quotient rounded toward zero.
* New L2 carrier rate ``RIF2 + ad + (ec << KC)`` modulo 2^32, with ``RIF2`` from
  ``L2_IF_RATE`` and ``KC`` from ``LOOP_GAIN``.
* New L2 code rate ``C1 + (ed << KD)``, where ``C1`` is the L1 code rate that
  the channel ran with in the slot of its dump, computed at full width and then
  clamped to 0 to 2^31-1.

Shifts are of the sign-extended 32-bit value, and bits shifted past bit 31 are
lost. The record's weight mode is also the one of the slot of the dump. These
are first-order loops on the L1-aided rates. The aiding carries the dynamics,
and the loops follow the ionospheric divergence.

The clamp does not keep the new L2 code rate within the allowed code rates
given under Window, so keep the L1 code rate and ``KD`` such that
``C1 + (ed << KD)`` stays within them, as well as every L2 code rate that you
write to word 11. Below them a window can hold more than 82 samples and its
sums can leave 9 bits, and at rate 0 the channel's windows never close, its
dump never comes and no page flips for any channel.

Pages
-----

``meas_pages`` holds two 256x32 page SRAMs. The loop filter writes the active
page, and the host reads the other, the ready page. A page has a 16-word header
and a 12-word record for each channel at word ``16 + 12*ch``, so it holds
``16 + 12*5*LANES`` words. An elaboration check fails if that exceeds 256.

The due set of an epoch is fixed as each lane passes the epoch sample. The page
flips when the frame that holds the epoch sample is done and every due
channel's dump record is written. The header is then written, the pages swap,
and ``irq`` rises. An epoch with no due channel flips with the header alone.
With ``EPOCH_LEN`` at least 1024, a pending dump always lands before the next
epoch's first latch.

Test and BIST
-------------

Scan replaces every flop, in six balanced chains from ``scan_in[i]`` to
``scan_out[i]``, ordered by clock tree with a lockup latch where a chain crosses
trees. No chain ends on a synchronizer's first stage.

``mbist`` runs March C- on all seven SRAMs through their BIST ports, all
memories in parallel, with solid data backgrounds. The sample buffers are
written through port A's BIST inputs and read through port B's, both on
``core_clk``. BIST is started from ``BIST_CTRL`` and refused while capture or
tracking is enabled or a frame is in progress. It keeps one quiet cycle before and after each change of a
``*_BIST_EN`` input, and reports done and pass for each memory.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Ports
     - Use
   * - ``u_smp_buf_l1``, ``u_smp_buf_l2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - A write on ``smp_clk``, B read on ``core_clk``, BIST on ``core_clk``
     - four frames of samples per band
   * - ``g_lane[i].u_lane/u_ctx/u_sram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``core_clk``
     - five channels' context
   * - ``u_pages/u_page0``, ``u_pages/u_page1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``core_clk``
     - measurement pages

Every SRAM output is registered by flops placed at its pins, with no logic
between, so read data is used two cycles after the read. ``*_DLY`` is tied to 1.

Floorplan
---------

The core is sized from the synthesized netlist after the flow removes
synthesis buffers and replaces every flop by its scan version: 765,302 um2 of
standard cells and 392,490 um2 for the six SRAMs at two lanes, 1,157,792 um2
in all. At the starting utilization of 53% the core needs 2,184,513 um2, a
square of 1,478.0 um, which is 391 rows of 3.78 um by 3,079 sites of 0.48 um.
The outline is held from that point. With the two-entry dump queue the start
utilization is 55.4% (run full-16), outside the floorplan check's two points,
and the check lists it as a miss.

The pad ring's inner edge lies 320 um inside the die edge: the 70 um seal-ring
offset, the 70 um bond pad and the 180 um pad cell. A further 56 to 58 um holds
the core ring and its connections to the supply pads. The core starts at
(376.32, 378.00) um, on the site and track grid, and the die is 2,233.98 um
square (4.99 mm2).

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
     - Signals
   * - west
     - 13
     - ``smp_clk`` and the eight sample bits, on the south half; VDD, VSS,
       VDDIO, VSSIO
   * - east
     - 11
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, ``tmark``,
       ``rst_n``; VDD, VSS, VDDIO, VSSIO
   * - north
     - 11
     - ``core_clk``, ``scan_out[5:0]``; VDD, VSS, VDDIO, VSSIO
   * - south
     - 14
     - ``scan_in[5:0]``, ``scan_en``, ``test_mode``; two VDD and VSS pairs,
       VDDIO, VSSIO

The keep-out for the next revision's temperature sensor is the northeast
square of the core, a fifth of the core width on a side (295.68 by 294.84 um
on the grid). It carries a hard placement blockage and a routing blockage on
Metal1 to Metal5 that starts 1 um inside its west and south edges, so that the
grid keeps the Metal1 rails at those edges. A 1 um strip along each of these
two edges is therefore open to routing.

Macros are placed R0 or MX only, so that their pin edge faces their logic:

* The two sample buffers sit at the southwest, the lower one MX and the upper
  one R0, with a 78.5 um channel between their pin edges for the capture,
  packing and read registers. The sample pads face them on the west side.
* The two page SRAMs sit the same way at the southeast, with an 81.6 um
  channel, below the east column.
* Each lane is a horizontal slab about 552 um tall and 1,163 um wide above the
  band of memories, and an inclusive placement region, so its L1 and L2
  correlators and window close stay together. A lane that lies wholly below
  the keep-out (lane 0 at two lanes) reaches 60 um further east, 1,223 um
  wide. Its context SRAM sits MX at the slab's southwest corner, pins facing
  north into the lane.
* The east column, about 315 um wide (255 um beside lane 0), holds the loop
  filter, SPI, registers and BIST below the keep-out, next to the SPI pads.

Macros keep a 10 um halo, made by cutting rows. Above each context SRAM's pin
edge a further 20 um band has no rows, so that its 340 pins escape into tracks
free of cell pins. New buffers from timing repair
and the clock tree join the region that they land in before each detailed
placement.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2, 10 um wide, fed from the five VDD
and five VSS core pads. Straps of 2.2 um at a 75.6 um pitch run on both top
metals, vertical on TopMetal1 and horizontal on TopMetal2, with via stacks to
the Metal1 rails. Metal5 straps, 2 um wide at a 25 um pitch, cross each SRAM's
Metal4 supply pins.

The widths are derived from a first power estimate and checked against the
current-density limits below. The estimate comes from the placed design at the
typical corner with a uniform 20% switching activity, ideal clocks and
placement parasitics, not from the workload: 93.6 mW in the core (cells and
SRAMs, pads left out). It is an estimate, and the workload's power after
routing replaces it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - core power at 1.25 times the estimate
     - 117 mW
   * - core current at 1.2 V
     - 97.5 mA
   * - current per core VDD pad (five pads)
     - 19.5 mA
   * - TopMetal1 limit at 60% of the LEF's 15 mA per um
     - 9 mA per um
   * - TopMetal1 width needed per pad feed
     - 2.2 um, against the 10 um ring
   * - vertical straps across the core (75.6 um pitch)
     - 19, 5.1 mA each if the current divided evenly
   * - capacity of one 2.2 um TopMetal1 strap at 60%
     - 19.8 mA
   * - current into one rail via stack (391 rows, 19 straps)
     - 0.013 mA, against 0.24 mA for one Via1 cut at 60%

The grid therefore has margin on current density at the ring, the straps and
the via stacks. Static IR drop (1.6% at the workload's power, which is 2% at
1.25 times it) and the density of every wire and via are checked from the
routed design's own analysis.

Clock tree
----------

Each functional clock has its own tree: ``core_clk`` from the north pad,
``smp_clk`` through its clock mux from the west pad, ``spi_sck`` through its
clock mux from the east pad. The trees are built after placement within the
kit's fanout limit of 8, with leaf clusters of at most 8 sinks and buffers at
most 100 um apart. Every clock net above the leaf buffers (a net that feeds a
buffer, clock gate or clock mux of the tree) is routed with a non-default rule
of double width and double spacing: 0.40 um wires 0.42 um apart on Metal2 to
Metal5, 0.32 um wires 0.36 um apart on Metal1. Leaf nets keep the default
rule. The SDC is then read again with the tree built, before setup and hold
repair at both corners.

Port budgets
------------

Every port delay of the chip is given at its pin and counts from the edge of
its clock at that clock's pin. The pads and trees then delay the capturing
edge, and the flow pads inputs for hold where a clock arrives later than its
data. The sample port takes 9 ns after the rising edge of ``smp_clk``. Its
clock pad, mux and tree delay the capture by about 2 ns, so the sample inputs
get hold buffers, and the 15 ns left of the 24.4 ns period pays for them.

The SPI delays are the host's. ``spi_mosi`` and ``spi_cs_n`` are valid 16 ns
after the falling edge of ``spi_sck`` at the chip's pins, and ``spi_miso``
must be valid 16 ns before the next rising edge. Counted from the registers'
mean arrival of the falling edge instead, the budget would leave 2.6 ns for the
data pad, 1.2 ns of setup uncertainty and the register's setup or recovery
time, because the input pad passes a falling edge in 1.44 ns and a rising one
in 0.21 ns at the slow corner. No layout meets that, and the host does not see
it.

.. list-table:: SPI input budget at the slow corner, counted at the pins
   :header-rows: 1

   * - Item
     - Time (ns)
   * - falling edge of ``spi_sck`` at the pin
     - 20.0
   * - host's output delay
     - 16.0
   * - data pad, worst edge
     - 1.5
   * - capturing rising edge at the pin
     - 40.0
   * - SCK pad (rising edge) and tree, at least
     - 0.2
   * - setup uncertainty
     - 1.2
   * - margin left for wiring and setup time
     - 1.5

The scan pins take 40% of the 40 ns shift period at the pins, against
``scan_clk`` on the core clock pad. The flow times ``scan_in`` and
``scan_en`` at the pins against ``core_clk`` with no delay, so that hold on
the first flop of each chain and on the scan enable tree is repaired.
