// Cell and memory wrapper bench

`timescale 1ns/1ps

module core_wrappers_tb;

  logic clk = 1'b0;
  logic slow_clk = 1'b0;
  logic rst_n = 1'b0;
  int errors = 0;

  always #4 clk = ~clk;
  always #12 slow_clk = ~slow_clk;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %s", what);
    end
  endtask

  // Synchronizer and reset synchronizer
  logic sync_d = 1'b0;
  logic sync_q;
  logic sync_q_set;
  logic test_mode = 1'b0;
  logic core_rst_n;

  sync_bit u_sync (.clk(clk), .rst_n(rst_n), .d(sync_d), .q(sync_q));
  sync_bit #(.RESET_VALUE(1'b1)) u_sync_set (.clk(clk), .rst_n(rst_n), .d(sync_d), .q(sync_q_set));
  reset_sync u_rst (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));

  // Clock gate and mux
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  logic mux_select = 1'b0;
  logic mux_clk;
  int gated_edges = 0;
  int mux_edges = 0;

  clock_gate u_gate (.clk(clk), .enable(gate_enable), .test_enable(gate_test), .gated_clk(gated_clk));
  clock_mux u_mux (.clk_func(slow_clk), .clk_test(clk), .select_test(mux_select), .clk_out(mux_clk));

  always @(posedge gated_clk) gated_edges++;
  always @(posedge mux_clk) mux_edges++;

  // Single-port memories
  logic        ctx_enable = 1'b0;
  logic        ctx_write = 1'b0;
  logic [5:0]  ctx_addr = '0;
  logic [63:0] ctx_wdata = '0;
  logic [63:0] ctx_wmask = '0;
  logic [63:0] ctx_rdata;
  logic        ctx_bist_en = 1'b0;
  logic        ctx_bist_enable = 1'b0;
  logic        ctx_bist_write = 1'b0;
  logic [5:0]  ctx_bist_addr = '0;
  logic [63:0] ctx_bist_wdata = '0;

  sram_1p_64x64 u_ctx (
    .clk(clk), .rst_n(rst_n), .enable(ctx_enable), .write(ctx_write), .addr(ctx_addr),
    .wdata(ctx_wdata), .wmask(ctx_wmask), .rdata(ctx_rdata), .bist_en(ctx_bist_en),
    .bist_enable(ctx_bist_enable), .bist_write(ctx_bist_write), .bist_addr(ctx_bist_addr),
    .bist_wdata(ctx_bist_wdata), .bist_wmask({64{1'b1}})
  );

  logic        page_enable = 1'b0;
  logic        page_write = 1'b0;
  logic [7:0]  page_addr = '0;
  logic [31:0] page_wdata = '0;
  logic [31:0] page_wmask = '0;
  logic [31:0] page_rdata;

  sram_1p_256x32 u_page (
    .clk(clk), .rst_n(rst_n), .enable(page_enable), .write(page_write), .addr(page_addr),
    .wdata(page_wdata), .wmask(page_wmask), .rdata(page_rdata), .bist_en(1'b0),
    .bist_enable(1'b0), .bist_write(1'b0), .bist_addr('0), .bist_wdata('0), .bist_wmask('0)
  );

  // Two-port memory, written on the slow clock
  logic        buf_wr_enable = 1'b0;
  logic [7:0]  buf_wr_addr = '0;
  logic [31:0] buf_wr_data = '0;
  logic        buf_rd_enable = 1'b0;
  logic [7:0]  buf_rd_addr = '0;
  logic [31:0] buf_rd_data;
  logic        buf_bist_en = 1'b0;
  logic        buf_bist_write = 1'b0;
  logic        buf_bist_read = 1'b0;
  logic [7:0]  buf_bist_addr = '0;
  logic [31:0] buf_bist_wdata = '0;

  sram_2p_256x32 u_buf (
    .wr_clk(slow_clk), .wr_enable(buf_wr_enable), .wr_addr(buf_wr_addr), .wr_data(buf_wr_data),
    .rd_clk(clk), .rd_rst_n(rst_n), .rd_enable(buf_rd_enable), .rd_addr(buf_rd_addr),
    .rd_data(buf_rd_data), .bist_clk(clk), .bist_en(buf_bist_en), .bist_write(buf_bist_write),
    .bist_read(buf_bist_read), .bist_addr(buf_bist_addr), .bist_wdata(buf_bist_wdata)
  );

  // Drive on the falling edge, check after it
  task automatic core_cycle();
    @(negedge clk);
  endtask

  initial begin
    $display("wrappers: reset");
    repeat (3) core_cycle();
    check(sync_q == 1'b0 && sync_q_set == 1'b1, "synchronizer reset values");
    check(core_rst_n == 1'b0, "reset synchronizer holds reset");
    rst_n = 1'b1;
    core_cycle();
    check(core_rst_n == 1'b0, "reset released after one edge");
    core_cycle();
    check(core_rst_n == 1'b1, "reset not released after two edges");

    $display("wrappers: synchronizer latency");
    sync_d = 1'b1;
    core_cycle();
    check(sync_q == 1'b0, "synchronizer passed data after one edge");
    core_cycle();
    check(sync_q == 1'b1 && sync_q_set == 1'b1, "synchronizer latency is not two edges");

    $display("wrappers: asynchronous reset assertion and test bypass");
    #1 rst_n = 1'b0;
    #0.1 check(core_rst_n == 1'b0 && sync_q == 1'b0, "reset assertion is not asynchronous");
    #1 rst_n = 1'b1;
    #0.1 check(core_rst_n == 1'b0, "reset released without a clock edge");
    test_mode = 1'b1;
    #0.1 check(core_rst_n == 1'b1, "test mode does not bypass the synchronizer");
    rst_n = 1'b0;
    #0.1 check(core_rst_n == 1'b0, "test mode bypass does not follow rst_n");
    rst_n = 1'b1;
    test_mode = 1'b0;
    repeat (2) core_cycle();
    check(core_rst_n == 1'b1, "reset synchronizer did not release");

    $display("wrappers: clock gate");
    gated_edges = 0;
    repeat (5) core_cycle();
    check(gated_edges == 0, "gated clock runs while disabled");
    gate_enable = 1'b1;
    repeat (5) core_cycle();
    gate_enable = 1'b0;
    repeat (3) core_cycle();
    check(gated_edges == 5, $sformatf("gated clock gave %0d edges for 5 enabled cycles", gated_edges));
    gated_edges = 0;
    gate_test = 1'b1;
    repeat (4) core_cycle();
    gate_test = 1'b0;
    check(gated_edges == 4, "test enable does not open the gate");

    $display("wrappers: clock mux");
    mux_edges = 0;
    repeat (12) core_cycle();
    check(mux_edges >= 3 && mux_edges <= 4, "mux does not pass the functional clock");
    mux_select = 1'b1;
    core_cycle();
    mux_edges = 0;
    repeat (12) core_cycle();
    check(mux_edges == 12, "mux does not pass the test clock");
    mux_select = 1'b0;

    $display("wrappers: 64x64 write with mask, read two cycles later");
    ctx_enable = 1'b1;
    ctx_write = 1'b1;
    ctx_addr = 6'd9;
    ctx_wdata = 64'h0123_4567_89AB_CDEF;
    ctx_wmask = '1;
    core_cycle();
    ctx_wdata = 64'hFFFF_FFFF_FFFF_FFFF;
    ctx_wmask = 64'h0000_0000_FFFF_0000;
    core_cycle();
    ctx_write = 1'b0;
    core_cycle();
    ctx_enable = 1'b0;
    check(ctx_rdata != 64'h0123_4567_FFFF_CDEF, "read data appeared one cycle after the request");
    core_cycle();
    check(ctx_rdata == 64'h0123_4567_FFFF_CDEF, $sformatf("masked write read back %h", ctx_rdata));

    $display("wrappers: 64x64 through the BIST inputs");
    ctx_bist_en = 1'b1;
    core_cycle();
    ctx_bist_enable = 1'b1;
    ctx_bist_write = 1'b1;
    ctx_bist_addr = 6'd63;
    ctx_bist_wdata = 64'hA5A5_5A5A_0F0F_F0F0;
    core_cycle();
    ctx_bist_write = 1'b0;
    core_cycle();
    ctx_bist_addr = 6'd9;
    core_cycle();
    ctx_bist_enable = 1'b0;
    check(ctx_rdata == 64'hA5A5_5A5A_0F0F_F0F0, "BIST read of word 63");
    core_cycle();
    check(ctx_rdata == 64'h0123_4567_FFFF_CDEF, "BIST read of word 9");
    ctx_bist_en = 1'b0;
    core_cycle();

    $display("wrappers: 256x32 masked write");
    page_enable = 1'b1;
    page_write = 1'b1;
    page_addr = 8'd255;
    page_wdata = 32'hCAFE_F00D;
    page_wmask = 32'hFFFF_00FF;
    core_cycle();
    page_write = 1'b0;
    core_cycle();
    page_enable = 1'b0;
    core_cycle();
    check(page_rdata[31:16] == 16'hCAFE && page_rdata[7:0] == 8'h0D, $sformatf("page read back %h", page_rdata));

    $display("wrappers: two-port write on the slow clock, read on the core clock");
    @(negedge slow_clk);
    buf_wr_enable = 1'b1;
    buf_wr_addr = 8'd200;
    buf_wr_data = 32'h1234_5678;
    @(negedge slow_clk);
    buf_wr_addr = 8'd201;
    buf_wr_data = 32'h9ABC_DEF0;
    @(negedge slow_clk);
    buf_wr_enable = 1'b0;
    core_cycle();
    buf_rd_enable = 1'b1;
    buf_rd_addr = 8'd200;
    core_cycle();
    buf_rd_addr = 8'd201;
    core_cycle();
    buf_rd_enable = 1'b0;
    check(buf_rd_data == 32'h1234_5678, $sformatf("buffer word 200 read %h", buf_rd_data));
    core_cycle();
    check(buf_rd_data == 32'h9ABC_DEF0, $sformatf("buffer word 201 read %h", buf_rd_data));

    $display("wrappers: two-port through the BIST inputs on the core clock");
    buf_bist_en = 1'b1;
    core_cycle();
    buf_bist_write = 1'b1;
    buf_bist_addr = 8'd7;
    buf_bist_wdata = 32'h5555_AAAA;
    core_cycle();
    buf_bist_write = 1'b0;
    buf_bist_read = 1'b1;
    core_cycle();
    buf_bist_addr = 8'd200;
    core_cycle();
    buf_bist_read = 1'b0;
    check(buf_rd_data == 32'h5555_AAAA, $sformatf("BIST read of word 7 gave %h", buf_rd_data));
    core_cycle();
    check(buf_rd_data == 32'h1234_5678, "BIST read of word 200");
    buf_bist_en = 1'b0;

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
