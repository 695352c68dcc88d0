# Cassiabark-STR spare cell plan, shared by the spare stage, the spare check and the views
# Needs flow/outline.tcl and a database with its rows, SRAMs and the ECO area's blockage.

# One cluster's cells: kind, master, count, and the row of the cluster that holds them
# A metal-only fix in the register file is mostly a wrong reset value, a missing write enable or a decode term:
# a flop with reset, a MUX2 to hold or load it, and NAND, NOR, AOI21 and OAI21 for the decode. The lock
# detector's likely fixes are a threshold compare or a sticky flag: XOR2 for a bit compare, the same gates,
# and a flop. The loop's are a sign or a gain select: XOR2 or an inverter on a sign, MUX2 on a shift. The
# strong buffer drives a new long or wide net, and the inverters mend a polarity. Two flops, so that a fix
# can add a register and a pipeline stage, or two bits of a field.
set spare_mix {
    dff   sg13g2_sdfrbpq_1 2 0
    nand2 sg13g2_nand2_1   2 1
    nor2  sg13g2_nor2_1    2 1
    inv   sg13g2_inv_1     2 1
    mux2  sg13g2_mux2_1    1 1
    xor2  sg13g2_xor2_1    1 1
    aoi21 sg13g2_a21oi_1   1 1
    oai21 sg13g2_o21ai_1   1 1
    buf   sg13g2_buf_8     1 1
}

# Flop pins tied to one or zero: reset inactive, data, scan data and scan enable low
set spare_flop_high {RESET_B}
set spare_flop_low {D SCD SCE}

# A tie cell drives at most the kit's fanout limit
set spare_tie_fanout 8

# Cluster pitch: no logic cell more than about 150 um from a cluster
# Each logic region is cut into equal cells no wider or taller than the pitch, with a cluster at each centre,
# so a point of a region lies at most half a cell's diagonal from one, 145 um at this pitch.
set spare_pitch 210.0
set spare_reach_um 150.0

# The regions that hold logic, in microns from the core origin: the floorplan's guides, the column beside the
# score SRAM, and the whole south channel, where the reset and clock synchronizers sit at the clock pins
proc spare_regions {} {
    global strip_west strip_east macro_keepout_x macro_keepout_y core_width core_height channel_box \
        corridor_bottom corridor_top score_sram_x score_sram_y sram_height strip_y
    set regions {}
    lappend regions west [list 0 0 [expr {$strip_west - $macro_keepout_x}] $core_height]
    foreach {name channel} {bank0 CA bank1 CB} {
        lassign $channel_box($channel) bottom top
        lappend regions $name [list $strip_west [expr {$bottom + $macro_keepout_y}] $strip_east [expr {$top - $macro_keepout_y}]]
    }
    lappend regions corridor [list $strip_west [expr {$corridor_bottom + $macro_keepout_y}] $core_width [expr {$corridor_top - $macro_keepout_y}]]
    lappend regions control [list [expr {$strip_east + $macro_keepout_x}] [expr {$score_sram_y + $sram_height + $macro_keepout_y}] \
        $core_width [expr {$corridor_bottom - $macro_keepout_y}]]
    lappend regions east [list [expr {$strip_east + $macro_keepout_x}] [expr {$score_sram_y + $macro_keepout_y}] \
        [expr {$score_sram_x - $macro_keepout_x}] [expr {$score_sram_y + $sram_height - $macro_keepout_y}]]
    lappend regions south [list $strip_west 0 $core_width [expr {$strip_y(B2) - $macro_keepout_y}]]
    return $regions
}

# Return the width of a cluster row in database units
proc spare_row_width {row} {
    set width 0
    foreach {kind master count cluster_row} $::spare_mix {
        if {$cluster_row == $row} {
            incr width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
        }
    }
    foreach {master count} [spare_ties $row] {
        incr width [expr {$count * [[[ord::get_db] findMaster $master] getWidth]}]
    }
    return $width
}

