# Cassiabark-STR clock tree

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8
file mkdir $build_dir/reports

# Read design, slow corner and constraints
read_db $build_dir/4_place.odb
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route and estimate the clock on Metal4 and Metal5, whose lower resistance keeps the insertion delay down
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_wire_rc -clock -layer Metal4

# Build both trees
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters take 8 sinks at most.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -distance_between_buffers 400 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
    -balance_levels -no_insertion_delay -apply_ndr none -dont_use_dummy_load
repair_clock_nets
detailed_placement

# Time the clocks as built, with port budgets from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
estimate_parasitics -placement

# Return the latest rising clock arrival at a pin, in ns
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [sta::time_sta_ui [$path arrival]]
}

# Return the input pin of a tree node
proc node_input {inst} {
    return [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# List the drivers from a clock pin up to the clock port, leaf first
proc tree_path {iterm} {
    set drivers {}
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set inst [[$net getFirstOutput] getInst]
        lappend drivers $inst
        set net [[node_input $inst] getNet]
    }
    return $drivers
}

# Measure every sink of both trees: register and SRAM clock pins, each with its clock arrival and tree path
# Clock gates are nodes of the tree, not sinks.
proc measure_sinks {} {
    sta::worst_slack_cmd max
    set sinks {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {
        if {[string match *lgcp* [get_name [[$pin instance] liberty_cell]]]} continue
        set iterm [sta::sta_to_db_pin $pin]
        lappend sinks [list $iterm [arrival $pin] [tree_path $iterm]]
    }
    return $sinks
}

# Return the mean of a list
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report the arrivals of a list of sinks
proc report_tree {stage sinks} {
    set times {}
    foreach sink $sinks {
        lappend times [lindex $sink 1]
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "cts: %s, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $stage $earliest $latest [mean $times] [expr {$latest - $earliest}]]
}

# Delay a clock pin by a number of buffers placed beside its cell
set clock_delays 0
proc delay_clock {iterm count} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set name clock_delay_[incr ::clock_delays]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [$iterm getName /]] -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Group sinks into branches, each under one head: a clock gate, or the highest node above no gate
# The gates hang in the same tree as the ungated registers, so those move by the subtrees between the gates.
proc branch_heads {sinks} {
    set above_gates {}
    foreach sink $sinks {
        foreach inst [lindex $sink 2] {
            if {[string match *lgcp* [[$inst getMaster] getName]]} {
                lappend above_gates {*}[tree_path [node_input $inst]]
                break
            }
        }
    }
    set above_gates [lsort -unique $above_gates]
    set branches {}
    foreach sink $sinks {
        lassign $sink iterm time path
        set head $iterm
        foreach inst $path {
            if {[string match *lgcp* [[$inst getMaster] getName]]} {
                set head [node_input $inst]
                break
            }
            if {$inst in $above_gates} break
            set head [node_input $inst]
        }
        dict lappend branches $head $sink
    }
    return $branches
}

# Group sinks by the clock buffer that drives them
proc leaf_heads {sinks} {
    set leaves {}
    foreach sink $sinks {
        lassign $sink iterm time path
        set leaf [lindex $path 0]
        if {[string match *lgcp* [[$leaf getMaster] getName]]} continue
        dict lappend leaves [node_input $leaf] $sink
    }
    return $leaves
}

# Raise each group whose mean lies below a target by buffers of an estimated delay, then legalize and time again
# A group's latest sink stays within a ceiling, and its early leaves are raised later.
proc raise_groups {groups target ceiling step} {
    set raised 0
    set added 0
    dict for {head members} $groups {
        set times {}
        foreach sink $members {
            lappend times [lindex $sink 1]
        }
        set count [expr {int(floor(($target - [mean $times]) / $step + 0.2))}]
        set count [expr {min($count, int(floor(($ceiling - [tcl::mathfunc::max {*}$times]) / $step)))}]
        if {$count <= 0} continue
        delay_clock $head $count
        incr raised
        incr added $count
    }
    detailed_placement
    estimate_parasitics -placement
    return "$raised groups raised by $added buffers"
}

set sinks [measure_sinks]
report_tree "tree built" $sinks

# Split clock nets that drive more than the kit's fanout limit of 8
# The tree builder leaves the root buffer of some gated trees driving 16 loads.
set drivers {}
foreach sink $sinks {
    lappend drivers {*}[lindex $sink 2]
}
set splits 0
foreach inst [lsort -unique $drivers] {
    set output [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [lindex [$iterm getAvgXY] 1] [$iterm getName /]]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set name clock_split_[incr splits]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load [lrange $loads $first [expr {$first + 7}]] {lindex $load 1}] \
            -buffer_name $name -net_name ${name}_net
    }
}

# Move sinks that hang far from their driver onto the nearest leaf of their own branch
# The tree builder leaves a few registers on branch nets, up to 250 um from the branch buffer, whose clock edges come slow.
# A branch is named by its clock gate and its root buffer, so that a register never changes clock.
proc branch_of {path} {
    foreach inst $path {
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            return [list [$inst getName] [[lindex $path end] getName]]
        }
    }
    return [list "" [[lindex $path end] getName]]
}
set leaves {}
foreach sink $sinks {
    set leaf [lindex $sink 2 0]
    if {![string match *lgcp* [[$leaf getMaster] getName]]} {
        dict set leaves $leaf [branch_of [lindex $sink 2]]
    }
}
set dbu [$block getDbUnitsPerMicron]
set far 0
foreach sink $sinks {
    lassign $sink iterm time path
    lassign [$iterm getAvgXY] found x y
    lassign [[[node_input [lindex $path 0]] getInst] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= 150 * $dbu} continue
    set branch [branch_of $path]
    set nearest ""
    set best [expr {150 * $dbu}]
    dict for {leaf leaf_branch} $leaves {
        set net [[$leaf findITerm X] getNet]
        if {$leaf_branch ne $branch || [llength [$net getITerms]] > 8} continue
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $net
        }
    }
    if {$nearest ne ""} {
        $iterm connect $nearest
        incr far
    }
}
if {$splits || $far} {
    detailed_placement
    estimate_parasitics -placement
    set sinks [measure_sinks]
    report_tree "$splits buffers split clock nets, $far far sinks moved to leaves" $sinks
}

