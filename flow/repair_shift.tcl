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

# Give the scan ports' first and last flops hold margin at the fast corner
# The tester's minimum delays of 0 count from the mean clock arrival, so a chain's first flop on a late leaf
# and its last flop on an early one lose hold as the tree changes. The clock trims on the routed wires raise
# early leaves by up to 0.45 ns at the slow corner, and the SRAM read registers sit on the latest leaves: in
# run R5, scan_in[6] to such a register missed shift hold by 0.031 ns at sign-off. Each scan port's path gets
# delay cells until its hold slack at the fast corner reaches 0.30 ns, as the sample inputs do (R9 of the
# design review).
proc hold_slack {pin} {
    sta::worst_slack_cmd min
    set worst inf
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_slack_path $vertex min]
        if {$path ne "NULL"} {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
    }
    return $worst
}
set port_margin 0.30
set port_cells 0
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    if {[get_property $port direction] eq "input"} {
        set pin [lindex [get_fanout -from $port -flat -endpoints_only] 0]
    } else {
        set pin [sta::get_port_pin $port]
    }
    for {set i 0} {$i < 8} {incr i} {
        set slack [hold_slack $pin]
        if {$slack >= $port_margin} break
        set name scan_delay_[incr port_cells]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $pin]] \
            -buffer_name $name -net_name ${name}_net
    }
    puts [format "repair_shift: %s holds by %.3f ns at %s" [get_full_name $port] $slack [get_full_name $pin]]
}
puts "repair_shift: $port_cells delay cells on the scan ports"

# Repair hold along the chains at the fast corner
# Functional paths are cut at the scan muxes here, so the buffers land on scan data paths and test inputs.
repair_timing -hold -hold_margin 0.10 -max_utilization 70
puts [format "repair_shift: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Legalize and connect supplies
detailed_placement
check_placement
global_connect

write_db $build_dir/5_cts.odb
