# Worst setup paths through the rank units at the slow corner, with their split of cell and wire delay

source checks/layout_session.tcl

set path_count 200
set rank_pattern *u_rank*

# Late clock arrival at a register's clock pin in one scene, in ps
proc clock_arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no rising $clock arrival at [get_full_name $pin] in scene $scene"
    }
    return $late
}

proc register_clock_pin {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    error "no clock pin on the register of [get_full_name $pin]"
}

# Launch of a path in ps: the clock arrival at the launching register, or the
# arrival at the input port.
proc launch_time {path_end scene} {
    set first [lindex [$path_end points] 0]
    if {[sta::Pin_is_top_level_port [$first pin]]} {
        return [sta::time_sta_ui [$first arrival]]
    }
    clock_arrival [register_clock_pin [$first pin]] [get_name [$path_end startpoint_clock]] $scene
}

# Launch, cell and wire delay of a path in ps. A step that ends on a cell's
# output is cell delay (clock to output included), and every other step, onto
# an input pin or an output port, is wire delay.
proc split_path {path_end launch} {
    set points [$path_end points]
    set start [sta::time_sta_ui [[lindex $points 0] arrival]]
    set cell [expr {$start - $launch}]
    set previous $start
    set wire 0.0
    set stages 1
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set arrival [sta::time_sta_ui [$point arrival]]
        set step [expr {$arrival - $previous}]
        if {[sta::pin_direction $pin] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
            set cell [expr {$cell + $step}]
            incr stages
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous $arrival
    }
    list $cell $wire $stages
}

# The same pins and edges in another scene
proc same_path {path_end scene} {
    set points [$path_end points]
    set options {}
    foreach point $points kind [concat from [lrepeat [expr {[llength $points] - 2}] through] to] {
        set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
        lappend options -${edge}_$kind [$point pin]
    }
    set found [find_timing_paths {*}$options -path_delay max -scenes $scene]
    if {[llength $found] != 1} {
        error "[llength $found] paths in scene $scene along [get_full_name [[lindex $points 0] pin]] -> [get_full_name [[lindex $points end] pin]]"
    }
    return [lindex $found 0]
}

# Routed length in um of the net at a pin
proc net_length {pin} {
    global block
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
        return 0.0
    }
    set wire [[sta::sta_to_db_net $net] getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    expr {double([$wire getLength]) / [$block getDefUnits]}
}

proc path_length {path_end} {
    set length 0.0
    foreach point [lrange [$path_end points] 0 end-1] {
        set pin [$point pin]
        if {[sta::pin_direction $pin] eq "output" || [sta::Pin_is_top_level_port $pin]} {
            set length [expr {$length + [net_length $pin]}]
        }
    }
    return $length
}

proc path_lane {path_end} {
    foreach point [$path_end points] {
        if {[regexp {g_lane\[(\d+)\][./]u_lane[./]u_rank} [get_full_name [$point pin]] -> lane]} {
            return $lane
        }
    }
    error "no lane's rank unit on the path to [get_full_name [$path_end endpoint]]"
}

proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}
}

