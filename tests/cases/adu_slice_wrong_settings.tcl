# floorplan
set utilization 0.54
set core_margin_x 0.864
set core_margin_y 1.08
set macro_halo 2.16

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# pins
set pin_edges [dict create cores south queue north control west]
set pin_layers [dict create south {M5} east {M4} west {M4}]

# power
set supply_pin_layer M5

# placement
set place_density 0.65
set scan_chains 4
