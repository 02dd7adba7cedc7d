# Spare cells of a layout against their rules and against the committed list
#
# SPARE_LIST names the committed list; with SPARE_WRITE=1 the check writes it
# from the layout instead of comparing, and marks the cells in use with
# SPARE_RELEASE. SPARE_USED_BY names the release whose marks apply when
# comparing (empty for a layout that uses no spare cell). SPARE_PITCH is the
# coarsest grid allowed (um), SPARE_RADIUS the reach around a unit's centre (um).

source checks/layout_session.tcl

set list_file [setting SPARE_LIST doc/spare_cells.csv]
set write_list [setting SPARE_WRITE 0]
set release [setting SPARE_RELEASE ""]
set used_by [setting SPARE_USED_BY ""]
set pitch_limit [setting SPARE_PITCH 30.0]
set radius [setting SPARE_RADIUS 40.0]

# Kinds a group must hold, by cell name, with the least count of each
set group_kinds {
    {scan flop} {^SDFH} 2
    inverter {^INV} 1
    buffer {^BUF} 1
    NAND2 {^NAND2} 2
    NOR2 {^NOR2} 2
    AND2 {^AND2} 1
    OR2 {^OR2} 1
    {XOR2 or XNOR2} {^X(N)?OR2} 2
    {AO22 or AOI22} {^AOI?22} 2
    {OAI21 or AOI21} {^(OAI|AOI)21} 1
    {tie cell} {^TIE(LO|HI)} 2
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc driver_iterm {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc driver_master {net} {
    set iterm [driver_iterm $net]
    if {$iterm eq ""} {
        return ""
    }
    return [[[$iterm getInst] getMaster] getName]
}

proc input_port {net} {
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
    }
    return ""
}

proc is_driven {net} {
    return [expr {[driver_iterm $net] ne "" || [input_port $net] ne ""}]
}

proc is_tied {net} {
    return [string match TIE* [driver_master $net]]
}

proc loads_pins {net} {
    return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
}

proc on_clock_leaf {net} {
    return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [string match BUF* [driver_master $net]]}]
}

proc is_clock_pin {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]}]
}

proc signal_iterms {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set iterm
    }]
}

# A cell is in use once an input other than its clock is driven by anything
# but a tie cell, or once its output drives a pin
proc in_use {inst} {
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            if {[loads_pins $net]} {
                return 1
            }
        } elseif {![is_clock_pin $iterm] && [is_driven $net] && ![is_tied $net]} {
            return 1
        }
    }
    return 0
}

# Where a net comes from through buffers and inverters: an input port or a
# cell's master, and whether it arrives inverted
proc source_of {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set port [input_port $net]
        if {$port ne ""} {
            return [list $port $inverted]
        }
        set iterm [driver_iterm $net]
        if {$iterm eq ""} {
            return [list "" $inverted]
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master_name -> kind]} {
            return [list $master_name $inverted]
        }
        set inverted [expr {$inverted ^ ($kind in {INV CKINV})}]
        set net [[$inst findITerm A] getNet]
    }
    return [list "" $inverted]
}

