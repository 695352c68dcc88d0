# Cassiabark-STR global routing

source flow/platform.tcl
source flow/routing.tcl
set build_dir build/flow
set_thread_count 8
file mkdir $build_dir/reports

# Read design, both corners and constraints as built
read_db $build_dir/5_cts.odb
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
use_lef_via_resistance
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

# Reserve capacity for the detailed router
reserve_routing_capacity

# Report the worst slack of each kind
proc report_slack {stage} {
    puts [format "global_route: %s, setup %.3f ns (TNS %.3f), hold %.3f ns" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Route globally
global_route -congestion_iterations 100 -allow_congestion -verbose
estimate_parasitics -global_routing
report_slack "routed"

# Repair slew and timing on the routed wires, and route the changed nets again
# Nets that cross an SRAM strip detour through the gaps, so some drivers meet several times the load that
# placement estimated (a sweep register drove 0.27 pF at 1.4 ns slew).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
detailed_placement

# Finish routing, writing overflow, if any, to the congestion report
file delete $build_dir/reports/congestion.rpt
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_slack "repaired"

# Repair antennas on the global routes, with margin for the detailed routes
# A margin of 20 left 34 nets over the ratio after detailed routing.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 40
check_placement

# Report timing on the global routes
estimate_parasitics -global_routing
set report $build_dir/reports/grt_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
report_slack "antennas repaired"

write_db $build_dir/6_1_grt.odb
