// Gouda-TRK chip testbench

`timescale 1ns/1ps

module gouda_trk_tb;

  `include "gouda_trk_map.svh"

  // Clock periods in ns
  localparam real CORE_PERIOD_NS = 8.145;
  localparam real SMP_PERIOD_NS  = 24.437;
  localparam real SMP_LAUNCH_NS  = 9.0;

  // Chip pins
  logic       core_clk = 1'b0;
  logic       smp_clk = 1'b0;
  logic       spi_sck = 1'b0;
  logic       rst_n = 1'b1;
  logic [1:0] smp_l1_i = 2'b0;
  logic [1:0] smp_l1_q = 2'b0;
  logic [1:0] smp_l2_i = 2'b0;
  logic [1:0] smp_l2_q = 2'b0;
  logic       spi_cs_n = 1'b0;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  wire        tmark;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [5:0] scan_in = 6'b0;
  wire  [5:0] scan_out;

  gouda_trk dut (
    .core_clk  (core_clk),
    .smp_clk   (smp_clk),
    .spi_sck   (spi_sck),
    .rst_n     (rst_n),
    .smp_l1_i  (smp_l1_i),
    .smp_l1_q  (smp_l1_q),
    .smp_l2_i  (smp_l2_i),
    .smp_l2_q  (smp_l2_q),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .tmark     (tmark),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state
  string test = "workload";
  int    errors = 0;
  int    lanes = 3;
  int    channels = 15;
  real   core_period_ns = CORE_PERIOD_NS;
  real   smp_clock_ns = SMP_PERIOD_NS;
  real   watchdog_us = 4000.0;

  // Report progress
  function automatic void note(string message);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test, message);
  endfunction

  // Report a failed check and stop after too many
  bit finished = 1'b0;

  task automatic fail(string message);
    if (finished)
      return;
    errors++;
    $display("[%9.3f us] %s: ERROR %s", $realtime / 1000.0, test, message);
    if (errors >= 25)
      finish_bench();
  endtask

  task automatic expect_equal(logic [31:0] seen, logic [31:0] expected, string what);
    if (seen !== expected)
      fail($sformatf("%s is %08h, expected %08h", what, seen, expected));
  endtask

  // Print the verdict once; $finish still completes the current time step
  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      note("all checks passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test);
    end
    $finish;
  endtask

  `include "gouda_trk_host.svh"
  `include "gouda_trk_ref.svh"

  // Core clock, whose period a run may set
  initial begin : core_clock
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // Sample clock, at an offset from the core clock, with a period that a run may set
  initial begin : sample_clock
    #3.1;
    forever #(smp_clock_ns / 2.0) smp_clk = ~smp_clk;
  end

  // Sample sources
  localparam int SOURCE_NOISE = 0;
  localparam int SOURCE_FILE  = 1;
  localparam int STREAM_MAX   = 1 << 17;

  int          smp_source = SOURCE_NOISE;
  logic [31:0] noise_state = 32'h2545_F491;
  logic [8:0]  stream_lines [STREAM_MAX];
  int          stream_length = 0;

  // Sample-domain timeline, in rising edges of smp_clk
  longint  smp_edge = 0;
  realtime smp_edge_time = 0.0;
  realtime smp_last_edge_time = 0.0;
  real     smp_period_ns = SMP_PERIOD_NS;
  longint  stream_base = -1;
  realtime stream_base_time = 0.0;
  bit      align_pending = 1'b0;

  // Epoch marks seen on tmark
  longint epoch_edge = -1;
  int     epochs_seen = 0;
  bit     tmark_high = 1'b0;
  bit     tmark_allowed = 1'b1;
  int     epoch_spacing = 0;
  longint tmark_edges [$];

  // Sample of one edge: {l1_i, l1_q, l2_i, l2_q}
  function automatic logic [7:0] sample_for_edge(longint edge_index);
    logic [7:0] value;
    case (smp_source)
      SOURCE_FILE: begin
        if (stream_base < 0 || stream_length == 0)
          value = stream_lines[0][7:0];
        else if (edge_index - stream_base < longint'(stream_length))
          value = stream_lines[edge_index - stream_base][7:0];
        else
          value = stream_lines[stream_length - 1][7:0];
      end
      default: begin
        noise_state ^= noise_state << 13;
        noise_state ^= noise_state >> 17;
        noise_state ^= noise_state << 5;
        value = noise_state[7:0];
      end
    endcase
    return value;
  endfunction

  // Mark the epoch sample one edge before tmark is seen high
  task automatic watch_tmark();
    if (tmark === 1'b1) begin
      if (tmark_high)
        fail("tmark stayed high for more than one smp_clk cycle");
      else begin
        if (!tmark_allowed)
          fail("tmark rose while no sample was being captured");
        if (align_pending) begin
          stream_base = smp_edge - 1;
          stream_base_time = smp_last_edge_time;
          align_pending = 1'b0;
          epochs_seen = 0;
        end else begin
          if (epoch_spacing > 0 && epoch_edge >= 0 && smp_edge - 1 - epoch_edge != longint'(epoch_spacing))
            fail($sformatf("tmark came %0d samples after the previous one, expected %0d",
                           smp_edge - 1 - epoch_edge, epoch_spacing));
          epochs_seen++;
        end
        epoch_edge = smp_edge - 1;
        tmark_edges.push_back(epoch_edge);
      end
      tmark_high = 1'b1;
    end else begin
      tmark_high = 1'b0;
    end
  endtask

  // Drive samples 9 ns after each rising edge of smp_clk
  initial begin : sample_driver
    forever begin
      @(posedge smp_clk);
      smp_edge++;
      smp_last_edge_time = smp_edge_time;
      smp_edge_time = $realtime;
      if (smp_edge > 1)
        smp_period_ns = smp_edge_time - smp_last_edge_time;
      #1.0;
      if (rst_n && !test_mode)
        watch_tmark();
      #(SMP_LAUNCH_NS - 1.0);
      {smp_l1_i, smp_l1_q, smp_l2_i, smp_l2_q} = sample_for_edge(smp_edge + 1);
    end
  end

  // Time of a captured sample, counted from the epoch sample of epoch 0
  function automatic realtime sample_time(longint index);
    return stream_base_time + real'(index) * smp_period_ns;
  endfunction

  // Estimated start of a slot: a frame starts once its last word is written and the pointer has crossed.
  // Runs that time accesses against slots measure this latency from BUSY_COUNT first.
  real frame_latency_ns = 3.0 * SMP_PERIOD_NS + 4.0 * CORE_PERIOD_NS;

  function automatic realtime slot_time(longint frame, int slot);
    return sample_time(FRAME_SAMPLES * (frame + 1) - 1) + frame_latency_ns + real'(slot * SLOT_CYCLES) * core_period_ns;
  endfunction

  // Current frame being written, from the sample timeline
  function automatic longint frame_now();
    return (smp_edge - stream_base) / FRAME_SAMPLES;
  endfunction

  // First frame whose slot, less a lead time, is still ahead
  function automatic longint next_frame_for(int slot, real offset_ns, real lead_ns);
    longint frame = frame_now() - 1;
    while (slot_time(frame, slot) + offset_ns - lead_ns < $realtime + 20.0)
      frame++;
    return frame;
  endfunction

  // Wait until a time
  task automatic wait_until(realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Wait for a number of frames of samples
  task automatic wait_frames(real frames);
    #(frames * FRAME_SAMPLES * smp_clock_ns);
  endtask

  // Apply rst_n with the SPI bus idle
  task automatic chip_reset(real low_ns);
    wait (spi_served == spi_request);
    rst_n = 1'b0;
    #(low_ns);
    stream_base = -1;
    epoch_edge = -1;
    epochs_seen = 0;
    tmark_edges.delete();
    tmark_high = 1'b0;
    tmark_allowed = 1'b0;
    rst_n = 1'b1;
  endtask

  // Start capture and align the sample timeline on the first tmark
  task automatic capture_start(logic [31:0] ctrl_other);
    align_pending = 1'b1;
    tmark_allowed = 1'b1;
    reg_write(REG_CTRL, ctrl_other | CTRL_CAPTURE_EN);
  endtask

  // Stop capture; the current word completes, so tmark may still come for a few samples
  task automatic capture_stop(logic [31:0] ctrl_other);
    reg_write(REG_CTRL, ctrl_other & ~CTRL_CAPTURE_EN);
    #(12.0 * SMP_PERIOD_NS);
    tmark_allowed = 1'b0;
  endtask

  task automatic wait_aligned();
    realtime start = $realtime;
    while (align_pending) begin
      @(posedge smp_clk);
      if ($realtime - start > 2000.0) begin
        fail("no tmark within 2 us of enabling capture");
        return;
      end
    end
  endtask

  // Wait for the next page-ready interrupt
  task automatic wait_irq(real limit_us, string what);
    realtime start = $realtime;
    while (irq !== 1'b1) begin
      @(posedge core_clk);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("no irq within %0.1f us while waiting for %s", limit_us, what));
        return;
      end
    end
  endtask

  // Wait for the tmark of an epoch
  task automatic wait_epoch(int epoch, real limit_us);
    realtime start = $realtime;
    while (epochs_seen < epoch) begin
      @(posedge smp_clk);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("no tmark of epoch %0d within %0.1f us", epoch, limit_us));
        return;
      end
    end
  endtask

  // Chip identity and size
  task automatic read_identity();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== ID_BASE[31:8] || id[7:0] < 8'd2 || id[7:0] > 8'd4) begin
      fail($sformatf("ID is %08h, expected 475401 followed by LANES from 2 to 4", id));
      lanes = 3;
    end else begin
      lanes = int'(id[7:0]);
    end
    channels = 5 * lanes;
    note($sformatf("ID %08h, %0d lanes, %0d channels", id, lanes, channels));
  endtask

  // Load a channel's whole context in one burst
  task automatic ctx_load(int ch, context_t ctx);
    logic [31:0] words[];
    words = new[24];
    foreach (words[i])
      words[i] = gouda_ref::ctx_word(ctx, i);
    spi_write(ctx_address(ch, 0, 0), words);
  endtask

  // Read a channel's whole context
  task automatic ctx_read(int ch, output context_t ctx);
    logic [31:0] words[];
    spi_read(ctx_address(ch, 0, 0), 24, words);
    foreach (words[i])
      ctx[32 * i +: 32] = words[i];
  endtask

  // Check that STATUS holds none of a set of bits
  task automatic status_expect_clear(logic [31:0] bits, string when);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if ((status & bits) != 0)
      fail($sformatf("STATUS is %08h %s, bits %08h must be 0", status, when, bits));
  endtask

  `include "gouda_trk_pages.svh"
  `include "gouda_trk_scenario.svh"
  `include "gouda_trk_tests.svh"
  `include "gouda_trk_records.svh"

  // Watchdog
  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %s did not finish within %0.0f us", test, watchdog_us));
    finish_bench();
  end

  // Run the selected scenario, then the selected test
  initial begin : main
    string scenario;
    bit    has_scenario;
    bit    has_test;
    has_scenario = $value$plusargs("scenario=%s", scenario);
    has_test = $value$plusargs("test=%s", test);
    void'($value$plusargs("cases=%s", cases_dir));
    if (has_scenario)
      test = scenario;

    // Give the asynchronous clears an edge at power-up: spi_cs_n rises, then rst_n falls
    #1.0;
    spi_cs_n = 1'b1;
    #1.0;
    chip_reset(200.0);
    note($sformatf("core_clk %0.3f ns, smp_clk %0.3f ns, spi_sck %0.1f ns", core_period_ns, SMP_PERIOD_NS, SPI_PERIOD_NS));
    #100;
    read_identity();
    if (has_scenario) begin
      run_scenario(scenario);
      if (scenario == "workload")
        workload_figure();
      run_end_checks();
    end
    if (has_test) begin
      if (has_scenario) begin
        void'($value$plusargs("test=%s", test));
        note("reset the chip for the next test");
        chip_reset(200.0);
        smp_source = SOURCE_NOISE;
        #100;
      end
      case (test)
        "smp_reset":            test_smp_reset();
        "spi_reset":            test_spi_reset();
        "trk_reset":            test_trk_reset();
        "control_port":         test_control_port();
        "mbist":                test_mbist();
        "bist_frame":           test_bist_frame();
        "ctx_race":             test_ctx_race();
        "page_hold":            test_page_hold();
        "record_burst":         test_record_burst(4, 1'b0, 0.0);
        "record_burst_disable": test_record_burst(4, 1'b1, 0.0);
        "record_fast":          test_record_burst(2, 1'b0, 4.5);
        "frame_count_reset":    test_frame_count_reset();
        "carrier_saturation":   test_carrier_saturation();
        default:                fail($sformatf("unknown test %s", test));
      endcase
      run_end_checks();
    end
    if (!has_scenario && !has_test)
      fail("no +scenario or +test given");
    finish_bench();
  end

endmodule
