# Late symbol outputs for the latency check

source flow/platform.tcl
set netlist build/flow/1_synth.v
if {[info exists ::env(LATE_SYMBOLS_NETLIST)]} {
    set netlist $::env(LATE_SYMBOLS_NETLIST)
}

# Read kit, SRAMs and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [sram_view $master lef]
}
read_liberty $cell_lib(typical)
foreach master $sram_masters {
    read_liberty [sram_view $master lib typical]
}
read_verilog $netlist
link_design str_top
set block [ord::get_db_block]

# Register every symbol output once more on clk, with the core reset
set flop_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set clock [[$block findBTerm clk] getNet]
set reset [[$block findBTerm rst_n] getNet]
set count 0
foreach bterm [$block getBTerms] {
    if {![string match sym_* [$bterm getName]]} continue
    set port_net [$bterm getNet]
    set early [odb::dbNet_create $block "late_symbols_early_$count"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $early
    }
    set flop [odb::dbInst_create $block $flop_master "late_symbols_flop_$count"]
    [$flop findITerm D] connect $early
    [$flop findITerm Q] connect $port_net
    [$flop findITerm CLK] connect $clock
    [$flop findITerm RESET_B] connect $reset
    incr count
}
puts "late_symbols: $count symbol outputs registered once more in $netlist"

file mkdir build/latency_check
write_verilog build/latency_check/late_symbols.v
