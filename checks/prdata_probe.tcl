# The timing model's clock-to-prdata arcs against the block's own register paths

source checks/layout_session.tcl

set layout [setting VIEWS_DB $build_dir/final/$design.def]
set views_dir [setting VIEWS_DIR $build_dir/views]
set out_dir [setting PROBE_DIR $build_dir/prdata_probe]
set step [setting PROBE_STEP block]
set timer [setting PROBE_TIMER views]
set corner [setting PROBE_CORNER SS]
set timers {views trial}
set conditions {undriven driven}
file mkdir $out_dir

# A figure within this of another is taken as equal to it
set tolerance 3.0

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "cannot read $path"
    }
    return $path
}

proc read_corner_libraries {corner} {
    foreach lib $::slow_libs {
        read_liberty [need_file [string map [list _SS_ _${corner}_] $lib]]
    }
}

proc prdata_ports {} {
    set ports [lsort -dictionary [lmap port [get_ports prdata*] { get_full_name $port }]]
    if {![llength $ports]} {
        error "no prdata ports"
    }
    return $ports
}

proc pin_arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no $property at [get_full_name $pin] ($value)"
    }
    return $value
}

proc clocked_by {pin clock} {
    expr {$clock in [lmap item [get_property $pin clocks] { get_name $item }]}
}

# Registers of each bit, with their clock arrival and shortest path to the
# port on each edge, from the rising pclk edge at the clock port
proc write_register_paths {file condition} {
    set clock_port [sta::get_port_pin [get_ports pclk]]
    set port_arrival [pin_arrival $clock_port arrival_min_rise]
    puts [format "%s: pclk port slew %.1f ps, arrival %.1f ps" $condition \
        [get_property $clock_port slew_min_rise] $port_arrival]
    set skipped 0
    set unregistered {}
    foreach name [prdata_ports] {
        set port [get_ports $name]
        set registers {}
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
            if {![clocked_by $pin pclk]} {
                incr skipped
                continue
            }
            lappend registers $pin
        }
        if {![llength $registers]} {
            lappend unregistered $name
            continue
        }
        foreach pin $registers {
            set clock [expr {[pin_arrival $pin arrival_min_rise] - $port_arrival}]
            foreach edge {rise fall} {
                set ends [find_timing_paths -from $pin -${edge}_to $port -path_delay min \
                              -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} continue
                set points [get_property [lindex $ends 0] points]
                set arrival [expr {[get_property [lindex $points end] arrival] - $port_arrival}]
                puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f" $condition $name $edge [get_full_name $pin] \
                    $clock [expr {$arrival - $clock}] $arrival]
            }
        }
        if {$condition eq "driven"} {
            report_checks -from $registers -to $port -path_delay min -format full_clock_expanded \
                -fields {input_pin slew cap} -digits 2
        }
    }
    if {$skipped} {
        puts "$condition: $skipped register clock pins on other clocks left out"
    }
    if {[llength $unregistered] == [llength [prdata_ports]]} {
        error "no pclk registers reach prdata"
    }
    if {[llength $unregistered]} {
        puts "$condition: no pclk register reaches [join $unregistered {, }]"
    }
}

# The block as the views were written (no port drivers, so pclk has no slew)
# and then with the constraints' drivers, as the integration trial times it.
# Derates are removed, because the model's arcs carry none, and the timer
# that wrote the views takes the settings that it wrote them with.
proc time_block {} {
    global corner layout views_dir out_dir design sdc_file timer
    read_corner_libraries $corner
    load_layout $layout
    read_spef [need_file $views_dir/${design}_$corner.spef]
    set ::clock_tree_built 1
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {
        lappend ::port_drivers $args
    }
    read_sdc $sdc_file
    rename set_driving_cell {}
    rename sdc_set_driving_cell set_driving_cell
    unset_timing_derate
    set_operating_conditions -analysis_type on_chip_variation
    if {$timer eq "views"} {
        source [setting VIEW_HOOKS tools/view_hooks.tcl]
    }

    set file [open $out_dir/block_$timer.tsv w]
    puts $file "condition\tport\tedge\tregister\tclock\tdata\tarrival"
    write_register_paths $file undriven
    foreach arguments $::port_drivers {
        set_driving_cell {*}$arguments
    }
    write_register_paths $file driven
    close $file
    puts "Block in the $timer timer: $layout, ${design}_$corner.spef, $sdc_file, no derates"
}

