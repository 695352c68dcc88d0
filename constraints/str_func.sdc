# Cassiabark-STR functional mode

source /opt/signoff/sdc.tcl

# Set sample and symbol budgets
# The ECO configuration sets both variables to its tighter budgets.
if {![info exists ::sample_input_delay]} {
    set ::sample_input_delay 3.3
}
if {![info exists ::symbol_output_delay]} {
    set ::symbol_output_delay 3.3
}

# Read clocks and environment
set clk_period 8.333
set axi_clk_period 16.666
source constraints/str_common.sdc

# Hold scan shift off, with the clock gates on their functional enables
set_case_analysis 0 [get_ports scan_en]
# Hold the reset synchronizers in use, so that the reset pins reach only the synchronizers
set_case_analysis 0 [get_ports test_mode]

# Time samples from the clock pin
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay -clock clk -max $::sample_input_delay $sample_inputs
set_input_delay -clock clk -min 0.0 $sample_inputs

# Time symbols from the clock pin
set symbol_outputs [get_ports sym_*]
set_output_delay -clock clk -max $::symbol_output_delay $symbol_outputs
set_output_delay -clock clk -min 0.0 $symbol_outputs

# Time the register interface on axi_clk
set axi_reference [at_mean_arrival axi_clk]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* irq}]
set_input_delay {*}$axi_reference -max 7.5 $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max 7.5 $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# Hold the scan inputs low, since the chip drives them only in shift mode, where they are timed
set_case_analysis 0 [get_ports scan_in*]

# Bound the scan outputs within a period, chain 0 on axi_clk
# The tester budget belongs to shift mode. Here the last flop of each chain only has to reach its pin within the period.
set clk_reference [at_mean_arrival clk]
set axi_scan_out [get_ports {scan_out[0]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$axi_reference -max 2.0 $axi_scan_out
set_output_delay {*}$axi_reference -min 0.0 $axi_scan_out
set_output_delay {*}$clk_reference -max 2.0 $core_scan_out
set_output_delay {*}$clk_reference -min 0.0 $core_scan_out

# Bound the asynchronous core reset to its synchronizer within one core period
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# Drop hold on the core reset, because its synchronizer releases it on clk
set_false_path -hold -from [get_ports rst_n]

# Bound the asynchronous register interface reset to its synchronizer within one core period
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] $clk_period
# Drop hold on the register interface reset, because its synchronizer releases it on axi_clk
set_false_path -hold -from [get_ports axi_rst_n]
