// Gouda-TRK core

module trk_core #(
  parameter int LANES = 2
) (
  input  logic       core_clk,
  input  logic       smp_clk,
  input  logic       spi_sck,
  input  logic       rst_n,
  input  logic [1:0] smp_l1_i,
  input  logic [1:0] smp_l1_q,
  input  logic [1:0] smp_l2_i,
  input  logic [1:0] smp_l2_q,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       tmark,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out
);

  localparam int CHANNELS = 5 * LANES;
  localparam int PAGE_WORDS = 16 + 12 * CHANNELS;

  // Refuse to elaborate when a page cannot hold every channel's record
  if (PAGE_WORDS > 256) begin : g_page_overflow
    trk_core_page_too_small_for_lanes u_error ();
  end

  // Clocks and resets
  logic smp_clk_root;
  logic spi_sck_root;
  logic core_rst_n;
  logic smp_rst_n;

  clock_mux u_smp_clk_mux (
    .clk_func    (smp_clk),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (smp_clk_root)
  );

  clock_mux u_spi_clk_mux (
    .clk_func    (spi_sck),
    .clk_test    (core_clk),
    .select_test (test_mode),
    .clk_out     (spi_sck_root)
  );

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_smp_rst (
    .clk       (smp_clk_root),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (smp_rst_n)
  );

  // Scan chains are stitched by the flow, which replaces this tie
  assign scan_out = 6'd0;

  // Register bank outputs
  logic                  capture_en;
  logic                  smp_reset_toggle;
  logic                  smp_reset_ack_toggle;
  logic                  trk_en;
  logic                  trk_reset_req;
  logic [23:0]           epoch_len;
  logic [31:0]           l1_if_rate;
  logic [31:0]           l2_if_rate;
  logic [9:0]            loop_gain;
  logic [23:0]           w_thresh;
  logic [CHANNELS-1:0]   ch_enable;
  logic [CHANNELS-1:0]   ch_arm;
  logic [CHANNELS*16-1:0] ch_start_epoch;
  logic                  bist_start;
  logic                  discont;
  logic [15:0]           overrun_count_low;

  // Sample side
  logic                  capture_write;
  logic [7:0]            capture_addr;
  logic [31:0]           capture_l1_data;
  logic [31:0]           capture_l2_data;
  logic [8:0]            wptr_gray;
  logic [4*42-1:0]       tags;

  // Scheduler
  logic                  trk_clear;
  logic                  buf_read;
  logic [7:0]            buf_addr;
  logic [31:0]           buf_l1_data;
  logic [31:0]           buf_l2_data;
  logic [31:0]           bus_l1_word;
  logic [31:0]           bus_l2_word;
  logic [1:0]            bus_pair;
  logic                  bus_valid;
  logic                  slot_start;
  logic [2:0]            slot_channel;
  logic                  store_start;
  logic                  frame_has_epoch;
  logic [8:0]            frame_epoch_offset;
  logic [31:0]           frame_epoch_number;
  logic                  frame_done;
  logic                  sched_busy;
  logic                  frame_count_inc;
  logic [2:0]            overrun_inc;

  // Lanes
  logic [CHANNELS-1:0]   ch_busy;
  logic [CHANNELS-1:0]   arm_missed;
  logic [LANES-1:0]      record_lost;
  logic [LANES-1:0]      host_req;
  logic                  host_write;
  logic [5:0]            host_addr;
  logic [63:0]           host_wdata;
  logic [63:0]           host_wmask;
  logic [LANES-1:0]      host_ack;
  logic [LANES*64-1:0]   host_rdata;
  logic [LANES-1:0]      loop_req;
  logic [5:0]            loop_addr;
  logic [63:0]           loop_wdata;
  logic [63:0]           loop_wmask;
  logic [LANES-1:0]      loop_ack;
  logic [LANES-1:0]      res_valid;
  logic [LANES*32-1:0]   res_word;
  logic [LANES-1:0]      res_last;
  logic [LANES-1:0]      res_ready;

  // Pages and host side
  logic                  page_write;
  logic [7:0]            page_addr;
  logic [31:0]           page_wdata;
  logic                  page_write_ready;
  logic                  page_flip;
  logic                  page_overwritten;
  logic                  read_req;
  logic                  read_first;
  logic [7:0]            read_addr;
  logic                  read_ack;
  logic [31:0]           read_data;
  logic                  req_toggle;
  logic                  req_write;
  logic                  req_first;
  logic [15:0]           req_addr;
  logic [31:0]           req_wdata;
  logic                  ack_toggle;
  logic [31:0]           ack_rdata;
  logic                  late_toggle;
  logic                  spi_late;
  logic                  ctx_rejected;
  logic                  reg_write;
  logic                  reg_read;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;

  // Memory test
  logic                  bist_busy;
  logic [LANES+3:0]      bist_done;
  logic [LANES+3:0]      bist_pass;
  logic                  buf_bist_en;
  logic                  buf_bist_write;
  logic                  buf_bist_read;
  logic [7:0]            buf_bist_addr;
  logic [31:0]           buf_bist_wdata;
  logic                  page_bist_en;
  logic                  page_bist_enable;
  logic                  page_bist_write;
  logic [7:0]            page_bist_addr;
  logic [31:0]           page_bist_wdata;
  logic [63:0]           page_bist_rdata;
  logic                  ctx_bist_en;
  logic                  ctx_bist_enable;
  logic                  ctx_bist_write;
  logic [5:0]            ctx_bist_addr;
  logic [63:0]           ctx_bist_wdata;
  logic [LANES*64-1:0]   ctx_bist_rdata;

  // Capture the samples
  smp_capture u_capture (
    .smp_clk              (smp_clk_root),
    .smp_rst_n            (smp_rst_n),
    .smp_l1_i             (smp_l1_i),
    .smp_l1_q             (smp_l1_q),
    .smp_l2_i             (smp_l2_i),
    .smp_l2_q             (smp_l2_q),
    .capture_en           (capture_en),
    .smp_reset_toggle     (smp_reset_toggle),
    .smp_reset_ack_toggle (smp_reset_ack_toggle),
    .epoch_len            (epoch_len),
    .buf_write            (capture_write),
    .buf_addr             (capture_addr),
    .buf_l1_data          (capture_l1_data),
    .buf_l2_data          (capture_l2_data),
    .wptr_gray            (wptr_gray),
    .tags                 (tags),
    .tmark                (tmark)
  );

  // Buffer the samples of each band
  sram_2p_256x32 u_smp_buf_l1 (
    .wr_clk     (smp_clk_root),
    .wr_enable  (capture_write),
    .wr_addr    (capture_addr),
    .wr_data    (capture_l1_data),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n),
    .rd_enable  (buf_read),
    .rd_addr    (buf_addr),
    .rd_data    (buf_l1_data),
    .bist_clk   (core_clk),
    .bist_en    (buf_bist_en),
    .bist_write (buf_bist_write),
    .bist_read  (buf_bist_read),
    .bist_addr  (buf_bist_addr),
    .bist_wdata (buf_bist_wdata)
  );

  sram_2p_256x32 u_smp_buf_l2 (
    .wr_clk     (smp_clk_root),
    .wr_enable  (capture_write),
    .wr_addr    (capture_addr),
    .wr_data    (capture_l2_data),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n),
    .rd_enable  (buf_read),
    .rd_addr    (buf_addr),
    .rd_data    (buf_l2_data),
    .bist_clk   (core_clk),
    .bist_en    (buf_bist_en),
    .bist_write (buf_bist_write),
    .bist_read  (buf_bist_read),
    .bist_addr  (buf_bist_addr),
    .bist_wdata (buf_bist_wdata)
  );

  // Schedule the frames and slots
  frame_sched u_sched (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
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
    .busy               (sched_busy),
    .frame_count_inc    (frame_count_inc),
    .overrun_inc        (overrun_inc)
  );

  // Correlate in the lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    trk_lane #(
      .LANE (i)
    ) u_lane (
      .core_clk           (core_clk),
      .core_rst_n         (core_rst_n),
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
      .ch_enable          (ch_enable[5*i +: 5]),
      .ch_arm             (ch_arm[5*i +: 5]),
      .ch_start_epoch     (ch_start_epoch[80*i +: 80]),
      .w_thresh           (w_thresh),
      .ch_busy            (ch_busy[5*i +: 5]),
      .arm_missed         (arm_missed[5*i +: 5]),
      .record_lost        (record_lost[i]),
      .host_req           (host_req[i]),
      .host_write         (host_write),
      .host_addr          (host_addr),
      .host_wdata         (host_wdata),
      .host_wmask         (host_wmask),
      .host_ack           (host_ack[i]),
      .host_rdata         (host_rdata[64*i +: 64]),
      .loop_req           (loop_req[i]),
      .loop_addr          (loop_addr),
      .loop_wdata         (loop_wdata),
      .loop_wmask         (loop_wmask),
      .loop_ack           (loop_ack[i]),
      .res_valid          (res_valid[i]),
      .res_word           (res_word[32*i +: 32]),
      .res_last           (res_last[i]),
      .res_ready          (res_ready[i]),
      .bist_en            (ctx_bist_en),
      .bist_enable        (ctx_bist_enable),
      .bist_write         (ctx_bist_write),
      .bist_addr          (ctx_bist_addr),
      .bist_wdata         (ctx_bist_wdata),
      .bist_wmask         ({64{1'b1}}),
      .bist_rdata         (ctx_bist_rdata[64*i +: 64])
    );
  end

  // Close the loops and write the records
  loop_filter #(
    .LANES (LANES)
  ) u_loop (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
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

  // Hold the measurement pages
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
    .bist_en          ({2{page_bist_en}}),
    .bist_enable      ({2{page_bist_enable}}),
    .bist_write       ({2{page_bist_write}}),
    .bist_addr        ({2{page_bist_addr}}),
    .bist_wdata       ({2{page_bist_wdata}}),
    .bist_wmask       ({64{1'b1}}),
    .bist_rdata       (page_bist_rdata)
  );

  // Shift the SPI transfers
  spi_slave u_spi (
    .spi_sck     (spi_sck_root),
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

  // Serve the host requests
  spi_bridge #(
    .LANES (LANES)
  ) u_bridge (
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

  // Keep the registers
  ctrl_regs #(
    .LANES (LANES)
  ) u_regs (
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
    .busy                 (sched_busy),
    .frame_has_epoch      (frame_has_epoch),
    .frame_epoch_offset   (frame_epoch_offset),
    .frame_epoch_number   (frame_epoch_number),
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

  // Test the memories
  mbist #(
    .LANES (LANES)
  ) u_bist (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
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
    .buf_l1_rdata     (buf_l1_data),
    .buf_l2_rdata     (buf_l2_data),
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

endmodule
