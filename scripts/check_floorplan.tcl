# Cassiabark-STR floorplan and scan check

source flow/platform.tcl
source flow/outline.tcl
set database build/flow/4_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
    set database $::env(FLOORPLAN_DB)
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Record a failed rule and go on
proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}

# Convert a database coordinate to microns from the core origin
proc core_x {value} {
    return [expr {$value / double($::dbu) - $::core_margin_x}]
}
proc core_y {value} {
    return [expr {$value / double($::dbu) - $::core_margin_y}]
}

# Measure utilization
# Standard cells without fill or decap, plus SRAMs, over the core area.
set cell_area 0.0
set sram_area 0.0
set sram_insts {}
set flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        lappend sram_insts $inst
        continue
    }
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![regexp {^sg13g2_(dl|s?lgcp)} [$master getName]]} {
        # Spare flops stay out of the chains, so they are counted apart
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
            continue
        }
        incr flops
        if {![string match sg13g2_sdf* [$master getName]]} {
            lappend plain_flops [$inst getName]
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]
puts [format "check_floorplan: utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2), target %.0f +/- 2%%" \
    $utilization $cell_area $sram_area $core_area [expr {100 * $utilization_target}]]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "check_floorplan: the design is not routed, so utilization is reported only"
} elseif {abs($utilization - 100 * $utilization_target) > 2.0} {
    fail "utilization [format %.1f $utilization]% is off the target"
}

# Check the ECO area holds no cells but fill
lassign $eco_area x1 y1 x2 y2
set eco_cells 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[core_x [$box xMax]] > $x1 + 0.01 && [core_x [$box xMin]] < $x2 - 0.01 &&
        [core_y [$box yMax]] > $y1 + 0.01 && [core_y [$box yMin]] < $y2 - 0.01} {
        if {$eco_cells < 10} {
            fail "cell [$inst getName] lies in the ECO area"
        }
        incr eco_cells
    }
}
puts "check_floorplan: $eco_cells cells in the ECO area"
if {$eco_cells > 10} {
    fail "[expr {$eco_cells - 10}] more cells in the ECO area"
}

