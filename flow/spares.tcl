# Cassiabark-STR spare cells
# Clusters of spare gates and flops on a regular grid over every region that holds logic, for a later
# metal-only functional ECO. They come after global placement and scan stitching and before legalization,
# repair and the clock tree, which work around them.

source flow/platform.tcl
source flow/outline.tcl
source flow/spare_plan.tcl
set build_dir build/flow
set_thread_count 8
file mkdir $build_dir/reports
read_db $build_dir/4_2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hang spare flops on the core clock as sinks, so that the tree builds to them
# dont_touch would stop the tree builder (ODB-0370) on a spare flop, so the tree stage sets it on them.
set clock_net [[$block findBTerm clk] getNet]

set plan [spare_plan]
set report [open $build_dir/reports/spare_cells.txt w]
puts $report "# cell master x_um y_um cluster region pins"
set spare_count 0
set tie_count 0
set all_spares {}
foreach {cluster x y region} $plan {
    # Lay the cells of each cluster row from the origin, abutted, with the row's orientation
    set cursor(0) $x
    set cursor(1) $x
    set insts {}
    foreach cell [spare_cells $cluster] {
        lassign $cell name kind master_name row
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master $name]
        set row_y [expr {$y + $row * round($row_height * $dbu)}]
        set orient ""
        foreach db_row [$block getRows] {
            if {[[$db_row getBBox] yMin] == $row_y && [[$db_row getBBox] xMin] <= $cursor($row) && [[$db_row getBBox] xMax] > $cursor($row)} {
                set orient [$db_row getOrient]
                break
            }
        }
        if {$orient eq ""} {
            error "spares: no row under $name"
        }
        $inst setOrient $orient
        $inst setLocation $cursor($row) $row_y
        $inst setPlacementStatus FIRM
        set cursor($row) [expr {$cursor($row) + [$master getWidth]}]
        lappend insts [list $inst $kind $row]
    }

    # Tie each row's inputs, flop resets high and all else low, at most the fanout limit on a tie
    foreach row {0 1} {
        set pins(high) {}
        set pins(low) {}
        foreach entry $insts {
            lassign $entry inst kind inst_row
            if {$inst_row != $row || $kind in {tiehi tielo}} continue
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                set pin [$mterm getName]
                if {$kind eq "dff" && $pin eq "CLK"} {
                    $iterm connect $clock_net
                    continue
                }
                if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                if {$kind eq "dff" && $pin in $spare_flop_high} {
                    lappend pins(high) $iterm
                } else {
                    lappend pins(low) $iterm
                }
            }
        }
        foreach {level tie_kind} {high tiehi low tielo} {
            set ties [lmap entry $insts {
                lassign $entry inst kind inst_row
                if {$inst_row != $row || $kind ne $tie_kind} continue
                set inst
            }]
            set needed [expr {([llength $pins($level)] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
            if {[llength $ties] != $needed} {
                error "spares: cluster $cluster row $row has [llength $ties] $tie_kind cells for [llength $pins($level)] pins"
            }
            set index 0
            foreach tie $ties {
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set output $iterm
                    }
                }
                set net [odb::dbNet_create $block "[$tie getName]_net"]
                $output connect $net
                foreach iterm [lrange $pins($level) $index [expr {$index + $spare_tie_fanout - 1}]] {
                    $iterm connect $net
                }
                incr index $spare_tie_fanout
                $net setDoNotTouch 1
                incr tie_count
            }
        }
    }

    # List the cells
    foreach entry $insts {
        lassign $entry inst kind inst_row
        lappend all_spares $inst $kind
        if {$kind ni {tiehi tielo}} {
            incr spare_count
        }
        set ties {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            lappend ties "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]"
        }
        lassign [$inst getLocation] ix iy
        puts $report [format "%s %s %.2f %.2f %s %s %s" [$inst getName] [[$inst getMaster] getName] \
            [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] $cluster $region [join $ties ,]]
    }
    puts [format "spares: cluster %s in %-8s at (%.2f, %.2f) um" $cluster $region [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

# Connect the supplies, then hold every cell but the flops
# global_connect passes over held cells (ODB-0383), so it must come first.
global_connect
foreach {inst kind} $all_spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "spares: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
    }
    if {$kind ne "dff"} {
        $inst setDoNotTouch 1
    }
}

# Count the logic cells, and measure how far the farthest lies from a cluster
set logic 0
set farthest 0.0
set farthest_name ""
set half_width [expr {max([spare_row_width 0], [spare_row_width 1]) / 2.0 / $dbu}]
set centres [lmap {cluster x y region} $plan {list [expr {$x / double($dbu) + $half_width}] [expr {$y / double($dbu) + $row_height}]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
    incr logic
    lassign [$inst getLocation] ix iy
    set px [expr {$ix / double($dbu)}]
    set py [expr {$iy / double($dbu)}]
    set nearest inf
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {hypot($px - $cx, $py - $cy)}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
puts [format "spares: %d clusters, %d spare cells and %d tie cells, %.2f%% of %d logic cells" \
    [expr {[llength $plan] / 4}] $spare_count $tie_count [expr {100.0 * $spare_count / $logic}] $logic]
puts [format "spares: farthest logic cell %s, %.0f um from a cluster" $farthest_name $farthest]

write_db $build_dir/4_3_spares.odb
