Gouda-TRK units
===============

This document fixes the ports between the units of ``trk_core``, so that each
unit can be built and tested on its own. Widths follow the *Gouda-TRK
specification*. All units below run on ``core_clk`` with the synchronized core
reset ``core_rst_n`` unless stated otherwise. ``trk_clear`` is a one-cycle
synchronous clear of the tracking engine, issued by ``frame_sched`` when it
applies ``TRK_RESET``.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Instance in ``trk_core``
     - Module
     - Clock
   * - ``u_core_rst``, ``u_smp_rst``
     - ``reset_sync``
     - core, smp
   * - ``u_smp_clk_mux``, ``u_spi_clk_mux``
     - ``clock_mux``
     - selects ``core_clk`` when ``test_mode`` is 1
   * - ``u_capture``
     - ``smp_capture``
     - smp
   * - ``u_smp_buf_l1``, ``u_smp_buf_l2``
     - ``sram_2p_256x32``
     - smp (A), core (B, BIST)
   * - ``u_sched``
     - ``frame_sched``
     - core
   * - ``g_lane[i].u_lane``
     - ``trk_lane``
     - core
   * - ``u_loop``
     - ``loop_filter``
     - core
   * - ``u_pages``
     - ``meas_pages`` (with ``u_page0``, ``u_page1`` of ``sram_1p_256x32``)
     - core
   * - ``u_spi``
     - ``spi_slave``
     - spi
   * - ``u_bridge``
     - ``spi_bridge``
     - core
   * - ``u_regs``
     - ``ctrl_regs``
     - core
   * - ``u_bist``
     - ``mbist``
     - core

