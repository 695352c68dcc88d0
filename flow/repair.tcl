# Cassiabark-STR hold repair after the clock tree

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8
file mkdir $build_dir/reports

# Read design, both corners and constraints as built
read_db $build_dir/5_1_tree.odb
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $sram_masters {
        read_liberty -corner $corner [sram_view $master lib $corner]
    }
}
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
estimate_parasitics -placement

# Report the worst slack of each kind
proc report_slack {stage} {
    puts [format "repair: %s, setup %.3f ns (TNS %.3f), hold %.3f ns" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "tree built"

# Return the earliest data arrival at a pin over both corners, in ns
proc earliest_arrival {pin} {
    sta::worst_slack_cmd min
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach edge {rise fall} {
        lappend times [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex $edge min] arrival]]
    }
    return [tcl::mathfunc::min {*}$times]
}

# Delay each sample input to at least 1.3 ns at the fast corner, on the port side of its register
# Hold at the pins then holds with a minimum input delay of 0 against the registers' clock of about 1.2 ns.
set sample_delay 1.3
set delay_cells 0
foreach port [get_ports {smp_valid smp_i[*] smp_q[*]}] {
    set register_pin [lindex [get_fanout -from $port -flat -endpoints_only] 0]
    for {set i 0} {$i < 8} {incr i} {
        set arrival [earliest_arrival $register_pin]
        if {$arrival >= $sample_delay} break
        set name sample_delay_[incr delay_cells]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $register_pin]] \
            -buffer_name $name -net_name ${name}_net
    }
    puts [format "repair: %s reaches %s at %.3f ns" [get_full_name $port] [get_full_name $register_pin] $arrival]
}
puts "repair: $delay_cells delay cells on the sample inputs"

# Repair hold at the fast corner, with margin for extraction
repair_timing -hold -hold_margin 0.10 -max_utilization 70
report_slack "hold repaired"

# Legalize and connect supplies
detailed_placement
check_placement
global_connect

# Report both corners
estimate_parasitics -placement
set report $build_dir/reports/cts_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
report_slack "repaired"

write_db $build_dir/5_2_func.odb
