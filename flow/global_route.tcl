# Cassiabark-STR global routing

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8
file mkdir $build_dir/reports

# Read design, slow corner and constraints as built
read_db $build_dir/5_cts.odb
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Protect SRAM pins from antenna damage
# The SRAMs' abstracts give no gate area, so check_antennas cannot see a long wire on their inputs, nor
# on the gates their outputs drive. A diode goes beside each such pin.
# Tie cells sit beside their loads, so their nets need no diode.
proc tie_driven {net} {
    set driver [$net getFirstOutput]
    return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set dbu [$block getDbUnitsPerMicron]
set diodes 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tie_driven $net]} continue
        set guarded {}
        if {[$iterm isInputSignal]} {
            lappend guarded $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend guarded $load
                }
            }
        }
        foreach pin $guarded {
            lassign [$pin getAvgXY] found x y
            set diode [odb::dbInst_create $block $diode_master "sram_diode_[incr diodes]"]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
        }
    }
}
puts "global_route: $diodes diodes beside SRAM pins"
global_connect
detailed_placement
check_placement

# Route signals on Metal2 to Metal5 and the clock on Metal4 and Metal5
# Metal1 carries the rails and cell pins. TopMetal1 and TopMetal2 stay free of signals.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Reserve capacity on the crowded lower layers
# Metal2 holds the SRAM pins, and the detailed router needs room there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/congestion.rpt -allow_congestion -verbose

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement

# Report timing on the global routes
estimate_parasitics -global_routing
set report $build_dir/reports/grt_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
puts [format "global_route: worst slack %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db $build_dir/6_1_grt.odb
