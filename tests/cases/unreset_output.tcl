# Control output without its reset for the reset simulation

set copy build/reset_check/unreset_output
file delete -force $copy
file mkdir $copy
foreach source [glob rtl/*.sv] {
    file copy $source $copy
}

# Take the register behind sym_valid out of its reset branch
set handle [open $copy/str_farrow.sv]
set text [read $handle]
close $handle
if {[regsub {\n\s*out_valid\s*<= 1'b0;} $text {} text] != 1} {
    puts "unreset_output: FAIL the reset of out_valid is not in str_farrow.sv"
    exit 1
}
set handle [open $copy/str_farrow.sv w]
puts -nonewline $handle $text
close $handle
puts "unreset_output: out_valid in $copy/str_farrow.sv, which drives sym_valid, has no reset"

# Run the check on the copy; it must fail on an unknown sym_valid
set ::env(RESET_RTL_DIR) $copy
set pipe [open "|tclsh scripts/reset_check.tcl 2>@1" r]
set caught 0
while {[gets $pipe line] >= 0} {
    puts $line
    if {[regexp {^reset: FAIL .* unknown:.* sym_valid} $line]} {
        set caught 1
    }
}
set failed [catch {close $pipe}]
if {!$failed || !$caught} {
    puts "unreset_output: FAIL the reset check did not fail on an unknown sym_valid"
    exit 1
}
puts "unreset_output: PASS, the reset check failed on the copy"