run_check rank_paths {
    set database [setting CHECK_DB ""]
    set report_file [setting RANK_REPORT $build_dir/reports/rank_paths.rpt]
    set block [load_layout $database]
    if {![is_routed $block] && [setting CHECK_SPEF ""] eq ""} {
        error "$database has no routed wires (CHECK_SPEF can name parasitics)"
    }

    # Scenes: routed wires, and pin loads alone
    foreach lib $slow_libs {
        read_liberty $lib
    }
    source $platform_dir/setRC.tcl
    lassign [layout_parasitics $block [setting CHECK_DIR $build_dir/checks/rank_paths]] spef source
    read_spef -name routed $spef
    define_scene wired -liberty $slow_libs -spef routed
    define_scene bare -liberty $slow_libs
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]

    # Every lane's rank unit
    set rank_pins [get_pins $rank_pattern/*]
    if {[llength $rank_pins] == 0} {
        error "no pins match $rank_pattern"
    }
    set lanes [lsort -unique [lmap pin $rank_pins { regsub {\.?u_rank.*} [get_full_name $pin] {} }]]
    puts "Rank units: [llength $lanes] ([join $lanes {, }]), [llength $rank_pins] pins"

    set path_ends [find_timing_paths -through $rank_pins -path_delay max -sort_by_slack -scenes wired \
                       -group_path_count $path_count -endpoint_path_count 1]
    set path_ends [lrange $path_ends 0 [expr {$path_count - 1}]]
    if {[llength $path_ends] == 0} {
        error "no setup paths through the rank units"
    }

    # Each path with wires and again with pin loads alone
    set rows {}
    set failing 0
    set total_cell 0.0
    set total_wire 0.0
    set wire_delays {}
    set lane_counts {}
    set index 0
    foreach path_end $path_ends {
        incr index
        set slack [sta::time_sta_ui [$path_end slack]]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set launch [launch_time $path_end wired]
        lassign [split_path $path_end $launch] cell wire stages
        set data [expr {$arrival - $launch}]

        set bare_end [same_path $path_end bare]
        set bare_data [expr {[sta::time_sta_ui [$bare_end data_arrival_time]] - [launch_time $bare_end bare]}]
        set wire_delay [expr {$data - $bare_data}]
        set length [path_length $path_end]
        set lane [path_lane $path_end]
        dict incr lane_counts $lane
        lappend wire_delays $wire_delay
        if {$index == 1} {
            set worst_end $path_end
            set worst_bare $bare_end
            set worst_wire $wire_delay
            set worst_length $length
        }

        if {$slack < 0} {
            incr failing
        }
        set total_cell [expr {$total_cell + $cell}]
        set total_wire [expr {$total_wire + $wire}]
        lappend rows [format "%4d %8.1f %8.1f %7.1f %7.1f %7.1f %6.1f %6d %7.1f %7.1f %6.1f %7.1f %4d  %s -> %s" \
            $index $slack $arrival $launch $cell $wire [expr {100.0 * $cell / max($cell + $wire, 1e-9)}] $stages \
            $bare_data $wire_delay [expr {100.0 * $wire_delay / $period}] $length $lane \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
    }
    set worst [sta::time_sta_ui [[lindex $path_ends 0] slack]]
    set cell_share [expr {100.0 * $total_cell / max($total_cell + $total_wire, 1e-9)}]
    set median_wire [median $wire_delays]

    # Stages of the worst path: pins, cells, steps with and without wires, net lengths
    set stage_rows {}
    set previous {}
    foreach point [$worst_end points] bare_point [$worst_bare points] {
        set pin [$point pin]
        set arrival [sta::time_sta_ui [$point arrival]]
        set bare_arrival [sta::time_sta_ui [$bare_point arrival]]
        if {$previous eq ""} {
            set step [expr {$arrival - [launch_time $worst_end wired]}]
            set bare_step [expr {$bare_arrival - [launch_time $worst_bare bare]}]
        } else {
            lassign $previous previous_arrival previous_bare
            set step [expr {$arrival - $previous_arrival}]
            set bare_step [expr {$bare_arrival - $previous_bare}]
        }
        set previous [list $arrival $bare_arrival]
        set cell_type port
        if {![sta::Pin_is_top_level_port $pin]} {
            set cell_type [get_property [get_cells -of_objects $pin] ref_name]
        }
        set length ""
        if {[sta::pin_direction $pin] eq "output" || [sta::Pin_is_top_level_port $pin]} {
            if {$point ne [lindex [$worst_end points] end]} {
                set length [format %.1f [net_length $pin]]
            }
        }
        lappend stage_rows [format "  %-60s %-22s %s %7.1f %7.1f %7s" [get_full_name $pin] $cell_type \
            [$point edge] $step $bare_step $length]
    }

    file mkdir [file dirname $report_file]
    set report [open $report_file w]
    puts $report "# Worst setup paths through the rank units at the slow corner (SS)"
    puts $report "# Generated by make rank-paths (checks/rank_paths.tcl) from $database,"
    puts $report "# $source, propagated clocks and $sdc_file"
    puts $report ""
    puts $report "Summary"
    puts $report ""
    puts $report [format "  Paths %d, worst slack %.1f ps, %d failing" [llength $path_ends] $worst $failing]
    puts $report "  Paths per lane: [join [lmap lane [lsort -integer [dict keys $lane_counts]] { format {lane %d %d} $lane [dict get $lane_counts $lane] }] {, }]"
    puts $report [format "  Wire delay (data path delay less that with pin loads alone), median path: %.1f ps, %.1f%% of the %.0f ps clock period" \
        $median_wire [expr {100.0 * $median_wire / $period}] $period]
    puts $report [format "  Wire delay, worst path: %.1f ps, %.1f%% of the clock period, %.1f um of routed nets" \
        $worst_wire [expr {100.0 * $worst_wire / $period}] $worst_length]
    puts $report "  Worst path: [get_full_name [$worst_end startpoint]] -> [get_full_name [$worst_end endpoint]]"
    puts $report ""
    puts $report "Worst path by stage: step to each pin in ps, with wires and with pin loads alone, and the"
    puts $report "routed length in um of the net that each output drives"
    puts $report ""
    puts $report [format "  %-60s %-22s %s %7s %7s %7s" Pin Cell Edge Wired Pins Net]
    foreach row $stage_rows {
        puts $report $row
    }
    puts $report ""
    puts $report "Paths"
    puts $report ""
    puts $report "One path for each endpoint, the worst $path_count endpoints, times in ps. Launch is the clock"
    puts $report "arrival at the launching register, or the arrival at the input port. Cells and Wires split"
    puts $report "the data path delay (arrival less launch) by step. A wire's step runs from its driver's"
    puts $report "output to the load's input, and its capacitance shows in the delay of the cell that drives"
    puts $report "it, so Wires is small. Pins is the data path delay of the same pins and edges timed with"
    puts $report "pin loads alone, without parasitics or wire estimates. WireDly is the data path delay less"
    puts $report "Pins, the delay that the wires cause in all, and Per% its share of the clock period. Length"
    puts $report "sums the routed length of every net on the data path. Stages counts the cells on the path,"
    puts $report "the launching register included."
    puts $report ""
    puts $report [format "  Cells %.0f%% and wires %.0f%% of the data paths by step" $cell_share [expr {100.0 - $cell_share}]]
    puts $report ""
    puts $report [format "%4s %8s %8s %7s %7s %7s %6s %6s %7s %7s %6s %7s %4s  %s" Rank Slack Arrival Launch Cells Wires \
        Cell% Stages Pins WireDly Per% Length Lane "Startpoint -> endpoint"]
    foreach row $rows {
        puts $report $row
    }
    close $report

    puts [format "Rank unit paths: %d, worst slack %.1f ps, %d failing, wires %.1f ps (%.1f%% of the period) at the median and %.1f ps (%.1f%%) on the worst" \
        [llength $path_ends] $worst $failing $median_wire [expr {100.0 * $median_wire / $period}] \
        $worst_wire [expr {100.0 * $worst_wire / $period}]]
    puts "Report: $report_file"
    report_item [expr {[llength $path_ends] == $path_count}] rank_paths \
        "[llength $path_ends] of $path_count paths reported"
}
