# Hold cells of a routed layout: each by the end that it pads, by unit, and
# by what makes that path short against its capture clock
#
# A hold cell is a cell that hold repair put in (named hold<N>). For each one
# the worst hold path through it is found at SS and at FF, and the worse of
# the two is taken apart as the timer gives it:
#
#   deficit = hold time + uncertainty + capture clock - launch clock - CRPR
#             + flow margin - (clock to output + data delay without hold cells)
#
# The clock terms are timed twice: with the constraints' derates and with
# every derate at 1. The difference is the on-chip variation (OCV) on the
# uncommon clock path; the underated difference is the skew between the
# launch and capture clock pins. The cause of a cell is the one term that
# alone covers the deficit, tried in this order: the SRAM's clock lead (a
# path that starts at an SRAM), the SRAM's own hold time (a path into an
# SRAM), skew, OCV, the uncertainty, the hold time. A deficit that no single
# term covers is "several terms", and a cell on a path that meets hold and
# the margin without any of its hold cells has no cause on these wires.
# HOLD_CELL_LIMIT, where set, bounds the count.

source checks/layout_session.tcl

set hold_cell_pattern {^hold[0-9]+$}
set hold_limit [setting HOLD_CELL_LIMIT ""]
# The margin of the flow's last hold repair (flow/settings.tcl). Release 1.1's
# layout was repaired to 5 ps, so its table takes HOLD_CELLS_MARGIN=5.
set flow_margin [setting HOLD_CELLS_MARGIN $eco_hold_margin]

