Gouda-TRK interface
===================

You control Gouda-TRK over SPI. The host loads each channel's context, writes
L1 aiding every millisecond, and reads one measurement page per epoch after
``irq``. Samples arrive on their own forwarded clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Pad side
     - Timing
   * - ``core_clk``
     - in
     - north
     - 122.76 MHz core clock, and the scan clock in mode ``shift``
   * - ``smp_clk``
     - in
     - west
     - 40.92 MHz sample clock, forwarded with the samples
   * - ``smp_l1_i[1:0]``, ``smp_l1_q[1:0]``, ``smp_l2_i[1:0]``, ``smp_l2_q[1:0]``
     - in
     - west
     - valid 9 ns after the rising edge of ``smp_clk``, held to the next edge
   * - ``spi_sck``
     - in
     - east
     - SPI clock, mode 0, up to 25 MHz
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - east
     - valid 16 ns after the falling edge of ``spi_sck``
   * - ``spi_miso``
     - out
     - east
     - valid 16 ns before the next rising edge of ``spi_sck``, driven at all times
   * - ``irq``
     - out
     - east
     - asynchronous, high while ``PAGE_READY`` is set
   * - ``tmark``
     - out
     - east
     - asynchronous, rises on the rising edge of ``smp_clk`` after the one
       that takes the epoch sample at the pins, and stays high for one period
   * - ``rst_n``
     - in
     - east
     - asynchronous, active low
   * - ``scan_in[5:0]``, ``scan_en``
     - in
     - south
     - mode ``shift``, 40% of the 40 ns shift period
   * - ``scan_out[5:0]``
     - out
     - north
     - mode ``shift``, 40% of the 40 ns shift period
   * - ``test_mode``
     - in
     - south
     - static, 0 in use

Samples
~~~~~~~

Each 2-bit sample value is sign and magnitude, bit 1 the sign (1 negative)
and bit 0 the magnitude (0 for 1, 1 for 3). One sample of each band is taken
on every rising edge of ``smp_clk`` while capture is enabled.

SPI
~~~

SPI is mode 0, most significant bit first. The host changes ``spi_mosi`` after
the falling edge of ``spi_sck`` and samples ``spi_miso`` on the rising edge. The
chip samples ``spi_mosi`` on the rising edge and changes ``spi_miso`` just
after it. A transfer starts with ``spi_cs_n`` falling and ends with it rising.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - command
     - 8
     - ``0x02`` write, ``0x0B`` read; any other value ends the transfer's effect
   * - address
     - 16
     - word address of the first word
   * - dummy (read only)
     - 16
     - ignored; ``spi_miso`` is 0
   * - data
     - 32 per word
     - words at consecutive addresses, wrapping from ``0xFFFF`` to ``0x0000``,
       until ``spi_cs_n`` rises

A write takes effect when the 32nd bit of a word is sampled. A word cut short by
``spi_cs_n`` is dropped. A read's first word is fetched when the first dummy bit
is sampled, one bit after the last address bit, and each next word when the
current one starts to shift out. The worst-case core-side latency of a fetch is
45 core cycles (367 ns): a 2-cycle synchronizer, a 16-cycle wait behind a
context load or store, one loop-filter access, and the SRAM's two-cycle read.
Of the 15 dummy bits that remain, the acknowledge needs two to cross the
two-flop synchronizer on ``spi_sck`` before the word starts. That leaves 13
bits, 520 ns at 25 MHz, for the fetch. A fetch that is not ready
when its word starts to shift out returns ``0xDEADDA7A`` and sets ``SPI_LATE``
in ``STATUS``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What stays
     - Next transfer accepted
   * - ``rst_n`` low
     - all three domains, every register to its reset value
     - nothing
     - SPI: the first transfer that starts after ``rst_n`` rises, if ``spi_cs_n``
       was high while ``rst_n`` was low; samples: after ``CAPTURE_EN`` is set
   * - ``SMP_RESET``
     - sample packer, capture enable in the sample domain
     - write pointer, epoch counter, frame tags, buffers
     - samples: when ``CAPTURE_EN`` is set again after ``SMP_RESET`` reads 0
   * - ``TRK_RESET``
     - scheduler, lanes' datapaths and swap engines, loop filter, pages, BIST,
       every ``CH_CTRL`` enable and arm bit
     - registers other than ``CH_CTRL``, SPI, sample domain, context SRAM
       contents
     - context and page accesses: when ``TRK_RESET_DONE`` reads 1
   * - ``spi_cs_n`` high
     - SPI bit counter and transfer state, asynchronously; the shift register
       needs no clear, because every field is taken only after all its bits
       have been shifted in
     - the handshake state and everything behind it
     - the next falling edge of ``spi_cs_n``

