# Cassiabark-STR floorplan

source flow/platform.tcl
source flow/outline.tcl
set build_dir build/flow
set_thread_count 4

# Read kit, SRAMs and netlist
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef [sram_view $master lef]
}
read_liberty $cell_lib(slow)
foreach master $sram_masters {
    read_liberty [sram_view $master lib slow]
}
read_verilog $build_dir/1_synth.v
link_design str_top
set block [ord::get_db_block]

# Remove the mapping buffers, since placement buffers against real wires
remove_buffers
puts "floorplan: [llength [$block getInsts]] instances after buffer removal"

# Swap in scan flops now, because scan_replace crashes once the grid is built
scan_replace

# Take every scan enable from scan_en, and let each flop hold its state in shift until the chains are stitched
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_held"]
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [$output getNet]
    incr scan_flops
}
puts "floorplan: $scan_flops scan flops"

# Make die, core and rows
set dbu [$block getDbUnitsPerMicron]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
puts "floorplan: core $core_width x $core_height um"

# Lay tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place bank SRAMs facing their channel
set bank_strips {0 {A1 A2} 1 {B1 B2}}
set placed_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} continue
    set name [$inst getName]
    if {![regexp {^u_bank(\d)\.gen_sram\\?\[(\d)\\?\]\.u_sram\.u_macro$} $name -> bank index]} {
        error "floorplan: SRAM $name is not a bank macro"
    }
    set strip [lindex [dict get $bank_strips $bank] [expr {$index / 3}]]
    set x [expr {$core_margin_x + $strip_west + ($index % 3) * ($sram_width + $sram_gap)}]
    set y [expr {$core_margin_y + $strip_y($strip)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $strip_orient($strip) -exact
    incr placed_macros
}

# Place the score SRAM, pins north
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} continue
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$core_margin_x + $score_sram_x}] [expr {$core_margin_y + $score_sram_y}]] -orientation MX -exact
    incr placed_macros
}
puts "floorplan: $placed_macros SRAMs placed"

# Fix SRAMs and cut rows with the keep-outs
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows -halo_width_x $macro_keepout_x -halo_width_y $macro_keepout_y -row_min_width 10

# List the ports that match some patterns, in bus order
proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# Place a row of pins on one edge, centred on a point along it, on the tracks of its layer
proc place_pin_row {names edge centre pitch} {
    set layer [expr {$edge in {south north} ? "Metal2" : "Metal3"}]
    set track [expr {$layer eq "Metal2" ? 0.48 : 0.42}]
    set size [expr {$layer eq "Metal2" ? {0.26 1.0} : {1.0 0.26}}]
    set start [expr {round(($centre - ([llength $names] - 1) * $pitch / 2.0) / $track) * $track}]
    foreach name $names {
        switch $edge {
            south { set location [list $start 0] }
            north { set location [list $start $::die_height] }
            west { set location [list 0 $start] }
            east { set location [list $::die_width $start] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        set start [expr {$start + $pitch}]
    }
}

# Place samples west and symbols east
set core_middle_y [expr {$core_margin_y + $core_height / 2.0}]
set symbol_pin_centre $core_middle_y
place_pin_row [port_names {smp_*}] west $core_middle_y 2.52
place_pin_row [port_names {sym_*}] east $symbol_pin_centre 2.52

# Place clocks and resets mid-south
set core_middle_x [expr {$core_margin_x + $core_width / 2.0}]
place_pin_row {rst_n clk axi_clk axi_rst_n} south $core_middle_x 9.6

# Place test ports west of them
set test_pins [port_names {scan_en test_mode scan_in* scan_out*}]
set test_centre [expr {$core_middle_x - 30.0 - [llength $test_pins] * 2.88 / 2.0}]
place_pin_row $test_pins south $test_centre 2.88

# Place the register interface below the gap beside the score SRAM
set axi_centre [expr {$core_margin_x + ($strip_east + $score_sram_x) / 2.0}]
place_pin_row [port_names {s_axi_* irq}] south $axi_centre 2.88

# Check every port has a pin
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}
puts "floorplan: [llength [$block getBTerms]] pins placed"

# List the standard cells whose names match some patterns
proc unit_cells {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[regexp $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Add up the cell area of some instances in square microns
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# Guide some instances into a core box in microns
# Placement releases the guides before repair.
proc make_region {name box insts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round(($::core_margin_x + $x1) * $dbu)}] [expr {round(($::core_margin_y + $y1) * $dbu)}] \
        [expr {round(($::core_margin_x + $x2) * $dbu)}] [expr {round(($::core_margin_y + $y2) * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    set density [expr {[cell_area $insts] / (($x2 - $x1) * ($y2 - $y1))}]
    puts [format "floorplan: region %-8s %6d cells, %4.0f%% of its box" $name [llength $insts] [expr {100 * $density}]]
}

# Guide capture, replay and sweep west
make_region west [list 0 0 [expr {$strip_west - $macro_keepout_x}] $core_height] [unit_cells {{^u_capture\.} {^u_replay\.} {^u_sweep\.}}]

# Guide each bank into its channel
foreach {bank channel} {0 CA 1 CB} {
    lassign $channel_box($channel) channel_bottom channel_top
    make_region bank$bank [list $strip_west [expr {$channel_bottom + $macro_keepout_y}] $strip_east [expr {$channel_top - $macro_keepout_y}]] \
        [unit_cells [list "^u_bank$bank\\."]]
}

# Share the corridor by cell area: lanes west to east, then the score unit that unloads them, then tracking at the symbol pins
set corridor_units {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.} [$inst getName] -> lane]} {
        dict set corridor_units lane$lane [format {^gen_lane\\?\[%d\\?\]\.} $lane]
    }
}
set corridor_units [lsort -dictionary -stride 2 -index 0 $corridor_units]
lappend corridor_units score {^u_score\.(?!u_sram\.)} track {^u_track\.}
set corridor_area 0.0
foreach {name pattern} $corridor_units {
    set members($name) [unit_cells [list $pattern]]
    set corridor_area [expr {$corridor_area + [cell_area $members($name)]}]
}
set x1 $strip_west
foreach {name pattern} $corridor_units {
    set x2 [expr {$x1 + ($core_width - $strip_west) * [cell_area $members($name)] / $corridor_area}]
    make_region $name [list $x1 [expr {$corridor_bottom + $macro_keepout_y}] $x2 [expr {$corridor_top - $macro_keepout_y}]] $members($name)
    set x1 $x2
}

# Guide registers and score read data above the score SRAM
set control_bottom [expr {$score_sram_y + $sram_height}]
make_region control [list [expr {$strip_east + $macro_keepout_x}] [expr {$control_bottom + $macro_keepout_y}] $core_width $corridor_bottom] \
    [unit_cells {{^u_regs\.} {^u_score\.u_sram\.}}]

# Guide the AXI4-Lite slave over its pins
make_region axi [list [expr {$strip_east - 2 * $sram_width / 3}] 0 $core_width [expr {$strip_y(B2) - $macro_keepout_y}]] \
    [unit_cells {{^u_axi\.} {^u_axi_sync\.}}]

write_db $build_dir/2_floorplan.odb