Inside ``trk_lane``: ``u_carrier_l1``, ``u_carrier_l2`` (``carrier_nco``),
``u_code_l1``, ``u_code_l2`` (``code_nco``), ``u_pcode_l1``, ``u_pcode_l2``
(``pcode_gen``), ``u_corr_l1``, ``u_corr_l2`` (``correlator``), ``u_close``
(``window_close``), ``u_ctx`` (``lane_ctx``, holding ``u_sram`` of
``sram_1p_64x64``), ``u_gate`` (``clock_gate``, the datapath clock) and
``u_head_gate`` and ``u_tail_gate`` (``clock_gate``, the clocks of the dump
record queue's two entries).

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Cell
   * - ``sync_bit``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - two flops, reset to 0; parameter ``RESET_VALUE``
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``test_mode``, ``rst_n_out``
     - asynchronous assert, release after two flops; ``rst_n`` passes straight
       through when ``test_mode`` is 1
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
     - ``sg13g2_slgcp_1``
   * - ``clock_mux``
     - ``clk_func``, ``clk_test``, ``select_test``, ``clk_out``
     - ``sg13g2_mux2_2`` (or the kit's best clock mux)
   * - ``sram_1p_64x64``, ``sram_1p_256x32``
     - ``clk``, ``rst_n``, ``enable``, ``write``, ``addr``, ``wdata``,
       ``wmask``, ``rdata`` and the BIST set ``bist_en``, ``bist_enable``,
       ``bist_write``, ``bist_addr``, ``bist_wdata``, ``bist_wmask``
     - ``rdata`` is the macro's output registered once, so data is valid two
       cycles after the request; ``rst_n`` clears that register; a BIST
       read is ``bist_enable`` with ``bist_write`` low
   * - ``sram_2p_256x32``
     - ``wr_clk``, ``wr_enable``, ``wr_addr``, ``wr_data``; ``rd_clk``,
       ``rd_rst_n``, ``rd_enable``, ``rd_addr``, ``rd_data``; ``bist_clk``,
       ``bist_en``, ``bist_write``, ``bist_read``, ``bist_addr``,
       ``bist_wdata``
     - port A writes, port B reads; BIST writes through A's BIST inputs and
       reads through B's, both on ``bist_clk``; ``rd_data`` registered once
       on ``rd_clk``, cleared by ``rd_rst_n``

Sample side
-----------

``smp_capture`` (``smp_clk``, ``smp_rst_n``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``smp_l1_i``, ``smp_l1_q``, ``smp_l2_i``, ``smp_l2_q``
     - in
     - sample pins
   * - ``capture_en``
     - in
     - core-domain level, synchronized inside
   * - ``smp_reset_toggle``
     - in
     - core-domain toggle, synchronized inside; each change requests
       ``SMP_RESET``
   * - ``smp_reset_ack_toggle``
     - out
     - follows ``smp_reset_toggle`` once the reset is applied
   * - ``epoch_len[23:0]``
     - in
     - static while capture is enabled
   * - ``buf_write``, ``buf_addr[7:0]``, ``buf_l1_data[31:0]``,
       ``buf_l2_data[31:0]``
     - out
     - write port of both buffers
   * - ``wptr_gray[8:0]``
     - out
     - registered Gray write pointer, in words
   * - ``tags[4*42-1:0]``
     - out
     - tag ``t`` in ``[42t+41:42t]``: ``[31:0]`` epoch number, ``[40:32]``
       offset, ``[41]`` has epoch
   * - ``tmark``
     - out
     - registered

``frame_sched``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``wptr_gray[8:0]``, ``tags``
     - in
     - from the sample domain; the pointer is synchronized inside, bit by bit
   * - ``trk_en``, ``trk_reset_req``
     - in
     - from ``ctrl_regs``
   * - ``trk_clear``
     - out
     - one cycle, applies ``TRK_RESET`` at a slot boundary or while idle;
       ``trk_reset_req`` must fall in the cycle after it
   * - ``buf_read``, ``buf_addr[7:0]``, ``buf_l1_data``, ``buf_l2_data``
     - out, out, in, in
     - read port B of both buffers
   * - ``bus_l1_word[31:0]``, ``bus_l2_word[31:0]``, ``bus_pair[1:0]``,
       ``bus_valid``
     - out
     - registered sample buses; ``bus_valid`` high for the 256 burst cycles,
       ``bus_pair`` selects samples ``2*pair`` and ``2*pair+1`` of the word
   * - ``slot_start``, ``slot_channel[2:0]``
     - out
     - slot cycle 0 and the channel of the slot, the same in every lane
   * - ``store_start``
     - out
     - slot cycle 280
   * - ``frame_has_epoch``, ``frame_epoch_offset[8:0]``,
       ``frame_epoch_number[31:0]``
     - out
     - the current frame's tag, held for the whole frame
   * - ``frame_done``
     - out
     - one cycle after the last slot's store
   * - ``busy``
     - out
     - high in every slot cycle, for ``BUSY_COUNT``
   * - ``frame_count_inc``, ``overrun_inc[2:0]``
     - out
     - counter increments for ``ctrl_regs``

The bus registers are timed so that the word that ``bus_pair`` selects in a
lane's first register stage belongs to burst cycle ``k`` when ``bus_valid`` is
high there.

Lane
----

``trk_lane`` (parameter ``LANE`` for its index):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``test_mode``
     - in
     - clock gate test enable
   * - ``trk_clear``
     - in
     - synchronous clear; the datapath clock runs while it is high
   * - ``bus_*``, ``slot_*``, ``store_start``, ``frame_has_epoch``,
       ``frame_epoch_offset``, ``frame_epoch_number``
     - in
     - from ``frame_sched``
   * - ``ch_enable[4:0]``, ``ch_arm[4:0]``, ``ch_start_epoch[5*16-1:0]``
     - in
     - the lane's channels' ``CH_CTRL`` fields
   * - ``w_thresh[23:0]``
     - in
     - ``W_THRESH``
   * - ``ch_busy[4:0]``
     - out
     - channel has a slot that started enabled and has not stored yet, or a
       dump pending (its next slot stores it even while disabled)
   * - ``arm_missed[4:0]``
     - out
     - one-cycle pulse per channel
   * - ``record_lost``
     - out
     - one-cycle pulse
   * - ``host_req``, ``host_write``, ``host_addr[5:0]``, ``host_wdata[63:0]``,
       ``host_wmask[63:0]``, ``host_ack``, ``host_rdata[63:0]``
     - in, out
     - control port for the host; ``host_ack`` is one cycle, with
       ``host_rdata`` for a read
   * - ``loop_req``, ``loop_addr[5:0]``, ``loop_wdata[63:0]``,
       ``loop_wmask[63:0]``, ``loop_ack``
     - in, out
     - control port for the loop filter, writes only, served before the host
   * - ``res_valid``, ``res_word[31:0]``, ``res_last``, ``res_ready``
     - out, in
     - result stream
   * - ``bist_en``, ``bist_enable``, ``bist_write``, ``bist_addr[5:0]``,
       ``bist_wdata[63:0]``, ``bist_wmask[63:0]``, ``bist_rdata[63:0]``
     - in, out
     - the context SRAM's BIST set from ``mbist``; ``bist_rdata`` is the
       wrapper's ``rdata``, and ``trk_core`` ties ``bist_wmask`` to all ones

Result stream. A record is a burst of words with ``res_last`` on the last.
Word 0 is the header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Header field
   * - [31]
     - kind: 0 latch, 1 dump
   * - [30]
     - disabled before dump
   * - [29]
     - L2 overflow
   * - [28]
     - L1 overflow
   * - [27]
     - weight mode
   * - [26:24]
     - channel in the lane (0 to 4)
   * - [21:16]
     - PRN
   * - [15:0]
     - epoch number low bits

A latch record then has six words: the L1 and L2 carrier phases, the L1 and L2
code phases, and ``{4'b0, a, 4'b0, X1A}`` for L1 and for L2. A dump record then
has fourteen words: the L1 carrier rate, ``{1'b0, L1 code rate}``, and the
twelve integrators sign-extended to 32 bits, in sum order ``k`` = 0 to 11. The
lane holds one latch record and a queue of two dump records. It sends a held
latch record before the next dump record, and the second dump record moves up
in the cycle that the first one's last word is taken. A record that finds its
buffer full is dropped, and ``record_lost`` pulses.

Control and host side
---------------------

``spi_slave`` (``spi_sck``; ``spi_cs_n`` clears it asynchronously; handshake
flops on ``rst_n``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - in, in, out
     - pins
   * - ``req_toggle``, ``req_write``, ``req_first``, ``req_addr[15:0]``,
       ``req_wdata[31:0]``
     - out
     - held from the toggle until the next request
   * - ``ack_toggle``, ``ack_rdata[31:0]``
     - in
     - core-domain toggle and held read data, synchronized inside on
       ``spi_sck``
   * - ``late_toggle``
     - out
     - changes for each late read word and each write word dropped because
       the previous request is still waiting; ``spi_bridge`` synchronizes it
       and pulses ``spi_late``

``spi_bridge`` synchronizes ``req_toggle``, decodes the address and serves the
request from ``ctrl_regs``, ``meas_pages`` or a lane's host control port. It
drops host writes to lane-owned words of a channel whose ``ch_busy`` or
``ENABLE`` is set, and pulses ``ctx_rejected``. It holds context and page
accesses while ``trk_reset_req`` is set. The lanes' host ports share
``host_write``, ``host_addr``, ``host_wdata`` and ``host_wmask``, with one
``host_req`` bit, ``host_ack`` bit and ``host_rdata`` word per lane. A request,
here and on the loop ports, stays high up to its acknowledge cycle and falls in
the next one.

``ctrl_regs`` holds the registers of the interface document, with a simple
port ``reg_write``, ``reg_read``, ``reg_addr[7:0]``, ``reg_wdata``,
``reg_rdata`` from the bridge. It sends ``capture_en``, ``smp_reset_toggle``
(and takes ``smp_reset_ack_toggle`` back through ``sync_bit``), ``trk_en``,
``trk_reset_req``, ``epoch_len``, ``l1_if_rate``, ``l2_if_rate``,
``loop_gain``, ``w_thresh``, ``ch_enable``, ``ch_arm``, ``ch_start_epoch``,
``bist_start``; it takes ``trk_clear``, counter increments, ``frame_*``,
``ch_busy``, ``arm_missed``, the status pulses (``page_flip``,
``page_overwritten``, ``ctx_rejected``, ``spi_late`` from the SPI side through
the handshake, ``record_lost``) and the BIST results. ``irq`` is its registered
``PAGE_READY``. ``reg_rdata`` is valid in the cycle after ``reg_read``.
``loop_gain[9:0]`` is ``{KD, KC}``. It also sends ``discont`` (the ``DISCONT``
bit) and ``overrun_count_low[15:0]`` for the page header, and takes the frame
tag while ``busy`` is high.

``loop_filter`` takes the result streams of all lanes round robin, ``trk_clear``,
``frame_done`` and ``frame_*``, the IF rates and gains. It takes a lane's whole
record before it turns to the next lane. It drives each lane's
loop port, and the page write port ``page_write``, ``page_addr[7:0]``,
``page_wdata[31:0]``, ``page_write_ready`` of ``meas_pages``. When the epoch's
page is complete it writes the header and pulses ``page_flip``. It also takes
``discont`` and ``overrun_count_low`` for the header, takes the frame tag as
it stands in the cycle before ``frame_done``, and starts a record or a header
only while ``page_write_ready`` is high.

``meas_pages`` swaps the pages on ``page_flip``, takes host reads
(``read_req``, ``read_first``, ``read_addr[7:0]``, ``read_ack``,
``read_data``), holds the ready page from each ``read_first`` to the next, and
pulses ``page_overwritten`` when a write lands in the held page.
``read_ack`` comes three cycles after ``read_req``, later by one cycle for each
write to the same page in the way. ``page_write_ready`` is low while the active
page's ``bist_en`` is set.
Its BIST set has one field per page, page 1 in the upper half:
``bist_en[1:0]``, ``bist_enable[1:0]``, ``bist_write[1:0]``,
``bist_addr[15:0]``, ``bist_wdata[63:0]``, ``bist_wmask[63:0]`` and
``bist_rdata[63:0]``, the pages' wrapper ``rdata``. ``trk_core`` drives both
halves from ``mbist`` and ties the masks to all ones.

``mbist`` runs every memory from ``bist_start``, a one-cycle pulse that
``ctrl_regs`` sends only while capture and tracking are disabled, and stops on
``trk_clear``. Its results are ``bist_busy``, ``bist_done[LANES+3:0]`` and
``bist_pass[LANES+3:0]``, memory numbers as in the interface document.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``buf_bist_en``, ``buf_bist_write``, ``buf_bist_read``,
       ``buf_bist_addr[7:0]``, ``buf_bist_wdata[31:0]``
     - out
     - BIST set of both sample buffers
   * - ``buf_l1_rdata[31:0]``, ``buf_l2_rdata[31:0]``
     - in
     - the buffers' ``rd_data``
   * - ``page_bist_en``, ``page_bist_enable``, ``page_bist_write``,
       ``page_bist_addr[7:0]``, ``page_bist_wdata[31:0]``
     - out
     - to the BIST set of ``meas_pages``
   * - ``page_bist_rdata[63:0]``
     - in
     - from ``meas_pages``
   * - ``ctx_bist_en``, ``ctx_bist_enable``, ``ctx_bist_write``,
       ``ctx_bist_addr[5:0]``, ``ctx_bist_wdata[63:0]``
     - out
     - to the BIST set of every lane
   * - ``ctx_bist_rdata[64*LANES-1:0]``
     - in
     - lane ``i`` in ``[64i+63:64i]``
