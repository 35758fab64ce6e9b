# outlines in um, fixed at RTL freeze (11,167.6 and 22,394.9 um2 against the goals of 11,200 and 22,400)
set slice_die_width 76.032
set slice_die_height 146.880
set queue_die_width 172.800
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