# Whether a net reaches a scan flop's SI or a scan output through buffers and
# inverters
proc reaches_scan_input {net} {
    set nets [expr {$net eq "NULL" ? {} : [list $net]}]
    for {set depth 0} {[llength $nets] && $depth < 64} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master_name]} {
                    return 1
                }
                if {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
                    foreach output [signal_iterms $inst] {
                        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return 0
}

# Unit of a cell, as the hierarchy of its name gives it
proc unit_of {name} {
    if {[regexp {^(g_lane\\?\[[0-9]+\\?\][./]u_lane[./]u_[A-Za-z0-9_]+)} $name -> unit]} {
        return [string map {\\ {}} $unit]
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
        return $unit
    }
    return ""
}

run_check spare_cells {
    set block [load_layout [setting CHECK_DB ""]]
    set core [$block getCoreArea]

    # Groups by grid place
    set groups {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> column row kind]} {
            dict lappend groups [list $column $row] $inst
        }
    }
    if {![dict size $groups]} {
        error "no spare cells (spare_COLUMN_ROW_KIND) in the layout"
    }
    set columns [expr {max(1, [tcl::mathfunc::max {*}[lmap key [dict keys $groups] { lindex $key 0 }]] + 1)}]
    set grid_rows [expr {max(1, [tcl::mathfunc::max {*}[lmap key [dict keys $groups] { lindex $key 1 }]] + 1)}]
    set cells [concat {*}[dict values $groups]]
    puts [format "Spare cells of %s: %d in %d groups" [setting CHECK_DB {}] [llength $cells] [dict size $groups]]

    # Grid: every cell of it that holds rows has a group
    set pitch_x [expr {[microns [$core dx]] / $columns}]
    set pitch_y [expr {[microns [$core dy]] / $grid_rows}]
    report_item [expr {$pitch_x <= $pitch_limit && $pitch_y <= $pitch_limit}] spare_grid \
        [format "%d x %d groups' grid of %.1f x %.1f um, limit %.0f um" $columns $grid_rows $pitch_x $pitch_y $pitch_limit]
    set missing {}
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {[dict exists $groups [list $column $row]]} continue
            set x0 [expr {[$core xMin] + int($column * [$core dx] / $columns)}]
            set x1 [expr {[$core xMin] + int(($column + 1) * [$core dx] / $columns)}]
            set y0 [expr {[$core yMin] + int($row * [$core dy] / $grid_rows)}]
            set y1 [expr {[$core yMin] + int(($row + 1) * [$core dy] / $grid_rows)}]
            foreach site_row [$block getRows] {
                set box [$site_row getBBox]
                if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                    lappend missing "${column}_$row"
                    break
                }
            }
        }
    }
    report_item [expr {![llength $missing]}] spare_spread \
        [expr {[llength $missing] ? "grid cells with rows but no group: [join $missing {, }]" : \
               "every grid cell with rows holds a group"}]

    # Contents of each group
    set short {}
    dict for {place members} $groups {
        foreach {kind pattern least} $group_kinds {
            set count [llength [lsearch -all -regexp [lmap inst $members { [$inst getMaster] getName }] $pattern]]
            if {$count < $least} {
                lappend short "[join $place _] has $count $kind"
            }
        }
    }
    report_item [expr {![llength $short]}] spare_contents \
        [expr {[llength $short] ? [join [lrange $short 0 9] {; }] : "every group holds two scan flops, two each of NAND2, NOR2, XOR2 and AO22, and one each of the other kinds"}]

    # Cells in use, and the list's marks that apply
    set used_cells {}
    set rows {}
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        if {![string match TIE* $master_name] && [in_use $inst]} {
            dict set used_cells [$inst getName] 1
        }
        lassign [$inst getLocation] x y
        dict set rows [$inst getName] [format "%s,%.3f,%.3f,%s" $master_name [microns $x] [microns $y] [$inst getOrient]]
    }
    if {$write_list} {
        if {$release eq ""} {
            error "no release given (SPARE_RELEASE) to mark the cells in use"
        }
        set used_by $release
        set marked $used_cells
    } else {
        if {![file readable $list_file]} {
            error "cannot read $list_file"
        }
        set file [open $list_file]
        set lines [split [string trim [read $file]] \n]
        close $file
        set columns ""
        set listed {}
        set marked {}
        foreach line $lines {
            if {[string match #* $line]} continue
            if {$columns eq ""} {
                set columns $line
                if {$columns ni {cell,master,x_um,y_um,orient cell,master,x_um,y_um,orient,used}} {
                    error "$list_file has the columns $columns"
                }
                continue
            }
            set fields [split $line ,]
            if {[llength $fields] != [llength [split $columns ,]]} {
                error "$list_file has a line of [llength $fields] fields: $line"
            }
            lassign $fields name master x y orient mark
            dict set listed $name "$master,$x,$y,$orient"
            if {$used_by ne "" && $mark eq $used_by} {
                dict set marked $name 1
            }
        }
    }

    # Connections of the cells not in use: inputs on tie cells, flop clocks on
    # the tree, outputs open
    set faults {}
    foreach inst $cells {
        if {![$inst isPlaced]} {
            lappend faults "[$inst getName] is not placed"
        }
        if {[dict exists $marked [$inst getName]]} continue
        set master_name [[$inst getMaster] getName]
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                if {[string match TIE* $master_name]} continue
                if {[loads_pins $net]} {
                    lappend faults "$pin drives [$net getName]"
                }
            } elseif {[is_clock_pin $iterm]} {
                if {![on_clock_leaf $net]} {
                    lappend faults "$pin is on no clock tree leaf"
                }
            } elseif {$net eq "NULL" || ![is_tied $net]} {
                lappend faults "$pin is not tied"
            }
        }
    }
    set unmarked_count [expr {[llength $cells] - [dict size $marked]}]
    report_item [expr {![llength $faults]}] spare_connections \
        [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 9] {; }]" : \
               "inputs tied, flops on the clk tree with scan input and enable tied, outputs open\
                ($unmarked_count cells not in use)"}]

    # Connections of the cells in use: every input driven and none by a tie
    # cell, the output loaded, and a flop on the clock tree and a scan chain
    set faults {}
    foreach inst $cells {
        set name [$inst getName]
        if {![dict exists $marked $name]} {
            if {[dict exists $used_cells $name]} {
                lappend faults [expr {$used_by eq "" ? "$name is wired in, though SPARE_USED_BY names no release" : \
                                      "$name is wired in but not marked used by $used_by"}]
            }
            continue
        }
        if {![dict exists $used_cells $name]} {
            lappend faults "$name is marked used by $used_by but left tied"
            continue
        }
        foreach iterm [signal_iterms $inst] {
            set net [$iterm getNet]
            set pin "$name/[[$iterm getMTerm] getName]"
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                if {![loads_pins $net]} {
                    lappend faults "$pin drives no pin"
                }
            } elseif {[is_clock_pin $iterm]} {
                if {![on_clock_leaf $net]} {
                    lappend faults "$pin is on no clock tree leaf"
                }
            } elseif {![is_driven $net]} {
                lappend faults "$pin is not connected"
            } elseif {[is_tied $net]} {
                lappend faults "$pin is still tied"
            }
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {[source_of [[$inst findITerm SE] getNet]] ne {scan_en 0}} {
                lappend faults "$name/SE is not on scan_en"
            }
            set scan_source [lindex [source_of [[$inst findITerm SI] getNet]] 0]
            if {![string match scan_in* $scan_source] && ![string match SDFH* $scan_source]} {
                lappend faults "$name/SI follows no scan flop or scan input"
            }
            if {![reaches_scan_input [[$inst findITerm QN] getNet]]} {
                lappend faults "$name/QN feeds no scan input"
            }
        }
    }
    set no_marks [expr {$used_by eq "" ? "no release's marks apply" : "none is marked used by $used_by"}]
    report_item [expr {![llength $faults]}] spare_used \
        [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 9] {; }]" : \
               ![dict size $marked] ? "no spare cell is wired in, and $no_marks" : \
               "[dict size $marked] cells in use by $used_by, each with every input driven and none tied,\
                its output loaded, and no other cell wired in"}]

    # Clear of macros and their halos
    set halo [ord::microns_to_dbu $macro_halo]
    set under {}
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        set box [$macro getBBox]
        foreach inst $cells {
            set cell_box [$inst getBBox]
            if {[$cell_box xMin] < [$box xMax] + $halo && [$cell_box xMax] > [$box xMin] - $halo &&
                [$cell_box yMin] < [$box yMax] + $halo && [$cell_box yMax] > [$box yMin] - $halo} {
                lappend under "[$inst getName] at [$macro getName]"
            }
        }
    }
    report_item [expr {![llength $under]}] spare_clear \
        [expr {[llength $under] ? [join [lrange $under 0 9] {; }] : "no spare cell under a macro or its halo"}]

    # The list: kind and place of every spare cell, and the release that uses it
    set names [lsort [dict keys $rows]]
    if {$write_list} {
        file mkdir [file dirname $list_file]
        set file [open $list_file w]
        puts $file "# Spare cells of release $release, generated by checks/spare_cells.tcl (make spare-list)\
            from [setting CHECK_DB {}]"
        puts $file "cell,master,x_um,y_um,orient,used"
        foreach name $names {
            puts $file "$name,[dict get $rows $name],[expr {[dict exists $used_cells $name] ? $release : {}}]"
        }
        close $file
        puts "wrote $list_file"
    } else {
        set differ {}
        foreach name $names {
            if {![dict exists $listed $name]} {
                lappend differ "$name is not listed"
            } elseif {[dict get $listed $name] ne [dict get $rows $name]} {
                lappend differ "$name is [dict get $rows $name], listed as [dict get $listed $name]"
            }
        }
        foreach name [lsort [dict keys $listed]] {
            if {![dict exists $rows $name]} {
                lappend differ "$name is missing"
            }
        }
        report_item [expr {![llength $differ]}] spare_list [expr {[llength $differ] ? \
            "the layout's [llength $names] spare cells differ from the [dict size $listed] of $list_file:\
             [join [lrange $differ 0 9] {; }]" : \
            "the layout's [llength $names] spare cells equal $list_file in name, master, place and orientation"}]
    }

    # Cells as functional and spare, and the spares around each unit
    set functional 0
    set centres {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        incr functional
        set unit [unit_of [$inst getName]]
        if {$unit eq ""} continue
        lassign [$inst getLocation] x y
        dict lappend centres $unit [list $x $y]
    }
    puts "Cells: $functional functional and [llength $cells] spare, [dict size $used_cells] of them in use"
    puts ""
    puts "Spare flops and gates left within $radius um of each unit's centre, and those in use there"
    puts [format "%-40s %6s %6s %6s %6s" unit flops gates used groups]
    dict for {unit points} $centres {
        set sum_x 0.0
        set sum_y 0.0
        foreach point $points {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        set centre_x [expr {$sum_x / [llength $points]}]
        set centre_y [expr {$sum_y / [llength $points]}]
        set flops 0
        set gates 0
        set used 0
        set near {}
        foreach inst $cells {
            lassign [$inst getLocation] x y
            if {hypot($x - $centre_x, $y - $centre_y) > [ord::microns_to_dbu $radius]} continue
            set name [[$inst getMaster] getName]
            if {[dict exists $used_cells [$inst getName]]} {
                incr used
            } elseif {[string match SDFH* $name]} {
                incr flops
            } elseif {![string match TIE* $name]} {
                incr gates
            }
            regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> group
            dict set near $group 1
        }
        puts [format "%-40s %6d %6d %6d %6d" $unit $flops $gates $used [dict size $near]]
    }
}
