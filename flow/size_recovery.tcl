# Drive strength by slack: cells step down to the next smaller drive of the
# same cell wherever their setup paths keep the margin, to give back the area
# and input load that the repairs added. Uses the procs of flow/vt_swap.tcl.

# Master of the same cell and flavour one drive smaller, or ""
proc drive_twin {master_name} {
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $master_name -> stem drive suffix flavour]} {
        return ""
    }
    for {set smaller [expr {$drive - 1}]} {$smaller >= 1} {incr smaller -1} {
        foreach candidate [list ${stem}x$smaller${suffix}_ASAP7_75t_$flavour ${stem}x${smaller}_ASAP7_75t_$flavour] {
            set twin [[ord::get_db] findMaster $candidate]
            if {$twin eq "NULL"} continue
            set barred 0
            foreach pattern $::dont_use_cells {
                if {[string match $pattern $candidate]} {
                    set barred 1
                }
            }
            if {!$barred} {
                return $twin
            }
        }
    }
    return ""
}

# Steps cells down one drive in rounds of falling slack, as swap_vt does for
# the flavours: a round takes back its own steps on the paths that fell under
# the margin, and the whole round if a miss remains, and the next round tries
# again from a higher floor of slack. Returns the area given back (um2).
proc swap_drive {margin thresholds} {
    set block [ord::get_db_block]
    set saved 0.0
    set kept_out [port_path_cells]
    foreach threshold $thresholds {
        set floor [expr {min($margin, [worst_slack_at max SS])}]

        set candidates {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
            if {[$inst isDoNotTouch] || [is_clock_cell $inst] || [dict exists $kept_out [$inst getName]]} continue
            set twin [drive_twin [$master getName]]
            if {$twin eq ""} continue
            if {[cell_setup_slack $inst] < $threshold} continue
            lappend candidates [list $inst $master $twin]
        }
        set swapped {}
        foreach candidate $candidates {
            lassign $candidate inst master twin
            dict set swapped [$inst getName] [list $inst $master $twin]
            $inst swapMaster $twin
        }
        set taken_back 0
        for {set pass 0} {$pass < 50} {incr pass} {
            set late [cells_on_late_paths $floor]
            set undo [lmap name $late { expr {[dict exists $swapped $name] ? $name : [continue]} }]
            if {![llength $undo]} break
            foreach name $undo {
                lassign [dict get $swapped $name] inst master
                $inst swapMaster $master
                dict unset swapped $name
                incr taken_back
            }
        }
        # Half a picosecond of noise in the worst slack does not take a
        # round back
        if {[worst_slack_at max SS] < $floor - 0.5} {
            dict for {name record} $swapped {
                lassign $record inst master
                $inst swapMaster $master
            }
            puts [format "Drive above %s ps of slack: round taken back, setup WNS %.2f ps against %.2f ps" \
                $threshold [worst_slack_at max SS] $floor]
            continue
        }
        set round_saved 0.0
        dict for {name record} $swapped {
            lassign $record inst master twin
            set round_saved [expr {$round_saved + ([$master getWidth] - [$twin getWidth]) * [$master getHeight]}]
        }
        set round_saved [expr {$round_saved / double([$block getDbUnitsPerMicron]) / [$block getDbUnitsPerMicron]}]
        set saved [expr {$saved + $round_saved}]
        puts [format "Drive above %s ps of slack: %d cells a drive smaller, %d taken back, %.1f um2; setup WNS %.1f ps" \
            $threshold [dict size $swapped] $taken_back $round_saved [worst_slack_at max SS]]
    }
    return $saved
}
