# Congestion map of the global route, drawn from the DEF written after it

source flow/settings.tcl
set def_file [setting CONGESTION_DEF $build_dir/route/${design}_global.def]
set image_file [file normalize [setting CONGESTION_FILE $build_dir/route/$design.congestion.png]]
set resolution [setting CONGESTION_RESOLUTION 0.25]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# The viewer fills its congestion map only from a global route of its own
# session, not from saved guides, so the placement is routed again here with
# the flow's layers and adjustments.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion

proc draw_congestion {image_file resolution} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -resolution $resolution $image_file
}
gui::show [list draw_congestion $image_file $resolution] false
