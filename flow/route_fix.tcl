# Cassiabark-STR last design-rule fixes on the routed wires

source flow/platform.tcl
source flow/guard.tcl
source flow/decap.tcl
source flow/decap_room.tcl
set build_dir build/flow
set_thread_count 8
file mkdir $build_dir/reports

# Read the last repair round's database, both corners and its extracted wires
set stem $build_dir/6_4_repair
read_db $stem.odb
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $cell_lib($corner)
    foreach master $sram_masters {
        read_liberty -corner $corner [sram_view $master lib $corner]
    }
}
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl
use_lef_via_resistance
set_dont_use $dont_use_cells
foreach corner {slow fast} {
    if {![file exists ${stem}_$corner.spef]} {
        error "route_fix: ${stem}_$corner.spef is missing"
    }
    read_spef -corner $corner ${stem}_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc report_slack {stage} {
    puts [format "route_fix: %s, setup %.3f ns (TNS %.3f), hold %.3f ns" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "extracted"

# Record each net's pins and each cell's master and place
set net_pins {}
foreach net [$block getNets] {
    dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]
}
proc cell_place {inst} {
    return [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [cell_place $inst]
}
remove_fill route_fix
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
global_route -start_incremental

# Read each cell's capacitance limit from the slow Liberty view
set cell_limits {}
set handle [open $cell_lib(slow)]
set cell ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} continue
    if {$cell ne "" && ![dict exists $cell_limits $cell] && [regexp {max_capacitance\s*:\s*([0-9.]+)} $line -> limit]} {
        dict set cell_limits $cell [expr {$limit * 1e-12}]
    }
}
close $handle

# Size up or buffer every driver whose extracted load exceeds 80% of its capacitance limit
# The repair rounds size the buffers that they insert from wire-load models, since a new net has no
# extracted wire yet, and the last round's new buffers are routed only after it. In run R6 the last round
# put a sg13g2_buf_1 (fanout17461) on a 1.35 mm net that then read 305 fF against its 300 fF limit.
set drive_limits {sg13g2_buf_1 0.3e-12 sg13g2_buf_2 0.6e-12 sg13g2_buf_4 1.2e-12 sg13g2_buf_8 2.4e-12 sg13g2_buf_16 4.8e-12}
set resized 0
set buffered 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $cell_limits $master]} continue
    set load [[get_nets [$net getName]] capacitance [sta::cmd_scene] max]
    if {$load <= 0.8 * [dict get $cell_limits $master]} continue
    if {[dict exists $drive_limits $master]} {
        foreach {candidate limit} $drive_limits {
            if {$limit > [dict get $drive_limits $master] && 0.7 * $limit >= $load} {
                puts [format "route_fix: %s drives %.0f fF, %s to %s" [$inst getName] [expr {$load * 1e15}] $master $candidate]
                replace_cell [get_cells [$inst getName]] $candidate
                incr resized
                break
            }
        }
    } else {
        lassign [$inst getLocation] x y
        set name load_buffer_[incr buffered]
        puts [format "route_fix: %s drives %.0f fF, buffered by %s" [$inst getName] [expr {$load * 1e15}] $name]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_full_name [get_nets [$net getName]]] -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
puts "route_fix: $resized buffers sized up, $buffered drivers buffered"

# Buffer each SRAM input whose extracted edge is slower than 0.5 ns at the slow corner
# The macros allow 0.595 ns. In run R13 a sg13g2_buf_4 drove 257 fF of wire 330 um into bank 1's strip, and
# one address pin read 0.668 ns. A buffer placed beside the pin then drives the last stub alone.
set pin_buffers 0
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 0.5} continue
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        set name pin_buffer_[incr pin_buffers]
        puts [format "route_fix: %s reads %.0f ps, buffered by %s" [get_full_name $pin] [expr {$slew * 1000}] $name]
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [$iterm getName /]] -buffer_name $name -net_name ${name}_net \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
puts "route_fix: $pin_buffers SRAM inputs buffered"

