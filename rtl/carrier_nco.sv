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
  logic [31:0] phase_first;
  logic [31:0] phase_third;
  logic [1:0]  quadrant_even;
  logic [1:0]  quadrant_odd;

  // Advance two samples a cycle
  assign phase_pair = phase + {rate[30:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load) begin
      phase <= (phase & ~load_mask) | (load_value & load_mask);
    end else if (advance) begin
      phase <= phase_pair;
    end
  end

  // Register the odd phase so that no adder drives the quadrant. An advance
  // adds two rates to it, and every other cycle sets it to the phase plus one
  // rate. It is stale for one cycle after a load or a new rate, and the idle
  // cycle that the slot keeps between the last context word and the first
  // pair refreshes it.
  assign phase_first = phase + rate;
  assign phase_third = phase_odd + {rate[30:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_odd <= '0;
    end else if (advance) begin
      phase_odd <= phase_third;
    end else begin
      phase_odd <= phase_first;
    end
  end

  // Round each phase to the nearest quarter cycle
  assign quadrant_even = phase[31:30] + {1'b0, phase[29]};
  assign quadrant_odd = phase_odd[31:30] + {1'b0, phase_odd[29]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quadrant <= '0;
    end else if (advance) begin
      quadrant <= {quadrant_odd, quadrant_even};
    end
  end

endmodule
