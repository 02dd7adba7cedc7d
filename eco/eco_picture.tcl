# Pictures of the release 1.1 ECO without wires: the whole block and the
# record FIFO's corner, with the cells that the ECO added highlighted

source flow/settings.tcl
set def_file [setting PICTURE_DEF $build_dir/v1_1/final/$design.def]
set image_dir [file normalize [setting PICTURE_DIR $build_dir/v1_1/final]]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

# Box around the cells added in the FIFO, 6 um wider on each side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach inst [$block getInsts] {
    if {![string match u_fifo.eco_* [$inst getName]] && ![string match *frame_drops* [$inst getName]]} continue
    set cell [$inst getBBox]
    if {$box eq ""} {
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
            [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
}
set area [lmap value $box sign {-1 -1 1 1} {expr {double($value) / $dbu + 6.0 * $sign}}]
puts "ECO picture: cells added in the FIFO within [lmap value $box {expr {double($value) / $dbu}}] um"

proc draw_pictures {image_dir area} {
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
    select -type Inst -name *.eco_* -highlight 0
    select -type Inst -name *frame_drops* -highlight 0
    save_image -resolution 0.4 $image_dir/lampasas_vcc_eco.png
    save_image -area $area -resolution 0.08 $image_dir/lampasas_vcc_eco_detail.png
}
gui::show [list draw_pictures $image_dir $area] false
