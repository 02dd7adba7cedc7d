# Floorplan stage: core, macros, pins, taps and power grid

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir $build_dir/floorplan
file mkdir $stage_dir
set stage_start [clock milliseconds]

# Libraries, netlist and constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist_file
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Core size, fixed at RTL freeze, and its utilization
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "Core %.3f x %.3f um for %.1f um2 of cells and %.1f um2 of macros (%.2f%% used)" \
    $core_width $core_height $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name
            && [regexp "^$pattern\$" [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place_block {inst x y orient} {
    # Snap y down onto the M4 pitch so that the pins sit on tracks.
    set y [expr {0.048 * floor($y / 0.048 + 1e-6)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

set line_buffers [find_macros $regfile_master $line_buffer_pattern]
set row_buffers [find_macros $regfile_master $row_buffer_pattern]
set histories [find_macros $ram_master $history_pattern]
if {[dict size $line_buffers] != 4 || [dict size $row_buffers] != 2 || [dict size $histories] != 2} {
    error "expected 4 line buffers, 2 row buffers and 2 history macros, found\
        [dict size $line_buffers], [dict size $row_buffers] and [dict size $histories]"
}
lassign [master_size $regfile_master] regfile_width regfile_height
lassign [master_size $ram_master] ram_width ram_height
set middle [expr {($core_left + $core_right) / 2.0}]

# Line buffers on the south edge, two either side of the pixel pins. The
# kit's pins are on the left edge, so the west pair is mirrored to face east.
set inner_west [expr {$middle - $pixel_gap - $regfile_width}]
set inner_east [expr {$middle + $pixel_gap}]
place_block [dict get $line_buffers 1] $inner_west $core_bottom MY
place_block [dict get $line_buffers 0] [expr {$inner_west - $line_buffer_channel - $regfile_width}] $core_bottom MY
place_block [dict get $line_buffers 2] $inner_east $core_bottom R0
place_block [dict get $line_buffers 3] [expr {$inner_east + $regfile_width + $line_buffer_channel}] $core_bottom R0

# History macros in the north corners, row buffers right below them
set history_bottom [expr {$core_top - $ram_height}]
set row_buffer_bottom [expr {$history_bottom - $regfile_height}]
place_block [dict get $histories 0] $core_left $history_bottom MY
place_block [dict get $histories 1] [expr {$core_right - $ram_width}] $history_bottom R0
place_block [dict get $row_buffers 0] $core_left $row_buffer_bottom MY
place_block [dict get $row_buffers 1] [expr {$core_right - $regfile_width}] $row_buffer_bottom R0

foreach inst [concat [dict values $line_buffers] [dict values $row_buffers] [dict values $histories]] {
    $inst setPlacementStatus FIRM
}

# Pins where release 1.1 has them, read from its committed LEF abstract, so
# that the block drops into the same place at the chip. Release 1.0 placed
# them by connectivity in regions of the south and north edges: the pixel
# stream, clock and core reset in the middle of the south edge, APB to the
# west of the line buffers, test to the east, and records on the north edge.
proc reference_pins {path} {
    set pins {}
    set file [open $path]
    set name ""
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN {
                set name [lindex $words 1]
                set layer ""
            }
            USE {
                if {[lindex $words 1] in {POWER GROUND}} {
                    set name ""
                }
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                if {$name ne "" && ![dict exists $pins $name]} {
                    dict set pins $name [list $layer {*}[lrange $words 1 4]]
                }
            }
            END {
                if {[lindex $words 1] eq $name} {
                    set name ""
                }
            }
        }
    }
    close $file
    return $pins
}

set reference_lef [setting PIN_REFERENCE views/1.1/lampasas_vcc.lef]
set pins [reference_pins $reference_lef]
set ports [lmap bterm [[ord::get_db_block] getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
if {[lsort $ports] ne [lsort [dict keys $pins]]} {
    error "the ports differ from the pins of $reference_lef"
}
dict for {name shape} $pins {
    lassign $shape layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "Pins: [dict size $pins] placed as in $reference_lef"

# Taps, with rows cut around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/pdn.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
report_design_area

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
puts [format "Stage floorplan done in %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
