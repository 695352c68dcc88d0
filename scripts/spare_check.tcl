# Cassiabark-STR spare cell and decap check

source flow/platform.tcl
source flow/outline.tcl
source flow/spare_plan.tcl
source flow/decap.tcl
set failures 0

# Record a failed rule and go on, printing ten of each kind
proc fail {kind message} {
    incr ::failures
    if {[incr ::failures_of($kind)] <= 10} {
        puts "spare_check: FAIL $message"
    }
}

# Print the verdict, and leave with an error on any failure
proc finish {} {
    foreach kind [lsort [array names ::failures_of]] {
        if {$::failures_of($kind) > 10} {
            puts "spare_check: FAIL [expr {$::failures_of($kind) - 10}] more $kind failures"
        }
    }
    if {$::failures} {
        puts "spare_check: FAIL ($::failures failures)"
        exit 1
    }
    puts "spare_check: PASS"
}

# Check the settings
foreach name {spare_mix spare_flop_high spare_flop_low spare_tie_fanout spare_reach_um decap_masters fill_masters
        decap_tile_um decap_row_tile_um2 decap_logic_tile_um2 decap_min_tile_um2 decap_min_total_um2} {
    if {![info exists $name] || [llength [set $name]] == 0} {
        fail setup "$name is not set"
    }
}
if {$failures} {
    finish
}

# Read the database
set database build/flow/6_final.odb
if {[info exists ::env(SPARE_DB)]} {
    set database $::env(SPARE_DB)
}
if {![file exists $database]} {
    fail setup "no database $database"
    finish
}
puts "spare_check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Recompute the plan
if {[catch {spare_plan} plan]} {
    fail setup "the plan cannot be made: $plan"
    finish
}
if {[llength $plan] == 0} {
    fail setup "no cluster planned"
    finish
}
puts "spare_check: [expr {[llength $plan] / 4}] clusters planned"

# Index the rows by height
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Describe what drives a net
proc driver_name {net} {
    if {$net eq "NULL"} {
        return "nothing"
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return "port [$bterm getName]"
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return "nothing"
    }
    return [[$driver getInst] getName]
}

# Follow a clock net back through buffers, inverters and clock gates to its port, counting the cells passed
# Where the trace stops on any other cell, that cell is returned in place of the port.
proc clock_source {net} {
    set cells 0
    while {$net ne "NULL" && $cells < 100} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $cells]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [$inst getName] $cells]
        }
        incr cells
    }
    return [list "" $cells]
}

# Check each cluster's cells, places, orientation and hold
set row_height_dbu [expr {round($row_height * $dbu)}]
set planned {}
set clusters_whole 0
set present {}
set spares {}
set ties {}
foreach {cluster x y region} $plan {
    set cursor(0) $x
    set cursor(1) $x
    set missing {}
    set cells [spare_cells $cluster]
    foreach cell $cells {
        lassign $cell name kind master_name row
        dict set planned $name $cluster
        set master [[ord::get_db] findMaster $master_name]
        set place_x $cursor($row)
        set place_y [expr {$y + $row * $row_height_dbu}]
        set cursor($row) [expr {$cursor($row) + [$master getWidth]}]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend missing $name
            continue
        }
        if {$kind in {tiehi tielo}} {
            lappend ties [list $inst $cluster $kind]
        } else {
            lappend spares [list $inst $cluster $kind]
        }
        if {[[$inst getMaster] getName] ne $master_name} {
            fail cluster "$name is [[$inst getMaster] getName], planned $master_name"
        }
        lassign [$inst getLocation] inst_x inst_y
        if {$inst_x != $place_x || $inst_y != $place_y} {
            fail cluster [format "%s stands at (%.2f, %.2f) um, planned (%.2f, %.2f) um" $name \
                [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] \
                [expr {$place_x / double($dbu)}] [expr {$place_y / double($dbu)}]]
        }
        set orient ""
        if {[dict exists $rows $place_y]} {
            foreach span [dict get $rows $place_y] {
                lassign $span x1 x2 row_orient
                if {$x1 <= $place_x && $place_x < $x2} {
                    set orient $row_orient
                }
            }
        }
        if {$orient eq ""} {
            fail cluster "no row lies under the planned place of $name"
        } elseif {[$inst getOrient] ne $orient} {
            fail cluster "$name is [$inst getOrient], its row is $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail cluster "$name is [$inst getPlacementStatus], not FIRM or LOCKED"
        }
        if {![$inst isDoNotTouch]} {
            fail hold "$name is not dont_touch"
        }
    }
    if {[llength $missing] == [llength $cells]} {
        fail missing "cluster $cluster in $region is missing, none of its [llength $cells] cells is there"
    } else {
        lappend present $cluster $x $y $region
        foreach name $missing {
            fail missing "cluster $cluster lacks $name"
        }
    }
    if {[llength $missing] == 0} {
        incr clusters_whole
    }
}
puts "spare_check: $clusters_whole of [expr {[llength $plan] / 4}] clusters whole, [llength $spares] spare cells and [llength $ties] tie cells found"

