# SLVT share of the placed standard cells

source checks/layout_session.tcl

set slvt_limit 35.0

run_check slvt_share {
    set block [load_layout [setting CHECK_DB ""]]

    # Fill, decap and taps are physical only and are left out, as are the macros.
    set counts {}
    set physical 0
    set unknown {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} continue
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            incr physical
            continue
        }
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
            dict set unknown $name 1
            continue
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
            error "[$inst getName] is not placed"
        }
        dict incr counts $flavour
    }
    if {[dict size $unknown]} {
        error "cells of no known flavour: [lrange [dict keys $unknown] 0 4]"
    }

    set total 0
    foreach flavour {SL L R} {
        if {![dict exists $counts $flavour]} {
            dict set counts $flavour 0
        }
        incr total [dict get $counts $flavour]
    }
    if {$total == 0} {
        error "no standard cells"
    }
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    puts [format "Standard cells of %s: %d (SLVT %d, LVT %d, RVT %d), %d fill, decap and tap cells left out" \
        [setting CHECK_DB {}] $total [dict get $counts SL] [dict get $counts L] [dict get $counts R] $physical]
    report_item [expr {$share <= $slvt_limit}] slvt_share [format "%.1f%% SLVT, limit %.0f%%" $share $slvt_limit]
}
