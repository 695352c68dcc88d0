# Cassiabark-STR final database and views

source flow/platform.tcl
source flow/routing.tcl
set build_dir build/flow
set_thread_count 8
file mkdir $build_dir/reports

# Read the repaired design, slow corner and constraints
read_db $build_dir/6_5_fix.odb
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl

# Write the database, its DEF and its netlist before extraction
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extract parasitics
write_corner_parasitics $build_dir/6_final
read_spef $build_dir/6_final_slow.spef

# Report slow-corner timing on the extracted wires
set report $build_dir/reports/final_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
puts [format "final: worst slack %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
