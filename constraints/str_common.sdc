# Cassiabark-STR clocks and environment

# Create clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period [get_ports axi_clk]

# Propagate clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set clock uncertainty
set setup_uncertainty 0.25
set hold_uncertainty 0.05
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Add the divider's alignment tolerance between the clocks
set alignment_tolerance 0.10
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $alignment_tolerance}] -from $launch -to $capture
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $alignment_tolerance}] -from $launch -to $capture
}

# Drive the clock pins
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk axi_clk}]

# Drive and load other ports
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
