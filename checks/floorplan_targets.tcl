# Floorplan targets on the floorplan and placed DEFs (openroad -exit checks/floorplan_targets.tcl)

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
    foreach lef [concat $cell_lefs $macro_lefs] {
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

proc run_checks {} {
    global floorplan_def placed_def core_width core_height macro_halo signal_layers clock_layers
    global pixel_span supply_pin_layer sync_pattern

    # Outline at the floorplan: the core fixed at RTL freeze, 3:2, wider than
    # tall. The 46% starting utilization was met when it was fixed, so the
    # utilization of later RTL is reported only.
    set frozen_width $core_width
    set frozen_height $core_height
    set block [load_layout $floorplan_def]
    set core [$block getCoreArea]
    set core_width [um $block [$core dx]]
    set core_height [um $block [$core dy]]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
        set used [expr {$used + [master_area $block $master]}]
    }
    set utilization [expr {$used / ($core_width * $core_height)}]
    report [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] outline \
        [format "core %.3f x %.3f um, fixed at RTL freeze %.3f x %.3f um, %.2f%% used at the floorplan" \
            $core_width $core_height $frozen_width $frozen_height [expr {100 * $utilization}]]
    set aspect [expr {$core_width / $core_height}]
    report [expr {abs($aspect - 1.5) <= 0.03 && $core_width > $core_height}] aspect \
        [format "core width over height %.3f, target 1.5" $aspect]

    # Everything else on the placed layout
    set block [load_layout $placed_def]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set slack [expr {[$block getDbUnitsPerMicron] / 100}]

    # Macros: position, pins toward the middle
    set macros [macros_of $block]
    report [expr {[llength $macros] == 8}] macro_count "[llength $macros] of 8 macros found by master and name"
    foreach entry $macros {
        lassign $entry kind inst
        set box [$inst getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set pin_x 0.0
        set pin_count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pin_count
        }
        set pin_x [expr {$pin_x / max($pin_count, 1)}]
        set facing [expr {($centre < $middle) == ($pin_x > $centre)}]
        switch $kind {
            line {
                set edge_ok [expr {abs([$box yMin] - [$core yMin]) <= $slack}]
                set where "south edge"
            }
            history {
                set edge_ok [expr {abs([$box yMax] - [$core yMax]) <= $slack
                                   && (abs([$box xMin] - [$core xMin]) <= $slack || abs([$box xMax] - [$core xMax]) <= $slack)}]
                set where "north corner"
            }
            row {
                set edge_ok [expr {abs([$box xMin] - [$core xMin]) <= $slack || abs([$box xMax] - [$core xMax]) <= $slack}]
                set where "west or east edge"
            }
        }
        set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
        report [expr {$facing && $edge_ok && $fixed}] "macro" \
            [format "%s %s at (%.2f, %.2f), pins %s, %s %s" [$inst getName] [$inst getOrient] \
                [um $block [$box xMin]] [um $block [$box yMin]] \
                [expr {$facing ? "face the middle" : "face away from the middle"}] $where \
                [expr {$edge_ok ? "held" : "missed"}]]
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

    # Pins: edges and groups
    set south_patterns {clk pclk rst_n presetn s_axis_pix_* paddr* psel penable pwrite pwdata* prdata*
                        pready pslverr scan_en test_mode scan_in* scan_out*}
    set north_patterns {m_axis_rec_*}
    set counts {south 0 north 0 east 0 west 0 unplaced 0}
    set misplaced {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pin_box [$bterm getBBox]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$pin_box dx] == 0} {
            dict incr counts unplaced
            lappend misplaced "$name unplaced"
            continue
        }
        if {[$pin_box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$pin_box yMax] == [$die yMax]} {
            set edge north
        } elseif {[$pin_box xMin] == [$die xMin]} {
            set edge west
        } else {
            set edge east
        }
        dict incr counts $edge
        set wanted ""
        foreach pattern $south_patterns {
            if {[string match $pattern $name]} { set wanted south }
        }
        foreach pattern $north_patterns {
            if {[string match $pattern $name]} { set wanted north }
        }
        if {$wanted ne $edge} {
            lappend misplaced "$name on $edge"
        }
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        if {[string match s_axis_pix_* $name] || $name eq "clk"} {
            set distance [expr {abs($pin_x - $middle) / [$block getDbUnitsPerMicron]}]
            if {$distance > $pixel_span / 2.0 + 0.5 || ($name eq "clk" && $distance > 1.0)} {
                lappend misplaced [format "%s %.1f um from the middle" $name $distance]
            }
        }
    }
    report [expr {[dict get $counts east] == 0 && [dict get $counts west] == 0 && [dict get $counts unplaced] == 0}] \
        pin_edges "south [dict get $counts south], north [dict get $counts north],\
        east [dict get $counts east], west [dict get $counts west], unplaced [dict get $counts unplaced]"
    report [expr {[llength $misplaced] == 0}] pin_groups \
        "[llength $misplaced] pins out of their group or region [lrange $misplaced 0 4]"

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
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                set shape [$wire getWireShapeType]
                set direction [expr {[$wire getDX] >= [$wire getDY] ? "horizontal" : "vertical"}]
                dict incr layers "$layer $shape $direction"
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
