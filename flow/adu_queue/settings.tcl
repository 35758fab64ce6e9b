# floorplan
set utilization 0.52
set core_margin_x 0.864
set core_margin_y 1.08
set macro_halo 2.16
set west_strip_share 0.34

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# pins
set pin_edges [dict create slices west control west accelerators south config north]
set pin_layers [dict create west {M4 M6} south {M5} north {M5}]

# power
set supply_pin_layer M6

# placement
# The queue partition's wires are a third denser than the slice's, and its first global routes
# overflowed under the memories and at the input buffers, so it is placed for routability too.
set place_density 0.60
set place_routability_driven 1
set scan_chains 4
