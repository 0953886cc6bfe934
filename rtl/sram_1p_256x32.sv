// Single-port 256x32 SRAM

module sram_1p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic [31:0] bist_wmask
);

  logic [31:0] macro_dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (bist_wmask)
  );

  // Register the output at the macro pins, with no logic between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

endmodule
