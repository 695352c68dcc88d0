# Cassiabark-STR study: clock wires and arrivals on one routed database, timed two ways
# Run from the project's root on a routed database, with CLOCK_DB (the database), CLOCK_MODE (spef: read
# CLOCK_DB's slow-corner parasitics; estimate: global routes as the tree stage estimates them) and CLOCK_OUT.
# It writes a NET line for each clock net (name, driver, pin count, pin and wire capacitance in farads) and a
# SINK line for each register and SRAM clock pin (arrival in ns, the summed delay of the delay buffers on its
# path, path length, path). clock_wires.py compares two such files.

source flow/platform.tcl
source flow/routing.tcl
set_thread_count 4
read_db $::env(CLOCK_DB)
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl
if {$::env(CLOCK_MODE) eq "spef"} {
    read_spef [file rootname $::env(CLOCK_DB)]_slow.spef
} elseif {$::env(CLOCK_MODE) eq "estimate"} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
    set_wire_rc -clock -layer Metal4
    reserve_routing_capacity
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
} else {
    error "clock_wires: CLOCK_MODE is $::env(CLOCK_MODE), not spef or estimate"
}
set block [ord::get_db_block]
set out [open $::env(CLOCK_OUT) w]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
    puts $out "NET [$net getName] $driver_name [llength [$net getITerms]] [sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max] [sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max]"
}

# Return the latest rising clock arrival at a pin, in ns
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "clock_wires: no clock reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}
sta::worst_slack_cmd max
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical */A_CLK]] {
    if {[string match *lgcp* [get_name [[$pin instance] liberty_cell]]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set delays 0.0
    set path {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        if {[$net getFirstOutput] eq "NULL"} {
            error "clock_wires: [$net getName] has no driver"
        }
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        set input [$inst findITerm [expr {[string match *lgcp* $master] ? "CLK" : "A"}]]
        if {$input eq "NULL"} {
            error "clock_wires: [$inst getName] ($master) has no clock input"
        }
        if {[string match clock_delay_* [$inst getName]] || [string match clock_trim_* [$inst getName]]} {
            set delays [expr {$delays + [arrival [get_pins [[$net getFirstOutput] getName /]]] - [arrival [get_pins [$input getName /]]]}]
        }
        lappend path [$inst getName]
        set net [$input getNet]
    }
    puts $out "SINK [get_full_name $pin] [arrival $pin] $delays [llength $path] [join [lreverse $path] ,]"
}
close $out
