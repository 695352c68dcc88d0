# Cassiabark-STR global placement

source flow/platform.tcl
set build_dir build/flow
set_thread_count 8

# Read design, slow corner and constraints
read_db $build_dir/3_pdn.odb
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
tee -variable sdc_log {read_sdc constraints/str_func.sdc}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Fail on a constraint that names nothing
if {[regexp -line {^.*WARNING STA-.*$} $sdc_log line]} {
    error "global_place: the constraints read with a warning: $line"
}

# Fail on an unconstrained endpoint
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
if {[string trim $setup_log] ne ""} {
    error "global_place: the constraints leave paths out:\n$setup_log"
}

# Fail on an illegal SRAM
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        error "global_place: SRAM $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        error "global_place: SRAM $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        error "global_place: SRAM $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "global_place: SRAM $name lies outside the core"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "global_place: SRAM $name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "global_place: [expr {[llength $macro_boxes] / 2}] SRAMs legal"

# Fail on a loose supply pin
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "global_place: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
            incr loose
        }
    }
}
if {$loose} {
    error "global_place: $loose supply pins unconnected"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Place inside the region guides
# Timing-driven placement stops on the guides (RSZ-2008, no wire step for rebuffering), so the guides
# shape this first placement only and are released before the timing-driven one.
global_placement -routability_driven -density 0.60
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
puts "global_place: region guides released"

# Block placement in the ECO area
# Timing-driven placement pulls tracking cells north once the guides are released. The blockage waits for
# that, because global placement counts a blockage as fixed area inside every guide region (GPL-0301).
source flow/outline.tcl
set dbu [$block getDbUnitsPerMicron]
lassign $eco_area x1 y1 x2 y2
odb::dbBlockage_create $block [expr {round(($core_margin_x + $x1) * $dbu)}] [expr {round(($core_margin_y + $y1) * $dbu)}] \
    [expr {round(($core_margin_x + $x2) * $dbu)}] [expr {round(($core_margin_y + $y2) * $dbu)}]
puts [format "global_place: ECO area blocked, %.0f x %.0f um" [expr {$x2 - $x1}] [expr {$y2 - $y1}]]

# Place again from there with net weights from timing
# A high starting density penalty holds cells near their guided places, so the units stay where the floorplan puts them.
# The first timing repair's buffers are kept, and the scan stage removes any that stitching leaves without loads.
global_placement -skip_initial_place -timing_driven -init_density_penalty 0.01 \
    -timing_driven_net_reweight_overflow {29 21 15} -density 0.60
write_db $build_dir/4_1_global.odb