# Check scan flops
puts "check_floorplan: $flops flops, [llength $plain_flops] without scan, and $spare_flops spare flops out of the chains"
if {$flops == 0} {
    fail "no flops found"
}
foreach name [lrange $plain_flops 0 9] {
    fail "flop $name has no scan twin"
}

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {[llength [$net getBTerms]] == 0} {
        set inst [[$net getFirstOutput] getInst]
        set net [[$inst findITerm [expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# Step back from a net through buffers and delay cells to its source: an input port, or a flop's output
proc net_source {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Trace each scan chain back from its output
set chained 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain == 0 ? "axi_clk" : "clk"}]
    set source [net_source [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    set length 0
    set last $source
    while {$source ne "" && $source ne "scan_in\[$chain\]" && $length <= $flops} {
        if {[catch {$source getMaster}]} {
            fail "chain $chain starts at $source, not scan_in\[$chain\]"
            break
        }
        if {[clock_port [$source findITerm CLK]] ne $clock} {
            fail "chain $chain holds [$source getName], which is not on $clock"
        }
        incr length
        set next [net_source [[$source findITerm SCD] getNet]]
        if {$next eq $source} {
            fail "chain $chain loops at [$source getName]"
            set next ""
        }
        set source $next
    }
    if {$source eq ""} {
        fail "chain $chain is broken after $length flops"
    }
    if {$length > $flops} {
        fail "chain $chain passes more flops than the design holds"
    }
    if {$last ne "" && ![catch {$last getName}] && [string match {u_*_sync.first*} [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "check_floorplan: chain $chain on $clock, $length flops"
    lappend lengths $length
    incr chained $length
}
set core_lengths [lrange $lengths 1 end]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "chains 1 to 7 are unbalanced: $core_lengths"
}
if {$chained != $flops} {
    fail "the chains hold $chained of $flops flops"
}

# Check SRAM strips and orientation
set strip_of_bank {0 {A1 A2} 1 {B1 B2}}
foreach inst $sram_insts {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [core_x [$box xMin]]
    set y [core_y [$box yMin]]
    if {[regexp {^u_bank(\d)\.gen_sram\\?\[(\d)\\?\]\.u_sram\.u_macro$} $name -> bank index]} {
        set strip [lindex [dict get $strip_of_bank $bank] [expr {$index / 3}]]
        set strip_x1 $strip_west
        set strip_x2 $strip_east
    } elseif {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
        set strip score
        set strip_y(score) $score_sram_y
        set strip_orient(score) MX
        set strip_x1 $strip_east
        set strip_x2 $core_width
    } else {
        fail "SRAM $name belongs to no strip"
        continue
    }
    if {[$inst getOrient] ne $strip_orient($strip)} {
        fail "SRAM $name is [$inst getOrient], strip $strip wants $strip_orient($strip)"
    }
    if {abs($y - $strip_y($strip)) > 0.01 || $x < $strip_x1 - 0.01 || [core_x [$box xMax]] > $strip_x2 + 0.01} {
        fail [format "SRAM %s at (%.2f, %.2f) lies outside strip %s" $name $x $y $strip]
    }
}
puts "check_floorplan: [llength $sram_insts] SRAMs checked"

# Check SRAM keep-outs
set keepout_x [expr {round($macro_keepout_x * $dbu)}]
set keepout_y [expr {round($macro_keepout_y * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach sram $sram_insts {
        set sram_box [$sram getBBox]
        if {[$box xMax] > [$sram_box xMin] - $keepout_x && [$box xMin] < [$sram_box xMax] + $keepout_x &&
            [$box yMax] > [$sram_box yMin] - $keepout_y && [$box yMin] < [$sram_box yMax] + $keepout_y} {
            if {$intruders < 10} {
                fail "cell [$inst getName] lies within the keep-out of [$sram getName]"
            }
            incr intruders
        }
    }
}
puts "check_floorplan: $intruders cells in SRAM keep-outs"
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells in SRAM keep-outs"
}

# Find the edge of a port and its position along that edge, in microns from the core origin
proc pin_place {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [[ord::get_db_block] getDieArea]
    if {$y <= [$die yMin] + 1000} {
        return [list south [core_x $x]]
    } elseif {$y >= [$die yMax] - 1000} {
        return [list north [core_x $x]]
    } elseif {$x <= [$die xMin] + 1000} {
        return [list west [core_y $y]]
    }
    return [list east [core_y $y]]
}

# Check pin sides
# The ECO revision (FLOORPLAN_REVISION=eco) moves the symbol bus to the north third of the east edge.
set third_height [expr {$core_height / 3.0}]
set third_width [expr {$core_width / 3.0}]
set symbol_third 1
if {[info exists ::env(FLOORPLAN_REVISION)] && $::env(FLOORPLAN_REVISION) eq "eco"} {
    set symbol_third 2
}
puts "check_floorplan: symbol pins wanted in third [expr {$symbol_third + 1}] of 3 of the east edge, from the south"
set interfaces [list \
    samples {smp_*} west $third_height [expr {2 * $third_height}] \
    symbols {sym_*} east [expr {$symbol_third * $third_height}] [expr {($symbol_third + 1) * $third_height}] \
    clocks {clk axi_clk rst_n axi_rst_n} south $third_width [expr {2 * $third_width}] \
    test {scan_en test_mode scan_in* scan_out*} south $third_width [expr {2 * $third_width}] \
    registers {s_axi_* irq} south [expr {$core_width / 2.0}] $core_width]
set checked_pins 0
foreach {interface patterns edge low high} $interfaces {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr checked_pins
        if {[llength [$bterm getBPins]] == 0} {
            fail "port $name has no pin"
            continue
        }
        lassign [pin_place $bterm] pin_edge position
        if {$pin_edge ne $edge || $position < $low || $position > $high} {
            fail [format "port %s of the %s is on the %s edge at %.1f um, wanted %s between %.0f and %.0f um" \
                $name $interface $pin_edge $position $edge $low $high]
        }
    }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
    }
}
puts "check_floorplan: $checked_pins of $signal_pins signal pins checked"
if {$checked_pins != $signal_pins} {
    fail "some ports belong to no interface"
}

# Check routing layers
# Signals must stay on Metal1 to Metal5, and nothing may use TopMetal2.
set top_signal_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach script [glob flow/*.tcl] {
    set handle [open $script]
    foreach line [split [read $handle] \n] {
        if {[regexp {set_routing_layers.*-signal\s+(\S+)-(\S+)} $line -> bottom top] && $top ne "Metal5"} {
            fail "$script routes signals up to $top"
        }
    }
    close $handle
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq "TopMetal2" || ([$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_signal_level)} {
                fail "pin [$bterm getName] is on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                fail "supply net [$net getName] has a shape on TopMetal2"
                break
            }
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: PASS"
