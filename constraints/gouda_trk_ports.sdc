# Gouda-TRK board environment

# Board load and edges
set_load 5.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
