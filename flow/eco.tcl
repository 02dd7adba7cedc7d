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

extract_wires routed
report_stage_timing routed
set setup_slack [worst_slack_at max SS]
set hold_slack [worst_hold_slack]
set limit_count [limit_violations]
puts [format "Routed block: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limit_count]
step_done check

# One round of repair where anything misses its margin. Cells move only where
# they were resized or added, and every net whose pins changed or moved loses
# its wires, which the incremental global route and the detailed route then
# lay again.
if {$setup_slack < $eco_setup_margin || $hold_slack < $eco_hold_margin || $limit_count > 0} {
    set before [net_signatures]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_design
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
    # Without a round the routed files are the final ones. The session's own
    # copy has been through an extraction and may have lost the router's
    # patches.
    puts "ECO: no round needed"
    file copy -force $build_dir/route/$design.odb $stage_dir/$design.odb
    file copy -force $build_dir/route/$design.def $stage_dir/$design.def
}
set physical_cells [list $tap_master {*}$fill_cells]
write_verilog -remove_cells $physical_cells $stage_dir/$design.v

# Reports on extracted wires
extract_wires final
report_routed_stage final
puts "Limit violations: [limit_violations]"
step_done reports