``SMP_RESET`` and ``TRK_RESET`` are request bits in ``CTRL``. ``SMP_RESET`` is
applied in the sample domain within three ``smp_clk`` cycles and reads 1 until
it has been applied. If ``smp_clk`` is stopped it stays pending. Requesting it
also clears ``CAPTURE_EN``, so set ``CAPTURE_EN`` again once ``SMP_RESET`` reads
0. It sets ``DISCONT`` when it is applied in the sample domain, because the
partial word is lost and the epoch counter keeps counting. If the dropped
partial word holds an epoch sample, that epoch then has no page, or a page
latched at a later sample, and ``DISCONT`` marks it.

``TRK_RESET`` is latched and applied at the next slot boundary, or at once when
no frame is in progress, which includes while capture is stopped and while BIST
runs. No context load or store is then in progress, so every context is whole.
It reads 1 until applied, and ``TRK_RESET_DONE`` is then set. Wait for
``TRK_RESET_DONE`` before a context or page access. An access made while the
reset is pending waits for it, which can take up to one slot, so a read can
then return ``0xDEADDA7A`` with ``SPI_LATE`` set. After it the
scheduler restarts at the next complete frame.

The SPI domain has no reset synchronizer, because ``spi_sck`` runs only during
a transfer. Keep ``spi_cs_n`` high and ``spi_sck`` idle while ``rst_n`` is low.

Address map
-----------

Addresses are word addresses of 32-bit words.

.. list-table::
   :header-rows: 1

   * - Address
     - Space
   * - ``0x0000`` to ``0x00FF``
     - control and status registers
   * - ``0x1000`` to ``0x10FF``
     - ready page, read only
   * - ``0x2000 + 32*ch + 2*word + half``
     - channel ``ch`` context word ``word`` (0 to 11), ``half`` 0 for bits
       [31:0] and 1 for bits [63:32]

Writes to read-only or unmapped addresses are ignored, and reads of unmapped
addresses return 0.

Registers
~~~~~~~~~

