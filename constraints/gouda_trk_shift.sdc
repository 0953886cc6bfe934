# Gouda-TRK mode shift

# Scan clock through the core clock pad
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test control
# Test mode: the clock muxes pass the core clock pad to every tree, clock gates are open and reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]

source constraints/gouda_trk_ports.sdc

# Scan pins, 40% of the shift period at the pins
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay -clock scan_clk -max 16.0 $scan_inputs
set_input_delay -clock scan_clk -min 0.0 $scan_inputs
set_output_delay -clock scan_clk -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# Functional pins
# The tester holds the functional inputs low while the chains shift.
set_case_analysis 0 [get_ports {smp_clk spi_sck smp_l1_i[*] smp_l1_q[*] smp_l2_i[*] smp_l2_q[*] spi_mosi spi_cs_n}]
# The functional outputs carry no scan data, and mode func times them. Give them a clock so that they count as constrained.
set_output_delay -clock scan_clk 0.0 [get_ports {spi_miso irq tmark}]
set_false_path -to [get_ports {spi_miso irq tmark}]
