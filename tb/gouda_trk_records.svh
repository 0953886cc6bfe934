// Record queue, frame count and carrier error runs

// Random numbers of the bench's own, so that every simulator and netlist loads the same contexts
logic [31:0] record_seed = 32'h9E37_79B9;

function automatic logic [31:0] record_random();
  record_seed ^= record_seed << 13;
  record_seed ^= record_seed >> 17;
  record_seed ^= record_seed << 5;
  return record_seed;
endfunction

// ---------------------------------------------------------------------------
// Every channel dumping at the end of an epoch frame
// ---------------------------------------------------------------------------

// Each epoch sample lies 24 samples earlier in its frame than the one before. Epoch 2 lies in frame 7
// at offset 464, so every lane latches at pair 232 in each slot of that frame. Its slot-4 channels
// close a window and dump at pairs 250 to 255, and its slot-0 channels close only at pairs 256 to 258,
// which leaves their dumps pending into the first pairs of frame 8. Tracking starts with frame 2.
localparam int          BURST_EPOCH_LEN    = 2024;
localparam logic [31:0] BURST_LOOP_GAIN    = 32'h0000_0001;
localparam int          BURST_PAGES        = 32;
localparam int          BURST_FIRST_FRAME  = 2;
localparam int          BURST_TARGET_EPOCH = 2;
localparam int          BURST_TARGET_FRAME = BURST_EPOCH_LEN * BURST_TARGET_EPOCH / FRAME_SAMPLES;
localparam logic [30:0] CODE_RATE_QUARTER  = 31'h4000_0000;
localparam int          CODE_DOPPLER_MAX   = 3500;

