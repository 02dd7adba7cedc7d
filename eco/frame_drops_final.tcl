# Release 1.1 final database: a repair round where the extracted ECO misses
# the margins, then the files that sign-off reads

set stage_name v1_1/final
set input_stage v1_1/route
source flow/stage_open.tcl
source eco/eco_steps.tcl
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]
step_done setup

# The hold margin can be raised from the environment to try the repair round
set hold_margin [setting ECO_HOLD_MARGIN $eco_hold_margin]
lassign [extracted_timing routed] setup_slack hold_slack limit_count
puts [format "Routed ECO: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limit_count]
step_done check

# Repair may add buffers anywhere, and size only the ECO's own logic, since
# every release 1.0 cell keeps its master and place.
if {$setup_slack < $eco_setup_margin || $hold_slack < $hold_margin || $limit_count > 0} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        if {![string match *.eco_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin {*}[tool_options eco_repair_setup]
    repair_hold $hold_margin {*}[tool_options eco_repair_hold]

    set changed {}
    set kept {}
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            dict set kept $name 1
        } else {
            lappend changed $inst
        }
    }
    puts "ECO: repair added or sized [llength $changed] cells"
    clear_fill_around $changed
    place_new_cells $kept
    route_again [cell_nets $changed]
    step_done repair
    write_db $stage_dir/$design.odb
    write_def $stage_dir/$design.def
} else {
    puts "ECO: no repair round needed"
    foreach suffix {odb def} {
        file copy -force $build_dir/$input_stage/$design.$suffix $stage_dir/$design.$suffix
        file mtime $stage_dir/$design.$suffix [clock seconds]
    }
}
file copy -force $build_dir/$input_stage/$design.scan_chains $stage_dir/$design.scan_chains
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $stage_dir/$design.v

lassign [extracted_timing final] setup_slack hold_slack limit_count
report_routed_stage final
puts "Limit violations: $limit_count"
step_done reports
