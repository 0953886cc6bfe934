// Memory BIST bench

`timescale 1ns/1ps

module core_mbist_tb #(
  parameter int LANES = 3,
  parameter int EXPECT_FAIL = 0
);

  localparam int MEMORIES = LANES + 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.0725 clk = ~clk;

  logic                bist_start = 1'b0;
  logic                trk_clear = 1'b0;
  logic                bist_busy;
  logic [LANES+3:0]    bist_done;
  logic [LANES+3:0]    bist_pass;
  logic                buf_bist_en;
  logic                buf_bist_write;
  logic                buf_bist_read;
  logic [7:0]          buf_bist_addr;
  logic [31:0]         buf_bist_wdata;
  logic [31:0]         buf_l1_rdata;
  logic [31:0]         buf_l2_rdata;
  logic                page_bist_en;
  logic                page_bist_enable;
  logic                page_bist_write;
  logic [7:0]          page_bist_addr;
  logic [31:0]         page_bist_wdata;
  logic [63:0]         page_bist_rdata;
  logic                ctx_bist_en;
  logic                ctx_bist_enable;
  logic                ctx_bist_write;
  logic [5:0]          ctx_bist_addr;
  logic [63:0]         ctx_bist_wdata;
  logic [64*LANES-1:0] ctx_bist_rdata;

  mbist #(
    .LANES (LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_start       (bist_start),
    .trk_clear        (trk_clear),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_pass        (bist_pass),
    .buf_bist_en      (buf_bist_en),
    .buf_bist_write   (buf_bist_write),
    .buf_bist_read    (buf_bist_read),
    .buf_bist_addr    (buf_bist_addr),
    .buf_bist_wdata   (buf_bist_wdata),
    .buf_l1_rdata     (buf_l1_rdata),
    .buf_l2_rdata     (buf_l2_rdata),
    .page_bist_en     (page_bist_en),
    .page_bist_enable (page_bist_enable),
    .page_bist_write  (page_bist_write),
    .page_bist_addr   (page_bist_addr),
    .page_bist_wdata  (page_bist_wdata),
    .page_bist_rdata  (page_bist_rdata),
    .ctx_bist_en      (ctx_bist_en),
    .ctx_bist_enable  (ctx_bist_enable),
    .ctx_bist_write   (ctx_bist_write),
    .ctx_bist_addr    (ctx_bist_addr),
    .ctx_bist_wdata   (ctx_bist_wdata),
    .ctx_bist_rdata   (ctx_bist_rdata)
  );

  // Memories, with their functional ports idle
  sram_2p_256x32 u_buf_l1 (
    .wr_clk(1'b0), .wr_enable(1'b0), .wr_addr('0), .wr_data('0),
    .rd_clk(clk), .rd_rst_n(rst_n), .rd_enable(1'b0), .rd_addr('0), .rd_data(buf_l1_rdata),
    .bist_clk(clk), .bist_en(buf_bist_en), .bist_write(buf_bist_write), .bist_read(buf_bist_read),
    .bist_addr(buf_bist_addr), .bist_wdata(buf_bist_wdata)
  );

  sram_2p_256x32 u_buf_l2 (
    .wr_clk(1'b0), .wr_enable(1'b0), .wr_addr('0), .wr_data('0),
    .rd_clk(clk), .rd_rst_n(rst_n), .rd_enable(1'b0), .rd_addr('0), .rd_data(buf_l2_rdata),
    .bist_clk(clk), .bist_en(buf_bist_en), .bist_write(buf_bist_write), .bist_read(buf_bist_read),
    .bist_addr(buf_bist_addr), .bist_wdata(buf_bist_wdata)
  );

  for (genvar p = 0; p < 2; p++) begin : g_page
    sram_1p_256x32 u_page (
      .clk(clk), .rst_n(rst_n), .enable(1'b0), .write(1'b0), .addr('0), .wdata('0), .wmask('0),
      .rdata(page_bist_rdata[32*p +: 32]), .bist_en(page_bist_en), .bist_enable(page_bist_enable),
      .bist_write(page_bist_write), .bist_addr(page_bist_addr), .bist_wdata(page_bist_wdata),
      .bist_wmask({32{1'b1}})
    );
  end

  for (genvar i = 0; i < LANES; i++) begin : g_ctx
    sram_1p_64x64 u_ctx (
      .clk(clk), .rst_n(rst_n), .enable(1'b0), .write(1'b0), .addr('0), .wdata('0), .wmask('0),
      .rdata(ctx_bist_rdata[64*i +: 64]), .bist_en(ctx_bist_en), .bist_enable(ctx_bist_enable),
      .bist_write(ctx_bist_write), .bist_addr(ctx_bist_addr), .bist_wdata(ctx_bist_wdata),
      .bist_wmask({64{1'b1}})
    );
  end

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("ERROR at %0t: %s", $time, what);
      end
    end
  endtask

  // Watch the quiet cycles and count the operations
  logic wide_en_last = 1'b0;
  logic deep_en_last = 1'b0;
  logic wide_op_last = 1'b0;
  logic deep_op_last = 1'b0;
  int wide_reads = 0;
  int wide_writes = 0;
  int deep_reads = 0;
  int deep_writes = 0;
  int run_cycles = 0;

  // Expected March C- operation n of a memory with the given depth
  function automatic logic [10:0] march_op(input int depth, input int n);
    int element;
    int rest;
    int addr;
    bit is_write;
    bit value;
    if (n < depth) begin
      return {1'b1, 1'b0, 9'(n)};
    end
    rest = n - depth;
    element = 1 + rest / (2 * depth);
    rest = rest % (2 * depth);
    if (element == 5) begin
      return {1'b0, 1'b0, 9'(rest)};
    end
    addr = (element >= 3) ? depth - 1 - rest / 2 : rest / 2;
    is_write = rest % 2 == 1;
    value = is_write ? (element == 1 || element == 3) : (element == 2 || element == 4);
    return {is_write, value, 9'(addr)};
  endfunction

  bit check_order = 1'b0;
  int wide_index = 0;
  int deep_index = 0;

  always @(negedge clk) begin
    logic wide_op;
    logic deep_op;
    if (check_order && (buf_bist_write || buf_bist_read)) begin
      check({buf_bist_write, buf_bist_write ? buf_bist_wdata[0] : dut.wide_expect, 1'b0, buf_bist_addr}
            == march_op(256, wide_index), $sformatf("256-word operation %0d out of order", wide_index));
      check(buf_bist_wdata == {32{buf_bist_wdata[0]}}, "256-word background not solid");
      wide_index++;
    end
    if (check_order && ctx_bist_enable) begin
      check({ctx_bist_write, ctx_bist_write ? ctx_bist_wdata[0] : dut.deep_expect, 3'b0, ctx_bist_addr}
            == march_op(64, deep_index), $sformatf("64-word operation %0d out of order", deep_index));
      check(ctx_bist_wdata == {64{ctx_bist_wdata[0]}}, "64-word background not solid");
      deep_index++;
    end
    wide_op = buf_bist_write || buf_bist_read || page_bist_enable;
    deep_op = ctx_bist_enable;
    check(buf_bist_en == page_bist_en, "buffer and page BIST_EN differ");
    check(!(buf_bist_write && buf_bist_read), "buffer read and write together");
    check(page_bist_enable == (buf_bist_write || buf_bist_read) && page_bist_write == buf_bist_write,
          "page and buffer operations differ");
    check(!(wide_op && !buf_bist_en) && !(deep_op && !ctx_bist_en), "operation without BIST_EN");
    if (buf_bist_en != wide_en_last) begin
      check(!wide_op && !wide_op_last, "no quiet cycle around the 256-word BIST_EN change");
    end
    if (ctx_bist_en != deep_en_last) begin
      check(!deep_op && !deep_op_last, "no quiet cycle around the 64-word BIST_EN change");
    end
    wide_reads += int'(buf_bist_read);
    wide_writes += int'(buf_bist_write);
    deep_reads += int'(ctx_bist_enable && !ctx_bist_write);
    deep_writes += int'(ctx_bist_enable && ctx_bist_write);
    run_cycles += int'(bist_busy);
    wide_en_last = buf_bist_en;
    deep_en_last = ctx_bist_en;
    wide_op_last = wide_op;
    deep_op_last = deep_op;
  end

  task automatic after_negedge();
    @(negedge clk);
    #1;
  endtask

  task automatic pulse_start();
    after_negedge();
    bist_start = 1'b1;
    after_negedge();
    bist_start = 1'b0;
  endtask

  task automatic run_to_end(input string what);
    int waited;
    waited = 0;
    while (bist_busy && waited < 5000) begin
      after_negedge();
      waited++;
    end
    check(!bist_busy, {what, ": BIST did not finish"});
  endtask

  initial begin
    $display("mbist: reset, %0d lanes, expected failures %b", LANES, MEMORIES'(EXPECT_FAIL));
    repeat (3) after_negedge();
    rst_n = 1'b1;
    after_negedge();
    check(!bist_busy && bist_done == '0 && bist_pass == '0 && !buf_bist_en && !ctx_bist_en, "BIST active after reset");

    $display("mbist: stop a run with a tracking reset");
    pulse_start();
    check(bist_busy, "BIST not busy after start");
    repeat (700) after_negedge();
    trk_clear = 1'b1;
    after_negedge();
    trk_clear = 1'b0;
    run_to_end("abort");
    check(bist_done == '0 && bist_pass == '0, "done or pass set by a stopped run");
    check(!buf_bist_en && !page_bist_en && !ctx_bist_en, "BIST_EN left high after a stop");

    $display("mbist: full March C- run");
    wide_reads = 0;
    wide_writes = 0;
    deep_reads = 0;
    deep_writes = 0;
    run_cycles = 0;
    check_order = 1'b1;
    pulse_start();
    repeat (10) after_negedge();
    bist_start = 1'b1;
    after_negedge();
    bist_start = 1'b0;
    run_to_end("run");
    check_order = 1'b0;
    check(wide_index == 2560 && deep_index == 640, "operation count in order check");
    check(wide_reads == 5 * 256 && wide_writes == 5 * 256,
          $sformatf("256-word memories saw %0d reads and %0d writes", wide_reads, wide_writes));
    check(deep_reads == 5 * 64 && deep_writes == 5 * 64,
          $sformatf("64-word memories saw %0d reads and %0d writes", deep_reads, deep_writes));
    check(bist_done == '1, $sformatf("done %b", bist_done));
    check(bist_pass == ~MEMORIES'(EXPECT_FAIL), $sformatf("pass %b, expected %b", bist_pass, ~MEMORIES'(EXPECT_FAIL)));
    $display("mbist: run took %0d cycles, pass %b", run_cycles, bist_pass);

    $display("mbist: a tracking reset clears the results");
    trk_clear = 1'b1;
    after_negedge();
    trk_clear = 1'b0;
    check(bist_done == '0 && bist_pass == '0, "results kept after a tracking reset");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
