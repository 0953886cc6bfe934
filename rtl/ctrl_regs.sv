// Control and status registers

module ctrl_regs #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_write,
  input  logic                  reg_read,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  capture_en,
  output logic                  smp_reset_toggle,
  input  logic                  smp_reset_ack_toggle,
  output logic                  trk_en,
  output logic                  trk_reset_req,
  input  logic                  trk_clear,
  output logic [23:0]           epoch_len,
  output logic [31:0]           l1_if_rate,
  output logic [31:0]           l2_if_rate,
  output logic [9:0]            loop_gain,
  output logic [23:0]           w_thresh,
  output logic [5*LANES-1:0]    ch_enable,
  output logic [5*LANES-1:0]    ch_arm,
  output logic [5*LANES*16-1:0] ch_start_epoch,
  input  logic [5*LANES-1:0]    ch_busy,
  input  logic [5*LANES-1:0]    arm_missed,
  input  logic                  frame_count_inc,
  input  logic [2:0]            overrun_inc,
  input  logic                  busy,
  input  logic                  frame_has_epoch,
  input  logic [8:0]            frame_epoch_offset,
  input  logic [31:0]           frame_epoch_number,
  input  logic                  page_flip,
  input  logic                  page_overwritten,
  input  logic                  ctx_rejected,
  input  logic                  spi_late,
  input  logic [LANES-1:0]      record_lost,
  output logic                  bist_start,
  input  logic                  bist_busy,
  input  logic [LANES+3:0]      bist_done,
  input  logic [LANES+3:0]      bist_pass,
  output logic                  discont,
  output logic [15:0]           overrun_count_low,
  output logic                  irq
);

  localparam int CHANNELS = 5 * LANES;
  localparam logic [31:0] ID_VALUE = 32'h47540100 | 32'(LANES);
  localparam logic [23:0] EPOCH_LEN_RESET = 24'd40920;
  localparam logic [23:0] EPOCH_LEN_MIN = 24'd1024;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_EPOCH_LEN = 8'h03;
  localparam logic [7:0] ADDR_EPOCH_NOW = 8'h04;
  localparam logic [7:0] ADDR_EPOCH_INFO = 8'h05;
  localparam logic [7:0] ADDR_L1_IF_RATE = 8'h06;
  localparam logic [7:0] ADDR_L2_IF_RATE = 8'h07;
  localparam logic [7:0] ADDR_LOOP_GAIN = 8'h08;
  localparam logic [7:0] ADDR_W_THRESH = 8'h09;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_BUSY_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h0C;
  localparam logic [7:0] ADDR_BIST_CTRL = 8'h10;

  // Status bits
  localparam int PAGE_READY = 0;
  localparam int DISCONT = 1;
  localparam int TRK_RESET_DONE = 2;
  localparam int PAGE_OVERWRITTEN = 3;
  localparam int CTX_REJECTED = 4;
  localparam int SPI_LATE = 5;
  localparam int RECORD_LOST = 6;
  localparam int BIST_REFUSED = 7;

  logic                 capture_bit;
  logic                 trk_en_bit;
  logic                 smp_ack_seen;
  logic                 smp_ack_taken;
  logic                 smp_reset_pending;
  logic [7:0]           status;
  logic [7:0]           status_set;
  logic [7:0]           status_clear;
  logic [31:0]          epoch_now;
  logic [8:0]           epoch_info;
  logic [4:0]           gain_kc;
  logic [4:0]           gain_kd;
  logic [31:0]          frame_count;
  logic [31:0]          busy_count;
  logic [31:0]          overrun_count;
  logic [CHANNELS-1:0]  arm_missed_flag;
  logic                 trk_en_next;
  logic                 trk_en_rise;
  logic                 write_ctrl;
  logic                 write_status;
  logic                 write_bist;
  logic                 write_channel;
  logic                 bist_refused;
  logic [4:0]           channel;
  logic                 channel_valid;
  logic [CHANNELS-1:0]  channel_select;
  logic [31:0]          read_value;
  logic [31:0]          channel_ctrl_value;
  logic [31:0]          channel_status_value;

  // Decode writes
  assign write_ctrl = reg_write && reg_addr == ADDR_CTRL;
  assign write_status = reg_write && reg_addr == ADDR_STATUS;
  assign write_bist = reg_write && reg_addr == ADDR_BIST_CTRL && reg_wdata[0];
  assign channel = reg_addr[4:0];
  assign channel_valid = {27'd0, channel} < CHANNELS;
  assign write_channel = reg_write && reg_addr[7:5] == 3'd1 && channel_valid;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_select[c] = channel == 5'(c);
    end
  end

  // Synchronize the SMP_RESET acknowledge
  sync_bit u_smp_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (smp_reset_ack_toggle),
    .q     (smp_ack_seen)
  );

  assign smp_reset_pending = smp_reset_toggle ^ smp_ack_seen;

  // Write CTRL
  // A SMP_RESET request clears CAPTURE_EN, so that capture restarts only when
  // the host sets it again after the reset is applied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_bit <= 1'b0;
      trk_en_bit <= 1'b0;
      smp_reset_toggle <= 1'b0;
      smp_ack_taken <= 1'b0;
      trk_reset_req <= 1'b0;
    end else begin
      smp_ack_taken <= smp_ack_seen;
      if (write_ctrl) begin
        capture_bit <= reg_wdata[0] && !reg_wdata[2];
        trk_en_bit <= reg_wdata[1];
      end
      if (write_ctrl && reg_wdata[2] && !smp_reset_pending) begin
        smp_reset_toggle <= ~smp_reset_toggle;
      end
      if (write_ctrl && reg_wdata[3]) begin
        trk_reset_req <= 1'b1;
      end else if (trk_clear) begin
        trk_reset_req <= 1'b0;
      end
    end
  end

  // Hold capture and tracking off while BIST runs
  assign trk_en_next = trk_en_bit && !bist_busy;
  assign trk_en_rise = trk_en_next && !trk_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_en <= 1'b0;
      trk_en <= 1'b0;
    end else begin
      capture_en <= capture_bit && !bist_busy && !smp_reset_pending;
      trk_en <= trk_en_next;
    end
  end

  // Refuse BIST while capture, tracking or a frame is in progress
  // The scheduler finishes its frame after both enables clear, and a march in
  // that time would overwrite the frame's remaining context loads and stores.
  assign bist_refused = write_bist && (capture_bit || trk_en_bit || busy);

  // Set STATUS bits on events, clear them by writing 1
  always_comb begin
    status_set = '0;
    status_set[PAGE_READY] = page_flip;
    status_set[DISCONT] = smp_ack_seen ^ smp_ack_taken;
    status_set[TRK_RESET_DONE] = trk_clear;
    status_set[PAGE_OVERWRITTEN] = page_overwritten;
    status_set[CTX_REJECTED] = ctx_rejected;
    status_set[SPI_LATE] = spi_late;
    status_set[RECORD_LOST] = |record_lost;
    status_set[BIST_REFUSED] = bist_refused;
  end

  assign status_clear = write_status ? reg_wdata[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      irq <= status[PAGE_READY];
    end
  end

  assign discont = status[DISCONT];

  // Start BIST unless refused
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_bist && !bist_refused && !bist_busy;
    end
  end

  // Write the setup registers
  // EPOCH_LEN stores the effective length, at least 1024 samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_len <= EPOCH_LEN_RESET;
      l1_if_rate <= '0;
      l2_if_rate <= '0;
      gain_kc <= '0;
      gain_kd <= '0;
      w_thresh <= 24'h302010;
    end else if (reg_write) begin
      if (reg_addr == ADDR_EPOCH_LEN && !capture_bit) begin
        epoch_len <= reg_wdata[23:0] < EPOCH_LEN_MIN ? EPOCH_LEN_MIN : reg_wdata[23:0];
      end
      if (reg_addr == ADDR_L1_IF_RATE) begin
        l1_if_rate <= reg_wdata;
      end
      if (reg_addr == ADDR_L2_IF_RATE) begin
        l2_if_rate <= reg_wdata;
      end
      if (reg_addr == ADDR_LOOP_GAIN) begin
        gain_kc <= reg_wdata[4:0];
        gain_kd <= reg_wdata[12:8];
      end
      if (reg_addr == ADDR_W_THRESH) begin
        w_thresh <= reg_wdata[23:0];
      end
    end
  end

  assign loop_gain = {gain_kd, gain_kc};

  // Follow the epoch of the running frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_now <= '0;
      epoch_info <= '0;
    end else if (busy) begin
      epoch_now <= frame_epoch_number;
      if (frame_has_epoch) begin
        epoch_info <= frame_epoch_offset;
      end
    end
  end

  // Count frames, busy cycles and overruns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      busy_count <= '0;
      overrun_count <= '0;
    end else begin
      if (trk_en_rise) begin
        frame_count <= '0;
        busy_count <= '0;
      end else begin
        frame_count <= frame_count + 32'(frame_count_inc);
        busy_count <= busy_count + 32'(busy);
      end
      overrun_count <= overrun_count + 32'(overrun_inc);
    end
  end

  assign overrun_count_low = overrun_count[15:0];

  // Write channel control and flag missed arms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_enable <= '0;
      ch_arm <= '0;
      ch_start_epoch <= '0;
      arm_missed_flag <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (trk_clear) begin
          ch_enable[c] <= 1'b0;
          ch_arm[c] <= 1'b0;
        end else if (write_channel && channel_select[c]) begin
          ch_enable[c] <= reg_wdata[0];
          ch_arm[c] <= reg_wdata[1];
        end
        if (write_channel && channel_select[c]) begin
          ch_start_epoch[16*c+:16] <= reg_wdata[31:16];
        end
        if (arm_missed[c]) begin
          arm_missed_flag[c] <= 1'b1;
        end else if (write_channel && channel_select[c]) begin
          arm_missed_flag[c] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    channel_ctrl_value = '0;
    channel_status_value = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel_select[c]) begin
        channel_ctrl_value = {ch_start_epoch[16*c+:16], 14'd0, ch_arm[c], ch_enable[c]};
        channel_status_value = {30'd0, arm_missed_flag[c], !ch_enable[c] && !ch_busy[c]};
      end
    end
  end

  // Select and register read data
  always_comb begin
    read_value = '0;
    case (reg_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {28'd0, trk_reset_req, smp_reset_pending, trk_en_bit, capture_bit};
      ADDR_STATUS: read_value = {24'd0, status};
      ADDR_EPOCH_LEN: read_value = {8'd0, epoch_len};
      ADDR_EPOCH_NOW: read_value = epoch_now;
      ADDR_EPOCH_INFO: read_value = {23'd0, epoch_info};
      ADDR_L1_IF_RATE: read_value = l1_if_rate;
      ADDR_L2_IF_RATE: read_value = l2_if_rate;
      ADDR_LOOP_GAIN: read_value = {19'd0, gain_kd, 3'd0, gain_kc};
      ADDR_W_THRESH: read_value = {8'd0, w_thresh};
      ADDR_FRAME_COUNT: read_value = frame_count;
      ADDR_BUSY_COUNT: read_value = busy_count;
      ADDR_OVERRUN_COUNT: read_value = overrun_count;
      ADDR_BIST_CTRL: read_value = {8'd0, 8'(bist_pass), 8'(bist_done), 6'd0, bist_busy, 1'b0};
      default: begin
        if (reg_addr[7:5] == 3'd1) begin
          read_value = channel_ctrl_value;
        end else if (reg_addr[7:5] == 3'd2) begin
          read_value = channel_status_value;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read) begin
      reg_rdata <= read_value;
    end
  end

endmodule
