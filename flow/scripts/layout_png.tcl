# ============================================================================
# layout_png.tcl    Picture of a placed or routed database
# ============================================================================

read_db $::env(BIE_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible false

# Routed databases show their wires, placed ones their cells
set routed [regexp {^[56]_} [file tail $::env(BIE_ODB)]]
gui::set_display_controls "Shape Types/Routing/*" visible $routed
gui::set_display_controls "Nets/Signal" visible $routed
gui::set_display_controls "Nets/Clock" visible $routed
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

# One pixel for every 0.15 um of the die height. The area is given, since an
# offscreen window has no size to fit to.
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set height [expr {double([$die dy]) / $micron}]
save_image -resolution [expr {$height / 1000.0 * 1.5}] \
  -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}] \
  $::env(BIE_PNG)
