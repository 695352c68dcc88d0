# Cassiabark-STR placement repair and legalization

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8
file mkdir $build_dir/reports

# Read design, slow corner and constraints
read_db $build_dir/4_3_spares.odb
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

# Build the scan enable and reset distribution trees
# Left to repair_design, the scan enable net (6,541 SCE pins) and the core reset net (5,589 RESET_B pins)
# each became chains of sg13g2_buf_1 fanout buffers up to ten levels deep, with single nets of 1.1 to 2.5 mm
# (run R5). On the routed wires, with antenna diodes, nine of their pins then broke the slew limit and one
# the capacitance limit. Each tree is built here from its sinks up instead. Recursive bisection splits the
# sinks into groups of at most 8, the kit's fanout limit, and each level joins at most 8 nodes of the level
# below. A node's buffer stands at the sink nearest the middle of the sinks below it, so it lands among the
# cells that it drives. Buffers grow by level, sg13g2_buf_2 at the leaves, then buf_4, buf_8 and buf_16, so each
# node drives its wider group with the same ease. repair_design then adds repeaters on the long upper nets.
set dbu [$block getDbUnitsPerMicron]
set tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Collect the sinks below a net through its buffers, and remove those buffers and their nets
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output_net [[$inst findITerm X] getNet]
            lappend sinks {*}[tree_sinks $output_net]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output_net
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Split a list of points in a number of groups of near equal size, halving across the wider side
proc tree_split {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first_count [expr {$count / 2}]
    set cut [expr {round([llength $sorted] * double($first_count) / $count)}]
    return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
        [tree_split [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Build the node of a given height over a list of {x y iterm} sinks, and return its own {x y input}
# The node's buffer stands at the sink nearest the middle of all the sinks below it.
proc tree_node {points height prefix} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {$x / [llength $points]}]
    set y [expr {$y / [llength $points]}]
    set nearest [lindex [lsort -real -index 3 [lmap point $points {
        list {*}$point [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    }]] 0]
    if {$height > 1} {
        set child_capacity [expr {8 ** ($height - 1)}]
        set count [expr {min(8, ([llength $points] + $child_capacity - 1) / $child_capacity)}]
        set points [lmap group [tree_split $points $count] {tree_node $group [expr {$height - 1}] $prefix}]
    }
    set master [[ord::get_db] findMaster [lindex $::tree_masters [expr {min($height, 4) - 1}]]]
    set name ${prefix}_[incr ::tree_buffers($prefix)]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$inst findITerm X] connect $net
    $inst setLocation [lindex $nearest 0] [lindex $nearest 1]
    $inst setPlacementStatus PLACED
    foreach point $points {
        [lindex $point 2] connect $net
    }
    incr ::tree_levels($prefix,$height)
    return [list {*}[lrange $nearest 0 1] [$inst findITerm A]]
}

# Replace the buffers below a root net with a built tree
proc build_tree {root_net prefix} {
    set sinks [tree_sinks $root_net]
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        $iterm disconnect
        lappend points [list $x $y $iterm]
    }
    set height 1
    while {8 ** $height < [llength $points]} {
        incr height
    }
    set ::tree_buffers($prefix) 0
    set top [tree_node $points $height $prefix]
    [lindex $top 2] connect $root_net
    set levels [lmap level [lsort -integer -decreasing [lmap key [array names ::tree_levels $prefix,*] {lindex [split $key ,] 1}]] {
        set ::tree_levels($prefix,$level)
    }]
    puts "place: [$root_net getName] drives [llength $sinks] sinks through a tree of $::tree_buffers($prefix) buffers, [join $levels { + }] by level from the top"
}

# The scan enable tree hangs from the port's input buffer
set scan_enable_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
build_tree [[$scan_enable_buffer findITerm X] getNet] scan_enable_tree

# Each reset tree hangs from the gate that ends its synchronizer, found from the RESET_B pins up through buffers
set reset_roots {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    dict incr reset_roots [$net getName]
}
dict for {name count} $reset_roots {
    if {$count >= 64} {
        build_tree [$block findNet $name] [regsub -all {\W} ${name} _]_tree
    }
}

# Repair slew, capacitance and fanout, with margin for the detours of routed nets around the SRAM strips
# Capture write data crosses an SRAM strip to its bank: on the routed wires of run R5 three of its flops
# drove 301 to 309 fF against their 300 fF limit, where placement estimates had read them inside it.
# Case analysis holds the test inputs constant, and repair passes over constant nets, which would leave
# scan_en driving every flop. They are released for this repair only.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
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
