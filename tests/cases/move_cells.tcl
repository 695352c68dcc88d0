# Moved cells for the ECO share check

set eco_db build/flow/eco/6_final.odb
if {[info exists ::env(ECO_DB)]} {
    set eco_db $::env(ECO_DB)
}
read_db $eco_db
set block [ord::get_db_block]

# Shift every twentieth standard cell one site east, 5% of them. Fixed cells
# (the spare cells are FIRM) can't be moved by odb, so they are left out.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set count 0
set fixed 0
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[$inst isFixed]} {
        incr fixed
        continue
    }
    if {[incr count] % 20 == 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $site}] $y
        incr moved
    }
}
puts "move_cells: $moved of $count movable cells moved one site east, $fixed fixed cells left in place"

set moved_db build/flow/tests/eco_moved.odb
if {[info exists ::env(MOVED_DB)]} {
    set moved_db $::env(MOVED_DB)
}
file mkdir [file dirname $moved_db]
write_db $moved_db
