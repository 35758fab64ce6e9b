# outlines in um, as the partitions' floorplans size them from the cells at the starting utilization
set slice_die_width 75.600
set slice_die_height 144.720
set queue_die_width 174.096
set queue_die_height 129.600

# pin edges; slice signals on M5 (south) and M4 (east and west), queue signals on M4 and M6 (west)
# and M5 (south and north)
set slice_core_pins south
set slice_queue_pins east
set slice_control_pins west
set queue_slice_pins west
set queue_control_pins west
set queue_accelerator_pins south
set queue_config_pins north

# supply pins, straps across the whole partition
set slice_supply_layer M5
set queue_supply_layer M6
