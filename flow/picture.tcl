# Picture of a placed or routed layout, from its DEF

source flow/settings.tcl
set def_file [setting PICTURE_DEF $build_dir/place/$design.def]
set image_file [file normalize [setting PICTURE_FILE $build_dir/place/$design.png]]
set show_routing [setting PICTURE_ROUTING 0]
set resolution [setting PICTURE_RESOLUTION 0.25]
set highlight [setting PICTURE_HIGHLIGHT ""]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# Display controls only work once the viewer runs, so the drawing is
# handed to gui::show as a procedure.
proc draw_picture {image_file show_routing resolution highlight} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible $show_routing
    gui::set_display_controls "Misc/Scale bar" visible true
    if {$highlight ne ""} {
        select -type Inst -name $highlight -highlight 0
    }
    save_image -resolution $resolution $image_file
}
gui::show [list draw_picture $image_file $show_routing $resolution $highlight] false
