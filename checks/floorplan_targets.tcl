# Floorplan and scan targets on the floorplan and placed DEFs (openroad -exit checks/floorplan_targets.tcl)

source flow/settings.tcl
set floorplan_def [setting FLOORPLAN_DEF $build_dir/floorplan/$design.def]
set placed_def [setting PLACED_DEF $build_dir/place/$design.def]

set failures 0
proc report {ok item detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

proc load_layout {def_file} {
    global tech_lef cell_lefs macro_lefs
    if {![file readable $def_file]} {
        error "cannot read $def_file"
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $tech_lef
    foreach lef $cell_lefs {
        odb::read_lef $db $lef
    }
    # Every macro of the kit, so that a layout of another release loads and
    # fails on its macros rather than stopping
    global platform_dir
    foreach lef [lsort [glob $platform_dir/lef/fake*.lef]] {
        odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $def_file
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        error "no design in $def_file"
    }
    return $block
}

proc um {block value} {
    expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc master_area {block master} {
    expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}
}

source flow/netlist_edits.tcl

proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and scan outputs reached from a net through buffers and inverters
proc serial_loads {net} {
    set loads {}
    set ports {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    list $loads $ports
}

proc overlaps {area box} {
    lassign $area x_low y_low x_high y_high
    expr {[$box xMin] < $x_high && $x_low < [$box xMax] && [$box yMin] < $y_high && $y_low < [$box yMax]}
}

# True where box lies within outer grown by margin
proc contains {outer margin box} {
    expr {[$box xMin] >= [$outer xMin] - $margin && [$box xMax] <= [$outer xMax] + $margin
          && [$box yMin] >= [$outer yMin] - $margin && [$box yMax] <= [$outer yMax] + $margin}
}

proc macros_of {block} {
    global regfile_master ram_master line_buffer_pattern row_buffer_pattern history_pattern
    set found {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        foreach {kind master pattern} [list line $regfile_master $line_buffer_pattern \
                                            row $regfile_master $row_buffer_pattern \
                                            history $ram_master $history_pattern] {
            if {$master_name eq $master && [regexp "^$pattern\$" [$inst getName]]} {
                lappend found [list $kind $inst]
            }
        }
    }
    return $found
}

# Edge of the die that a box touches
proc edge_of {die box} {
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    }
    return inside
}

# Where each macro kind stands in each arrangement: edges that its box
# touches, and the side its pins face
set macro_rules {
    corners {
        line {edges west faces east}
        history {edges {east north|south} faces west}
        row {edges north|south faces east}
    }
    middle {
        line {edges west faces east}
        history {edges {north|south} faces west centred 1}
        row {edges {east north|south} faces west}
    }
}

proc run_checks {} {
    global floorplan_def placed_def core_width core_height core_margin macro_halo signal_layers clock_layers
    global supply_pin_layer sync_pattern macro_arrangement macro_rules strap_pitch fifo_pattern strap_offset

    # Outline at the floorplan: at most 39,500 um2 of die, height over width
    # 1.47 to 1.53, and release 2.0's margin on every edge
    set block [load_layout $floorplan_def]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [um $block [$die dx]]
    set die_height [um $block [$die dy]]
    set margins [list [um $block [expr {[$core xMin] - [$die xMin]}]] [um $block [expr {[$die xMax] - [$core xMax]}]] \
        [um $block [expr {[$core yMin] - [$die yMin]}]] [um $block [expr {[$die yMax] - [$core yMax]}]]]
    set ratio [expr {$die_height / $die_width}]
    set margins_ok 1
    foreach margin $margins {
        if {abs($margin - $core_margin) > 0.001} {
            set margins_ok 0
        }
    }
    # The die is sized for 46% at the RTL freeze, and a netlist grown since may
    # take it to 48.5%.
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set used [expr {$used + [master_area $block $master]}]
    }
    set utilization [expr {100.0 * $used / ([um $block [$core dx]] * [um $block [$core dy]])}]
    report [expr {$utilization >= 46.0 && $utilization <= 48.5}] utilization \
        [format "%.2f%% of the core at the floorplan, 46%% to 48.5%%" $utilization]
    report [expr {$die_width * $die_height <= 39500 && $ratio >= 1.47 && $ratio <= 1.53 && $margins_ok}] outline \
        [format "die %.3f x %.3f um (%.1f um2, at most 39500), height over width %.3f (1.47 to 1.53),\
            margins west, east, south, north %s um (%.2f)" $die_width $die_height [expr {$die_width * $die_height}] \
            $ratio [join [lmap margin $margins {format %.2f $margin}] ", "] $core_margin]

    # Core in whole sites across and whole steps of eight rows up, which keeps
    # the macros' M4 pins on tracks
    set site_count [expr {[um $block [$core dx]] / 0.054}]
    set step_count [expr {[um $block [$core dy]] / 2.16}]
    report [expr {abs($site_count - round($site_count)) < 1e-6 && abs($step_count - round($step_count)) < 1e-6}] grid_steps \
        [format "core %.3f sites across (whole wanted), %.3f steps of eight rows up (whole wanted)" $site_count $step_count]

    # Everything else on the placed layout
    set block [load_layout $placed_def]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    # A macro snapped onto the M4 tracks can stand up to one track pitch
    # (0.048 um) off the edge that it is placed against.
    set slack [expr {[$block getDbUnitsPerMicron] / 20}]

    # Macros: edges, pins facing, orientation
    set macros [macros_of $block]
    report [expr {[llength $macros] == 8}] macro_count "[llength $macros] of 8 macros found by master and name"
    if {![dict exists $macro_rules $macro_arrangement]} {
        error "no rules for the macro arrangement $macro_arrangement"
    }
    set rules [dict get $macro_rules $macro_arrangement]
    foreach entry $macros {
        lassign $entry kind inst
        set box [$inst getBBox]
        set rule [dict get $rules $kind]
        set touches {}
        if {abs([$box xMin] - [$core xMin]) <= $slack} { lappend touches west }
        if {abs([$box xMax] - [$core xMax]) <= $slack} { lappend touches east }
        if {abs([$box yMin] - [$core yMin]) <= $slack} { lappend touches south }
        if {abs([$box yMax] - [$core yMax]) <= $slack} { lappend touches north }
        set edge_ok 1
        foreach wanted [dict get $rule edges] {
            if {![llength [lsearch -all -inline -regexp $touches "^($wanted)\$"]]} {
                set edge_ok 0
            }
        }
        if {[dict exists $rule centred]} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
            if {abs($centre - $middle_x) > [$block getDbUnitsPerMicron]} {
                set edge_ok 0
            }
        }
        set pin_x 0.0
        set pin_count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pin_count
        }
        set pin_x [expr {$pin_x / max($pin_count, 1)}]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set faces [expr {$pin_x > $centre ? "east" : "west"}]
        set orient [$inst getOrient]
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        report [expr {$edge_ok && $faces eq [dict get $rule faces] && $orient in {R0 MX MY R180} && $fixed}] macro \
            [format "%s %s at (%.2f, %.2f), touches %s (wanted %s), pins face %s (wanted %s), %s" [$inst getName] \
                $orient [um $block [$box xMin]] [um $block [$box yMin]] [expr {[llength $touches] ? [join $touches ,] : "no edge"}] \
                [join [dict get $rule edges] " and "] $faces [dict get $rule faces] [expr {$fixed ? "fixed" : "not fixed"}]]
    }

    # Keep-outs: no row and no cell within the halo of a macro
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron]) - 1}]
    set intrusions {}
    foreach entry $macros {
        set inst [lindex $entry 1]
        set box [$inst getBBox]
        set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        foreach row [$block getRows] {
            if {[overlaps $keep_out [$row getBBox]]} {
                lappend intrusions "row [$row getName] at [$inst getName]"
            }
        }
        foreach other [$block getInsts] {
            if {$other eq $inst || [[$other getMaster] isBlock]} continue
            if {[overlaps $keep_out [$other getBBox]]} {
                lappend intrusions "cell [$other getName] at [$inst getName]"
            }
        }
    }
    report [expr {[llength $intrusions] == 0}] keep_outs \
        "[llength $intrusions] rows or cells within $macro_halo um of a macro [lrange $intrusions 0 2]"

    # Record FIFO region: every FIFO cell inside it and no cell of another
    # unit. Cells that the repair adds join no region.
    set region [$block findRegion record_fifo]
    if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
        report 0 fifo_region "no region record_fifo"
    } else {
        set area [lindex [$region getBoundaries] 0]
        set outside 0
        set strangers 0
        set unnamed 0
        set members 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set inside [contains $area 0 [$inst getBBox]]
            if {[regexp "^$fifo_pattern\$" [$inst getName]]} {
                incr members
                incr outside [expr {!$inside}]
            } elseif {$inside && [regexp {^(u_|g_)} [$inst getName]]} {
                incr strangers
            } elseif {$inside && ![regexp {TAP|^FILLER|^DECAP} [[$inst getMaster] getName]]} {
                incr unnamed
            }
        }
        report [expr {$members > 0 && $outside == 0 && $strangers == 0 && [edge_of $die $area] eq "inside"
                      && abs([$area xMax] - [$core xMax]) <= $slack}] fifo_region \
            [format "%.1f x %.1f um against the east core edge, %d FIFO cells with %d outside it, %d cells of other\
                units inside, and %d repair, port or spare cells" \
                [um $block [$area getDX]] [um $block [$area getDY]] $members $outside $strangers $unnamed]
    }

    # Pins: west and east edges only, horizontal layers, buses in order
    # from south to north, clk at the middle of the west edge
    set east_patterns {m_axis_rec_*}
    set counts {south 0 north 0 east 0 west 0 inside 0 unplaced 0}
    set misplaced {}
    set layers {}
    set buses {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pin_box [$bterm getBBox]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$pin_box dx] == 0} {
            dict incr counts unplaced
            lappend misplaced "$name unplaced"
            continue
        }
        set edge [edge_of $die $pin_box]
        dict incr counts $edge
        set wanted west
        foreach pattern $east_patterns {
            if {[string match $pattern $name]} { set wanted east }
        }
        if {$wanted ne $edge} {
            lappend misplaced "$name on $edge"
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                dict incr layers [[$shape getTechLayer] getName]
            }
        }
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus [list $pin_y $bit $edge]
        }
        if {$name eq "clk"} {
            set offset [um $block [expr {abs($pin_y - ([$die yMin] + [$die yMax]) / 2.0)}]]
            if {$offset > 1.0} {
                lappend misplaced [format "clk %.2f um from the middle of the west edge" $offset]
            }
        }
    }
    report [expr {[dict get $counts west] == 170 && [dict get $counts east] == 67 && [dict get $counts north] == 0
                  && [dict get $counts south] == 0 && [dict get $counts inside] == 0 && [dict get $counts unplaced] == 0}] \
        pin_edges "west [dict get $counts west] (170), east [dict get $counts east] (67), north [dict get $counts north],\
        south [dict get $counts south], off the edges [dict get $counts inside], unplaced [dict get $counts unplaced]"
    report [expr {[llength $misplaced] == 0}] pin_groups \
        "[llength $misplaced] pins off their edge or place [lrange $misplaced 0 4]"

    # Pixel pins face the gap between the inner line buffers, clear of their
    # keep-outs, so that their nets enter the rows straight on M4
    set blocked {}
    foreach entry $macros {
        lassign $entry kind inst
        if {$kind ne "line"} continue
        set box [$inst getBBox]
        set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
        foreach bterm [$block getBTerms] {
            if {![regexp {^(s_axis_pix_|clk$|rst_n$)} [$bterm getName]]} continue
            set pin_box [$bterm getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            if {$pin_y > [$box yMin] - $halo_dbu && $pin_y < [$box yMax] + $halo_dbu} {
                lappend blocked [$bterm getName]
            }
        }
    }
    report [expr {[llength $blocked] == 0}] pixel_gap \
        "[llength $blocked] pixel pins facing a line buffer or its keep-out [lrange $blocked 0 3]"
    set layer_names [dict keys $layers]
    report [expr {[llength $layer_names] > 0 && [llength [lsearch -all -inline -not -regexp $layer_names {^M[46]$}]] == 0}] \
        pin_layers "pins on [join [lmap {layer count} $layers {string cat $layer " " $count}] {, }] (M4 or M6 wanted)"
    set unordered {}
    dict for {bus bits} $buses {
        set previous -1
        set edges [lsort -unique [lmap bit $bits {lindex $bit 2}]]
        foreach bit [lsort -integer -index 0 $bits] {
            if {[lindex $bit 1] <= $previous} {
                lappend unordered $bus
                break
            }
            set previous [lindex $bit 1]
        }
        if {[llength $edges] != 1} {
            lappend unordered "$bus over [join $edges ,]"
        }
    }
    report [expr {[llength $unordered] == 0}] pin_order \
        "[dict size $buses] buses, [llength $unordered] not on one edge in bit order from south to north [lrange $unordered 0 3]"

    # Routing layers in the settings
    set layer_ok 1
    foreach range [list $signal_layers $clock_layers] {
        if {![regexp {^M([1-9])-M([1-9])$} $range -> low high] || $low < 1 || $high > 7} {
            set layer_ok 0
        }
    }
    report $layer_ok routing_layers "signal $signal_layers, clock $clock_layers (M1 to M7 allowed)"

    # Power grid: rails on M1/M2, straps on M8 (horizontal) and M9 (vertical), pins
    # on M9, and straps on M5 (vertical) and M6 (horizontal) only over a macro and
    # its keep-out
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            report 0 "grid_$net_name" "no net"
            continue
        }
        set layers {}
        set wrong {}
        set strap_centres {}
        set short_straps 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                set shape [$wire getWireShapeType]
                set direction [expr {[$wire getDX] >= [$wire getDY] ? "horizontal" : "vertical"}]
                dict incr layers "$layer $shape $direction"
                if {$layer eq "M9" && $shape eq "STRIPE"} {
                    lappend strap_centres [expr {([$wire xMin] + [$wire xMax]) / 2 - [$die xMin]}]
                    if {[$wire yMin] > [$die yMin] || [$wire yMax] < [$die yMax]} {
                        incr short_straps
                    }
                }
                set over_macro 0
                foreach entry $macros {
                    if {[contains [[lindex $entry 1] getBBox] $halo $wire]} {
                        set over_macro 1
                    }
                }
                if {$shape eq "STRIPE" && "$layer $direction" ni {{M8 horizontal} {M9 vertical}}
                    && !($over_macro && "$layer $direction" in {{M5 vertical} {M6 horizontal}})} {
                    lappend wrong "$layer $direction"
                }
                if {$shape eq "FOLLOWPIN" && $layer ni {M1 M2}} {
                    lappend wrong "rail on $layer"
                }
            }
        }
        set pin_layers {}
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pin_layers [[$box getTechLayer] getName]
                }
            }
        }
        set pin_layers [lsort -unique $pin_layers]
        set has_straps [expr {[dict exists $layers "M8 STRIPE horizontal"] && [dict exists $layers "M9 STRIPE vertical"]}]
        set has_rails [expr {[dict exists $layers "M1 FOLLOWPIN horizontal"] && [dict exists $layers "M2 FOLLOWPIN horizontal"]}]
        report [expr {$has_straps && $has_rails && [llength $wrong] == 0 && $pin_layers eq $supply_pin_layer}] \
            "grid_$net_name" "straps [expr {$has_straps ? "M8 and M9" : "missing"}], rails [expr {$has_rails ? "M1 and M2" : "missing"}],\
            pins on [join $pin_layers ,], [llength $wrong] shapes elsewhere [lrange [lsort -unique $wrong] 0 3]"

        # Supply pins of instances abutted in a column meet when the M9
        # straps keep one pitch from an offset at the west edge and run to
        # the north and south die edges.
        set strap_centres [lsort -integer -unique $strap_centres]
        set pitch [expr {round($strap_pitch * [$block getDbUnitsPerMicron])}]
        set irregular 0
        foreach left [lrange $strap_centres 0 end-1] right [lrange $strap_centres 1 end] {
            if {$right - $left != $pitch} {
                incr irregular
            }
        }
        set first_wanted [expr {$core_margin + $strap_offset + ($net_name eq "VDD" ? $strap_pitch / 2.0 : 0.0)}]
        set first [expr {[llength $strap_centres] ? [um $block [lindex $strap_centres 0]] : -1.0}]
        report [expr {[llength $strap_centres] > 1 && $irregular == 0 && $short_straps == 0 && abs($first - $first_wanted) < 0.001}] \
            "supply_pins_$net_name" \
            [format "%d M9 straps from %.3f um off the west edge (%.3f wanted) at %.2f um pitch, %d steps off the pitch,\
                %d short of the north or south die edge" \
                [llength $strap_centres] $first $first_wanted $strap_pitch $irregular $short_straps]
    }

    # Scan chains from scan_in[k] to scan_out[k]. Spare flops stay off the
    # chains until an ECO takes them (Lampasas-VCC specification, Spare cells).
    set scan_flops {}
    set plain_flops 0
    set spare_flops 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops [string match SDFH* $master_name]
        } elseif {[string match SDFH* $master_name]} {
            dict set scan_flops [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(DFF|SDFL)} $master_name]} {
            incr plain_flops
        }
    }
    report [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] scan_flops \
        "[dict size $scan_flops] scan flops, $plain_flops flops without scan, $spare_flops spare flops left out"
    set seen {}
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            report 0 "scan_chain_$chain" "no scan_in\[$chain\] net"
            continue
        }
        set net [$bterm getNet]
        set clocks {}
        set members {}
        set problem ""
        while {1} {
            lassign [serial_loads $net] loads ports
            if {[llength $loads] == 0 && [llength $ports] == 1 && [lindex $ports 0] eq "scan_out\[$chain\]"} break
            if {[llength $loads] != 1 || [llength $ports] != 0} {
                set problem "forks or stops after [llength $members] flops ([llength $loads] scan inputs, ports $ports)"
                break
            }
            set inst [lindex $loads 0]
            if {[dict exists $seen [$inst getName]]} {
                set problem "meets [$inst getName] twice"
                break
            }
            dict set seen [$inst getName] $chain
            lappend members $inst
            dict incr clocks [dict get $scan_flops [$inst getName]]
            set net [[$inst findITerm QN] getNet]
        }
        set wanted [expr {$chain < 7 ? "clk" : "pclk"}]
        set clock_ok [expr {[dict keys $clocks] eq $wanted}]
        set ends_ok 1
        if {[llength $members]} {
            set last [lindex $members end]
            if {[regexp $sync_pattern [$last getName] -> prefix]} {
                foreach iterm [[[$last findITerm QN] getNet] getITerms] {
                    set load [$iterm getInst]
                    if {[[$iterm getMTerm] getName] eq "D" && [string first $prefix [$load getName]] == 0} {
                        set ends_ok 0
                    }
                }
            }
        }
        lappend lengths [llength $members]
        report [expr {$problem eq "" && $clock_ok && $ends_ok && [llength $members] > 0}] "scan_chain_$chain" \
            "[llength $members] flops, clocks [join [dict keys $clocks] ,] (wanted $wanted),\
            [expr {$ends_ok ? "ends clear of synchronizer first stages" : "ends on a synchronizer first stage"}] $problem"
    }
    set core_lengths [lrange $lengths 0 6]
    set total [dict size $scan_flops]
    set all_in [expr {[dict size $seen] == $total}]
    set balanced [expr {[llength $core_lengths] == 7
                        && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] <= max(2, 0.02 * [tcl::mathfunc::max {*}$core_lengths])}]
    report [expr {$all_in && $balanced}] scan_balance \
        "[dict size $seen] of $total scan flops in chains, clk chains of [join $core_lengths {, }]"
}

# Exit 1 on a failed item, 2 on anything that cannot be read
if {[catch run_checks message]} {
    puts "FAIL unreadable           $message"
    exit 2
}
puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures items failed"
exit [expr {$failures ? 1 : 0}]
