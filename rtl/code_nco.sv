// Code NCO and chip history

module code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] phase_load_mask,
  input  logic [31:0] phase_load_value,
  input  logic [3:0]  history_load_mask,
  input  logic [3:0]  history_load_value,
  input  logic [30:0] rate,
  input  logic        advance,
  input  logic        chip,
  input  logic        chip_stepped,
  output logic        step,
  output logic        step_first,
  output logic [31:0] phase,
  output logic [31:0] phase_odd,
  output logic [3:0]  history,
  output logic [1:0]  early,
  output logic [1:0]  prompt,
  output logic [1:0]  late
);

  logic [32:0] rate_triple;
  logic [32:0] sum_first;
  logic [32:0] sum_pair;
  logic [32:0] sum_third;
  // Only the carry of the fourth sum is used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0] sum_fourth;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        carry_first;
  logic        carry_second;
  logic        carry_third;
  logic        carry_fourth;
  logic        wrap_first;
  logic        wrap_pair;
  logic        advanced;
  logic        early_odd;

  // Triple the rate, settled before the burst's first pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_triple <= '0;
    end else begin
      rate_triple <= {2'b0, rate} + {1'b0, rate, 1'b0};
    end
  end

  // Add one to four rates to the phase in parallel
  assign sum_first = {1'b0, phase} + {2'b0, rate};
  assign sum_pair = {1'b0, phase} + {1'b0, rate, 1'b0};
  assign sum_third = {1'b0, phase} + {1'b0, rate_triple[31:0]};
  assign sum_fourth = {1'b0, phase} + {1'b0, rate[29:0], 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load) begin
      phase <= (phase & ~phase_load_mask) | (phase_load_value & phase_load_mask);
    end else if (advance) begin
      phase <= sum_pair[31:0];
    end
  end

  // Register the carries of all four sums, so that no adder drives the
  // generator step. After an advance, the carries of the new phase plus C and
  // 2C follow from those of the old phase plus 3C and 4C, with the pair's own
  // carry and bit 32 of 3C and 4C taken out behind the registers. A load leaves
  // them stale, and the idle cycle that the slot keeps between the last context
  // word and the first pair refreshes them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_first <= 1'b0;
      carry_second <= 1'b0;
      carry_third <= 1'b0;
      carry_fourth <= 1'b0;
      wrap_first <= 1'b0;
      wrap_pair <= 1'b0;
      advanced <= 1'b0;
    end else begin
      carry_first <= sum_first[32];
      carry_second <= sum_pair[32];
      carry_third <= sum_third[32];
      carry_fourth <= sum_fourth[32];
      wrap_first <= rate_triple[32];
      wrap_pair <= rate[30];
      advanced <= advance && !load;
    end
  end

  // Register the odd phase of the next pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_odd <= '0;
    end else if (advance && !load) begin
      phase_odd <= sum_third[31:0];
    end else begin
      phase_odd <= sum_first[31:0];
    end
  end

  // Step the generator on a carry, at most once a pair
  assign step_first = advanced ? carry_third ^ carry_second ^ wrap_first : carry_first;
  assign step = advance && (advanced ? carry_fourth ^ carry_second ^ wrap_pair : carry_second);

  assign early_odd = step_first ? chip_stepped : chip;

  // Shift the early chip history, s-1 in bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else if (load) begin
      history <= (history & ~history_load_mask) | (history_load_value & history_load_mask);
    end else if (advance) begin
      history <= {history[1:0], chip, early_odd};
    end
  end

  // Register early, prompt and late chips, even sample in bit 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= '0;
      prompt <= '0;
      late <= '0;
    end else if (advance) begin
      early <= {early_odd, chip};
      prompt <= {history[0], history[1]};
      late <= {history[2], history[3]};
    end
  end

endmodule
