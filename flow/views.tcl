# Cassiabark-STR block views

source flow/platform.tcl
set database build/flow/6_final.odb
if {[info exists ::env(VIEWS_DB)]} {
    set database $::env(VIEWS_DB)
}
set gds [file rootname $database].gds
if {[info exists ::env(VIEWS_GDS)]} {
    set gds $::env(VIEWS_GDS)
}
set views_dir build/flow/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir $::env(VIEWS_DIR)
}
set_thread_count 4
file mkdir $views_dir

puts "views: reading $database"
read_db $database
set block [ord::get_db_block]

# Write the abstract with every layer of the block blocked
puts "views: writing $views_dir/str_top.lef"
write_abstract_lef -bloat_occupied_layers $views_dir/str_top.lef

# Check the abstract against the ports and keep TopMetal2 free for the chip
set handle [open $views_dir/str_top.lef]
set lef [read $handle]
close $handle
set pin ""
set drawn_pins {}
foreach line [split $lef \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*RECT\s} $line]} {
        dict set drawn_pins $pin 1
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set pin ""
    }
}
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set missing [lmap port $ports {expr {[dict exists $drawn_pins $port] ? [continue] : $port}}]
if {[llength $missing]} {
    puts "views: FAIL the abstract has no pin shape for [llength $missing] ports: [lrange $missing 0 9]"
    exit 1
}
if {[regexp -line {^\s*LAYER\s+TopMetal2\s*;} $lef]} {
    puts "views: FAIL the abstract uses TopMetal2"
    exit 1
}
puts "views: abstract has [dict size $drawn_pins] drawn pins for [llength $ports] ports, TopMetal2 free"

# Write the netlists, with supply pins for LVS and power-aware simulation
write_verilog $views_dir/str_top.v
write_verilog -include_pwr_gnd $views_dir/str_top_power.v
puts "views: wrote $views_dir/str_top.v and str_top_power.v"

# Find the edge and centre of every signal pin
set die [$block getDieArea]
set microns [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {[llength $boxes] != 1} {
        puts "views: FAIL port [$bterm getName] has [llength $boxes] pin shapes"
        exit 1
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        west [expr {$x - [$die xMin]}] \
        east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] [expr {$x / $microns}] [expr {$y / $microns}] \
        [lsearch {west east south north} $edge] $along]
}

# Write the pin order, edge by edge, along each edge from its south or west end
set rows [lsort -integer -index 6 [lsort -real -index 7 $rows]]
set handle [open $views_dir/str_top_pins.csv w]
puts $handle "pin,direction,edge,layer,x_um,y_um"
foreach row $rows {
    lassign $row name direction edge layer x y
    puts $handle [format "%s,%s,%s,%s,%.3f,%.3f" $name $direction $edge $layer $x $y]
}
close $handle
set counts {}
foreach row $rows {
    dict incr counts [lindex $row 2]
}
puts "views: wrote [llength $rows] pins to $views_dir/str_top_pins.csv ($counts)"

# Trace each scan chain from its scan input, through any buffers and delay cells on the way
proc scan_source {iterm} {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
set next {}
foreach inst [$block getInsts] {
    set input [$inst findITerm SCD]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        dict set next [scan_source $input] [$inst getName]
    }
}
set handle [open $views_dir/str_top_scan.csv w]
puts $handle "chain,position,flop"
set chains {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
    set position 0
    set flop $bterm
    while {[dict exists $next $flop]} {
        set flop [dict get $next $flop]
        puts $handle "$chain,[incr position],[string map {\\ {}} $flop]"
    }
    lappend chains $position
}
close $handle
puts "views: wrote the scan order to $views_dir/str_top_scan.csv, [join $chains {, }] flops by chain"

# Write the spare cells, each pin with what drives it: tie low (0), tie high (1), the clock tree, or open
set handle [open $views_dir/str_top_spares.csv w]
puts $handle "cell,master,x_um,y_um,orient,cluster,pins"
set dbu [$block getDbUnitsPerMicron]
set spares 0
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
    if {![regexp {^spare_(\d+)_} $name -> cluster]} continue
    set inst [$block findInst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set tie open
        } elseif {[$iterm isOutputSignal]} {
            set tie [$net getName]
        } elseif {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set tie "clock:[$net getName]"
        } else {
            set driver [[[$net getFirstOutput] getInst] getMaster]
            set tie [dict get {sg13g2_tiehi 1 sg13g2_tielo 0} [$driver getName]]
        }
        lappend pins "[[$iterm getMTerm] getName]=$tie"
    }
    lassign [$inst getLocation] x y
    puts $handle [format "%s,%s,%.2f,%.2f,%s,%s,%s" $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [$inst getOrient] $cluster [join $pins " "]]
    incr spares
}
close $handle
puts "views: wrote $spares spare and tie cells to $views_dir/str_top_spares.csv"

# Copy the layout
if {![file exists $gds]} {
    puts "views: FAIL no layout $gds"
    exit 1
}
file copy -force $gds $views_dir/str_top.gds
puts "views: copied $gds"
