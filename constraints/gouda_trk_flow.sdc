# Gouda-TRK implementation constraints

# Mode func, with the crossings and scan inputs timed for hold
# The flow keeps the hold checks that mode func drops on the clock domain crossings and the scan inputs. In mode shift
# every register runs on one clock, so the same paths are timed for hold from one tree to another, and the flow repairs
# them here with the trees' edges aligned.
source constraints/gouda_trk_func_common.sdc

# Scan enable
# Free the scan enable, which mode func holds at 0, so that the flow buffers its tree and repairs hold on the chains. Its budget is signed off in mode shift, where it holds at the pins, so the flow takes it at the pin too.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 0.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]

# Edges
# Edges are held to 1 ns, an eighth of the period. Without it, cells such as sg13g2_a22oi_1 drove a millimetre from a
# lane to the loop filter with 2.8 ns edges, and the extracted wires took those paths 2 to 3 ns past the estimate.
set_max_transition 1.0 [current_design]
