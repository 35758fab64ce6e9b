read_db $::env(DATABASE)
set block [ord::get_db_block]

# cells and memories, no wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false

# large blocks draw cells too small to see, so their density is shown instead
if {[info exists ::env(DENSITY)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}

set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]] -width $::env(WIDTH) $::env(PICTURE)
exit