Bits that no field names read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x47540100 | LANES``
     - [31:16] ``0x4754``, [15:8] version 1, [7:0] ``LANES``
   * - ``0x01``
     - ``CTRL``
     - RW
     - 0
     - [0] ``CAPTURE_EN``, [1] ``TRK_EN``, [2] ``SMP_RESET`` (request), [3]
       ``TRK_RESET`` (request). Clear ``TRK_EN`` only between a page flip and
       the next epoch sample.
   * - ``0x02``
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``PAGE_READY``, [1] ``DISCONT``, [2] ``TRK_RESET_DONE``, [3]
       ``PAGE_OVERWRITTEN``, [4] ``CTX_REJECTED``, [5] ``SPI_LATE``, [6]
       ``RECORD_LOST``, [7] ``BIST_REFUSED``
   * - ``0x03``
     - ``EPOCH_LEN``
     - RW
     - 40920
     - [23:0] epoch length in samples. A write below 1024 stores 1024, and the
       register reads back what it stores. Writes are ignored while
       ``CAPTURE_EN`` is 1.
   * - ``0x04``
     - ``EPOCH_NOW``
     - RO
     - 0
     - number of the latest epoch in a frame that the scheduler has started
   * - ``0x05``
     - ``EPOCH_INFO``
     - RO
     - 0
     - [8:0] offset of that epoch's sample in its frame
   * - ``0x06``
     - ``L1_IF_RATE``
     - RW
     - 0
     - L1 carrier NCO rate at zero Doppler
   * - ``0x07``
     - ``L2_IF_RATE``
     - RW
     - 0
     - L2 carrier NCO rate at zero Doppler
   * - ``0x08``
     - ``LOOP_GAIN``
     - RW
     - 0
     - [4:0] ``KC``, [12:8] ``KD``
   * - ``0x09``
     - ``W_THRESH``
     - RW
     - ``0x00302010``
     - [7:0] ``T1``, [15:8] ``T2``, [23:16] ``T3``
   * - ``0x0A``
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames processed since tracking was enabled. A frame whose five slots
       all ran counts, even when ``TRK_RESET`` is applied at its end.
   * - ``0x0B``
     - ``BUSY_COUNT``
     - RO
     - 0
     - core cycles spent in slots since tracking was enabled
   * - ``0x0C``
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - frames skipped because the scheduler fell behind
   * - ``0x10``
     - ``BIST_CTRL``
     - RW
     - 0
     - [0] ``START`` (write 1), [1] ``BUSY`` (RO), [8+m] done of memory ``m``
       (RO), [16+m] pass of memory ``m`` (RO). A ``START`` written while
       ``BUSY`` is 1 starts nothing, and it sets ``BIST_REFUSED`` only when
       ``CAPTURE_EN`` or ``TRK_EN`` is 1.
   * - ``0x20 + ch``
     - ``CH_CTRL``
     - RW
     - 0
     - [0] ``ENABLE``, [1] ``ARM``, [31:16] ``START_EPOCH``
   * - ``0x40 + ch``
     - ``CH_STATUS``
     - RO
     - 1
     - [0] ``IDLE``, [1] ``ARM_MISSED`` (cleared by a write to ``CH_CTRL``)

BIST memory numbers ``m``: 0 and 1 the L1 and L2 sample buffers, 2 and 3 the
pages, 4 onwards the context SRAMs of lanes 0 onwards.

``PAGE_READY`` is set at each page flip and drives ``irq``. ``PAGE_OVERWRITTEN``
is set when the loop filter writes into the page that the current or latest
page-read transfer holds. ``CTX_REJECTED`` is set when a host write to a
lane-owned context word is dropped because the channel is not idle.
``RECORD_LOST`` is set when a record finds its lane's buffer full. A lane
holds one latch record and two dump records. In documented use (2 to 4 lanes,
clocks within the 4.9% margin of *Gouda-TRK specification*, Frame schedule,
and BIST never overlapping a frame) this does not happen.

The lane samples ``ENABLE`` and ``ARM`` at the start of the channel's slot.
A channel is idle (``IDLE``) when its ``ENABLE`` is 0, no slot that started
with it enabled is still to store its context, and it has no dump pending. A
channel disabled between its latch and its dump becomes idle after its next
slot, or after ``TRK_RESET``. The host may write lane-owned
words 0 to 9 only while the channel is idle.

Counters ``FRAME_COUNT`` and ``BUSY_COUNT`` clear when ``TRK_EN`` rises. They
give the figure ``lane_samples_per_cycle = 2560 * FRAME_COUNT / BUSY_COUNT``.

Pages
-----

The ready page is read at ``0x1000 + word``. A read transfer holds the page
that was ready when its first word was fetched for the whole transfer, even if the
pages flip meanwhile. Check the epoch number in the header, and
``PAGE_OVERWRITTEN`` after reading.

