# Shortest hold paths from one input port on the routed block, with and
# without derates, and the delay calculation of every AO332 arc on them

source checks/layout_session.tcl

set layout [setting VIEWS_DB $build_dir/final/$design.def]
set views_dir [setting VIEWS_DIR $build_dir/views]
set corner [setting PROBE_CORNER SS]
set port_name [setting PROBE_PORT {pwdata[2]}]
set path_count [setting PROBE_PATHS 2]
set cell_pattern [setting PROBE_CELLS AO332*]

proc shortest_paths {port count} {
    find_timing_paths -from $port -path_delay min -group_path_count $count -endpoint_path_count $count \
        -unique_paths_to_endpoint
}

proc report_cell_arcs {paths pattern} {
    set seen {}
    foreach path $paths {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {$previous ne "" && [string match $pattern $master]
                && [get_full_name [get_cells -of_objects $previous]] eq [get_full_name $cell]} {
                set arc "[get_full_name $previous] [get_full_name $pin]"
                if {$arc ni $seen} {
                    lappend seen $arc
                    puts "--- $master [get_full_name $previous] -> [get_full_name $pin]"
                    report_dcalc -from $previous -to $pin -min -digits 3
                }
            }
            set previous $pin
        }
    }
    if {![llength $seen]} {
        error "no $pattern cell on the paths"
    }
}

run_check pwdata_hold_probe {
    foreach lib $slow_libs {
        read_liberty [string map [list _SS_ _${corner}_] $lib]
    }
    load_layout $layout
    read_spef $views_dir/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_operating_conditions -analysis_type on_chip_variation
    set port [get_ports $port_name]

    foreach derates {with without} {
        if {$derates eq "without"} {
            unset_timing_derate
        }
        puts "=== $corner, $derates derates: $port_name, $path_count shortest hold paths"
        report_checks -from $port -path_delay min -group_path_count $path_count -endpoint_path_count $path_count \
            -unique_paths_to_endpoint -format full_clock_expanded -fields {input_pin slew cap} -digits 2
        set paths [shortest_paths $port $path_count]
        foreach path $paths {
            puts "Endpoint [get_full_name [get_property $path endpoint]] slack [sta::time_sta_ui [$path slack]]"
        }
        report_cell_arcs $paths $cell_pattern
    }
}
