# =============================================================================
# layout_image.tcl
# Picture of the placed or routed design
# =============================================================================

# Run through the flow's environment: make layout-image IMAGE_FILE=...
# IMAGE_ODB names the database, the placement by default. The M8 and M9
# straps cover most of the die and are left out of the picture.

read_db $::env(RESULTS_DIR)/$::env(IMAGE_ODB)

# The display controls exist only in the GUI, so the view is set and saved
# by a script that the GUI runs, off screen.
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  # One pixel for 0.25 um keeps the SRAM edges and the keep-out readable.
  save_image -resolution 0.25 $::env(IMAGE_FILE)
} false