# Check every spare input is tied, and every flop clocked from the core tree
set sinks 0
set deepest 0
foreach entry $spares {
    lassign $entry inst cluster kind
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        set pin "[$inst getName]/[$mterm getName]"
        set net [$iterm getNet]
        if {$kind eq "dff" && [$mterm getName] eq "CLK"} {
            lassign [clock_source $net] source cells
            if {$net eq "NULL"} {
                fail clock "$pin is open"
            } elseif {$source ne "clk"} {
                fail clock "$pin comes from [expr {$source eq "" ? "no port" : $source}], not the port clk"
            } elseif {$cells == 0} {
                fail clock "$pin hangs on the port net of clk, not on the clock tree"
            } else {
                incr sinks
                set deepest [expr {max($deepest, $cells)}]
            }
            continue
        }
        set tie [expr {$kind eq "dff" && [$mterm getName] in $spare_flop_high ? "tiehi" : "tielo"}]
        set driver [driver_name $net]
        if {![string match spare_${cluster}_${tie}_* $driver]} {
            fail tie "$pin is driven by $driver, not a $tie of cluster $cluster"
        }
    }
}
puts "spare_check: $sinks spare flops are sinks of the core clock tree, at most $deepest cells below the port clk"

# Check each tie net's hold and loads
set tie_loads 0
foreach entry $ties {
    lassign $entry inst cluster kind
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        if {![$net isDoNotTouch]} {
            fail tie "tie net [$net getName] is not dont_touch"
        }
        set loads 0
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            incr loads
            if {![string match spare_${cluster}_* [[$load getInst] getName]]} {
                fail tie "tie net [$net getName] drives [[$load getInst] getName], outside cluster $cluster"
            }
        }
        foreach bterm [$net getBTerms] {
            fail tie "tie net [$net getName] reaches port [$bterm getName]"
        }
        if {$loads > $spare_tie_fanout} {
            fail tie "tie net [$net getName] has $loads loads, over $spare_tie_fanout"
        }
        incr tie_loads $loads
    }
}
puts "spare_check: [llength $ties] tie cells hold $tie_loads spare inputs"

# Check spare outputs are left open
set open_outputs 0
foreach entry $spares {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            fail output "[$inst getName]/[[$iterm getMTerm] getName] drives net [$net getName]"
        } else {
            incr open_outputs
        }
    }
}
puts "spare_check: $open_outputs spare outputs open"

# Check no spare sits in a scan chain
set unchained 0
foreach entry $spares {
    lassign $entry inst cluster kind
    if {$kind ne "dff"} continue
    set tied 1
    foreach pin {SCD SCE D} {
        set driver [driver_name [[$inst findITerm $pin] getNet]]
        if {![string match spare_${cluster}_tielo_* $driver]} {
            fail scan "[$inst getName]/$pin is driven by $driver, not a tielo of cluster $cluster"
            set tied 0
        }
    }
    incr unchained $tied
}
foreach entry [concat $spares $ties] {
    set inst [lindex $entry 0]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![string match spare_* [[$load getInst] getName]]} {
                fail scan "[$inst getName] drives [$load getName /], which is not a spare"
            }
        }
        foreach bterm [$net getBTerms] {
            fail scan "[$inst getName] drives port [$bterm getName]"
        }
    }
}
puts "spare_check: $unchained spare flops with SCD, SCE and D tied low"

