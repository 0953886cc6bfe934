// Wipe-off and window sums of one band

module correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [53:0] load_mask,
  input  logic [53:0] load_value,
  input  logic [7:0]  pair_samples,
  input  logic        advance,
  input  logic [3:0]  quadrant,
  input  logic [1:0]  early,
  input  logic [1:0]  prompt,
  input  logic [1:0]  late,
  input  logic        products_valid,
  input  logic        accumulate,
  input  logic        restart,
  output logic [53:0] sums,
  output logic [8:0]  prompt_next
);

  logic [7:0]  samples;
  logic [1:0]  wiped_i_sign;
  logic [1:0]  wiped_i_magnitude;
  logic [1:0]  wiped_q_sign;
  logic [1:0]  wiped_q_magnitude;
  logic [11:0] product_sign;
  logic [11:0] product_magnitude;
  logic [23:0] contribution;
  logic [23:0] contribution_q;
  logic [53:0] sum_q;
  logic [53:0] sum_next;
  logic [53:0] sum_d;

  // Hold the pair's samples for the wipe-off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
    end else if (advance) begin
      samples <= pair_samples;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic       sign_i;
    logic       magnitude_i;
    logic       sign_q;
    logic       magnitude_q;
    logic [1:0] q;

    assign sign_i = samples[4*s+3];
    assign magnitude_i = samples[4*s+2];
    assign sign_q = samples[4*s+1];
    assign magnitude_q = samples[4*s];
    assign q = quadrant[2*s +: 2];

    // Wipe off the carrier quadrant in sign and magnitude
    assign wiped_i_magnitude[s] = q[0] ? magnitude_q : magnitude_i;
    assign wiped_q_magnitude[s] = q[0] ? magnitude_i : magnitude_q;
    assign wiped_i_sign[s] = (q[0] ? sign_q : sign_i) ^ q[1];
    assign wiped_q_sign[s] = (q[0] ? sign_i : sign_q) ^ q[1] ^ q[0];

    // Multiply by the early, prompt and late chips, sum k = 2*tap + iq
    assign product_sign[s] = wiped_i_sign[s] ^ early[s];
    assign product_sign[2+s] = wiped_q_sign[s] ^ early[s];
    assign product_sign[4+s] = wiped_i_sign[s] ^ prompt[s];
    assign product_sign[6+s] = wiped_q_sign[s] ^ prompt[s];
    assign product_sign[8+s] = wiped_i_sign[s] ^ late[s];
    assign product_sign[10+s] = wiped_q_sign[s] ^ late[s];
    assign product_magnitude[s] = wiped_i_magnitude[s];
    assign product_magnitude[2+s] = wiped_q_magnitude[s];
    assign product_magnitude[4+s] = wiped_i_magnitude[s];
    assign product_magnitude[6+s] = wiped_q_magnitude[s];
    assign product_magnitude[8+s] = wiped_i_magnitude[s];
    assign product_magnitude[10+s] = wiped_q_magnitude[s];
  end

  for (genvar k = 0; k < 6; k++) begin : g_sum
    logic       sign_even;
    logic       sign_odd;
    logic [3:0] value_even;
    logic [3:0] value_odd;
    logic [8:0] base;
    logic [8:0] addend;

    // Add the two samples of the pair, each of 1, 3, -1 or -3
    assign sign_even = product_sign[2*k];
    assign sign_odd = product_sign[2*k+1];
    assign value_even = {sign_even, sign_even, product_magnitude[2*k] ^ sign_even, 1'b1};
    assign value_odd = {sign_odd, sign_odd, product_magnitude[2*k+1] ^ sign_odd, 1'b1};
    assign contribution[4*k +: 4] = value_even + value_odd;

    // Accumulate, restarting after a close
    assign base = restart ? 9'd0 : sum_q[9*k +: 9];
    assign addend = accumulate ? {{5{contribution_q[4*k+3]}}, contribution_q[4*k +: 4]} : 9'd0;
    assign sum_next[9*k +: 9] = base + addend;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contribution_q <= '0;
    end else if (products_valid) begin
      contribution_q <= contribution;
    end
  end

  always_comb begin
    if (load) begin
      sum_d = (sum_q & ~load_mask) | (load_value & load_mask);
    end else if (accumulate || restart) begin
      sum_d = sum_next;
    end else begin
      sum_d = sum_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum_d;
    end
  end

  assign sums = sum_q;

  // Offer the in-phase prompt sum of the next cycle for the window close's compare
  assign prompt_next = sum_d[26:18];

endmodule
