# Spare cells of a layout against their rules and against the committed list
#
# SPARE_LIST names the committed list; with SPARE_WRITE=1 the check writes it
# from the layout instead of comparing. SPARE_PITCH is the coarsest grid
# allowed (um), SPARE_RADIUS the reach around a unit's centre (um).

source checks/layout_session.tcl

set list_file [setting SPARE_LIST doc/spare_cells.csv]
set write_list [setting SPARE_WRITE 0]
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

proc driver_master {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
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

    # Connections: inputs on tie cells, flop clocks on the tree, outputs open
    set faults {}
    foreach inst $cells {
        set master_name [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin "[$inst getName]/[$mterm getName]"
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[string match TIE* $master_name]} continue
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend faults "$pin drives [$net getName]"
                }
            } elseif {[$mterm getName] eq "CLK" && [string match SDFH* $master_name]} {
                if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![string match BUF* [driver_master $net]]} {
                    lappend faults "$pin is on no clock tree leaf"
                }
            } elseif {$net eq "NULL" || ![string match TIE* [driver_master $net]]} {
                lappend faults "$pin is not tied"
            }
        }
        if {![$inst isPlaced]} {
            lappend faults "[$inst getName] is not placed"
        }
    }
    report_item [expr {![llength $faults]}] spare_connections \
        [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 9] {; }]" : \
               "inputs tied, flops on the clk tree with scan input and enable tied, outputs open"}]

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

    # The list: kind and place of every spare cell
    set lines {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
        lassign [$inst getLocation] x y
        lappend lines [format "%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] \
            [$inst getOrient]]
    }
    if {$write_list} {
        set file [open $list_file w]
        puts $file "# Spare cells of release 1.2, generated by checks/spare_cells.tcl (make spare-list) from the final layout"
        puts $file "cell,master,x_um,y_um,orient"
        puts $file [join $lines \n]
        close $file
        puts "wrote $list_file"
    } else {
        if {![file readable $list_file]} {
            error "cannot read $list_file"
        }
        set file [open $list_file]
        set listed [lrange [split [string trim [read $file]] \n] 2 end]
        close $file
        set differ [expr {$listed ne $lines}]
        report_item [expr {!$differ}] spare_list [expr {$differ ? \
            "the layout's [llength $lines] spare cells differ from the [llength $listed] of $list_file" : \
            "the layout's [llength $lines] spare cells equal $list_file"}]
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
    puts "Cells: $functional functional and [llength $cells] spare"
    puts ""
    puts [format "%-40s %6s %6s %6s" "unit (spares within $radius um of its centre)" flops gates groups]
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
        set near {}
        foreach inst $cells {
            lassign [$inst getLocation] x y
            if {hypot($x - $centre_x, $y - $centre_y) > [ord::microns_to_dbu $radius]} continue
            set name [[$inst getMaster] getName]
            if {[string match SDFH* $name]} {
                incr flops
            } elseif {![string match TIE* $name]} {
                incr gates
            }
            regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> group
            dict set near $group 1
        }
        puts [format "%-40s %6d %6d %6d" $unit $flops $gates [dict size $near]]
    }
}