# Bucket the centres of the clusters found
set half_width [expr {max([spare_row_width 0], [spare_row_width 1]) / 2}]
set bucket [expr {round(2 * $spare_reach_um * $dbu)}]
set centres {}
foreach {cluster x y region} $present {
    set centre_x [expr {$x + $half_width}]
    set centre_y [expr {$y + $row_height_dbu}]
    lappend centres [list $centre_x $centre_y]
    lappend near([expr {$centre_x / $bucket}],[expr {$centre_y / $bucket}]) [list $centre_x $centre_y]
}

# Sort the cells into logic, decap and tiles
# Places print in microns from the core origin, as in flow/outline.tcl.
set tile [expr {round($decap_tile_um * $dbu)}]
set core_x [$core xMin]
set core_y [$core yMin]
set logic 0
set decap_cells 0
set decap_total 0.0
set farthest -1
set farthest_name ""
set beyond {}
set reach [expr {$spare_reach_um * $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        if {![dict exists $planned $name]} {
            fail missing "$name belongs to no planned cluster"
        }
        continue
    }
    if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_ANTENNACELL" || [$master getName] in $fill_masters} continue
    set box [$inst getBBox]
    set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key "[expr {($cell_x - $core_x) / $tile}] [expr {($cell_y - $core_y) / $tile}]"
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master getName] in $decap_masters} {
        incr decap_cells
        set decap_total [expr {$decap_total + $area}]
        set decap_area($key) [expr {[info exists decap_area($key)] ? $decap_area($key) + $area : $area}]
        continue
    }
    incr logic
    set logic_area($key) [expr {[info exists logic_area($key)] ? $logic_area($key) + $area : $area}]

    # Find the nearest cluster centre, among all of them when none lies in the buckets around
    # A centre outside the 5 by 5 buckets around a cell lies more than two buckets away, so a nearer one found inside is the nearest.
    set i [expr {$cell_x / $bucket}]
    set j [expr {$cell_y / $bucket}]
    set nearest inf
    for {set di -2} {$di <= 2} {incr di} {
        for {set dj -2} {$dj <= 2} {incr dj} {
            if {![info exists near([expr {$i + $di}],[expr {$j + $dj}])]} continue
            foreach centre $near([expr {$i + $di}],[expr {$j + $dj}]) {
                lassign $centre centre_x centre_y
                set nearest [expr {min($nearest, hypot($cell_x - $centre_x, $cell_y - $centre_y))}]
            }
        }
    }
    if {$nearest > 2 * $bucket && [llength $centres]} {
        foreach centre $centres {
            lassign $centre centre_x centre_y
            set nearest [expr {min($nearest, hypot($cell_x - $centre_x, $cell_y - $centre_y))}]
        }
    }
    if {$nearest > $reach} {
        lappend beyond [list $name [expr {($cell_x - $core_x) / double($dbu)}] [expr {($cell_y - $core_y) / double($dbu)}] [expr {$nearest / $dbu}]]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name $name
        set farthest_place [list [expr {($cell_x - $core_x) / double($dbu)}] [expr {($cell_y - $core_y) / double($dbu)}]]
    }
}

# Report the reach, farthest first
foreach cell [lsort -real -decreasing -index 3 $beyond] {
    fail reach [format "%s at (%.1f, %.1f) um is %.1f um from the nearest cluster, over %s um" {*}$cell $spare_reach_um]
}
if {$logic == 0} {
    fail setup "no logic cells found"
} else {
    puts [format "spare_check: farthest logic cell %s at (%.1f, %.1f) um, %.1f um from a cluster centre, reach %s um; %d cells beyond" \
        $farthest_name {*}$farthest_place [expr {$farthest / $dbu}] $spare_reach_um [llength $beyond]]
}

