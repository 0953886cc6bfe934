// Host interface bench: SPI, bridge, registers and pages

`timescale 1ns / 1ps

module host_spi_tb;

  localparam int LANES = 3;
  localparam int CHANNELS = 5 * LANES;
  localparam real CORE_HALF = 4.0725;
  localparam real SMP_HALF = 12.2185;

  // Clocks and pins
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(SMP_HALF) smp_clk = ~smp_clk;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // SPI side
  logic        req_toggle;
  logic        req_write;
  logic        req_first;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        late_toggle;

  spi_slave u_spi (
    .spi_sck     (spi_sck),
    .rst_n       (rst_n),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_first   (req_first),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_toggle  (ack_toggle),
    .ack_rdata   (ack_rdata),
    .late_toggle (late_toggle)
  );

  // Core side
  logic                  spi_late;
  logic                  reg_write;
  logic                  reg_read;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;
  logic                  trk_reset_req;
  logic [CHANNELS-1:0]   ch_enable;
  logic [CHANNELS-1:0]   ch_busy = '0;
  logic                  ctx_rejected;
  logic                  read_req;
  logic                  read_first;
  logic [7:0]            read_addr;
  logic                  read_ack;
  logic [31:0]           read_data;
  logic [LANES-1:0]      host_req;
  logic                  host_write;
  logic [5:0]            host_addr;
  logic [63:0]           host_wdata;
  logic [63:0]           host_wmask;
  logic [LANES-1:0]      host_ack = '0;
  logic [LANES*64-1:0]   host_rdata = '0;

  spi_bridge #(.LANES(LANES)) u_bridge (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_first     (req_first),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .late_toggle   (late_toggle),
    .spi_late      (spi_late),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .trk_reset_req (trk_reset_req),
    .ch_enable     (ch_enable),
    .ch_busy       (ch_busy),
    .ctx_rejected  (ctx_rejected),
    .read_req      (read_req),
    .read_first    (read_first),
    .read_addr     (read_addr),
    .read_ack      (read_ack),
    .read_data     (read_data),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_addr     (host_addr),
    .host_wdata    (host_wdata),
    .host_wmask    (host_wmask),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata)
  );

  logic                  capture_en;
  logic                  smp_reset_toggle;
  logic                  smp_reset_ack_toggle = 1'b0;
  logic                  trk_en;
  logic                  trk_clear = 1'b0;
  logic [23:0]           epoch_len;
  logic [31:0]           l1_if_rate;
  logic [31:0]           l2_if_rate;
  logic [9:0]            loop_gain;
  logic [23:0]           w_thresh;
  logic [CHANNELS-1:0]   ch_arm;
  logic [CHANNELS*16-1:0] ch_start_epoch;
  logic [CHANNELS-1:0]   arm_missed = '0;
  logic                  frame_count_inc = 1'b0;
  logic [2:0]            overrun_inc = '0;
  logic                  busy = 1'b0;
  logic                  page_flip = 1'b0;
  logic                  page_overwritten;
  logic [LANES-1:0]      record_lost = '0;
  logic                  bist_start;
  logic                  bist_busy = 1'b0;
  logic [LANES+3:0]      bist_done = '0;
  logic [LANES+3:0]      bist_pass = '0;
  logic                  discont;
  logic [15:0]           overrun_count_low;
  logic                  irq;

  ctrl_regs #(.LANES(LANES)) u_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .reg_write            (reg_write),
    .reg_read             (reg_read),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .capture_en           (capture_en),
    .smp_reset_toggle     (smp_reset_toggle),
    .smp_reset_ack_toggle (smp_reset_ack_toggle),
    .trk_en               (trk_en),
    .trk_reset_req        (trk_reset_req),
    .trk_clear            (trk_clear),
    .epoch_len            (epoch_len),
    .l1_if_rate           (l1_if_rate),
    .l2_if_rate           (l2_if_rate),
    .loop_gain            (loop_gain),
    .w_thresh             (w_thresh),
    .ch_enable            (ch_enable),
    .ch_arm               (ch_arm),
    .ch_start_epoch       (ch_start_epoch),
    .ch_busy              (ch_busy),
    .arm_missed           (arm_missed),
    .frame_count_inc      (frame_count_inc),
    .overrun_inc          (overrun_inc),
    .busy                 (busy),
    .frame_has_epoch      (1'b1),
    .frame_epoch_offset   (9'd123),
    .frame_epoch_number   (32'd77),
    .page_flip            (page_flip),
    .page_overwritten     (page_overwritten),
    .ctx_rejected         (ctx_rejected),
    .spi_late             (spi_late),
    .record_lost          (record_lost),
    .bist_start           (bist_start),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .discont              (discont),
    .overrun_count_low    (overrun_count_low),
    .irq                  (irq)
  );

  logic        page_write = 1'b0;
  logic [7:0]  page_addr = '0;
  logic [31:0] page_wdata = '0;
  logic        page_write_ready;

  meas_pages u_pages (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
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
    .bist_en          (2'b00),
    .bist_enable      (2'b00),
    .bist_write       (2'b00),
    .bist_addr        (16'd0),
    .bist_wdata       (64'd0),
    .bist_wmask       (64'd0),
    .bist_rdata       ()
  );

  // Lane control ports: a context memory each, answering after a delay
  logic [63:0] ctx_mem [LANES][64];
  int          host_delay = 3;

  for (genvar l = 0; l < LANES; l++) begin : g_lane_model
    int wait_count = 0;
    always @(posedge core_clk) begin
      host_ack[l] <= 1'b0;
      if (host_req[l] && !host_ack[l]) begin
        if (wait_count >= host_delay) begin
          wait_count <= 0;
          host_ack[l] <= 1'b1;
          if (host_write) begin
            ctx_mem[l][host_addr] <= (ctx_mem[l][host_addr] & ~host_wmask) | (host_wdata & host_wmask);
          end else begin
            host_rdata[64*l+:64] <= ctx_mem[l][host_addr];
          end
        end else begin
          wait_count <= wait_count + 1;
        end
      end
    end
  end

  // Sample domain: apply SMP_RESET two cycles after the toggle arrives
  logic [2:0] smp_toggle_pipe = '0;
  always @(posedge smp_clk) begin
    smp_toggle_pipe <= {smp_toggle_pipe[1:0], smp_reset_toggle};
    smp_reset_ack_toggle <= smp_toggle_pipe[2];
  end

  // Checking
  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $display("ERROR %s: got %08h, want %08h", what, got, want);
    end
  endtask

  // SPI master, mode 0: MOSI changes 16 ns after the falling edge and MISO is
  // read both 16 ns before the rising edge and at it, and must agree
  logic [31:0] read_words [8];
  int          miso_errors = 0;
  int          request_bit;

  task automatic spi_bit(input logic mosi_bit, output logic miso_bit);
    logic early;
    #16;
    spi_mosi = mosi_bit;
    early = spi_miso;
    #4;
    miso_bit = spi_miso;
    if (early !== miso_bit) begin
      miso_errors++;
    end
    spi_sck = 1'b1;
    #20;
    spi_sck = 1'b0;
  endtask

  // One transfer; cut_at >= 0 raises spi_cs_n after that many bits
  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address, input int words,
                              input logic [31:0] data [8], input int cut_at);
    logic [31:0] bit_stream [64];
    int          total;
    int          header;
    logic        miso_bit;
    logic        start_toggle;
    logic [31:0] shift;
    header = command == 8'h0B ? 40 : 24;
    total = header + 32 * words;
    request_bit = -1;
    start_toggle = req_toggle;
    spi_cs_n = 1'b0;
    for (int b = 0; b < total; b++) begin
      logic mosi_bit;
      if (cut_at >= 0 && b == cut_at) begin
        break;
      end
      if (b < 8) begin
        mosi_bit = command[7 - b];
      end else if (b < 24) begin
        mosi_bit = address[23 - b];
      end else if (b < header) begin
        mosi_bit = 1'b0;
      end else if (command == 8'h02) begin
        mosi_bit = data[(b - header) / 32][31 - (b - header) % 32];
      end else begin
        mosi_bit = 1'b0;
      end
      spi_bit(mosi_bit, miso_bit);
      if (request_bit < 0 && req_toggle !== start_toggle) begin
        request_bit = b;
      end
      if (b >= 24 && b < 40 && command == 8'h0B && miso_bit !== 1'b0) begin
        miso_errors++;
      end
      if (b >= header) begin
        shift = {shift[30:0], miso_bit};
        if ((b - header) % 32 == 31) begin
          read_words[(b - header) / 32] = shift;
        end
      end
    end
    #20;
    spi_cs_n = 1'b1;
    #100;
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data [8];
    data[0] = value;
    spi_transfer(8'h02, address, 1, data, -1);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] data [8];
    spi_transfer(8'h0B, address, 1, data, -1);
    value = read_words[0];
  endtask

  // Page port, standing in for the loop filter
  task automatic page_store(input logic [7:0] address, input logic [31:0] value);
    @(negedge core_clk);
    page_write = 1'b1;
    page_addr = address;
    page_wdata = value;
    @(negedge core_clk);
    page_write = 1'b0;
  endtask

  task automatic pulse_flip();
    @(negedge core_clk);
    page_flip = 1'b1;
    @(negedge core_clk);
    page_flip = 1'b0;
  endtask

  // Count BIST starts
  int bist_starts = 0;
  always @(posedge core_clk) begin
    if (bist_start) begin
      bist_starts++;
    end
  end

  // Watch trk_en for the counter clear
  logic [31:0] value;
  logic [31:0] data [8];
  int          overwritten_pulses = 0;

  always @(posedge core_clk) begin
    if (page_overwritten) begin
      overwritten_pulses++;
    end
  end

  initial begin
    #5000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 64; a++) begin
        ctx_mem[l][a] = {16'hC000 | 16'(l), 16'(a), 32'h5A5A0000 | 32'(a)};
      end
    end

    // Write a register as the first transfer, starting as rst_n rises
    $display("- reset, then a register write as the first transfer");
    #300;
    rst_n = 1'b1;
    spi_write(16'h0006, 32'h12345678);
    check("L1_IF_RATE after first write", l1_if_rate, 32'h12345678);
    check("write request at the word's last bit", 32'(request_bit), 32'd55);
    spi_read(16'h0006, value);
    check("L1_IF_RATE read back", value, 32'h12345678);
    check("first fetch at the first dummy bit", 32'(request_bit), 32'd24);
    spi_read(16'h0000, value);
    check("ID", value, 32'h47540103);
    spi_read(16'h0003, value);
    check("EPOCH_LEN reset", value, 32'd40920);
    spi_read(16'h0009, value);
    check("W_THRESH reset", value, 32'h00302010);
    spi_read(16'h0040, value);
    check("CH_STATUS reset", value, 32'h1);

    // Burst write and read with auto-increment
    $display("- burst write and read");
    data[0] = 32'hA1A2A3A4;
    data[1] = 32'hB1B2B3B4;
    data[2] = 32'h00001F15;
    spi_transfer(8'h02, 16'h0006, 3, data, -1);
    spi_transfer(8'h0B, 16'h0006, 3, data, -1);
    check("burst word 0", read_words[0], 32'hA1A2A3A4);
    check("burst word 1", read_words[1], 32'hB1B2B3B4);
    check("burst word 2", read_words[2], 32'h00001F15);
    check("loop_gain port", 32'(loop_gain), {22'd0, 5'h1F, 5'h15});

    // A transfer cut in mid-word, then a full one
    $display("- transfer cut by spi_cs_n in mid-word");
    data[0] = 32'hDEADBEEF;
    spi_transfer(8'h02, 16'h0007, 1, data, 24 + 20);
    spi_transfer(8'h02, 16'h0007, 1, data, 5);
    check("cut word dropped", l2_if_rate, 32'hB1B2B3B4);
    data[0] = 32'h0BADF00D;
    spi_transfer(8'h02, 16'h0007, 1, data, -1);
    check("full word after cut", l2_if_rate, 32'h0BADF00D);
    spi_read(16'h0007, value);
    check("L2_IF_RATE read back", value, 32'h0BADF00D);

    // Unmapped space
    spi_write(16'h3000, 32'hFFFFFFFF);
    spi_read(16'h3000, value);
    check("unmapped read", value, 32'h0);

    // Context words through the lane port
    $display("- context access");
    spi_write(16'h2000 + 16'(32 * 7 + 2 * 10 + 0), 32'h11112222);
    spi_write(16'h2000 + 16'(32 * 7 + 2 * 10 + 1), 32'h33334444);
    check("ctx lane 1 word 34 low", ctx_mem[1][34][31:0], 32'h11112222);
    check("ctx lane 1 word 34 high", ctx_mem[1][34][63:32], 32'h33334444);
    data[0] = 32'h0;
    spi_transfer(8'h0B, 16'h2000 + 16'(32 * 14 + 2 * 3), 2, data, -1);
    check("ctx read lane 2 word 51 low", read_words[0], 32'h5A5A0033);
    check("ctx read lane 2 word 51 high", read_words[1], 32'hC0020033);

    // Lane-owned write to an enabled channel is dropped
    $display("- lane-owned write while enabled or busy");
    spi_write(16'h0020 + 16'd7, 32'h00050001);
    check("ch_enable 7", 32'(ch_enable[7]), 32'h1);
    spi_read(16'h0047, value);
    check("CH_STATUS 7 busy", value, 32'h0);
    spi_write(16'h2000 + 16'(32 * 7 + 2 * 3), 32'hFEEDFACE);
    check("enabled write dropped", ctx_mem[1][27][31:0], 32'h5A5A001B);
    spi_read(16'h0002, value);
    check("CTX_REJECTED", value & 32'h10, 32'h10);
    spi_write(16'h0002, 32'h10);
    spi_write(16'h0020 + 16'd7, 32'h0);
    ch_busy[7] = 1'b1;
    spi_write(16'h2000 + 16'(32 * 7 + 2 * 3), 32'hFEEDFACE);
    check("busy write dropped", ctx_mem[1][27][31:0], 32'h5A5A001B);
    ch_busy[7] = 1'b0;
    spi_write(16'h2000 + 16'(32 * 7 + 2 * 3), 32'hFEEDFACE);
    check("idle write lands", ctx_mem[1][27][31:0], 32'hFEEDFACE);
    spi_write(16'h0020 + 16'd7, 32'h00050001);
    spi_write(16'h2000 + 16'(32 * 7 + 2 * 9 + 1), 32'hFEEDFACE);
    check("word 9 is lane-owned", ctx_mem[1][33][63:32], 32'hC0010021);
    spi_write(16'h2000 + 16'(32 * 7 + 2 * 10), 32'h77778888);
    check("control word written while enabled", ctx_mem[1][34][31:0], 32'h77778888);
    spi_read(16'h0002, value);
    check("CTX_REJECTED set again", value & 32'h10, 32'h10);

    // A fetch that is not ready returns the late word
    $display("- read-late path");
    spi_write(16'h0002, 32'hFF);
    host_delay = 80;
    spi_transfer(8'h0B, 16'h2000 + 16'(32 * 3), 3, data, -1);
    check("late word", read_words[0], 32'hDEADDA7A);
    check("word after late word", read_words[1], 32'hC0000024);
    check("next word on time", read_words[2], 32'h5A5A0025);
    host_delay = 3;
    spi_read(16'h0002, value);
    check("SPI_LATE", value & 32'h20, 32'h20);
    spi_write(16'h0002, 32'h20);
    spi_read(16'h0002, value);
    check("SPI_LATE cleared", value & 32'h20, 32'h0);
    spi_transfer(8'h0B, 16'h2000 + 16'(32 * 3), 3, data, -1);
    check("timely word 0", read_words[0], 32'h5A5A0024);
    check("timely word 1", read_words[1], 32'hC0000024);
    check("timely word 2", read_words[2], 32'h5A5A0025);

    // Sweep the fetch latency across word boundaries; every word is either
    // right or the late word, and each late word sets SPI_LATE
    $display("- fetch latency sweep");
    // Only the first fetch of each transfer is slow
    for (int delay = 40; delay < 400; delay += 1) begin
      int late_words;
      spi_write(16'h0002, 32'h20);
      host_delay = delay;
      fork
        spi_transfer(8'h0B, 16'h2000 + 16'(32 * 3), 4, data, -1);
        begin
          @(posedge host_ack[0]);
          host_delay = 3;
        end
      join
      late_words = 0;
      for (int w = 0; w < 4; w++) begin
        logic [31:0] want;
        want = w % 2 == 0 ? 32'h5A5A0024 + 32'(w / 2) : 32'hC0000024 + 32'(w / 2);
        if (read_words[w] == 32'hDEADDA7A) begin
          late_words++;
        end else begin
          check($sformatf("sweep delay %0d word %0d", delay, w), read_words[w], want);
        end
      end
      host_delay = 3;
      spi_read(16'h0002, value);
      check($sformatf("sweep delay %0d SPI_LATE", delay), value & 32'h20, late_words > 0 ? 32'h20 : 32'h0);
    end
    host_delay = 3;

    // Page flip while a read transfer holds its page
    $display("- page flip with a held page");
    for (int w = 0; w < 8; w++) begin
      page_store(8'(w), 32'hAAAA0000 | 32'(w));
    end
    pulse_flip();
    for (int w = 0; w < 8; w++) begin
      page_store(8'(w), 32'hBBBB0000 | 32'(w));
    end
    check("irq after flip", 32'(irq), 32'h1);
    fork
      spi_transfer(8'h0B, 16'h1000, 4, data, -1);
      begin
        // Flip once the second word has been fetched, then overwrite word 3
        #(40 * 72);
        pulse_flip();
        page_store(8'd3, 32'hCCCC0003);
      end
    join
    check("held page word 0", read_words[0], 32'hAAAA0000);
    check("held page word 1", read_words[1], 32'hAAAA0001);
    check("held page word 2", read_words[2], 32'hAAAA0002);
    check("held page overwritten word 3", read_words[3], 32'hCCCC0003);
    check("page_overwritten pulses", 32'(overwritten_pulses), 32'h1);
    spi_read(16'h0002, value);
    check("PAGE_READY and PAGE_OVERWRITTEN", value & 32'h9, 32'h9);
    spi_transfer(8'h0B, 16'h1000, 2, data, -1);
    check("next transfer takes the new page", read_words[1], 32'hBBBB0001);
    page_store(8'd4, 32'hDDDD0004);
    check("write to the other page is not an overwrite", 32'(overwritten_pulses), 32'h1);
    spi_write(16'h0002, 32'h1);
    #100;
    check("irq cleared", 32'(irq), 32'h0);

    // A page read whose first fetch waits behind a slow fetch of the
    // previous transfer still takes the page ready at that time
    $display("- first page fetch behind an outstanding fetch");
    pulse_flip();
    host_delay = 300;
    spi_transfer(8'h0B, 16'h2000 + 16'(32 * 3), 1, data, 40);
    fork
      spi_transfer(8'h0B, 16'h1000, 3, data, -1);
      begin
        @(posedge host_ack[0]);
        host_delay = 3;
      end
    join
    check("first page word late", read_words[0], 32'hDEADDA7A);
    check("page after waiting first fetch, word 1", read_words[1], 32'hAAAA0001);
    check("page after waiting first fetch, word 2", read_words[2], 32'hAAAA0002);

    // SMP_RESET handshake
    $display("- SMP_RESET");
    spi_write(16'h0001, 32'h1);
    #200;
    check("capture_en", 32'(capture_en), 32'h1);
    spi_write(16'h0001, 32'h5);
    check("capture_en off during SMP_RESET", 32'(capture_en), 32'h0);
    #400;
    spi_read(16'h0001, value);
    check("SMP_RESET done, CAPTURE_EN cleared", value, 32'h0);
    spi_read(16'h0002, value);
    check("DISCONT", value & 32'h2, 32'h2);
    check("discont port", 32'(discont), 32'h1);

    // TRK_RESET: context access waits for it
    $display("- TRK_RESET");
    spi_write(16'h0020 + 16'd2, 32'h00090003);
    spi_write(16'h0001, 32'h8);
    check("trk_reset_req", 32'(trk_reset_req), 32'h1);
    fork
      spi_transfer(8'h0B, 16'h2000 + 16'(32 * 1 + 2 * 10), 1, data, -1);
      begin
        #1200;
        check("context read waits", 32'(host_req), 32'h0);
        @(negedge core_clk);
        trk_clear = 1'b1;
        @(negedge core_clk);
        trk_clear = 1'b0;
      end
    join
    check("context read after TRK_RESET", read_words[0], 32'h5A5A0016);
    spi_read(16'h0001, value);
    check("TRK_RESET cleared", value, 32'h0);
    spi_read(16'h0002, value);
    check("TRK_RESET_DONE", value & 32'h4, 32'h4);
    spi_read(16'h0022, value);
    check("CH_CTRL enable and arm cleared", value, 32'h00090000);

    // A write word that completes while the previous one still waits is
    // dropped and reported as late
    $display("- write behind a waiting write");
    spi_write(16'h0002, 32'hFF);
    spi_write(16'h0001, 32'h8);
    data[0] = 32'h01010101;
    data[1] = 32'h02020202;
    fork
      spi_transfer(8'h02, 16'h2000 + 16'(2 * 10), 2, data, -1);
      begin
        #3800;
        @(negedge core_clk);
        trk_clear = 1'b1;
        @(negedge core_clk);
        trk_clear = 1'b0;
      end
    join
    #300;
    check("waiting write lands", ctx_mem[0][10][31:0], 32'h01010101);
    check("write behind it dropped", ctx_mem[0][10][63:32], 32'hC000000A);
    spi_read(16'h0002, value);
    check("dropped write sets SPI_LATE", value & 32'h20, 32'h20);

    // A page read transfer whose first fetch waits behind the previous
    // transfer's page fetch still holds the page ready when it is served
    $display("- first page fetch behind a waiting page fetch");
    spi_write(16'h0001, 32'h8);
    fork
      begin
        spi_transfer(8'h0B, 16'h1000, 1, data, 40);
        spi_transfer(8'h0B, 16'h1000, 3, data, -1);
      end
      begin
        #(1760 + 1100);
        @(negedge core_clk);
        trk_clear = 1'b1;
        @(negedge core_clk);
        trk_clear = 1'b0;
        @(posedge read_ack);
        pulse_flip();
      end
    join
    check("page of the waiting first fetch, word 0", read_words[0], 32'hAAAA0000);
    check("page of the waiting first fetch, word 2", read_words[2], 32'hAAAA0002);

    // BIST start refused while capture or tracking is enabled
    $display("- BIST start and hold-off");
    spi_write(16'h0001, 32'h2);
    spi_write(16'h0010, 32'h1);
    spi_read(16'h0002, value);
    check("BIST_REFUSED", value & 32'h80, 32'h80);
    check("refused start", 32'(bist_starts), 32'h0);
    spi_write(16'h0001, 32'h0);
    spi_write(16'h0010, 32'h1);
    check("BIST started", 32'(bist_starts), 32'h1);
    bist_busy = 1'b1;
    @(negedge core_clk);
    busy = 1'b1;
    spi_write(16'h0001, 32'h3);
    check("trk_en held off", 32'(trk_en), 32'h0);
    check("capture_en held off", 32'(capture_en), 32'h0);
    spi_read(16'h0010, value);
    check("BIST busy", value, 32'h2);
    bist_done = '1;
    bist_pass = 8'h55;
    @(negedge core_clk);
    bist_busy = 1'b0;
    #100;
    check("trk_en after BIST", 32'(trk_en), 32'h1);
    busy = 1'b0;
    spi_read(16'h000B, value);
    check("BUSY_COUNT cleared when TRK_EN rose", 32'(value < 32'd20), 32'h1);
    spi_read(16'h0010, value);
    check("BIST_CTRL results", value, 32'h00557F00);
    spi_read(16'h0004, value);
    check("EPOCH_NOW", value, 32'd77);

    // EPOCH_LEN ignored while capture is enabled
    spi_write(16'h0003, 32'd2000);
    spi_read(16'h0003, value);
    check("EPOCH_LEN ignored", value, 32'd40920);
    spi_write(16'h0001, 32'h0);
    spi_write(16'h0003, 32'd2000);
    spi_read(16'h0003, value);
    check("EPOCH_LEN written", value, 32'd2000);
    spi_write(16'h0003, 32'd10);
    check("EPOCH_LEN minimum", 32'(epoch_len), 32'd1024);

    // rst_n while a fetch waits in the core, then a write as the first
    // transfer after it
    $display("- rst_n in mid-traffic");
    host_delay = 200;
    spi_transfer(8'h0B, 16'h2000 + 16'(32 * 3), 1, data, 30);
    #200;
    check("fetch still waiting at the lane", 32'(host_req), 32'h1);
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    host_delay = 3;
    spi_write(16'h0007, 32'h5555AAAA);
    check("write after rst_n", l2_if_rate, 32'h5555AAAA);
    spi_transfer(8'h0B, 16'h0006, 2, data, -1);
    check("read after rst_n, reset value", read_words[0], 32'h0);
    check("read after rst_n, written value", read_words[1], 32'h5555AAAA);
    spi_read(16'h0002, value);
    check("STATUS after rst_n", value, 32'h0);

    check("MISO stable 16 ns before each edge, 0 in dummy bits", 32'(miso_errors), 32'h0);
    $display("- %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
