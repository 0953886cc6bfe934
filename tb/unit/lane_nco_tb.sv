// NCO and correlator bench on hand-computed cases

`timescale 1ns/1ps

module lane_nco_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load = 1'b0;
  logic [31:0] carrier_value = '0;
  logic [31:0] carrier_rate = '0;
  logic [31:0] code_value = '0;
  logic [3:0]  history_value = '0;
  logic [30:0] code_rate = '0;
  logic [79:0] generator_value = '0;
  logic [53:0] sums_value = '0;
  logic        advance = 1'b0;
  logic [31:0] word = '0;
  logic [1:0]  pair = '0;
  logic        products_valid = 1'b0;
  logic        accumulate = 1'b0;

  logic [31:0] phase;
  logic [31:0] phase_odd;
  logic [3:0]  quadrant;
  logic        step;
  logic        step_first;
  logic [31:0] code_phase;
  logic [31:0] code_phase_odd;
  logic [3:0]  history;
  logic [1:0]  early;
  logic [1:0]  prompt;
  logic [1:0]  late;
  logic [79:0] generator;
  logic [23:0] position;
  logic [23:0] position_stepped;
  logic        chip;
  logic        chip_stepped;
  logic [53:0] sums;

  int errors = 0;
  int odd_stale = 0;

  carrier_nco u_carrier (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (load),
    .load_mask  ({32{1'b1}}),
    .load_value (carrier_value),
    .rate       (carrier_rate),
    .advance    (advance),
    .phase      (phase),
    .phase_odd  (phase_odd),
    .quadrant   (quadrant)
  );

  code_nco u_code (
    .clk                (clk),
    .rst_n              (rst_n),
    .load               (load),
    .phase_load_mask    ({32{1'b1}}),
    .phase_load_value   (code_value),
    .history_load_mask  (4'hf),
    .history_load_value (history_value),
    .rate               (code_rate),
    .advance            (advance),
    .chip               (chip),
    .chip_stepped       (chip_stepped),
    .step               (step),
    .step_first         (step_first),
    .phase              (code_phase),
    .phase_odd          (code_phase_odd),
    .history            (history),
    .early              (early),
    .prompt             (prompt),
    .late               (late)
  );

  pcode_gen u_pcode (
    .clk              (clk),
    .rst_n            (rst_n),
    .load             (load),
    .load_mask        ({80{1'b1}}),
    .load_value       (generator_value),
    .step             (step),
    .state            (generator),
    .position         (position),
    .position_stepped (position_stepped),
    .chip             (chip),
    .chip_stepped     (chip_stepped)
  );

  correlator u_corr (
    .clk            (clk),
    .rst_n          (rst_n),
    .load           (load),
    .load_mask      ({54{1'b1}}),
    .load_value     (sums_value),
    .pair_samples   (word[8*pair +: 8]),
    .advance        (advance),
    .quadrant       (quadrant),
    .early          (early),
    .prompt         (prompt),
    .late           (late),
    .products_valid (products_valid),
    .accumulate     (accumulate),
    .restart        (1'b0),
    .sums           (sums)
  );

  always #2 clk = ~clk;

  // Follow the lane's stage timing
  always_ff @(posedge clk) begin
    products_valid <= advance;
    accumulate <= products_valid;
  end

  // Count pairs whose odd phase is not the phase plus one rate
  always @(posedge clk) begin
    if (rst_n && advance && phase_odd != phase + carrier_rate) begin
      odd_stale <= odd_stale + 1;
    end
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic load_all();
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
  endtask

  task automatic run_pairs(input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      advance = 1'b1;
      pair = 2'(n);
    end
    @(negedge clk);
    advance = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  function automatic int sum_at(input int k);
    return int'($signed(sums[9*k +: 9]));
  endfunction

  // PRN 1 at the start of the week: X1 initial, X2 held 36 chips before its epoch
  localparam logic [79:0] PRN1_START = {6'd36, 1'b1, 12'd3750, 1'b0, 12'd0,
                                        12'h2aa, 12'hc92, 12'h554, 12'h248};

  initial begin
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Round the carrier phase to the nearest quarter cycle
    $display("- test: quadrant rounding");
    carrier_value = 32'h1fff_ffff;
    carrier_rate = 32'h0000_0001;
    load_all();
    run_pairs(1);
    check(quadrant == 4'b01_00, $sformatf("quadrants at 0x1fffffff: %b", quadrant));
    check(phase == 32'h2000_0001, "phase after one pair");
    check(phase_odd == 32'h2000_0002, "odd phase after one pair");
    carrier_value = 32'hdfff_ffff;
    load_all();
    run_pairs(1);
    check(quadrant == 4'b00_11, $sformatf("quadrants at 0xdfffffff: %b", quadrant));

    // Take a rate that changes after the phase load, as the last context
    // words do, and round the odd sample with it
    $display("- test: odd phase after a new rate");
    carrier_value = 32'h1fff_fff0;
    carrier_rate = 32'h0000_0001;
    load_all();
    carrier_rate = 32'h0000_0010;
    run_pairs(1);
    check(quadrant == 4'b01_00, $sformatf("quadrants with the new rate: %b", quadrant));
    check(phase == 32'h2000_0010 && phase_odd == 32'h2000_0020, "phases after one pair at the new rate");

    // Run many pairs at a rate near a half cycle, where the odd sample
    // lands in the opposite quadrant and twice the rate wraps
    $display("- test: odd phase over a burst");
    carrier_value = 32'h0123_4567;
    carrier_rate = 32'hc000_0001;
    load_all();
    run_pairs(37);
    check(phase == 32'h0123_4567 + 32'd74 * 32'hc000_0001, $sformatf("phase after 37 pairs: %h", phase));
    check(phase_odd == phase + carrier_rate, "odd phase after 37 pairs");
    check(quadrant == 4'b11_00, $sformatf("quadrants of the last pair: %b", quadrant));
    check(odd_stale == 0, $sformatf("%0d pairs with a stale odd phase", odd_stale));

    // Run a pair in the cycle right after a load, which still sees the odd
    // phase of the old phase. The lane keeps an idle cycle after the last
    // context word to avoid this.
    $display("- test: pair at once after a load");
    carrier_value = 32'h1fff_fff0;
    carrier_rate = 32'h0000_0010;
    @(negedge clk);
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    advance = 1'b1;
    @(negedge clk);
    advance = 1'b0;
    $display("- quadrants %b, odd phase %h, stale pairs %0d", quadrant, phase_odd, odd_stale);
    check(odd_stale == 1, "the stale odd phase was not seen");
    check(quadrant == 4'b10_00, $sformatf("quadrants from the stale odd phase: %b", quadrant));
    @(negedge clk);
    check(phase_odd == 32'h2000_0020, "odd phase refreshed after an idle cycle");

    // Step the generator on the carry of the first or the second addition
    $display("- test: code carries");
    generator_value = PRN1_START;
    code_rate = 31'd1;
    code_value = 32'hffff_ffff;
    history_value = 4'b0000;
    load_all();
    @(negedge clk);
    check(step_first && chip_stepped == 1'b0 && chip == 1'b1, "carry of the first addition");
    run_pairs(1);
    check(early == 2'b01 && code_phase == 32'd1, $sformatf("early chips %b after a first carry", early));
    check(history == 4'b0010, $sformatf("history %b", history));
    code_value = 32'hffff_fffe;
    generator_value = PRN1_START;
    load_all();
    @(negedge clk);
    check(!step_first, "no carry of the first addition");
    run_pairs(1);
    check(early == 2'b11 && generator != PRN1_START, "second carry steps after the pair");
    code_value = 32'h8000_0000;
    code_rate = 31'h7fff_ffff;
    generator_value = PRN1_START;
    load_all();
    run_pairs(1);
    check(early == 2'b11 && code_phase == 32'h7fff_fffe && generator != PRN1_START, "fastest rate");

    // Eight samples at a quarter cycle and a quarter chip a sample. The chips
    // are 1 for samples 0 to 3 and 0 for 4 to 7, the history is 0, and the
    // wiped samples are (1,3) (-1,-3) (3,3) (-1,-1) (1,1) (3,-3) (1,3) (1,1).
    // Early I: -1+1-3+1 +1+3+1+1 = 4; early Q: -3+3-3+1 +1-3+3+1 = 0;
    // prompt I: 1-1-3+1 -1-3+1+1 = -4; prompt Q: 3-3-3+1 -1+3+3+1 = 4;
    // late I: 1-1+3-1 -1-3-1-1 = -4; late Q: 3-3+3-1 -1+3-3-1 = 0.
    $display("- test: window sums of eight samples");
    carrier_value = 32'h0;
    carrier_rate = 32'h4000_0000;
    code_value = 32'h0;
    code_rate = 31'h4000_0000;
    history_value = 4'b0000;
    generator_value = PRN1_START;
    sums_value = '0;
    word = 32'h2b50_8f61;
    load_all();
    run_pairs(4);
    $display("- sums EI %0d EQ %0d PI %0d PQ %0d LI %0d LQ %0d", sum_at(0), sum_at(1), sum_at(2), sum_at(3),
             sum_at(4), sum_at(5));
    check(sum_at(0) == 4 && sum_at(1) == 0, "early sums");
    check(sum_at(2) == -4 && sum_at(3) == 4, "prompt sums");
    check(sum_at(4) == -4 && sum_at(5) == 0, "late sums");
    check(phase == 32'h0 && code_phase == 32'h0, "phases after eight samples");
    check(history == 4'b0000, "history after eight samples");

    // Accumulate the same samples onto loaded sums
    sums_value = {9'h1ff, 9'd100, 9'd255, 9'h100, 9'h1fc, 9'd3};
    load_all();
    run_pairs(4);
    check(sum_at(0) == 7 && sum_at(1) == -4 && sum_at(4) == 96 && sum_at(5) == -1, "sums added to loaded values");
    check(sum_at(2) == 252 && sum_at(3) == -253, "sums wrap at 9 bits");

    check(odd_stale == 1, $sformatf("%0d pairs with a stale odd phase, against one", odd_stale));

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
