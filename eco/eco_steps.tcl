# Steps shared by the release 1.1 ECO stages

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fill and decap cells within 2 um along the row and 0.6 um across it of
# each cell's place go, which frees sites for the legalizer next to it
proc clear_fill_around {cells} {
    set block [ord::get_db_block]
    set fill_by_row {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} continue
        set box [$inst getBBox]
        dict lappend fill_by_row [$box yMin] [list $inst [$box xMin] [$box xMax] [$box yMax]]
    }
    set dbu [$block getDbUnitsPerMicron]
    set half_width [expr {round(2.0 * $dbu)}]
    set half_height [expr {round(0.6 * $dbu)}]
    set removed 0
    foreach inst $cells {
        lassign [inst_centre $inst] x y
        set height [[$inst getMaster] getHeight]
        dict for {row_y fills} $fill_by_row {
            if {$row_y > $y + $half_height || $row_y < $y - $half_height - 2 * $height} continue
            set kept {}
            foreach fill $fills {
                lassign $fill other x_min x_max y_max
                if {$x_max > $x - $half_width && $x_min < $x + $half_width && $y_max > $y - $half_height} {
                    odb::dbInst_destroy $other
                    incr removed
                } else {
                    lappend kept $fill
                }
            }
            dict set fill_by_row $row_y $kept
        }
    }
    return $removed
}

# Legalization that moves only cells outside the start set
proc place_new_cells {start_cells} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Nets of the given cells, supplies aside
proc cell_nets {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# The nets lose their wires, and the incremental global route and the
# detailed route lay them again
proc route_again {nets} {
    global stage_dir design fill_cells
    set nets [lsort -unique $nets]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [llength $nets] nets rerouted"
    filler_placement -prefix ECO_FILL_ $fill_cells
    global_connect
    global_route -end_incremental
    stop_on_overflow
    detailed_route -output_drc $stage_dir/$design.drc.rpt -verbose 1
    report_router_violations $stage_dir/$design.drc.rpt
}

# Worst setup slack at SS, worst hold slack and the count of slew,
# capacitance and fanout violations, on freshly extracted wires
proc extracted_timing {name} {
    global platform_dir stage_dir design
    set spef $stage_dir/$design.$name.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    restore_constraints
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    list [worst_slack_at max SS] [worst_hold_slack] [regexp -all {\(VIOLATED\)} $text]
}
