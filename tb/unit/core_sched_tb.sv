// Frame scheduler bench

`timescale 1ns/1ps

module core_sched_tb;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.0725 core_clk = ~core_clk;
  always #12.2185 smp_clk = ~smp_clk;

  // Sample side model
  typedef enum int {
    NOMINAL,
    BURST,
    PAUSED
  } writer_mode_t;

  writer_mode_t writer_mode = NOMINAL;
  int words_written = 0;
  logic [8:0] wptr_gray = '0;
  logic [4*42-1:0] tags = '0;
  logic wr_enable = 1'b0;
  logic [7:0] wr_addr = '0;
  logic [31:0] wr_data = '0;
  bit write_pending = 1'b0;
  int phase = 0;
  int write_limit = -1;
  realtime frame_written_at [int];

  function automatic logic [31:0] word_value(input int word);
    return 32'(word) ^ 32'h5A00_0000;
  endfunction

  function automatic logic [41:0] tag_value(input int frame);
    return {frame % 3 == 0, 9'((frame * 37) % 512), 32'(frame + 1000)};
  endfunction

  always @(negedge smp_clk) begin
    wr_enable <= 1'b0;
    if (write_pending) begin
      words_written = words_written + 1;
      wptr_gray <= 9'(words_written) ^ (9'(words_written) >> 1);
      if (words_written % 64 == 0) begin
        frame_written_at[words_written / 64 - 1] = $realtime;
      end
      write_pending = 1'b0;
    end
    if ((writer_mode == BURST || (writer_mode == NOMINAL && phase == 7))
        && (write_limit < 0 || words_written < write_limit)) begin
      if (words_written % 64 == 0) begin
        tags[42 * ((words_written / 64) % 4) +: 42] <= tag_value(words_written / 64);
      end
      wr_enable <= 1'b1;
      wr_addr <= 8'(words_written);
      wr_data <= word_value(words_written);
      write_pending = 1'b1;
    end
    phase = (phase + 1) % 8;
  end

  // Buffers, with the write port on the sample clock
  logic        buf_read;
  logic [7:0]  buf_addr;
  logic [31:0] buf_l1_data;
  logic [31:0] buf_l2_data;

  sram_2p_256x32 u_buf_l1 (
    .wr_clk(smp_clk), .wr_enable(wr_enable), .wr_addr(wr_addr), .wr_data(wr_data),
    .rd_clk(core_clk), .rd_rst_n(rst_n), .rd_enable(buf_read), .rd_addr(buf_addr),
    .rd_data(buf_l1_data), .bist_clk(core_clk), .bist_en(1'b0), .bist_write(1'b0),
    .bist_read(1'b0), .bist_addr('0), .bist_wdata('0)
  );

  sram_2p_256x32 u_buf_l2 (
    .wr_clk(smp_clk), .wr_enable(wr_enable), .wr_addr(wr_addr), .wr_data(~wr_data),
    .rd_clk(core_clk), .rd_rst_n(rst_n), .rd_enable(buf_read), .rd_addr(buf_addr),
    .rd_data(buf_l2_data), .bist_clk(core_clk), .bist_en(1'b0), .bist_write(1'b0),
    .bist_read(1'b0), .bist_addr('0), .bist_wdata('0)
  );

  // Register model: the request falls in the cycle after the clear
  logic trk_en = 1'b0;
  logic trk_reset_req = 1'b0;
  logic trk_clear;

  always @(posedge core_clk) begin
    if (trk_clear) begin
      trk_reset_req <= 1'b0;
    end
  end

  logic [31:0] bus_l1_word;
  logic [31:0] bus_l2_word;
  logic [1:0]  bus_pair;
  logic        bus_valid;
  logic        slot_start;
  logic [2:0]  slot_channel;
  logic        store_start;
  logic        frame_has_epoch;
  logic [8:0]  frame_epoch_offset;
  logic [31:0] frame_epoch_number;
  logic        frame_done;
  logic        busy;
  logic        frame_count_inc;
  logic [2:0]  overrun_inc;

  frame_sched dut (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .wptr_gray          (wptr_gray),
    .tags               (tags),
    .trk_en             (trk_en),
    .trk_reset_req      (trk_reset_req),
    .trk_clear          (trk_clear),
    .buf_read           (buf_read),
    .buf_addr           (buf_addr),
    .buf_l1_data        (buf_l1_data),
    .buf_l2_data        (buf_l2_data),
    .bus_l1_word        (bus_l1_word),
    .bus_l2_word        (bus_l2_word),
    .bus_pair           (bus_pair),
    .bus_valid          (bus_valid),
    .slot_start         (slot_start),
    .slot_channel       (slot_channel),
    .store_start        (store_start),
    .frame_has_epoch    (frame_has_epoch),
    .frame_epoch_offset (frame_epoch_offset),
    .frame_epoch_number (frame_epoch_number),
    .frame_done         (frame_done),
    .busy               (busy),
    .frame_count_inc    (frame_count_inc),
    .overrun_inc        (overrun_inc)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR at %0t: %s", $time, what);
      end
    end
  endtask

  // Slot checker
  bit in_slot = 1'b0;
  int cycle = 0;
  int slot = 0;
  int frame = -1;
  int expected_frame = -1;
  int expected_skip = 0;
  int frames_done = 0;
  int frames_started = 0;
  int overrun_total = 0;
  int clears = 0;
  bit done_due = 1'b0;
  bit clear_due = 1'b0;
  int bursts_checked = 0;

  always @(negedge core_clk) begin
    if (rst_n) begin
      // Follow the slot cycle
      if (in_slot) begin
        cycle++;
        if (cycle == 292) begin
          in_slot = 1'b0;
          if (slot == 4) begin
            done_due = 1'b1;
          end
        end
      end

      check(frame_done == done_due, "frame_done is not one cycle after the last store");
      check(frame_count_inc == frame_done, "frame counter does not follow frame_done");
      if (frame_done) begin
        frames_done++;
      end

      // A clear lands only at a slot boundary or while idle
      if (trk_clear) begin
        clears++;
        check(!in_slot, "trk_clear inside a slot");
        check(!slot_start, "slot started with trk_clear");
        check(!frame_done, "frame completed with trk_clear");
        slot = 0;
        expected_frame = -1;
      end
      done_due = 1'b0;

      if (slot_start) begin
        check(!in_slot, $sformatf("slot started at cycle %0d", cycle));
        in_slot = 1'b1;
        cycle = 0;
        if (slot_channel == 3'd0) begin
          frame = int'(frame_epoch_number) - 1000;
          frames_started++;
          check(frame_written_at.exists(frame) && frame_written_at[frame] < $realtime,
                $sformatf("frame %0d started before it was written", frame));
          if (expected_frame >= 0) begin
            check(frame == expected_frame + expected_skip,
                  $sformatf("started frame %0d, expected %0d", frame, expected_frame + expected_skip));
            check(int'(overrun_inc) == expected_skip, $sformatf("overrun %0d, expected %0d", overrun_inc, expected_skip));
          end
          overrun_total += int'(overrun_inc);
          expected_frame = frame + 1;
          expected_skip = 0;
          slot = 0;
        end else begin
          check(overrun_inc == '0, "overrun outside a frame start");
          slot++;
          check(int'(slot_channel) == slot, $sformatf("slot channel %0d, expected %0d", slot_channel, slot));
        end
      end else begin
        check(overrun_inc == '0, "overrun without slot_start");
      end

      // Check the phase strobes and the sample bus
      check(busy == in_slot, "busy does not match the slot");
      check(store_start == (in_slot && cycle == 280), "store_start off cycle 280");
      check(bus_valid == (in_slot && cycle >= 16 && cycle <= 271), $sformatf("bus_valid wrong at cycle %0d", cycle));
      if (in_slot) begin
        check({frame_has_epoch, frame_epoch_offset, frame_epoch_number} == tag_value(frame),
              "frame tag not held for the frame");
      end
      if (bus_valid) begin
        int word;
        word = 64 * frame + (cycle - 16) / 4;
        check(int'(bus_pair) == (cycle - 16) % 4, "pair index wrong");
        check(bus_l1_word == word_value(word) && bus_l2_word == ~word_value(word),
              $sformatf("bus word %h at cycle %0d of frame %0d, expected word %0d", bus_l1_word, cycle, frame, word));
        if (cycle == 271) begin
          bursts_checked++;
        end
      end
    end
  end

  // Drive just after the falling edge, once the checker has run
  task automatic after_negedge();
    @(negedge core_clk);
    #1;
  endtask

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // Enable tracking between two pointer steps and predict the first frame
  task automatic enable_tracking();
    int written;
    @(posedge write_pending);
    #60;
    @(posedge core_clk);
    written = words_written;
    trk_en = 1'b1;
    expected_frame = (written + 63) / 64;
    expected_skip = 0;
  endtask

  initial begin
    $display("sched: reset and capture");
    core_cycles(4);
    rst_n = 1'b1;
    core_cycles(3);
    check(!busy && !bus_valid && !slot_start && !trk_clear && !buf_read, "outputs active while idle");
    core_cycles(24 * 150);

    $display("sched: enable tracking, first frame at or after the pointer");
    enable_tracking();
    core_cycles(1536 * 5);
    check(frames_started >= 4 && frames_done >= 3, $sformatf("%0d frames started, %0d done", frames_started, frames_done));

    $display("sched: TRK_RESET in mid-frame waits for the slot boundary");
    after_negedge();
    while (!(in_slot && slot == 2 && cycle == 100)) begin
      after_negedge();
    end
    trk_reset_req = 1'b1;
    begin
      int clears_before;
      int waited;
      int restart_frame;
      clears_before = clears;
      waited = 0;
      while (!trk_clear) begin
        after_negedge();
        waited++;
      end
      check(waited == 292 - 100, $sformatf("clear after %0d cycles, expected %0d", waited, 292 - 100));
      restart_frame = (words_written + 63) / 64;
      after_negedge();
      check(clears == clears_before + 1 && !trk_clear, "trk_clear not a single pulse");
      core_cycles(300);
      check(!busy, "scheduler restarted within the interrupted frame");
      expected_frame = restart_frame;
    end
    core_cycles(1536 * 3);
    check(frames_started >= 6, "no restart after TRK_RESET");

    $display("sched: skip to the newest whole frame when three are waiting");
    while (!(in_slot && slot == 1 && cycle == 10)) begin
      @(posedge core_clk);
    end
    write_limit = 64 * (frame + 4);
    writer_mode = BURST;
    expected_skip = 2;
    while (!(slot_start && slot_channel == 3'd0)) begin
      @(posedge core_clk);
    end
    write_limit = -1;
    writer_mode = NOMINAL;
    core_cycles(1536 * 3);
    check(overrun_total == 2, $sformatf("overrun total %0d, expected 2", overrun_total));

    $display("sched: TRK_RESET while waiting for a frame");
    writer_mode = PAUSED;
    core_cycles(1600);
    check(!busy, "scheduler busy without frames");
    after_negedge();
    trk_reset_req = 1'b1;
    after_negedge();
    check(trk_clear, "clear not issued at once while waiting");
    core_cycles(4);

    $display("sched: TRK_RESET while tracking is disabled");
    trk_en = 1'b0;
    core_cycles(4);
    after_negedge();
    trk_reset_req = 1'b1;
    after_negedge();
    check(trk_clear, "clear not issued at once while idle");
    core_cycles(4);

    $display("sched: tracking disabled in mid-frame finishes the frame");
    writer_mode = NOMINAL;
    enable_tracking();
    while (!(in_slot && slot == 3)) begin
      @(posedge core_clk);
    end
    begin
      int done_before;
      done_before = frames_done;
      trk_en = 1'b0;
      core_cycles(700);
      check(frames_done == done_before + 1, "frame not finished after TRK_EN fell");
      core_cycles(2000);
      check(!busy && frames_done == done_before + 1, "frame started with tracking disabled");
    end

    $display("sched: %0d frames, %0d bursts checked, %0d clears", frames_done, bursts_checked, clears);
    check(bursts_checked >= 40, "too few bursts checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
