# Cassiabark-STR repair on the routed wires

source flow/platform.tcl
source flow/guard.tcl
source flow/decap.tcl
source flow/decap_room.tcl
set build_dir build/flow
set_thread_count 8

# Read the routed design of this round, both corners and constraints as built
# Each round repairs one database on its own extracted wires and writes the next.
set stem $build_dir/$::env(REPAIR_INPUT)
set output $build_dir/$::env(REPAIR_OUTPUT)
read_db $stem.odb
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
proc read_wires {} {
    foreach corner {slow fast} {
        if {![file exists ${::stem}_$corner.spef]} {
            error "route_repair: ${::stem}_$corner.spef is missing"
        }
        read_spef -corner $corner ${::stem}_$corner.spef
    }
}
read_wires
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

# Keep new buffers off the reset trees, whose buffers may only be resized
# Repair sizes new nets from wire-load models, since only the routed nets have parasitics. On the core reset
# tree that put a sg13g2_buf_1 on a 0.6 pF route (run R4). A reset tree is every net from a buffer chain
# down to RESET_B pins.
set reset_nets {}
foreach net [$block getNets] {
    # Leave out nets held already, the spare cells' tie nets, so that their hold outlasts this round
    if {[$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend reset_nets $net
            break
        }
    }
}
set held {}
while {[llength $reset_nets]} {
    set net [lindex $reset_nets end]
    set reset_nets [lrange $reset_nets 0 end-1]
    if {[dict exists $held [$net getName]]} continue
    dict set held [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend reset_nets [[[$driver getInst] findITerm A] getNet]
    }
}
foreach name [dict keys $held] {
    [$block findNet $name] setDoNotTouch 1
}
puts "route_repair: [dict size $held] reset nets held"

# Return the latest rising clock arrival at a pin, in ns
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    return [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
}

