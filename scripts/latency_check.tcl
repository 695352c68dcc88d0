# Cassiabark-STR latency simulation

package require json

proc fail {reason} {
    puts "latency_check: FAIL $reason"
    exit 1
}

proc read_text {path} {
    if {[catch {open $path} handle]} {
        fail "cannot read $path"
    }
    set text [read $handle]
    close $handle
    return $text
}

proc write_text {path text} {
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
}

set netlist build/flow/6_final.v
if {[info exists ::env(LATENCY_NETLIST)]} {
    set netlist $::env(LATENCY_NETLIST)
}
if {[auto_execok verilator] eq ""} {
    fail "no verilator on the path"
}
if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
set work build/latency_check/[string map {/ _} [file rootname $netlist]]
file delete -force $work
file mkdir $work
puts "latency_check: simulating $netlist in $work"

# Read the bench and SRAM names
set design [json::json2dict [read_text design.json]]
set bench_files [dict get $design bench files]
set bench_top [dict get $design bench top]
set sram_masters [dict get $design macros]

# Find the kit's storage cells
# Each gets a wrapper that delays Q and Q_N by 100 ps. With zero-delay cell models a flop behind more
# clock buffers, or on a gated clock, otherwise samples the new value of a flop on an earlier branch.
# A flop wrapper copies Q on a change of a clock or reset pin, not on a change of Q: a process waiting
# on Q makes Verilator evaluate the flops in its trigger loop, which runs about ten times slower.
# Verilator drops $recrem, so the wrapper also drives the delayed signals that $recrem would drive.
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set library [read_text $cells/sg13g2_stdcell.v]
set storage_cells [dict create]
foreach body [split [string map {endmodule \x01} $library] \x01] {
    if {![regexp {module\s+(\w+)\s*\(([^)]*)\);} $body -> master ports]} continue
    if {![regexp {ihp_dff|ihp_latch} $body]} continue
    set outputs {}
    foreach port {Q Q_N} {
        if {[regexp "output\[^;\]*\\m$port\\M" $body]} {
            lappend outputs $port
        }
    }
    if {$outputs eq {}} continue
    set controls {}
    foreach {line control} [regexp -all -inline {\$width\s*\(\s*\w+\s+(\w+)} $body] {
        if {$control ni $controls} {
            lappend controls $control
        }
    }
    set setuphold {}
    foreach {line reference data} [regexp -all -inline {\$setuphold\s*\([^;]*,\s*(\w+)\s*,\s*(\w+)\s*\)\s*;} $body] {
        lappend setuphold $reference $data
    }
    set aliases {}
    foreach {line signal reference delayed_signal delayed_reference} \
        [regexp -all -inline {\$recrem\s*\(\s*\w+\s+(\w+)\s*,\s*\w+\s+(\w+)[^;]*,\s*(\w+)\s*,\s*(\w+)\s*\)\s*;} $body] {
        foreach {source delayed} [list $signal $delayed_signal $reference $delayed_reference] {
            if {$delayed ni $setuphold && ![dict exists $aliases $delayed]} {
                dict set aliases $delayed $source
            }
        }
    }
    set flop [regexp {ihp_dff} $body]
    dict set storage_cells $master [list [regexp -all -inline {\w+} $ports] $outputs $aliases $controls $flop]
}

# Point the storage cells of a copy of the netlist at their wrappers
set text [read_text $netlist]
set wrapped 0
set wrappers "`timescale 1ns/1ps\n"
dict for {master view} $storage_cells {
    set count [regsub -all -line "^(\\s*)$master\\s" $text "\\1clocked_$master " text]
    if {$count == 0} continue
    incr wrapped $count
    lassign $view ports outputs aliases controls flop
    append wrappers "\nmodule clocked_$master ([join $ports {, }]);\n"
    set connections {}
    foreach port $ports {
        if {$port in $outputs} {
            append wrappers "    output $port;\n    wire flop_$port;\n"
            if {$flop} {
                append wrappers "    reg $port;\n    always @([join $controls { or }]) #0.1 $port = flop_$port;\n"
            } else {
                append wrappers "    assign #0.1 $port = flop_$port;\n"
            }
            lappend connections ".$port\(flop_$port\)"
        } else {
            append wrappers "    input $port;\n"
            lappend connections ".$port\($port\)"
        }
    }
    append wrappers "    $master flop ([join $connections {, }]);\n"
    dict for {delayed source} $aliases {
        append wrappers "    assign flop.$delayed = $source;\n"
    }
    append wrappers "endmodule\n"
    puts "latency_check: $count $master"
}
if {$wrapped == 0} {
    fail "no flops in $netlist"
}
write_text $work/netlist.v $text
write_text $work/wrappers.v $wrappers

# Compile the bench against the netlist
# The bench never waits for zero time, so Verilator may skip zero-delay scheduling. Each generated
# file is compiled on its own, because grouped files leave one compile of over 15 minutes at the end.
set srams {}
foreach master [concat $sram_masters RM_IHPSG13_1P_core_behavioral_bm_bist] {
    lappend srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$master.v
}
set compile [list timeout 3600 verilator --binary --timing --no-sched-zero-delay -j 4 --output-groups 0 \
    --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module $bench_top --Mdir $work/obj -o simulation \
    {*}$bench_files $work/wrappers.v $work/netlist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v {*}$srams]
puts "latency_check: compiling with Verilator"
set start [clock seconds]
if {[catch {exec {*}$compile >& $work/compile.log}]} {
    puts [exec tail -n 20 $work/compile.log]
    fail "the bench does not compile against $netlist"
}
puts "latency_check: compiled in [expr {[clock seconds] - $start}] s"

# Run the tracking cases
set rows {}
foreach test {track2 track4 track_below2} {
    puts "latency_check: running $test"
    set start [clock seconds]
    set log $work/$test.log
    set status [catch {exec timeout 1800 $work/obj/simulation +test=$test >& $log}]
    set seconds [expr {[clock seconds] - $start}]
    set text [read_text $log]
    if {[regexp -line {BENCH FAIL: .*$} $text failure]} {
        fail "$test: $failure"
    }
    if {$status || ![regexp -line {^BENCH PASS$} $text]} {
        puts [exec tail -n 5 $log]
        fail "$test stopped without a verdict after $seconds s"
    }
    if {![regexp -line {^latency window max (\d+)$} $text -> window]} {
        fail "$test printed no window latency"
    }
    if {![regexp -line {^loop latency (\d+) cycles: outputs match the model$} $text -> loop]} {
        fail "$test printed no loop latency"
    }
    puts "latency_check: $test window $window, loop $loop, $seconds s"
    lappend rows [list $test $window $loop $seconds]
}

# Hold the figures to the specification's limits
set window_limit 8
set loop_limit 7
puts [format "%-14s %8s %6s %8s" run window loop seconds]
set failures {}
foreach row $rows {
    lassign $row test window loop seconds
    puts [format "%-14s %8d %6d %8d" $test $window $loop $seconds]
    if {$window > $window_limit} {
        lappend failures "$test window latency $window is over $window_limit"
    }
    if {$loop > $loop_limit} {
        lappend failures "$test loop latency $loop is over $loop_limit"
    }
}
if {$failures ne {}} {
    fail [join $failures {; }]
}
puts "latency_check: PASS"
