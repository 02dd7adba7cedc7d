# Layout, slow corner and parasitics for the layout checks

source flow/settings.tcl

proc load_layout {path} {
    global tech_lef cell_lefs macro_lefs
    if {$path eq ""} {
        error "no layout given (CHECK_DB)"
    }
    if {![file readable $path]} {
        error "cannot read $path"
    }
    switch [file extension $path] {
        .odb {
            read_db $path
        }
        .def {
            read_lef $tech_lef
            foreach lef [concat $cell_lefs $macro_lefs] {
                read_lef $lef
            }
            read_def $path
        }
        default {
            error "$path is neither an .odb nor a .def"
        }
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        error "no design in $path"
    }
    return $block
}

proc is_routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# A clock port whose net drives more than a few dozen pins has no tree yet
proc has_clock_tree {block} {
    foreach port {clk pclk} {
        set net [[$block findBTerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 64} {
            return 0
        }
    }
    return 1
}

# Parasitics of a routed layout: CHECK_SPEF, or else an extraction with the
# platform's rules. The rules hold no via resistance, and setRC.tcl gives the
# same values as the sign-off extraction, so it must be sourced before this.
# Returns the SPEF and what it is, or nothing for a layout without wires.
proc layout_parasitics {block work_dir} {
    global platform_dir design
    set spef [setting CHECK_SPEF ""]
    if {$spef ne ""} {
        if {![file readable $spef]} {
            error "cannot read $spef"
        }
        return [list $spef "parasitics from $spef"]
    }
    if {![is_routed $block]} {
        return {}
    }
    file mkdir $work_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $work_dir/$design.spef
    return [list $work_dir/$design.spef "parasitics extracted with [file tail $platform_dir/rcx_patterns.rules]"]
}

# Slow corner, then parasitics from CHECK_SPEF, from extraction of a routed
# layout or from the placement. Clocks are propagated where a tree has been
# built, or where the caller asks for it. Returns what was used.
proc time_layout {block work_dir {propagate auto}} {
    global slow_libs sdc_file platform_dir
    foreach lib $slow_libs {
        read_liberty $lib
    }
    set ::clock_tree_built [expr {$propagate eq "always" || [has_clock_tree $block]}]
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

    set parasitics [layout_parasitics $block $work_dir]
    if {[llength $parasitics]} {
        lassign $parasitics spef source
        read_spef $spef
        if {[setting CHECK_SPEF ""] eq ""} {
            return "$clocks, extracted parasitics"
        }
        return "$clocks, $source"
    }
    estimate_parasitics -placement
    return "$clocks, placement estimates"
}

# Both corners in one session, and the shift mode at both where asked, as
# the layout stages time them. ASAP7 has one set of extraction rules, so one
# SPEF serves all.
proc time_both_corners {block work_dir {with_shift 0}} {
    global slow_libs fast_libs sdc_file shift_sdc_file platform_dir design
    define_corners SS FF
    foreach lib $slow_libs {
        read_liberty -corner SS $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner FF $lib
    }
    set ::clock_tree_built 1
    set_mode func
    read_sdc $sdc_file
    if {$with_shift} {
        read_sdc -mode shift $shift_sdc_file
        define_scene shift_SS -mode shift -liberty $slow_libs
        define_scene shift_FF -mode shift -liberty $fast_libs
        set_mode func
    }
    source $platform_dir/setRC.tcl

    set spef [setting CHECK_SPEF ""]
    if {$spef ne ""} {
        if {![file readable $spef]} {
            error "cannot read $spef"
        }
        read_spef $spef
        return "parasitics from $spef"
    }
    if {[is_routed $block]} {
        file mkdir $work_dir
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $work_dir/$design.spef
        read_spef $work_dir/$design.spef
        return "extracted parasitics"
    }
    estimate_parasitics -placement
    return "placement estimates"
}

# Results. A failed item exits with 1, a check that cannot run with 2.
set ::check_failures 0

proc report_item {ok name detail} {
    if {!$ok} {
        incr ::check_failures
    }
    puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc run_check {name body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "FAIL $name: cannot run: $message"
        exit 2
    }
    exit [expr {$::check_failures ? 1 : 0}]
}
