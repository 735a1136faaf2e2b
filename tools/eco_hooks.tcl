# ECO steps that take the layout tool's own commands (ECO method "cells")
#
# flow/eco_repair.tcl sources this file from ECO_HOOKS, which tools.mk sets.
# It stands apart from layout_hooks.tcl so that the base's stages, which
# depend on that file, are not made again when an ECO step changes.

# Repair of an ECO with new cells on the routed design, extracted again
# after each round. In the functional mode it repairs setup, hold and
# limits, and in the shift mode only hold, without buffering or pin swaps.
proc repair_routed_eco {mode rules_file} {
    global route_setup_margin slew_margin cap_margin max_wire_length
    global min_routing_layer max_routing_layer seed
    set extract "-ext_model_file $rules_file"
    set route "-bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -or_seed $seed"
    if {$mode eq "func"} {
        repair_routed_timing -rounds 4 -setup_margin $route_setup_margin -hold_margin -0.001 \
            -design_args "-slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length" \
            -extract_args $extract -route_args $route
    } else {
        repair_routed_timing -rounds 2 -hold_margin -0.001 -repair_args "-skip_buffering -skip_pin_swap" \
            -design_args "-slew_margin $slew_margin -cap_margin $cap_margin" \
            -extract_args $extract -route_args $route
    }
}
