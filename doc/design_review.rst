Design review
=============

The plan was reviewed before design work against the requirements and the
plan alone, by working concrete cases through it. A second reading
of the plan and the requirements added R12 to R15. R16 to R19 are faults of
the built design, each with the change that the design and the specification
took. Each row gives the failing case, its severity, the fix that the
specification makes, and the bench run or timing run that shows the fix. No
finding eased a requirement.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``tmark`` came from a sample-domain count and the lanes latched on a
       core-domain frame count. The Gray pointer wraps every 4,096 samples, so
       with capture started 250 us before tracking every latch lands 250 us
       after its ``tmark``.
     - high
     - The sample domain holds the only epoch counter and tags each frame with
       the epoch sample's offset. The scheduler reads the tag with the frame.
     - bench run ``+scenario=late_tracking``
   * - R2
     - ``SMP_RESET`` cleared the Gray write pointer. Six bits change at once, so
       the core can read a pointer that shows more words than the buffer holds,
       and nothing restores the read side.
     - high
     - ``SMP_RESET`` resets only the packer and the capture enable. Pointer and
       epoch counter keep counting, and ``DISCONT`` reports the lost samples.
     - bench run ``+test=smp_reset``
   * - R3
     - A reset synchronizer on ``spi_sck`` released on the second clock edge,
       inside the first command, so the first write after power-up landed two
       bits late.
     - high
     - No synchronizer on ``spi_sck``. ``spi_cs_n`` high clears the shift
       register and bit counter asynchronously, and ``rst_n`` resets the
       handshake under a listed crossing.
     - bench run ``+test=spi_reset``
   * - R4
     - ``TRK_RESET`` in the middle of a swap left a context half written, kept
       the enables, and let a lane restart mid-burst over a context.
     - high
     - ``TRK_RESET`` applies at a slot boundary with no context load or store
       in progress, clears the scheduler and every channel enable.
     - bench run ``+test=trk_reset``
   * - R5
     - With the lane clock gated for skipped slots, a control write waited about
       7 us, longer than one SPI word, so the next aiding word was lost.
     - high
     - The context engine and its control port run on the free-running clock.
       Only the datapath is gated.
     - bench run ``+test=control_port``
   * - R6
     - At four lanes, 20 records of 16 words needed 320 words of a 256-word
       page.
     - high
     - A record has 12 words and the header 16. Elaboration fails when the page
       cannot hold them.
     - elaboration at ``LANES`` = 2, 3 and 4 in CI (``make lint``), and ``+scenario=workload`` reading a whole page
   * - R7
     - The page flip waited for every enabled channel. A channel enabled after
       its slot passed the epoch sample never recorded, and the epoch was lost
       without an error.
     - medium
     - The due set is fixed at the epoch sample. Later channels join at the
       next epoch, and a channel disabled after its latch records, marked.
     - bench run ``+scenario=enable_disable``
   * - R8
     - ``spi_mosi`` constrained from the rising edge showed 22.8 ns of budget
       where the real budget is 4 ns plus the clock insertion delay.
     - medium
     - ``spi_mosi`` and ``spi_cs_n`` are constrained from the falling edge, and
       their capture flops sit beside the east pads.
     - sign-off timing in mode ``func``, and the early run in CI
   * - R9
     - A context read with eight dummy bits had 240 ns on the core side, and a
       swap plus one queued write took 244 ns.
     - medium
     - Reads have 16 dummy bits. The first word is fetched at the first dummy
       bit, which leaves 520 ns, after the acknowledge's synchronizer on
       ``spi_sck``, against a worst-case fetch of 367 ns.
       A late fetch returns a marker and sets ``SPI_LATE``.
     - bench run ``+test=control_port``
   * - R10
     - With 3-bit weights an 18-bit integrator wrapped after about 171 windows
       of a saturated L1 prompt.
     - medium
     - Integrators saturate and set a sticky overflow flag that the record
       reports.
     - bench run ``+scenario=saturation``
   * - R11
     - The window close as first drawn (compare, decode, select, negate, add)
       took 7.9 ns of 7.9 ns at the slow corner.
     - medium
     - 2x and 3x are formed beside the compare, the weight only selects, and
       its sign enters the adder's carry-in.
     - placed timing at the slow corner, window-close paths reported in runs
   * - R12
     - A channel enabled while capture runs started at whatever frame came
       next. One frame late puts the code 128 chips off, and the channel never
       locks.
     - high
     - ``CH_CTRL`` has ``ARM`` and ``START_EPOCH``. An armed channel holds its
       loaded state until that epoch's sample. ``EPOCH_NOW`` is readable.
     - bench run ``+scenario=arming``
   * - R13
     - The old state of a disabled channel was written back about 3 us after
       its swap-in, over a new state that the host had just loaded.
     - high
     - Each channel is stored at the end of its own slot. ``IDLE`` shows when a
       disabled channel has been stored, and lane-owned writes are accepted only
       then.
     - bench run ``+scenario=reload +test=ctx_race``
   * - R14
     - ``TRK_RESET`` waited for a slot boundary that never came while no frames
       arrived, and was lost or applied late.
     - medium
     - An idle scheduler counts as a slot boundary. The request is latched
       until applied, and ``TRK_RESET_DONE`` shows completion.
     - bench run ``+test=trk_reset``
   * - R15
     - A page flip during a slow host read mixed two epochs in one measurement
       set.
     - medium
     - A read transfer holds its page. The header carries the epoch number,
       and ``PAGE_OVERWRITTEN`` reports an overwrite of the held page.
     - bench run ``+scenario=epoch_minimum +test=page_hold``
   * - R16
     - ``BIST_CTRL.START`` is accepted once ``CAPTURE_EN`` and ``TRK_EN`` are
       cleared, while the scheduler is still finishing its frame. The march then
       overwrites the context loads of the remaining slots and drops their
       stores, and the loop filter later flips a page built from that data.
       While the march holds the active page, the loop filter also stalls, so
       a lane can drop a record and set ``RECORD_LOST``.
     - medium
     - ``START`` is also refused while the scheduler runs a frame, with
       ``BIST_REFUSED`` set, so a march never overlaps a frame.
     - bench run ``+test=bist_frame``, listed after ``+scenario=saturation``
   * - R17
     - At four lanes, or at two with the sample clock 4.5% fast, the loop
       filter was still taking the latch and dump records from the end of an
       epoch frame's last slot when a lane's pending dump of the next frame's
       slot 0 came. The lane's one dump buffer was full, so that record was
       dropped, the epoch's due count was never reached and the page never
       flipped again.
     - high
     - Each lane queues two dump records, so the records at a frame boundary
       fit (*Gouda-TRK specification*, Loop filter).
     - bench runs ``+test=record_burst`` and ``+test=record_burst_disable`` at
       four lanes, and ``+test=record_fast`` at two lanes with the sample
       clock 4.5% fast, in ``make bench-records``
   * - R18
     - ``TRK_RESET`` applied at the end of a frame's last slot kept
       ``FRAME_COUNT`` from counting that frame, while ``BUSY_COUNT`` counted
       its cycles, so ``lane_samples_per_cycle`` read low.
     - low
     - A frame whose five slots all ran is counted, with or without a reset
       at its end.
     - bench run ``+test=frame_count_reset``
   * - R19
     - With ``IP`` below 0 and ``QP`` at -131,072, ``-QP`` wrapped to
       -131,072 in 18 bits, so the carrier correction had its largest
       magnitude with the wrong sign.
     - low
     - ``-QP`` saturates at +131,071.
     - bench run ``+test=carrier_saturation``
