# Gouda-TRK timing ECO: the routed database after the splice
#
# Input: 5_eco_spliced.odb from flow/eco_splice.py (held nets with their original wires, touched nets with their new ones).
# Supplies are connected for any antenna diodes, fill cells go into the gaps, and the database is written as the
# variant's 5_route.odb. Timing is then read from a fresh extraction under the flow's constraints. The shift-mode hold figures come from sign-off.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_spliced.odb 5_eco_func.sdc
set_propagated_clock [all_clocks]

global_connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
check_antennas

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# Extraction only after the database is written: extract_parasitics drops the router's patches from the database it reads
# The capacitance is scaled per corner as sign-off scales it (flow/spef_scale.py).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_eco.spef
foreach {corner factor} [list slow $::env(ECO_CAP_SLOW) fast $::env(ECO_CAP_FAST)] {
  exec python3 flow/spef_scale.py $::env(RESULTS_DIR)/5_route_eco.spef $::env(RESULTS_DIR)/5_route_eco_$corner.spef $factor
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route_eco_$corner.spef
}
puts "\[eco\] after routing, extracted, flow constraints"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -group_path_count 5 -format end
