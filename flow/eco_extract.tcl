# Gouda-TRK extraction ahead of the timing ECO

# Extract in a session of its own
# extract_parasitics drops the router's patches from the database it reads, and the detailed router then stops on the damaged wires (DRT-1010), so this session writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route_base.spef
