# Cassiabark-STR reset simulation

package require json

proc fail {reason} {
    puts "reset_check: FAIL $reason"
    exit 1
}

# Choose the design: the RTL, a copy of it, or a netlist
set handle [open design.json]
set design [json::json2dict [read $handle]]
close $handle
set sources {}
set rtl {}
set sdf {}
if {[info exists ::env(RESET_NETLIST)]} {
    set netlist $::env(RESET_NETLIST)
    set work build/reset_check/run/[string map {/ _} [file rootname $netlist]]
    puts "reset_check: simulating the netlist $netlist"
    if {![file exists $netlist]} {
        fail "no netlist $netlist"
    }
} else {
    set netlist {}
    set rtl_dir rtl
    if {[info exists ::env(RESET_RTL_DIR)]} {
        set rtl_dir $::env(RESET_RTL_DIR)
    }
    set work build/reset_check/run/[file tail $rtl_dir]
    foreach name [dict get $design files] {
        lappend rtl $rtl_dir/[file tail $name]
    }
    puts "reset_check: simulating the RTL in $rtl_dir, [llength $rtl] files"
}
file delete -force $work
file mkdir $work

# Rename the flops of a netlist and give each a clock-to-output delay
# With zero-delay cell models a flop behind a clock gate or buffer samples its neighbour's new value. Icarus
# cannot match escaped instance names in SDF, so the flops take plain names in the simulated copy.
if {$netlist ne {}} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set flops 0
    set renamed {}
    set delays {}
    foreach line [split $text \n] {
        if {[regexp {^(\s*)(sg13g2_s?df\w+)\s+(\S+)\s+\((.*)$} $line -> indent master name ports]} {
            set line "$indent$master reset_flop_$flops ($ports"
            append delays "(CELL (CELLTYPE \"$master\") (INSTANCE reset_flop_$flops) (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (1.0) (1.0)))))\n"
            incr flops
        }
        lappend renamed $line
    }
    if {$flops == 0} {
        fail "no flops in $netlist"
    }
    set handle [open $work/netlist.v w]
    puts $handle [join $renamed \n]
    close $handle
    set sdf $work/flops.sdf
    set handle [open $sdf w]
    puts $handle "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"str_top\")\n(TIMESCALE 1ns)\n$delays)"
    close $handle
    lappend sources $work/netlist.v
    puts "reset_check: $flops flops with a 1 ns clock-to-output delay"
}

# Collect the kit's cell and SRAM models
set libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros [dict get $design macros]
set models [list $libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v $libs/sg13g2_stdcell/verilog/sg13g2_udp.v]
foreach master [list {*}$macros RM_IHPSG13_1P_core_behavioral_bm_bist] {
    lappend models $libs/sg13g2_sram/verilog/$master.v
}
foreach source [list scripts/reset_check_tb.sv {*}$models {*}$rtl] {
    if {![file exists $source]} {
        fail "no file $source"
    }
}

# Elaborate the RTL with the synthesis front end, the kit's cells and SRAMs as black boxes
# Icarus cannot take a variable index into the outer dimension of a packed array, as str_lane does, so the
# simulated model is the RTL as read_slang elaborates it. Its muxes give X on an unknown select, where the
# RTL's if statements take the else branch, so it is the more pessimistic of the two.
if {$netlist eq {}} {
    set commands [list "read_liberty -lib $libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    foreach master $macros {
        lappend commands "read_liberty -lib $libs/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib"
    }
    set slang_args [list --threads 2 --top [dict get $design top] --keep-hierarchy --ignore-assertions]
    foreach key {inc defines} option {-I -D} {
        if {[dict exists $design $key]} {
            foreach value [dict get $design $key] {
                lappend slang_args $option $value
            }
        }
    }
    lappend commands "read_slang $slang_args $rtl"
    lappend commands "hierarchy -check -top [dict get $design top]"

    # Lower the bitwise muxes, which write_verilog leaves as internal cells
    lappend commands "bwmuxmap"
    lappend commands "write_verilog -noattr $work/rtl.v"
    puts "reset_check: elaborating with read_slang"
    if {[catch {exec timeout 300 yosys -q -l $work/elaborate.log -p [join $commands "; "] 2>@1} log]} {
        puts $log
        fail "the RTL does not elaborate, see $work/elaborate.log"
    }
    set sources [list $work/rtl.v]
}
lappend sources {*}$models

# Compile with the functional SRAM models
puts "reset_check: compiling in $work"
set start [clock seconds]
set compile [list timeout 900 iverilog -g2012 -gspecify -DFUNCTIONAL -o $work/sim.vvp -s reset_check_tb \
    scripts/reset_check_tb.sv {*}$sources]
if {[catch {exec {*}$compile 2>@1} log]} {
    foreach line [split $log \n] {
        if {[regexp -nocase {error|assert|fault} $line]} {
            puts $line
        }
    }
    fail "the design does not compile"
}
puts "reset_check: compiled in [expr {[clock seconds] - $start}] s"

# Simulate under a time limit, passing the testbench's lines on as they come
set limit [expr {$netlist eq {} ? 300 : 1800}]
set run [list timeout $limit vvp -n $work/sim.vvp]
if {$sdf ne {}} {
    lappend run +sdf=$sdf
}
puts "reset_check: simulating, limit $limit s"
set start [clock seconds]
set pipe [open "|$run 2>@1" r]
set passed 0
while {[gets $pipe line] >= 0} {
    if {[string match reset:* $line] || [string match *rror* $line]} {
        puts $line
    }
    if {[string match "reset: PASS*" $line]} {
        set passed 1
    }
}
if {[catch {close $pipe} message]} {
    if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
        fail "the simulation passed $limit s"
    }
    fail "the simulation stopped: $message"
}
puts "reset_check: simulated in [expr {[clock seconds] - $start}] s"
puts "reset_check: data outputs sym_i, sym_q, s_axi_rdata and scan_out are reported, not judged"

if {!$passed} {
    fail "an output is unknown or a ready is open in reset"
}
puts "reset_check: PASS"