proc unit_of {name} {
    if {[regexp {^g_lane\[[0-9]+\][./]u_lane[./]u_([A-Za-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_([A-Za-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

proc ps {value} {
    return [sta::time_sta_ui $value]
}

proc mode_of {scene} {
    return [expr {[string match shift_* $scene] ? "shift" : "func"}]
}

# Kind of an end: SRAM input, scan input, scan or test enable, data pin, or
# an output port
proc end_kind {pin} {
    if {[get_property $pin is_port]} {
        return "output port"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        return "SRAM input"
    }
    if {[get_property $pin lib_pin_name] eq "SI"} {
        return "scan input"
    }
    if {[get_property $pin lib_pin_name] eq "SE"} {
        return "scan enable"
    }
    return "data pin"
}

proc is_buffer_or_inverter {master_name} {
    return [regexp {^(BUF|INV|HB)} $master_name]
}

# Worst hold path through a pin at one corner, or ""
proc worst_through {pin corner} {
    set ends [find_timing_paths -path_delay min -through $pin -scenes $corner -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    return [lindex $ends 0]
}

# Early arrival of the launching clock at a register's clock pin
proc launch_clock_arrival {start_pin corner} {
    set cell [get_cells -of_objects $start_pin]
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
            set clock [get_name [lindex [get_property $pin clocks] 0]]
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $text -> early]} {
                error "no $clock arrival at [get_full_name $pin] at $corner"
            }
            return $early
        }
    }
    error "no clock pin on [get_full_name $cell]"
}

# Cells counted by one field of their records and by cause
proc print_pairs {title records field width} {
    puts ""
    puts $title
    set pairs {}
    dict for {name record} $records {
        dict incr pairs "[dict get $record $field]|[dict get $record cause]"
    }
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
        lassign [split $key |] value cause
        puts [format "$width %-40s %6d" $value $cause $count]
    }
}

# Launch clock at the register, the data's start (after clock to output),
# capture clock and CRPR of a path end from a register
proc clock_terms {path_end corner} {
    set points [$path_end points]
    set start_pin [[lindex $points 0] pin]
    set launch [launch_clock_arrival $start_pin $corner]
    set start [ps [[lindex $points 0] arrival]]
    set capture [ps [$path_end target_clk_arrival]]
    set crpr [ps [$path_end check_crpr]]
    return [list $launch $start $capture $crpr]
}

run_check hold_cells {
    set block [load_layout [setting CHECK_DB ""]]
    set work_dir [setting CHECK_DIR $build_dir/checks/hold_cells]
    file mkdir $work_dir
    set source [time_both_corners $block $work_dir 1]
    puts "Hold cells of [setting CHECK_DB {}] (propagated clocks, $source)"

    # The reset pins' hold into their synchronizers is timed in shift alone,
    # and the flow repairs it with the func constraints, as here
    unset_path_exceptions -hold -from [get_ports $reset_ports]

    set hold_cells {}
    foreach inst [$block getInsts] {
        if {[regexp $hold_cell_pattern [$inst getName]]} {
            lappend hold_cells $inst
        }
    }
    puts "[llength $hold_cells] hold cells"

    # First pass, with the constraints' derates
    set records {}
    set ends {}
    foreach inst $hold_cells {
        set name [$inst getName]
        set pin [get_pins $name/A]
        set best ""
        foreach corner {SS FF shift_SS shift_FF} {
            set path_end [worst_through $pin $corner]
            if {$path_end eq ""} continue
            set slack [ps [$path_end slack]]
            if {$best eq "" || $slack < [dict get $best slack]} {
                set best [dict create corner $corner slack $slack end $path_end]
            }
        }
        if {$best eq ""} {
            dict set records $name [dict create kind "untimed" mode "-" unit [unit_of $name] cause "no timed path" \
                structure "-" master [[$inst getMaster] getName]]
            continue
        }
        set path_end [dict get $best end]
        set corner [dict get $best corner]
        set end_pin [$path_end pin]
        set start_pin [[lindex [$path_end points] 0] pin]
        set port_path [expr {[get_property $start_pin is_port] || [get_property $end_pin is_port]}]
        if {$port_path} {
            set launch [ps [[lindex [$path_end points] 0] arrival]]
            set start $launch
            set capture [ps [$path_end target_clk_arrival]]
            set crpr [ps [$path_end check_crpr]]
        } else {
            lassign [clock_terms $path_end $corner] launch start capture crpr
        }
        set margin [ps [$path_end margin]]
        set required [ps [$path_end data_required_time]]
        set arrival [ps [$path_end data_arrival_time]]
        set uncertainty [expr {$required - $capture - $crpr - $margin}]

        # Hold cells and logic along the path
        set padding 0.0
        set logic 0
        set previous ""
        set start_inst [get_cells -of_objects $start_pin]
        foreach point [lrange [$path_end points] 1 end] {
            set point_pin [$point pin]
            if {![get_property $point_pin is_port] && [get_property $point_pin direction] eq "output"} {
                set cell [get_cells -of_objects $point_pin]
                set step [expr {[ps [$point arrival]] - [ps [$previous arrival]]}]
                if {[regexp $hold_cell_pattern [get_full_name $cell]]} {
                    set padding [expr {$padding + $step}]
                } elseif {[get_full_name $cell] ne [get_full_name $start_inst]
                          && ![is_buffer_or_inverter [get_property $cell ref_name]]} {
                    incr logic
                }
            }
            set previous $point
        }
        if {$previous eq ""} {
            set previous [lindex [$path_end points] 0]
        }
        set start_is_sram 0
        if {![get_property $start_pin is_port]} {
            set start_is_sram [[[sta::sta_to_db_inst [get_cells -of_objects $start_pin]] getMaster] isBlock]
        }
        # Clock to output and data delay, without the hold cells
        set data_without [expr {$arrival - $launch - $padding}]
        set deficit [expr {$margin + $uncertainty + $capture - $launch + $crpr + $flow_margin - $data_without}]
        dict set records $name [dict create corner $corner mode [mode_of $corner] slack [dict get $best slack] \
            end [get_full_name $end_pin] start [get_full_name $start_pin] kind [end_kind $end_pin] \
            unit [unit_of [get_full_name $end_pin]] margin $margin uncertainty $uncertainty \
            skew_derated [expr {$capture - $launch + $crpr}] padding $padding data $data_without \
            deficit $deficit logic $logic start_is_sram $start_is_sram port_path $port_path \
            master [[$inst getMaster] getName]]
        if {$port_path} continue
        dict set ends "[get_full_name $start_pin] [get_full_name $end_pin] $corner" [list $start_pin $end_pin]
    }

    # Second pass, every derate at 1: the skew alone
    unset_timing_derate
    set_mode shift
    unset_timing_derate
    set_mode func
    set nominal {}
    dict for {key pins} $ends {
        lassign $key start end corner
        lassign $pins start_pin end_pin
        set path_ends [find_timing_paths -path_delay min -from $start_pin -to $end_pin \
            -scenes $corner -group_path_count 1]
        if {![llength $path_ends]} {
            error "no hold path from $start to $end at $corner without derates"
        }
        lassign [clock_terms [lindex $path_ends 0] $corner] launch start capture crpr
        dict set nominal $key [expr {$capture - $launch + $crpr}]
    }

    # Causes
    set csv [open $work_dir/hold_cells.csv w]
    puts $csv "cell,master,kind,unit,mode,corner,slack_ps,deficit_ps,skew_ps,ocv_ps,uncertainty_ps,hold_time_ps,padding_ps,data_ps,logic_cells,start,end,cause"
    set tables {kind {} unit {} cause {} structure {} mode {}}
    dict for {name record} $records {
        if {[dict get $record kind] eq "untimed"} {
            set cause "no timed path"
            set structure "-"
        } else {
            set key "[dict get $record start] [dict get $record end] [dict get $record corner]"
            set skew [expr {[dict exists $nominal $key] ? [dict get $nominal $key] : 0.0}]
            set ocv [expr {[dict get $record skew_derated] - $skew}]
            set deficit [dict get $record deficit]
            set structure [expr {[dict get $record logic] ? "through logic" : "no logic between flops"}]
            if {$deficit <= 0} {
                set cause "none: the end meets hold without it"
            } elseif {[dict get $record port_path]} {
                set cause "port budget"
            } elseif {[dict get $record start_is_sram]} {
                set cause "SRAM clock lead"
            } elseif {[dict get $record kind] eq "SRAM input"} {
                set cause "SRAM hold time"
            } elseif {$skew >= $deficit} {
                set cause "skew between tree branches"
            } elseif {$ocv >= $deficit} {
                set cause "OCV on the uncommon clock path"
            } elseif {[dict get $record uncertainty] >= $deficit} {
                set cause "8 ps uncertainty"
            } elseif {[dict get $record margin] >= $deficit} {
                set cause "hold time of the capturing cell"
            } else {
                set cause "several terms"
            }
            puts $csv [join [list $name [dict get $record master] [dict get $record kind] [dict get $record unit] \
                [dict get $record mode] [dict get $record corner] [format %.1f [dict get $record slack]] [format %.1f $deficit] \
                [format %.1f $skew] [format %.1f $ocv] [format %.1f [dict get $record uncertainty]] \
                [format %.1f [dict get $record margin]] [format %.1f [dict get $record padding]] \
                [format %.1f [dict get $record data]] [dict get $record logic] [dict get $record start] \
                [dict get $record end] $cause] ,]
        }
        dict set record cause $cause
        dict set record structure $structure
        foreach table {kind unit cause structure mode} {
            dict set tables $table [dict get $record $table] \
                [expr {[dict exists $tables $table [dict get $record $table]] ? [dict get $tables $table [dict get $record $table]] + 1 : 1}]
        }
        dict set records $name $record
    }
    close $csv

    # Tables
    set total [llength $hold_cells]
    foreach {table title} {mode "By mode of the worst end" kind "By end" unit "By unit of the end" cause "By cause"
                           structure "By path"} {
        puts ""
        puts [format "%-36s %6s %6s" $title cells share]
        foreach {value count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $tables $table]] {
            puts [format "%-36s %6d %5.1f%%" $value $count [expr {100.0 * $count / max($total, 1)}]]
        }
    }
    print_pairs "By mode and cause" $records mode %-8s
    print_pairs "By unit and cause" $records unit %-14s
    puts ""
    puts "By end and cause"
    set cross {}
    dict for {name record} $records {
        dict incr cross "[dict get $record kind]|[dict get $record cause]|[dict get $record structure]"
    }
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $cross] {
        lassign [split $key |] kind cause structure
        puts [format "%-12s %-32s %-24s %6d" $kind $cause $structure $count]
    }
    puts ""
    puts "Per cell: $work_dir/hold_cells.csv"

    if {[dict exists $tables cause "no timed path"]} {
        report_item 0 hold_cells "[dict get $tables cause {no timed path}] hold cells lie on no timed hold path"
    }
    if {$hold_limit ne ""} {
        report_item [expr {$total <= $hold_limit}] hold_cells "$total hold cells, limit $hold_limit"
    } else {
        puts "INFO hold_cells: $total hold cells, no limit given"
    }
}
