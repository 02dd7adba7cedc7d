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

# Puts a macro at (x, y) with its pins on M4 tracks, whatever its orientation
proc place_block {inst x y orient} {
    set master [$inst getMaster]
    set pin_y ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
    }
    set height [ord::dbu_to_microns [$master getHeight]]
    if {$orient in {MX R180}} {
        set pin_y [expr {$height - $pin_y}]
    }
    set track [expr {0.012 + 0.048 * floor(($y + $pin_y - 0.012) / 0.048 + 1e-6)}]
    set y [expr {$track - $pin_y}]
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
set middle_x [expr {($core_left + $core_right) / 2.0}]
set middle_y [expr {($core_bottom + $core_top) / 2.0}]

# Line buffers in a column on the west edge, pins facing east, with the
# pixel pins in the gap at the middle
set inner_south [expr {$middle_y - $line_buffer_gap - $regfile_height}]
set inner_north [expr {$middle_y + $line_buffer_gap}]
set stack [expr {$regfile_height + 2 * $macro_halo}]
place_block [dict get $line_buffers 1] $core_left $inner_south MY
place_block [dict get $line_buffers 0] $core_left [expr {$inner_south - $stack}] MY
place_block [dict get $line_buffers 2] $core_left $inner_north R180
place_block [dict get $line_buffers 3] $core_left [expr {$inner_north + $stack}] R180

switch $macro_arrangement {
    corners {
        # History macros in the east corners, pins facing west; row buffers
        # on the north and south edges west of the middle, pins facing it
        place_block [dict get $histories 0] [expr {$core_right - $ram_width}] [expr {$core_top - $ram_height}] MX
        place_block [dict get $histories 1] [expr {$core_right - $ram_width}] $core_bottom R0
        set row_x [expr {$middle_x - $regfile_width - $macro_halo}]
        place_block [dict get $row_buffers 0] $row_x [expr {$core_top - $regfile_height}] R180
        place_block [dict get $row_buffers 1] $row_x $core_bottom MY
    }
    middle {
        # History macros on the north and south edges in the middle of the
        # width, row buffers in the east corners, all pins facing west
        set history_x [expr {$middle_x - $ram_width / 2.0}]
        place_block [dict get $histories 0] $history_x [expr {$core_top - $ram_height}] MX
        place_block [dict get $histories 1] $history_x $core_bottom R0
        place_block [dict get $row_buffers 0] [expr {$core_right - $regfile_width}] [expr {$core_top - $regfile_height}] MX
        place_block [dict get $row_buffers 1] [expr {$core_right - $regfile_width}] $core_bottom R0
    }
    default {
        error "unknown macro arrangement $macro_arrangement"
    }
}
puts "Macro arrangement: $macro_arrangement"

foreach inst [concat [dict values $line_buffers] [dict values $row_buffers] [dict values $histories]] {
    $inst setPlacementStatus FIRM
}

# Pins on the west and east edges, in bus order from south to north, each
# group centred on its place along the edge
proc group_pins {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        if {[regexp {^(.*)\[(\*|(\d+):(\d+))\]$} $pattern -> base range low high]} {
            set bits {}
            foreach bterm [$block getBTerms] {
                if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]
                        && ($range eq "*" || ($bit >= $low && $bit <= $high))} {
                    lappend bits $bit
                }
            }
            if {![llength $bits]} {
                error "no port matches $pattern"
            }
            foreach bit [lsort -integer $bits] {
                lappend names "$base\[$bit\]"
            }
        } elseif {[$block findBTerm $pattern] ne "NULL"} {
            lappend names $pattern
        } else {
            error "no port $pattern"
        }
    }
    return $names
}

proc place_edge_pins {names edge centre pitch anchor} {
    global pin_layer pin_depth die_right
    set anchor_index [expr {$anchor eq "" ? ([llength $names] - 1) / 2.0 : [lsearch -exact $names $anchor]}]
    set index 0
    foreach name $names {
        set y [expr {$centre + ($index - $anchor_index) * $pitch}]
        set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
        set x [expr {$edge eq "west" ? $pin_depth / 2.0 : $die_right - $pin_depth / 2.0}]
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_depth 0.024]
        incr index
    }
}

set line_column_south [expr {$inner_south - $stack - $macro_halo}]
set line_column_north [expr {$inner_north + $stack + $regfile_height + $macro_halo}]
set placed {}
dict for {group patterns} $west_pin_groups {
    set names [group_pins $patterns]
    switch $group {
        test { place_edge_pins $names west [expr {($core_bottom + $line_column_south) / 2.0}] $pin_pitch "" }
        pixel { place_edge_pins $names west $middle_y $pin_pitch clk }
        apb { place_edge_pins $names west [expr {($line_column_north + $core_top) / 2.0}] $pin_pitch "" }
        default { error "no place for pin group $group" }
    }
    lappend placed {*}$names
}
dict for {group patterns} $east_pin_groups {
    set names [group_pins $patterns]
    place_edge_pins $names east $middle_y $record_pin_pitch ""
    lappend placed {*}$names
}
set ports [lmap bterm [[ord::get_db_block] getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
if {[lsort $ports] ne [lsort $placed]} {
    error "pin groups and ports differ: [llength $placed] placed, [llength $ports] ports"
}
puts "Pins: [llength $placed] placed on the west and east edges"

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
