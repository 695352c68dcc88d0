# Cassiabark-STR repair on the routed wires

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8

# Read the routed design, both corners and constraints as built
read_db $build_dir/6_2_route.odb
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
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Report the worst slack of each kind
proc report_slack {stage} {
    puts [format "route_repair: %s, setup %.3f ns (TNS %.3f), hold %.3f ns" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Read the extracted wires
# Nets that cross an SRAM strip detour far beyond their estimates, so repair before routing misses them.
if {![file exists $build_dir/6_2_route.spef]} {
    error "route_repair: $build_dir/6_2_route.spef is missing"
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/6_2_route.spef
}
report_slack "extracted"

# Record each net's pins and each cell's master and place
set net_pins {}
foreach net [$block getNets] {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
}
proc cell_place {inst} {
    return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [cell_place $inst]
}

# Repair slew, capacitance, setup and hold on the extracted wires
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
detailed_placement
report_slack "repaired"

# Remove the wires of every net whose pins changed, moved or were resized, so that the router routes them again
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]}]
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        if {![dict exists $places $inst] || [dict get $places $inst] ne [cell_place [$iterm getInst]]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "route_repair: $rerouted nets to route again"

# Route the changed nets, and repair antennas on them
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    puts "route_repair: antenna repair, round $round"
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route -output_drc $build_dir/reports/route_repair_drc.rpt -verbose 1
}

# Fill the rows again, without decap
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
check_antennas -report_file $build_dir/reports/antenna.rpt

write_db $build_dir/6_3_repair.odb
