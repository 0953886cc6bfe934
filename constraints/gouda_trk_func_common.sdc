# Gouda-TRK mode func clocks and ports

# Core clock
create_clock -name core_clk -period 8.145 [get_ports core_clk]
set_clock_uncertainty -setup 0.245 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Sample clock
create_clock -name smp_clk -period 24.437 [get_ports smp_clk]
set_clock_uncertainty -setup 0.734 [get_clocks smp_clk]
set_clock_uncertainty -hold 0.05 [get_clocks smp_clk]

# SPI clock
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
set_clock_uncertainty -setup 1.2 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# Test control
# Functional mode: the clock muxes pass smp_clk and spi_sck to their trees, clock gates and reset synchronizers act.
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The timer lets core_clk through the clock muxes despite the select held by test_mode, so cut the core clock input of each mux.
set clock_muxes [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" {*u_smp_clk_mux/* *u_spi_clk_mux/*}]
set_disable_timing -from A1 -to X $clock_muxes

source constraints/gouda_trk_ports.sdc

# Sample port
# The delays hold at the pins, like every port delay of the chip, so the smp_clk pad, mux and tree delay the capturing edge and the flow pads the sample inputs for hold.
set sample_inputs [get_ports {smp_l1_i[*] smp_l1_q[*] smp_l2_i[*] smp_l2_q[*]}]
set_input_delay -clock smp_clk -max 9.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs

# SPI
# The host drives MOSI and CS_N from the falling edge of SCK and samples MISO on the rising edge. The interface gives these delays at the pins, so they count from the SCK pin, and the SCK pad and tree delay the capturing edge.
set_input_delay -clock spi_sck -clock_fall -max 16.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Asynchronous ports
# The reset enters through reset synchronizers, and the board reads the interrupt and time mark without a clock. Give each port a clock so that it counts as constrained, bound it to one core clock period and drop its hold check.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 8.145 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_output_delay -clock core_clk 0.0 [get_ports irq]
set_output_delay -clock smp_clk 0.0 [get_ports tmark]
set_max_delay 8.145 -ignore_clock_latency -to [get_ports {irq tmark}]
set_false_path -hold -to [get_ports {irq tmark}]

# Clock domain crossings
# Every crossing passes a synchronizer, a Gray-coded pointer or a handshake with held data. Bound each to the faster clock's period so that pointer bits and held data arrive within one destination cycle.
set_max_delay 8.145 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_max_delay 8.145 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_max_delay 8.145 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_max_delay 8.145 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]

# Scan pins
# The timer checks each chain's first scan data pin in every mode, so the scan inputs get a clock here too.
set_input_delay -clock core_clk 0.0 [get_ports {scan_in[*]}]
# The chain outputs carry no functional data, and mode shift times them. Give them a clock so that they count as constrained.
set_output_delay -clock core_clk 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
