// Core integration smoke bench

`timescale 1ns/1ps

module core_top_tb #(
  parameter int LANES = 3
);

  localparam int MEMORIES = LANES + 4;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] pins = '0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic irq;
  logic tmark;
  logic [5:0] scan_out;

  always #4.0725 core_clk = ~core_clk;
  always #12.2185 smp_clk = ~smp_clk;

  always @(negedge smp_clk) begin
    pins <= 8'($urandom);
  end

  trk_core #(
    .LANES (LANES)
  ) dut (
    .core_clk  (core_clk),
    .smp_clk   (smp_clk),
    .spi_sck   (spi_sck),
    .rst_n     (rst_n),
    .smp_l1_i  (pins[7:6]),
    .smp_l1_q  (pins[5:4]),
    .smp_l2_i  (pins[3:2]),
    .smp_l2_q  (pins[1:0]),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .tmark     (tmark),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (6'd0),
    .scan_out  (scan_out)
  );

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // SPI mode 0 at 25 MHz, most significant bit first
  task automatic spi_bit(input logic out_bit, output logic in_bit);
    spi_mosi = out_bit;
    #20;
    spi_sck = 1'b1;
    in_bit = spi_miso;
    #20;
    spi_sck = 1'b0;
  endtask

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data);
    logic ignored;
    logic [55:0] frame;
    frame = {8'h02, addr, data};
    spi_cs_n = 1'b0;
    #20;
    for (int b = 55; b >= 0; b--) begin
      spi_bit(frame[b], ignored);
    end
    #20;
    spi_cs_n = 1'b1;
    #100;
  endtask

  task automatic spi_read(input logic [15:0] addr, output logic [31:0] data);
    logic ignored;
    logic [23:0] header;
    header = {8'h0B, addr};
    spi_cs_n = 1'b0;
    #20;
    for (int b = 23; b >= 0; b--) begin
      spi_bit(header[b], ignored);
    end
    for (int b = 0; b < 16; b++) begin
      spi_bit(1'b0, ignored);
    end
    for (int b = 31; b >= 0; b--) begin
      spi_bit(1'b0, data[b]);
    end
    #20;
    spi_cs_n = 1'b1;
    #100;
  endtask

  int tmarks = 0;
  always @(posedge tmark) begin
    tmarks++;
  end

  logic [31:0] value;
  logic [31:0] frame_count;
  logic [31:0] busy_count;
  int polls;

  initial begin
    $display("core: reset with spi_cs_n high");
    #100;
    rst_n = 1'b1;
    #50;

    $display("core: read ID");
    spi_read(16'h0000, value);
    check(value == (32'h4754_0100 | 32'(LANES)), $sformatf("ID %h", value));

    $display("core: run the memory test");
    spi_write(16'h0010, 32'd1);
    polls = 0;
    do begin
      #5000;
      spi_read(16'h0010, value);
      polls++;
    end while (value[1] && polls < 40);
    check(!value[1], "BIST still busy");
    check(value[8 +: MEMORIES] == '1, $sformatf("BIST done %b", value[8 +: MEMORIES]));
    check(value[16 +: MEMORIES] == '1, $sformatf("BIST pass %b", value[16 +: MEMORIES]));

    $display("core: capture and track with EPOCH_LEN 1024");
    spi_write(16'h0003, 32'd1024);
    spi_write(16'h0001, 32'h3);
    #80000;
    spi_read(16'h000A, frame_count);
    spi_read(16'h000B, busy_count);
    $display("core: %0d frames, %0d busy cycles, %0d time marks", frame_count, busy_count, tmarks);
    check(frame_count >= 4, "too few frames processed");
    check(busy_count >= 1460 * frame_count && busy_count < 1460 * (frame_count + 1) + 20,
          "busy count does not match the frames");
    check(tmarks >= 3 && tmarks <= 5, $sformatf("%0d time marks in about 3.4 epochs", tmarks));

    $display("core: TRK_RESET while tracking");
    spi_write(16'h0001, 32'hB);
    polls = 0;
    do begin
      spi_read(16'h0002, value);
      polls++;
    end while (!value[2] && polls < 20);
    check(value[2], "TRK_RESET_DONE not set");
    spi_read(16'h0001, value);
    check(value[3] == 1'b0, "TRK_RESET still pending");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
