# ECO stage: repair of what the routed and extracted block still misses, then
# the final database, DEF and netlist

set stage_name final
set input_stage route
source flow/stage_open.tcl
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]
step_done setup

proc extract_wires {name} {
    global platform_dir stage_dir design
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $stage_dir/$design.$name.spef
    read_spef $stage_dir/$design.$name.spef
    restore_constraints
}

# Pins beyond a slew, capacitance or fanout limit
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    regexp -all {\(VIOLATED\)} $text
}

# Each signal net with its pins, and the master, place and orientation of
# their cells
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Threshold voltage by slack on the routed wires. The swaps leave cells and
# wires in place, so they are saved as they stand, ahead of the extraction
# below, which drops the router's patches.
read_spef $build_dir/route/$design.spef
restore_constraints
report_stage_timing route_wires
source flow/vt_swap.tcl
report_vt_mix routed
puts "Port path cells back to LVT: [keep_port_paths_lvt]"
set vt_swaps [swap_vt SL L $eco_vt_margin $vt_thresholds]
incr vt_swaps [swap_vt L R $eco_vt_margin $vt_thresholds]
report_vt_mix swapped
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
step_done vt_swap

extract_wires routed
report_stage_timing routed
set setup_slack [worst_slack_at max SS]
set hold_slack [worst_hold_slack]
set limit_count [limit_violations]
puts [format "Routed block: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limit_count]
step_done check

# Hold cells that the extracted wires don't need
#
# Hold is repaired on the global routes, where 236 of release 4.0's 880 hold
# cells padded paths that met hold with the margin on the final wires. A cell
# goes when the worst hold path through it, in either mode at either corner,
# keeps the margin with every hold cell of that path taken out. Cells on one
# path go together, and a path that shares them with another is repaired
# below if it falls short.
set hold_cell_pattern {^hold[0-9]+$}
lift_reset_hold_exceptions
set unneeded_hold_cells {}
set kept_hold_cells 0
foreach inst [$block getInsts] {
    if {![regexp $hold_cell_pattern [$inst getName]]} continue
    set pin [get_pins [$inst getName]/A]
    set needed 0
    set timed 0
    foreach scene {SS FF shift_SS shift_FF} {
        set path_ends [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1]
        if {![llength $path_ends]} continue
        incr timed
        set path_end [lindex $path_ends 0]
        set padding 0.0
        set previous ""
        foreach point [$path_end points] {
            set point_pin [$point pin]
            if {$previous ne "" && ![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"
                && [regexp $hold_cell_pattern [get_full_name [get_cells -of_objects $point_pin]]]} {
                set padding [expr {$padding + [$point arrival] - [$previous arrival]}]
            }
            set previous $point
        }
        if {[sta::time_sta_ui [expr {[$path_end slack] - $padding}]] < $eco_hold_margin} {
            set needed 1
            break
        }
    }
    if {$needed || !$timed} {
        incr kept_hold_cells
    } else {
        lappend unneeded_hold_cells $inst
    }
}
restore_constraints
puts "Hold cells: [expr {$kept_hold_cells + [llength $unneeded_hold_cells]}], [llength $unneeded_hold_cells] not needed on the extracted wires"
step_done hold_cells

# One round of repair where anything misses its margin. Cells move only where
# they were resized or added, and every net whose pins changed or moved loses
# its wires, which the incremental global route and the detailed route then
# lay again.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $limit_count > 0
    || [llength $unneeded_hold_cells]} {
    set before [net_signatures]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental

    # Each unneeded hold cell's loads go back to the net that fed it
    foreach inst $unneeded_hold_cells {
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        if {[llength [$output_net getBTerms]]} {
            error "hold cell [$inst getName] drives a port"
        }
        foreach iterm [$output_net getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input_net
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
    puts "ECO: [llength $unneeded_hold_cells] hold cells taken out"
    # The round's own new wires left one pin of run 11b at 320.1 ps against
    # its 320 ps slew limit after a repair without a margin, so the repair
    # keeps 10% of slew and load in hand.
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $eco_setup_margin {*}[tool_options eco_repair_setup]
    repair_hold $eco_hold_margin {*}[tool_options eco_repair_hold]

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set after [net_signatures]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "ECO: $touched nets rerouted"
    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $stage_dir/$design.drc.rpt -verbose 1
    report_router_violations $stage_dir/$design.drc.rpt
    step_done eco_route

    # Saved ahead of the last extraction, which drops the router's patches
    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
} else {
    # Without a round the files saved after the swaps are the final ones
    puts "ECO: no round needed"
}
set physical_cells [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_cells $stage_dir/$design.v

# Reports on extracted wires
extract_wires final
report_routed_stage final
puts "Limit violations: [limit_violations]"
step_done reports
