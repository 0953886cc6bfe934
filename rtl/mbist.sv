// Memory built-in self-test

module mbist #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_start,
  input  logic                  trk_clear,
  output logic                  bist_busy,
  output logic [LANES+3:0]      bist_done,
  output logic [LANES+3:0]      bist_pass,
  output logic                  buf_bist_en,
  output logic                  buf_bist_write,
  output logic                  buf_bist_read,
  output logic [7:0]            buf_bist_addr,
  output logic [31:0]           buf_bist_wdata,
  input  logic [31:0]           buf_l1_rdata,
  input  logic [31:0]           buf_l2_rdata,
  output logic                  page_bist_en,
  output logic                  page_bist_enable,
  output logic                  page_bist_write,
  output logic [7:0]            page_bist_addr,
  output logic [31:0]           page_bist_wdata,
  input  logic [63:0]           page_bist_rdata,
  output logic                  ctx_bist_en,
  output logic                  ctx_bist_enable,
  output logic                  ctx_bist_write,
  output logic [5:0]            ctx_bist_addr,
  output logic [63:0]           ctx_bist_wdata,
  input  logic [64*LANES-1:0]   ctx_bist_rdata
);

  localparam int MEMORIES = LANES + 4;

  // Cycles from a read to its compare, plus one for the fail flag
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    QUIET_ON,
    RUN,
    DRAIN,
    QUIET_OFF
  } state_t;

  state_t          state;
  logic            bist_en;
  logic            aborted;
  logic [1:0]      drain_count;
  logic            march_start;
  logic            wide_finished;
  logic            wide_enable;
  logic            wide_read;
  logic            wide_write;
  logic [7:0]      wide_addr;
  logic            wide_data;
  logic            wide_expect;
  logic            deep_finished;
  logic            deep_enable;
  logic            deep_read;
  logic            deep_write;
  logic [5:0]      deep_addr;
  logic            deep_data;
  logic            deep_expect;
  logic [1:0]      wide_read_delay;
  logic [1:0]      wide_expect_delay;
  logic [1:0]      deep_read_delay;
  logic [1:0]      deep_expect_delay;
  logic [MEMORIES-1:0] mismatch;
  logic [MEMORIES-1:0] failed;

  // Sequence the 256-word and 64-word memories side by side
  assign march_start = state == QUIET_ON && !trk_clear;

  mbist_march #(
    .ADDR_BITS (8)
  ) u_march_256 (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .abort     (trk_clear),
    .finished  (wide_finished),
    .op_enable (wide_enable),
    .op_read   (wide_read),
    .op_write  (wide_write),
    .op_addr   (wide_addr),
    .op_data   (wide_data),
    .op_expect (wide_expect)
  );

  mbist_march #(
    .ADDR_BITS (6)
  ) u_march_64 (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (march_start),
    .abort     (trk_clear),
    .finished  (deep_finished),
    .op_enable (deep_enable),
    .op_read   (deep_read),
    .op_write  (deep_write),
    .op_addr   (deep_addr),
    .op_data   (deep_data),
    .op_expect (deep_expect)
  );

  // Keep a quiet cycle on each side of every BIST_EN change, and stop on a
  // tracking reset without reporting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_en <= 1'b0;
      aborted <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          aborted <= 1'b0;
          if (bist_start && !trk_clear) begin
            bist_en <= 1'b1;
            state <= QUIET_ON;
          end
        end
        QUIET_ON: begin
          state <= RUN;
        end
        RUN: begin
          if (wide_finished && deep_finished) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == DRAIN_CYCLES - 2'd1) begin
            drain_count <= '0;
            bist_en <= 1'b0;
            state <= QUIET_OFF;
          end
        end
        QUIET_OFF: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (trk_clear && state != IDLE) begin
        aborted <= 1'b1;
      end
      if (trk_clear && (state == QUIET_ON || state == RUN)) begin
        state <= DRAIN;
      end
    end
  end

  assign bist_busy = state != IDLE;

  // Drive the memories' BIST pins
  assign buf_bist_en = bist_en;
  assign buf_bist_write = wide_write;
  assign buf_bist_read = wide_read;
  assign buf_bist_addr = wide_addr;
  assign buf_bist_wdata = {32{wide_data}};
  assign page_bist_en = bist_en;
  assign page_bist_enable = wide_enable;
  assign page_bist_write = wide_write;
  assign page_bist_addr = wide_addr;
  assign page_bist_wdata = {32{wide_data}};
  assign ctx_bist_en = bist_en;
  assign ctx_bist_enable = deep_enable;
  assign ctx_bist_write = deep_write;
  assign ctx_bist_addr = deep_addr;
  assign ctx_bist_wdata = {64{deep_data}};

  // Delay each read to the cycle its data leaves the wrapper register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wide_read_delay <= '0;
      wide_expect_delay <= '0;
      deep_read_delay <= '0;
      deep_expect_delay <= '0;
    end else begin
      wide_read_delay <= {wide_read_delay[0], wide_read};
      wide_expect_delay <= {wide_expect_delay[0], wide_expect};
      deep_read_delay <= {deep_read_delay[0], deep_read};
      deep_expect_delay <= {deep_expect_delay[0], deep_expect};
    end
  end

  // Compare every memory against the solid background
  always_comb begin
    mismatch[0] = buf_l1_rdata != {32{wide_expect_delay[1]}};
    mismatch[1] = buf_l2_rdata != {32{wide_expect_delay[1]}};
    mismatch[2] = page_bist_rdata[31:0] != {32{wide_expect_delay[1]}};
    mismatch[3] = page_bist_rdata[63:32] != {32{wide_expect_delay[1]}};
    for (int i = 0; i < LANES; i++) begin
      mismatch[4 + i] = ctx_bist_rdata[64*i +: 64] != {64{deep_expect_delay[1]}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed <= '0;
    end else if (march_start) begin
      failed <= '0;
    end else begin
      if (wide_read_delay[1]) begin
        failed[3:0] <= failed[3:0] | mismatch[3:0];
      end
      if (deep_read_delay[1]) begin
        failed[MEMORIES-1:4] <= failed[MEMORIES-1:4] | mismatch[MEMORIES-1:4];
      end
    end
  end

  // Report done and pass when the run ends, and clear them on a new start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= '0;
      bist_pass <= '0;
    end else if (trk_clear || (state == IDLE && bist_start)) begin
      bist_done <= '0;
      bist_pass <= '0;
    end else if (state == QUIET_OFF && !aborted) begin
      bist_done <= '1;
      bist_pass <= ~failed;
    end
  end

endmodule
