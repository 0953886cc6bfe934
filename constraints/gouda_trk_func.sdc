# Gouda-TRK mode func

# Clocks and ports
source constraints/gouda_trk_func_common.sdc

# Clock domain crossings
# Every crossing passes a synchronizer, a Gray-coded pointer or a handshake with held data, so its hold check is dropped.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# Scan inputs
# Bound the scan inputs like asynchronous inputs and drop their hold checks, since nothing captures them in this mode.
set_max_delay 8.145 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
