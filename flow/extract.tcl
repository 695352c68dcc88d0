# Cassiabark-STR extraction of the routed wires

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8

# Extract in a session of its own
# Extraction drops the router's patch wires from the database it runs on, and the router then rejects
# the wires left behind, so the repair that follows reads the routed database afresh.
read_db $build_dir/6_2_route.odb
use_lef_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_2_route.spef
