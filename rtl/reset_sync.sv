// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic release_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // Bypass in test mode so scan controls the reset
  assign rst_n_out = test_mode ? rst_n : release_n;

endmodule
