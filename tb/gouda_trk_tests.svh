// Gouda-TRK testbench runs

// Reference contexts of the channels, as last loaded or read whole
context_t base_ctx [20];

// Rates at zero Doppler that the bench programs
localparam logic [31:0] BENCH_L1_IF = 32'h0A3D_70A5;
localparam logic [31:0] BENCH_L2_IF = 32'h07F1_2B47;

// Time from the start of a transfer to its k-th rising edge of spi_sck
function automatic real spi_edge_ns(int k);
  return SPI_PERIOD_NS / 2.0 - SPI_LAUNCH_NS + real'(k - 1) * SPI_PERIOD_NS;
endfunction

// A one-word write lands on edge 56, a read fetches on edge 24, each after about three core cycles
function automatic real write_land_ns();
  return spi_edge_ns(56) + 3.0 * core_period_ns;
endfunction

function automatic real read_fetch_ns();
  return spi_edge_ns(24) + 3.0 * core_period_ns;
endfunction

// Program the epoch length, IF rates and loop gains
task automatic configure(int epoch_length, logic [31:0] loop_gain);
  logic [31:0] words[];
  words = new[6];
  words[0] = 32'(epoch_length);
  words[1] = 32'h0;
  words[2] = 32'h0;
  words[3] = BENCH_L1_IF;
  words[4] = BENCH_L2_IF;
  words[5] = loop_gain;
  spi_write(REG_EPOCH_LEN, words);
  epoch_spacing = epoch_length;
endtask

// Load the bench contexts of a set of channels
task automatic load_channels(logic [31:0] mask);
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch]) begin
      base_ctx[ch] = gouda_ref::ctx_default(ch);
      ctx_load(ch, base_ctx[ch]);
    end
endtask

// Enable a set of channels, each with the same CH_CTRL value
task automatic enable_channels(logic [31:0] mask, logic [31:0] value);
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch])
      reg_write(REG_CH_CTRL + 16'(ch), value);
endtask

// Wait for irq, read a page and check its sequence
task automatic next_page(int count, real limit_us, output logic [31:0] words[], output header_t header);
  wait_irq(limit_us, "a page");
  page_take(count, words, header);
  header_sequence_check(header, "page");
  note($sformatf("page of epoch %0d, offset %0d, %0d of %0d records, due %08h",
                 header.epoch, header.offset, header.written, header.due, header.due_mask));
endtask

// Wait for irq, then read the header and the first words of each record in a mask, a transfer each
task automatic next_page_records(logic [31:0] mask, int record_words, real limit_us, output logic [31:0] words[], output header_t header);
  logic [31:0] part[];
  wait_irq(limit_us, "a page");
  page_take(HEADER_WORDS, part, header);
  words = new[HEADER_WORDS + RECORD_WORDS * channels];
  foreach (part[i])
    words[i] = part[i];
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch]) begin
      spi_read(record_address(ch, 0), record_words, part);
      foreach (part[i])
        words[HEADER_WORDS + RECORD_WORDS * ch + i] = part[i];
    end
  header_sequence_check(header, "page");
  note($sformatf("page of epoch %0d, offset %0d, %0d of %0d records, due %08h",
                 header.epoch, header.offset, header.written, header.due, header.due_mask));
endtask

