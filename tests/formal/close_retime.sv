// Window close compare retiming, miter

module close_retime (
  input logic         clk,
  input logic         rst_n,
  input logic         load,
  input logic [53:0]  load_mask,
  input logic [53:0]  load_value,
  input logic [7:0]   pair_samples,
  input logic         advance,
  input logic [3:0]   quadrant,
  input logic [1:0]   early,
  input logic [1:0]   prompt,
  input logic [1:0]   late,
  input logic         products_valid,
  input logic         accumulate,
  input logic         restart,
  input logic [53:0]  sums_l2,
  input logic [5:0]   counter_load_mask,
  input logic [5:0]   counter_load_value,
  input logic [215:0] integrator_load_mask,
  input logic [215:0] integrator_load_value,
  input logic [1:0]   overflow_load_mask,
  input logic [1:0]   overflow_load_value,
  input logic         step,
  input logic         weight_mode,
  input logic [23:0]  w_thresh,
  input logic         dump_clear
);

  logic [53:0]  frozen_sums;
  logic [53:0]  new_sums;
  logic [8:0]   prompt_next;
  logic         frozen_close;
  logic         new_close;
  logic [5:0]   frozen_counter;
  logic [5:0]   new_counter;
  logic [215:0] frozen_integrators;
  logic [215:0] new_integrators;
  logic [1:0]   frozen_overflow;
  logic [1:0]   new_overflow;
  logic         first_cycle = 1'b1;

  correlator_frozen u_frozen_corr (
    .clk, .rst_n, .load, .load_mask, .load_value, .pair_samples, .advance, .quadrant, .early, .prompt, .late,
    .products_valid, .accumulate, .restart, .sums(frozen_sums)
  );

  correlator u_new_corr (
    .clk, .rst_n, .load, .load_mask, .load_value, .pair_samples, .advance, .quadrant, .early, .prompt, .late,
    .products_valid, .accumulate, .restart, .sums(new_sums), .prompt_next
  );

  window_close_frozen u_frozen_close (
    .clk, .rst_n, .load, .counter_load_mask, .counter_load_value, .integrator_load_mask, .integrator_load_value,
    .overflow_load_mask, .overflow_load_value, .advance, .step, .close(frozen_close), .close_now(restart),
    .sums({sums_l2, frozen_sums}), .weight_mode, .w_thresh, .dump_clear, .counter(frozen_counter),
    .integrators(frozen_integrators), .overflow(frozen_overflow)
  );

  window_close u_new_close (
    .clk, .rst_n, .load, .counter_load_mask, .counter_load_value, .integrator_load_mask, .integrator_load_value,
    .overflow_load_mask, .overflow_load_value, .advance, .step, .close(new_close), .close_now(restart),
    .sums({sums_l2, new_sums}), .prompt_next, .weight_mode, .w_thresh, .dump_clear, .counter(new_counter),
    .integrators(new_integrators), .overflow(new_overflow)
  );

  // Start both from reset
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Outputs, and the state that the induction needs
  always_comb begin
    if (!first_cycle) begin
      assert (frozen_sums == new_sums);
      assert (frozen_close == new_close);
      assert (frozen_counter == new_counter);
      assert (frozen_integrators == new_integrators);
      assert (frozen_overflow == new_overflow);
      assert (u_frozen_corr.samples == u_new_corr.samples);
      assert (u_frozen_corr.contribution_q == u_new_corr.contribution_q);
      assert (u_frozen_close.saturated_q == u_new_close.saturated_q);
      assert (u_frozen_close.overflow_q == u_new_close.overflow_q);
      assert (u_frozen_close.below == u_new_close.below);
    end
  end

endmodule
