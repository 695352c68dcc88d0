# Cassiabark-STR clock tree check

source flow/platform.tcl
set database build/flow/5_cts.odb
if {[info exists ::env(CLOCK_DB)]} {
    set database $::env(CLOCK_DB)
}
puts "clock_check: reading $database"
read_db $database
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
source $platform_dir/setRC.tcl

# Take extracted parasitics where the database has them, else estimate from placement with the clock on Metal4 as routed
set spef [file rootname $database]_slow.spef
if {[file exists $spef]} {
    puts "clock_check: reading $spef"
    read_spef $spef
} else {
    set_wire_rc -clock -layer Metal4
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3
set failures 0

# Record a failed rule and go on
proc fail {message} {
    puts "clock_check: FAIL $message"
    incr ::failures
}

# Return the latest rising clock arrival at a pin, in ns
proc arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        error "clock_check: no clock reaches [get_full_name $pin]"
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Limits from the specification's timing budgets
set insertion_limit 3.0
set spread_limit 0.6
set read_lead_limit 0.3

# Measure every register and SRAM clock pin
# Clock gates are nodes of the tree, not sinks, so they are left out.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[string match *lgcp* [get_name [[$pin instance] liberty_cell]]]} continue
    dict set sinks [get_full_name $pin] [arrival $pin]
}
set sram_clocks {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set pin [get_pins -of_objects $inst -filter "direction == input && name == A_CLK"]
    dict set sram_clocks [get_full_name $inst] [arrival $pin]
    dict set sinks [get_full_name $pin] [arrival $pin]
}
if {[dict size $sinks] < 1000 || [dict size $sram_clocks] != 13} {
    error "clock_check: found [dict size $sinks] sinks and [dict size $sram_clocks] SRAMs"
}
set times [dict values $sinks]
set earliest [tcl::mathfunc::min {*}$times]
set latest [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "clock_check: %d sinks, insertion %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    [llength $times] $earliest $latest $mean [expr {$latest - $earliest}]]

# Check insertion delay and spread
if {$latest > $insertion_limit} {
    set sink [lindex [lsort -stride 2 -index 1 -real -decreasing $sinks] 0]
    fail [format "insertion delay %.3f ns at %s is over %.1f ns" $latest $sink $insertion_limit]
}
if {$latest - $earliest > $spread_limit} {
    fail [format "spread %.3f ns is over %.1f ns" [expr {$latest - $earliest}] $spread_limit]
}

# Check the symbol output registers against the mean
set symbol_registers [get_fanin -to [get_ports sym_*] -flat -startpoints_only -only_cells]
set late 0
foreach inst $symbol_registers {
    set time [arrival [get_pins -of_objects $inst -filter "name == CLK"]]
    if {$time > $mean} {
        fail [format "symbol register %s is clocked at %.3f ns, after the mean" [get_full_name $inst] $time]
        incr late
    }
}
puts "clock_check: [llength $symbol_registers] symbol output registers, $late after the mean"

# Check each SRAM's read registers against its clock pin
dict for {sram sram_time} $sram_clocks {
    set outputs [get_pins -of_objects [get_cells $sram] -filter "direction == output"]
    # Skip the antenna diodes beside the SRAM pins, which end the fanout too
    set registers {}
    set register_times {}
    foreach inst [get_fanout -from $outputs -flat -endpoints_only -only_cells] {
        set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
        if {$clock_pin eq ""} continue
        lappend registers $inst
        lappend register_times [arrival $clock_pin]
    }
    if {[llength $registers] == 0} {
        fail "SRAM $sram has no read registers"
        continue
    }
    set first [tcl::mathfunc::min {*}$register_times]
    puts [format "clock_check: %s clock %.3f ns, %d read registers from %.3f ns" $sram $sram_time [llength $registers] $first]
    if {$sram_time - $first > $read_lead_limit} {
        fail [format "read registers of %s are clocked %.3f ns before its clock pin" $sram [expr {$sram_time - $first}]]
    }
}

if {$failures} {
    puts "clock_check: $failures failures"
    exit 1
}
puts "clock_check: PASS"
