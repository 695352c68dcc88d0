# Cassiabark-STR room for new and resized cells

# Move each new, moved or resized cell that overlaps another cell to the nearest place in the rows whose only
# occupants are decap, and remove that decap
# The decap is fixed, so legalization alone finds no room for a cell wider than the reserve's free runs: on the
# first repair round of run R10 it failed on eleven upsized flops (DPL-0036). places is a record of cell_places
# taken before the stage's edits. Cells search up to 20 rows either way, nearest first by distance.
proc make_room {stage places} {
    set block [ord::get_db_block]
    set core_x [[$block getCoreArea] xMin]
    set core_y [[$block getCoreArea] yMin]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    # Index rows, fixed cells and decap by row
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [expr {([$box yMin] - $core_y) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
    }
    set hard {}
    set decap {}
    set changed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_fill $inst]} continue
        set box [$inst getBBox]
        set row [expr {([$box yMin] - $core_y) / $row_height}]
        if {[is_decap $inst]} {
            dict lappend decap $row [list [$box xMin] [$box xMax] $inst]
            continue
        }
        set name [$inst getName]
        set place [list [$master getName] [$inst getOrient] {*}[$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED" && (![dict exists $places $name] || [dict get $places $name] ne $place)} {
            lappend changed $name
            continue
        }
        dict lappend hard $row [list [$box xMin] [$box xMax]]
    }
    dict for {row intervals} $hard {
        dict set hard $row [lsort -integer -index 0 $intervals]
    }

    # Place each changed cell, in name order so that runs repeat
    set moved 0
    set removed 0
    set farthest 0.0
    foreach name [lsort -dictionary $changed] {
        set inst [$block findInst $name]
        set width [[$inst getMaster] getWidth]
        lassign [$inst getLocation] want_x want_y
        set home [expr {int(round(($want_y - $core_y) / double($row_height)))}]
        set best ""
        set best_cost inf
        for {set step 0} {$step <= 20} {incr step} {
            if {$step * $row_height > $best_cost} break
            foreach row [lsort -unique -integer [list [expr {$home - $step}] [expr {$home + $step}]]] {
                if {![dict exists $spans $row]} continue
                set intervals [expr {[dict exists $hard $row] ? [dict get $hard $row] : {}}]
                foreach span [dict get $spans $row] {
                    lassign $span row_x1 row_x2 orient
                    # Walk the gaps between fixed cells in this span
                    set gap_start $row_x1
                    foreach interval [concat $intervals [list [list $row_x2 $row_x2]]] {
                        lassign $interval x1 x2
                        if {$x2 <= $row_x1} continue
                        set gap_end [expr {min($x1, $row_x2)}]
                        if {$gap_end - $gap_start >= $width} {
                            set x [expr {max($gap_start, min($want_x, $gap_end - $width))}]
                            set x [expr {$row_x1 + (($x - $row_x1 + $site_width - 1) / $site_width) * $site_width}]
                            if {$x + $width > $gap_end} {
                                set x [expr {$row_x1 + (($gap_end - $width - $row_x1) / $site_width) * $site_width}]
                            }
                            if {$x >= $gap_start} {
                                set cost [expr {abs($x - $want_x) + abs($row - $home) * $row_height + abs($core_y + $home * $row_height - $want_y)}]
                                if {$cost < $best_cost} {
                                    set best_cost $cost
                                    set best [list $x [expr {$core_y + $row * $row_height}] $orient $row]
                                }
                            }
                        }
                        set gap_start [expr {max($gap_start, $x2)}]
                        if {$gap_start >= $row_x2} break
                    }
                }
            }
        }
        if {$best eq ""} {
            error "$stage: no room within 20 rows for $name"
        }
        lassign $best x y orient row
        if {[list $x $y] ne [list $want_x $want_y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
            incr moved
            set farthest [expr {max($farthest, hypot($x - $want_x, $y - $want_y) / double([$block getDbUnitsPerMicron]))}]
        }
        dict lappend hard $row [list $x [expr {$x + $width}]]
        dict set hard $row [lsort -integer -index 0 [dict get $hard $row]]

        # Remove the decap under the cell's new place
        if {[dict exists $decap $row]} {
            set kept {}
            foreach entry [dict get $decap $row] {
                lassign $entry x1 x2 decap_inst
                if {$x1 < $x + $width && $x < $x2} {
                    odb::dbInst_destroy $decap_inst
                    incr removed
                } else {
                    lappend kept $entry
                }
            }
            dict set decap $row $kept
        }
    }
    puts [format "%s: %d new, moved or resized cells placed, %d of them moved up to %.1f um, %d decap cells removed for them" \
        $stage [llength $changed] $moved $farthest $removed]
}
