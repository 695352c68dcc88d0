# Cassiabark-STR scan shift simulation

set netlist build/flow/6_final.v
if {[info exists ::env(SCAN_NETLIST)]} {
    set netlist $::env(SCAN_NETLIST)
}
set work build/flow/scan_shift/[string map {/ _} [file rootname $netlist]]
file delete -force $work
file mkdir $work
puts "scan_shift_check: simulating $netlist in $work"

# Rename the scan flops and give each a clock-to-output delay
# With zero-delay cell models a flop behind more clock buffers samples its neighbour's new value. Icarus
# cannot match escaped instance names in SDF, so the flops take plain names in the simulated copy.
set handle [open $netlist]
set text [read $handle]
close $handle
set flops 0
set spares 0
set renamed {}
set sdf {}
foreach line [split $text \n] {
    # Leave the spare flops as they are, since they belong to no chain
    if {[regexp {^\s*sg13g2_sdf\w+\s+spare_\S+\s+\(} $line]} {
        incr spares
    } elseif {[regexp {^(\s*)(sg13g2_sdf\w+)\s+(\S+)\s+\((.*)$} $line -> indent master name ports]} {
        set line "$indent$master scan_flop_$flops ($ports"
        append sdf "(CELL (CELLTYPE \"$master\") (INSTANCE scan_flop_$flops) (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (1.0) (1.0)))))\n"
        incr flops
    }
    lappend renamed $line
}
if {$flops == 0} {
    puts "scan_shift_check: FAIL no scan flops in $netlist"
    exit 1
}
set handle [open $work/netlist.v w]
puts $handle [join $renamed \n]
close $handle
set handle [open $work/flops.sdf w]
puts $handle "(DELAYFILE\n(SDFVERSION \"3.0\")\n(DESIGN \"str_top\")\n(TIMESCALE 1ns)\n$sdf)"
close $handle
puts "scan_shift_check: $flops scan flops, and $spares spare flops out of the chains"

# Compile with the kit's cell and SRAM models
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set srams {}
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist} {
    lappend srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$master.v
}
set compile [list iverilog -g2012 -gspecify -DFUNCTIONAL -o $work/sim.vvp -s scan_shift_tb \
    scripts/scan_shift_tb.sv $work/netlist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v {*}$srams]
if {[catch {exec {*}$compile 2>@1} log]} {
    puts $log
    puts "scan_shift_check: FAIL the netlist does not compile"
    exit 1
}

# Run long enough to pass every flop through the longest possible chain
set cycles [expr {$flops / 7 + 64}]
if {[catch {exec timeout 1800 vvp -n $work/sim.vvp +sdf=$work/flops.sdf +cycles=$cycles +flops=$flops 2>@1} log]} {
    puts $log
    puts "scan_shift_check: FAIL the simulation stopped"
    exit 1
}
set passed 0
foreach line [split $log \n] {
    if {[string match scan_shift:* $line]} {
        puts $line
    }
    if {[string match "scan_shift: PASS*" $line]} {
        set passed 1
    }
}
if {!$passed} {
    puts "scan_shift_check: FAIL"
    exit 1
}
puts "scan_shift_check: PASS"
