# Clock insertion at the slow corner, and the spread of the port registers' clock arrivals

source checks/layout_session.tcl

set latency_limit 350

proc late_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at [get_full_name $pin] ($arrival)"
    }
    return $arrival
}

proc clock_pins_of {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input"
            && ([get_property $pin is_register_clock] || [get_property $pin is_clock])} {
            lappend found $pin
        }
    }
    return $found
}

proc spread {arrivals mean} {
    set low [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
    set high [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    format "%+.1f / %+.1f ps from the mean" $low $high
}

run_check clock_insertion {
    set block [load_layout [setting CHECK_DB ""]]
    set source [time_layout $block [setting CHECK_DIR $build_dir/checks/clock_insertion] always]
    puts "Clock insertion at SS of [setting CHECK_DB {}] ($source)"
    puts "Latencies are late rising edges with the constraints' derates and port drivers."

    # Register clock pins: flops from the timer's list, SRAM clock pins by macro
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set macro_clocks [clock_pins_of [sta::db_inst_to_sta $inst]]
        if {![llength $macro_clocks]} {
            error "macro [$inst getName] has no clock pin"
        }
        foreach pin $macro_clocks {
            dict set sinks [get_full_name $pin] $pin
            dict set macro_pins [get_full_name $pin] 1
        }
    }

    # Latency by clock and kind of sink
    set groups {}
    set unclocked {}
    foreach {name pin} $sinks {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {[llength $clocks] != 1} {
            lappend unclocked "$name ([llength $clocks] clocks)"
            continue
        }
        set clock [lindex $clocks 0]
        set kind [expr {[dict exists $macro_pins $name] ? "SRAM clock pins" : "flops"}]
        set key "$clock $kind"
        set origin [get_property [lindex [get_property [get_clocks $clock] sources] 0] arrival_max_rise]
        dict lappend groups $key [list [expr {[late_arrival $pin] - $origin}] $name]
    }
    if {[llength $unclocked]} {
        report_item 0 clock_sinks "[llength $unclocked] register clock pins not reached by exactly one clock,\
            first [lrange $unclocked 0 2]"
    }
    foreach key {"clk flops" "clk SRAM clock pins" "pclk flops"} {
        if {![dict exists $groups $key]} {
            error "no $key found"
        }
        set sorted [lsort -real -index 0 [dict get $groups $key]]
        lassign [lindex $sorted 0] least least_pin
        lassign [lindex $sorted end] most most_pin
        puts [format "%-20s %6d  %6.1f to %6.1f ps, latest at %s" $key [llength $sorted] $least $most $most_pin]
    }

    # Port registers: pixel input registers and record output registers
    set pixel_registers {}
    foreach path_end [find_timing_paths -from [get_ports s_axis_pix_*] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path_end endpoint]]
        foreach pin [clock_pins_of $cell] {
            dict set pixel_registers [get_full_name $pin] [late_arrival $pin]
        }
    }
    set record_registers {}
    foreach path_end [find_timing_paths -to [get_ports {m_axis_rec_tdata* m_axis_rec_tvalid m_axis_rec_tlast}] \
                          -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set cell [get_cells -of_objects [get_property $path_end startpoint]]
        foreach pin [clock_pins_of $cell] {
            dict set record_registers [get_full_name $pin] [late_arrival $pin]
        }
    }
    if {[dict size $pixel_registers] == 0 || [dict size $record_registers] == 0} {
        error "found [dict size $pixel_registers] pixel input and [dict size $record_registers] record output registers"
    }
    set port_arrivals [concat [dict values $pixel_registers] [dict values $record_registers]]
    set total 0.0
    foreach arrival $port_arrivals {
        set total [expr {$total + $arrival}]
    }
    set mean [expr {$total / [llength $port_arrivals]}]
    puts [format "Port registers: %d pixel inputs, %d record outputs, mean clock arrival %.1f ps" \
        [dict size $pixel_registers] [dict size $record_registers] $mean]
    puts "  pixel inputs   [spread [dict values $pixel_registers] $mean]"
    puts "  record outputs [spread [dict values $record_registers] $mean]"

    # Limit on the core clock
    set worst 0.0
    set worst_pin ""
    foreach key {"clk flops" "clk SRAM clock pins"} {
        foreach entry [dict get $groups $key] {
            if {[lindex $entry 0] > $worst} {
                lassign $entry worst worst_pin
            }
        }
    }
    report_item [expr {$worst <= $latency_limit}] clock_insertion \
        [format "%.1f ps at most from clk (%s), limit %d ps" $worst $worst_pin $latency_limit]
}
