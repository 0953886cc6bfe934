// Two-port 256x32 SRAM

module sram_2p_256x32 (
  input  logic        wr_clk,
  input  logic        wr_enable,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_enable,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata
);

  logic [31:0] port_b_dout;

  // Write through port A and read through port B, in function and in BIST
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (wr_clk),
    .A_MEN       (wr_enable),
    .A_WEN       (wr_enable),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_write),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (rd_clk),
    .B_MEN       (rd_enable),
    .B_WEN       (1'b0),
    .B_REN       (rd_enable),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (port_b_dout),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_read),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b0}})
  );

  // Register port B at the macro pins, with no logic between
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= port_b_dout;
    end
  end

endmodule
