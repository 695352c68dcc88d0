# Cassiabark-STR corner views

source flow/platform.tcl
source flow/routing.tcl
set database build/flow/6_final.odb
if {[info exists ::env(VIEWS_DB)]} {
    set database $::env(VIEWS_DB)
}
set sdc_files constraints/str_func.sdc
if {[info exists ::env(VIEWS_SDC)]} {
    set sdc_files $::env(VIEWS_SDC)
}
set views_dir build/flow/views
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir $::env(VIEWS_DIR)
}
set corner ""
if {[info exists ::env(VIEWS_CORNER)]} {
    set corner $::env(VIEWS_CORNER)
}
if {![info exists cell_lib($corner)]} {
    puts "views_corner: FAIL VIEWS_CORNER must be one of [lsort [array names cell_lib]]"
    exit 1
}
set_thread_count 4
file mkdir $views_dir

# Name the views after the standard cell corner
regexp {sg13g2_stdcell_(\S+)\.lib$} $cell_lib($corner) -> label
set stem $views_dir/str_top_$label

# Read the design at this corner alone
puts "views_corner: reading $database at $label"
read_db $database
read_liberty $cell_lib($corner)
foreach master $sram_masters {
    read_liberty [sram_view $master lib $corner]
}

# Extract the routed wires and scale their capacitance to the corner
use_lef_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -gndc_factor $capacitance_scale($corner) -cc_factor $capacitance_scale($corner)
write_spef $stem.spef
puts "views_corner: wrote $stem.spef, capacitance x $capacitance_scale($corner)"

# Read the constraints, holding back every driving cell
# OpenSTA has no command that removes a driving cell, and write_timing_model counts the one on a clock pin
# into every arc of the model, which makes the chip's hold checks read better than they are.
rename set_driving_cell sdc_set_driving_cell
set driver_calls {}
proc set_driving_cell {args} {
    lappend ::driver_calls $args
}
set ::clock_tree_built 1
foreach file $sdc_files {
    read_sdc $file
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Leave every port undriven for the model, since the chip drives them with its own cells
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
puts "views_corner: ports undriven for the model, clock pins [lsort $clock_ports] among them"
read_spef $stem.spef

# Report a clock-to-output path to compare against the model
proc report_symbol_arrival {label} {
    set path [lindex [find_timing_paths -to [get_ports sym_valid] -path_delay max] 0]
    puts [format "views_corner: clk to sym_valid %.3f ns %s" [sta::time_sta_ui [$path data_arrival_time]] $label]
}
report_symbol_arrival "with the ports undriven"

# Write the timing model
write_timing_model -library_name str_top_$label -cell_name str_top $stem.lib
puts "views_corner: wrote $stem.lib"

# Drive the ports again and write the constraints as read
foreach call $driver_calls {
    set_driving_cell {*}$call
}
report_symbol_arrival "with the drivers of the constraints"
write_sdc -no_timestamp $stem.sdc
puts "views_corner: wrote $stem.sdc"

# Write the shift mode's constraints too
# OpenSTA holds one mode at a time, so the functional constraints are cleared first, with the reference pins
# of their input delays.
sta::clear_sta
set ::clock_arrival::referenced {}
read_sdc constraints/str_shift.sdc
write_sdc -no_timestamp ${stem}_shift.sdc
puts "views_corner: wrote ${stem}_shift.sdc"
