# Cassiabark-STR I/O ECO, symbol pin move

source flow/platform.tcl
source flow/routing.tcl
source flow/decap.tcl
source flow/decap_room.tcl
set_thread_count 6

# Read the base revision's final database, both corners, the ECO budgets and the base's extracted wires
# ECO_BASE and ECO_DIR point the stage at another database and output folder.
set base build/flow/6_final
if {[info exists ::env(ECO_BASE)]} {
    set base $::env(ECO_BASE)
}
set eco_dir build/flow/eco
if {[info exists ::env(ECO_DIR)]} {
    set eco_dir $::env(ECO_DIR)
}
file mkdir $eco_dir/reports
foreach file [list $base.odb ${base}_slow.spef ${base}_fast.spef] {
    if {![file exists $file]} {
        error "eco: $file is missing"
    }
}
read_db $base.odb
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
    read_spef -corner $corner ${base}_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Report the worst slack of the sample and symbol ports, setup at the slow corner and hold at the fast one
proc port_slack {direction ports delay corner} {
    set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        error "eco: no timed path $direction $ports"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}
proc report_ports {stage} {
    puts [format "eco: %s, sym_* setup %.3f ns, smp_* setup %.3f ns, smp_* hold %.3f ns, sym_* hold %.3f ns" $stage \
        [port_slack to sym_* max slow] [port_slack from smp_* max slow] [port_slack from smp_* min fast] [port_slack to sym_* min fast]]
}
report_ports "base at the ECO budgets"
puts [format "eco: base, worst setup %.3f ns, worst hold %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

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

# Route globally from the base's wires, so that the router follows every move below
remove_fill eco
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
reserve_routing_capacity
global_route -start_incremental

# Find the symbol pins in bus order, with their layer and size
set symbol_pins {}
foreach bterm [$block getBTerms] {
    if {[string match sym_* [$bterm getName]]} {
        lappend symbol_pins [$bterm getName]
    }
}
set symbol_pins [lsort -dictionary $symbol_pins]
set centres {}
foreach name $symbol_pins {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    set pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
}
set base_centre [expr {([tcl::mathfunc::min {*}$centres] + [tcl::mathfunc::max {*}$centres]) / 2.0}]

# Shift the row whole to the centre of the north third of the core, on the same tracks
set core [$block getCoreArea]
set north_centre [expr {[$core yMin] + 5.0 * [$core dy] / 6.0}]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
set track_pitch [expr {[lindex [$track_grid getGridY] 1] - [lindex [$track_grid getGridY] 0]}]
set shift [expr {round(($north_centre - $base_centre) / $track_pitch) * $track_pitch}]
set die_east [expr {double([[$block getDieArea] xMax]) / $dbu}]
foreach name $symbol_pins centre $centres {
    place_pin -pin_name $name -layer $layer -location [list $die_east [expr {double($centre + $shift) / $dbu}]] \
        -pin_size $pin_size -force_to_die_boundary -placed_status
}
puts [format "eco: %d symbol pins moved %.2f um north on %s, centred at y = %.2f um" [llength $symbol_pins] \
    [expr {double($shift) / $dbu}] $layer [expr {($base_centre + $shift) / double($dbu)}]]

# Move each symbol port buffer beside the cell that drives it
# The base puts a buffer at every output pin. Beside its driver, the buffer takes the long route to the moved
# pin over from the driver, which is often a small register, and repair can size it for that route.
set port_buffers {}
foreach name $symbol_pins {
    set net [[$block findBTerm $name] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 1 || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "eco: $name has no port buffer"
    }
    set buffer [$driver getInst]
    set source [[[$buffer findITerm A] getNet] getFirstOutput]
    if {$source eq "NULL"} {
        error "eco: the port buffer of $name has no driver"
    }
    $buffer setLocation {*}[[$source getInst] getLocation]
    lappend port_buffers $buffer
}
puts "eco: [llength $port_buffers] port buffers moved beside their drivers"

# Clear the decap under the moved buffers, and move those that overlap a cell to room among decap
clear_decap eco $places
make_room eco $places

# Legalize the moved buffers alone, so that routed neighbours keep their wires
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

# Count cells added, resized and moved
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        incr added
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
puts "eco: $added cells added, $resized resized, $moved moved"

# Remove the wires of every net whose pins changed or moved, so that the router routes them again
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
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $symbol_pins} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

# Count the nets left without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
puts "eco: wires of $rerouted changed nets removed, $unrouted nets to route"

# Route the changed nets, and repair antennas on them
global_route -end_incremental
set drc_report $eco_dir/reports/6_1_pins_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    puts "eco: antenna repair, round $round"
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
}

# Count the router's violations
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "eco: $violations routing violations"

# Fill the rows again, with fill cells only
filler_placement $fill_masters
puts "eco: [decap_count] decap cells"
global_connect
check_placement
check_antennas -report_file $eco_dir/reports/6_1_pins_antenna.rpt

write_db $eco_dir/6_1_pins.odb
