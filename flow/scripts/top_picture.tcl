# ============================================================================
# top_picture.tcl : picture of the top for the run records
# ============================================================================

# Run as: openroad -gui -no_init -exit top_picture.tcl, with ODB and PICTURE
# set in the environment. The image is written offscreen; save_image needs
# an explicit area and resolution there, as a width alone writes nothing.
read_db $::env(ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# A routed top shows its clock wires alone, so that the trunk stands out
if {[info exists ::env(PICTURE_CLOCK_ONLY)] && $::env(PICTURE_CLOCK_ONLY)} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true

set die   [[ord::get_db_block] getDieArea]
set area  [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set width [expr {[lindex $area 2] - [lindex $area 0]}]

# About 1,600 pixels across
save_image -area $area -resolution [expr {$width / 1600.0}] $::env(PICTURE)
