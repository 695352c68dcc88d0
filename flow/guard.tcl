# Cassiabark-STR routing guard of the repair rounds

# Count the signal nets that need routing: two or more pins and no wire
# A round routes whenever this is above zero. Counting nets whose pins changed missed a round that only
# resizes, since resizing a cell on a routed database deletes its nets' wires too.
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
