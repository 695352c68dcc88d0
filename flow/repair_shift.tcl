# Cassiabark-STR hold repair in scan shift

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8

# Read design, both corners and the shift constraints
read_db $build_dir/5_2_func.odb
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $sram_masters {
        read_liberty -corner $corner [sram_view $master lib $corner]
    }
}
set ::clock_tree_built 1
read_sdc constraints/str_shift.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
estimate_parasitics -placement
puts [format "repair_shift: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair hold along the chains at the fast corner
# Functional paths are cut at the scan muxes here, so the buffers land on scan data paths and test inputs.
repair_timing -hold -hold_margin 0.10 -max_utilization 70
puts [format "repair_shift: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Legalize and connect supplies
detailed_placement
check_placement
global_connect

write_db $build_dir/5_cts.odb
