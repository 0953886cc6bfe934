// SPI request bridge

module spi_bridge #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  req_toggle,
  input  logic                  req_write,
  input  logic                  req_first,
  input  logic [15:0]           req_addr,
  input  logic [31:0]           req_wdata,
  output logic                  ack_toggle,
  output logic [31:0]           ack_rdata,
  input  logic                  late_toggle,
  output logic                  spi_late,
  output logic                  reg_write,
  output logic                  reg_read,
  output logic [7:0]            reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [31:0]           reg_rdata,
  input  logic                  trk_reset_req,
  input  logic [5*LANES-1:0]    ch_enable,
  input  logic [5*LANES-1:0]    ch_busy,
  output logic                  ctx_rejected,
  output logic                  read_req,
  output logic                  read_first,
  output logic [7:0]            read_addr,
  input  logic                  read_ack,
  input  logic [31:0]           read_data,
  output logic [LANES-1:0]      host_req,
  output logic                  host_write,
  output logic [5:0]            host_addr,
  output logic [63:0]           host_wdata,
  output logic [63:0]           host_wmask,
  input  logic [LANES-1:0]      host_ack,
  input  logic [LANES*64-1:0]   host_rdata
);

  localparam int CHANNELS = 5 * LANES;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    DISPATCH,
    REG_DATA,
    PAGE_WAIT,
    CTX_WAIT
  } state_t;

  typedef enum logic [1:0] {
    SPACE_NONE,
    SPACE_REG,
    SPACE_PAGE,
    SPACE_CTX
  } space_t;

  state_t      state;
  logic        req_seen;
  logic        req_taken;
  logic        late_seen;
  logic        late_taken;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        hold_pending;
  space_t      space;
  logic [1:0]  lane;
  logic [5:0]  ctx_addr;
  logic        ctx_half;
  logic        ctx_reject;
  logic [4:0]  channel;
  logic [3:0]  word;
  logic [2:0]  slot;
  logic [1:0]  channel_lane;
  logic        channel_valid;
  logic [31:0] enable_padded;
  logic [31:0] busy_padded;
  logic        lane_ack;
  logic [63:0] lane_rdata;
  logic        complete;
  logic [31:0] complete_data;
  logic        dispatch_done;
  logic        ctx_blocked;

  // Synchronize the request and late toggles
  sync_bit u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  sync_bit u_late_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (late_toggle),
    .q     (late_seen)
  );

  // Pulse SPI_LATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_taken <= 1'b0;
      spi_late <= 1'b0;
    end else begin
      late_taken <= late_seen;
      spi_late <= late_seen ^ late_taken;
    end
  end

  // Split a context address into lane, slot and word
  assign channel = cmd_addr[9:5];
  assign word = cmd_addr[4:1];
  assign channel_valid = {27'd0, channel} < CHANNELS;

  always_comb begin
    if (channel >= 5'd15) begin
      channel_lane = 2'd3;
    end else if (channel >= 5'd10) begin
      channel_lane = 2'd2;
    end else if (channel >= 5'd5) begin
      channel_lane = 2'd1;
    end else begin
      channel_lane = 2'd0;
    end
  end

  assign slot = 3'(channel - 5'd5 * {3'd0, channel_lane});

  // Look up the channel's enable and busy flags
  assign enable_padded = 32'(ch_enable);
  assign busy_padded = 32'(ch_busy);

  // Select the lane's acknowledge and read data
  always_comb begin
    lane_ack = 1'b0;
    lane_rdata = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lane == 2'(i)) begin
        lane_ack = host_ack[i];
        lane_rdata = host_rdata[64*i+:64];
      end
    end
  end

  // Decide when the request completes
  assign ctx_blocked = trk_reset_req && (space == SPACE_PAGE || space == SPACE_CTX);
  assign dispatch_done = state == DISPATCH && !ctx_blocked && (space == SPACE_NONE
                         || (space == SPACE_PAGE && cmd_write) || (space == SPACE_CTX && ctx_reject));

  always_comb begin
    complete = 1'b0;
    complete_data = '0;
    case (state)
      DISPATCH: begin
        complete = dispatch_done;
      end
      REG_DATA: begin
        complete = 1'b1;
        complete_data = reg_rdata;
      end
      PAGE_WAIT: begin
        complete = read_ack;
        complete_data = read_data;
      end
      CTX_WAIT: begin
        complete = lane_ack;
        complete_data = ctx_half ? lane_rdata[63:32] : lane_rdata[31:0];
      end
      default: begin
        complete = 1'b0;
      end
    endcase
  end

  // Step through one request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req_taken <= 1'b0;
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_wdata <= '0;
      hold_pending <= 1'b0;
      space <= SPACE_NONE;
      lane <= '0;
      ctx_addr <= '0;
      ctx_half <= 1'b0;
      ctx_reject <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_seen != req_taken) begin
            req_taken <= req_seen;
            cmd_write <= req_write;
            cmd_addr <= req_addr;
            cmd_wdata <= req_wdata;
            if (req_first) begin
              hold_pending <= 1'b1;
            end
            state <= DECODE;
          end
        end
        DECODE: begin
          if (cmd_addr[15:8] == 8'h00) begin
            space <= SPACE_REG;
          end else if (cmd_addr[15:8] == 8'h10) begin
            space <= SPACE_PAGE;
          end else if (cmd_addr[15:10] == 6'b001000 && channel_valid && word < 4'd12) begin
            space <= SPACE_CTX;
          end else begin
            space <= SPACE_NONE;
          end
          lane <= channel_lane;
          ctx_addr <= 6'd12 * {3'd0, slot} + {2'd0, word};
          ctx_half <= cmd_addr[0];
          ctx_reject <= cmd_write && word < 4'd10 && (enable_padded[channel] || busy_padded[channel]);
          state <= DISPATCH;
        end
        DISPATCH: begin
          if (dispatch_done) begin
            state <= IDLE;
          end else if (space == SPACE_REG) begin
            state <= REG_DATA;
          end else if (!ctx_blocked && space == SPACE_PAGE) begin
            hold_pending <= 1'b0;
            state <= PAGE_WAIT;
          end else if (!ctx_blocked && space == SPACE_CTX) begin
            state <= CTX_WAIT;
          end
        end
        default: begin
          if (complete) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge with held read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
      ack_rdata <= '0;
      ctx_rejected <= 1'b0;
    end else begin
      if (complete) begin
        ack_toggle <= ~ack_toggle;
        ack_rdata <= complete_data;
      end
      ctx_rejected <= dispatch_done && space == SPACE_CTX;
    end
  end

  // Drive the register port
  assign reg_write = state == DISPATCH && space == SPACE_REG && cmd_write;
  assign reg_read = state == DISPATCH && space == SPACE_REG && !cmd_write;
  assign reg_addr = cmd_addr[7:0];
  assign reg_wdata = cmd_wdata;

  // Drive the page read port
  assign read_req = state == DISPATCH && space == SPACE_PAGE && !cmd_write && !trk_reset_req;
  assign read_first = hold_pending;
  assign read_addr = cmd_addr[7:0];

  // Hold a lane request until it is acknowledged
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      host_req[i] = state == CTX_WAIT && lane == 2'(i);
    end
  end

  assign host_write = cmd_write;
  assign host_addr = ctx_addr;
  assign host_wdata = {cmd_wdata, cmd_wdata};
  assign host_wmask = ctx_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
