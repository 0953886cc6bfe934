# Gouda-TRK implementation constraints

# Mode func
source constraints/gouda_trk_func.sdc

# Scan enable
# Free the scan enable, which mode func holds at 0, so that the flow buffers its tree and repairs hold on the chains. Its budget is signed off in mode shift, so none is taken here.
unset_case_analysis [get_ports scan_en]
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
