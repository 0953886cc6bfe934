// Carrier NCO

module carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [31:0] load_mask,
  input  logic [31:0] load_value,
  input  logic [31:0] rate,
  input  logic        advance,
  output logic [31:0] phase,
  output logic [31:0] phase_odd,
  output logic [3:0]  quadrant
);

  logic [31:0] phase_pair;
  logic [1:0]  quadrant_even;
  logic [1:0]  quadrant_odd;

  // Advance two samples a cycle
  assign phase_odd = phase + rate;
  assign phase_pair = phase + {rate[30:0], 1'b0};

  // Round each phase to the nearest quarter cycle
  assign quadrant_even = phase[31:30] + {1'b0, phase[29]};
  assign quadrant_odd = phase_odd[31:30] + {1'b0, phase_odd[29]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load) begin
      phase <= (phase & ~load_mask) | (load_value & load_mask);
    end else if (advance) begin
      phase <= phase_pair;
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant <= '0;
    end else if (advance) begin
      quadrant <= {quadrant_odd, quadrant_even};
    end
  end

endmodule
