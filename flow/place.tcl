# Cassiabark-STR placement repair and legalization

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8
file mkdir $build_dir/reports

# Read design, slow corner and constraints
read_db $build_dir/4_2_scan.odb
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Spread tie cells to their loads
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
# Buffer the test inputs too, since buffer_ports passes over inputs under case analysis
foreach name {scan_en test_mode scan_in*} {
    foreach port [get_ports $name] {
        set net [[$block findBTerm [get_full_name $port]] getNet]
        if {[llength [$net getITerms]] == 0} continue
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_full_name $port] -buffer_name "input_[regsub -all {\W} [get_full_name $port] _]"
    }
}

# Repair slew, capacitance and fanout
# Case analysis holds the test inputs constant, and repair passes over constant nets, which would leave
# scan_en driving every flop. They are released for this repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize before timing repair
detailed_placement

# Repair setup timing
estimate_parasitics -placement
puts "place: before repair, worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns"
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70

# Legalize and connect supplies
detailed_placement
check_placement
global_connect

# Report slow-corner timing
estimate_parasitics -placement
set report $build_dir/reports/place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -format end -digits 3 >> $report
puts "place: worst slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ns"

write_db $build_dir/4_place.odb
write_verilog $build_dir/4_place.v
