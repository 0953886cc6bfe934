// Four-state reset testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.145;
  localparam real SMP_PERIOD = 24.437;
  localparam real SPI_PERIOD = 40.0;
  localparam real RESET_NS = 200.3;
  localparam integer IDLE_CYCLES = 100;
  localparam integer TMARK_WAIT_CYCLES = 250;
  localparam integer OUTPUTS = 9;
  localparam integer CONTROL_OUTPUTS = 3;

  reg         core_clk = 1'b0;
  reg         smp_clk = 1'b0;
  reg         spi_sck = 1'b0;
  reg         rst_n = 1'b0;
  reg  [7:0]  samples = 8'h00;
  reg         spi_cs_n = 1'b1;
  reg         spi_mosi = 1'b0;
  wire        spi_miso;
  wire        irq;
  wire        tmark;
  wire [5:0]  scan_out;

  reg         checking = 1'b0;
  integer     samples_checked = 0;
  integer     unknown_samples [0:OUTPUTS-1];
  real        first_unknown_ns [0:OUTPUTS-1];
  integer     unknown_outputs = 0;
  integer     core_cycles = 0;
  integer     tmark_rises = 0;
  integer     seed = 7;
  reg  [71:0] received;
  reg  [31:0] id_word;
  integer     index;

  // Functional mode. spi_sck stays idle while rst_n is low, as the interface
  // asks, so the SPI domain gets its first edges from the ID read.
  gouda_trk dut (
    .core_clk  (core_clk),
    .smp_clk   (smp_clk),
    .spi_sck   (spi_sck),
    .rst_n     (rst_n),
    .smp_l1_i  (samples[7:6]),
    .smp_l1_q  (samples[5:4]),
    .smp_l2_i  (samples[3:2]),
    .smp_l2_q  (samples[1:0]),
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

  // Clocks, started together from the all-unknown state
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
  always #(SMP_PERIOD / 2.0) smp_clk = !smp_clk;

  // New samples after each falling edge of smp_clk
  always @(negedge smp_clk)
    samples <= $random(seed);

  always @(posedge core_clk)
    if (checking)
      core_cycles = core_cycles + 1;

  always @(posedge tmark)
    if (checking)
      tmark_rises = tmark_rises + 1;

  // Check every output between the edges of both clocks
  function [8*12-1:0] output_name(input integer which);
    case (which)
      0: output_name = "spi_miso";
      1: output_name = "irq";
      2: output_name = "tmark";
      3: output_name = "scan_out[0]";
      4: output_name = "scan_out[1]";
      5: output_name = "scan_out[2]";
      6: output_name = "scan_out[3]";
      7: output_name = "scan_out[4]";
      default: output_name = "scan_out[5]";
    endcase
  endfunction

  task check_outputs;
    reg [OUTPUTS-1:0] values;
    integer which;
    begin
      values = {scan_out[5], scan_out[4], scan_out[3], scan_out[2], scan_out[1], scan_out[0], tmark, irq, spi_miso};
      samples_checked = samples_checked + 1;
      for (which = 0; which < OUTPUTS; which = which + 1)
        if (values[which] !== 1'b0 && values[which] !== 1'b1) begin
          if (unknown_samples[which] == 0) begin
            first_unknown_ns[which] = $realtime;
            $display("[xcheck] %0s is %b at %.3f ns", output_name(which), values[which], $realtime);
          end
          unknown_samples[which] = unknown_samples[which] + 1;
        end
    end
  endtask

  always @(negedge core_clk)
    if (checking)
      check_outputs;

  always @(negedge smp_clk)
    if (checking)
      check_outputs;

  // Shift one SPI transfer, mode 0, most significant bit first
  task spi_transfer(input integer count, input [71:0] bits_out, output [71:0] bits_in);
    integer index;
    begin
      bits_in = '0;
      spi_cs_n = 1'b0;
      for (index = count - 1; index >= 0; index = index - 1) begin
        spi_mosi = bits_out[index];
        #(SPI_PERIOD / 2.0);
        bits_in[index] = spi_miso;
        spi_sck = 1'b1;
        #(SPI_PERIOD / 2.0);
        spi_sck = 1'b0;
      end
      #(SPI_PERIOD / 2.0);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(2.0 * SPI_PERIOD);
    end
  endtask

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1)
      unknown_samples[index] = 0;
    $display("[xcheck] rst_n low for %.1f ns from the all-unknown start, test_mode and scan_en 0", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("[xcheck] rst_n released at %.1f ns, checking spi_miso, irq, tmark and scan_out[5:0]", $realtime);

    // Idle after reset
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("[xcheck] %0d core cycles idle", core_cycles);

    // Read ID, command 0x0B, 16 dummy bits
    spi_transfer(72, {8'h0B, 16'h0000, 16'h0000, 32'h0}, received);
    id_word = received[31:0];
    $display("[xcheck] ID read %h at %0d core cycles", id_word, core_cycles);

    // Set CAPTURE_EN; the first captured sample is epoch 0, so tmark must pulse
    spi_transfer(56, {16'h0, 8'h02, 16'h0001, 32'h1}, received);
    $display("[xcheck] CAPTURE_EN written at %0d core cycles", core_cycles);
    repeat (TMARK_WAIT_CYCLES) @(posedge core_clk);
    checking = 1'b0;
    $display("[xcheck] %0d tmark pulses, %0d core cycles after reset", tmark_rises, core_cycles);

    // Report each output
    // Only spi_miso, irq and tmark are control outputs. In mode func a scan output shows the last flop of its chain, which may hold unwritten SRAM data, so it is reported and not judged.
    for (index = 0; index < OUTPUTS; index = index + 1)
      if (unknown_samples[index] == 0) begin
        $display("[xcheck] %0s: known in all %0d samples", output_name(index), samples_checked);
      end else if (index < CONTROL_OUTPUTS) begin
        unknown_outputs = unknown_outputs + 1;
        $display("[xcheck] %0s: unknown in %0d of %0d samples, first at %.3f ns",
                 output_name(index), unknown_samples[index], samples_checked, first_unknown_ns[index]);
      end else begin
        $display("[xcheck] %0s (test output, not judged): unknown in %0d of %0d samples, first at %.3f ns",
                 output_name(index), unknown_samples[index], samples_checked, first_unknown_ns[index]);
      end

    if ($isunknown(id_word) || id_word[31:8] != 24'h475401 || id_word[7:0] < 2 || id_word[7:0] > 4)
      $display("FAIL xcheck_reset: ID read %h, not 475401 and a lane count, so the netlist did not run", id_word);
    else if (tmark_rises == 0)
      $display("FAIL xcheck_reset: no tmark pulse after CAPTURE_EN, so the sample domain did not run");
    else if (unknown_outputs != 0)
      $display("FAIL xcheck_reset: %0d of %0d control outputs unknown after reset, %0d samples over %0d core cycles",
               unknown_outputs, CONTROL_OUTPUTS, samples_checked, core_cycles);
    else
      $display("PASS xcheck_reset: %0d control outputs known in %0d samples over %0d core cycles after reset",
               CONTROL_OUTPUTS, samples_checked, core_cycles);
    $finish;
  end

endmodule
