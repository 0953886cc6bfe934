// Lane slot bench against the reference model

`timescale 1ns/1ps

module lane_slot_tb;

  localparam int SLOT_CYCLES = 292;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        trk_clear = 1'b0;
  logic [31:0] bus_l1_word = '0;
  logic [31:0] bus_l2_word = '0;
  logic [1:0]  bus_pair = '0;
  logic        bus_valid = 1'b0;
  logic        slot_start = 1'b0;
  logic [2:0]  slot_channel = '0;
  logic        store_start = 1'b0;
  logic        frame_has_epoch = 1'b0;
  logic [8:0]  frame_epoch_offset = '0;
  logic [31:0] frame_epoch_number = '0;
  logic [4:0]  ch_enable = '0;
  logic [4:0]  ch_arm = '0;
  logic [79:0] ch_start_epoch = '0;
  logic [23:0] w_thresh = 24'h302010;
  logic [4:0]  ch_busy;
  logic [4:0]  arm_missed;
  logic        record_lost;
  logic        host_req = 1'b0;
  logic        host_write = 1'b0;
  logic [5:0]  host_addr = '0;
  logic [63:0] host_wdata = '0;
  logic [63:0] host_wmask = '0;
  logic        host_ack;
  logic [63:0] host_rdata;
  logic        loop_req = 1'b0;
  logic [5:0]  loop_addr = '0;
  logic [63:0] loop_wdata = '0;
  logic [63:0] loop_wmask = '0;
  logic        loop_ack;
  logic        res_valid;
  logic [31:0] res_word;
  logic        res_last;
  logic        res_ready = 1'b1;
  logic        bist_en = 1'b0;
  logic        bist_enable = 1'b0;
  logic        bist_write = 1'b0;
  logic [5:0]  bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_rdata;

  trk_lane #(.LANE(1)) dut (
    .core_clk           (clk),
    .core_rst_n         (rst_n),
    .test_mode          (test_mode),
    .trk_clear          (trk_clear),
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
    .ch_enable          (ch_enable),
    .ch_arm             (ch_arm),
    .ch_start_epoch     (ch_start_epoch),
    .w_thresh           (w_thresh),
    .ch_busy            (ch_busy),
    .arm_missed         (arm_missed),
    .record_lost        (record_lost),
    .host_req           (host_req),
    .host_write         (host_write),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_wmask         (host_wmask),
    .host_ack           (host_ack),
    .host_rdata         (host_rdata),
    .loop_req           (loop_req),
    .loop_addr          (loop_addr),
    .loop_wdata         (loop_wdata),
    .loop_wmask         (loop_wmask),
    .loop_ack           (loop_ack),
    .res_valid          (res_valid),
    .res_word           (res_word),
    .res_last           (res_last),
    .res_ready          (res_ready),
    .bist_en            (bist_en),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .bist_wmask         ({64{1'b1}}),
    .bist_rdata         (bist_rdata)
  );

  always #4 clk = ~clk;

  int errors = 0;
  int received = 0;
  logic [32:0] expected_records [$];
  logic [4:0]  missed_seen = '0;
  int          lost_seen = 0;
  logic [63:0] frame_words [64];
  int          slot_cycle = -1;
  logic [31:0] records_taken [$];
  bit          keep_records = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 30) $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Take records and compare them in order
  always @(posedge clk) begin
    if (res_valid && res_ready && keep_records) begin
      records_taken.push_back(res_word);
    end else if (res_valid && res_ready) begin
      received++;
      if (expected_records.size() == 0) begin
        check(0, $sformatf("unexpected record word %08x", res_word));
      end else begin
        logic [32:0] expected;
        expected = expected_records.pop_front();
        check({res_last, res_word} == expected,
              $sformatf("record word %08x last %0d, expected %08x last %0d", res_word, res_last, expected[31:0], expected[32]));
      end
    end
    missed_seen <= missed_seen | arm_missed;
    if (record_lost) lost_seen++;
  end

  // Host port
  task automatic host_access(input logic write, input logic [5:0] addr, input logic [63:0] data,
                             input logic [63:0] mask, output logic [63:0] rdata, output int wait_cycles);
    @(negedge clk);
    host_req = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = data;
    host_wmask = mask;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!host_ack);
    rdata = host_rdata;
    @(negedge clk);
    host_req = 1'b0;
  endtask

  task automatic host_write64(input logic [5:0] addr, input logic [63:0] data);
    logic [63:0] unused;
    int cycles;
    host_access(1'b1, addr, data, '1, unused, cycles);
  endtask

  task automatic host_read64(input logic [5:0] addr, output logic [63:0] data);
    int cycles;
    host_access(1'b0, addr, '0, '0, data, cycles);
  endtask

  // Loop filter port, writes only
  task automatic loop_write(input logic [5:0] addr, input logic [63:0] data, input logic [63:0] mask,
                            output int wait_cycles);
    @(negedge clk);
    loop_req = 1'b1;
    loop_addr = addr;
    loop_wdata = data;
    loop_wmask = mask;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!loop_ack);
    @(negedge clk);
    loop_req = 1'b0;
  endtask

  // Drive one slot with the scheduler's timing
  task automatic run_slot(input int slot);
    for (int cycle = 0; cycle < SLOT_CYCLES; cycle++) begin
      @(negedge clk);
      slot_cycle = cycle;
      slot_start = cycle == 0;
      slot_channel = 3'(slot);
      store_start = cycle == 280;
      bus_valid = cycle >= 16 && cycle <= 271;
      if (bus_valid) begin
        bus_pair = 2'((cycle - 16) % 4);
        bus_l1_word = frame_words[(cycle - 16) / 4][31:0];
        bus_l2_word = frame_words[(cycle - 16) / 4][63:32];
      end
    end
    @(negedge clk);
    slot_cycle = -1;
    slot_start = 1'b0;
    store_start = 1'b0;
    bus_valid = 1'b0;
  endtask

  task automatic run_frame();
    for (int slot = 0; slot < 5; slot++) run_slot(slot);
  endtask

  // Model vectors
  logic [63:0] vectors [8192];
  int vp = 0;

  function automatic logic [63:0] take();
    take = vectors[vp];
    vp++;
  endfunction

  task automatic test_model_frames();
    string path;
    int frames;
    logic [63:0] word;
    if (!$value$plusargs("vectors=%s", path)) path = "build/lane/slot/vectors.hex";
    $readmemh(path, vectors);
    frames = int'(take());
    w_thresh = 24'(take());
    $display("- model frames: %0d, W_THRESH %06x", frames, w_thresh);

    // Write the five contexts through the host port
    for (int c = 0; c < 5; c++) begin
      for (int w = 0; w < 12; w++) begin
        host_write64(6'(12 * c + w), take());
      end
    end

    for (int frame = 0; frame < frames; frame++) begin
      int count;
      logic [4:0] missed_expected;
      word = take();
      frame_has_epoch = word[63];
      frame_epoch_offset = word[40:32];
      frame_epoch_number = word[31:0];
      for (int c = 0; c < 5; c++) begin
        word = take();
        ch_enable[c] = word[0];
        ch_arm[c] = word[1];
        ch_start_epoch[16*c +: 16] = word[31:16];
      end
      for (int w = 0; w < 64; w++) frame_words[w] = take();
      count = int'(take());
      for (int i = 0; i < count; i++) expected_records.push_back(33'(take()));
      missed_expected = 5'(take());
      missed_seen = '0;

      for (int slot = 0; slot < 5; slot++) run_slot(slot);
      repeat (30) @(negedge clk);
      $display("- frame %0d: epoch %0d at %0d, %0d record words expected, %0d left",
               frame, frame_epoch_number, frame_has_epoch ? int'(frame_epoch_offset) : -1, count,
               expected_records.size());
      check(expected_records.size() == 0, $sformatf("frame %0d: records missing", frame));
      expected_records.delete();
      check(missed_seen == missed_expected,
            $sformatf("frame %0d: ARM_MISSED %b, expected %b", frame, missed_seen, missed_expected));

      // Compare the stored context
      for (int c = 0; c < 5; c++) begin
        for (int w = 0; w < 10; w++) begin
          logic [63:0] stored;
          logic [63:0] expected;
          expected = take();
          host_read64(6'(12 * c + w), stored);
          check(stored == expected,
                $sformatf("frame %0d channel %0d word %0d: %016x, expected %016x", frame, c, w, stored, expected));
        end
      end

      // Apply the rate writes for the next frame
      count = int'(take());
      for (int i = 0; i < count; i++) begin
        logic [63:0] target;
        logic [63:0] data;
        logic [63:0] mask;
        logic [63:0] unused;
        int cycles;
        target = take();
        data = take();
        mask = take();
        if (target[8]) loop_write(target[5:0], data, mask, cycles);
        else host_access(1'b1, target[5:0], data, mask, unused, cycles);
      end
    end
    check(lost_seen == 0, "records lost with the port always ready");
  endtask


  function automatic logic [31:0] record_at(input int index);
    return index < records_taken.size() ? records_taken[index] : 32'd0;
  endfunction

  // Write channel 0 with windows that close every 40 pairs from pair 40
  task automatic setup_channel_zero();
    host_write64(6'd0, 64'h0);
    for (int w = 1; w < 10; w++) host_write64(6'(w), 64'h0);
    host_write64(6'd10, {1'b0, 31'h4000_0000, 32'h1234_5678});
    host_write64(6'd11, {1'b0, 31'h4000_0000, 32'h0765_4321});
    for (int w = 0; w < 64; w++) frame_words[w] = {32'(w * 32'h9e3779b9), 32'(w * 32'h7f4a7c15)};
  endtask

  // Ports: latency when idle, bit masks, loop filter ahead of the host
  task automatic test_ports();
    logic [63:0] data;
    int cycles;
    int loop_done;
    int host_done;
    host_access(1'b1, 6'd60, 64'h0123_4567_89ab_cdef, '1, data, cycles);
    check(cycles == 2, $sformatf("idle host write took %0d cycles", cycles));
    host_access(1'b0, 6'd60, '0, '0, data, cycles);
    check(cycles == 3, $sformatf("idle host read took %0d cycles", cycles));
    check(data == 64'h0123_4567_89ab_cdef, "host read data");
    host_access(1'b1, 6'd60, 64'hffff_ffff_0000_0000, 64'hffff_ffff_0000_0000, data, cycles);
    loop_write(6'd60, 64'h0000_0000_5555_aaaa, 64'h0000_0000_ffff_ffff, cycles);
    check(cycles == 2, $sformatf("idle loop write took %0d cycles", cycles));
    host_read64(6'd60, data);
    check(data == 64'hffff_ffff_5555_aaaa, $sformatf("masked halves read %016x", data));
    fork
      begin
        loop_write(6'd61, 64'h1111, '1, cycles);
        loop_done = $time;
      end
      begin
        host_access(1'b1, 6'd61, 64'h2222, '1, data, cycles);
        host_done = $time;
      end
    join
    check(loop_done < host_done, "loop filter not served before the host");
    host_read64(6'd61, data);
    check(data == 64'h2222, "host write after the loop write");
    $display("- ports: idle latencies and order checked");
  endtask

  // Swap priority: accesses issued in the load and store phases wait for them
  task automatic test_swap_priority();
    int host_cycle;
    int loop_cycle;
    logic [63:0] data;
    int cycles;
    frame_has_epoch = 1'b0;
    ch_enable = 5'b00001;
    ch_arm = '0;
    // Keep a dump that the model frames left pending out of the comparison
    keep_records = 1;
    fork
      run_slot(0);
      begin
        wait (slot_cycle == 2);
        host_access(1'b0, 6'd60, '0, '0, data, cycles);
        host_cycle = slot_cycle;
      end
      begin
        wait (slot_cycle == 282);
        loop_write(6'd62, 64'h3333, '1, loop_cycle);
      end
    join
    $display("- swap priority: host read done in slot cycle %0d, loop write waited %0d cycles", host_cycle, loop_cycle);
    check(host_cycle >= 14 && host_cycle <= 16, "host read during the load");
    check(data == 64'hffff_ffff_5555_aaaa, "host read data during the load");
    check(loop_cycle == 11, "loop write during the store");
    host_read64(6'd62, data);
    check(data == 64'h3333, "loop write after the store");
    keep_records = 0;
    records_taken.delete();
  endtask

  // Count the slot cycles until channel 0's busy flag falls, from a given cycle
  task automatic busy_fall(input int from, output int fall);
    int cycle;
    wait (slot_cycle == 0);
    cycle = 0;
    fall = -1;
    while (cycle < 2 * SLOT_CYCLES && fall < 0) begin
      @(negedge clk);
      cycle++;
      if (cycle > from && !ch_busy[0]) fall = cycle;
    end
  endtask

  // Busy flags, a dump left pending and its disabled dump
  task automatic test_busy_and_disabled_dump();
    logic [63:0] data;
    logic [31:0] header;
    int rise;
    int fall;
    setup_channel_zero();
    ch_enable = 5'b00001;
    ch_arm = '0;
    frame_has_epoch = 1'b1;
    frame_epoch_offset = 9'd511;
    frame_epoch_number = 32'd40;
    keep_records = 1;
    records_taken.delete();
    rise = -1;
    fall = -1;
    fork
      run_frame();
      begin
        wait (slot_cycle == 0);
        while (slot_cycle >= 0) begin
          @(posedge clk);
          if (rise < 0 && ch_busy[0]) rise = slot_cycle;
        end
      end
    join
    host_read64(6'd9, data);
    check(data[43] == 1'b1, "dump not pending after an epoch at offset 511");
    check(rise == 1, $sformatf("busy rose in slot cycle %0d", rise));
    check(ch_busy[0], "busy fell with a dump pending");
    header = record_at(0);
    check(records_taken.size() == 7 && header[31] == 1'b0, "latch record of the epoch");

    // Disable the channel; its next slot sends the pending dump
    ch_enable = 5'b00000;
    frame_has_epoch = 1'b0;
    records_taken.delete();
    fork
      run_slot(0);
      busy_fall(1, fall);
    join
    $display("- disabled dump: busy fell in slot cycle %0d, %0d record words", fall, records_taken.size());
    check(fall == SLOT_CYCLES, "busy fall after the disabled dump's store");
    check(records_taken.size() == 15, "one dump record");
    if (records_taken.size() == 15) begin
      header = record_at(0);
      check(header[31:30] == 2'b11, "dump header kind and disabled flag");
      check(header[15:0] == 16'd40, "dump header epoch");
      check(records_taken[1] == 32'h1234_5678, "dump record carrier rate");
    end
    host_read64(6'd9, data);
    check(data[43] == 1'b0, "pending bit not cleared");
    host_read64(6'd6, data);
    check(data[63:12] == '0, "integrators not cleared");

    // A channel disabled in mid-slot stays busy until its store
    ch_enable = 5'b00001;
    fall = -1;
    fork
      run_slot(0);
      begin
        wait (slot_cycle == 100);
        ch_enable = 5'b00000;
      end
      busy_fall(1, fall);
    join
    check(fall == SLOT_CYCLES, $sformatf("busy of a channel disabled in mid-slot fell in cycle %0d", fall));

    // A disabled channel without a dump does nothing in its slot
    records_taken.delete();
    fork
      run_slot(0);
      begin
        wait (slot_cycle == 2);
        host_access(1'b0, 6'd60, '0, '0, data, rise);
        check(rise == 3, "host read waited in an idle slot");
      end
    join
    check(records_taken.size() == 0 && ch_busy == '0, "idle slot did work");
    keep_records = 0;
  endtask

  // Full record buffers drop the newer records and pulse record_lost
  task automatic test_record_lost();
    logic [31:0] header;
    setup_channel_zero();
    ch_enable = 5'b00001;
    keep_records = 1;
    records_taken.delete();
    res_ready = 1'b0;
    lost_seen = 0;
    frame_has_epoch = 1'b1;
    frame_epoch_offset = 9'd10;
    frame_epoch_number = 32'h0001_0041;
    run_frame();
    frame_epoch_number = 32'h0001_0042;
    run_frame();
    check(lost_seen == 2, $sformatf("%0d records lost, expected 2", lost_seen));
    res_ready = 1'b1;
    repeat (40) @(negedge clk);
    $display("- record lost: %0d pulses, %0d words after release", lost_seen, records_taken.size());
    check(records_taken.size() == 22, "latch and dump kept");
    if (records_taken.size() == 22) begin
      header = record_at(0);
      check(header[31] == 1'b0 && header[15:0] == 16'h0041, "kept latch is the first");
      header = record_at(7);
      check(header[31] == 1'b1 && header[15:0] == 16'h0041, "kept dump is the first");
    end
    keep_records = 0;
    lost_seen = 0;
  endtask

  // Tracking clear empties the buffers and forgets pending dumps
  task automatic test_clear();
    setup_channel_zero();
    ch_enable = 5'b00001;
    res_ready = 1'b0;
    frame_has_epoch = 1'b1;
    frame_epoch_offset = 9'd511;
    run_frame();
    check(res_valid && ch_busy[0], "record and pending dump before the clear");
    @(negedge clk);
    trk_clear = 1'b1;
    ch_enable = '0;
    @(negedge clk);
    trk_clear = 1'b0;
    @(negedge clk);
    check(!res_valid && ch_busy == '0, "clear left a record or a busy channel");
    res_ready = 1'b1;
    run_frame();
    check(!res_valid && ch_busy == '0, "disabled channel worked after the clear");
    $display("- clear: buffers and pending dumps dropped");
  endtask

  // BIST port reaches the memory
  task automatic test_bist();
    @(negedge clk);
    bist_en = 1'b1;
    bist_enable = 1'b1;
    bist_write = 1'b1;
    bist_addr = 6'd63;
    bist_wdata = 64'hfeed_face_cafe_beef;
    @(negedge clk);
    bist_write = 1'b0;
    @(negedge clk);
    bist_enable = 1'b0;
    @(negedge clk);
    check(bist_rdata == 64'hfeed_face_cafe_beef, "BIST read");
    bist_en = 1'b0;
    $display("- BIST port checked");
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(!$isunknown({ch_busy, arm_missed, record_lost, host_ack, loop_ack, res_valid, res_last}),
          "control outputs unknown after reset");

    $display("- test: model frames");
    test_model_frames();

    // Drop what the model frames left pending before the directed tests
    @(negedge clk);
    trk_clear = 1'b1;
    @(negedge clk);
    trk_clear = 1'b0;

    $display("- test: control ports");
    test_ports();
    test_swap_priority();

    $display("- test: busy flags and disabled dump");
    test_busy_and_disabled_dump();

    $display("- test: record lost");
    test_record_lost();

    $display("- test: tracking clear");
    test_clear();

    $display("- test: BIST port");
    test_bist();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
