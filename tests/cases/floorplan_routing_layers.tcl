# ======================================================================
# floorplan_routing_layers.tcl
# Bad input: the flow's settings route signals up to M7
# ======================================================================
set max_route_layer M7
