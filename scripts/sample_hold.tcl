# Cassiabark-STR sample input hold at the fast corner

source flow/platform.tcl
set database build/flow/6_final.odb
if {[info exists ::env(HOLD_DB)]} {
    set database $::env(HOLD_DB)
}
set spef [file rootname $database]_fast.spef
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "sample_hold: FAIL no file $file"
        exit 1
    }
}

# Read the fast corner alone, so that no slow delay leaks into the early paths
puts "sample_hold: reading $database and $spef"
read_db $database
read_liberty $cell_lib(fast)
foreach master $sram_masters {
    read_liberty [sram_view $master lib fast]
}
set ::clock_tree_built 1
read_sdc constraints/str_func.sdc
read_spef $spef

# Report the worst hold slack from each sample input
set worst ""
foreach port [get_ports {smp_valid smp_i[*] smp_q[*]}] {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "sample_hold: FAIL no timed path from [get_full_name $port]"
        exit 1
    }
    set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
    puts [format "sample_hold: %-10s hold slack %.3f ns" [get_full_name $port] $slack]
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
if {$worst < 0} {
    puts [format "sample_hold: FAIL worst hold slack %.3f ns" $worst]
    exit 1
}
puts [format "sample_hold: PASS, worst hold slack %.3f ns at the fast corner" $worst]
