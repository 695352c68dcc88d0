# Cassiabark-STR ECO revision sign-off limits, from the specification

# The configuration includes this file ahead of the locked base limits, so that these budgets bind for the
# same ports. The clock pin as the reference edge comes from the locked entries.

# samples from the adjacent front end, measured from the clock pin
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

# symbols to the equalizer, measured from the clock pin
[[timing.port]]
name = ["sym_*"]
modes = ["func"]
output_ns = [0.0, 4.0]
