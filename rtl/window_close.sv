// Window counter, W estimate and integrators

module window_close (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [5:0]   counter_load_mask,
  input  logic [5:0]   counter_load_value,
  input  logic [215:0] integrator_load_mask,
  input  logic [215:0] integrator_load_value,
  input  logic [1:0]   overflow_load_mask,
  input  logic [1:0]   overflow_load_value,
  input  logic         advance,
  input  logic         step,
  output logic         close,
  input  logic         close_now,
  input  logic [107:0] sums,
  input  logic [8:0]   prompt_next,
  input  logic         weight_mode,
  input  logic [23:0]  w_thresh,
  input  logic         dump_clear,
  output logic [5:0]   counter,
  output logic [215:0] integrators,
  output logic [1:0]   overflow
);

  localparam logic [4:0] COUNT_LAST = 5'd19;

  logic [4:0]   window_count;
  logic         close_pending;
  logic [8:0]   prompt_sum;
  logic [2:0]   below_next;
  logic [2:0]   below;
  logic         select_zero;
  logic         select_one;
  logic         select_two;
  logic         select_three;
  logic         negate;
  logic [215:0] integrator_q;
  logic [215:0] integrator_next;
  logic [11:0]  saturated;
  logic [11:0]  saturated_q;
  logic [1:0]   overflow_q;

  // Count L2 chips and flag the pair after a wrap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
      close_pending <= 1'b0;
    end else if (load) begin
      window_count <= (window_count & ~counter_load_mask[4:0]) | (counter_load_value[4:0] & counter_load_mask[4:0]);
      close_pending <= counter_load_mask[5] ? counter_load_value[5] : close_pending;
    end else if (advance) begin
      close_pending <= step && window_count == COUNT_LAST;
      if (step) begin
        window_count <= window_count == COUNT_LAST ? 5'd0 : window_count + 5'd1;
      end
    end
  end

  assign close = close_pending;
  assign counter = {close_pending, window_count};

  // Compare the prompt sum's magnitude with each threshold. A negative sum is
  // below T when its low 8 bits exceed 256 - T, so neither compare needs the
  // magnitude formed. The compare is made on the sum and thresholds of the next
  // cycle and registered, which keeps it off the path from the sums to the
  // integrators.
  for (genvar i = 0; i < 3; i++) begin : g_compare
    logic [7:0] limit;
    logic [8:0] complement;

    assign limit = w_thresh[8*i +: 8];
    assign complement = 9'd256 - {1'b0, limit};
    assign below_next[i] = prompt_next[8] ? !complement[8] && complement[7:0] < prompt_next[7:0]
                                          : prompt_next[7:0] < limit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      below <= '0;
    end else begin
      below <= below_next;
    end
  end

  assign prompt_sum = sums[26:18];
  assign negate = prompt_sum[8];

  // Decode the weight magnitude
  assign select_zero = weight_mode && below[0];
  assign select_one = !weight_mode || (!below[0] && below[1]);
  assign select_two = weight_mode && !below[0] && !below[1] && below[2];
  assign select_three = weight_mode && !below[0] && !below[1] && !below[2];

  // Scale each sum and invert it by the weight's sign while the weight is
  // decoded, so that the weight only selects the adder's operand. Only the low
  // 11 bits carry, because the addend spans 11 bits, and the upper 7 bits take
  // U-1, U or U+1. The addition is split at bit 7, and its upper part and the
  // saturation are resolved for both carries into bit 7, because an 11-bit
  // ripple chain does not fit behind the weight decode. A close in the cycle of
  // a dump adds to the cleared integrators, which happens only after a context
  // loaded with a window about to wrap.
  for (genvar k = 0; k < 12; k++) begin : g_integrator
    logic [17:0] base;
    logic [6:0]  upper;
    logic [6:0]  upper_up;
    logic [6:0]  upper_down;
    logic        upper_max;
    logic        upper_min;
    logic [10:0] single;
    logic [10:0] double;
    logic [10:0] triple;
    logic [10:0] operand;
    logic [7:0]  low_part;
    logic [4:0]  high_part [2];
    logic [17:0] next_value [2];
    logic        saturate_value [2];

    assign base = dump_clear ? 18'd0 : integrator_q[18*k +: 18];
    assign upper = base[17:11];
    assign upper_up = upper + 7'd1;
    assign upper_down = upper - 7'd1;
    assign upper_max = upper == 7'h3f;
    assign upper_min = upper == 7'h40;

    // Form x, 2x and 3x
    assign single = {sums[9*k+8], sums[9*k+8], sums[9*k +: 9]};
    assign double = {single[9:0], 1'b0};
    assign triple = single + double;

    // Select the operand, inverted for a negative weight
    assign operand = ({11{select_zero}} & {11{negate}})
                   | ({11{select_one}} & (single ^ {11{negate}}))
                   | ({11{select_two}} & (double ^ {11{negate}}))
                   | ({11{select_three}} & (triple ^ {11{negate}}));

    // Add the low 7 bits with the sign as carry-in
    assign low_part = {1'b0, base[6:0]} + {1'b0, operand[6:0]} + {7'd0, negate};

    // Add and saturate the next 4 bits for each carry into them
    for (genvar c = 0; c < 2; c++) begin : g_carry
      logic carry_up;
      logic borrow_down;

      assign high_part[c] = {1'b0, base[10:7]} + {1'b0, operand[10:7]} + 5'(c);
      assign carry_up = high_part[c][4] && !operand[10];
      assign borrow_down = !high_part[c][4] && operand[10];
      assign saturate_value[c] = (carry_up && upper_max) || (borrow_down && upper_min);
      assign next_value[c] = carry_up ? (upper_max ? 18'h1ffff : {upper_up, high_part[c][3:0], low_part[6:0]})
                           : borrow_down ? (upper_min ? 18'h20000 : {upper_down, high_part[c][3:0], low_part[6:0]})
                           : {upper, high_part[c][3:0], low_part[6:0]};
    end

    assign saturated[k] = saturate_value[low_part[7]];
    assign integrator_next[18*k +: 18] = next_value[low_part[7]];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_q <= '0;
    end else if (load) begin
      integrator_q <= (integrator_q & ~integrator_load_mask) | (integrator_load_value & integrator_load_mask);
    end else if (close_now) begin
      integrator_q <= integrator_next;
    end else if (dump_clear) begin
      integrator_q <= '0;
    end
  end

  // Keep sticky overflow flags per band. The saturations of a close are
  // registered and merged one cycle later to keep the flag OR out of the
  // close cycle, and the flags seen outside include them at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_q <= '0;
    end else if (load) begin
      saturated_q <= '0;
    end else begin
      saturated_q <= close_now ? saturated : 12'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_q <= '0;
    end else if (load) begin
      overflow_q <= (overflow_q & ~overflow_load_mask) | (overflow_load_value & overflow_load_mask);
    end else if (dump_clear) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= overflow;
    end
  end

  assign overflow = overflow_q | {|saturated_q[11:6], |saturated_q[5:0]};

  assign integrators = integrator_q;

endmodule
