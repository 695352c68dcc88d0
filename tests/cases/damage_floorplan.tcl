# Damaged floorplan for the floorplan check

read_db build/flow/4_place.odb
set block [ord::get_db_block]

# Turn the first bank SRAM to R180, which no strip allows
foreach inst [$block getInsts] {
    if {[regexp {^u_bank0\.gen_sram\\?\[0\\?\]\.u_sram\.u_macro$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        puts "damage_floorplan: [$inst getName] turned to R180"
    }
}

# Move one sample pin from the west edge to the north edge
place_pin -pin_name {smp_valid} -layer Metal2 -location [list 100.0 [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]] \
    -pin_size {0.26 1.0} -force_to_die_boundary
puts "damage_floorplan: smp_valid moved to the north edge"

# Cut scan chain 3 by feeding its last flop from its own output
set last [[[$block findBTerm {scan_out[3]}] getNet] getFirstOutput]
while {![string match sg13g2_sdf* [[[$last getInst] getMaster] getName]]} {
    set last [[[[$last getInst] findITerm A] getNet] getFirstOutput]
}
set flop [$last getInst]
[$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
puts "damage_floorplan: [$flop getName] at the end of chain 3 now shifts its own output"

# Move one tracking cell into the ECO area
source flow/outline.tcl
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[string match u_track.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lassign $eco_area x1 y1 x2 y2
        $inst setLocation [expr {round(($core_margin_x + ($x1 + $x2) / 2) * $dbu)}] [expr {round(($core_margin_y + ($y1 + $y2) / 2) * $dbu)}]
        puts "damage_floorplan: [$inst getName] moved into the ECO area"
        break
    }
}

file mkdir build/flow/tests
write_db build/flow/tests/damaged.odb
