// P-code generator bench

`timescale 1ns/1ps

module lane_pcode_tb;

  localparam int X1_EPOCH = 15345000;
  localparam int X2_EPOCH = 15345037;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        load = 1'b0;
  logic [79:0] load_value = '0;
  logic        step = 1'b0;
  logic [79:0] state;
  logic [23:0] position;
  logic [23:0] position_stepped;
  logic        chip;
  logic        chip_stepped;

  int errors = 0;

  pcode_gen dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .load             (load),
    .load_mask        ({80{1'b1}}),
    .load_value       (load_value),
    .step             (step),
    .state            (state),
    .position         (position),
    .position_stepped (position_stepped),
    .chip             (chip),
    .chip_stepped     (chip_stepped)
  );

  always #2 clk = ~clk;

  // Register sequences built from the tap lists, stage 1 in bit 0
  logic [11:0] seq_x1a [4092];
  logic [11:0] seq_x1b [4093];
  logic [11:0] seq_x2a [4092];
  logic [11:0] seq_x2b [4093];

  function automatic logic [11:0] tap_mask(input int taps[]);
    logic [11:0] mask = '0;
    foreach (taps[i]) mask[taps[i] - 1] = 1'b1;
    return mask;
  endfunction

  function automatic logic [11:0] lfsr_shift(input logic [11:0] r, input logic [11:0] mask);
    return {r[10:0], ^(r & mask)};
  endfunction

  task automatic build_sequences();
    logic [11:0] m1a = tap_mask('{6, 8, 11, 12});
    logic [11:0] m1b = tap_mask('{1, 2, 5, 8, 9, 10, 11, 12});
    logic [11:0] m2a = tap_mask('{1, 3, 4, 5, 7, 8, 9, 10, 11, 12});
    logic [11:0] m2b = tap_mask('{2, 3, 4, 8, 9, 12});
    // Initial states as written, most significant character first
    seq_x1a[0] = 12'b001001001000;
    seq_x1b[0] = 12'b010101010100;
    seq_x2a[0] = 12'b100100100101;
    seq_x2b[0] = 12'b010101010100;
    for (int i = 1; i < 4092; i++) seq_x1a[i] = lfsr_shift(seq_x1a[i-1], m1a);
    for (int i = 1; i < 4093; i++) seq_x1b[i] = lfsr_shift(seq_x1b[i-1], m1b);
    for (int i = 1; i < 4092; i++) seq_x2a[i] = lfsr_shift(seq_x2a[i-1], m2a);
    for (int i = 1; i < 4093; i++) seq_x2b[i] = lfsr_shift(seq_x2b[i-1], m2b);
  endtask

  // Build the 80-bit state at chip u of an X1 epoch and chip v of an X2 epoch
  function automatic logic [79:0] state_at(input longint u, input longint v);
    logic [11:0] x1a;
    logic [11:0] x1b;
    logic [11:0] x2a;
    logic [11:0] x2b;
    longint a;
    longint b_cycles;
    longint c;
    longint d_cycles;
    longint h;
    a = u / 4092;
    x1a = seq_x1a[u % 4092];
    b_cycles = u / 4093;
    if (b_cycles >= 3749) begin
      b_cycles = 3749;
      x1b = seq_x1b[4092];
    end else begin
      x1b = seq_x1b[u % 4093];
    end
    h = 0;
    if (v >= 3750 * 4092) begin
      c = 3750;
      h = v - 3750 * 4092;
      x2a = seq_x2a[4091];
    end else begin
      c = v / 4092;
      x2a = seq_x2a[v % 4092];
    end
    d_cycles = v / 4093;
    if (d_cycles >= 3749) begin
      d_cycles = 3749;
      x2b = seq_x2b[4092];
    end else begin
      x2b = seq_x2b[v % 4093];
    end
    return {6'(h), 1'(c - d_cycles), 12'(c), 1'(a - b_cycles), 12'(a), x2b, x2a, x1b, x1a};
  endfunction

  // Reference chip from the epoch positions
  function automatic logic chip_at(input longint u, input longint v);
    logic [79:0] s = state_at(u, v);
    return s[11] ^ s[23] ^ s[35] ^ s[47];
  endfunction

  task automatic load_state(input logic [79:0] value);
    @(negedge clk);
    load = 1'b1;
    load_value = value;
    step = 1'b0;
    @(negedge clk);
    load = 1'b0;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Step from the initial state until each register first returns to it
  task automatic test_cycle_lengths();
    int first[4];
    logic [79:0] init;
    init = state_at(0, 0);
    first = '{0, 0, 0, 0};
    load_state(init);
    step = 1'b1;
    for (int n = 1; n <= 5000; n++) begin
      @(negedge clk);
      if (first[0] == 0 && state[11:0] == init[11:0]) first[0] = n;
      if (first[1] == 0 && state[23:12] == init[23:12]) first[1] = n;
      if (first[2] == 0 && state[35:24] == init[35:24]) first[2] = n;
      if (first[3] == 0 && state[47:36] == init[47:36]) first[3] = n;
    end
    step = 1'b0;
    $display("- cycle lengths X1A %0d X1B %0d X2A %0d X2B %0d", first[0], first[1], first[2], first[3]);
    check(first[0] == 4092, "X1A cycle is not 4092 chips");
    check(first[1] == 4093, "X1B cycle is not 4093 chips");
    check(first[2] == 4092, "X2A cycle is not 4092 chips");
    check(first[3] == 4093, "X2B cycle is not 4093 chips");
  endtask

  // Run a whole X2 epoch, comparing every chip and both epoch ends
  task automatic test_full_epochs();
    logic [79:0] init;
    longint x1_end;
    longint x2_end;
    int mismatches;
    init = state_at(0, 0);
    x1_end = 0;
    x2_end = 0;
    mismatches = 0;
    load_state(init);
    step = 1'b1;
    for (longint n = 0; n < X2_EPOCH + 40; n++) begin
      if (chip != chip_at(n % X1_EPOCH, n % X2_EPOCH)) begin
        mismatches++;
        if (mismatches < 5) $display("ERROR chip %0d differs", n);
      end
      if (n > 0 && x1_end == 0 && state[23:0] == init[23:0] && state[60:48] == 13'd0) x1_end = n;
      if (n > 0 && x2_end == 0 && state[47:24] == init[47:24] && state[79:61] == 19'd0) x2_end = n;
      if (n % 3000000 == 0) $display("- full epoch run at chip %0d", n);
      @(negedge clk);
    end
    step = 1'b0;
    $display("- X1 epoch %0d chips, X2 epoch %0d chips, %0d chip mismatches", x1_end, x2_end, mismatches);
    check(mismatches == 0, "chip sequence differs from the reference");
    check(x1_end == X1_EPOCH, "X1 epoch length");
    check(x2_end == X2_EPOCH, "X2 epoch length");
  endtask

  // Load a state near the end of both epochs and compare across the ends
  task automatic test_fast_forward(input longint u, input longint v, input int chips);
    int mismatches = 0;
    load_state(state_at(u, v));
    step = 1'b1;
    for (int n = 0; n < chips; n++) begin
      if (chip != chip_at((u + n) % X1_EPOCH, (v + n) % X2_EPOCH)) mismatches++;
      if (state != state_at((u + n) % X1_EPOCH, (v + n) % X2_EPOCH)) mismatches++;
      @(negedge clk);
    end
    step = 1'b0;
    $display("- fast forward from X1 chip %0d, X2 chip %0d: %0d mismatches", u, v, mismatches);
    check(mismatches == 0, "fast-forward state or chip mismatch");
  endtask

  // Compare the first 12 chips with the published octal values
  task automatic test_first_chips(input int prn, input longint week_chip, input logic [11:0] expected);
    logic [11:0] got;
    longint v;
    v = (week_chip % X2_EPOCH) - prn;
    if (v < 0) v += X2_EPOCH;
    load_state(state_at(week_chip % X1_EPOCH, v));
    step = 1'b1;
    for (int n = 0; n < 12; n++) begin
      got[11 - n] = chip;
      @(negedge clk);
    end
    step = 1'b0;
    $display("- PRN %0d at week chip %0d: first 12 chips %04o, expected %04o", prn, week_chip, got, expected);
    check(got == expected, "first 12 chips");
  endtask

  // Check the stepped outputs that the odd-sample latch uses
  task automatic test_stepped_outputs();
    int mismatches = 0;
    load_state(state_at(4000, 4000));
    for (int n = 0; n < 200; n++) begin
      logic [79:0] previous;
      logic        chip_next;
      logic [23:0] position_next;
      @(negedge clk);
      previous = state;
      chip_next = chip_stepped;
      position_next = position_stepped;
      step = n % 3 != 0;
      @(negedge clk);
      step = 1'b0;
      if (n % 3 != 0) begin
        if (chip != chip_next || position != position_next) mismatches++;
      end else if (state != previous) begin
        mismatches++;
      end
    end
    $display("- stepped outputs: %0d mismatches", mismatches);
    check(mismatches == 0, "stepped outputs or hold without step");
  endtask

  initial begin
    build_sequences();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    $display("- test: cycle lengths");
    test_cycle_lengths();

    $display("- test: first chips, IS-GPS-200 Table 3-Ia");
    test_first_chips(1, 0, 12'o4444);
    test_first_chips(2, 0, 12'o4000);
    test_first_chips(3, 0, 12'o4222);
    test_first_chips(4, 0, 12'o4333);
    test_first_chips(5, 0, 12'o4377);
    test_first_chips(10, 0, 12'o4343);

    // PRN 96 is PRN 22 two days into the week, PRN 112 is PRN 1 three days in
    $display("- test: first chips of shifted sequences, IS-GPS-200 Table 6-I");
    test_first_chips(22, 64'd10230000 * 3600 * 48, 12'o3444);
    test_first_chips(1, 64'd10230000 * 3600 * 72, 12'o6752);

    $display("- test: fast forward over the epoch ends");
    test_fast_forward(X1_EPOCH - 400, X2_EPOCH - 450, 1000);
    test_fast_forward(X1_EPOCH - 20, X2_EPOCH - 5, 100);

    $display("- test: stepped outputs");
    test_stepped_outputs();

    $display("- test: full X1 and X2 epochs");
    test_full_epochs();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
