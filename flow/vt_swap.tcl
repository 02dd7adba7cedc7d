# Threshold voltage by slack: cells move to a slower, less leaky flavour
# (SLVT to LVT, LVT to RVT) wherever their setup paths keep the margin.
#
# The cells and their footprints are the same in each flavour, so a swap
# needs no new placement or routing. Cells of the clock network (tree
# buffers, clock gates, the SRAM clock buffers) keep their flavour, as do
# cells marked dont-touch. Sourced by the stages, which have the timing set
# up; swap_vt returns the count of cells swapped.

# Master of the same cell in another flavour, or ""
proc vt_twin {master_name flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem]} {
        return ""
    }
    set twin [[ord::get_db] findMaster $stem$flavour]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc vt_flavour {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
        return $flavour
    }
    return ""
}

# Cells that drive or gate a clock
proc is_clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return 1
        }
    }
    return [string match ICG* [[$inst getMaster] getName]]
}

# Worst setup slack at the slow corner over a cell's pins (ps)
proc cell_setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells near the setup ends under the margin at the slow corner: those on
# their worst paths, and those on the nets of the paths' output pins, whose
# input load a swap may have changed. With reach 'near', every cell that
# shares any net with a path cell, because a smaller drive changes the load
# and slew on every net of its cell, and a cell with two outputs (a full
# adder) slows on both.
proc cells_on_late_paths {margin {reach on}} {
    set cells {}
    set nets {}
    foreach path_end [find_timing_paths -path_delay max -scenes SS -slack_max $margin -group_path_count 100000 \
            -endpoint_path_count 1] {
        foreach point [$path_end points] {
            set pin [$point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            dict set cells [[sta::sta_to_db_inst $cell] getName] 1
            set cell_pins [expr {$reach eq "near" ? [get_pins -of_objects $cell] : [list $pin]}]
            foreach cell_pin $cell_pins {
                if {$reach ne "near" && [get_property $cell_pin direction] ne "output"} continue
                if {[get_property $cell_pin is_clock]} continue
                set net [get_nets -quiet -of_objects $cell_pin]
                if {$net ne ""} {
                    dict set nets [get_full_name $net] $net
                }
            }
        }
    }
    dict for {name net} $nets {
        foreach pin [get_pins -of_objects $net] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {$inst ne "NULL"} {
                dict set cells [$inst getName] 1
            }
        }
    }
    return [dict keys $cells]
}

# Cells between the core clock's data ports and their registers, the
# registers included: what the chip times against the block's models
proc port_path_cells {} {
    set cells {}
    set inputs [get_ports {s_axis_pix_* m_axis_rec_tready}]
    set outputs [get_ports {m_axis_rec_tdata* m_axis_rec_tvalid m_axis_rec_tlast}]
    foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} {
            dict set cells [$inst getName] 1
        }
    }
    return $cells
}

# Port path cells go back to LVT, so that the block's port timing stays near
# release 1.1's, where every cell was LVT or SLVT. Returns the count.
proc keep_port_paths_lvt {} {
    set block [ord::get_db_block]
    set count 0
    foreach name [dict keys [port_path_cells]] {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[vt_flavour [$master getName]] ne "R" || [$inst isDoNotTouch]} continue
        set twin [vt_twin [$master getName] L]
        if {$twin ne ""} {
            $inst swapMaster $twin
            incr count
        }
    }
    return $count
}

# Takes back the swaps, a dict of name {inst master ..} in the caller, that
# lie on setup paths under the floor (or beside them, with 'near'), until
# none do. Returns the count.
proc take_back_late {swapped_name floor {reach on}} {
    upvar $swapped_name swapped
    set taken_back 0
    for {set pass 0} {$pass < 50} {incr pass} {
        set late [cells_on_late_paths $floor $reach]
        set undo [lmap name $late { expr {[dict exists $swapped $name] ? $name : [continue]} }]
        if {![llength $undo]} break
        foreach name $undo {
            lassign [dict get $swapped $name] inst master
            $inst swapMaster $master
            dict unset swapped $name
            incr taken_back
        }
    }
    return $taken_back
}

# Swaps cells to the master that 'twin_command' names for each (an empty
# name skips the cell) in rounds of falling slack. A round swaps every
# candidate whose slack exceeds its threshold, then takes back its own swaps
# on the paths that fell under the margin, until none do. A miss that no swap
# of the round lies on (a flop's clock pin load moves its leaf's arrival)
# takes the whole round back, and ends the rounds unless 'go_on' is set.
# Returns the count of cells swapped and the area given back (um2). Hold is
# judged by the stage afterwards.
proc swap_in_rounds {label twin_command margin thresholds reach go_on skip_pattern} {
    set block [ord::get_db_block]
    set total 0
    set saved 0
    set kept_out [port_path_cells]
    foreach threshold $thresholds {
        # A block that already has less slack than the margin keeps what it has
        set floor [expr {min($margin, [worst_slack_at max SS])}]

        # Candidates are judged on the timing at the start of the round, then swapped
        set candidates {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp $skip_pattern [$master getName]]} continue
            if {[$inst isDoNotTouch] || [is_clock_cell $inst] || [dict exists $kept_out [$inst getName]]} continue
            set twin [{*}$twin_command [$master getName]]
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
        set taken_back [take_back_late swapped $floor $reach]
        # Half a picosecond of noise in the worst slack does not take a round back
        if {[worst_slack_at max SS] < $floor - 0.5} {
            dict for {name record} $swapped {
                lassign $record inst master
                $inst swapMaster $master
            }
            puts [format "%s above %s ps of slack: round taken back, setup WNS %.1f ps" \
                $label $threshold [worst_slack_at max SS]]
            if {$go_on} continue
            break
        }
        set area 0
        dict for {name record} $swapped {
            lassign $record inst master twin
            incr area [expr {([$master getWidth] - [$twin getWidth]) * [$master getHeight]}]
        }
        set area [expr {$area / double([$block getDbUnitsPerMicron]) / [$block getDbUnitsPerMicron]}]
        incr total [dict size $swapped]
        set saved [expr {$saved + $area}]
        puts [format "%s above %s ps of slack: %d cells, %d taken back, %.1f um2; setup WNS %.1f ps" \
            $label $threshold [dict size $swapped] $taken_back $area [worst_slack_at max SS]]
    }
    return [list $total $saved]
}

# Master of the flavour 'to' for a cell of flavour 'from', or ""
proc vt_step {from to master_name} {
    expr {[vt_flavour $master_name] eq $from ? [vt_twin $master_name $to] : ""}
}

# Moves cells from flavour 'from' to flavour 'to' in rounds of falling slack,
# and returns the count
proc swap_vt {from to margin thresholds} {
    lindex [swap_in_rounds "Vt $from to $to" [list vt_step $from $to] $margin $thresholds on 0 {^(FILLER|DECAP|TAPCELL)}] 0
}

# Flavour mix of the standard cells, fill, decap and taps left out
proc report_vt_mix {label} {
    set counts {SL 0 L 0 R 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
        set flavour [vt_flavour $name]
        if {$flavour ne ""} {
            dict incr counts $flavour
        }
    }
    set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
    puts [format "Vt mix %s: SLVT %d (%.1f%%), LVT %d (%.1f%%), RVT %d (%.1f%%)" $label \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] \
        [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
        [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}]]
}
