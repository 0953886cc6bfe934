// Loop filter bench

`timescale 1ns / 1ps

module host_loop_tb #(
  parameter int LANES = 4
);

  localparam int CHANNELS = 5 * LANES;
  localparam int SLOT_CYCLES = 292;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic trk_clear = 1'b0;

  always #4.0725 clk = ~clk;

  // Result streams
  logic [LANES-1:0]    res_valid;
  logic [LANES*32-1:0] res_word;
  logic [LANES-1:0]    res_last;
  logic [LANES-1:0]    res_ready;

  // Lane control ports
  logic [LANES-1:0]    loop_req;
  logic [5:0]          loop_addr;
  logic [63:0]         loop_wdata;
  logic [63:0]         loop_wmask;
  logic [LANES-1:0]    loop_ack = '0;

  // Page port and frame events
  logic                page_write;
  logic [7:0]          page_addr;
  logic [31:0]         page_wdata;
  logic                page_write_ready = 1'b1;
  logic                page_flip;
  logic                frame_done = 1'b0;
  logic                frame_has_epoch = 1'b0;
  logic [8:0]          frame_epoch_offset = '0;
  logic [31:0]         frame_epoch_number = '0;
  logic [31:0]         l1_if_rate = '0;
  logic [31:0]         l2_if_rate = '0;
  logic [9:0]          loop_gain = '0;
  logic                discont = 1'b0;
  logic [15:0]         overrun_count_low = '0;

  loop_filter #(.LANES(LANES)) u_loop (
    .clk                (clk),
    .rst_n              (rst_n),
    .trk_clear          (trk_clear),
    .res_valid          (res_valid),
    .res_word           (res_word),
    .res_last           (res_last),
    .res_ready          (res_ready),
    .loop_req           (loop_req),
    .loop_addr          (loop_addr),
    .loop_wdata         (loop_wdata),
    .loop_wmask         (loop_wmask),
    .loop_ack           (loop_ack),
    .page_write         (page_write),
    .page_addr          (page_addr),
    .page_wdata         (page_wdata),
    .page_write_ready   (page_write_ready),
    .page_flip          (page_flip),
    .frame_done         (frame_done),
    .frame_has_epoch    (frame_has_epoch),
    .frame_epoch_offset (frame_epoch_offset),
    .frame_epoch_number (frame_epoch_number),
    .l1_if_rate         (l1_if_rate),
    .l2_if_rate         (l2_if_rate),
    .loop_gain          (loop_gain),
    .discont            (discont),
    .overrun_count_low  (overrun_count_low)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR %s: got %08h, want %08h", what, got, want);
    end
  endtask

  // Lane stream queues
  logic [31:0] queue_word [LANES][512];
  logic        queue_last [LANES][512];
  int          queue_head [LANES];
  int          queue_tail [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_stream
    assign res_valid[l] = queue_head[l] != queue_tail[l];
    assign res_word[32*l+:32] = queue_word[l][queue_head[l] % 512];
    assign res_last[l] = queue_last[l][queue_head[l] % 512];
    always @(posedge clk) begin
      if (res_valid[l] && res_ready[l]) begin
        queue_head[l] <= queue_head[l] + 1;
      end
    end
  end

  task automatic push(input int lane, input logic [31:0] value, input logic last);
    queue_word[lane][queue_tail[lane] % 512] = value;
    queue_last[lane][queue_tail[lane] % 512] = last;
    queue_tail[lane]++;
  endtask

  // Lane control ports: acknowledge after a wait behind a context swap
  logic [63:0] loop_log_data [LANES][64];
  int          loop_log_count [LANES][64];
  int          mask_errors = 0;

  for (genvar l = 0; l < LANES; l++) begin : g_loop_port
    int wait_count = 0;
    always @(posedge clk) begin
      loop_ack[l] <= 1'b0;
      if (loop_req[l] && !loop_ack[l]) begin
        if (wait_count >= (l * 5 + 3) % 18) begin
          wait_count <= 0;
          loop_ack[l] <= 1'b1;
          loop_log_data[l][loop_addr] <= loop_wdata;
          loop_log_count[l][loop_addr] <= loop_log_count[l][loop_addr] + 1;
          if (loop_wmask !== 64'h7FFFFFFFFFFFFFFF) begin
            mask_errors++;
          end
        end else begin
          wait_count <= wait_count + 1;
        end
      end
    end
  end

  // Page memories, swapped on each flip
  logic [31:0] page_mem [2][256];
  int          active_page = 0;
  int          flips = 0;
  int          cycle = 0;
  int          last_write_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (page_write && page_write_ready) begin
      page_mem[active_page][page_addr] <= page_wdata;
      last_write_cycle <= cycle;
    end
    if (trk_clear) begin
      active_page <= 0;
    end else if (page_flip) begin
      active_page <= 1 - active_page;
      flips <= flips + 1;
    end
  end

  // Reference arithmetic
  function automatic logic [31:0] aiding(input logic [31:0] rate, input logic [31:0] if_rate);
    longint difference;
    longint quotient;
    difference = longint'($signed(rate - if_rate));
    quotient = (difference < 0 ? -difference : difference) * 60 / 77;
    return 32'(difference < 0 ? -quotient : quotient);
  endfunction

  typedef struct {
    logic        disabled;
    logic [3:0]  flags;
    logic [5:0]  prn;
    logic [15:0] epoch;
    logic [31:0] latch [6];
    logic [31:0] l1_rate;
    logic [30:0] l1_code;
    logic [17:0] sums [12];
  } record_t;

  record_t records [CHANNELS];

  function automatic logic [31:0] header_word(input record_t r, input int slot, input logic dump);
    return {dump, r.disabled, r.flags[2:0], 3'(slot), 2'd0, r.prn, r.epoch};
  endfunction

  // Expected page record, words 0 and 7 to 11, and the loop write
  function automatic void expect_dump(input record_t r, output logic [31:0] words [12], output logic [63:0] loop_data);
    logic signed [17:0] ip;
    logic [17:0]        ec;
    longint             ed;
    logic [19:0]        ed20;
    logic [31:0]        carrier;
    logic [31:0]        ed_shift;
    longint             code_sum;
    logic [30:0]        code;
    ip = $signed(r.sums[8]);
    ec = ip >= 0 ? r.sums[9] : 18'(-r.sums[9]);
    ed = 0;
    for (int k = 6; k <= 11; k++) begin
      longint v;
      if (k == 8 || k == 9) begin
        continue;
      end
      v = longint'($signed(r.sums[k]));
      v = v < 0 ? -v : v;
      ed = (k == 6 || k == 7) ? ed + v : ed - v;
    end
    ed20 = 20'(ed);
    carrier = l2_if_rate + aiding(r.l1_rate, l1_if_rate) + ({{14{ec[17]}}, ec} << loop_gain[4:0]);
    ed_shift = {{12{ed20[19]}}, ed20} << loop_gain[9:5];
    code_sum = longint'(r.l1_code) + longint'($signed(ed_shift));
    code = code_sum < 0 ? 31'd0 : code_sum > 64'h7FFFFFFF ? 31'h7FFFFFFF : 31'(code_sum);
    words[0] = {!r.disabled, r.disabled, r.flags[2:0], 5'd0, r.prn, r.epoch};
    for (int w = 1; w <= 6; w++) begin
      words[w] = r.latch[w - 1];
    end
    words[7] = carrier;
    words[8] = {1'b0, code};
    words[9] = {r.sums[8][17:2], r.sums[9][17:2]};
    words[10] = {r.sums[2][17:2], r.sums[3][17:2]};
    words[11] = {ec[17:2], ed20[19:4]};
    loop_data = {1'b0, code, carrier};
  endfunction

  // Random record with extreme values mixed in
  function automatic logic [17:0] random_sum();
    case ($urandom_range(0, 7))
      0: return 18'h1FFFF;
      1: return 18'h20000;
      2: return 18'(-1);
      default: return 18'($urandom);
    endcase
  endfunction

  function automatic record_t random_record(input int channel, input logic [15:0] epoch);
    record_t r;
    r.disabled = 1'b0;
    r.flags = 4'($urandom);
    r.prn = 6'(channel + 1);
    r.epoch = epoch;
    for (int w = 0; w < 6; w++) begin
      r.latch[w] = $urandom;
    end
    r.l1_rate = $urandom;
    r.l1_code = 31'($urandom);
    for (int k = 0; k < 12; k++) begin
      r.sums[k] = random_sum();
    end
    return r;
  endfunction

  task automatic push_latch(input int channel);
    int lane;
    int slot;
    lane = channel / 5;
    slot = channel % 5;
    push(lane, header_word(records[channel], slot, 1'b0), 1'b0);
    for (int w = 0; w < 6; w++) begin
      push(lane, records[channel].latch[w], w == 5);
    end
  endtask

  task automatic push_dump(input int channel);
    int lane;
    int slot;
    lane = channel / 5;
    slot = channel % 5;
    push(lane, header_word(records[channel], slot, 1'b1), 1'b0);
    push(lane, records[channel].l1_rate, 1'b0);
    push(lane, {1'b0, records[channel].l1_code}, 1'b0);
    for (int k = 0; k < 12; k++) begin
      push(lane, {{14{records[channel].sums[k][17]}}, records[channel].sums[k]}, k == 11);
    end
  endtask

  function automatic logic queues_empty();
    for (int l = 0; l < LANES; l++) begin
      if (queue_head[l] != queue_tail[l]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_empty();
    int guard;
    guard = 0;
    while (!queues_empty() && guard < 4000) begin
      @(posedge clk);
      guard++;
    end
    wait_cycles(80);
  endtask

  // The frame's tag stands until frame_done, which comes with the next
  // frame's tag when frames run back to back
  task automatic pulse_frame_done(input logic has_epoch, input logic [31:0] number, input logic [8:0] offset);
    @(negedge clk);
    frame_has_epoch = has_epoch;
    frame_epoch_number = number;
    frame_epoch_offset = offset;
    @(negedge clk);
    frame_done = 1'b1;
    frame_has_epoch = !has_epoch;
    frame_epoch_number = ~number;
    frame_epoch_offset = ~offset;
    @(negedge clk);
    frame_done = 1'b0;
  endtask

  // Check a channel's record in a page against the reference
  task automatic check_record(input int page, input int channel, input string tag);
    logic [31:0] words [12];
    logic [63:0] loop_data;
    expect_dump(records[channel], words, loop_data);
    for (int w = 0; w < 12; w++) begin
      check($sformatf("%s ch %0d word %0d", tag, channel, w), page_mem[page][16 + 12 * channel + w], words[w]);
    end
  endtask

  task automatic check_loop_write(input int channel, input string tag);
    logic [31:0] words [12];
    logic [63:0] loop_data;
    int          lane;
    int          address;
    expect_dump(records[channel], words, loop_data);
    lane = channel / 5;
    address = 12 * (channel % 5) + 11;
    check($sformatf("%s ch %0d loop write low", tag, channel), loop_log_data[lane][address][31:0], loop_data[31:0]);
    check($sformatf("%s ch %0d loop write high", tag, channel), loop_log_data[lane][address][63:32], loop_data[63:32]);
  endtask

  task automatic check_header(input int page, input logic [31:0] number, input int due, input logic [31:0] mask,
                              input int sequence_number, input logic [8:0] offset);
    check("header epoch", page_mem[page][0], number);
    check("header counts", page_mem[page][1], {8'd0, 8'(due), 8'(due), 8'(sequence_number)});
    check("header offset", page_mem[page][2], {23'd0, offset});
    check("header discont and overrun", page_mem[page][3], {overrun_count_low, 15'd0, discont});
    check("header due mask", page_mem[page][4], mask);
    for (int w = 5; w < 16; w++) begin
      check($sformatf("header word %0d", w), page_mem[page][w], 32'd0);
    end
  endtask

  // Divider cases: L1 rate, L1 IF rate, and the aiding worked out by hand
  localparam int CASES = 12;
  logic [31:0] case_rate [CASES] = '{32'd77, 32'hFFFFFFB3, 32'd1, 32'hFFFFFFFF, 32'd2, 32'hFFFFFFFE,
                                     32'd1000, 32'hFFFFFC18, 32'h7FFFFFFF, 32'h80000000, 32'h10000000, 32'd5};
  logic [31:0] case_if [CASES] = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
                                   32'd0, 32'd0, 32'd0, 32'd0, 32'h20000000, 32'hFFFFFFF0};
  logic [31:0] case_aiding [CASES] = '{32'h0000003C, 32'hFFFFFFC4, 32'h0, 32'h0, 32'h1, 32'hFFFFFFFF,
                                       32'h0000030B, 32'hFFFFFCF5, 32'h63BD81A8, 32'h9C427E57, 32'hF3884FCB,
                                       32'h00000010};

  int          drain_taken;
  int          drain_written;
  int          start_cycle;
  logic [31:0] due_mask;
  int          page;

  initial begin
    #4000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($urandom(7));
    for (int l = 0; l < LANES; l++) begin
      queue_head[l] = 0;
      queue_tail[l] = 0;
      for (int a = 0; a < 64; a++) begin
        loop_log_count[l][a] = 0;
      end
    end
    #30;
    rst_n = 1'b1;
    wait_cycles(4);

    // Aiding by 60/77, toward zero, with nothing else in the new rate
    $display("- aiding divider against hand-worked values, LANES=%0d", LANES);
    for (int i = 0; i < CASES; i++) begin
      l1_if_rate = case_if[i];
      records[0] = random_record(0, 16'd0);
      records[0].l1_rate = case_rate[i];
      records[0].sums[9] = '0;
      push_dump(0);
      wait_empty();
      check($sformatf("aiding case %0d record word 7", i), page_mem[active_page][16 + 7], case_aiding[i]);
      check($sformatf("aiding case %0d loop write", i), loop_log_data[0][11][31:0], case_aiding[i]);
    end

    // Code rate clamped at both ends
    $display("- code rate clamp");
    l1_if_rate = 32'd0;
    loop_gain = {5'd4, 5'd0};
    records[0] = random_record(0, 16'd0);
    records[0].l1_code = 31'h7FFFFFF0;
    records[0].sums[6] = 18'h1FFFF;
    records[0].sums[10] = 18'd0;
    records[0].sums[11] = 18'd0;
    push_dump(0);
    wait_empty();
    check("code rate clamped high", page_mem[active_page][16 + 8], 32'h7FFFFFFF);
    records[0].l1_code = 31'd5;
    records[0].sums[6] = 18'd0;
    records[0].sums[7] = 18'd0;
    records[0].sums[10] = 18'h20000;
    push_dump(0);
    wait_empty();
    check("code rate clamped low", page_mem[active_page][16 + 8], 32'h0);
    check("code rate clamped low, loop write", 32'(loop_log_data[0][11][62:32]), 32'h0);

    // Every channel due, records from all lanes at once in each slot
    $display("- full epoch, all lanes at once in each slot");
    l1_if_rate = 32'h0F000000;
    l2_if_rate = 32'h12345678;
    loop_gain = {5'd3, 5'd9};
    discont = 1'b1;
    overrun_count_low = 16'h00A5;
    for (int c = 0; c < CHANNELS; c++) begin
      records[c] = random_record(c, 16'd41);
    end
    records[2].disabled = 1'b1;
    drain_taken = 0;
    drain_written = 0;
    for (int slot = 0; slot < 5; slot++) begin
      @(negedge clk);
      start_cycle = cycle;
      for (int l = 0; l < LANES; l++) begin
        push_latch(5 * l + slot);
        push_dump(5 * l + slot);
      end
      while (!queues_empty() && cycle - start_cycle < SLOT_CYCLES) begin
        @(posedge clk);
      end
      if (cycle - start_cycle > drain_taken) begin
        drain_taken = cycle - start_cycle;
      end
      check($sformatf("slot %0d records taken within a slot", slot), 32'(queues_empty()), 32'd1);
      while (cycle - start_cycle < SLOT_CYCLES) begin
        @(posedge clk);
      end
      if (last_write_cycle - start_cycle > drain_written) begin
        drain_written = last_write_cycle - start_cycle;
      end
    end
    check("no flip before frame done", 32'(flips), 32'd0);
    page = active_page;
    pulse_frame_done(1'b1, 32'h00010029, 9'd300);
    wait_cycles(40);
    check("flip after frame done", 32'(flips), 32'd1);
    check("records written within a slot", 32'(drain_written < SLOT_CYCLES), 32'd1);
    $display("- drain: records taken in %0d cycles, written in %0d cycles, slot %0d", drain_taken, drain_written,
             SLOT_CYCLES);
    check_header(page, 32'h00010029, CHANNELS, 32'((64'd1 << CHANNELS) - 1), 0, 9'd300);
    for (int c = 0; c < CHANNELS; c++) begin
      check_record(page, c, "full epoch");
      if (c != 2) begin
        check_loop_write(c, "full epoch");
      end
    end
    check("disabled record makes no loop write", 32'(loop_log_count[0][12 * 2 + 11]), 32'd0);
    check("loop port mask", 32'(mask_errors), 32'd0);

    // A dump that lands in the next frame holds the flip back
    $display("- pending dump holds the flip");
    discont = 1'b0;
    loop_gain = {5'd31, 5'd0};
    due_mask = '0;
    for (int c = 0; c < CHANNELS; c += 3) begin
      records[c] = random_record(c, 16'd42);
      due_mask[c] = 1'b1;
    end
    for (int c = 0; c < CHANNELS; c += 3) begin
      push_latch(c);
      if (c != 0) begin
        push_dump(c);
      end
    end
    wait_empty();
    page = active_page;
    pulse_frame_done(1'b1, 32'h0001002A, 9'd7);
    wait_cycles(100);
    check("flip waits for the pending dump", 32'(flips), 32'd1);
    pulse_frame_done(1'b0, 32'h0001002A, 9'd0);
    push_dump(0);
    wait_empty();
    check("flip after the pending dump", 32'(flips), 32'd2);
    check_header(page, 32'h0001002A, (CHANNELS + 2) / 3, due_mask, 1, 9'd7);
    for (int c = 0; c < CHANNELS; c += 3) begin
      check_record(page, c, "pending");
    end

    // An epoch with nothing due flips with the header alone
    $display("- header alone");
    page = active_page;
    pulse_frame_done(1'b1, 32'h0001002B, 9'd511);
    wait_cycles(40);
    check("flip with nothing due", 32'(flips), 32'd3);
    check_header(page, 32'h0001002B, 0, 32'd0, 2, 9'd511);

    // Records wait while the pages are not ready
    $display("- page port not ready");
    page_write_ready = 1'b0;
    records[1] = random_record(1, 16'd44);
    push_latch(1);
    wait_cycles(50);
    check("record waits while not ready", 32'(queue_head[0] != queue_tail[0]), 32'd1);
    page_write_ready = 1'b1;
    wait_empty();
    check("record taken when ready", 32'(queue_head[0] == queue_tail[0]), 32'd1);

    // TRK_RESET in mid-record, then a clean epoch
    $display("- trk_clear in mid-record");
    records[3] = random_record(3, 16'd45);
    push_dump(3);
    wait_cycles(8);
    @(negedge clk);
    trk_clear = 1'b1;
    @(negedge clk);
    trk_clear = 1'b0;
    queue_head[0] = queue_tail[0];
    wait_cycles(60);
    records[4] = random_record(4, 16'd46);
    push_latch(4);
    push_dump(4);
    wait_empty();
    pulse_frame_done(1'b1, 32'h0001002E, 9'd1);
    wait_cycles(40);
    check("flip after trk_clear", 32'(flips), 32'd4);
    check_header(0, 32'h0001002E, 1, 32'h10, 0, 9'd1);
    check_record(0, 4, "after trk_clear");

    // Round robin: a lane with one record is not held behind another lane's queue
    $display("- round robin");
    records[1] = random_record(1, 16'd47);
    records[6] = random_record(6, 16'd47);
    @(negedge clk);
    for (int k = 0; k < 3; k++) begin
      push_dump(1);
    end
    push_latch(6);
    start_cycle = cycle;
    while (queue_head[1] != queue_tail[1] && cycle - start_cycle < 400) begin
      @(posedge clk);
    end
    check("lane 1 served before lane 0's queue", 32'(cycle - start_cycle < 60), 32'd1);
    wait_empty();

    $display("- %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
