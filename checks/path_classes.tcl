# Setup slack at the slow corner by path class (Lampasas-VCC specification,
# The 1.25 GHz grade): every clk endpoint's worst path, classed by its start
# and end, with each class's worst path, its stages and its threshold mix
#
# CHECK_DB names the layout, PATH_CLASS_REPORT the report to write. The report
# is a study aid and judges nothing, so the check fails only where it cannot
# run or where an endpoint falls in no class.

source checks/layout_session.tcl

# Classes, first match wins: name, start pattern, end pattern (Tcl regular
# expressions on full pin or port names; an empty pattern matches anything)
set classes {
    tracker_position    {u_tracker\.(ahead|pos)}       {u_tracker\.pos}
    correction_loop     {g_lane}                         {u_tracker\.}
    peak_to_integrator  {u_peak\.out_peak}              {u_integrator\.}
    tready              {^m_axis_rec_tready$}            {}
    record_outputs      {}                               {^m_axis_rec_}
    pixel_inputs        {^s_axis_pix_}                   {}
    sram_read           {u_macro/}                       {}
    sram_write          {}                               {u_macro/}
    clock_gate_enable   {}                               {/ENA$}
    rank_network        {}                               {u_rank\.}
    classifier          {}                               {u_classifier\.}
    peak_select         {}                               {u_peak\.}
    integrator          {}                               {u_integrator\.}
    correlator          {}                               {u_correlator\.}
    window_extract      {}                               {u_extract\.}
    tracker_other       {}                               {u_tracker\.}
    neighbor_gather     {}                               {u_gather\.}
    packer              {}                               {u_packer\.}
    record_fifo         {}                               {u_fifo\.}
    window_slab         {}                               {u_window\.}
    line_buffers        {}                               {u_line_buffers\.}
    pixel_in            {}                               {u_pixel_in\.}
    configuration       {}                               {u_(config|apb|reset|sync)}
    other_ports         {^[a-z_]+(\[[0-9]+\])?$}         {}
    other_outputs       {}                               {^[a-z_]+(\[[0-9]+\])?$}
    lane_other          {}                               {g_lane}
}

# Loops timed on their own: name, start registers, end registers
set loops {
    correction_loop     {g_lane*u_correlator.score*}     {u_tracker.ahead*}
    tracker_position    {u_tracker.ahead*}               {u_tracker.pos*}
    peak_to_integrator  {g_lane*u_peak.out_peak*}        {g_lane*u_integrator.row_sum*}
}

proc class_of {start end} {
    foreach {name start_pattern end_pattern} $::classes {
        if {($start_pattern eq "" || [regexp -- $start_pattern $start]) &&
                ($end_pattern eq "" || [regexp -- $end_pattern $end])} {
            return $name
        }
    }
    return ""
}

proc vt_of {cell_name} {
    set master [get_property [get_cells $cell_name] ref_name]
    if {[string match *_ASAP7_75t_SL $master]} { return SLVT }
    if {[string match *_ASAP7_75t_L $master]} { return LVT }
    if {[string match *_ASAP7_75t_R $master]} { return RVT }
    return other
}

run_check path_classes {
    set block [load_layout [setting CHECK_DB ""]]
    set report_file [setting PATH_CLASS_REPORT ""]
    if {$report_file eq ""} {
        error "PATH_CLASS_REPORT is not set"
    }
    set timing [time_layout $block [setting CHECK_DIR build/checks/path_classes]]

    set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack -to [get_clocks clk]]
    if {[llength $paths] == 0} {
        error "no setup path to clk"
    }
    set counted {}
    set worst {}
    foreach path $paths {
        set start [get_full_name [$path startpoint]]
        set end [get_full_name [$path endpoint]]
        set class [class_of $start $end]
        if {$class eq ""} {
            error "no class for the path from $start to $end"
        }
        set slack [sta::time_sta_ui [$path slack]]
        dict incr counted $class
        foreach {bound key} {0 below_0 30 below_30 60 below_60} {
            if {$slack < $bound} {
                dict incr counted $class,$key
            }
        }
        if {![dict exists $worst $class]} {
            dict set worst $class $path
        }
    }

    set out [open $report_file w]
    puts $out "# Setup slack by path class at SS, clk endpoints, written by checks/path_classes.tcl"
    puts $out "# layout: [setting CHECK_DB {}]"
    puts $out "# timing: $timing"
    puts $out [format "%-20s %9s %9s %9s %9s %10s  %s" class endpoints "<0 ps" "<30 ps" "<60 ps" worst_ps \
        "worst path: stages, SLVT/LVT/RVT cells, start -> end"]
    set rows {}
    foreach {name start_pattern end_pattern} $classes {
        if {![dict exists $worst $name]} {
            continue
        }
        set path [dict get $worst $name]
        set mix [dict create SLVT 0 LVT 0 RVT 0 other 0]
        set stages 0
        foreach point [$path points] {
            set pin [$point pin]
            if {[sta::Pin_is_top_level_port $pin] || [sta::pin_direction $pin] ne "output"} {
                continue
            }
            incr stages
            dict incr mix [vt_of [get_name [get_cells -of_objects $pin]]]
        }
        set count {}
        foreach key {below_0 below_30 below_60} {
            lappend count [expr {[dict exists $counted $name,$key] ? [dict get $counted $name,$key] : 0}]
        }
        lappend rows [list [sta::time_sta_ui [$path slack]] [format "%-20s %9d %9d %9d %9d %10.1f  %d, %d/%d/%d, %s -> %s" \
            $name [dict get $counted $name] {*}$count [sta::time_sta_ui [$path slack]] $stages \
            [dict get $mix SLVT] [dict get $mix LVT] [dict get $mix RVT] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]]
    }
    foreach row [lsort -real -index 0 $rows] {
        puts $out [lindex $row 1]
    }

    # The table counts an end once, under its worst path's class, so a loop
    # whose ends have worse paths from elsewhere is timed here on its own
    puts $out ""
    puts $out [format "%-20s %10s  %s" loop worst_ps "worst path: start -> end"]
    foreach {name from to} $loops {
        set from_cells [get_cells -quiet $from]
        set to_cells [get_cells -quiet $to]
        if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
            error "no registers for the loop $name"
        }
        set path [lindex [find_timing_paths -path_delay max -from $from_cells -to $to_cells] 0]
        if {$path eq ""} {
            error "no path for the loop $name"
        }
        puts $out [format "%-20s %10.1f  %s -> %s" $name [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
    close $out
    puts "Path classes: [llength $paths] clk endpoints in [llength $rows] classes, $timing, report in $report_file"
}
