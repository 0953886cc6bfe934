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

  logic [32:0] sum_first;
  logic [32:0] sum_pair;
  logic        early_odd;

  // Add the rate once and twice in parallel
  assign sum_first = {1'b0, phase} + {2'b0, rate};
  assign sum_pair = {1'b0, phase} + {1'b0, rate, 1'b0};
  assign phase_odd = sum_first[31:0];

  // Step the generator on a carry, at most once a pair
  assign step_first = sum_first[32];
  assign step = advance && sum_pair[32];

  assign early_odd = step_first ? chip_stepped : chip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load) begin
      phase <= (phase & ~phase_load_mask) | (phase_load_value & phase_load_mask);
    end else if (advance) begin
      phase <= sum_pair[31:0];
    end
  end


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
