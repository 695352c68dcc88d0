# Cassiabark-STR routing and extraction settings

# Reserve capacity on the lower layers for the detailed router
# Reserving 0.65 of Metal2 and 0.5 of Metal3 still overflowed after 70 rerouting iterations,
# while these figures route without overflow at 36% use of both.
proc reserve_routing_capacity {} {
    set_global_routing_layer_adjustment Metal2 0.50
    set_global_routing_layer_adjustment Metal3 0.35
    set_global_routing_layer_adjustment Metal4 0.10
    set_global_routing_layer_adjustment Metal5 0.10
}

# Extract the routed wires and write the parasitics of each corner, as STEM_slow.spef, STEM_typical.spef and STEM_fast.spef
# The kit's extraction rules hold one nominal corner, so the slow corner takes 12% more capacitance and the
# fast one 12% less, the factors of the sign-off's own parasitics.
set capacitance_scale(slow) 1.12
set capacitance_scale(typical) 1.0
set capacitance_scale(fast) 0.88
proc write_corner_parasitics {stem} {
    use_lef_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set scale 1.0
    foreach corner {typical slow fast} {
        set factor [expr {$::capacitance_scale($corner) / $scale}]
        adjust_rc -gndc_factor $factor -cc_factor $factor
        set scale $::capacitance_scale($corner)
        write_spef ${stem}_$corner.spef
    }
}
