// Measurement page bench

`timescale 1ns / 1ps

module host_pages_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        trk_clear = 1'b0;
  logic        page_write = 1'b0;
  logic [7:0]  page_addr = '0;
  logic [31:0] page_wdata = '0;
  logic        page_write_ready;
  logic        page_flip = 1'b0;
  logic        read_req = 1'b0;
  logic        read_first = 1'b0;
  logic [7:0]  read_addr = '0;
  logic        read_ack;
  logic [31:0] read_data;
  logic        page_overwritten;
  logic [1:0]  bist_en = '0;
  logic [1:0]  bist_enable = '0;
  logic [1:0]  bist_write = '0;
  logic [15:0] bist_addr = '0;
  logic [63:0] bist_wdata = '0;
  logic [63:0] bist_wmask = '0;
  logic [63:0] bist_rdata;

  always #4.0725 clk = ~clk;

  meas_pages u_pages (
    .clk              (clk),
    .rst_n            (rst_n),
    .trk_clear        (trk_clear),
    .page_write       (page_write),
    .page_addr        (page_addr),
    .page_wdata       (page_wdata),
    .page_write_ready (page_write_ready),
    .page_flip        (page_flip),
    .read_req         (read_req),
    .read_first       (read_first),
    .read_addr        (read_addr),
    .read_ack         (read_ack),
    .read_data        (read_data),
    .page_overwritten (page_overwritten),
    .bist_en          (bist_en),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_wmask       (bist_wmask),
    .bist_rdata       (bist_rdata)
  );

  int errors = 0;
  int checks = 0;
  int overwritten_pulses = 0;

  always @(posedge clk) begin
    if (page_overwritten) begin
      overwritten_pulses++;
    end
  end

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR %s: got %08h, want %08h", what, got, want);
    end
  endtask

  task automatic store(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk);
    page_write = 1'b1;
    page_addr = address;
    page_wdata = value;
    @(negedge clk);
    page_write = 1'b0;
  endtask

  task automatic flip();
    @(negedge clk);
    page_flip = 1'b1;
    @(negedge clk);
    page_flip = 1'b0;
  endtask

  // One read; returns its data and the cycles from request to acknowledge
  task automatic read(input logic first, input logic [7:0] address, output logic [31:0] value, output int cycles);
    @(negedge clk);
    read_req = 1'b1;
    read_first = first;
    read_addr = address;
    @(negedge clk);
    read_req = 1'b0;
    read_first = 1'b0;
    cycles = 1;
    while (!read_ack) begin
      @(negedge clk);
      cycles++;
    end
    value = read_data;
  endtask

  logic [31:0] value;
  int          cycles;
  int          base_cycles;

  initial begin
    #10000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    #30;
    rst_n = 1'b1;

    // Fill both pages
    $display("- fill page 0, flip, fill page 1");
    for (int w = 0; w < 16; w++) begin
      store(8'(w), 32'hA0000000 | 32'(w));
    end
    flip();
    for (int w = 0; w < 16; w++) begin
      store(8'(w), 32'hB0000000 | 32'(w));
    end
    check("no overwrite before any read", 32'(overwritten_pulses), 0);

    // The first read takes the ready page and later reads keep it
    $display("- held page across flips");
    read(1'b1, 8'd2, value, base_cycles);
    check("first read, ready page 0", value, 32'hA0000002);
    check("read latency", 32'(base_cycles), 3);
    flip();
    read(1'b0, 8'd3, value, cycles);
    check("held page after flip", value, 32'hA0000003);
    read(1'b1, 8'd3, value, cycles);
    check("new transfer takes page 1", value, 32'hB0000003);

    // Write and read of the same page in one cycle: the write goes first
    $display("- write priority on the same page");
    flip();
    check("held page is now active", 32'(overwritten_pulses), 0);
    fork
      read(1'b0, 8'd5, value, cycles);
      begin
        @(negedge clk);
        @(negedge clk);
        for (int k = 0; k < 4; k++) begin
          page_write = 1'b1;
          page_addr = 8'(8 + k);
          page_wdata = 32'hC0000000 | 32'(k);
          @(negedge clk);
        end
        page_write = 1'b0;
      end
    join
    check("read waits behind writes, data", value, 32'hB0000005);
    check("read waits behind writes, cycles", 32'(cycles), 32'(base_cycles + 4));
    check("writes into the held page reported", 32'(overwritten_pulses), 4);
    read(1'b0, 8'd9, value, cycles);
    check("write landed", value, 32'hC0000001);

    // A write to the other page does not delay a read
    $display("- write and read on different pages");
    read(1'b1, 8'd0, value, cycles);
    check("new transfer takes page 0", value, 32'hA0000000);
    fork
      read(1'b0, 8'd6, value, cycles);
      begin
        @(negedge clk);
        @(negedge clk);
        page_write = 1'b1;
        page_addr = 8'd20;
        page_wdata = 32'hD0000014;
        @(negedge clk);
        page_write = 1'b0;
      end
    join
    check("parallel read data", value, 32'hA0000006);
    check("parallel read cycles", 32'(cycles), 32'(base_cycles));
    check("no overwrite on the other page", 32'(overwritten_pulses), 4);

    // BIST owns the active page's port
    $display("- BIST set");
    @(negedge clk);
    bist_en = 2'b10;
    @(negedge clk);
    check("write not ready under BIST", 32'(page_write_ready), 0);
    bist_enable = 2'b10;
    bist_write = 2'b10;
    bist_addr = 16'h2100;
    bist_wdata = 64'h12345678_00000000;
    bist_wmask = {32'hFFFFFFFF, 32'h0};
    @(negedge clk);
    bist_write = 2'b00;
    @(negedge clk);
    bist_enable = 2'b00;
    @(negedge clk);
    check("BIST read back", bist_rdata[63:32], 32'h12345678);
    bist_en = 2'b00;
    @(negedge clk);
    check("write ready after BIST", 32'(page_write_ready), 1);

    // TRK_RESET returns to page 0 active with no held page
    $display("- trk_clear");
    flip();
    @(negedge clk);
    trk_clear = 1'b1;
    @(negedge clk);
    trk_clear = 1'b0;
    store(8'd21, 32'hE0000015);
    check("no held page after trk_clear", 32'(overwritten_pulses), 4);
    read(1'b1, 8'd33, value, cycles);
    check("page 1 ready after trk_clear", value, 32'h12345678);

    $display("- %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
