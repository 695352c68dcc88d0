# Cassiabark-STR ECO cell share

set base_db build/flow/6_final.odb
if {[info exists ::env(BASE_DB)]} {
    set base_db $::env(BASE_DB)
}
set eco_db build/flow/eco/6_final.odb
if {[info exists ::env(ECO_DB)]} {
    set eco_db $::env(ECO_DB)
}
foreach file [list $base_db $eco_db] {
    if {![file exists $file]} {
        puts "eco_share: FAIL no file $file"
        exit 1
    }
}
set limit_pct 4.0

# List a database's cells by name and its fillers by master and place
# Filler names are renumbered whenever the rows are filled again, so only their master and place count.
proc read_cells {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set cells {}
    set fillers {}
    set diodes 0
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        set place [list [$master getName] [$inst getOrient] {*}[$inst getLocation]]
        if {[$master getType] eq "CORE_SPACER"} {
            dict set fillers $place 1
            continue
        }
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        }
        dict set cells [$inst getName] $place
    }
    odb::dbDatabase_destroy $db
    return [list $cells $fillers $diodes]
}
puts "eco_share: reading $base_db"
lassign [read_cells $base_db] base_cells base_fillers base_diodes
puts "eco_share: reading $eco_db"
lassign [read_cells $eco_db] eco_cells eco_fillers eco_diodes
puts [format "eco_share: base %d cells (%d antenna diodes) and %d fillers, ECO %d cells (%d antenna diodes) and %d fillers" \
    [dict size $base_cells] $base_diodes [dict size $base_fillers] [dict size $eco_cells] $eco_diodes [dict size $eco_fillers]]

# Compare cells by name, master and place
# A cell that is resized or removed counts as moved, once however many of these apply.
set added 0
set added_diodes 0
set moved 0
set resized 0
set changed 0
dict for {name place} $eco_cells {
    if {![dict exists $base_cells $name]} {
        incr added
        if {[string match *antenna* [lindex $place 0]]} {
            incr added_diodes
        }
        continue
    }
    set base_place [dict get $base_cells $name]
    set was_resized [expr {[lindex $place 0] ne [lindex $base_place 0]}]
    set was_moved [expr {[lrange $place 1 end] ne [lrange $base_place 1 end]}]
    incr resized $was_resized
    incr moved $was_moved
    if {$was_resized || $was_moved} {
        incr changed
    }
}
set removed 0
dict for {name place} $base_cells {
    if {![dict exists $eco_cells $name]} {
        incr removed
    }
}
set moved_total [expr {$changed + $removed}]
puts "eco_share: $added cells added ($added_diodes antenna diodes), $moved moved, $resized resized, $removed removed, so $moved_total counted as moved"

# Compare fillers by master and place
set fillers_added 0
dict for {place unused} $eco_fillers {
    if {![dict exists $base_fillers $place]} {
        incr fillers_added
    }
}
set fillers_removed 0
dict for {place unused} $base_fillers {
    if {![dict exists $eco_fillers $place]} {
        incr fillers_removed
    }
}
puts "eco_share: $fillers_added fillers placed anew, $fillers_removed removed"

# Hold cells added or moved under the limit, as a share of the base's cells and, fillers counted, of all its instances
set share [expr {100.0 * ($added + $moved_total) / [dict size $base_cells]}]
set share_with_fill [expr {100.0 * ($added + $moved_total + $fillers_added) / ([dict size $base_cells] + [dict size $base_fillers])}]
set summary [format "%d cells added or moved, %.3f%% of the base's %d cells (%.3f%% of its %d instances with %d fillers placed anew), limit %.1f%%" \
    [expr {$added + $moved_total}] $share [dict size $base_cells] $share_with_fill \
    [expr {[dict size $base_cells] + [dict size $base_fillers]}] $fillers_added $limit_pct]
if {$share >= $limit_pct || $share_with_fill >= $limit_pct} {
    puts "eco_share: FAIL $summary"
    exit 1
}
puts "eco_share: PASS, $summary"
