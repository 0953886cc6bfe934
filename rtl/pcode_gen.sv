// P-code generator

module pcode_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [79:0] load_mask,
  input  logic [79:0] load_value,
  input  logic        step,
  output logic [79:0] state,
  output logic [23:0] position,
  output logic [23:0] position_stepped,
  output logic        chip,
  output logic        chip_stepped
);

  // Register constants, stage 1 in bit 0
  localparam logic [11:0] X1A_TAPS = 12'b1100_1010_0000;
  localparam logic [11:0] X1B_TAPS = 12'b1111_1001_0011;
  localparam logic [11:0] X2A_TAPS = 12'b1111_1101_1101;
  localparam logic [11:0] X2B_TAPS = 12'b1001_1000_1110;
  localparam logic [11:0] X1A_INIT = 12'b0010_0100_1000;
  localparam logic [11:0] X1B_INIT = 12'b0101_0101_0100;
  localparam logic [11:0] X2A_INIT = 12'b1001_0010_0101;
  localparam logic [11:0] X2B_INIT = 12'b0101_0101_0100;

  // Last states, reached 4,091 (A) or 4,092 (B) shifts after the initial state
  localparam logic [11:0] X1A_LAST = 12'h124;
  localparam logic [11:0] X1B_LAST = 12'h2aa;
  localparam logic [11:0] X2A_LAST = 12'hc92;
  localparam logic [11:0] X2B_LAST = 12'h2aa;

  localparam logic [11:0] CYCLES_B_LAST = 12'd3748;
  localparam logic [11:0] CYCLES_B_HELD = 12'd3749;
  localparam logic [11:0] CYCLES_A_LAST = 12'd3749;
  localparam logic [11:0] CYCLES_A_HELD = 12'd3750;
  localparam logic [5:0]  HOLD_LAST = 6'd36;

  logic [11:0] x1a;
  logic [11:0] x1b;
  logic [11:0] x2a;
  logic [11:0] x2b;
  logic [11:0] count_a;
  logic        lag1;
  logic [11:0] count_c;
  logic        lag2;
  logic [5:0]  hold;

  logic [11:0] x1a_shifted;
  logic [11:0] x1b_shifted;
  logic [11:0] x2a_shifted;
  logic [11:0] x2b_shifted;
  logic        x1a_last;
  logic        x1b_last;
  logic        x2a_last;
  logic        x2b_last;
  logic [11:0] x1b_cycles;
  logic [11:0] x2b_cycles;
  logic        x1_epoch_end;
  logic        x1b_held;
  logic        x1b_done;
  logic        x1b_final;
  logic        x2a_held;
  logic        x2a_done;
  logic        x2a_final;
  logic        x2_epoch_end;
  logic        x2b_held;
  logic        x2b_done;
  logic        x2b_final;

  logic [11:0] x1a_next;
  logic [11:0] x1b_next;
  logic [11:0] x2a_next;
  logic [11:0] x2b_next;
  logic [11:0] count_a_next;
  logic        lag1_next;
  logic [11:0] count_c_next;
  logic        lag2_next;
  logic [5:0]  hold_next;
  logic [79:0] state_stepped;

  // Unpack the state
  assign x1a = state[11:0];
  assign x1b = state[23:12];
  assign x2a = state[35:24];
  assign x2b = state[47:36];
  assign count_a = state[59:48];
  assign lag1 = state[60];
  assign count_c = state[72:61];
  assign lag2 = state[73];
  assign hold = state[79:74];

  // Shift each register
  assign x1a_shifted = {x1a[10:0], ^(x1a & X1A_TAPS)};
  assign x1b_shifted = {x1b[10:0], ^(x1b & X1B_TAPS)};
  assign x2a_shifted = {x2a[10:0], ^(x2a & X2A_TAPS)};
  assign x2b_shifted = {x2b[10:0], ^(x2b & X2B_TAPS)};

  assign x1a_last = x1a == X1A_LAST;
  assign x1b_last = x1b == X1B_LAST;
  assign x2a_last = x2a == X2A_LAST;
  assign x2b_last = x2b == X2B_LAST;

  // Count completed B cycles
  assign x1b_cycles = count_a - {11'd0, lag1};
  assign x2b_cycles = count_c - {11'd0, lag2};

  // Decode X1 cycle ends
  assign x1_epoch_end = x1a_last && count_a == CYCLES_A_LAST;
  assign x1b_held = x1b_cycles == CYCLES_B_HELD;
  assign x1b_done = x1b_last && !x1b_held;
  assign x1b_final = x1b_done && x1b_cycles == CYCLES_B_LAST;

  // Decode X2 cycle ends
  assign x2a_held = count_c == CYCLES_A_HELD;
  assign x2_epoch_end = x2a_held && hold == HOLD_LAST;
  assign x2a_done = x2a_last && !x2a_held;
  assign x2a_final = x2a_done && count_c == CYCLES_A_LAST;
  assign x2b_held = x2b_cycles == CYCLES_B_HELD;
  assign x2b_done = x2b_last && !x2b_held;
  assign x2b_final = x2b_done && x2b_cycles == CYCLES_B_LAST;

  // Step the X1 half
  always_comb begin
    x1a_next = x1a_shifted;
    x1b_next = x1b_shifted;
    count_a_next = count_a;
    lag1_next = lag1;
    if (x1_epoch_end) begin
      x1a_next = X1A_INIT;
      x1b_next = X1B_INIT;
      count_a_next = 12'd0;
      lag1_next = 1'b0;
    end else begin
      if (x1a_last) begin
        x1a_next = X1A_INIT;
        count_a_next = count_a + 12'd1;
      end
      if (x1b_held || x1b_final) begin
        x1b_next = x1b;
      end else if (x1b_done) begin
        x1b_next = X1B_INIT;
      end
      if (x1a_last != x1b_done) begin
        lag1_next = x1a_last;
      end
    end
  end

  // Step the X2 half
  always_comb begin
    x2a_next = x2a_shifted;
    x2b_next = x2b_shifted;
    count_c_next = count_c;
    lag2_next = lag2;
    hold_next = hold;
    if (x2_epoch_end) begin
      x2a_next = X2A_INIT;
      x2b_next = X2B_INIT;
      count_c_next = 12'd0;
      lag2_next = 1'b0;
      hold_next = 6'd0;
    end else begin
      if (x2a_held) begin
        x2a_next = x2a;
        hold_next = hold + 6'd1;
      end else if (x2a_final) begin
        x2a_next = x2a;
      end else if (x2a_done) begin
        x2a_next = X2A_INIT;
      end
      if (x2a_done) begin
        count_c_next = count_c + 12'd1;
      end
      if (x2b_held || x2b_final) begin
        x2b_next = x2b;
      end else if (x2b_done) begin
        x2b_next = X2B_INIT;
      end
      if (x2a_done != x2b_done) begin
        lag2_next = x2a_done;
      end
    end
  end

  assign state_stepped = {hold_next, lag2_next, count_c_next, lag1_next, count_a_next,
                          x2b_next, x2a_next, x1b_next, x1a_next};

  // Report the X1A state and cycle count for the epoch latch
  assign position = {count_a, x1a};
  assign position_stepped = {count_a_next, x1a_next};

  // Form the output chips
  assign chip = x1a[11] ^ x1b[11] ^ x2a[11] ^ x2b[11];
  assign chip_stepped = x1a_next[11] ^ x1b_next[11] ^ x2a_next[11] ^ x2b_next[11];

  // Hold the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= (state & ~load_mask) | (load_value & load_mask);
    end else if (step) begin
      state <= state_stepped;
    end
  end

endmodule