# Group the clock sinks by the buffer that drives them, with each sink's slow-corner arrival
proc clock_leaves {} {
    sta::worst_slack_cmd max
    set leaves {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {
        set time [arrival $pin]
        if {$time eq ""} continue
        set iterm [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        dict lappend leaves [$driver getInst] $time
    }
    return $leaves
}

# Lower the late clock branches on the routed wires
# The tree stage balances on global routes, which read the trunk's and the SRAM strips' clock wires at a
# half to a third of their extracted capacitance (run R13: clknet_0_u_bank1.gated_clk 74 fF estimated, 200 fF
# extracted). A branch that the tree stage delayed as early can then come out latest, over the 3.0 ns that
# the specification allows. Each sink later than the ceiling gets back the delay of the tree stage's and
# earlier rounds' delay buffers on its path, from the leaf up, until it lies within the ceiling.
set clock_ceiling 2.85

# Return the clock tree drivers from a sink's clock pin up to the clock port, leaf first
proc tree_drivers {iterm} {
    set drivers {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend drivers $inst
        set input [$inst findITerm [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $drivers
}
proc lower_late_branches {ceiling} {
    sta::worst_slack_cmd max
    set sinks {}
    foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {
        if {[string match *lgcp* [get_name [[$pin instance] liberty_cell]]]} continue
        set time [arrival $pin]
        if {$time eq "" || $time <= $ceiling} continue
        lappend sinks [list $time [sta::sta_to_db_pin $pin]]
    }
    set removed {}
    set short 0
    foreach sink [lsort -real -decreasing -index 0 $sinks] {
        lassign $sink time iterm
        set need [expr {$time - $ceiling}]
        set candidates {}
        foreach inst [tree_drivers $iterm] {
            if {![string match clock_delay_* [$inst getName]] && ![string match clock_trim_* [$inst getName]]} continue
            set delay [expr {[arrival [get_pins [[$inst findITerm X] getName /]]] - [arrival [get_pins [[$inst findITerm A] getName /]]]}]
            if {[dict exists $removed [$inst getName]]} {
                set need [expr {$need - $delay}]
            } else {
                lappend candidates [list [$inst getName] $delay]
            }
        }
        foreach candidate $candidates {
            if {$need <= 0} break
            lassign $candidate name delay
            dict set removed $name $delay
            set need [expr {$need - $delay}]
        }
        if {$need > 0} {
            incr short
            puts [format "route_repair: %s stays %.3f ns over the clock ceiling" [$iterm getName /] $need]
        }
    }
    set names [dict keys $removed]
    if {[llength $names] > 0} {
        remove_buffers {*}$names
        foreach name $names {
            if {[[ord::get_db_block] findInst $name] ne "NULL"} {
                error "route_repair: clock delay buffer $name was not removed"
            }
        }
    }
    puts [format "route_repair: %d sinks over the %.2f ns clock ceiling, %d delay buffers removed, %d sinks still over" \
        [llength $sinks] $ceiling [llength $names] $short]
}

# Raise the early clock leaves on the routed wires
# Once the late branches are lowered, each leaf whose earliest sink comes more than 0.45 ns before the latest
# one gets delay buffers at its input, about 0.15 ns each at the slow corner, as long as its own latest sink
# stays below the latest.
# The late branches' delay buffers are removed before incremental routing starts, since remove_buffers inside
# it stops with GRT-0703 on the merged net. The pin check below destroys that net's wires for rerouting.
lower_late_branches $clock_ceiling
remove_fill route_repair
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -start_incremental
set leaves [clock_leaves]
set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
set earliest [tcl::mathfunc::min {*}[concat {*}[dict values $leaves]]]
puts [format "route_repair: clock arrivals %.3f to %.3f ns" $earliest $latest]
set floor [expr {$latest - 0.45}]

# Keep the symbol output registers' leaves below the mean arrival, which their port budget needs
set all_times [concat {*}[dict values $leaves]]
set mean [expr {[tcl::mathop::+ {*}$all_times] / [llength $all_times]}]
set symbol_leaves {}
foreach inst [get_fanin -to [get_ports sym_*] -flat -startpoints_only -only_cells] {
    set clock_pin [sta::sta_to_db_pin [get_pins -of_objects $inst -filter "name == CLK"]]
    lappend symbol_leaves [[[$clock_pin getNet] getFirstOutput] getInst]
}

set clock_delays 0
dict for {leaf times} $leaves {
    if {[string match *lgcp* [[$leaf getMaster] getName]] || [$leaf findITerm A] eq "NULL"} continue
    set ceiling [expr {$leaf in $symbol_leaves ? $mean - 0.05 : $latest}]
    set count [expr {int(ceil(($floor - [tcl::mathfunc::min {*}$times]) / 0.15))}]
    set count [expr {min($count, int(floor(($ceiling - [tcl::mathfunc::max {*}$times]) / 0.15)))}]
    set input [$leaf findITerm A]
    lassign [$leaf getLocation] x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    for {set i 0} {$i < $count} {incr i} {
        set name clock_trim_$::env(REPAIR_OUTPUT)_[incr clock_delays]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [$input getName /]] -buffer_name $name -net_name ${name}_net -location $location
        [$input getNet] setSigType CLOCK
    }
}
puts "route_repair: $clock_delays delay buffers on early clock leaves"

# Repair slew and capacitance on the extracted wires, the test inputs' trees included
# Case analysis holds scan_en and test_mode constant, and repair passes over constant nets. The 20% margin
# leaves room for the antenna diodes that routing adds after this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 20
puts "route_repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left at the limits"
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Size the reset trees' buffers to their routed loads
# A buffer whose routed load exceeds 70% of its capacitance limit steps up to the next drive strength. The
# core reset tree had a sg13g2_buf_1 at 376 fF against its 300 fF limit on the routed wires (run R5).
set drive_limits {sg13g2_buf_1 0.3e-12 sg13g2_buf_2 0.6e-12 sg13g2_buf_4 1.2e-12 sg13g2_buf_8 2.4e-12 sg13g2_buf_16 4.8e-12}
set resized_resets 0
foreach name [dict keys $held] {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $drive_limits $master]} continue
    set load [[get_nets $name] capacitance [sta::cmd_scene] max]
    set size $master
    foreach {candidate limit} $drive_limits {
        if {[dict get $drive_limits $candidate] >= [dict get $drive_limits $master] && 0.7 * $limit >= $load} {
            set size $candidate
            break
        }
    }
    if {$size ne $master} {
        puts [format "route_repair: %s drives %.0f fF of reset tree, %s to %s" [$inst getName] [expr {$load * 1e15}] $master $size]
        replace_cell [get_cells [$inst getName]] $size
        incr resized_resets
    }
}
puts "route_repair: $resized_resets reset tree buffers resized"

# Buffer every other driver whose routed load still exceeds 80% of its capacitance limit
# repair_design builds its buffering from its own wire estimates, which sit far below the extracted load of
# a net that detours around an SRAM strip: on run R5's third repair round it left u_capture.write_data[14]
# at 308 fF and u_sweep.cell_2642 at 306 fF against 300 fF. A sg13g2_buf_4 at the driver then drives the
# routed net, and the driver only the buffer. A buffer driver steps up in size instead.
set cell_limits {}
set handle [open $cell_lib(slow)]
set cell ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && ![dict exists $cell_limits $cell] && [regexp {max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
        dict set cell_limits $cell [expr {$limit * 1e-12}]
    }
}
close $handle
set buffered_drivers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $cell_limits $master]} continue
    set load [[get_nets [$net getName]] capacitance [sta::cmd_scene] max]
    if {$load <= 0.8 * [dict get $cell_limits $master]} continue
    if {[dict exists $drive_limits $master]} {
        foreach {candidate limit} $drive_limits {
            if {$limit > [dict get $drive_limits $master] && 0.7 * $limit >= $load} {
                puts [format "route_repair: %s drives %.0f fF, %s to %s" [$inst getName] [expr {$load * 1e15}] $master $candidate]
                replace_cell [get_cells [$inst getName]] $candidate
                break
            }
        }
    } else {
        lassign [$inst getLocation] x y
        set name cap_buffer_$::env(REPAIR_OUTPUT)_[incr buffered_drivers]
        puts [format "route_repair: %s drives %.0f fF, buffered by %s" [$inst getName] [expr {$load * 1e15}] $name]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets [$net getName]]] -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    }
}
puts "route_repair: $buffered_drivers drivers buffered for their routed loads"
puts "route_repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left at the limits"
report_check_types -max_slew -max_capacitance -violators