// Counters at the end of a run with tracking, capture stopped and the frames drained
task automatic counters_check(string when, output logic [31:0] frames, output logic [31:0] busy);
  logic [31:0] words[];
  spi_read(REG_FRAME_COUNT, 3, words);
  frames = words[0];
  busy = words[1];
  note($sformatf("%s: FRAME_COUNT %0d, BUSY_COUNT %0d, OVERRUN_COUNT %0d", when, words[0], words[1], words[2]));
  if (words[2] != 0)
    fail($sformatf("%s: OVERRUN_COUNT is %0d at nominal clocks", when, words[2]));
  if (busy != 32'(FRAME_CYCLES) * frames)
    fail($sformatf("%s: BUSY_COUNT %0d is not %0d cycles for each of %0d frames", when, busy, FRAME_CYCLES, frames));
endtask

// Measure when frames start: BUSY_COUNT counts whole frames of 1460 cycles plus the cycles of the current one
task automatic calibrate_slots();
  logic [31:0] busy;
  realtime     fetch;
  real         offsets [$];
  real         offset;
  longint      frame;
  for (int k = 0; k < 8; k++) begin
    #(real'(k) * 1000.0);
    fetch = $realtime + read_fetch_ns();
    reg_read(REG_BUSY_COUNT, busy);
    if (busy % FRAME_CYCLES == 0)
      continue;
    fetch -= real'(busy % FRAME_CYCLES) * core_period_ns;
    frame = longint'((fetch - stream_base_time) / smp_period_ns) / FRAME_SAMPLES - 1;
    offset = fetch - sample_time(FRAME_SAMPLES * (frame + 1) - 1);
    if (offset > FRAME_SAMPLES * smp_period_ns / 2.0)
      offset -= FRAME_SAMPLES * smp_period_ns;
    offsets.push_back(offset);
  end
  if (offsets.size() < 4) begin
    fail($sformatf("BUSY_COUNT showed a frame in progress at %0d of 8 reads", offsets.size()));
    return;
  end
  offsets.sort();
  frame_latency_ns = offsets[offsets.size() / 2];
  note($sformatf("frames start %0.1f core cycles after their last sample, from %0.1f to %0.1f",
                 frame_latency_ns / core_period_ns, offsets[0] / core_period_ns, offsets[offsets.size() - 1] / core_period_ns));
endtask

// Write CH_CTRL so that it lands at a cycle of a slot
task automatic ch_ctrl_at(longint frame, int slot, int cycle, int ch, logic [31:0] value);
  wait_until(slot_time(frame, slot) + real'(cycle) * core_period_ns - write_land_ns());
  reg_write(REG_CH_CTRL + 16'(ch), value);
endtask

// Throughput of the workload: stop capture, let the frames drain, and read the counters
task automatic workload_figure();
  logic [31:0] frames;
  logic [31:0] busy;
  logic [31:0] words[];
  header_t     header;
  record_t     record;
  real         rate;

  // Read a whole page in one transfer once capture has stopped, so that no flip can overwrite it
  wait_irq(400.0, "the page after the scenario");
  note("stop capture and read the whole ready page");
  capture_stop(CTRL_TRK_EN);
  page_take(HEADER_WORDS + RECORD_WORDS * channels, words, header);
  if (header.due != gouda_ref::popcount(header.due_mask) || header.written != header.due || header.due == 0)
    fail($sformatf("whole page of epoch %0d: %0d records written of %0d due, due mask %08h",
                   header.epoch, header.written, header.due, header.due_mask));
  for (int ch = 0; ch < channels; ch++)
    if (header.due_mask[ch]) begin
      record = gouda_ref::record_decode(words, ch);
      if (record.epoch !== header.epoch[15:0] || !(record.valid || record.disabled))
        fail($sformatf("whole page of epoch %0d: channel %0d record word 0 is %08h", header.epoch, ch,
                       words[HEADER_WORDS + RECORD_WORDS * ch]));
    end
  note($sformatf("whole page of epoch %0d holds %0d records", header.epoch, header.written));

  // Let the last frames drain and measure
  note("read the counters");
  wait_frames(3.0);
  counters_check("workload", frames, busy);
  if (busy == 0 || frames == 0) begin
    fail("no frame was processed");
    return;
  end
  rate = 2560.0 * real'(frames) / real'(busy);
  $display("FIGURE lane_samples_per_cycle %0.4f", rate);
  if (rate < REAL_TIME_RATE)
    fail($sformatf("lane_samples_per_cycle %0.4f is below %0.3f", rate, REAL_TIME_RATE));
  status_expect_clear((32'(1) << ST_PAGE_OVERWRITTEN) | (32'(1) << ST_CTX_REJECTED) | (32'(1) << ST_DISCONT), "after the workload");
endtask

// Checks at the end of every run
task automatic run_end_checks();
  logic [31:0] status;
  reg_read(REG_STATUS, status);
  if (status[ST_SPI_LATE])
    fail("SPI_LATE is set: a read missed its fetch");
  if (status[ST_RECORD_LOST])
    fail("RECORD_LOST is set");
  note($sformatf("%0d SPI transfers, STATUS %08h", spi_transfers, status));
endtask

// ---------------------------------------------------------------------------
// Sample-domain reset in mid-frame
// ---------------------------------------------------------------------------

localparam int SMP_RESET_EPOCH = 6001;

task automatic test_smp_reset();
  logic [31:0] mask;
  logic [31:0] words[];
  logic [31:0] value;
  header_t header;
  record_t latched [20];
  record_t record;
  logic [31:0] reset_epoch;
  int      previous_offset;
  realtime reset_time;

  mask = (32'(1) << (channels - 1)) | 32'h0000_0081;
  note($sformatf("track channels 0, 7 and %0d", channels - 1));
  configure(SMP_RESET_EPOCH, 32'h0000_0000);
  capture_start(32'h0);
  wait_aligned();
  load_channels(mask);
  enable_channels(mask, CH_ENABLE);
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);

  // Latches of a page with every channel due, read early enough in its epoch
  do begin
    next_page_records(mask, 7, 400.0, words, header);
    reset_epoch = header.epoch;
    reset_time = sample_time(longint'(reset_epoch) * SMP_RESET_EPOCH + longint'(0.6 * SMP_RESET_EPOCH));
  end while ((header.due_mask != mask || reset_time < $realtime + 1000.0) && errors == 0);
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch])
      latched[ch] = gouda_ref::record_decode(words, ch);
  previous_offset = header.offset;

  // Reset the sample domain in the middle of a frame, well between two epoch samples
  wait_until(reset_time);
  note("request SMP_RESET with capture cleared");
  epoch_spacing = 0;
  reg_write(REG_CTRL, CTRL_TRK_EN | CTRL_SMP_RESET);
  reg_wait(REG_CTRL, CTRL_SMP_RESET, 32'h0, 2000.0, "SMP_RESET", value);
  tmark_allowed = 1'b0;
  if (value[0] !== 1'b0)
    fail("CAPTURE_EN reads 1 after SMP_RESET");
  reg_read(REG_STATUS, value);
  if (!value[ST_DISCONT])
    fail($sformatf("STATUS %08h lacks DISCONT after SMP_RESET", value));

  // Capture again at once; the first tmark after the break is not spaced from the last
  note("set CAPTURE_EN again as soon as SMP_RESET reads 0");
  epoch_edge = -1;
  epoch_spacing = SMP_RESET_EPOCH;
  tmark_allowed = 1'b1;
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);

  // The page across the break lost at most the partial word, and no stale frame ran
  for (int page = 0; page < 3 && errors == 0; page++) begin
    next_page_records(mask, 7, 400.0, words, header);
    if (header.epoch != reset_epoch + 1)
      fail($sformatf("page of epoch %0d follows epoch %0d", header.epoch, reset_epoch));
    header_check(header, mask, $sformatf("epoch %0d", header.epoch));
    if (page == 0 && !header.discont)
      fail("the first page after SMP_RESET does not show DISCONT");
    if (page == 1 && header.discont)
      fail("DISCONT shows again after the host cleared it");
    for (int ch = 0; ch < channels; ch++)
      if (mask[ch]) begin
        logic [31:0] samples;
        record = gouda_ref::record_decode(words, ch);
        record_basic_check(record, ch, base_ctx[ch], header.epoch, $sformatf("epoch %0d", header.epoch));
        samples = gouda_ref::samples_between(latched[ch].carrier_phase[0], record.carrier_phase[0], gouda_ref::ctx_get(base_ctx[ch], CTX_L1_RATE, 32));
        if (page == 0) begin
          note($sformatf("channel %0d processed %0d samples across SMP_RESET", ch, samples));
          if (samples > 32'(SMP_RESET_EPOCH) || samples < 32'(SMP_RESET_EPOCH - 7))
            fail($sformatf("channel %0d processed %0d samples across SMP_RESET, expected %0d less at most 7",
                           ch, samples, SMP_RESET_EPOCH));
          if (header.offset != int'((32'(previous_offset) + samples) % FRAME_SAMPLES))
            fail($sformatf("offset %0d after SMP_RESET, expected %0d from %0d processed samples",
                           header.offset, (32'(previous_offset) + samples) % FRAME_SAMPLES, samples));
        end else if (samples != 32'(SMP_RESET_EPOCH)) begin
          fail($sformatf("channel %0d processed %0d samples in epoch %0d, expected %0d", ch, samples, header.epoch, SMP_RESET_EPOCH));
        end
        latched[ch] = record;
      end
    previous_offset = header.offset;
    reset_epoch = header.epoch;
    if (page == 0)
      status_clear(32'(1) << ST_DISCONT);
  end

  overrun_check(mask);
endtask

// At twice the core period a frame takes 23.8 us against 12.5 us between frames, so frames queue up,
// and the scheduler skips to the newest whole frame whenever three are waiting.
localparam real SLOW_CORE_FACTOR = 2.0;
localparam int  SLOW_RUN_FRAMES  = 16;

task automatic overrun_check(logic [31:0] mask);
  logic [31:0] words[];
  logic [31:0] skipped;
  context_t    start_ctx [20];
  context_t    seen;
  longint      samples;
  longint      origin;
  longint      first_frame;
  longint      stop_frame;

  // Stop tracking and take each channel's state
  note("track again with core_clk at half rate");
  reg_write(REG_CTRL, CTRL_CAPTURE_EN);
  wait_frames(2.0);
  reg_read(REG_OVERRUN_COUNT, skipped);
  if (skipped != 0)
    fail($sformatf("OVERRUN_COUNT is %0d at nominal clocks", skipped));
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch])
      ctx_read(ch, start_ctx[ch]);

  // Find the edge of a frame's first sample from the latest epoch sample and its offset.
  // Capture has run without a break since that sample, so frames follow every 512 edges.
  spi_read(REG_EPOCH_NOW, 2, words);
  if (words[0] >= 32'(tmark_edges.size())) begin
    fail($sformatf("EPOCH_NOW is %0d after %0d tmark pulses", words[0], tmark_edges.size()));
    return;
  end
  origin = tmark_edges[words[0]] - longint'(words[1][8:0]);

  // Set TRK_EN in the middle of a frame with the slow clock, so that tracking starts at the next one
  core_period_ns = SLOW_CORE_FACTOR * CORE_PERIOD_NS;
  first_frame = (smp_edge - origin) / FRAME_SAMPLES + 2;
  wait_until(sample_time(origin + FRAME_SAMPLES * first_frame - FRAME_SAMPLES / 2 - stream_base) - write_land_ns());
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);

  // Stop capture in the middle of a frame, which then stays incomplete
  stop_frame = first_frame + SLOW_RUN_FRAMES;
  wait_until(sample_time(origin + FRAME_SAMPLES * stop_frame + FRAME_SAMPLES / 2 - stream_base) - write_land_ns());
  capture_stop(CTRL_TRK_EN);
  wait_frames(6.0);
  core_period_ns = CORE_PERIOD_NS;

  // Every whole frame was either processed or skipped
  spi_read(REG_FRAME_COUNT, 3, words);
  skipped = words[2];
  note($sformatf("%0d whole frames written: FRAME_COUNT %0d, BUSY_COUNT %0d, OVERRUN_COUNT %0d",
                 SLOW_RUN_FRAMES, words[0], words[1], skipped));
  if (skipped == 0)
    fail("no frame was skipped with core_clk at half rate");
  if (words[1] != 32'(FRAME_CYCLES) * words[0])
    fail($sformatf("BUSY_COUNT %0d is not %0d cycles for each of %0d frames", words[1], FRAME_CYCLES, words[0]));
  if (words[0] + skipped != 32'(SLOW_RUN_FRAMES))
    fail($sformatf("%0d frames processed and %0d skipped, expected %0d in all", words[0], skipped, SLOW_RUN_FRAMES));

  // Each channel ran exactly the processed frames, whole
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch]) begin
      ctx_read(ch, seen);
      samples = gouda_ref::ctx_samples(start_ctx[ch], seen);
      if (samples != longint'(FRAME_SAMPLES) * longint'(words[0]))
        fail($sformatf("channel %0d advanced %0d samples in %0d processed frames", ch, samples, words[0]));
    end
endtask

// ---------------------------------------------------------------------------
// Chip reset in mid-traffic, and transfers cut by spi_cs_n
// ---------------------------------------------------------------------------

task automatic registers_reset_check(string when);
  logic [31:0] words[];
  spi_read(REG_ID, 13, words);
  expect_equal(words[0], ID_BASE | 32'(lanes), {when, " ID"});
  expect_equal(words[1] & 32'hF, 32'h0, {when, " CTRL"});
  expect_equal(words[2] & 32'hFF, 32'h0, {when, " STATUS"});
  expect_equal(words[3] & 32'h00FF_FFFF, EPOCH_LEN_RESET, {when, " EPOCH_LEN"});
  expect_equal(words[4], 32'h0, {when, " EPOCH_NOW"});
  expect_equal(words[5] & 32'h1FF, 32'h0, {when, " EPOCH_INFO"});
  expect_equal(words[7], 32'h0, {when, " L2_IF_RATE"});
  expect_equal(words[8] & 32'h1F1F, 32'h0, {when, " LOOP_GAIN"});
  expect_equal(words[9] & 32'h00FF_FFFF, W_THRESH_RESET, {when, " W_THRESH"});
  expect_equal(words[10], 32'h0, {when, " FRAME_COUNT"});
  expect_equal(words[11], 32'h0, {when, " BUSY_COUNT"});
  expect_equal(words[12], 32'h0, {when, " OVERRUN_COUNT"});
  reg_expect(REG_BIST_CTRL, 32'h0, 32'hFFFF_FFFF, {when, " BIST_CTRL"});
  spi_read(REG_CH_CTRL, channels, words);
  foreach (words[i])
    expect_equal(words[i] & 32'hFFFF_0003, 32'h0, $sformatf("%s CH_CTRL %0d", when, i));
  spi_read(REG_CH_STATUS, channels, words);
  foreach (words[i])
    expect_equal(words[i] & 32'h3, 32'h1, $sformatf("%s CH_STATUS %0d", when, i));
endtask

localparam int RESTART_EPOCH = 24'hFF_FFFF;

task automatic test_spi_reset();
  logic [31:0] words[];
  logic [31:0] value;
  context_t    seen;
  longint      frame;
  longint      n;
  logic [15:0] unmapped [9] = '{16'h000D, 16'h000F, 16'h0011, 16'h001F, 16'h00FF, 16'h0100, 16'h0FFF, 16'h3000, 16'hFFFF};

  note("register reset values and access");
  registers_reset_check("after power-up");

  // Read-write fields hold what is written, read-only and unmapped addresses do not
  reg_write(REG_W_THRESH, 32'h0040_3020);
  reg_expect(REG_W_THRESH, 32'h0040_3020, 32'h00FF_FFFF, "W_THRESH");
  reg_write(REG_LOOP_GAIN, 32'h0000_1F1F);
  reg_expect(REG_LOOP_GAIN, 32'h0000_1F1F, 32'h0000_1F1F, "LOOP_GAIN");
  reg_write(REG_L2_IF_RATE, 32'hC3A5_5A3C);
  reg_expect(REG_L2_IF_RATE, 32'hC3A5_5A3C, 32'hFFFF_FFFF, "L2_IF_RATE");
  reg_write(REG_CH_CTRL + 16'(channels - 1), 32'hBEEF_0002);
  reg_expect(REG_CH_CTRL + 16'(channels - 1), 32'hBEEF_0002, 32'hFFFF_0003, "last CH_CTRL");
  reg_write(REG_CH_CTRL + 16'(channels - 1), 32'h0);
  reg_write(REG_ID, 32'h0);
  reg_expect(REG_ID, ID_BASE | 32'(lanes), 32'hFFFF_FFFF, "ID after a write");
  reg_write(REG_FRAME_COUNT, 32'h1234);
  reg_expect(REG_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after a write");
  foreach (unmapped[i])
    reg_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped %04h", unmapped[i]));
  reg_expect(REG_CH_CTRL + 16'(channels), 32'h0, 32'hFFFF_FFFF, "CH_CTRL beyond the last channel");
  reg_expect(REG_CH_STATUS + 16'(channels), 32'h0, 32'hFFFF_FFFF, "CH_STATUS beyond the last channel");
  reg_expect(ctx_address(0, 12, 0), 32'h0, 32'hFFFF_FFFF, "context word 12 of channel 0");
  reg_expect(ctx_address(channels, 0, 0), 32'h0, 32'hFFFF_FFFF, "context of a channel beyond the last");

  // Start traffic, then reset the chip in the middle of it
  note("start traffic");
  configure(2048, 32'h0000_0000);
  capture_start(32'h0);
  wait_aligned();
  load_channels(32'h0000_0021);
  enable_channels(32'h0000_0021, CH_ENABLE);
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);
  wait_irq(200.0, "a page before the reset");
  calibrate_slots();

  // Pull rst_n low in the burst of slot 0, while channels 0 and 5 correlate
  frame = next_frame_for(0, 130.0 * core_period_ns, 0.0);
  wait_until(slot_time(frame, 0) + 130.0 * core_period_ns);
  note("pull rst_n low in mid-burst");
  chip_reset(500.0);
  tmark_allowed = 1'b0;
  epoch_spacing = 0;

  // The first transfer after the release is a write
  #1.0;
  reg_write(REG_L1_IF_RATE, 32'h5EED_1234);
  if (irq !== 1'b0)
    fail("irq is high after rst_n");
  reg_expect(REG_L1_IF_RATE, 32'h5EED_1234, 32'hFFFF_FFFF, "L1_IF_RATE written first after rst_n");
  registers_reset_check("after rst_n");

  // Tracking runs whole frames again, from a new context of a channel the reset cut
  note("track channel 0 again after the reset");
  configure(RESTART_EPOCH, 32'h0000_0000);
  capture_start(32'h0);
  wait_aligned();
  base_ctx[0] = gouda_ref::ctx_default(0);
  base_ctx[0][31:0] = 32'h0BAD_5EED;
  ctx_load(0, base_ctx[0]);
  reg_write(REG_CH_CTRL, CH_ENABLE);
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);
  wait_frames(3.0);
  reg_write(REG_CH_CTRL, 32'h0);
  reg_wait(REG_CH_STATUS, 32'h1, 32'h1, 20000.0, "channel 0 IDLE", value);
  ctx_read(0, seen);
  ctx_whole_check(base_ctx[0], seen, 0, "context tracked after rst_n", n);
  if (n < 2 * FRAME_SAMPLES)
    fail($sformatf("channel 0 ran %0d samples in three frames after rst_n", n));
  note("reset the chip again");
  chip_reset(200.0);
  tmark_allowed = 1'b0;
  epoch_spacing = 0;
  #100.0;

  // EPOCH_LEN holds while capture is enabled
  reg_write(REG_EPOCH_LEN, 32'd1500);
  capture_start(32'h0);
  wait_aligned();
  epoch_spacing = 1500;
  reg_write(REG_EPOCH_LEN, 32'd2500);
  reg_expect(REG_EPOCH_LEN, 32'd1500, 32'h00FF_FFFF, "EPOCH_LEN written while capturing");
  wait_epoch(2, 200.0);

  // A write cut inside its data word is dropped, and the next full one lands
  note("transfers cut by spi_cs_n");
  reg_write(REG_LOOP_GAIN, 32'h0000_0A05);
  spi_tx[0] = 32'h0000_1F1F;
  spi_cut({CMD_WRITE, REG_LOOP_GAIN, 40'h0}, 24, 0, 1, 24 + 20);
  reg_expect(REG_LOOP_GAIN, 32'h0000_0A05, 32'h0000_1F1F, "LOOP_GAIN after a write cut in its data");
  spi_cut({CMD_WRITE, REG_LOOP_GAIN, 40'h0}, 24, 0, 1, 18);
  reg_expect(REG_LOOP_GAIN, 32'h0000_0A05, 32'h0000_1F1F, "LOOP_GAIN after a write cut in its address");
  spi_cut({CMD_WRITE, REG_LOOP_GAIN, 40'h0}, 24, 0, 1, 5);
  reg_expect(REG_LOOP_GAIN, 32'h0000_0A05, 32'h0000_1F1F, "LOOP_GAIN after a write cut in its command");

  // A burst cut in its second word keeps the first
  spi_tx[0] = 32'h1357_9BDF;
  spi_tx[1] = 32'h2468_ACE0;
  spi_cut({CMD_WRITE, REG_L1_IF_RATE, 40'h0}, 24, 0, 2, 24 + 32 + 17);
  reg_expect(REG_L1_IF_RATE, 32'h1357_9BDF, 32'hFFFF_FFFF, "L1_IF_RATE, first word of a cut burst");
  reg_expect(REG_L2_IF_RATE, 32'h0, 32'hFFFF_FFFF, "L2_IF_RATE, cut second word of a burst");

  // A read cut in mid-word, then a full read, each starting one SPI period after the last
  spi_cut({CMD_READ, REG_ID, 40'h0}, 24, 16, 1, 24 + 16 + 13);
  reg_expect(REG_ID, ID_BASE | 32'(lanes), 32'hFFFF_FFFF, "ID read after a cut read");
  spi_tx[0] = 32'h0000_1F1F;
  spi_cut({CMD_WRITE, REG_LOOP_GAIN, 40'h0}, 24, 0, 1, 24 + 9);
  reg_write(REG_LOOP_GAIN, 32'h0000_1203);
  reg_expect(REG_LOOP_GAIN, 32'h0000_1203, 32'h0000_1F1F, "LOOP_GAIN written one period after a cut");

  // Another command value has no effect
  spi_tx[0] = 32'h0000_0101;
  spi_run({8'h03, REG_LOOP_GAIN, 40'h0}, 24, 0, 1, -1, SPI_GAP_NS);
  reg_expect(REG_LOOP_GAIN, 32'h0000_1203, 32'h0000_1F1F, "LOOP_GAIN after an unknown command");
endtask

// ---------------------------------------------------------------------------
// Tracking reset during a swap, and with capture stopped
// ---------------------------------------------------------------------------

localparam int TRK_RESET_EPOCH = 24'hFF_FFFF;

task automatic test_trk_reset();
  logic [31:0] mask;
  logic [31:0] value;
  logic [31:0] words[];
  context_t    seen;
  longint      n;
  longint      frame;
  int          target_slot [3] = '{1, 3, 2};
  int          target_cycle [3] = '{284, 6, 150};
  int          probe;

  mask = (32'(1) << (channels - 2)) | 32'h0000_004F;
  note($sformatf("track channels 0 to 3, 6 and %0d with no epoch in the run", channels - 2));
  configure(TRK_RESET_EPOCH, 32'h0000_0000);
  capture_start(32'h0);
  wait_aligned();
  load_channels(mask);
  enable_channels(mask, CH_ENABLE);
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);
  wait_frames(3.0);
  calibrate_slots();

  for (int trial = 0; trial < 3 && errors == 0; trial++) begin
    // Land the request at a chosen slot cycle
    note($sformatf("TRK_RESET at cycle %0d of slot %0d", target_cycle[trial], target_slot[trial]));
    status_clear(32'(1) << ST_TRK_RESET_DONE);
    frame = next_frame_for(target_slot[trial], real'(target_cycle[trial]) * core_period_ns, write_land_ns());
    wait_until(slot_time(frame, target_slot[trial]) + real'(target_cycle[trial]) * core_period_ns - write_land_ns());
    reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN | CTRL_TRK_RESET);

    // From a swap, wait for TRK_RESET_DONE before a context access, since the reset may be a slot away.
    // From mid-burst, a read whose fetch comes during the store waits for the reset at the slot end,
    // well within the fetch budget, and is served just after it.
    probe = target_slot[trial];
    if (target_cycle[trial] > LOAD_CYCLES && target_cycle[trial] < STORE_START) begin
      ctx_read(probe, seen);
      ctx_whole_check(base_ctx[probe], seen, probe, "read behind TRK_RESET", n);
      reg_expect(REG_STATUS, 32'(1) << ST_TRK_RESET_DONE, 32'(1) << ST_TRK_RESET_DONE, "TRK_RESET_DONE after a read that waited for it");
    end else begin
      // An address outside the context and page spaces is served while the reset waits for the slot end
      if (target_cycle[trial] < LOAD_CYCLES)
        reg_expect(UNMAPPED_ADDRESS, 32'h0, 32'hFFFF_FFFF, "unmapped address read while TRK_RESET waits");
      reg_wait(REG_STATUS, 32'(1) << ST_TRK_RESET_DONE, 32'(1) << ST_TRK_RESET_DONE, 5000.0, "TRK_RESET_DONE", value);
    end
    reg_expect(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN, 32'hF, "CTRL after TRK_RESET");
    spi_read(REG_CH_CTRL, channels, words);
    foreach (words[i])
      expect_equal(words[i] & 32'h3, 32'h0, $sformatf("CH_CTRL %0d after TRK_RESET", i));
    spi_read(REG_CH_STATUS, channels, words);
    foreach (words[i])
      expect_equal(words[i] & 32'h1, 32'h1, $sformatf("CH_STATUS %0d IDLE after TRK_RESET", i));

    // Every context is whole
    for (int ch = 0; ch < channels; ch++)
      if (mask[ch]) begin
        ctx_read(ch, seen);
        ctx_whole_check(base_ctx[ch], seen, ch, $sformatf("context after TRK_RESET %0d", trial), n);
        if (n < FRAME_SAMPLES && ch != probe)
          fail($sformatf("channel %0d ran %0d samples before TRK_RESET", ch, n));
        base_ctx[ch] = seen;
      end

    // Restart one channel from a fresh load and see it run whole frames
    note("restart channel 1 alone");
    base_ctx[1] = gouda_ref::ctx_default(1);
    ctx_load(1, base_ctx[1]);
    status_expect_clear(32'(1) << ST_CTX_REJECTED, "after loading an idle channel");
    reg_write(REG_CH_CTRL + 16'd1, CH_ENABLE);
    wait_frames(3.0);
    reg_write(REG_CH_CTRL + 16'd1, 32'h0);
    reg_wait(REG_CH_STATUS + 16'd1, 32'h1, 32'h1, 20000.0, "channel 1 IDLE", value);
    ctx_read(1, seen);
    ctx_whole_check(base_ctx[1], seen, 1, "restarted channel", n);
    if (n < 2 * FRAME_SAMPLES)
      fail($sformatf("restarted channel ran %0d samples in three frames", n));
    base_ctx[1] = seen;
    enable_channels(mask, CH_ENABLE);
    wait_frames(2.0);
  end

  late_read_check(mask);
  frame_boundary_start();

  // TRK_RESET with capture stopped completes at once
  note("TRK_RESET with capture stopped");
  capture_stop(CTRL_TRK_EN);
  wait_frames(3.0);
  status_clear(32'(1) << ST_TRK_RESET_DONE);
  reg_expect(REG_STATUS, 32'h0, 32'(1) << ST_TRK_RESET_DONE, "TRK_RESET_DONE after clearing");
  reg_write(REG_CTRL, CTRL_TRK_EN | CTRL_TRK_RESET);
  reg_expect(REG_STATUS, 32'(1) << ST_TRK_RESET_DONE, 32'(1) << ST_TRK_RESET_DONE, "TRK_RESET_DONE with capture stopped");
  reg_expect(REG_CTRL, CTRL_TRK_EN, 32'hF, "CTRL after TRK_RESET with capture stopped");
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch]) begin
      ctx_read(ch, seen);
      ctx_whole_check(base_ctx[ch], seen, ch, "context after TRK_RESET with capture stopped", n);
    end
endtask

// A context read behind TRK_RESET requested early in a burst waits most of a slot, past its dummy
// bits, so its first word is the late word. The next words are fetched once the first one returns.
localparam int LATE_CHANNEL = 2;
localparam int LATE_CYCLE = 20;

task automatic late_read_check(logic [31:0] mask);
  logic [31:0] value;
  context_t    seen;
  longint      frame;
  longint      n;

  note($sformatf("TRK_RESET at cycle %0d of slot 0, then a read of channel %0d word 10", LATE_CYCLE, LATE_CHANNEL));
  status_clear((32'(1) << ST_TRK_RESET_DONE) | (32'(1) << ST_SPI_LATE));
  frame = next_frame_for(0, real'(LATE_CYCLE) * core_period_ns, write_land_ns());
  wait_until(slot_time(frame, 0) + real'(LATE_CYCLE) * core_period_ns - write_land_ns());
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN | CTRL_TRK_RESET);
  spi_run({CMD_READ, ctx_address(LATE_CHANNEL, 10, 0), 40'h0}, 24, 16, 3, -1, SPI_GAP_NS);
  if (spi_dummy_seen !== 16'h0)
    fail($sformatf("spi_miso was %04h during the dummy bits, not 0", spi_dummy_seen));
  expect_equal(spi_rx[0], LATE_WORD, "first word of a read that waited for TRK_RESET");
  expect_equal(spi_rx[1], gouda_ref::ctx_word(base_ctx[LATE_CHANNEL], 21), "second word of a read that waited for TRK_RESET");
  expect_equal(spi_rx[2], gouda_ref::ctx_word(base_ctx[LATE_CHANNEL], 22), "third word of a read that waited for TRK_RESET");
  reg_read(REG_STATUS, value);
  if (!value[ST_SPI_LATE] || !value[ST_TRK_RESET_DONE])
    fail($sformatf("STATUS %08h after the late read, expected SPI_LATE and TRK_RESET_DONE", value));
  status_clear(32'(1) << ST_SPI_LATE);

  // The reset still left every context whole
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch]) begin
      ctx_read(ch, seen);
      ctx_whole_check(base_ctx[ch], seen, ch, "context after TRK_RESET behind a late read", n);
      base_ctx[ch] = seen;
    end
  enable_channels(mask, CH_ENABLE);
  wait_frames(2.0);
endtask

// Enable tracking while the synchronized write pointer stands on the first word of frame k.
// Frame k then begins at the pointer, so it is the first frame processed.
task automatic frame_boundary_start();
  logic [31:0] busy;
  longint      frame;
  realtime     fetch;
  real         expected;

  note("TRK_EN with the write pointer at a frame boundary");
  reg_write(REG_CTRL, CTRL_CAPTURE_EN);
  wait_frames(2.0);

  // Land the write in the middle of the eight samples of the frame's first word
  frame = frame_now() + 2;
  wait_until(sample_time(FRAME_SAMPLES * frame + 3) + frame_latency_ns - 2.0 * core_period_ns - write_land_ns());
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);

  // Frame k is under way 600 cycles after its start
  wait_until(slot_time(frame, 0) + 600.0 * core_period_ns - read_fetch_ns());
  fetch = $realtime + read_fetch_ns();
  reg_read(REG_BUSY_COUNT, busy);
  expected = (fetch - slot_time(frame, 0)) / core_period_ns;
  note($sformatf("BUSY_COUNT %0d about %0.0f cycles into frame %0d", busy, expected, frame));
  if (real'(busy) < expected - 24.0 || real'(busy) > expected + 24.0)
    fail($sformatf("BUSY_COUNT is %0d about %0.0f cycles into frame %0d, which began at the write pointer when TRK_EN was set",
                   busy, expected, frame));
  wait_frames(2.0);
endtask

// ---------------------------------------------------------------------------
// Back-to-back control writes, and context reads at the start of swaps
// ---------------------------------------------------------------------------

task automatic test_control_port();
  logic [31:0] words[];
  logic [31:0] burst[];
  context_t    seen;
  longint      frame;
  int          ch;
  real         offset;

  note("lane 0 with channel 0 alone, lane 1 full");
  configure(2560, 32'h0000_0000);
  capture_start(32'h0);
  wait_aligned();
  load_channels(32'h0000_03E1);
  enable_channels(32'h0000_03E1, CH_ENABLE);
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);
  wait_irq(200.0, "the first page");
  calibrate_slots();

  // One burst loads the four idle channels of lane 0, a word every 1.28 us
  note("burst load of channels 1 to 4 beside the running channel 0");
  burst = new[4 * 32];
  foreach (burst[i])
    burst[i] = 32'h0;
  for (int idle = 1; idle < 5; idle++) begin
    base_ctx[idle] = gouda_ref::ctx_default(idle);
    base_ctx[idle][31:0] = 32'hA000_0001 + 32'(idle) * 32'h0101_0101;
    for (int i = 0; i < 24; i++)
      burst[32 * (idle - 1) + i] = gouda_ref::ctx_word(base_ctx[idle], i);
  end
  spi_write(ctx_address(1, 0, 0), burst);
  for (int idle = 1; idle < 5; idle++) begin
    ctx_read(idle, seen);
    if (seen !== base_ctx[idle])
      fail($sformatf("channel %0d context does not hold the burst: %0192h", idle, seen));
  end
  status_expect_clear(32'(1) << ST_CTX_REJECTED, "after loading idle channels");

  // Back-to-back aiding writes to the running channel, the last one holding
  note("back-to-back aiding writes to channel 0");
  for (int k = 0; k < 8; k++) begin
    burst = new[2];
    burst[0] = gouda_ref::ctx_word(base_ctx[0], 20) + 32'(2 * (7 - k));
    burst[1] = gouda_ref::ctx_word(base_ctx[0], 21) + 32'(7 - k);
    spi_write(ctx_address(0, 10, 0), burst);
  end
  spi_read(ctx_address(0, 10, 0), 2, words);
  expect_equal(words[0], gouda_ref::ctx_word(base_ctx[0], 20), "channel 0 L1 carrier rate after the aiding burst");
  expect_equal(words[1], gouda_ref::ctx_word(base_ctx[0], 21), "channel 0 L1 code rate after the aiding burst");

  // Aiding for each channel of the full lane, one transfer after the other
  for (int k = 5; k < 10; k++) begin
    burst = new[2];
    burst[0] = gouda_ref::ctx_word(base_ctx[k], 20) ^ 32'h0000_0100;
    burst[1] = gouda_ref::ctx_word(base_ctx[k], 21);
    base_ctx[k][671:640] = burst[0];
    spi_write(ctx_address(k, 10, 0), burst);
  end
  for (int k = 5; k < 10; k++) begin
    spi_read(ctx_address(k, 10, 0), 2, words);
    expect_equal(words[0], gouda_ref::ctx_word(base_ctx[k], 20), $sformatf("channel %0d L1 carrier rate after aiding", k));
    expect_equal(words[1], gouda_ref::ctx_word(base_ctx[k], 21), $sformatf("channel %0d L1 code rate after aiding", k));
  end
  status_expect_clear((32'(1) << ST_CTX_REJECTED) | (32'(1) << ST_SPI_LATE), "after the aiding writes");

  // Reads whose fetch lands from 16 cycles before to 44 after the start of a lane 1 swap
  note("context reads at the start of swaps");
  for (int k = 0; k < 31 && errors == 0; k++) begin
    ch = 5 + (k % 5);
    offset = real'(2 * k - 16) * core_period_ns;
    frame = next_frame_for(k % 5, offset, read_fetch_ns());
    wait_until(slot_time(frame, k % 5) + offset - read_fetch_ns());
    spi_read(ctx_address(ch, 10, 0), 2, words);
    expect_equal(words[0], gouda_ref::ctx_word(base_ctx[ch], 20), $sformatf("channel %0d word 10 read %0.0f ns into its slot", ch, offset));
    expect_equal(words[1], gouda_ref::ctx_word(base_ctx[ch], 21), $sformatf("channel %0d word 10 upper half", ch));
  end

  // Reads at the end of swaps, where the store and a loop update can queue
  for (int k = 0; k < 10 && errors == 0; k++) begin
    ch = 5 + (k % 5);
    offset = real'(STORE_START - 4 + 3 * k) * core_period_ns;
    frame = next_frame_for(k % 5, offset, read_fetch_ns());
    wait_until(slot_time(frame, k % 5) + offset - read_fetch_ns());
    spi_read(ctx_address(ch, 10, 0), 4, words);
    expect_equal(words[0], gouda_ref::ctx_word(base_ctx[ch], 20), $sformatf("channel %0d word 10 read at its store", ch));
  end
  status_expect_clear((32'(1) << ST_CTX_REJECTED) | (32'(1) << ST_SPI_LATE), "after the timed reads");
endtask

// ---------------------------------------------------------------------------
// Memory BIST over SPI
// ---------------------------------------------------------------------------

task automatic test_mbist();
  logic [31:0] value;
  logic [31:0] words[];
  logic [31:0] all_memories;
  int          memories;
  header_t     header;

  memories = 4 + lanes;
  all_memories = (32'(1) << memories) - 1;

  // Capture requested while BIST runs starts after BUSY falls
  note("BIST with a capture request while it runs");
  reg_write(REG_EPOCH_LEN, 32'd1024);
  epoch_spacing = 1024;
  reg_write(REG_BIST_CTRL, BIST_START);
  reg_expect(REG_BIST_CTRL, 32'(1) << BIST_BUSY, 32'(1) << BIST_BUSY, "BIST_CTRL BUSY after START");
  capture_start(32'h0);
  do begin
    reg_read(REG_BIST_CTRL, value);
    if (!align_pending && value[BIST_BUSY])
      fail("capture started while BIST was busy");
  end while (value[BIST_BUSY] && $realtime < 2_000_000.0);
  expect_equal(value & 32'h00FF_FF00, (all_memories << 16) | (all_memories << 8), "BIST_CTRL done and pass");
  wait_aligned();

  // Refused while capture or tracking is enabled
  note("START refused with capture, then with tracking");
  reg_write(REG_BIST_CTRL, BIST_START);
  reg_expect(REG_BIST_CTRL, 32'h0, 32'(1) << BIST_BUSY, "BIST_CTRL BUSY after a refused START");
  reg_expect(REG_STATUS, 32'(1) << ST_BIST_REFUSED, 32'(1) << ST_BIST_REFUSED, "BIST_REFUSED with capture enabled");
  status_clear(32'(1) << ST_BIST_REFUSED);
  capture_stop(CTRL_TRK_EN);
  wait_frames(2.0);
  reg_write(REG_BIST_CTRL, BIST_START);
  reg_expect(REG_BIST_CTRL, 32'h0, 32'(1) << BIST_BUSY, "BIST_CTRL BUSY after a START with tracking");
  reg_expect(REG_STATUS, 32'(1) << ST_BIST_REFUSED, 32'(1) << ST_BIST_REFUSED, "BIST_REFUSED with tracking enabled");
  status_clear(32'(1) << ST_BIST_REFUSED);

  // Run alone and pass
  note("BIST alone, with a read of page 1 across the march");
  reg_write(REG_CTRL, 32'h0);
  bist_page_read(all_memories, "page 1");
  reg_expect(REG_STATUS, 32'h0, 32'(1) << ST_BIST_REFUSED, "BIST_REFUSED after an accepted START");

  // An epoch with no channel due flips with the header alone, which makes page 0 the ready page
  note("one flip with no channel due");
  capture_start(CTRL_TRK_EN);
  wait_irq(100.0, "the header-only page");
  reg_write(REG_CTRL, 32'h0);
  tmark_allowed = 1'b0;
  wait_frames(3.0);
  page_take(HEADER_WORDS, words, header);
  header_check(header, 32'h0, "header-only page");
  if (header.sequence_number != 0)
    fail($sformatf("header-only page has sequence %0d, expected the first page", header.sequence_number));

  note("BIST again, with a read of page 0 across the march");
  bist_page_read(all_memories, "page 0");

  // TRK_RESET stops it with its done bits at 0, about two fifths into the march
  note("TRK_RESET while BIST runs");
  reg_write(REG_BIST_CTRL, BIST_START);
  #(6000.0);
  reg_write(REG_CTRL, CTRL_TRK_RESET);
  reg_wait(REG_BIST_CTRL, 32'(1) << BIST_BUSY, 32'h0, 5000.0, "BIST BUSY after TRK_RESET", value);
  expect_equal(value & 32'h0000_FF00, 32'h0, "BIST_CTRL done bits after TRK_RESET");
  reg_expect(REG_STATUS, 32'(1) << ST_TRK_RESET_DONE, 32'(1) << ST_TRK_RESET_DONE, "TRK_RESET_DONE during BIST");

  // The host port sees what the stopped march wrote through the BIST port
  note("read the ready page left by the stopped march");
  page_read(256, words);
  march_state_check(words, "ready page after BIST was stopped");

  test_mode_check();
endtask

// Start BIST and read the ready page while the march runs. A BIST write does not read, so the page
// output holds the data of the march's last read: 0, 1, 0, 1 and 0 in its five read elements.
localparam int BIST_READ_WORDS = 18;

task automatic bist_page_read(logic [31:0] all_memories, string what);
  logic [31:0] value;
  logic [31:0] words[];
  logic [31:0] expected;
  int          runs;

  reg_write(REG_BIST_CTRL, BIST_START);
  spi_read(PAGE_BASE, BIST_READ_WORDS, words);
  reg_wait(REG_BIST_CTRL, 32'(1) << BIST_BUSY, 32'h0, 2_000_000.0, "BIST BUSY", value);
  expect_equal(value & 32'h00FF_FF00, (all_memories << 16) | (all_memories << 8), "BIST_CTRL done and pass");

  // Words 0 and 1 are fetched during the first element, which only writes
  expected = 32'h0;
  runs = 1;
  for (int i = 2; i < BIST_READ_WORDS; i++) begin
    if (words[i] !== expected) begin
      expected = ~expected;
      runs++;
    end
    if (words[i] !== expected) begin
      fail($sformatf("%s word %0d read while BIST runs is %08h, not a solid background", what, i, words[i]));
      return;
    end
  end
  note($sformatf("%s read across the march: %0d runs of one background from word 2, ending with %08h",
                 what, runs, words[BIST_READ_WORDS - 1]));
  if (runs > 5 || expected !== 32'h0)
    fail($sformatf("%s output changed background %0d times while BIST ran, expected 0, 1, 0, 1, 0 at most",
                   what, runs - 1));
endtask

// A March C- element walks the addresses up or down with a solid background, so a march stopped
// inside an element leaves one background below some address and the other above it.
task automatic march_state_check(logic [31:0] words[], string what);
  int changes = 0;
  int split = -1;
  foreach (words[i]) begin
    if (words[i] !== 32'h0 && words[i] !== 32'hFFFF_FFFF) begin
      fail($sformatf("%s: word %0d is %08h, not a solid background", what, i, words[i]));
      return;
    end
    if (i > 0 && words[i] !== words[i - 1]) begin
      changes++;
      split = i;
    end
  end
  note($sformatf("%s: %0d words of %08h, then %08h from word %0d", what, split, words[0],
                 words[words.size() - 1], split));
  if (changes != 1)
    fail($sformatf("%s: the background changes %0d times in address order, expected once", what, changes));
endtask

// ---------------------------------------------------------------------------
// BIST START while the scheduler finishes a frame
// ---------------------------------------------------------------------------

// With both enables cleared, the scheduler still runs the frame in progress to its end, at most one
// frame later, and START is refused until then. The clearing write lands early in a frame, so that
// START lands before the later slots load and store their channels.
localparam int BIST_FRAME_EPOCH = 24'hFF_FFFF;
localparam int BIST_CLEAR_CYCLE = 300;

task automatic test_bist_frame();
  logic [31:0] all_memories;
  logic [31:0] mask;
  logic [31:0] value;
  logic [31:0] busy;
  logic [31:0] frames;
  context_t    seen;
  longint      n;
  realtime     fetch;
  realtime     cleared;
  realtime     started;

  all_memories = (32'(1) << (4 + lanes)) - 1;
  mask = 32'h0000_0088;
  note("track channels 3 and 7 with no epoch in the run");
  configure(BIST_FRAME_EPOCH, 32'h0000_0000);
  capture_start(32'h0);
  load_channels(mask);
  wait_aligned();
  enable_channels(mask, CH_ENABLE);
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);
  wait_frames(1.0);

  // Find a frame start from BUSY_COUNT
  for (int k = 0; k < 4; k++) begin
    fetch = $realtime + read_fetch_ns();
    reg_read(REG_BUSY_COUNT, busy);
    if (busy % FRAME_CYCLES != 0)
      break;
    #(1000.0);
  end
  if (busy % FRAME_CYCLES == 0) begin
    fail("BUSY_COUNT showed no frame in progress at 4 reads with tracking enabled");
    return;
  end

  // Clear both enables early in a frame, then write START
  cleared = fetch - real'(busy % FRAME_CYCLES) * core_period_ns + real'(BIST_CLEAR_CYCLE) * core_period_ns;
  while (cleared - write_land_ns() < $realtime + 20.0)
    cleared += real'(FRAME_SAMPLES) * smp_period_ns;
  wait_until(cleared - write_land_ns());
  note($sformatf("clear CAPTURE_EN and TRK_EN %0d cycles into a frame, then write START", BIST_CLEAR_CYCLE));
  reg_write(REG_CTRL, 32'h0);
  started = $realtime + write_land_ns();
  reg_write(REG_BIST_CTRL, BIST_START);

  // Expect START refused while the frame runs
  fetch = $realtime + read_fetch_ns();
  reg_read(REG_BUSY_COUNT, busy);
  note($sformatf("START landed about %0.0f cycles into the frame, BUSY_COUNT shows cycle %0d of it %0.0f cycles later",
                 (started - cleared) / core_period_ns + real'(BIST_CLEAR_CYCLE), busy % FRAME_CYCLES,
                 (fetch - started) / core_period_ns));
  if (busy % FRAME_CYCLES == 0)
    fail("the frame had ended before START was checked, so START in a frame was not tried");
  reg_expect(REG_BIST_CTRL, 32'h0, (32'(1) << BIST_BUSY) | 32'h0000_FF00, "BIST_CTRL BUSY and done bits after START in a frame");
  reg_expect(REG_STATUS, 32'(1) << ST_BIST_REFUSED, 32'(1) << ST_BIST_REFUSED, "BIST_REFUSED after START in a frame");
  status_clear(32'(1) << ST_BIST_REFUSED);

  // Let the frame end, at most one frame after the clear
  wait_until(cleared + real'(FRAME_CYCLES) * core_period_ns);
  tmark_allowed = 1'b0;
  counters_check("after START in a frame", frames, busy);

  // Check that each channel ran every processed frame
  note($sformatf("read the contexts of channels 3 and 7 after %0d frames", frames));
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch]) begin
      ctx_read(ch, seen);
      ctx_whole_check(base_ctx[ch], seen, ch, "context after START in a frame", n);
      if (n != longint'(FRAME_SAMPLES) * longint'(frames))
        fail($sformatf("channel %0d advanced %0d samples in %0d processed frames", ch, n, frames));
    end

  // Expect START accepted once the frame has ended
  note("START once the frame has ended");
  reg_write(REG_BIST_CTRL, BIST_START);
  reg_expect(REG_BIST_CTRL, 32'(1) << BIST_BUSY, 32'(1) << BIST_BUSY, "BIST_CTRL BUSY after START once the frame has ended");
  reg_wait(REG_BIST_CTRL, 32'(1) << BIST_BUSY, 32'h0, 100_000.0, "BIST BUSY", value);
  expect_equal(value & 32'h00FF_FF00, (all_memories << 16) | (all_memories << 8), "BIST_CTRL done and pass after the frame");
  reg_expect(REG_STATUS, 32'h0, 32'(1) << ST_BIST_REFUSED, "BIST_REFUSED after START once the frame has ended");
endtask

// ---------------------------------------------------------------------------
// Test mode: the core clock pad clocks the SPI and sample domains
// ---------------------------------------------------------------------------

task automatic test_mode_check();
  logic [31:0] value;
  int          rises [$];
  int          cycle;
  int          high_cycles;
  bit          previous;

  // Enter test mode with the chip held in reset, so that no domain sees the clock switch
  note("test mode with scan_en low: SPI and capture on core_clk");
  wait (spi_served == spi_request);
  rst_n = 1'b0;
  tmark_allowed = 1'b0;
  #(50.0);
  test_mode = 1'b1;
  #(50.0);
  rst_n = 1'b1;

  // Registers through the SPI logic on core_clk, one bit a core cycle, from the first cycle after reset
  spi_core_clocked(CMD_WRITE, REG_W_THRESH, 32'h0045_3525, value);
  spi_core_clocked(CMD_READ, REG_W_THRESH, 32'h0, value);
  expect_equal(value & 32'h00FF_FFFF, 32'h0045_3525, "W_THRESH in test mode");
  spi_core_clocked(CMD_READ, REG_ID, 32'h0, value);
  expect_equal(value, ID_BASE | 32'(lanes), "ID in test mode");

  // Capture takes one sample a core cycle, so tmark comes every EPOCH_LEN core cycles for one cycle
  spi_core_clocked(CMD_WRITE, REG_EPOCH_LEN, 32'd1024, value);
  spi_core_clocked(CMD_WRITE, REG_CTRL, CTRL_CAPTURE_EN, value);
  previous = 1'b0;
  high_cycles = 0;
  for (cycle = 0; cycle < 4000 && rises.size() < 3; cycle++) begin
    @(negedge core_clk);
    if (tmark === 1'b1) begin
      high_cycles++;
      if (!previous)
        rises.push_back(cycle);
    end
    previous = tmark === 1'b1;
  end
  if (rises.size() < 3) begin
    fail($sformatf("test mode: %0d tmark pulses in 4000 core cycles of capture, expected 3", rises.size()));
  end else begin
    note($sformatf("test mode: tmark every %0d and %0d core cycles", rises[1] - rises[0], rises[2] - rises[1]));
    if (rises[1] - rises[0] != 1024 || rises[2] - rises[1] != 1024)
      fail($sformatf("test mode: tmark every %0d and %0d core cycles, expected 1024",
                     rises[1] - rises[0], rises[2] - rises[1]));
    if (high_cycles != 3)
      fail($sformatf("test mode: tmark high for %0d core cycles over 3 pulses, expected 3", high_cycles));
  end
  spi_core_clocked(CMD_WRITE, REG_CTRL, 32'h0, value);
  test_mode_tracking();

  // Leave test mode the same way
  wait (spi_served == spi_request);
  rst_n = 1'b0;
  #(50.0);
  test_mode = 1'b0;
  #(50.0);
  rst_n = 1'b1;
  #(100.0);
endtask

// Track the first channel of each lane in test mode. Samples arrive one a core cycle, three times
// faster than a lane correlates them, so the scheduler skips frames, and every processed frame must
// still run whole.
localparam int TEST_MODE_CYCLES = 12000;

task automatic test_mode_tracking();
  logic [31:0] value;
  logic [31:0] words[];
  logic [31:0] seen[];
  logic [31:0] frames;
  context_t    ctx;
  longint      samples;

  note("test mode: track the first channel of each lane on core_clk");
  for (int lane = 0; lane < lanes; lane++) begin
    base_ctx[5 * lane] = gouda_ref::ctx_default(5 * lane);
    words = new[24];
    foreach (words[i])
      words[i] = gouda_ref::ctx_word(base_ctx[5 * lane], i);
    spi_core_burst(CMD_WRITE, ctx_address(5 * lane, 0, 0), words, seen);
    spi_core_clocked(CMD_WRITE, REG_CH_CTRL + 16'(5 * lane), CH_ENABLE, value);
  end
  spi_core_clocked(CMD_WRITE, REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN, value);
  repeat (TEST_MODE_CYCLES) @(negedge core_clk);
  spi_core_clocked(CMD_WRITE, REG_CTRL, 32'h0, value);
  repeat (3 * FRAME_CYCLES) @(negedge core_clk);

  // Whole frames processed, the rest skipped
  words = new[3];
  spi_core_burst(CMD_READ, REG_FRAME_COUNT, words, seen);
  frames = seen[0];
  note($sformatf("test mode: FRAME_COUNT %0d, BUSY_COUNT %0d, OVERRUN_COUNT %0d", seen[0], seen[1], seen[2]));
  if (frames == 0 || seen[2] == 0)
    fail("test mode: no frame processed, or none skipped with a sample every core cycle");
  if (seen[1] != 32'(FRAME_CYCLES) * frames)
    fail($sformatf("test mode: BUSY_COUNT %0d is not %0d cycles for each of %0d frames", seen[1], FRAME_CYCLES, frames));

  // Each channel advanced by exactly the processed frames. Epochs come every 1024 samples here, so the
  // loop filter has rewritten word 11, and only the L1 carrier phase is compared.
  for (int lane = 0; lane < lanes; lane++) begin
    words = new[24];
    spi_core_burst(CMD_READ, ctx_address(5 * lane, 0, 0), words, seen);
    foreach (seen[i])
      ctx[32 * i +: 32] = seen[i];
    samples = gouda_ref::ctx_samples(base_ctx[5 * lane], ctx);
    if (samples != longint'(FRAME_SAMPLES) * longint'(frames))
      fail($sformatf("test mode: channel %0d advanced %0d samples in %0d processed frames", 5 * lane, samples, frames));
  end

  test_mode_late_read();
endtask

// With SPI on core_clk a word shifts out in 32 core cycles, so a read behind a pending TRK_RESET,
// which waits up to a slot, returns several late words before the context as the reset left it.
localparam int TEST_MODE_READ_WORDS = 16;
localparam int TEST_MODE_RESET_CYCLE = 40;

// Core cycles from a register read's fetch to the landing of a write started when the read ends
localparam int TEST_MODE_READ_TO_WRITE = 112;

task automatic test_mode_late_read();
  logic [31:0] value;
  logic [31:0] words[];
  logic [31:0] late[];
  logic [31:0] seen[];
  int          late_words;

  note("test mode: a context read behind TRK_RESET");
  spi_core_clocked(CMD_WRITE, REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN, value);
  repeat (2 * FRAME_CYCLES) @(negedge core_clk);

  // Frames run back to back here, so BUSY_COUNT gives the slot cycle. Land the request early in a slot.
  spi_core_clocked(CMD_READ, REG_BUSY_COUNT, 32'h0, value);
  repeat ((2 * SLOT_CYCLES + TEST_MODE_RESET_CYCLE - int'(value % SLOT_CYCLES) - TEST_MODE_READ_TO_WRITE) % SLOT_CYCLES)
    @(negedge core_clk);
  spi_core_clocked(CMD_WRITE, REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN | CTRL_TRK_RESET, value);
  words = new[TEST_MODE_READ_WORDS];
  spi_core_burst(CMD_READ, ctx_address(0, 4, 0), words, late);
  spi_core_clocked(CMD_WRITE, REG_CTRL, 32'h0, value);
  spi_core_burst(CMD_READ, ctx_address(0, 4, 0), words, seen);

  // The late words come first, then every word is the context word
  late_words = 0;
  while (late_words < TEST_MODE_READ_WORDS && late[late_words] === LATE_WORD)
    late_words++;
  note($sformatf("test mode: %0d late words, then the context", late_words));
  if (late_words < 2 || late_words > TEST_MODE_READ_WORDS - 4)
    fail($sformatf("test mode: %0d of %0d words of a read behind TRK_RESET were late", late_words, TEST_MODE_READ_WORDS));
  for (int i = late_words; i < TEST_MODE_READ_WORDS; i++)
    if (late[i] !== seen[i])
      fail($sformatf("test mode: word %0d of a read behind TRK_RESET is %08h, expected %08h", i, late[i], seen[i]));
  spi_core_clocked(CMD_READ, REG_STATUS, 32'h0, value);
  if (!value[ST_SPI_LATE] || !value[ST_TRK_RESET_DONE])
    fail($sformatf("test mode: STATUS %08h after a late read, expected SPI_LATE and TRK_RESET_DONE", value));
  spi_core_clocked(CMD_WRITE, REG_STATUS, 32'(1) << ST_SPI_LATE, value);
endtask

// ---------------------------------------------------------------------------
// A host load just after a channel's slot, against the store of that slot
// ---------------------------------------------------------------------------

localparam int RACE_EPOCH = 24'hFF_FFFF;

task automatic test_ctx_race();
  logic [31:0] words[];
  logic [31:0] value;
  logic [31:0] marker;
  context_t    seen;
  longint      frame;
  longint      n;
  realtime     planned;
  int          ch;
  int          landing [8] = '{-1, 1, 3, 5, 8, 12, 20, 40};

  note("lane 0 with every channel running, no epoch in the run");
  configure(RACE_EPOCH, 32'h0000_0000);
  capture_start(32'h0);
  wait_aligned();
  load_channels(32'h0000_001F);
  enable_channels(32'h0000_001F, CH_ENABLE);
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);
  wait_frames(2.0);
  calibrate_slots();

  // A lane-owned write to a running channel is dropped
  reg_write(ctx_address(2, 0, 0), 32'hDEAD_0002);
  reg_expect(REG_STATUS, 32'(1) << ST_CTX_REJECTED, 32'(1) << ST_CTX_REJECTED, "CTX_REJECTED after a write to a running channel");
  status_clear(32'(1) << ST_CTX_REJECTED);

  // Disable a channel just after its slot starts, so that the slot still stores, then write its phase
  // as soon after the store as the SPI allows; one word lands at most every 285 core cycles.
  for (int trial = 0; trial < 8 && errors == 0; trial++) begin
    ch = trial % 5;
    marker = 32'hC0DE_0001 + 32'(trial) * 32'h0002_0002;
    frame = next_frame_for(ch, 3.0 * core_period_ns, write_land_ns());
    ch_ctrl_at(frame, ch, 3, ch, 32'h0);
    planned = slot_time(frame, ch) + real'(SLOT_CYCLES - 1 + landing[trial]) * core_period_ns - write_land_ns();
    if ($realtime > planned + core_period_ns)
      note($sformatf("write lands %0.1f cycles later than planned", ($realtime - planned) / core_period_ns));
    wait_until(planned);
    reg_write(ctx_address(ch, 0, 0), marker);
    reg_read(REG_STATUS, value);
    reg_wait(REG_CH_STATUS + 16'(ch), 32'h1, 32'h1, 10000.0, "IDLE after a disable", words[0]);
    wait_frames(2.0);
    ctx_read(ch, seen);
    if (value[ST_CTX_REJECTED]) begin
      note($sformatf("write %0d cycles after the store was rejected", landing[trial]));
      ctx_whole_check(base_ctx[ch], seen, ch, "context after a rejected write", n);
      if (landing[trial] >= 8)
        fail($sformatf("channel %0d: write %0d cycles after its store was rejected", ch, landing[trial]));
    end else begin
      note($sformatf("write %0d cycles after the store was taken", landing[trial]));
      if (seen[31:0] !== marker)
        fail($sformatf("channel %0d phase %08h, expected the accepted host write %08h", ch, seen[31:0], marker));
    end
    status_clear(32'(1) << ST_CTX_REJECTED);

    // Reload the idle channel at once and see the load stay
    base_ctx[ch] = gouda_ref::ctx_default(ch);
    ctx_load(ch, base_ctx[ch]);
    reg_expect(REG_STATUS, 32'h0, 32'(1) << ST_CTX_REJECTED, "CTX_REJECTED after loading an idle channel");
    wait_frames(1.5);
    ctx_read(ch, seen);
    if (seen !== base_ctx[ch])
      fail($sformatf("channel %0d load was overwritten while idle", ch));
    reg_write(REG_CH_CTRL + 16'(ch), CH_ENABLE);
  end
endtask

// ---------------------------------------------------------------------------
// Page flip during a long page read
// ---------------------------------------------------------------------------

task automatic test_page_hold();
  logic [31:0] words[];
  logic [31:0] value;
  header_t header;
  record_t record;
  logic [31:0] mask;

  mask = (32'(1) << (channels - 1)) | 32'h0000_0021;
  note($sformatf("channels 0, 5 and %0d with a page every two frames", channels - 1));
  configure(1024, 32'h0000_0000);
  capture_start(32'h0);
  wait_aligned();
  load_channels(mask);
  enable_channels(mask, CH_ENABLE);
  reg_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_TRK_EN);
  do
    next_page(HEADER_WORDS, 100.0, words, header);
  while (header.due_mask != mask && errors == 0);
  status_clear(32'(1) << ST_PAGE_OVERWRITTEN);

  // A short read between flips overwrites nothing
  wait_irq(100.0, "a page");
  page_take(HEADER_WORDS, words, header);
  reg_expect(REG_STATUS, 32'h0, 32'(1) << ST_PAGE_OVERWRITTEN, "PAGE_OVERWRITTEN after a short read");

  // A whole-page read spans many flips and keeps its page
  note("read the whole page across flips");
  wait_irq(100.0, "a page");
  page_read(256, words);
  header = gouda_ref::header_decode(words);
  note($sformatf("held page of epoch %0d", header.epoch));
  for (int ch = 0; ch < channels; ch++)
    if (mask[ch]) begin
      record = gouda_ref::record_decode(words, ch);
      note($sformatf("record of channel %0d, read %0d words into the transfer, is of epoch %0d",
                     ch, HEADER_WORDS + RECORD_WORDS * ch, record.epoch));
      if (record.epoch[0] !== header.epoch[0] || record.epoch < header.epoch[15:0])
        fail($sformatf("record of channel %0d read from epoch %0d within the page of epoch %0d",
                       ch, record.epoch, header.epoch));
    end
  reg_expect(REG_STATUS, 32'(1) << ST_PAGE_OVERWRITTEN, 32'(1) << ST_PAGE_OVERWRITTEN, "PAGE_OVERWRITTEN after a long read");
  status_clear((32'(1) << ST_PAGE_OVERWRITTEN) | (32'(1) << ST_PAGE_READY));

  // A new read takes the page ready now
  wait_irq(100.0, "a page");
  page_take(HEADER_WORDS, words, header);
  reg_read(REG_EPOCH_NOW, value);
  if (header.epoch + 2 < value || header.epoch > value)
    fail($sformatf("page of epoch %0d read while EPOCH_NOW is %0d", header.epoch, value));
endtask
