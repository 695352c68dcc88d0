# Cassiabark-STR I/O ECO, repair on the routed wires

source flow/platform.tcl
source flow/routing.tcl
source flow/decap.tcl
source flow/decap_room.tcl
set_thread_count 6

# Read the pin move's routed database, both corners, the ECO budgets and its extracted wires
set eco_dir build/flow/eco
if {[info exists ::env(ECO_DIR)]} {
    set eco_dir $::env(ECO_DIR)
}
set input $eco_dir/6_1_pins
foreach file [list $input.odb ${input}_slow.spef ${input}_fast.spef] {
    if {![file exists $file]} {
        error "eco_repair: $file is missing"
    }
}
read_db $input.odb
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
use_lef_via_resistance
set_dont_use $dont_use_cells
foreach corner {slow fast} {
    read_spef -corner $corner ${input}_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the worst slack of the sample and symbol ports, setup at the slow corner and hold at the fast one
proc port_slack {direction ports delay corner} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        error "eco_repair: no timed path $direction $ports"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc report_ports {stage} {
    puts [format "eco_repair: %s, sym_* setup %.3f ns, smp_* setup %.3f ns, smp_* hold %.3f ns, sym_* hold %.3f ns" $stage \
        [port_slack to sym_* max slow] [port_slack from smp_* max slow] [port_slack from smp_* min fast] [port_slack to sym_* min fast]]
}
report_ports "pins moved, extracted"
puts [format "eco_repair: pins moved, worst setup %.3f ns, worst hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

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

# Keep the clock buffers as built, and every register and clock gate at its size
# Registers and clock gates are held by barring every sequential master, because a cell held with
# dont_touch stops buffering of any net that it loads (RSZ-3006 on a scan input).
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            $inst setDoNotTouch 1
            lappend held $inst
            break
        }
    }
}
set sequential_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isSequential]} {
            lappend sequential_masters [$master getName]
        }
    }
}
set_dont_use $sequential_masters
puts "eco_repair: [llength $held] clock buffers held, [llength $sequential_masters] sequential masters barred"

# Time only the sample and symbol paths while repairing, so that repair leaves the rest of the base as it was
# The false paths stay in this session alone, and the final stage times the whole design again.
set sample_endpoints {}
foreach path [find_timing_paths -from [get_ports {smp_valid smp_i[*] smp_q[*]}] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    dict set sample_endpoints [get_full_name [$path pin]] 1
}
set other_endpoints {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
    if {![dict exists $sample_endpoints [get_full_name $pin]]} {
        lappend other_endpoints $pin
    }
}
foreach port [all_outputs] {
    if {![string match sym_* [get_full_name $port]]} {
        lappend other_endpoints $port
    }
}
set_false_path -to $other_endpoints
puts "eco_repair: [llength $other_endpoints] other endpoints left out of repair"
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast

# Route globally from the routed wires, so that the router follows every change below
remove_fill eco_repair
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
reserve_routing_capacity
global_route -start_incremental

# Estimate the nets that repair changes from placement, and keep the extracted wires of every other net
# estimate_parasitics replaces the parasitics of every net, so the extracted wires are read again after it.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner ${input}_$corner.spef
}

# Repair the symbol outputs and sample inputs, setup at the slow corner and hold at the fast one
# Rebuffering is left out, because it builds its trees from the global routes here and stopped with RSZ-0074
# on a net whose route missed a pin. Sizing up the port buffers serves the long routes to the moved pins.
# The setup margin of 0.30 ns covers the coupling of the rerouted nets, which took 0.15 ns from a
# symbol output that repair had left at +0.115 ns on the database of run R4.
repair_timing -setup -setup_margin 0.30 -sequence "sizeup,swap,split" -max_utilization 70
repair_timing -hold -hold_margin 0.05 -max_utilization 70
report_ports "repaired"

# Keep every cell but the symbol port buffers where the base put it, as the frozen placement of the ECO's
# sign-off requires. A cell that repair sized up to a wider master would be moved by legalization, so it
# gets its base master back. On run R7, place8335 (the buffer ahead of the sym_q[5] port buffer) went from
# sg13g2_buf_1 to sg13g2_buf_2 and moved one site, which failed the frozen placement.
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[string match sym_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set port_buffers [[$driver getInst] getName] 1
        }
    }
}
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict exists $port_buffers $name]} continue
    set base_master [[ord::get_db] findMaster [lindex [dict get $places $name] 0]]
    if {[[$inst getMaster] getName] ne [$base_master getName] && [[$inst getMaster] getWidth] > [$base_master getWidth]} {
        puts "eco_repair: $name set back from [[$inst getMaster] getName] to [$base_master getName], which fits its place"
        $inst swapMaster $base_master
        incr restored
    }
}
puts "eco_repair: [dict size $port_buffers] symbol port buffers may move, $restored wider cells set back"
report_ports "repaired, every other cell in its place"
foreach inst $held {
    $inst setDoNotTouch 0
}

# Clear the decap under new and resized cells, and move those that overlap a cell to room among decap
clear_decap eco_repair $places
make_room eco_repair $places

# Legalize only new cells and the port buffers, so that routed neighbours keep their wires
# Every other cell of the base is locked, a resized one too: it is no wider than its base master, so it
# stays legal in its place. On run R7C, five hold buffers near the old pins were sized to cells of no
# greater width, legalization moved them to make room for the larger port buffers, and the frozen
# placement failed on them.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && ![dict exists $port_buffers $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Count cells added, resized and moved
set added {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $places $name] master orient x y
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list $orient $x $y] ne [list [$inst getOrient] {*}[$inst getLocation]]} {
        incr moved
    }
}
puts "eco_repair: [llength $added] cells added, $resized resized, $moved moved"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "eco_repair: added %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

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

# Count the nets left without wires, since resizing a cell removes the wires of its nets as well
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco_repair: wires of $rerouted changed nets removed, $unrouted nets to route"

# Route the changed nets, and repair antennas on them
global_route -end_incremental
set drc_report $eco_dir/reports/6_2_repair_drc.rpt
if {$unrouted > 0} {
    detailed_route -output_drc $drc_report -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        puts "eco_repair: antenna repair, round $round"
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        global_connect
        detailed_route -output_drc $drc_report -verbose 1
    }
}

# Count the router's violations
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco_repair: $violations routing violations"

# Fill the rows again, with fill cells only
filler_placement $fill_masters
puts "eco_repair: [decap_count] decap cells"
global_connect
check_placement
check_antennas -report_file $eco_dir/reports/6_2_repair_antenna.rpt

write_db $eco_dir/6_2_repair.odb
