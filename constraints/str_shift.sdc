# Cassiabark-STR scan shift mode

source /opt/signoff/sdc.tcl

# Read clocks and environment
set clk_period 40.0
set axi_clk_period 40.0
source constraints/str_common.sdc

# Hold scan shift on, which also opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# Pass the reset pins around the synchronizers, as the tester drives them
set_case_analysis 1 [get_ports test_mode]

# Time the register interface and chain 0 on axi_clk, at the tester budget
set axi_reference [at_mean_arrival axi_clk]
set axi_inputs [concat [get_ports -filter "direction == input" s_axi_*] [get_ports {axi_rst_n scan_in[0]}]]
set axi_outputs [concat [get_ports -filter "direction == output" {s_axi_* irq}] [get_ports {scan_out[0]}]]
set_input_delay {*}$axi_reference -max 10.0 $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max 10.0 $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs

# Time samples, symbols and chains 1 to 7 on clk, at the tester budget
# The reset pins are timed like any tester input here, because test_mode passes them straight to the flops.
set clk_reference [at_mean_arrival clk]
set core_inputs [get_ports {rst_n smp_* scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {sym_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$clk_reference -max 10.0 $core_inputs
set_input_delay {*}$clk_reference -min 0.0 $core_inputs
set_output_delay {*}$clk_reference -max 10.0 $core_outputs
set_output_delay {*}$clk_reference -min 0.0 $core_outputs