Header, words 0 to 15:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - epoch number
   * - 1
     - [7:0] page sequence number (0 for the first page after ``rst_n`` or
       ``TRK_RESET``), [15:8] records written, [23:16] records due
   * - 2
     - [8:0] offset of the epoch sample in its frame
   * - 3
     - [0] ``DISCONT`` at the flip, [31:16] ``OVERRUN_COUNT`` low bits
   * - 4
     - due channel mask, bit ``ch``
   * - 5 to 15
     - 0

Record of channel ``ch``, words ``16 + 12*ch`` onwards:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
   * - 0
     - [15:0] epoch number low bits, [21:16] PRN, [27] weight mode, [28] L1
       overflow, [29] L2 overflow, as the dump reports them, [30] disabled
       before dump, [31] valid
   * - 1
     - L1 carrier phase at the epoch sample
   * - 2
     - L2 carrier phase at the epoch sample
   * - 3
     - L1 code phase (early) at the epoch sample
   * - 4
     - L2 code phase (early) at the epoch sample
   * - 5
     - L1 generator: [11:0] X1A state, [27:16] ``a``
   * - 6
     - L2 generator: [11:0] X1A state, [27:16] ``a``
   * - 7
     - new L2 carrier rate
   * - 8
     - new L2 code rate
   * - 9
     - [31:16] L2 prompt I integrator bits [17:2], [15:0] L2 prompt Q bits [17:2]
   * - 10
     - [31:16] L1 prompt I integrator bits [17:2], [15:0] L1 prompt Q bits [17:2]
   * - 11
     - [31:16] ``ec`` bits [17:2], [15:0] ``ed`` bits [19:4]

Records of channels that are not due keep what an earlier epoch left. Use the
due mask.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host write and context store on a lane-owned word
     - the host write is dropped unless the channel is idle, and
       ``CTX_REJECTED`` is set
   * - host write and context load on word 10
     - the load wins the SRAM; the write lands after it and takes effect at the
       channel's next slot
   * - aiding write (word 10) and loop update (word 11)
     - different words; the order is free
   * - host and loop filter on one lane's control port in one cycle
     - the loop filter goes first, the host next
   * - two halves of word 10 around a load
     - the load may take one new half and one old; write the carrier rate half
       last if the pair matters
   * - page flip and host page read
     - the read keeps its page for the whole transfer; ``PAGE_OVERWRITTEN``
       reports that the page has started to be overwritten
   * - ``W_THRESH`` write and a window close
     - the new thresholds apply from the next window close
   * - ``LOOP_GAIN``, ``L1_IF_RATE`` or ``L2_IF_RATE`` write and a dump
     - write them between a page flip and the next epoch sample, when no dump
       is being computed. The loop filter reads the IF rates in two halves
       during each dump.
   * - context or page access while ``BUSY`` in ``BIST_CTRL`` is 1
     - not allowed, result undefined
   * - ``BIST_CTRL.START`` while ``CAPTURE_EN`` or ``TRK_EN`` is 1
     - refused, ``BIST_REFUSED`` set, nothing runs
   * - ``BIST_CTRL.START`` after both are cleared but before the frame in
       progress ends
     - refused, ``BIST_REFUSED`` set, nothing runs; write ``START`` again
       once the frame has ended, which takes at most one frame (1,460 core
       cycles)
   * - ``CAPTURE_EN`` or ``TRK_EN`` set while BIST runs
     - BIST completes first; capture and tracking start after ``BUSY`` falls
   * - ``TRK_RESET`` while BIST runs
     - BIST stops, its done bits stay 0
   * - SPI access in the first core cycle after ``TRK_RESET`` is done
     - served normally
   * - SPI access in the first cycle after ``rst_n`` rises
     - served normally if ``spi_cs_n`` was high during reset
   * - ``EPOCH_LEN`` write while ``CAPTURE_EN`` is 1
     - ignored
   * - channel enabled after its slot passed the epoch sample
     - joins at the next epoch
   * - channel disabled after the start of its latch's slot, before the start
       of the slot of its dump
     - still records, marked disabled. A dump in a slot that started with the
       channel enabled is an ordinary record.
