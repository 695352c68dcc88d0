# Faults for the flow's global placement checks

# Each case runs the global placement stage in its own copy of the flow, with one fault, and must fail with its message.
set root [pwd]
set cases {
    unmatched {constraint that names nothing} {the constraints read with a warning}
    unconstrained {output without a delay} {the constraints leave paths out}
    turned_sram {SRAM turned to R180} {is turned to R180}
    loose_supply {cell without its VDD} {supply pins unconnected}
}

# Edit the copied grid database with a script body
proc damage {body} {
    set handle [open damage.tcl w]
    puts $handle "read_db build/flow/3_pdn.odb"
    puts $handle $body
    puts $handle "write_db build/flow/3_pdn.odb"
    close $handle
    exec openroad -no_init -no_splash -exit damage.tcl >@ stdout 2>@ stderr
}

# Plant a fault in the current copy of the flow
proc plant {fault} {
    switch $fault {
        unmatched {
            set handle [open constraints/str_func.sdc a]
            puts $handle {set_false_path -from [get_ports no_such_port]}
            close $handle
        }
        unconstrained {
            set handle [open constraints/str_func.sdc]
            set text [read $handle]
            close $handle
            regsub -all -line {^set_output_delay -clock clk .*$} $text {} text
            set handle [open constraints/str_func.sdc w]
            puts -nonewline $handle $text
            close $handle
        }
        turned_sram {
            damage {
                foreach inst [[ord::get_db_block] getInsts] {
                    if {[[$inst getMaster] isBlock]} {
                        $inst setPlacementStatus PLACED
                        $inst setOrient R180
                        $inst setPlacementStatus FIRM
                        break
                    }
                }
            }
        }
        loose_supply {
            damage {
                foreach inst [[ord::get_db_block] getInsts] {
                    if {![[$inst getMaster] isBlock]} {
                        [$inst findITerm VDD] disconnect
                        break
                    }
                }
            }
        }
    }
}

set failures 0
foreach {fault description message} $cases {
    set folder $root/build/flow/tests/$fault
    puts "flow_faults: $fault ($description)"
    file delete -force $folder
    file mkdir $folder/build/flow
    foreach item {flow constraints design.json} {
        file copy $root/$item $folder/$item
    }
    file copy $root/build/flow/3_pdn.odb $folder/build/flow/3_pdn.odb
    cd $folder
    plant $fault
    set failed [catch {exec openroad -no_init -no_splash -exit flow/global_place.tcl 2>@1} log]
    cd $root
    if {$failed && [string first $message $log] >= 0} {
        puts "flow_faults: $fault caught"
    } else {
        puts "flow_faults: $fault NOT caught"
        incr failures
    }
}

if {$failures} {
    puts "flow_faults: $failures faults not caught"
    exit 1
}
puts "flow_faults: every fault caught"
