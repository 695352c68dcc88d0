# Late register clock for the clock check

source flow/platform.tcl
read_db build/flow/5_cts.odb
read_liberty $cell_lib(slow)
set block [ord::get_db_block]

# Find a symbol output register
foreach inst [$block getInsts] {
    if {[string match {u_track.u_farrow.result*} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set register $inst
        break
    }
}

# Put eight buffers in front of its clock pin
lassign [$register getLocation] x y
set dbu [$block getDbUnitsPerMicron]
for {set i 0} {$i < 8} {incr i} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [[$register findITerm CLK] getName /]] \
        -buffer_name late_clock_$i -net_name late_clock_net_$i -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts "late_clock: [$register getName] clocked through eight more buffers"

file mkdir build/flow/tests
write_db build/flow/tests/late_clock.odb
