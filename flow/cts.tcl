# Cassiabark-STR clock tree

source flow/platform.tcl
source flow/routing.tcl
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

# Build the core clock trunk by hand
# Left to itself, the tree builder hangs the ten clock gates at the leaves of the ungated registers' tree, six
# levels down, and its branch points fall on the SRAM strips, so legalization moves them up to 1.1 mm from
# their sinks. Those long nets came 0.5 ns later on the routed wires than estimated (run R4). The trunk
# places each node among the sinks it drives: a root at the clock pin, taps at the centres of groups of
# sinks, and a buffer for every two to four taps above them.
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

# Create a clock buffer at a point, driving a new net
proc trunk_buffer {name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::trunk_master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Return the mean point of a list of points
proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Group the sinks on the clock pin's net by k-means
# Distances count y four times over, so that a group stays within one band between SRAM strips.
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $x $y $iterm]
}
set sinks [lsort -integer -index 0 $sinks]
set group_count 12
set centres {}
for {set group 0} {$group < $group_count} {incr group} {
    lappend centres [lrange [lindex $sinks [expr {($group * 2 + 1) * [llength $sinks] / (2 * $group_count)}]] 0 1]
}
for {set pass 0} {$pass < 30} {incr pass} {
    set members [lrepeat $group_count {}]
    foreach sink $sinks {
        lassign $sink x y
        set best 0
        set best_distance inf
        for {set group 0} {$group < $group_count} {incr group} {
            lassign [lindex $centres $group] centre_x centre_y
            set distance [expr {abs($x - $centre_x) + 4.0 * abs($y - $centre_y)}]
            if {$distance < $best_distance} {
                set best $group
                set best_distance $distance
            }
        }
        lset members $best [concat [lindex $members $best] [list $sink]]
    }
    set centres [lmap group_members $members {expr {[llength $group_members] ? [centre $group_members] : [list 0 0]}}]
}

# Place a tap at the sink nearest each group's centre
# A tap drives the group's clock gates, and a buffer at the same point drives its registers, whose net the tree
# builder then buffers.
set taps {}
set register_nets {}
for {set group 0} {$group < $group_count} {incr group} {
    set group_members [lindex $members $group]
    if {[llength $group_members] == 0} continue
    lassign [lindex $centres $group] centre_x centre_y
    set nearest [lindex [lsort -real -index 3 [lmap sink $group_members {
        list {*}$sink [expr {abs([lindex $sink 0] - $centre_x) + abs([lindex $sink 1] - $centre_y)}]
    }]] 0]
    lassign $nearest x y
    set tap [trunk_buffer clock_tap_$group $x $y]
    set registers [trunk_buffer clock_registers_$group $x $y]
    [$registers findITerm A] connect [[$tap findITerm X] getNet]
    set gates 0
    foreach sink $group_members {
        set iterm [lindex $sink 2]
        $iterm disconnect
        if {[string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            $iterm connect [[$tap findITerm X] getNet]
            incr gates
        } else {
            $iterm connect [[$registers findITerm X] getNet]
        }
    }
    lappend taps [list $x $y $tap]
    lappend register_nets [[[$registers findITerm X] getNet] getName]
    puts [format "cts: tap %d at (%.0f, %.0f) um, %d registers and %d clock gates" $group \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength $group_members] - $gates}] $gates]
}

# Join the taps in a tree of buffers, splitting the wider side of each set in two until four or fewer remain
# Each node stands at the centre of its taps, and the top one at the clock pin.
set trunk_nodes 0
proc join_taps {taps {name ""} {location ""}} {
    if {$name eq ""} {
        set name clock_trunk_[incr ::trunk_nodes]
        set location [centre [lmap tap $taps {lrange $tap 0 1}]]
    }
    set node [trunk_buffer $name {*}$location]
    if {[llength $taps] <= 4} {
        set loads $taps
    } else {
        set xs [lmap tap $taps {lindex $tap 0}]
        set ys [lmap tap $taps {lindex $tap 1}]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -real -index $index $taps]
        set half [expr {[llength $sorted] / 2}]
        set loads [list [join_taps [lrange $sorted 0 [expr {$half - 1}]]] [join_taps [lrange $sorted $half end]]]
    }
    foreach load $loads {
        [[lindex $load 2] findITerm A] connect [[$node findITerm X] getNet]
    }
    return [list {*}[$node getLocation] $node]
}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root [lindex [join_taps $taps clock_root [list [$pin_box xMin] [expr {[$pin_box yMax] + 10 * $dbu}]]] 2]
[$root findITerm A] connect $clock_net
global_connect
detailed_placement
puts "cts: trunk of [llength $taps] taps, $trunk_nodes buffers and a root"

# Build the trees below the taps, the clock gates and the register clock
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters take 8 sinks at most.
set tree_nets [list {*}$register_nets [[[$block findBTerm axi_clk] getNet] getName]]
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -distance_between_buffers 400 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
    -balance_levels -no_insertion_delay -apply_ndr none -dont_use_dummy_load
repair_clock_nets
detailed_placement

# Estimate the clock wires from global routes
# Placement estimates miss the detours of clock nets around the SRAM strips, which only Metal5 crosses. On
# the routed wires of run R4 they read the clock arrivals 0.48 ns early on average, and correlated with
# them by 0.18, where global routes read them 0.16 ns early and correlated by 0.92. Each call routes the
# whole design again. Buffers are inserted on placement estimates, since insert_buffer stopped with EST-0104
# (inconsistent parasitics state) on global-route ones.
reserve_routing_capacity
proc estimate_clock {} {
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
}

# Time the clocks as built, with port budgets from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
estimate_clock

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
    set sorted [lsort -real -index 1 $sinks]
    set earliest [lindex $sorted 0 1]
    set latest [lindex $sorted end 1]
    puts [format "cts: %s, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $stage $earliest $latest [mean $times] [expr {$latest - $earliest}]]
    puts "cts: earliest [[lindex $sorted 0 0] getName /], latest [[lindex $sorted end 0] getName /]"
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
    estimate_parasitics -placement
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
    estimate_clock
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
# Visit the drivers by name: a list of odb handles sorts by memory address, which differs from run to run and
# made the split buffers' names, and every stage after them, differ between runs of the same inputs.
set splits 0
foreach driver_name [lsort -unique -dictionary [lmap inst $drivers {$inst getName}]] {
    set inst [$block findInst $driver_name]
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
    estimate_clock
    set sinks [measure_sinks]
    report_tree "$splits buffers split clock nets, $far far sinks moved to leaves" $sinks
}

# Raise every branch to just below the latest one, never past the latest sink
# The tree is built without the tool's latency balancing, which delays every branch to the slowest, and is balanced here.
# A buffer adds 0.12 to 0.14 ns here, so the first pass takes the larger figure and the second fills the rest.
set target 0.0
set ceiling 0.0
dict for {head members} [branch_heads $sinks] {
    set times {}
    foreach sink $members {
        lappend times [lindex $sink 1]
    }
    set target [expr {max($target, [mean $times] - 0.10)}]
    set ceiling [expr {max($ceiling, [tcl::mathfunc::max {*}$times])}]
}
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
estimate_clock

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
    estimate_parasitics -placement
    delay_clock [$tap findITerm A] $count
    detailed_placement
    estimate_clock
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
estimate_clock
set sinks [measure_sinks]
report_tree "on global routes" $sinks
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

# Hold the spare flops, now that the tree has reached them
# The spare stage holds every other spare cell, but the tree builder stops on a held flop (ODB-0370).
set held 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "cts: $held spare flops held"

write_db $build_dir/5_1_tree.odb