# Commands of the written constraints, one a line
proc sdc_lines {path} {
    set file [open [need_file $path] r]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    split $text \n
}

# Shortest arrival at each prdata bit in a top that holds only the model,
# with the pclk clock, its driver and the port loads of the written constraints
proc time_model {} {
    global corner views_dir out_dir design tech_lef
    read_lef $tech_lef
    read_lef [need_file $views_dir/$design.lef]
    read_corner_libraries $corner
    read_liberty [need_file $views_dir/${design}_func_$corner.lib]
    set bits {}
    foreach pin [get_lib_pins */$design/prdata*] {
        if {[regexp {\[(\d+)\]$} [get_name $pin] -> bit]} {
            lappend bits $bit
        }
    }
    set file [open $out_dir/model_top.v w]
    puts $file "module ${design}_probe (pclk, prdata);"
    puts $file "  input pclk;"
    puts $file "  output \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] prdata;"
    puts $file "  $design u_block (.pclk(pclk), .prdata(prdata));"
    puts $file "endmodule"
    close $file
    read_verilog $out_dir/model_top.v
    link_design ${design}_probe

    set driver ""
    foreach line [sdc_lines $views_dir/${design}_func.sdc] {
        if {[regexp {^create_clock -name pclk .*\[get_ports \{pclk\}\]$} $line] ||
            [regexp {^set_propagated_clock \[get_clocks \{pclk\}\]$} $line] ||
            [regexp {^set_load .*\[get_ports \{prdata\[\d+\]\}\]$} $line]} {
            uplevel #0 $line
        } elseif {[regexp {^set_driving_cell .*\[get_ports \{pclk\}\]$} $line]} {
            set driver $line
        }
    }
    if {$driver eq "" || [llength [all_clocks]] != 1} {
        error "${design}_func.sdc gives no pclk clock or no pclk driver"
    }

    report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 2

    set file [open $out_dir/model.tsv w]
    puts $file "condition\tport\tedge\tarrival"
    foreach condition $::conditions {
        if {$condition eq "driven"} {
            uplevel #0 $driver
        }
        foreach name [prdata_names $out_dir/block_views.tsv] {
            set pin [sta::get_port_pin [get_ports $name]]
            foreach edge {rise fall} {
                puts $file [format "%s\t%s\t%s\t%.3f" $condition $name $edge [pin_arrival $pin arrival_min_$edge]]
            }
        }
    }
    close $file
}

proc read_rows {path columns} {
    set file [open [need_file $path] r]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[split [lindex $lines 0] \t] ne $columns} {
        error "$path does not begin with the columns $columns"
    }
    lmap line [lrange $lines 1 end] { split $line \t }
}

proc prdata_names {path} {
    lsort -unique -dictionary [lmap row [read_rows $path {condition port edge register clock data arrival}] { lindex $row 1 }]
}

# Per timer, condition, bit and edge: the block's shortest register path
# (clock and data together), and the earliest clock plus the shortest data
# path taken apart, with the earliest clock of the bit's own registers and of
# every prdata register
proc block_figures {path} {
    set rows [read_rows $path {condition port edge register clock data arrival}]
    set earliest {}
    foreach row $rows {
        lassign $row condition port edge register clock
        if {![dict exists $earliest $condition] || $clock < [dict get $earliest $condition]} {
            dict set earliest $condition $clock
        }
    }
    set figures {}
    foreach row $rows {
        lassign $row condition port edge register clock data arrival
        set key [list $condition $port $edge]
        if {![dict exists $figures $key]} {
            dict set figures $key [dict create together $arrival register $register clock $clock data $data]
        }
        set entry [dict get $figures $key]
        if {$arrival < [dict get $entry together]} {
            dict set entry together $arrival
            dict set entry register $register
        }
        dict set entry clock [expr {min([dict get $entry clock], $clock)}]
        dict set entry data [expr {min([dict get $entry data], $data)}]
        dict set figures $key $entry
    }
    dict for {key entry} $figures {
        set condition [lindex $key 0]
        dict set entry apart [expr {[dict get $entry clock] + [dict get $entry data]}]
        dict set entry bus_apart [expr {[dict get $earliest $condition] + [dict get $entry data]}]
        dict set figures $key $entry
    }
    return $figures
}

