# Cassiabark-STR layout picture

set build_dir build/flow
set database $build_dir/4_place.odb
if {[info exists ::env(IMAGE_DB)]} {
    set database $::env(IMAGE_DB)
}
read_db $database
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Show cells and SRAMs only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Mark the spare clusters and the decap, with the wires hidden, when IMAGE_MARK is set
if {[info exists ::env(IMAGE_MARK)]} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible true
    select -type Inst -name DECAP_* -highlight 2
    select -type Inst -name spare_* -highlight 0
    gui::clear_selections
}

# Save the whole die
# Without a window, save_image needs an explicit area.
set image $build_dir/reports/[file rootname [file tail $database]].png
if {[info exists ::env(IMAGE_OUT)]} {
    set image $::env(IMAGE_OUT)
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
file mkdir [file dirname $image]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width $width $image
puts "image: $image"
exit
