# Pictures of the release 1.3 ECO without wires: the whole block with the
# spare cells that the ECO uses in one colour and the rest in another, and the
# rank units' corner with the new nets

source flow/settings.tcl
set def_file [setting PICTURE_DEF $build_dir/v1_3/final/$design.def]
set cells_file [setting PICTURE_CELLS $build_dir/v1_3/route/$design.eco_cells]
set image_dir [file normalize [setting PICTURE_DIR $build_dir/v1_3/final]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file
set file [open $cells_file]
set used [lrange [split [string trim [read $file]] \n] 1 end]
close $file
if {![llength $used]} {
    error "no used spare cells in $cells_file"
}

# The repeated display settings follow flow/picture.tcl, which is a script
# and not a library
proc draw_pictures {image_dir used} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match spare_* $name]} {
            select -type Inst -name $name -highlight [expr {$name in $used ? 0 : 1}]
        }
    }
    save_image -resolution 0.25 $image_dir/lampasas_vcc_eco.png
    select -type Net -name *eco_zero* -highlight 2
    select -type Net -name u_apb_eco* -highlight 2
    save_image -area {118 20 204 136} -resolution 0.1 $image_dir/lampasas_vcc_eco_detail.png
}
gui::show [list draw_pictures $image_dir $used] false