# Raise every branch to the latest one, plus a step
# The tree is built without the tool's latency balancing, which delays every branch to the slowest, and is balanced here.
# A buffer adds 0.12 to 0.14 ns here, so the first pass takes the larger figure and the second fills the rest.
set target 0.0
dict for {head members} [branch_heads $sinks] {
    set times {}
    foreach sink $members {
        lappend times [lindex $sink 1]
    }
    set target [expr {max($target, [mean $times] + 0.10)}]
}
set ceiling [expr {$target + 0.2}]
puts [format "cts: target arrival %.3f ns, ceiling %.3f ns" $target $ceiling]
foreach step {0.14 0.12} {
    puts "cts: branches, [raise_groups [branch_heads $sinks] $target $ceiling $step]"
    set sinks [measure_sinks]
    report_tree "branches balanced" $sinks
}

# Raise early leaf clusters within their branches
puts "cts: leaves, [raise_groups [leaf_heads $sinks] [expr {$target - 0.06}] $ceiling 0.12]"
set sinks [measure_sinks]
report_tree "leaves balanced" $sinks

# Clock the symbol output registers from their own tap and leaves below the tracking path's gate
# The symbol budget counts from the clock pin, so these registers must be clocked no later than the mean.
# They stand at the east edge, far from the gate, so their leaves of the tree come late.
set symbol_clocks {}
foreach inst [get_fanin -to [get_ports sym_*] -flat -startpoints_only -only_cells] {
    lappend symbol_clocks [sta::sta_to_db_pin [get_pins -of_objects $inst -filter "name == CLK"]]
}
set gates {}
foreach iterm $symbol_clocks {
    foreach inst [tree_path $iterm] {
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
            break
        }
    }
}
if {[llength [lsort -unique $gates]] != 1} {
    error "cts: the symbol output registers hang below [llength [lsort -unique $gates]] clock gates"
}
set gated_net [[[lindex $gates 0] findITerm GCLK] getNet]
set registers {}
foreach iterm $symbol_clocks {
    lappend registers [list {*}[[$iterm getInst] getLocation] $iterm]
}
set registers [lsort -integer -index 1 $registers]
set tap_net [odb::dbNet_create $block symbol_clock_tap_net]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] symbol_clock_tap]
[$tap findITerm A] connect $gated_net
[$tap findITerm X] connect $tap_net
for {set first 0} {$first < [llength $registers]} {incr first 8} {
    set group [lrange $registers $first [expr {$first + 7}]]
    set leaf_net [odb::dbNet_create $block symbol_clock_${first}_net]
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] symbol_clock_$first]
    [$leaf findITerm A] connect $tap_net
    [$leaf findITerm X] connect $leaf_net
    set x 0
    set y 0
    foreach register $group {
        [lindex $register 2] connect $leaf_net
        incr x [lindex $register 0]
        incr y [lindex $register 1]
    }
    $leaf setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $leaf setPlacementStatus PLACED
}
set leaves [expr {([llength $registers] + 7) / 8}]

# Place the tap beside the gate, which is too weak to drive the long wire itself
$tap setLocation {*}[[lindex $gates 0] getLocation]
$tap setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# Delay the tap to just below the mean
set sinks [measure_sinks]
set all_times {}
set symbol_times {}
foreach sink $sinks {
    lappend all_times [lindex $sink 1]
    if {[lindex $sink 0] in $symbol_clocks} {
        lappend symbol_times [lindex $sink 1]
    }
}
set count [expr {int(floor(([mean $all_times] - 0.10 - [tcl::mathfunc::max {*}$symbol_times]) / 0.12))}]
if {$count > 0} {
    delay_clock [$tap findITerm A] $count
    detailed_placement
    estimate_parasitics -placement
}
set sinks [measure_sinks]
set symbol_times {}
foreach sink $sinks {
    if {[lindex $sink 0] in $symbol_clocks} {
        lappend symbol_times [lindex $sink 1]
    }
}
puts [format "cts: %d symbol output registers on %d leaves, clocked %.3f to %.3f ns" [llength $symbol_times] $leaves \
    [tcl::mathfunc::min {*}$symbol_times] [tcl::mathfunc::max {*}$symbol_times]]
report_tree "symbol tap added" $sinks

# Buffer long clock wires left by the added buffers, and check the legalized tree
repair_clock_nets
detailed_placement
check_placement
report_clock_skew -digits 3 > $build_dir/reports/cts_skew.rpt

# Repair setup at the slow corner, with port budgets from the mean arrival of the tree as built
read_sdc constraints/str_func.sdc
estimate_parasitics -placement
puts [format "cts: before repair, worst slack %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "cts: after repair, worst slack %.3f ns, TNS %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

write_db $build_dir/5_1_tree.odb
