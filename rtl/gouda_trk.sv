// Gouda-TRK pad ring

module gouda_trk #(
  parameter int LANES = 2
) (
  input  logic       core_clk,
  input  logic       smp_clk,
  input  logic       spi_sck,
  input  logic       rst_n,
  input  logic [1:0] smp_l1_i,
  input  logic [1:0] smp_l1_q,
  input  logic [1:0] smp_l2_i,
  input  logic [1:0] smp_l2_q,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  output logic       tmark,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [5:0] scan_in,
  output logic [5:0] scan_out
);

  logic       core_clk_pad;
  logic       smp_clk_pad;
  logic       spi_sck_pad;
  logic       rst_n_pad;
  logic [1:0] smp_l1_i_pad;
  logic [1:0] smp_l1_q_pad;
  logic [1:0] smp_l2_i_pad;
  logic [1:0] smp_l2_q_pad;
  logic       spi_cs_n_pad;
  logic       spi_mosi_pad;
  logic       spi_miso_core;
  logic       irq_core;
  logic       tmark_core;
  logic       test_mode_pad;
  logic       scan_en_pad;
  logic [5:0] scan_in_pad;
  logic [5:0] scan_out_core;

  // The kit's pad models declare pad as inout, which Verilator takes as a write to an input port.
  /* verilator lint_off ASSIGNIN */

  // West side, sample port
  sg13g2_IOPadIn u_pad_smp_clk (.pad(smp_clk), .p2c(smp_clk_pad));
  sg13g2_IOPadIn u_pad_smp_l1_i_0 (.pad(smp_l1_i[0]), .p2c(smp_l1_i_pad[0]));
  sg13g2_IOPadIn u_pad_smp_l1_i_1 (.pad(smp_l1_i[1]), .p2c(smp_l1_i_pad[1]));
  sg13g2_IOPadIn u_pad_smp_l1_q_0 (.pad(smp_l1_q[0]), .p2c(smp_l1_q_pad[0]));
  sg13g2_IOPadIn u_pad_smp_l1_q_1 (.pad(smp_l1_q[1]), .p2c(smp_l1_q_pad[1]));
  sg13g2_IOPadIn u_pad_smp_l2_i_0 (.pad(smp_l2_i[0]), .p2c(smp_l2_i_pad[0]));
  sg13g2_IOPadIn u_pad_smp_l2_i_1 (.pad(smp_l2_i[1]), .p2c(smp_l2_i_pad[1]));
  sg13g2_IOPadIn u_pad_smp_l2_q_0 (.pad(smp_l2_q[0]), .p2c(smp_l2_q_pad[0]));
  sg13g2_IOPadIn u_pad_smp_l2_q_1 (.pad(smp_l2_q[1]), .p2c(smp_l2_q_pad[1]));

  // East side, host interface
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck), .p2c(spi_sck_pad));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_pad));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_pad));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_core));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
  sg13g2_IOPadOut16mA u_pad_tmark (.pad(tmark), .c2p(tmark_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_pad));

  // North side, core clock and scan outputs
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_pad));
  sg13g2_IOPadOut4mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut4mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));
  sg13g2_IOPadOut4mA u_pad_scan_out_2 (.pad(scan_out[2]), .c2p(scan_out_core[2]));
  sg13g2_IOPadOut4mA u_pad_scan_out_3 (.pad(scan_out[3]), .c2p(scan_out_core[3]));
  sg13g2_IOPadOut4mA u_pad_scan_out_4 (.pad(scan_out[4]), .c2p(scan_out_core[4]));
  sg13g2_IOPadOut4mA u_pad_scan_out_5 (.pad(scan_out[5]), .c2p(scan_out_core[5]));

  // South side, scan inputs and test control
  // Keep the scan input pads: nothing reads them until the chains are stitched after synthesis.
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_pad[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_pad[1]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (.pad(scan_in[2]), .p2c(scan_in_pad[2]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (.pad(scan_in[3]), .p2c(scan_in_pad[3]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (.pad(scan_in[4]), .p2c(scan_in_pad[4]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (.pad(scan_in[5]), .p2c(scan_in_pad[5]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_pad));

  /* verilator lint_on ASSIGNIN */

  // Core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  // I/O supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  trk_core #(
    .LANES(LANES)
  ) u_core (
    .core_clk  (core_clk_pad),
    .smp_clk   (smp_clk_pad),
    .spi_sck   (spi_sck_pad),
    .rst_n     (rst_n_pad),
    .smp_l1_i  (smp_l1_i_pad),
    .smp_l1_q  (smp_l1_q_pad),
    .smp_l2_i  (smp_l2_i_pad),
    .smp_l2_q  (smp_l2_q_pad),
    .spi_cs_n  (spi_cs_n_pad),
    .spi_mosi  (spi_mosi_pad),
    .spi_miso  (spi_miso_core),
    .irq       (irq_core),
    .tmark     (tmark_core),
    .test_mode (test_mode_pad),
    .scan_en   (scan_en_pad),
    .scan_in   (scan_in_pad),
    .scan_out  (scan_out_core)
  );

endmodule
