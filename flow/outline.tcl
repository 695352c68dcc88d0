# Cassiabark-STR outline and floorplan grid

# Round to a grid
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# Derive the core from the routed area at 54%, 2:1
# The outline is fixed at RTL freeze from the first routed database (run R1): 1,077,171 um2 of standard cells
# with tree, repair, hold buffers and diodes, fill excluded, and 1,880,949 um2 of SRAM.
set utilization_target 0.54
set macro_area_um2 1880949.0
set cell_area_um2 1077171.0
set site_width 0.48
set row_height 3.78
set core_height [snap_up [expr {sqrt(($macro_area_um2 + $cell_area_um2) / $utilization_target / 2.0)}] $row_height]
set core_width [snap_up [expr {2.0 * $core_height}] $site_width]
set outline_frozen 1

# Leave room for pins
set core_margin_x [expr {10 * $site_width}]
set core_margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Scale the strips and columns of the first 3,140 x 1,570 um outline to this one
set scale_x [expr {$core_width / 3140.0}]
set scale_y [expr {$core_height / 1570.0}]

# Set SRAM sizes and spacing
set sram_width 784.48
set sram_height 191.34
set score_sram_width 416.64
set sram_gap [snap [expr {50.0 * $scale_x}] $site_width]
# Keep cells out of the gaps between SRAMs, which carry the vertical routes
set macro_keepout_x [expr {$sram_gap / 2}]
set macro_keepout_y 5.0

# Stack strips and channels, bank 1 south
set south_channel_height [expr {90.0 * $scale_y}]
set bank_channel_height [snap [expr {120.0 * $scale_y}] $row_height]
set strip_y(B2) [snap_up $south_channel_height $row_height]
set strip_y(B1) [snap_up [expr {$strip_y(B2) + $sram_height + $bank_channel_height}] $row_height]
set strip_y(A1) [expr {$core_height - $sram_height}]
set strip_y(A2) [expr {$strip_y(A1) - $bank_channel_height - $sram_height}]
set strip_orient(A1) R0
set strip_orient(A2) MX
set strip_orient(B1) R0
set strip_orient(B2) MX
set channel_box(CB) [list [expr {$strip_y(B2) + $sram_height}] $strip_y(B1)]
set channel_box(CA) [list [expr {$strip_y(A2) + $sram_height}] $strip_y(A1)]
set corridor_bottom [expr {$strip_y(B1) + $sram_height}]
set corridor_top $strip_y(A2)

# Split the width into columns and strips
set strip_west [snap [expr {220.0 * $scale_x}] $site_width]
set strip_east [expr {$strip_west + 3 * $sram_width + 2 * $sram_gap}]
set score_sram_x [expr {$core_width - $score_sram_width}]
set score_sram_y $strip_y(B2)

# Keep the east column north of the corridor free for the ECO's symbol pins and buffers
set eco_area [list [expr {$strip_east + $macro_keepout_x}] $corridor_top $core_width $core_height]
