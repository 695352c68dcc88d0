# Cassiabark-STR decoupling capacitance and fill
# Decap goes into the rows before detailed routing, which routes around its Metal1; placed after routing it breaks
# Metal1 spacing (M1.b). Later stages remove fill cells only, and the decap that a new or resized cell needs.

set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Reserve, in sites
# Run R9 added 2,033 antenna diodes (sg13g2_antennanp, 3 sites) beside the gates that they protect, about 460
# cells in the repair rounds and the route fix (mostly sg13g2_buf_4, 8 sites), and the I/O ECO moved 23 port
# buffers beside their drivers. A diode goes on either side of its gate, and legalization puts a new buffer on the
# nearest free sites. So each free gap keeps 3 sites beside the cells at either end, and within the gap every run
# of 14 decap sites (two sg13g2_decap_8) is followed by 8 free sites, a sg13g2_buf_4's width.
set decap_gap_reserve 3
set decap_run 14
set decap_free_run 8

# Least decap, held by the spare check on each final database
# A logic tile is a 200 um tile with a quarter of its area in rows and 1,000 um2 of logic cells. On the
# globally routed database of the first run with spares, the least decap in such a tile was 2,273 um2 (a
# tile at 72% cell density) and the total 1,079,116 um2. The minima leave room for the decap that the
# repair rounds, the route fix and the ECO remove under new cells.
set decap_tile_um 200.0
set decap_row_tile_um2 10000.0
set decap_logic_tile_um2 1000.0
set decap_min_tile_um2 1500.0
set decap_min_total_um2 1000000.0

# Return whether an instance is decap
proc is_decap {inst} {
    return [expr {[[$inst getMaster] getName] in $::decap_masters}]
}

# Return whether an instance is fill
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_masters}]
}

# Remove the fill cells, and keep the decap
proc remove_fill {stage} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "$stage: $removed fill cells removed, [decap_count] decap cells kept"
}

# Place decap in the free sites of every row outside the ECO area, keeping the reserve free beside each cell
# eco_box is the ECO area in database units.
proc insert_decap {stage eco_box} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set large [$db findMaster [lindex $::decap_masters 0]]
    set small [$db findMaster [lindex $::decap_masters 1]]
    set large_sites [expr {[$large getWidth] / $site_width}]
    set small_sites [expr {[$small getWidth] / $site_width}]
    lassign $eco_box eco_x1 eco_y1 eco_x2 eco_y2

    # Cell extents by row
    set occupied {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set count(large) 0
    set count(small) 0
    set free_sites 0
    set reserve_sites 0
    set index 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set row_x1 [$box xMin]
        set row_x2 [$box xMax]
        # Keep the ECO area empty for the I/O ECO's buffers, with the row that its edge cuts
        if {[$box yMax] > $eco_y1 && $y < $eco_y2} {
            set row_x2 [expr {min($row_x2, $eco_x1)}]
        }
        if {$row_x2 <= $row_x1} continue
        set spans {}
        if {[dict exists $occupied $y]} {
            set spans [lsort -integer -index 0 [dict get $occupied $y]]
        }
        lappend spans [list $row_x2 $row_x2]
        set cursor $row_x1
        foreach span $spans {
            lassign $span x1 x2
            set gap_end [expr {min($x1, $row_x2)}]
            if {$gap_end > $cursor} {
                set sites [expr {($gap_end - $cursor) / $site_width}]
                incr free_sites $sites
                # Keep the reserve beside a cell at each end, not beside a row's end
                set lead [expr {$cursor > $row_x1 ? $::decap_gap_reserve : 0}]
                set trail [expr {$gap_end < $row_x2 ? $::decap_gap_reserve : 0}]
                set usable [expr {$sites - $lead - $trail}]
                set x [expr {$cursor + $lead * $site_width}]
                set placed 0
                set run 0
                while {$usable >= $small_sites} {
                    if {$run + $small_sites > $::decap_run} {
                        # Leave a free run after each decap run
                        if {$usable < $::decap_free_run + $small_sites} break
                        incr x [expr {$::decap_free_run * $site_width}]
                        incr usable -$::decap_free_run
                        set run 0
                        continue
                    }
                    set master [expr {$usable >= $large_sites && $run + $large_sites <= $::decap_run ? $large : $small}]
                    set inst [odb::dbInst_create $block $master DECAP_[incr index]]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x $y
                    $inst setPlacementStatus FIRM
                    set width [expr {[$master getWidth] / $site_width}]
                    incr x [$master getWidth]
                    incr usable -$width
                    incr placed $width
                    incr run $width
                    incr count([expr {$master eq $large ? "large" : "small"}])
                }
                incr reserve_sites [expr {$sites - $placed}]
            }
            set cursor [expr {max($cursor, $x2)}]
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set site_area [expr {$site_width * double([$site getHeight]) / $dbu / $dbu}]
    puts [format "%s: %d %s and %d %s placed in %d of %d free sites (%.0f um2); %d sites (%.0f um2) left free" $stage \
        $count(large) [$large getName] $count(small) [$small getName] [expr {$free_sites - $reserve_sites}] $free_sites \
        [expr {($free_sites - $reserve_sites) * $site_area}] $reserve_sites [expr {$reserve_sites * $site_area}]]
}

# Return each cell's master, orientation and place, by name, to find later which cells are new, moved or resized
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    }
    return $places
}

# Remove the decap under cells that are new or have moved or grown since a record of cell_places
proc clear_decap {stage places} {
    set block [ord::get_db_block]
    set core_y [[$block getCoreArea] yMin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set by_row {}
    set changed 0
    foreach inst [$block getInsts] {
        if {[is_decap $inst] || [is_fill $inst] || [[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set place [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
        if {[dict exists $places $name] && [dict get $places $name] eq $place} continue
        set box [$inst getBBox]
        # A cell not yet legalized may straddle two rows
        set first [expr {int(floor(([$box yMin] - $core_y) / double($row_height)))}]
        set last [expr {int(floor(([$box yMax] - 1 - $core_y) / double($row_height)))}]
        for {set row $first} {$row <= $last} {incr row} {
            dict lappend by_row $row [list [$box xMin] [$box xMax]]
        }
        incr changed
    }
    set removed 0
    if {$changed} {
        foreach inst [$block getInsts] {
            if {![is_decap $inst]} continue
            set box [$inst getBBox]
            set row [expr {([$box yMin] - $core_y) / $row_height}]
            if {![dict exists $by_row $row]} continue
            foreach other [dict get $by_row $row] {
                if {[$box xMin] < [lindex $other 1] && [lindex $other 0] < [$box xMax]} {
                    odb::dbInst_destroy $inst
                    incr removed
                    break
                }
            }
        }
    }
    puts "$stage: $changed new, moved or resized cells, $removed decap cells removed under them"
}

# Count the decap cells
proc decap_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_decap $inst]} {
            incr count
        }
    }
    return $count
}
