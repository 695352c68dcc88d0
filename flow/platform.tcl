# Cassiabark-STR kit views

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typical) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# Read SRAM names
package require json
set handle [open design.json]
set sram_masters [dict get [json::json2dict [read $handle]] macros]
close $handle
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typical) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# Find an SRAM view, kit folder first
# The platform's copy of the 512x64 slow view gives A_DOUT a maximum capacitance of 6.4e-14 pF, which stops repair.
proc sram_view {master kind {corner ""}} {
    set name [expr {$kind eq "lef" ? "$master.lef" : "${master}_$::sram_corner($corner).lib"}]
    foreach folder [list $::sram_dir/$kind $::platform_dir/$kind] {
        if {[file exists $folder/$name]} {
            return $folder/$name
        }
    }
    error "no $kind view of $master"
}

# Bar cells as the platform does
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Give the cut layers the technology LEF's resistance
# The platform's setRC.tcl sets Via1 to Via4 to 2 ohm, a tenth of the LEF's 20 ohm, and the database keeps it,
# so estimates and extraction after it would time nets that climb through many vias too fast.
proc use_lef_via_resistance {} {
    set handle [open $::tech_lef]
    set layer ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
        } elseif {[regexp {^\s*TYPE\s+(\S+)} $line -> type] && $type ne "CUT"} {
            set layer ""
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            set layer ""
        }
    }
    close $handle
}
