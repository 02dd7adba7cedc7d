# Spare cells for metal-only changes, sourced at the end of placement
#
# A group stands in each cell of a grid over the core. Its cells go to the
# free sites of the grid cell nearest its centre, found from the placed rows.
# Rows stop at the macros' halos, so a grid cell under a macro has no free
# site and gets no group. Inputs are tied low through the group's own tie cell, outputs stay
# open, and the flops hang on the clk tree, off the scan chains.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Occupied spans of each row segment, by its lower left corner: {orient x0
# x1 spans}. Rows are cut around the macros, so a height can hold several.
proc row_spans {block} {
    set rows {}
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [list [$box xMin] [$box yMin]] [list [$row getOrient] [$box xMin] [$box xMax] {}]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            if {![dict exists $segments $y]} continue
            foreach segment [dict get $segments $y] {
                lassign $segment x0 x1
                if {[$box xMin] < $x1 && [$box xMax] > $x0} {
                    set key [list $x0 $y]
                    lassign [dict get $rows $key] orient x0 x1 spans
                    lappend spans [list [$box xMin] [$box xMax]]
                    dict set rows $key [list $orient $x0 $x1 $spans]
                }
            }
        }
    }
    dict for {key row} $rows {
        lassign $row orient x0 x1 spans
        dict set rows $key [list $orient $x0 $x1 [lsort -integer -index 0 $spans]]
    }
    return $rows
}

# Free place of a width nearest to a point, inside a box: {distance x y
# orient segment}, or ""
proc free_place {rows width x y box} {
    global site_width
    lassign $box box_x0 box_y0 box_x1 box_y1
    set best ""
    dict for {key row} $rows {
        set row_y [lindex $key 1]
        set dy [expr {abs($row_y - $y)}]
        if {$row_y < $box_y0 || $row_y >= $box_y1 || ($best ne "" && $dy >= [lindex $best 0])} continue
        lassign $row orient row_x0 x1 spans
        set x0 [expr {max($row_x0, $box_x0)}]
        set x1 [expr {min($x1, $box_x1)}]
        if {$x1 - $x0 < $width} continue
        set start $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
            lassign $span busy_start busy_end
            set gap_end [expr {min($busy_start, $x1)}]
            if {$gap_end - $start >= $width} {
                set place [expr {min(max($x - $width / 2, $start), $gap_end - $width)}]
                set place [expr {$row_x0 + (($place - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                if {$place + $width <= $gap_end} {
                    set distance [expr {abs($place + $width / 2 - $x) + $dy}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $place $row_y $orient $key]
                    }
                }
            }
            set start [expr {max($start, $busy_end)}]
            if {$start >= $x1} break
        }
    }
    return $best
}

proc take_place {rows_name key x width} {
    upvar 1 $rows_name rows
    lassign [dict get $rows $key] orient x0 x1 spans
    lappend spans [list $x [expr {$x + $width}]]
    dict set rows $key [list $orient $x0 $x1 [lsort -integer -index 0 $spans]]
}

set rows [row_spans $block]
set clock_net [[$block findBTerm clk] getNet]
set columns [expr {int(ceil([ord::dbu_to_microns [$core dx]] / $spare_pitch))}]
set grid_rows [expr {int(ceil([ord::dbu_to_microns [$core dy]] / $spare_pitch))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $grid_rows}]
set groups 0
set skipped {}

for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * $pitch_x)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * $pitch_y)}]
        set box [list [expr {[$core xMin] + int($column * $pitch_x)}] [expr {[$core yMin] + int($row * $pitch_y)}] \
            [expr {[$core xMin] + int(($column + 1) * $pitch_x)}] [expr {[$core yMin] + int(($row + 1) * $pitch_y)}]]
        set tie_master [$db findMaster $spare_tie]
        if {[free_place $rows [$tie_master getWidth] $x $y $box] eq ""} {
            lappend skipped "${column}_$row"
            continue
        }
        # One tie cell for the gates' inputs and one for the flops'
        set prefix spare_${column}_$row
        set tie_nets [list [odb::dbNet_create $block ${prefix}_tie_lo] [odb::dbNet_create $block ${prefix}_tie_lo_flops]]
        foreach {kind master_name} [concat tie0 $spare_tie tie1 $spare_tie $spare_kinds] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no cell $master_name for spare cells"
            }
            set place [free_place $rows [$master getWidth] $x $y $box]
            if {$place eq ""} {
                error "no free place for $master_name in spare group ${column}_$row"
            }
            lassign $place distance place_x place_y orient segment
            set inst [odb::dbInst_create $block $master ${prefix}_$kind]
            $inst setOrient $orient
            $inst setLocation $place_x $place_y
            $inst setPlacementStatus FIRM
            take_place rows $segment $place_x [$master getWidth]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set iterm [$inst findITerm [$mterm getName]]
                if {$kind in {tie0 tie1}} {
                    $iterm connect [lindex $tie_nets [string index $kind end]]
                } elseif {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {[$mterm getIoType] eq "INPUT"} {
                    $iterm connect [lindex $tie_nets [string match SDFH* $master_name]]
                }
            }
        }
        incr groups
    }
}
set_dont_touch [get_cells spare_*]
global_connect
puts [format "Spare cells: %d groups of %d cells on a %d x %d grid of %.1f x %.1f um, grid cells without rows: %s" \
    $groups [expr {[llength $spare_kinds] / 2 + 2}] $columns $grid_rows \
    [ord::dbu_to_microns $pitch_x] [ord::dbu_to_microns $pitch_y] [expr {[llength $skipped] ? [join $skipped {, }] : "none"}]]
