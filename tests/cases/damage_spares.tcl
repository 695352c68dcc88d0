# Damaged spares and decap for the spare check

source flow/platform.tcl
source flow/outline.tcl
source flow/spare_plan.tcl
source flow/decap.tcl
set database build/flow/6_final.odb
if {[info exists ::env(SPARE_DB)]} {
    set database $::env(SPARE_DB)
}
puts "damage_spares: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the middle cluster of the plan with its tie nets
# Cells and nets lose dont_touch first, as odb refuses to disconnect a held net (ODB-0372).
set plan [spare_plan]
set middle [expr {[llength $plan] / 4 / 2}]
lassign [lrange $plan [expr {4 * $middle}] [expr {4 * $middle + 3}]] cluster x y region
set insts {}
set tie_nets {}
foreach cell [spare_cells $cluster] {
    set inst [$block findInst [lindex $cell 0]]
    if {$inst eq "NULL"} continue
    lappend insts $inst
    foreach iterm [$inst getITerms] {
        if {[lindex $cell 1] in {tiehi tielo} && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend tie_nets [$iterm getNet]
            [$iterm getNet] setDoNotTouch 0
        }
    }
    $inst setDoNotTouch 0
}
foreach inst $insts {
    odb::dbInst_destroy $inst
}
set removed [llength $insts]
foreach net $tie_nets {
    odb::dbNet_destroy $net
}
if {$removed == 0} {
    error "damage_spares: cluster $cluster has no cells to remove"
}
puts [format "damage_spares: cluster %s in %s at (%.2f, %.2f) um, the middle of %d, removed with %d cells and %d tie nets" \
    $cluster $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {[llength $plan] / 4}] $removed [llength $tie_nets]]

# Return the tile holding a cell's centre, as column and row from the core origin
proc tile_of {inst} {
    set box [$inst getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set tile [expr {round($::decap_tile_um * $::dbu)}]
    return "[expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}] [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]"
}

# Find the tile holding most logic
# Logic is every standard cell but fill, decap, antenna diodes and spares, as the check counts it.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_ANTENNACELL" ||
        [$master getName] in $fill_masters || [$master getName] in $decap_masters || [string match spare_* [$inst getName]]} continue
    set key [tile_of $inst]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set logic_area($key) [expr {[info exists logic_area($key)] ? $logic_area($key) + $area : $area}]
}
set busiest [lindex [lsort -stride 2 -index 1 -real -decreasing [array get logic_area]] 0]

# Remove its decap
set removed 0
foreach inst [$block getInsts] {
    if {[is_decap $inst] && [tile_of $inst] eq $busiest} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "damage_spares: tile $busiest has no decap to remove"
}
lassign $busiest i j
puts [format "damage_spares: tile at (%.0f, %.0f) um holds most logic, %.0f um2, and lost its %d decap cells" \
    [expr {$i * $decap_tile_um}] [expr {$j * $decap_tile_um}] $logic_area($busiest) $removed]

set damaged_db build/flow/tests/spares_damaged.odb
if {[info exists ::env(DAMAGED_DB)]} {
    set damaged_db $::env(DAMAGED_DB)
}
file mkdir [file dirname $damaged_db]
write_db $damaged_db
