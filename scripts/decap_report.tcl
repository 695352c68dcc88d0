# Cassiabark-STR decap report

source flow/platform.tcl
source flow/decap.tcl

# Read the database and the cells' capacitance from the kit's models
set database build/flow/6_final.odb
if {[info exists ::env(DECAP_DB)]} {
    set database $::env(DECAP_DB)
}
if {![file exists $database]} {
    puts "decap_report: FAIL no database $database"
    exit 1
}
set capacitance {}
set handle [open doc/decap_cap.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(sg13g2_decap_\d+)\s+typical\s+\S+\s+\S+\s+([0-9.]+)} $line -> cell value]} {
        dict set capacitance $cell [expr {$value * 1e-15}]
    }
}
close $handle
foreach master $decap_masters {
    if {![dict exists $capacitance $master]} {
        puts "decap_report: FAIL doc/decap_cap.txt gives no typical capacitance for $master"
        exit 1
    }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "decap_report: reading $database"

# Sum decap by tile, with each decap's centre kept for the distances below
set tile [expr {round($decap_tile_um * $dbu)}]
set core [$block getCoreArea]
set total_area 0.0
set total_cap 0.0
set count 0
set by_bucket {}
set tile_area {}
set tile_cap {}
foreach inst [$block getInsts] {
    if {![is_decap $inst]} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set key [expr {([$box xMin] - [$core xMin]) / $tile}],[expr {([$box yMin] - [$core yMin]) / $tile}]
    dict set tile_area $key [expr {[dict exists $tile_area $key] ? [dict get $tile_area $key] + $area : $area}]
    set cap [dict get $capacitance [$master getName]]
    dict set tile_cap $key [expr {[dict exists $tile_cap $key] ? [dict get $tile_cap $key] + $cap : $cap}]
    set total_area [expr {$total_area + $area}]
    set total_cap [expr {$total_cap + $cap}]
    incr count
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend by_bucket "[expr {$x / (20 * $dbu)}],[expr {$y / (20 * $dbu)}]" [list $x $y]
}
if {$count == 0} {
    puts "decap_report: FAIL no decap in $database"
    exit 1
}
set areas [lsort -real [dict values $tile_area]]
puts [format "decap_report: %d decap cells, %.0f um2, %.3f nF at the typical corner, in %d tiles of %.0f um (%.0f to %.0f um2 a tile)" \
    $count $total_area [expr {$total_cap * 1e9}] [llength $areas] $decap_tile_um [lindex $areas 0] [lindex $areas end]]

# Write the tiles when DECAP_TILES names a file
if {[info exists ::env(DECAP_TILES)]} {
    set handle [open $::env(DECAP_TILES) w]
    puts $handle "x_um,y_um,decap_um2,decap_pf"
    foreach key [lsort -dictionary [dict keys $tile_area]] {
        lassign [split $key ,] i j
        puts $handle [format "%.0f,%.0f,%.0f,%.2f" [expr {$i * $decap_tile_um}] [expr {$j * $decap_tile_um}] \
            [dict get $tile_area $key] [expr {[dict get $tile_cap $key] * 1e12}]]
    }
    close $handle
    puts "decap_report: wrote [dict size $tile_area] tiles to $::env(DECAP_TILES)"
}

# Set the decap against the switched capacitance of the sign-off power figure
if {[info exists ::env(POWER_MW)]} {
    set switched [expr {$::env(POWER_MW) * 1e-3 / (1.2 * 1.2 * 120e6)}]
    puts [format "decap_report: %.1f mW at 1.20 V and 120 MHz switches %.3f nF a cycle, so the decap is %.1f times that" \
        $::env(POWER_MW) [expr {$switched * 1e9}] [expr {$total_cap / $switched}]]
}

# Return the distance in microns from a point to the nearest decap centre, searching 20 um buckets outward
proc nearest_decap {x y} {
    global by_bucket dbu
    set bx [expr {$x / (20 * $dbu)}]
    set by [expr {$y / (20 * $dbu)}]
    set best inf
    for {set ring 0} {$ring <= 10} {incr ring} {
        for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
            for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                if {max(abs($i - $bx), abs($j - $by)) != $ring || ![dict exists $by_bucket $i,$j]} continue
                foreach point [dict get $by_bucket $i,$j] {
                    set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) / $dbu}]
                    if {$distance < $best} {
                        set best $distance
                    }
                }
            }
        }
        if {$best <= $ring * 20.0} break
    }
    return $best
}

# Measure how far each clock tree buffer stands from decap
set distances {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set box [[$driver getInst] getBBox]
    lappend distances [nearest_decap [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $distances] == 0} {
    puts "decap_report: FAIL no clock net found"
    exit 1
}
set distances [lsort -real $distances]
puts [format "decap_report: %d clock tree drivers, nearest decap %.1f um at the median, %.1f um at the 95th percentile, %.1f um at most" \
    [llength $distances] [lindex $distances [expr {[llength $distances] / 2}]] \
    [lindex $distances [expr {int(0.95 * [llength $distances])}]] [lindex $distances end]]

# Measure how far each SRAM's supply pins stand from decap, and the decap within 50 um of its edge
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set nearest inf
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            set box [lindex $shape end]
            set distance [nearest_decap [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
    }
    set outline [$inst getBBox]
    set margin [expr {50 * $dbu}]
    set near_area 0.0
    foreach other [$block getInsts] {
        if {![is_decap $other]} continue
        set box [$other getBBox]
        if {[$box xMax] > [$outline xMin] - $margin && [$box xMin] < [$outline xMax] + $margin &&
            [$box yMax] > [$outline yMin] - $margin && [$box yMin] < [$outline yMax] + $margin} {
            set master [$other getMaster]
            set near_area [expr {$near_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    puts [format "decap_report: %s, nearest decap %.1f um from a supply pin, %.0f um2 of decap within 50 um of its edge" \
        [$inst getName] $nearest $near_area]
}
puts "decap_report: done"
