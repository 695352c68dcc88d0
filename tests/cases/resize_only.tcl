# Cassiabark-STR repair guard on a round that only resizes

source flow/platform.tcl
source flow/guard.tcl
set database build/flow/6_final.odb
if {[info exists ::env(GUARD_DB)]} {
    set database $::env(GUARD_DB)
}
read_db $database
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
set block [ord::get_db_block]

# Count the nets to route on the routed database as it is
set before [unrouted_nets $block]
puts "resize_only: $before nets without wires in $database"
if {$before != 0} {
    error "resize_only: the routed database already has $before nets without wires"
}

# Resize one routed buffer, as a repair round that only resizes would
set resized ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_2" && [[[$inst findITerm X] getNet] getWire] ne "NULL"} {
        set resized [$inst getName]
        break
    }
}
replace_cell [get_cells $resized] sg13g2_buf_4
puts "resize_only: $resized resized to sg13g2_buf_4"

# Remove its nets' wires, as the round does for every resized cell, with no net's pins changed
foreach iterm [[$block findInst $resized] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set after [unrouted_nets $block]

# Fail when the guard finds nets to route, which the round must then route
if {$after > 0} {
    puts "resize_only: FAIL the guard finds $after nets to route after the resize"
    exit 1
}
puts "resize_only: the guard finds nothing to route after the resize"
