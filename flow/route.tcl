# Routing stage: global route, repair on its wires, fill, detailed route

set stage_name route
set input_stage cts
source flow/stage_open.tcl
step_done setup

# Global route
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -verbose \
    -congestion_report_file $stage_dir/$design.congestion.rpt
stop_on_overflow
estimate_parasitics -global_routing
restore_constraints
report_stage_timing global_route
step_done global_route

# Repair on the global routes, which then follow the changed nets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental
stop_on_overflow
global_connect
estimate_parasitics -global_routing
restore_constraints
report_stage_timing global_route_repaired
report_clock_tree
report_cell_usage_summary
set setup_slack [worst_slack_at max SS]
if {$setup_slack < $route_slack_floor} {
    error "setup slack of $setup_slack ps at global route is below $route_slack_floor ps: not worth a detailed route"
}
write_guides $stage_dir/$design.guide
write_def $stage_dir/${design}_global.def
step_done repair_timing

# Fill every gap in the rows, taps kept, ahead of the detailed route so that
# the router sees the decaps' metal
filler_placement $fill_cells
global_connect
check_placement -verbose
step_done fill

# Detailed route
detailed_route -output_drc $stage_dir/$design.drc.rpt -verbose 1
report_router_violations $stage_dir/$design.drc.rpt
step_done detailed_route

# Saved ahead of the extraction, which drops the router's patches
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def

# Reports on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/$design.spef
read_spef $stage_dir/$design.spef
restore_constraints
report_routed_stage route
step_done reports