# What the model's arc matches: the paths taken apart (the explanation),
# together (against it), below both (against it), or no test where the
# two differ by less than twice the tolerance
proc classify {model entry} {
    global tolerance
    set together [dict get $entry together]
    set apart [list [dict get $entry apart] [dict get $entry bus_apart]]
    set lowest [tcl::mathfunc::min {*}$apart]
    foreach figure $apart {
        if {$together - $figure >= 2 * $tolerance && abs($model - $figure) <= $tolerance} {
            return apart
        }
    }
    if {$model < $lowest - $tolerance} {
        return below
    }
    if {abs($model - $together) <= $tolerance} {
        return [expr {$together - $lowest >= 2 * $tolerance ? "together" : "no test"}]
    }
    return other
}

proc compare {} {
    global out_dir timers conditions tolerance
    set model {}
    foreach row [read_rows $out_dir/model.tsv {condition port edge arrival}] {
        lassign $row condition port edge arrival
        dict set model [list $condition $port $edge] $arrival
    }
    foreach timer $timers {
        dict set figures $timer [block_figures $out_dir/block_$timer.tsv]
    }

    set report [open $out_dir/probe.txt w]
    set lines {}
    lappend lines "Shortest arrival at each prdata bit from the rising pclk edge at the clock pin, in ps:"
    lappend lines "the model's arc, and the block's register paths in the timer that wrote the views"
    lappend lines "(views) and in the one of the integration trial (trial). Together is the shortest"
    lappend lines "register path; apart is the earliest clock of the bit's registers plus the"
    lappend lines "shortest clock-to-port data path; bus is the same with the earliest clock of all"
    lappend lines "prdata registers. Class compares the model with each timer (tolerance $tolerance ps)."
    set counts {}
    foreach condition $conditions {
        lappend lines ""
        lappend lines "pclk [expr {$condition eq "driven" ? "driven as in the constraints" : "without a driver, as the views were written"}]:"
        lappend lines [format "  %-11s %-4s %7s  %-33s  %-33s  %s" "" "" "" views trial "shortest (views)"]
        lappend lines [format "  %-11s %-4s %7s  %7s %7s %7s %-9s  %7s %7s %7s %-9s  %s" port edge model \
            together apart bus class together apart bus class register]
        foreach key [lsort -dictionary [dict keys [dict get $figures views]]] {
            lassign $key row_condition port edge
            if {$row_condition ne $condition} continue
            if {![dict exists $model $key]} {
                error "the model gives no $edge arrival at $port"
            }
            set arc [dict get $model $key]
            set views [dict get $figures views $key]
            if {![dict exists $figures trial $key]} {
                error "the trial timer has no register path to $port on $edge"
            }
            set line [format "  %-11s %-4s %7.1f" $port $edge $arc]
            foreach timer $timers {
                set entry [dict get $figures $timer $key]
                set class [classify $arc $entry]
                dict incr counts [list $timer $condition $class]
                append line [format "  %7.1f %7.1f %7.1f %-9s" [dict get $entry together] [dict get $entry apart] \
                    [dict get $entry bus_apart] $class]
            }
            lappend lines "$line  [regsub {/CLK$} [dict get $views register] {}]"
        }
    }

    lappend lines ""
    foreach timer $timers {
        foreach condition $conditions {
            set tally [lmap class {apart together below "no test" other} {
                set key [list $timer $condition $class]
                format "%d %s" [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}] $class
            }]
            lappend lines "Cases, $timer timer, pclk $condition: [join $tally {, }]"
        }
    }

    # The verdict is taken against the timer that wrote the model, at the
    # trial's clock driver
    set against 0
    set for 0
    dict for {key count} $counts {
        if {[lrange $key 0 1] ne {views driven}} continue
        switch [lindex $key 2] {
            apart { incr for $count }
            together - below { incr against $count }
        }
    }
    if {$against && !$for} {
        set verdict "refuted: the arcs match the paths taken together or lie below them taken apart, never apart"
    } elseif {$for && !$against} {
        set verdict "stands: the arcs match the earliest clock and the shortest data path taken apart"
    } else {
        set verdict "undecided: $for cases match the paths apart, $against together or below"
    }
    lappend lines "RESULT prdata_probe: $verdict (pclk driven, views timer)"
    foreach line $lines {
        puts $report $line
        puts $line
    }
    close $report
}

switch $step {
    block {
        run_check prdata_probe {
            if {$timer ni $timers} {
                error "PROBE_TIMER is $timer, and one of $timers is expected"
            }
            time_block
        }
    }
    model {
        run_check prdata_probe {
            time_model
            compare
        }
    }
    default {
        puts "FAIL prdata_probe: unknown step '$step'"
        exit 2
    }
}