// Place a channel's L2 window closes on a pair of its stream. At a code rate of exactly 2^30, code
// phase q * 2^30 + r (r below 2^30) and window counter wc close windows at the end of stream pairs
// 40m - 2wc - (q >= 2). Keeping r in the middle of its range stops the small rate changes of the
// first loop updates from moving a close within the first frames.
function automatic context_t window_place(context_t ctx, longint stream_pair);
  int          parity = int'(stream_pair % 2);
  int          count = int'((80 - stream_pair % 40 - longint'(parity)) % 40) / 2;
  logic [1:0]  quarter = 2'(2 * parity) | 2'(record_random() & 32'h1);
  logic [31:0] phase = {quarter, 30'(32'h1000_0000 + record_random() % 32'h2000_0000)};
  ctx = gouda_ref::ctx_put(ctx, CTX_WINDOW_COUNT, 5, 80'(count));
  return gouda_ref::ctx_put(ctx, CTX_L2_CODE, 32, 80'(phase));
endfunction

// Random phases, window counters and L1 code rates near four samples a chip, L2 code rate 2^30
function automatic context_t burst_ctx(int ch);
  context_t ctx = gouda_ref::ctx_default(ch);
  longint   target_pair = longint'(BURST_TARGET_FRAME - BURST_FIRST_FRAME) * (FRAME_SAMPLES / 2);
  logic [30:0] doppler = 31'(record_random() % (2 * CODE_DOPPLER_MAX + 1));
  ctx = gouda_ref::ctx_put(ctx, CTX_L1_PHASE, 32, 80'(record_random()));
  ctx = gouda_ref::ctx_put(ctx, CTX_L2_PHASE, 32, 80'(record_random()));
  ctx = gouda_ref::ctx_put(ctx, CTX_L1_CODE, 32, 80'(record_random()));
  ctx = gouda_ref::ctx_put(ctx, CTX_L2_CODE, 32, 80'(record_random()));
  ctx = gouda_ref::ctx_put(ctx, CTX_WINDOW_COUNT, 5, 80'(record_random() % 20));
  ctx = gouda_ref::ctx_put(ctx, CTX_L1_CODE_RATE, 31, 80'(CODE_RATE_QUARTER - 31'(CODE_DOPPLER_MAX) + doppler));
  ctx = gouda_ref::ctx_put(ctx, CTX_L2_CODE_RATE, 31, 80'(CODE_RATE_QUARTER));
  if (ch % 5 == 4)
    ctx = window_place(ctx, target_pair + 250 + longint'(record_random() % 6));
  if (ch % 5 == 0)
    ctx = window_place(ctx, target_pair + 256 + longint'(record_random() % 3));
  return ctx;
endfunction

// Word 0 of a record: epoch, PRN, weight mode, and valid or disabled
task automatic record_word0_check(logic [31:0] word, int ch, logic [31:0] epoch, bit disabled, string when);
  string problems = "";
  if (word[15:0] !== epoch[15:0])
    problems = {problems, $sformatf(" epoch %0d;", word[15:0])};
  if (word[21:16] !== 6'(gouda_ref::ctx_get(base_ctx[ch], CTX_PRN, 6)))
    problems = {problems, $sformatf(" PRN %0d;", word[21:16])};
  if (word[27] !== base_ctx[ch][CTX_WEIGHT_MODE])
    problems = {problems, " weight mode;"};
  if (word[30] !== disabled || word[31] !== !disabled)
    problems = {problems, $sformatf(" disabled %0d and valid %0d, expected %0d and %0d;", word[30], word[31], disabled, !disabled)};
  if (problems.len() > 0)
    fail($sformatf("%s, channel %0d record word 0 %08h:%s", when, ch, word, problems));
endtask

// Disable the slot-0 channels after their latch, then enable them again once their disabled dumps are done
task automatic slot0_disable(longint frame);
  realtime planned = slot_time(frame, 1) - write_land_ns();
  if ($realtime > planned) begin
    fail($sformatf("the host reached the disable writes %0.0f ns after slot 1 of frame %0d", $realtime - planned, frame));
    return;
  end
  wait_until(planned);
  note($sformatf("disable the slot-0 channels in slot 1 of frame %0d, after their latch", frame));
  for (int lane = 0; lane < lanes; lane++)
    reg_write(REG_CH_CTRL + 16'(5 * lane), 32'h0);
  if ($realtime > slot_time(frame + 1, 0))
    fail("the disable writes ran into the next frame");

  wait_until(slot_time(frame + 1, 1) - write_land_ns());
  note($sformatf("enable them again in slot 1 of frame %0d, after their disabled dumps", frame + 1));
  for (int lane = 0; lane < lanes; lane++)
    reg_write(REG_CH_CTRL + 16'(5 * lane), CH_ENABLE);
endtask

task automatic test_record_burst(int lanes_needed, bit disable_slot0, real fast_percent);
  logic [31:0] all_mask;
  logic [31:0] words[];
  logic [31:0] status;
  header_t     header;
  string       when;
  int          pages;
  int          seed;
  int          epoch;
  int          ch;
  bit          disabled;

  if (lanes != lanes_needed) begin
    fail($sformatf("this run needs LANES = %0d, the chip has %0d", lanes_needed, lanes));
    return;
  end
  pages = BURST_PAGES;
  void'($value$plusargs("pages=%d", pages));
  void'($value$plusargs("smp_fast_pct=%f", fast_percent));
  if ($value$plusargs("seed=%d", seed))
    record_seed = 32'(seed) | 32'h1;
  all_mask = (32'(1) << channels) - 1;
  last_sequence = -1;

  // Set the sample clock first, since a fast one shortens the gap between frames
  smp_clock_ns = SMP_PERIOD_NS / (1.0 + fast_percent / 100.0);
  note($sformatf("%0d channels, EPOCH_LEN %0d, LOOP_GAIN %08h, smp_clk %0.3f ns (%0.1f%% fast), %0d pages",
                 channels, BURST_EPOCH_LEN, BURST_LOOP_GAIN, smp_clock_ns, fast_percent, pages));
  if (disable_slot0)
    note($sformatf("the slot-0 channels are disabled after their latch in epoch %0d", BURST_TARGET_EPOCH));

  // Load and enable every channel while tracking is off
  configure(BURST_EPOCH_LEN, BURST_LOOP_GAIN);
  for (int k = 0; k < channels; k++) begin
    base_ctx[k] = burst_ctx(k);
    ctx_load(k, base_ctx[k]);
  end
  enable_channels(all_mask, CH_ENABLE);
  capture_start(32'h0);
  wait_aligned();

  // Set TRK_EN in the middle of the frame before the first one to run
  wait_until(sample_time(longint'(FRAME_SAMPLES) * (BURST_FIRST_FRAME - 1) + FRAME_SAMPLES / 2) - write_land_ns());
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);
  note($sformatf("tracking from frame %0d, with epoch %0d in frame %0d at offset %0d", BURST_FIRST_FRAME,
                 BURST_TARGET_EPOCH, BURST_TARGET_FRAME, (BURST_EPOCH_LEN * BURST_TARGET_EPOCH) % FRAME_SAMPLES));

  for (int page = 0; page < pages && errors == 0; page++) begin
    epoch = page + 1;
    when = $sformatf("epoch %0d", epoch);
    if (disable_slot0 && epoch == BURST_TARGET_EPOCH)
      slot0_disable(BURST_TARGET_FRAME);

    // Take the page and its header, as the host does after each flip
    wait_irq(150.0, $sformatf("the page of epoch %0d", epoch));
    if (errors > 0)
      break;
    page_take(5, words, header);
    header_sequence_check(header, when);
    if (header.epoch != 32'(epoch))
      fail($sformatf("page %0d is of epoch %0d, expected %0d", page, header.epoch, epoch));
    if (header.offset != (BURST_EPOCH_LEN * epoch) % FRAME_SAMPLES)
      fail($sformatf("%s: offset %0d, expected %0d", when, header.offset, (BURST_EPOCH_LEN * epoch) % FRAME_SAMPLES));
    if (header.overruns != 0)
      fail($sformatf("%s: OVERRUN_COUNT low bits are %0d", when, header.overruns));
    header_check(header, all_mask, when);
    reg_read(REG_STATUS, status);
    if (status[ST_RECORD_LOST])
      fail($sformatf("%s: RECORD_LOST is set, STATUS %08h", when, status));

    // Read word 0 of one record a lane: the slot-0 channels in epoch 2, others in turn
    for (int k = 0; k < lanes; k++) begin
      ch = epoch == BURST_TARGET_EPOCH ? 5 * k : (page * lanes + k) % channels;
      disabled = disable_slot0 && epoch == BURST_TARGET_EPOCH;
      spi_read(record_address(ch, 0), 1, words);
      record_word0_check(words[0], ch, header.epoch, disabled, when);
    end
    note($sformatf("page %0d: epoch %0d, offset %0d, %0d of %0d records, due %08h, STATUS %08h", header.sequence_number,
                   header.epoch, header.offset, header.written, header.due, header.due_mask, status));
  end
endtask

// ---------------------------------------------------------------------------
// FRAME_COUNT across a TRK_RESET applied at the end of a frame
// ---------------------------------------------------------------------------

// The reset lands in the burst of the last slot, so it is applied at the slot's end, after the whole
// frame and its stores have run. That frame must count in FRAME_COUNT as it does in BUSY_COUNT.
localparam int COUNT_RESET_SLOT  = 4;
localparam int COUNT_RESET_CYCLE = 120;

task automatic test_frame_count_reset();
  logic [31:0] value;
  logic [31:0] busy;
  logic [31:0] frames;
  longint      frame;
  int          cycle;

  note("track channel 0 with no epoch in the run");
  configure(24'hFF_FFFF, 32'h0000_0000);
  capture_start(32'h0);
  wait_aligned();
  load_channels(32'h0000_0001);
  enable_channels(32'h0000_0001, CH_ENABLE);
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);
  wait_frames(3.0);
  calibrate_slots();

  // Land TRK_RESET in the burst of slot 4, and see from BUSY_COUNT that the frame still runs
  status_clear(32'(1) << ST_TRK_RESET_DONE);
  frame = next_frame_for(COUNT_RESET_SLOT, real'(COUNT_RESET_CYCLE) * core_period_ns, write_land_ns());
  note($sformatf("TRK_RESET at cycle %0d of slot %0d", COUNT_RESET_CYCLE, COUNT_RESET_SLOT));
  wait_until(slot_time(frame, COUNT_RESET_SLOT) + real'(COUNT_RESET_CYCLE) * core_period_ns - write_land_ns());
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN | CTRL_TRK_RESET);
  reg_read(REG_BUSY_COUNT, busy);
  cycle = int'(busy % FRAME_CYCLES);
  note($sformatf("BUSY_COUNT %0d just after the request, cycle %0d of the frame", busy, cycle));
  if (cycle < COUNT_RESET_SLOT * SLOT_CYCLES + COUNT_RESET_CYCLE)
    fail($sformatf("BUSY_COUNT shows cycle %0d of a frame after the request, which was to land in slot %0d at cycle %0d",
                   cycle, COUNT_RESET_SLOT, COUNT_RESET_CYCLE));
  reg_wait(REG_STATUS, 32'(1) << ST_TRK_RESET_DONE, 32'(1) << ST_TRK_RESET_DONE, 5000.0, "TRK_RESET_DONE", value);
  reg_expect(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN, 32'hF, "CTRL after TRK_RESET");

  // Track again for a few frames, then stop capture and let the last frame drain
  note("enable channel 0 again and track three frames");
  reg_write(REG_CH_CTRL, CH_ENABLE);
  wait_frames(3.0);
  capture_stop(CTRL_TRK_EN);
  wait_frames(3.0);
  counters_check("after TRK_RESET at the end of a frame", frames, busy);
  if (frames < 6)
    fail($sformatf("FRAME_COUNT is %0d, expected at least 6 frames", frames));
endtask

// ---------------------------------------------------------------------------
// Carrier error with the L2 prompt Q integrator at its negative limit
// ---------------------------------------------------------------------------

// Both channels start at epoch 2 by ARM, at the pair of its sample. The L2 code phase carries at the
// first sample with the window counter at 19, so the window closes at the end of the next pair and the
// dump follows the latch at once. The loaded sums outweigh the four samples added before the close:
// the L1 prompt I sum gives a positive weight, the L2 prompt Q sum drives QP to -131,072, and the
// L2 prompt I sum and integrator give IP below 0 on channel 0 and above 0 on channel 5. Epochs are
// 100 us apart, so that the reads of both records end before the next page flips.
localparam int          SATURATION_EPOCH_LEN = 4100;
localparam int          SATURATION_START     = 2;
localparam logic [31:0] SATURATION_MASK      = 32'h0000_0021;
localparam int          INTEGRATOR_MIN       = -131072;
localparam int          INTEGRATOR_MAX       = 131071;

function automatic context_t saturation_ctx(int ch, bit prompt_negative);
  context_t ctx = gouda_ref::ctx_default(ch);
  ctx = gouda_ref::ctx_put(ctx, CTX_SUMS + 9 * 2, 9, 80'(9'(200)));
  ctx = gouda_ref::ctx_put(ctx, CTX_SUMS + 9 * 8, 9, 80'(9'(prompt_negative ? -200 : 200)));
  ctx = gouda_ref::ctx_put(ctx, CTX_SUMS + 9 * 9, 9, 80'(9'(-200)));
  ctx = gouda_ref::ctx_put(ctx, CTX_INTEGRATORS + 18 * 8, 18, 80'(18'(prompt_negative ? INTEGRATOR_MIN : 0)));
  ctx = gouda_ref::ctx_put(ctx, CTX_INTEGRATORS + 18 * 9, 18, 80'(18'(INTEGRATOR_MIN)));
  ctx = gouda_ref::ctx_put(ctx, CTX_WINDOW_COUNT, 5, 80'(19));
  ctx = gouda_ref::ctx_put(ctx, CTX_L2_CODE, 32, 80'(32'hE000_0000));
  ctx = gouda_ref::ctx_put(ctx, CTX_L2_CODE_RATE, 31, 80'(CODE_RATE_QUARTER));
  return ctx;
endfunction

// Aiding ad = trunc((R1 - RIF1) * 60 / 77), the difference taken as a signed 32-bit number
function automatic logic [31:0] aiding_of(logic [31:0] l1_rate);
  longint difference = longint'(signed'(l1_rate - BENCH_L1_IF));
  return 32'((difference * 60) / 77);
endfunction

task automatic test_carrier_saturation();
  logic [31:0] words[];
  logic [31:0] expected_rate;
  logic [31:0] word;
  header_t     header;
  int          first;
  int          ec;
  bit          negative;

  note("channels 0 and 5 armed for epoch 2 with the L2 prompt Q integrator at -131072, KC = 0");
  last_sequence = -1;
  configure(SATURATION_EPOCH_LEN, 32'h0000_0000);
  base_ctx[0] = saturation_ctx(0, 1'b1);
  base_ctx[0][CTX_L1_RATE +: 32] = BENCH_L1_IF - 32'd12345;
  base_ctx[5] = saturation_ctx(5, 1'b0);
  ctx_load(0, base_ctx[0]);
  ctx_load(5, base_ctx[5]);
  enable_channels(SATURATION_MASK, CH_ENABLE | CH_ARM | (32'(SATURATION_START) << 16));
  capture_start(32'h0);
  wait_aligned();
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);

  // Pages until the one of the start epoch
  do
    next_page_records(SATURATION_MASK, RECORD_WORDS, 200.0, words, header);
  while (header.epoch < SATURATION_START && errors == 0);
  if (errors > 0)
    return;
  header_check(header, SATURATION_MASK, $sformatf("epoch %0d", SATURATION_START));

  // ec = QP for IP >= 0, else -QP saturated at +131071, and word 7 = RIF2 + ad + ec
  for (int ch = 0; ch < 10; ch += 5) begin
    first = HEADER_WORDS + RECORD_WORDS * ch;
    negative = ch == 0;
    ec = negative ? INTEGRATOR_MAX : INTEGRATOR_MIN;
    expected_rate = BENCH_L2_IF + aiding_of(base_ctx[ch][CTX_L1_RATE +: 32]) + 32'(ec);
    note($sformatf("channel %0d: word 0 %08h, word 7 %08h, word 9 %08h, word 11 %08h", ch, words[first],
                   words[first + 7], words[first + 9], words[first + 11]));
    record_word0_check(words[first], ch, header.epoch, 1'b0, $sformatf("channel %0d", ch));
    if (words[first][29:28] !== 2'b10)
      fail($sformatf("channel %0d: overflow flags L2 %0d and L1 %0d, expected 1 and 0", ch, words[first][29], words[first][28]));
    word = words[first + 9];
    if (word[15:0] !== 16'h8000 || (negative ? word[31:16] !== 16'h8000 : word[31]))
      fail($sformatf("channel %0d: word 9 is %08h, expected QP bits 8000 and IP %s", ch, word,
                     negative ? "bits 8000" : "above 0"));
    expect_equal(words[first + 7], expected_rate, $sformatf("channel %0d new L2 carrier rate (ec %0d)", ch, ec));
    expect_equal({16'h0, words[first + 11][31:16]}, {16'h0, 16'(ec >>> 2)}, $sformatf("channel %0d word 11 ec bits", ch));
  end
endtask
