// Window close bench

`timescale 1ns/1ps

module lane_close_tb;

  localparam int MAX = 131071;
  localparam int MIN = -131072;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         load = 1'b0;
  logic [5:0]   counter_value = '0;
  logic [215:0] integrator_value = '0;
  logic [1:0]   overflow_value = '0;
  logic         advance = 1'b0;
  logic         step = 1'b0;
  logic         close;
  logic         close_now = 1'b0;
  logic [107:0] sums = '0;
  logic         weight_mode = 1'b0;
  logic [23:0]  w_thresh = 24'h281408;
  logic         dump_clear = 1'b0;
  logic [5:0]   counter;
  logic [215:0] integrators;
  logic [1:0]   overflow;

  int errors = 0;

  window_close dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .load                  (load),
    .counter_load_mask     (6'h3f),
    .counter_load_value    (counter_value),
    .integrator_load_mask  ({216{1'b1}}),
    .integrator_load_value (integrator_value),
    .overflow_load_mask    (2'b11),
    .overflow_load_value   (overflow_value),
    .advance               (advance),
    .step                  (step),
    .close                 (close),
    .close_now             (close_now),
    .sums                  (sums),
    .weight_mode           (weight_mode),
    .w_thresh              (w_thresh),
    .dump_clear            (dump_clear),
    .counter               (counter),
    .integrators           (integrators),
    .overflow              (overflow)
  );

  always #2 clk = ~clk;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  function automatic int integrator_at(input int k);
    return int'($signed(integrators[18*k +: 18]));
  endfunction

  task automatic load_integrators(input int value [12], input logic [1:0] flags);
    for (int k = 0; k < 12; k++) integrator_value[18*k +: 18] = 18'(value[k]);
    overflow_value = flags;
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
  endtask

  task automatic set_sums(input int value [12]);
    for (int k = 0; k < 12; k++) sums[9*k +: 9] = 9'(value[k]);
  endtask

  task automatic close_once(input bit with_dump);
    @(negedge clk);
    close_now = 1'b1;
    dump_clear = with_dump;
    @(negedge clk);
    close_now = 1'b0;
    dump_clear = 1'b0;
  endtask

  // Close one window and compare every integrator with sat(I + w*S)
  task automatic close_and_compare(input int start [12], input int window [12], input int weight, input string name);
    int value;
    logic [1:0] flags;
    load_integrators(start, 2'b00);
    set_sums(window);
    close_once(1'b0);
    flags = '0;
    for (int k = 0; k < 12; k++) begin
      value = start[k] + weight * window[k];
      if (value > MAX) begin
        value = MAX;
        flags[k / 6] = 1'b1;
      end
      if (value < MIN) begin
        value = MIN;
        flags[k / 6] = 1'b1;
      end
      check(integrator_at(k) == value, $sformatf("%s: integrator %0d is %0d, expected %0d", name, k,
                                                 integrator_at(k), value));
    end
    check(overflow == flags, $sformatf("%s: overflow %b, expected %b", name, overflow, flags));
  endtask

  // Set the L1 prompt I sum and check the weight applied to a unit sum
  task automatic check_weight(input int prompt, input int expected);
    int start [12] = '{12{0}};
    int window [12] = '{12{1}};
    window[2] = prompt;
    load_integrators(start, 2'b00);
    set_sums(window);
    close_once(1'b0);
    check(integrator_at(0) == expected && integrator_at(2) == expected * prompt,
          $sformatf("prompt %0d in mode %0d gave weight %0d, expected %0d", prompt, weight_mode,
                    integrator_at(0), expected));
  endtask

  initial begin
    int start [12];
    int window [12];
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Sign mode, S >= 0 is +1
    $display("- test: sign weights");
    weight_mode = 1'b0;
    check_weight(5, 1);
    check_weight(0, 1);
    check_weight(-1, -1);
    check_weight(-256, -1);
    check_weight(255, 1);

    // Soft mode with T1 8, T2 20, T3 40, at each edge
    $display("- test: soft weights");
    weight_mode = 1'b1;
    check_weight(7, 0);
    check_weight(-7, 0);
    check_weight(8, 1);
    check_weight(-8, -1);
    check_weight(19, 1);
    check_weight(-20, -2);
    check_weight(39, 2);
    check_weight(-39, -2);
    check_weight(40, 3);
    check_weight(-40, -3);
    check_weight(255, 3);
    check_weight(-256, -3);
    check_weight(0, 0);

    // Thresholds out of order still follow the priority of the rule
    w_thresh = 24'h050a00;
    repeat (2) @(negedge clk);
    check_weight(0, 1);
    check_weight(-9, -1);
    check_weight(10, 3);
    w_thresh = 24'h281408;
    repeat (2) @(negedge clk);

    // Saturation at both ends, flags per band
    $display("- test: saturation");
    start = '{131000, -131000, 131071, -131072, 0, 5, 0, 0, 0, 0, 0, 0};
    window = '{24, -24, 1, -1, 255, -256, 0, 0, 0, 0, 0, 0};
    window[2] = 100;
    close_and_compare(start, window, 3, "L1 saturation");
    check(integrator_at(0) == MAX && integrator_at(1) == MIN, "L1 integrators 0 and 1 saturated");

    start = '{0, 0, 0, 0, 0, 0, 131000, -131000, 100, -100, 130304, -130308};
    window = '{0, 0, -100, 0, 0, 0, -24, 24, -256, 255, -256, 255};
    close_and_compare(start, window, -3, "L2 saturation");
    check(integrator_at(10) == MAX && integrator_at(11) == MIN, "largest addends saturate exactly");

    start = '{0, 0, 0, 0, 0, 0, 130303, -130307, 0, 0, 0, 0};
    window = '{0, 0, -100, 0, 0, 0, -256, 255, 0, 0, 0, 0};
    close_and_compare(start, window, -3, "no saturation at the limits");
    check(integrator_at(6) == MAX && integrator_at(7) == MIN, "limits reached without saturating");

    // Flags stay set over later closes and clear at a dump
    $display("- test: sticky flags and dump");
    weight_mode = 1'b0;
    load_integrators('{12{0}}, 2'b10);
    window = '{12{1}};
    set_sums(window);
    close_once(1'b0);
    check(overflow == 2'b10, "overflow flag not sticky");
    @(negedge clk);
    dump_clear = 1'b1;
    @(negedge clk);
    dump_clear = 1'b0;
    check(overflow == 2'b00 && integrators == '0, "dump did not clear");

    // A close in the cycle of a dump adds to cleared integrators
    load_integrators('{12{131000}}, 2'b11);
    close_once(1'b1);
    check(integrator_at(5) == 1 && overflow == 2'b00, "close with dump");

    // Count L2 steps and flag the pair after the wrap
    $display("- test: window counter");
    counter_value = {1'b0, 5'd17};
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    for (int n = 0; n < 10; n++) begin
      @(negedge clk);
      advance = 1'b1;
      step = n % 2 == 0;
      if (n == 5) check(close && counter[4:0] == 5'd0, "close flag in the pair after the wrap");
      else check(!close, $sformatf("close flag in pair %0d", n));
    end
    @(negedge clk);
    advance = 1'b0;
    step = 1'b0;
    check(counter == {1'b0, 5'd2}, $sformatf("counter %0d after five steps", counter[4:0]));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
