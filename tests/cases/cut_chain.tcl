# Cut scan chain for the shift simulation

read_db build/flow/4_place.odb
set block [ord::get_db_block]

# Find a flop that shifts from another flop, inside a chain
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        set cut $inst
        break
    }
}

# Feed it from its own output, as before stitching, so that the chain stops there
[$cut findITerm SCD] connect [[$cut findITerm Q] getNet]
puts "cut_chain: [$cut getName] now shifts its own output"

file mkdir build/flow/tests
write_verilog build/flow/tests/cut_chain.v
