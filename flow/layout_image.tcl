# =============================================================================
# layout_image.tcl
# Picture of the placed design
# =============================================================================

# Run through the flow's environment: make layout-image IMAGE_FILE=...

read_db $::env(RESULTS_DIR)/3_place.odb

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# One pixel for 0.25 um keeps the SRAM edges and the keep-out readable.
save_image -resolution 0.25 $::env(IMAGE_FILE)
