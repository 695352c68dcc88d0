# Cassiabark-STR functional mode, ECO revision

# Set the ECO's sample and symbol budgets
set ::sample_input_delay 4.2
set ::symbol_output_delay 4.0

# Read the functional mode with them
source constraints/str_func.sdc
