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
# outline with the top's wires above it.
save_image -resolution 0.4 -area $area $report_dir/final_layout.png
save_image -resolution 2.0 -area $area $report_dir/final_layout_small.png

exit
