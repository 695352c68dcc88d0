# Cassiabark-STR scan chains

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8
read_db $build_dir/4_1_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set inst [[$net getFirstOutput] getInst]
        set net [[$inst findITerm [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Return the centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Sort scan flops by clock, keeping each synchronizer's stages together in order
# A synchronizer counts as one unit, so that a chain passes first to second and never ends on a first stage.
set units(clk) {}
set units(axi_clk) {}
set synchronizers {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![info exists units($clock)]} {
        error "scan: flop [$inst getName] is clocked by $clock"
    }
    if {[regexp {^(u_\w+_sync)\.(first|second)\$} [$inst getName] -> sync stage]} {
        dict set synchronizers $sync $stage $inst
        dict set synchronizers $sync clock $clock
        continue
    }
    lappend units($clock) [list {*}[centre $inst] $inst]
}
dict for {sync stages} $synchronizers {
    set first [dict get $stages first]
    lappend units([dict get $stages clock]) [list {*}[centre $first] $first [dict get $stages second]]
}

# Order units in bands of rows, alternating direction, so that neighbours in a chain are neighbours on the die
proc serpentine {units band} {
    set rows {}
    foreach unit $units {
        dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
    }
    set ordered {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -real -index 0 [dict get $rows $row]]
        if {!$forward} {
            set sorted [lreverse $sorted]
        }
        lappend ordered {*}$sorted
        set forward [expr {!$forward}]
    }
    return $ordered
}

# Count the flops of a list of units
proc flop_count {units} {
    set count 0
    foreach unit $units {
        incr count [expr {[llength $unit] - 2}]
    }
    return $count
}

# Split the core flops into seven chains by vertical strips of equal flop count
set core_chains 7
set strips {}
set strip {}
set core_flops [flop_count $units(clk)]
set taken 0
foreach unit [lsort -real -index 0 $units(clk)] {
    lappend strip $unit
    incr taken [expr {[llength $unit] - 2}]
    if {$taken >= $core_flops * ([llength $strips] + 1) / $core_chains && [llength $strips] < $core_chains - 1} {
        lappend strips $strip
        set strip {}
    }
}
lappend strips $strip
set band 40.0
set chains [list [serpentine $units(axi_clk) $band]]
foreach strip $strips {
    lappend chains [serpentine $strip $band]
}

# Keep a synchronizer off the end of a chain
set index 0
foreach chain $chains {
    if {[llength [lindex $chain end]] > 3 && [llength $chain] > 1} {
        set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        lset chains $index $chain
    }
    incr index
}

# Take the net of an input port, making one if the port has none
proc input_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

# Remove a buffer whose output drives nothing, and any buffer that this leaves without loads
proc remove_unloaded {inst} {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]]} {
        return 0
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    set removed 1
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        incr removed [remove_unloaded [$driver getInst]]
    }
    return $removed
}

# Stitch each chain from its scan input to its scan output
set report_file $build_dir/reports/scan_chains.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
set removed_buffers 0
set index 0
foreach chain $chains {
    set flops {}
    foreach unit $chain {
        lappend flops {*}[lrange $unit 2 end]
    }
    set previous [input_net "scan_in\[$index\]"]
    foreach flop $flops {
        set old_driver [[[$flop findITerm SCD] getNet] getFirstOutput]
        [$flop findITerm SCD] connect $previous
        if {$old_driver ne "NULL" && [string match sg13g2_buf_* [[[$old_driver getInst] getMaster] getName]]} {
            incr removed_buffers [remove_unloaded [$old_driver getInst]]
        }
        set previous [[$flop findITerm Q] getNet]
    }

    # Move the scan output from its constant to the last flop
    # The floorplan's buffer removal leaves every constant output port on one tie net. Placement buffers the port.
    set port [$block findBTerm "scan_out\[$index\]"]
    $port disconnect
    $port connect $previous

    set clock [expr {$index == 0 ? "axi_clk" : "clk"}]
    puts [format "scan: chain %d on %-7s %4d flops, %s to %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts $report [format "%d %s %d %s %s" $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}
close $report
puts "scan: $removed_buffers placement buffers left without loads removed"

write_db $build_dir/4_2_scan.odb
