# Cassiabark-STR I/O ECO, final database and views

source flow/platform.tcl
source flow/routing.tcl
set_thread_count 6

# Read the repaired ECO database, both corners and the ECO budgets
set eco_dir build/flow/eco
if {[info exists ::env(ECO_DIR)]} {
    set eco_dir $::env(ECO_DIR)
}
file mkdir $eco_dir/reports
read_db $eco_dir/6_2_repair.odb
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $sram_masters {
        read_liberty -corner $corner [sram_view $master lib $corner]
    }
}
set ::clock_tree_built 1
read_sdc constraints/str_eco.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the database, its DEF and its netlist before extraction
global_connect
write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

# Extract parasitics for each corner
write_corner_parasitics $eco_dir/6_final
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/6_final_$corner.spef
}

# Report where the symbol pins ended, against the north third of the east edge
set core [$block getCoreArea]
set lowest ""
set highest ""
foreach bterm [$block getBTerms] {
    if {![string match sym_* [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$lowest eq "" || $y < $lowest} {
        set lowest $y
    }
    if {$highest eq "" || $y > $highest} {
        set highest $y
    }
}
puts [format "eco_final: symbol pins from y = %.2f to %.2f um, north third of the core from %.2f to %.2f um" \
    [expr {double($lowest) / $dbu}] [expr {double($highest) / $dbu}] \
    [expr {([$core yMin] + 2.0 * [$core dy] / 3.0) / $dbu}] [expr {double([$core yMax]) / $dbu}]]

# Report timing on the extracted wires, ports first
proc port_slack {direction ports delay corner} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        error "eco_final: no timed path $direction $ports"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
puts [format "eco_final: sym_* setup %.3f ns, smp_* setup %.3f ns, smp_* hold %.3f ns, sym_* hold %.3f ns" \
    [port_slack to sym_* max slow] [port_slack from smp_* max slow] [port_slack from smp_* min fast] [port_slack to sym_* min fast]]
puts [format "eco_final: worst setup %.3f ns (TNS %.3f ns), worst hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
set report $eco_dir/reports/final_timing.rpt
report_checks -path_delay max -to [get_ports sym_*] -corner slow -group_path_count 23 -endpoint_path_count 1 -format end > $report
report_checks -path_delay max -from [get_ports smp_*] -corner slow -group_path_count 17 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -from [get_ports smp_*] -corner fast -group_path_count 17 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -to [get_ports sym_*] -corner slow -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