# Measure the row area in each tile
set columns [expr {([$core dx] + $tile - 1) / $tile}]
set tile_rows [expr {([$core dy] + $tile - 1) / $tile}]
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set j [expr {([$box yMin] - $core_y) / $tile}]} {$j * $tile < [$box yMax] - $core_y} {incr j} {
        set height [expr {min([$box yMax] - $core_y, ($j + 1) * $tile) - max([$box yMin] - $core_y, $j * $tile)}]
        for {set i [expr {([$box xMin] - $core_x) / $tile}]} {$i * $tile < [$box xMax] - $core_x} {incr i} {
            set width [expr {min([$box xMax] - $core_x, ($i + 1) * $tile) - max([$box xMin] - $core_x, $i * $tile)}]
            set area [expr {$width * double($height) / $dbu / $dbu}]
            set key "$i $j"
            set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) + $area : $area}]
        }
    }
}

# Check decap in each logic tile and in total
# A tile counts as logic only with enough row area as well, as a tile holding the thin edge of a channel has no
# room for decap beside its cells.
set logic_tiles 0
set least inf
set least_key ""
set logic_tile_decap 0.0
set short_tiles {}
set report ""
if {[info exists ::env(SPARE_REPORT)]} {
    set report [open $::env(SPARE_REPORT) w]
    puts $report "# x_um y_um row_um2 logic_um2 decap_um2, tiles of $decap_tile_um um from the core origin"
}
for {set j 0} {$j < $tile_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set key "$i $j"
        set logic_here [expr {[info exists logic_area($key)] ? $logic_area($key) : 0.0}]
        set decap_here [expr {[info exists decap_area($key)] ? $decap_area($key) : 0.0}]
        set row_here [expr {[info exists row_area($key)] ? $row_area($key) : 0.0}]
        if {$report ne ""} {
            puts $report [format "%.0f %.0f %.1f %.1f %.1f" [expr {$i * $decap_tile_um}] [expr {$j * $decap_tile_um}] $row_here $logic_here $decap_here]
        }
        if {$logic_here < $decap_logic_tile_um2 || $row_here < $decap_row_tile_um2} continue
        incr logic_tiles
        set logic_tile_decap [expr {$logic_tile_decap + $decap_here}]
        if {$decap_here < $least} {
            set least $decap_here
            set least_key $key
        }
        if {$decap_here < $decap_min_tile_um2} {
            lappend short_tiles [list $i $j $logic_here $decap_here]
        }
    }
}

# Report the tiles short of decap, least decap first
foreach short [lsort -real -index 3 $short_tiles] {
    lassign $short i j logic_here decap_here
    fail tile [format "tile at (%.0f, %.0f) um holds %.0f um2 of logic and %.0f um2 of decap, under %s um2" \
        [expr {$i * $decap_tile_um}] [expr {$j * $decap_tile_um}] $logic_here $decap_here $decap_min_tile_um2]
}
if {$report ne ""} {
    close $report
    puts "spare_check: [expr {$columns * $tile_rows}] tiles written to $::env(SPARE_REPORT)"
}
if {$decap_cells == 0} {
    fail decap "no decap found"
}
if {$logic_tiles == 0} {
    fail decap "no logic tile found"
} else {
    lassign $least_key i j
    puts [format "spare_check: %d logic tiles of %s um, decap least %.0f um2 at (%.0f, %.0f) um, mean %.0f um2, total %.0f um2" \
        $logic_tiles $decap_tile_um $least [expr {$i * $decap_tile_um}] [expr {$j * $decap_tile_um}] \
        [expr {$logic_tile_decap / $logic_tiles}] $decap_total]
}
if {$decap_total < $decap_min_total_um2} {
    fail decap [format "decap totals %.0f um2, under %s um2" $decap_total $decap_min_total_um2]
}

puts [format "spare_check: %d of %d clusters found, %d spare cells, %d tie cells, %.2f%% of %d logic cells; %d decap cells, %.0f um2" \
    [expr {[llength $present] / 4}] [expr {[llength $plan] / 4}] [llength $spares] [llength $ties] \
    [expr {$logic ? 100.0 * [llength $spares] / $logic : 0.0}] $logic $decap_cells $decap_total]
finish
