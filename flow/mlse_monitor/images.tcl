read_db $::env(RESULT_DIR)/6_final.odb
set report_dir $::env(REPORT_DIR)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The partitions' own layout is not in the database, so each shows as its
# outline with the top's wires above it. At 0.4 um a pixel a cell row is
# under a pixel high and the viewer leaves the cells out, so the band with
# the keep-out and the strip has a picture of its own at 0.1 um a pixel.
save_image -resolution 0.4 -area $area $report_dir/final_layout.png
save_image -resolution 2.0 -area $area $report_dir/final_layout_small.png
set band_area [list 140 0 360 [expr {[$die yMax] / 1000.0}]]
save_image -resolution 0.1 -area $band_area $report_dir/final_band.png

exit
