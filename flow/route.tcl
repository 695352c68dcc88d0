# Cassiabark-STR detailed routing

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8

# Read the globally routed design, slow corner and constraints
read_db $build_dir/6_1_grt.odb
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer Metal4

# Stop unless global routing left no overflow and setup is nearly met
# Detailed routing takes most of an hour here, and repairs neither.
set congestion $build_dir/reports/congestion.rpt
if {[file exists $congestion] && [file size $congestion] > 0} {
    error "route: global routing left overflow, see $congestion"
}
estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -0.3} {
    error [format "route: worst setup slack %.3f ns is below -0.3 ns" $worst]
}
puts [format "route: worst setup slack %.3f ns before routing" $worst]

# Remove buffers that drive nothing, but the held spare buffers
# The tree stage moves symbol registers and far sinks onto other leaves, which can leave a clock buffer
# without loads, and the router stops on its output pin, which no guide visits (DRT-0222).
set block [ord::get_db_block]
set removed 0
for {set found 1} {$found} {} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set found 1
    }
}
puts "route: $removed buffers without loads removed"

# Place decap in the free sites, outside the ECO area, so that routing works around its Metal1
source flow/outline.tcl
source flow/decap.tcl
set dbu [$block getDbUnitsPerMicron]
lassign $eco_area x1 y1 x2 y2
insert_decap route [list [expr {round(($core_margin_x + $x1) * $dbu)}] [expr {round(($core_margin_y + $y1) * $dbu)}] \
    [expr {round(($core_margin_x + $x2) * $dbu)}] [expr {round(($core_margin_y + $y2) * $dbu)}]]
global_connect
check_placement

# Route in detail
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1

# Repair antennas left on the routed wires with diodes, and route their connections
# Routing lengthens some nets beyond their global routes. The rows are filled only afterwards, so that
# the diodes find room.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    puts "route: antenna repair, round $round"
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route -output_drc $build_dir/reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $build_dir/reports/antenna.rpt

# Fill the rest of the rows once the diodes are in
filler_placement $fill_masters
puts "route: [decap_count] decap cells after antenna repair"
global_connect
check_placement

write_db $build_dir/6_2_route.odb
