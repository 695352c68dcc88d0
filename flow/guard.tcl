# Cassiabark-STR routing guard of the repair rounds

# Count the signal nets that need routing, with two or more pins and no wire
# A round routes whenever this is above zero, whatever removed the wires. Counting only the wires that the
# round removed itself could skip routing after a round that only resizes.
proc unrouted_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        incr count
    }
    return $count
}
