# Cassiabark-STR extraction of the routed wires

source flow/platform.tcl
source flow/routing.tcl
set build_dir build/flow
set_thread_count 8

# Extract in a session of its own
# Extraction drops the router's patch wires from the database it runs on, and the router then rejects
# the wires left behind, so the repair that follows reads the routed database afresh.
set stage $build_dir/$::env(EXTRACT_STAGE)
read_db $stage.odb
write_corner_parasitics $stage
