# A mode's constraints as its timing model is written and checked

# Ports that a mode's model leaves free. In shift the top drives scan_en and
# test_mode itself, so their arcs stay in the model and test_mode is not held.
set view_free_ports {func {} shift {scan_en test_mode}}

proc view_sdc {mode} {
    dict get [list func $::sdc_file shift $::shift_sdc_file] $mode
}

# Reads the mode's SDC with case analysis on its free ports left out. With
# drivers 0 the ports also get no driving cell, because write_timing_model
# would count the clock port's driver into every arc of the model.
proc read_view_constraints {mode drivers} {
    set ::view_free [dict get $::view_free_ports $mode]
    rename set_case_analysis view_set_case_analysis
    proc set_case_analysis {value objects} {
        set held {}
        foreach object $objects {
            if {[get_full_name $object] ni $::view_free} {
                lappend held $object
            }
        }
        if {[llength $held]} {
            view_set_case_analysis $value $held
        }
    }
    if {!$drivers} {
        rename set_driving_cell view_set_driving_cell
        proc set_driving_cell {args} {}
    }

    read_sdc [view_sdc $mode]

    rename set_case_analysis {}
    rename view_set_case_analysis set_case_analysis
    if {!$drivers} {
        rename set_driving_cell {}
        rename view_set_driving_cell set_driving_cell
    }
}
