# Clock arrivals at SS and FF: insertion against the limit, macro clock pins and port registers

source checks/layout_session.tcl

set latency_limit 350

# Late rising-edge arrival from the clock's own port
proc late_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no $clock arrival at [get_full_name $pin] at $corner"
    }
    return [expr {$late - [dict get $::port_arrivals $clock $corner]}]
}

proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

proc only_clock {pin} {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is reached by [llength $clocks] clocks ([join $clocks {, }])"
    }
    return [lindex $clocks 0]
}

# Clock gates pass the clock on and are no sinks
proc is_clock_gate {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $pin is_clock]} {
            return 1
        }
    }
    return 0
}

proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

# Bus name of a port: s_axis_pix_tdata[3] -> s_axis_pix_tdata
proc port_group {port} {
    regsub {\[[0-9]+\]$} [get_full_name $port] "" name
    return $name
}

run_check clock_insertion {
    set block [load_layout [setting CHECK_DB ""]]
    set work_dir [setting CHECK_DIR $build_dir/checks/clock_insertion]
    set source [time_both_corners $block $work_dir]
    set corners {SS FF}
    puts "Clock arrivals of [setting CHECK_DB {}] (propagated clocks, $source)"
    puts "Arrivals are late rising edges from the clock pin, with the constraints' derates and port drivers."
    puts "Skew is a pin's arrival less the median arrival of its clock's flops at the same corner."

    set port_arrivals {}
    foreach clock [all_clocks] {
        set port [lindex [get_property $clock sources] 0]
        foreach corner $corners {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $port}
            set head "([get_name $clock] ^) r "
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
                error "no arrival at the clock port [get_full_name $port] at $corner"
            }
            dict set port_arrivals [get_name $clock] $corner $late
        }
    }

    # Flops by clock, without clock gates and macros
    set flops {}
    foreach pin [all_registers -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        if {[is_clock_gate $cell]} continue
        dict set flops [only_clock $pin] [get_full_name $pin] $pin
    }
    foreach clock {clk pclk} {
        if {![dict exists $flops $clock]} {
            error "no flops on $clock"
        }
    }

    set medians {}
    set flop_arrivals {}
    puts ""
    puts [format "%-6s %-6s %6s %8s %8s %8s %8s" clock corner flops least median mean most]
    dict for {clock pins} $flops {
        foreach corner $corners {
            set arrivals {}
            dict for {name pin} $pins {
                set arrival [late_arrival $pin $clock $corner]
                lappend arrivals $arrival
                dict set flop_arrivals $clock $corner $name $arrival
            }
            dict set medians $clock $corner [median $arrivals]
            puts [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $arrivals] \
                [tcl::mathfunc::min {*}$arrivals] [median $arrivals] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
        }
    }

    # Macro clock pins
    set macro_arrivals {}
    puts ""
    puts [format "%-42s %-6s %9s %7s %9s %7s" "macro clock pin" clock "SS" skew "FF" skew]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set cell [sta::db_inst_to_sta $inst]
        set clock_pins {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
                lappend clock_pins $pin
            }
        }
        if {![llength $clock_pins]} {
            error "macro [$inst getName] has no clock pin"
        }
        foreach pin $clock_pins {
            set clock [only_clock $pin]
            set line [format "%-42s %-6s" [get_full_name $pin] $clock]
            foreach corner $corners {
                set arrival [late_arrival $pin $clock $corner]
                dict set macro_arrivals $clock $corner [get_full_name $pin] $arrival
                append line [format " %9.1f %+7.1f" $arrival [expr {$arrival - [dict get $medians $clock $corner]}]]
            }
            puts $line
        }
    }
    if {![dict size $macro_arrivals]} {
        error "no macro clock pins found"
    }

    # Port registers: those that capture from an input port or launch to an
    # output port, grouped by bus. Every register goes to port_registers.txt.
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set port_registers {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clock_ports} continue
        foreach path_end [find_timing_paths -from $port -path_delay max -scenes SS \
                              -group_path_count 100000 -endpoint_path_count 1] {
            set cell [get_cells -of_objects [get_property $path_end endpoint]]
            if {[is_clock_gate $cell]} continue
            set pin [register_clock_pin $cell]
            if {$pin ne ""} {
                dict set port_registers [list "[port_group $port] in" [only_clock $pin]] [get_full_name $pin] $pin
            }
        }
    }
    # An output's worst path may start at an input port (prdata from paddr),
    # so its registers are taken from the fan-in, not from its worst path.
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
            if {[is_clock_gate [get_cells -of_objects $pin]]} continue
            dict set port_registers [list "[port_group $port] out" [only_clock $pin]] [get_full_name $pin] $pin
        }
    }
    foreach {group clock} {"s_axis_pix_tdata in" clk "m_axis_rec_tdata out" clk "m_axis_rec_tready in" clk "prdata out" pclk} {
        if {![dict exists $port_registers [list $group $clock]]} {
            error "no $clock registers found for $group"
        }
    }

    file mkdir $work_dir
    set table [open $work_dir/port_registers.txt w]
    puts $table [format "%-24s %-6s %-64s %9s %7s %9s %7s" port clock register SS skew FF skew]
    puts ""
    puts [format "%-26s %-6s %5s  %16s  %16s  %16s  %16s" "port registers" clock count "SS arrival" "SS skew" "FF arrival" "FF skew"]
    foreach key [lsort [dict keys $port_registers]] {
        lassign $key group clock
        set ranges {}
        dict for {name pin} [dict get $port_registers $key] {
            set line [format "%-24s %-6s %-64s" $group $clock $name]
            foreach corner $corners {
                set arrival [late_arrival $pin $clock $corner]
                set skew [expr {$arrival - [dict get $medians $clock $corner]}]
                dict lappend ranges $corner,arrival $arrival
                dict lappend ranges $corner,skew $skew
                append line [format " %9.1f %+7.1f" $arrival $skew]
            }
            puts $table $line
        }
        set line [format "%-26s %-6s %5d" $group $clock [dict size [dict get $port_registers $key]]]
        foreach range {SS,arrival SS,skew FF,arrival FF,skew} {
            set values [dict get $ranges $range]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            if {[string match *skew $range]} {
                append line [format "  %+6.1f to %+6.1f" $low $high]
            } else {
                append line [format "  %6.1f to %6.1f" $low $high]
            }
        }
        puts $line
    }
    close $table
    puts "Every port register: $work_dir/port_registers.txt"

    # Limit on the core clock, flops and macros, at SS
    set worst 0.0
    set worst_pin ""
    foreach arrivals [list [dict get $flop_arrivals clk SS] [dict get $macro_arrivals clk SS]] {
        dict for {name arrival} $arrivals {
            if {$arrival > $worst} {
                set worst $arrival
                set worst_pin $name
            }
        }
    }
    puts ""
    report_item [expr {$worst <= $latency_limit}] clock_insertion \
        [format "%.1f ps at most from clk (%s), limit %d ps" $worst $worst_pin $latency_limit]
}