# Buffer each clock leaf whose register clock pins see slow edges
# In run R10 a leaf driven from the corridor across an SRAM strip gave its six registers in bank 0's channel
# 244 ps at the typical corner, against sign-off's 150 ps, and 299 ps at the slow one. A sg13g2_buf_8 at the
# registers' centre then drives them, and the long wire only its input. The limit here is 170 ps at the slow
# corner, which scales to 139 ps at the typical one by that net's ratio. A held spare flop is released for
# the reconnection and held again.
set leaf_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set worst 0.0
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![$master isSequential] || [string match *lgcp* [$master getName]]} continue
        set slew [get_property [get_pins [$iterm getName /]] slew_max]
        set worst [expr {max($worst, $slew)}]
        lappend sinks $iterm
    }
    if {[llength $sinks] == 0 || $worst <= 0.170} continue
    set x 0.0
    set y 0.0
    set held {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found sink_x sink_y
        set x [expr {$x + $sink_x / double([llength $sinks])}]
        set y [expr {$y + $sink_y / double([llength $sinks])}]
        if {[[$iterm getInst] isDoNotTouch]} {
            [$iterm getInst] setDoNotTouch 0
            lappend held [$iterm getInst]
        }
    }
    set name clock_leaf_[incr leaf_buffers]
    puts [format "route_fix: %s reaches %d registers at %.0f ps, buffered by %s" [$net getName] [llength $sinks] [expr {$worst * 1000}] $name]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name [get_nets [$net getName]]] -buffer_name $name -net_name ${name}_net \
        -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    set buffer [[[[lindex $sinks 0] getNet] getFirstOutput] getInst]
    [[$buffer findITerm A] getNet] setSigType CLOCK
    foreach inst $held {
        $inst setDoNotTouch 1
    }
}
puts "route_fix: $leaf_buffers clock leaves buffered"

# Delay each sample input whose hold slack on the extracted wires is under 0.10 ns at the fast corner
# The repair rounds raise early clock leaves, and the sample registers' clock rises with them. The flow's
# extraction also reads that clock earlier than sign-off's: in run R14 it reached u_capture.in_i[1] at
# 1.30 ns here and at 1.36 ns in sign-off, whose hold slack there was 8 ps. A sg13g2_dlygate4sd3_1 beside the
# register adds about 0.23 ns at the fast corner and 0.55 ns at the slow one, and those inputs had 1.65 ns
# of set-up slack at the ECO revision's tighter budget in run R14.
set sample_cells 0
foreach port [get_ports {smp_valid smp_i[*] smp_q[*]}] {
    set register_pin [lindex [get_fanout -from $port -flat -endpoints_only] 0]
    for {set i 0} {$i <= 2} {incr i} {
        set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
        if {[llength $paths] == 0} {
            error "route_fix: no timed path from [get_full_name $port]"
        }
        set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
        if {$slack >= 0.10 || $i == 2} break
        set iterm [sta::sta_to_db_pin $register_pin]
        lassign [$iterm getAvgXY] found x y
        set name sample_hold_[incr sample_cells]
        puts [format "route_fix: %s holds %.3f ns at %s, delayed by %s" [get_full_name $port] $slack \
            [get_full_name $register_pin] $name]
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_full_name [get_nets -of_objects $register_pin]] \
            -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts [format "route_fix: %s holds %.3f ns" [get_full_name $port] $slack]
}
puts "route_fix: $sample_cells delay cells on the sample inputs"

# Size up cells on setup paths that fail on the extracted wires
# The last repair round times its final changes on estimates. In run R13 a clock gate's enable path read
# -0.358 ns once routed, through sg13g2_buf_1 fan-out buffers that drove 172 to 206 fF at 0.9 to 1.1 ns edges.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.05} {
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
        -skip_vt_swap -skip_crit_vt_swap -skip_size_down
}
report_slack "fixed"

# Clear the decap under new and resized cells, and move those that overlap a cell to room among decap
clear_decap route_fix $places
make_room route_fix $places

# Legalize only new and resized cells, so that routed neighbours keep their wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Remove the wires of every net whose pins changed, moved or were resized
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName /}]]}]
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        if {![dict exists $places $inst] || [dict get $places $inst] ne [cell_place [$iterm getInst]]} {
            set changed 1
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Route the changed nets, and repair antennas on them
set unrouted [unrouted_nets $block]
puts "route_fix: $unrouted nets without wires"
global_route -end_incremental
if {$unrouted > 0} {
    detailed_route -output_drc $build_dir/reports/6_5_fix_drc.rpt -verbose 1
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        puts "route_fix: antenna repair, round $round"
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        global_connect
        detailed_route -output_drc $build_dir/reports/6_5_fix_drc.rpt -verbose 1
    }
}

# Fill the rows again, with fill cells only
filler_placement $fill_masters
puts "route_fix: [decap_count] decap cells"
global_connect
check_placement
check_antennas -report_file $build_dir/reports/antenna.rpt

write_db $build_dir/6_5_fix.odb
