# Procedures shared by the stages from the clock tree on

proc step_done {name} {
    global stage_start
    puts [format "Step %s done at %.1f s" $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}

# The constraints again, so that port budgets count from the clock arrivals
# on the wires at hand
proc restore_constraints {} {
    global sdc_file shift_sdc_file
    read_sdc $sdc_file
    read_sdc -mode shift $shift_sdc_file
}

# The func constraints leave the reset pins' hold into their synchronizers
# out as asynchronous, and the shift mode times it along with the reset
# bypass. Hold is repaired and reported with the func exceptions lifted as
# well, and they come back with the constraints read again.
proc lift_reset_hold_exceptions {} {
    global reset_ports
    unset_path_exceptions -hold -from [get_ports $reset_ports]
}

# The platform's delay cells (HB*xp67), which the dont-use list bars with
# the other *xp* cells, are let in for hold repair alone: one gives the delay
# of several buffers.
proc repair_hold {margin args} {
    global hold_delay_cells
    lift_reset_hold_exceptions
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $margin {*}$args
    set_dont_use $hold_delay_cells
    restore_constraints
}

# The router may end a global route over the capacity that the layer
# adjustments leave, where tracks are still free. The detailed route starts
# only from a global route without any overflow.
proc stop_on_overflow {} {
    set markers [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$markers ne "NULL" && [$markers getMarkerCount] > 0} {
        error "global route overflows at [$markers getMarkerCount] gcell edges"
    }
}

# Rising-edge clock arrivals at register and SRAM clock pins, clock gates left
# out: {clock {corner {pin {early late}}}}
proc clock_arrivals {} {
    set found {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set head "($clock_name ^) r "
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            foreach scene {SS FF} {
                with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
                set at [string first $head $text]
                if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
                    dict set found $clock_name $scene [get_full_name $pin] [list $early $late]
                }
            }
        }
    }
    return $found
}

proc worst_slack_at {path_delay scene} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $path_delay -scenes $scene -group_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc total_negative_slack {min_max} {
    with_output_to_variable text {report_tns -$min_max -digits 1}
    if {[scan [lindex [split [string trim $text] \n] end] "tns $min_max %f" value] != 1} {
        error "unexpected report_tns output: $text"
    }
    return $value
}

# Setup at the slow corner, hold at both
proc report_stage_timing {stage} {
    set setup [worst_slack_at max SS]
    set setup_total [total_negative_slack max]
    lift_reset_hold_exceptions
    set hold_slow [worst_slack_at min SS]
    set hold_fast [worst_slack_at min FF]
    set hold_total [total_negative_slack min]
    set shift_slow [worst_slack_at min shift_SS]
    set shift_fast [worst_slack_at min shift_FF]
    restore_constraints
    puts [format "Timing %s: setup WNS %.1f ps, TNS %.1f ps (SS); hold WNS %.1f ps (SS), %.1f ps (FF), TNS %.1f ps;\
        shift hold WNS %.1f ps (SS), %.1f ps (FF)" \
        $stage $setup $setup_total $hold_slow $hold_fast $hold_total $shift_slow $shift_fast]
}

# Worst hold slack over both corners, reset pins included
proc worst_hold_slack {} {
    lift_reset_hold_exceptions
    set slack [expr {min([worst_slack_at min SS], [worst_slack_at min FF],
                         [worst_slack_at min shift_SS], [worst_slack_at min shift_FF])}]
    restore_constraints
    return $slack
}

# Insertion delay and skew at every sink, and where each tree begins to branch
proc report_clock_tree {} {
    global insertion_limit
    set block [ord::get_db_block]
    dict for {clock_name scenes} [clock_arrivals] {
        dict for {scene pins} $scenes {
            set earliest ""
            set latest ""
            set middles {}
            set sram_middles {}
            dict for {pin times} $pins {
                lassign $times early late
                if {$earliest eq "" || $early < $earliest} {
                    set earliest $early
                }
                if {$latest eq "" || $late > $latest} {
                    set latest $late
                }
                set middle [expr {($early + $late) / 2.0}]
                lappend middles $middle
                if {[[[$block findInst [get_name [get_cells -of_objects [get_pins $pin]]]] getMaster] isBlock]} {
                    lappend sram_middles $middle
                }
            }
            set middles [lsort -real $middles]
            set line [format "Clock %s at %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
                $clock_name $scene [llength $middles] $earliest $latest \
                [expr {[lindex $middles end] - [lindex $middles 0]}]]
            if {[llength $sram_middles]} {
                set sram_middles [lsort -real $sram_middles]
                append line [format ", SRAMs %.1f to %.1f ps against a median of %.1f ps" \
                    [lindex $sram_middles 0] [lindex $sram_middles end] [lindex $middles [expr {[llength $middles] / 2}]]]
            }
            if {$scene eq "SS" && $clock_name eq "clk" && $latest > $insertion_limit} {
                append line ", over the limit of $insertion_limit ps"
            }
            puts $line
        }
        set net [[$block findBTerm $clock_name] getNet]
        while {[llength [$net getITerms]] == 1} {
            set inst [[lindex [$net getITerms] 0] getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} break
            set net [[$inst findITerm Y] getNet]
        }
        set core [$block getCoreArea]
        lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                lassign [$iterm getAvgXY] found x y
            }
        }
        puts [format "Clock %s branches at (%.1f, %.1f) um, core centre (%.1f, %.1f) um" $clock_name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
            [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]]
    }
}

# Cells without taps, fill, decap and macros; utilization as the placement
# check counts it (cells, taps and macros over the core)
proc report_cell_usage_summary {} {
    global tap_master
    set block [ord::get_db_block]
    set cells 0
    set fast 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP)} $name]} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock] || $name eq $tap_master} continue
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr fast
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    puts [format "Cells: %d, SLVT %d (%.1f%%), utilization %.1f%%" $cells $fast \
        [expr {100.0 * $fast / $cells}] [expr {100.0 * $area / $core_area}]]
}

# Markers in the router's report, those between supply nets apart
proc report_router_violations {report_file} {
    set total 0
    set supply 0
    set kinds {}
    set file [open $report_file]
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            incr total
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            set nets [lsort -unique [regexp -all -inline {net:\S+} $sources]]
            if {[llength $nets] && [llength [lsearch -all -inline -not -regexp $nets {^net:(VDD|VSS)$}]] == 0} {
                incr supply
            }
        } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
            dict incr kinds "$kind $layer"
        }
    }
    close $file
    puts "Router violations: $total, of which $supply between supply nets alone ([join [lmap {key count} $kinds {string cat $count " " $key}] {, }])"
}

# Reports of a routed stage on its extracted wires: timing, the tree, cells,
# wire length, the worst paths and the electrical limits
proc report_routed_stage {stage} {
    global stage_dir design
    report_stage_timing $stage
    report_clock_tree
    report_cell_usage_summary
    report_wire_length -summary -detailed_route
    report_checks -path_delay max -group_path_count 10 -fields {slew capacitance input_pins fanout} \
        -digits 1 > $stage_dir/$design.setup.rpt
    report_checks -path_delay min -group_path_count 10 -fields {slew capacitance input_pins fanout} \
        -digits 1 > $stage_dir/$design.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $stage_dir/$design.electrical.rpt
}