# Repair setup and hold in functional mode
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
report_slack "functional mode repaired"

# Repair hold in shift mode too
# Functional mode's case analysis hides the chains and the tester's port budgets. OpenSTA holds one mode at a
# time, so the constraints are cleared and replaced, and the extracted wires read again. The reference pins
# of the cleared input delays go with them.
proc change_mode {sdc} {
    sta::clear_sta
    set ::clock_arrival::referenced {}
    read_sdc $sdc
    read_wires
}
change_mode constraints/str_shift.sdc
report_slack "shift mode"
repair_timing -hold -hold_margin 0.05 -max_utilization 70
report_slack "shift mode repaired"
change_mode constraints/str_func.sdc
report_slack "both modes repaired, functional mode"
foreach name [dict keys $held] {
    [$block findNet $name] setDoNotTouch 0
}

# Clear the decap under new and resized cells, and move those that overlap a cell to room among decap
clear_decap route_repair $places
make_room route_repair $places

# Legalize only new and resized cells, so that routed neighbours keep their wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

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
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} {
        incr added
    }
}
puts "route_repair: $added cells added, $rerouted nets to route again"

# Route the changed nets, and repair antennas on them
set unrouted [unrouted_nets $block]
puts "route_repair: $unrouted nets without wires"
global_route -end_incremental
if {$unrouted > 0} {
    detailed_route -output_drc $build_dir/reports/$::env(REPAIR_OUTPUT)_drc.rpt -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        puts "route_repair: antenna repair, round $round"
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        global_connect
        detailed_route -output_drc $build_dir/reports/$::env(REPAIR_OUTPUT)_drc.rpt -verbose 1
    }
}

# Fill the rows again, with fill cells only
filler_placement $fill_masters
puts "route_repair: [decap_count] decap cells"
global_connect
check_placement
check_antennas -report_file $build_dir/reports/antenna.rpt

write_db $output.odb