# Return the tie cells of a cluster row, master and count: the flops' ties on row 0, the gates' on row 1
proc spare_ties {row} {
    set high 0
    set low 0
    foreach {kind master count cluster_row} $::spare_mix {
        if {$cluster_row != $row} continue
        if {$kind eq "dff"} {
            incr high [expr {$count * [llength $::spare_flop_high]}]
            incr low [expr {$count * [llength $::spare_flop_low]}]
        } else {
            set inputs 0
            foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    incr inputs
                }
            }
            incr low [expr {$count * $inputs}]
        }
    }
    set ties {}
    if {$high} {
        lappend ties sg13g2_tiehi [expr {($high + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    }
    if {$low} {
        lappend ties sg13g2_tielo [expr {($low + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    }
    return $ties
}

# Test whether a box in database units lies wholly in rows and clear of SRAMs, their keep-outs and blockages
proc spare_box_free {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    if {![info exists ::spare_macro_boxes]} {
        set dbu [$block getDbUnitsPerMicron]
        set halo_x [expr {round($::macro_keepout_x * $dbu)}]
        set halo_y [expr {round($::macro_keepout_y * $dbu)}]
        set ::spare_macro_boxes {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend ::spare_macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        }
    }
    foreach box $::spare_macro_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
            return 0
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x1 < [$box xMax] && [$box xMin] < $x2 && $y1 < [$box yMax] && [$box yMin] < $y2} {
            return 0
        }
    }
    # Each row height of the box must lie in one row that spans it
    set rows_found 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && [$box xMin] <= $x1 && [$box xMax] >= $x2} {
            incr rows_found
        }
    }
    return [expr {$rows_found == 2}]
}

# Return the plan: cluster name, the row origin of its lower row in database units, and the region
# Each region is cut into equal cells no larger than the pitch. A cluster sits at the cell's centre, snapped to
# the site and row grid; where that is blocked, the nearest free place in the cell by rows, then sites, is taken.
proc spare_plan {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [expr {round($::site_width * $dbu)}]
    set row_height [expr {round($::row_height * $dbu)}]
    set width [expr {max([spare_row_width 0], [spare_row_width 1])}]
    set plan {}
    set index 0
    foreach {region box} [spare_regions] {
        lassign $box x1 y1 x2 y2
        set nx [expr {int(ceil(($x2 - $x1) / $::spare_pitch - 1e-9))}]
        set ny [expr {int(ceil(($y2 - $y1) / $::spare_pitch - 1e-9))}]
        set cell_w [expr {($x2 - $x1) / $nx}]
        set cell_h [expr {($y2 - $y1) / $ny}]
        for {set j 0} {$j < $ny} {incr j} {
            for {set i 0} {$i < $nx} {incr i} {
                set cx [expr {$x1 + ($i + 0.5) * $cell_w}]
                set cy [expr {$y1 + ($j + 0.5) * $cell_h}]
                # Candidate origins in database units, nearest first
                set x0 [expr {[$core xMin] + round(($cx * $dbu - $width / 2.0) / $site) * $site}]
                set y0 [expr {[$core yMin] + round(($cy * $dbu - $row_height) / $row_height) * $row_height}]
                set found ""
                set reach_rows [expr {int($cell_h / 2 / $::row_height)}]
                set reach_sites [expr {int($cell_w / 2 / $::site_width)}]
                for {set step 0} {$step <= $reach_rows && $found eq ""} {incr step} {
                    foreach dy [lsort -unique -integer [list $step [expr {-$step}]]] {
                        set y [expr {$y0 + $dy * $row_height}]
                        foreach dx {0 -40 40 -80 80 -160 160 -240 240} {
                            if {abs($dx) > $reach_sites} continue
                            set x [expr {$x0 + $dx * $site}]
                            if {[spare_box_free $x $y [expr {$x + $width}] [expr {$y + 2 * $row_height}]]} {
                                set found [list $x $y]
                                break
                            }
                        }
                        if {$found ne ""} break
                    }
                }
                if {$found eq ""} {
                    error "spare_plan: no place for a cluster in region $region near ([format %.0f $cx], [format %.0f $cy]) um"
                }
                lappend plan [format "%02d" $index] {*}$found $region
                incr index
            }
        }
    }
    return $plan
}

# Return the cells of one cluster in the order they stand, as {name kind master row}
proc spare_cells {cluster} {
    set cells {}
    array set tie_count {tiehi 0 tielo 0}
    foreach row {0 1} {
        foreach {kind master count cluster_row} $::spare_mix {
            if {$cluster_row != $row} continue
            for {set n 0} {$n < $count} {incr n} {
                lappend cells [list spare_${cluster}_${kind}_$n $kind $master $row]
            }
        }
        foreach {master count} [spare_ties $row] {
            set kind [expr {$master eq "sg13g2_tiehi" ? "tiehi" : "tielo"}]
            for {set n 0} {$n < $count} {incr n} {
                lappend cells [list spare_${cluster}_${kind}_$tie_count($kind) $kind $master $row]
                incr tie_count($kind)
            }
        }
    }
    return $cells
}
