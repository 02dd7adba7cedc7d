# Power grid: M1/M2 rails, M8/M9 mesh, block pins on M9
#
# pdngen lays the rails, the M9 straps and a via stack from each rail to each
# M9 strap that crosses it. The M8 straps are drawn afterwards, each over a
# rail of its own net, where they join the existing stacks at their M8
# landing pads. Laid by pdngen between two rails, an M8 strap came within
# 0.015 um of the other net's landing pads (the deck's M8.S.1); laid over a
# rail, pdngen drops that rail's stacks and leaves the rail unconnected.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
# The M9 straps run to the north and south die edges, where the straps of
# the instances abutted in the column meet them.
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Single cuts of least width down to the rails keep M3 to M7 open for signals.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7 M8}
# pdngen's default arrays break the deck's V6 and V8 spacing; a wider cut pitch keeps them apart.

# Macros: M5 and M6 straps over each macro, from its M4 supply pins up to the
# M9 straps. A stack straight from M4 to M9 gets a single V5 cut, since the
# kit's only multi-cut V5 rule wants M6 straps of 0.288 um: at one or two
# crossings a register file that left 3.3% of drop in those cuts.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $regfile_master $ram_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_strap_offset
add_pdn_stripe -grid macros -layer M6 -width $macro_m6_width -pitch $macro_m6_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch 0.114
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M9} -cut_pitch 0.114

pdngen

# M8 straps: one every mesh_pitch over a VDD rail, the first mesh_offset above
# the core's lower edge, and one over the VSS rail half a pitch on. Each runs
# along its rail's segment between the outermost M9 stacks on it, so it stays
# off the macros, and takes the rail's width up to the strap's.
proc rail_stacks {net_name} {
    # {y {{x_min x_max} ..}} of the M8 landing pads of the stacks on each rail
    set stacks {}
    set pads {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            dict lappend pads [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
            set via [$box getBlockVia]
            if {[[$via getBottomLayer] getName] ne "M8" || [[$via getTopLayer] getName] ne "M9"} continue
            lassign [$box getViaXY] x y
            # A stack cut short by a rail's end has an M8 pad beyond its cut,
            # which the strap must cover, or its end leaves a step too short
            # for the deck.
            set x_min [$box xMin]
            set x_max [$box xMax]
            if {[dict exists $pads $y]} {
                foreach pad [dict get $pads $y] {
                    lassign $pad pad_min pad_max
                    if {$pad_min < $x_max && $x_min < $pad_max} {
                        set x_min [expr {min($x_min, $pad_min)}]
                        set x_max [expr {max($x_max, $pad_max)}]
                    }
                }
            }
            dict lappend stacks $y [list $x_min $x_max]
        }
    }
    return $stacks
}
proc draw_mesh_straps {} {
    global mesh_width mesh_pitch mesh_offset
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set pitch_rows [expr {round([ord::microns_to_dbu $mesh_pitch] / double($row_height))}]
    set first_row [expr {round([ord::microns_to_dbu $mesh_offset] / double($row_height))}]
    if {$pitch_rows % 2 != 0 || ($pitch_rows / 2) % 2 != 1} {
        error "mesh pitch of $pitch_rows rows does not put the VSS strap on a VSS rail"
    }
    set half_width [expr {[ord::microns_to_dbu $mesh_width] / 2}]
    set m8 [[ord::get_db_tech] findLayer M8]
    foreach {net_name start} [list VDD $first_row VSS [expr {$first_row + $pitch_rows / 2}]] {
        set net [$block findNet $net_name]
        set swire [lindex [$net getSWires] 0]
        set drawn 0
        dict for {y pads} [rail_stacks $net_name] {
            set row [expr {($y - [$core yMin]) / double($row_height)}]
            if {abs($row - round($row)) > 1e-6} continue
            set row [expr {round($row)}]
            if {($row - $start) % $pitch_rows != 0} continue
            # Rail segments: pads on one rail, split where macros cut it
            set pads [lsort -integer -index 0 $pads]
            set segment_start [lindex $pads 0 0]
            set segment_end [lindex $pads 0 1]
            foreach pad [lrange $pads 1 end] {
                lassign $pad x_min x_max
                if {[rail_gap $net_name $y $segment_end $x_min]} {
                    odb::dbSBox_create $swire $m8 $segment_start [expr {$y - $half_width}] \
                        $segment_end [expr {$y + $half_width}] STRIPE
                    incr drawn
                    set segment_start $x_min
                }
                set segment_end $x_max
            }
            odb::dbSBox_create $swire $m8 $segment_start [expr {$y - $half_width}] \
                $segment_end [expr {$y + $half_width}] STRIPE
            incr drawn
        }
        if {$drawn == 0} {
            error "no $net_name rail with stacks lies where the M8 straps go"
        }
        puts "M8 straps on $net_name: $drawn"
    }
}
# True where the net's M2 rail at y does not run unbroken from x_from to x_to
proc rail_gap {net_name y x_from x_to} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
            if {[$box yMin] <= $y && [$box yMax] >= $y && [$box xMin] <= $x_from && [$box xMax] >= $x_to} {
                return 0
            }
        }
    }
    return 1
}
draw_mesh_straps

# The kit gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
