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

# Steps logic cells down one drive in rounds of falling slack, and returns
# the area given back (um2). A round taken back does not end the rounds. Flops
# keep their drive: a smaller flop loads its clock leaf differently and moves
# its neighbours' arrivals, off any path that the take-back looks at.
proc swap_drive {margin thresholds} {
    lindex [swap_in_rounds Drive drive_twin $margin $thresholds near 1 {^(FILLER|DECAP|TAPCELL|SDF|DFF|ICG)}] 1
}
