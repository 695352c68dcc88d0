# Cassiabark-STR placement repair and legalization

source flow/platform.tcl
set build_dir build/flow
set_thread_count 4
file mkdir $build_dir/reports

# Read design, slow corner and constraints
read_db $build_dir/4_1_global.odb
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Release the region guides
# Repair buffers join no region, and the legalizer would push them out of every guide.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Spread tie cells to their loads
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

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
