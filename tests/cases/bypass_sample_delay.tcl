# Sample input without its hold delay, for the sample hold check

set database build/flow/6_final.odb
if {[info exists ::env(HOLD_DB)]} {
    set database $::env(HOLD_DB)
}
read_db $database
set block [ord::get_db_block]

# Feed the smp_i[0] input register straight from its pin
set port_net [[$block findBTerm {smp_i[0]}] getNet]
foreach inst [$block getInsts] {
    if {[regexp {^u_capture\.in_i\\?\[0\\?\]} [$inst getName]]} {
        [$inst findITerm D] connect $port_net
        puts "bypass_sample_delay: [$inst getName]/D now on the smp_i\[0\] pin"
    }
}

file mkdir build/flow/tests
write_db build/flow/tests/bypass.odb
file copy -force [file rootname $database]_fast.spef build/flow/tests/bypass_fast.spef
