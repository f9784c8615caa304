# Repair on the routed wires, in the place-and-route tool's own command
#
# Defines routed_repair, which the routed repair stage (flow/eco.tcl) calls:
# rounds of repair and route on the extracted wires that undo a round that
# loses, limits repaired with the given margins, setup and hold with the
# given margins, and a route of the changed nets that mends antennas with metal
# bridges alone, so that no cell enters after the repair that has seen it.
proc routed_repair {rules setup_margin design_margin {hold_margin 0.0}} {
    repair_routed_timing -rounds 3 -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $design_margin -cap_margin $design_margin -case_ports] \
        -route_args [list -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas] \
        -skip_antennas
}
