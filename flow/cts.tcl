# Clock tree stage: trees for clk and pclk, SRAM clocks on the register tree,
# repair at the slow and fast corners

set stage_name cts
set input_stage place
source flow/stage_open.tcl
step_done setup

# A buffer at each clock pin drives the trunk into the core. The tree builder
# still puts its own root buffer ahead of it, near the trunk's middle: in run
# 12b clk's root (clkbuf_0_clk) stands 96 um from the pin behind 105 um of
# unbuffered port net, and this buffer has moved 71 um into the core. Moving
# the root back to the pin changes the layout and waits for the next layout
# release. The spare flops' dont-touch is lifted while their clock pins move.
set block [ord::get_db_block]
set trunk_ports {}
foreach port_name {clk pclk} {
    set bterm [$block findBTerm $port_name]
    set port_net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] clkbuf_pin_$port_name]
    set trunk [odb::dbNet_create $block clknet_pin_$port_name]
    $trunk setSigType CLOCK
    dict set trunk_ports [$trunk getName] $port_name
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $trunk
        $inst setDoNotTouch $kept
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $trunk
    set pin_box [$bterm getBBox]
    $buffer setLocation [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 2.0]}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}

# Stronger clock gates
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set upsized 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
        $inst swapMaster $gate_master
        incr upsized
    }
}
puts "Clock gates taken to $clock_gate_cell: $upsized"
detailed_placement
global_connect
step_done clock_pin_buffers

# SRAM clock pins off the net for the tree, so that the tree builder does not
# give them a macro tree of their own, clocked apart from their flops
set sram_ports {}
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set net_name [[$iterm getNet] getName]
        if {![dict exists $trunk_ports $net_name]} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on the trunk of a clock pin"
        }
        dict set sram_ports [$inst getName] [dict get $trunk_ports $net_name]
        dict lappend sram_pins [$inst getName] $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength [concat {*}[dict values $sram_pins]]]"

# Trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size {*}[tool_options clock_tree_synthesis]
step_done clock_tree_synthesis

# Nets of the register tree between the clock port and the flops, with no
# clock gate and no inversion on the way
proc register_tree_nets {port_name} {
    set block [ord::get_db_block]
    set leaves {}
    set pending [list [[$block findBTerm $port_name] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set has_flops 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set master_name [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master_name]} {
                set has_flops 1
            } elseif {[string match BUF* $master_name]} {
                set output [[$iterm getInst] findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
        if {$has_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Each SRAM clock pin gets a buffer of its own beside it, fed from the
# register tree above the nearest leaf buffer. The feed is the level whose
# arrival at SS comes nearest sram_clock_lead ahead of the median of the
# SRAM's own flops. We time each level rather than count a fixed number of
# them, because the tree is 4 to 6 levels deep and the leaves next to the
# macros are the shallow ones.
set ::clock_tree_built 1
estimate_parasitics -placement
restore_constraints

proc late_arrival {pin clock_name} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no $clock_name arrival at [get_full_name $pin]"
    }
    return $late
}

# Clock pins of the flops that launch into an SRAM or capture from it
proc sram_flop_clocks {name} {
    set cell [get_cells $name]
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set found {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
            dict set found [get_full_name $pin] $pin
        }
    }
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            if {[get_property $clock_pin is_register_clock]} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    return [dict values $found]
}

set db [ord::get_db]
set halo [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
dict for {name pins} $sram_pins {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set clock_name [dict get $sram_ports $name]

    set flop_arrivals [lsort -real [lmap pin [sram_flop_clocks $name] { late_arrival $pin $clock_name }]]
    if {![llength $flop_arrivals]} {
        error "no flops found on the paths of $name"
    }
    set flop_median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
    set target [expr {$flop_median - $sram_clock_lead}]

    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set leaf ""
        foreach net [register_tree_nets $clock_name] {
            lassign [[driver_of $net] getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$leaf eq "" || $distance < $leaf_distance} {
                set leaf $net
                set leaf_distance $distance
            }
        }
        set feeds {}
        for {set net $leaf} {[driver_of $net] ne ""} {set net [[[[driver_of $net] getInst] findITerm A] getNet]} {
            lappend feeds $net
        }

        if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
            set buffer_x [expr {[$box xMin] - $halo}]
        } else {
            set buffer_x [expr {[$box xMax] + $halo}]
        }
        set pin_name [[$iterm getMTerm] getName]
        set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] clkbuf_sram_${name}_$pin_name]
        set clock_net [odb::dbNet_create $block clknet_sram_${name}_$pin_name]
        $clock_net setSigType CLOCK
        $buffer setLocation $buffer_x $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $clock_net
        $iterm connect $clock_net

        # Each level in turn, timed with the buffer on it
        set sram_pin [get_pins $name/$pin_name]
        set best ""
        set arrivals {}
        foreach feed $feeds {
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            set arrival [late_arrival $sram_pin $clock_name]
            [$buffer findITerm A] disconnect
            lappend arrivals [format %.1f $arrival]
            if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
                set best $feed
                set best_arrival $arrival
                set best_level [lsearch -exact $feeds $feed]
            }
        }
        [$buffer findITerm A] connect $best
        puts [format "SRAM clock %s/%s fed from %s, %d levels above the leaf buffer %s %.1f um away:\
            %.1f ps at SS, %.1f ps ahead of its %d flops' median (by level from the leaf up: %s ps)" \
            $name $pin_name [$best getName] $best_level [[[driver_of $leaf] getInst] getName] \
            [ord::dbu_to_microns $leaf_distance] $best_arrival [expr {$flop_median - $best_arrival}] \
            [llength $flop_arrivals] [join $arrivals /]]
    }
}
global_connect
step_done sram_clocks

# Gated pipelines. The tree builder balances the clock gates' inputs, not
# their flops, and can hang one gate of a pipeline a level deeper than the
# gate of the stage before. Every register of such a stage then copies its
# predecessor with its clock a buffer level late, and each needs a hold cell:
# in run 14's first layout lane 2's correlator stage 2 gate sat 43 ps at FF
# behind stage 1, for 279 hold cells. A gate whose flops take most of their
# data from the flops of one other gate is fed from that gate's clock net
# when its flops' median arrives more than gate_branch_tolerance after theirs.
# Passes repeat, so that a pipeline's later stages follow the earlier ones.
proc gated_flops {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match BUF* $master_name]} {
            lappend found {*}[gated_flops [[$inst findITerm Y] getNet]]
        } elseif {[string match SDF* $master_name]} {
            lappend found $inst
        }
    }
    return $found
}

proc median_of {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set clock_gates {}
set gate_of_flop {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set flops [gated_flops [[$inst findITerm GCLK] getNet]]
        if {![llength $flops]} continue
        lappend clock_gates $inst
        foreach flop $flops {
            dict set gate_of_flop [get_full_name [get_cells [$flop getName]]] $inst
        }
        dict set gate_flops [$inst getName] $flops
    }
}

# The one gate whose flops launch into most of this gate's flops, if any
set source_gates {}
foreach inst $clock_gates {
    set counts {}
    set flops [dict get $gate_flops [$inst getName]]
    foreach flop $flops {
        foreach pin [get_fanin -to [get_pins [$flop getName]/D] -startpoints_only -flat] {
            if {[get_property $pin is_port] || ![get_property $pin is_register_clock]} continue
            set launch_name [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $gate_of_flop $launch_name]} continue
            set source [dict get $gate_of_flop $launch_name]
            if {$source eq $inst} continue
            dict incr counts [$source getName]
        }
    }
    dict for {source_name count} $counts {
        if {2 * $count > [llength $flops]} {
            dict set source_gates [$inst getName] [$block findInst $source_name]
        }
    }
}
puts "Gated pipelines: [dict size $source_gates] of [llength $clock_gates] gates take most of their data from one other gate"

proc gate_median {inst clock_name} {
    global gate_flops
    return [median_of [lmap flop [dict get $gate_flops [$inst getName]] {
        late_arrival [get_pins [$flop getName]/CLK] $clock_name
    }]]
}

estimate_parasitics -placement
for {set pass 1} {$pass <= 4} {incr pass} {
    set moved 0
    dict for {name source} $source_gates {
        set inst [$block findInst $name]
        set clock_name ""
        foreach candidate {clk pclk} {
            if {![catch {late_arrival [get_pins $name/CLK] $candidate}]} {
                set clock_name $candidate
                break
            }
        }
        if {$clock_name eq "" || [catch {gate_median $source $clock_name} source_median]} continue
        set lateness [expr {[gate_median $inst $clock_name] - $source_median}]
        if {$lateness <= $gate_branch_tolerance} continue
        set clock_iterm [$inst findITerm CLK]
        set feed [$clock_iterm getNet]
        set source_feed [[$source findITerm CLK] getNet]
        if {$source_feed eq $feed} continue
        $clock_iterm disconnect
        $clock_iterm connect $source_feed
        estimate_parasitics -placement
        set trial [expr {[gate_median $inst $clock_name] - [gate_median $source $clock_name]}]
        if {abs($trial) >= $lateness} {
            $clock_iterm disconnect
            $clock_iterm connect $feed
            estimate_parasitics -placement
            continue
        }
        remove_dead $feed
        incr moved
        puts [format "Gated pipeline %s fed from %s beside %s, pass %d: %.1f ps after it at SS, %.1f ps before" \
            $name [$source_feed getName] [$source getName] $pass $trial $lateness]
    }
    if {!$moved} break
}
step_done gated_pipelines

source flow/scan_reorder.tcl
step_done scan_reorder

# Port budgets follow the tree, so the constraints are read again, once
# the wires have their estimates.
estimate_parasitics -placement
restore_constraints
report_stage_timing cts_tree
report_clock_tree
step_done constraints


# Repair at the slow corner, and hold at both where tree_hold_repair asks
# for it. Hold into the scan inputs (SI) is timed with scan_en held at 0 as
# well, so the shift paths get their hold repair with the rest. Freed,
# scan_en only added false misses at the clock gates.
repair_design
repair_timing -setup -setup_margin $setup_margin
step_done repair_setup

# Threshold voltage by slack, ahead of hold repair: the slower flavours
# lengthen the short paths too, so that hold needs fewer cells. Drives step
# down first, where the slack is widest, for the cell area goal, and the
# design repair then mends any slew or load that a smaller drive broke.
source flow/vt_swap.tcl
source flow/size_recovery.tcl
puts [format "Drive steps gave back %.1f um2" [swap_drive $size_margin_tree $size_thresholds]]
repair_design
report_vt_mix tree
swap_vt SL L $vt_margin_tree $vt_thresholds
swap_vt L R $vt_margin_tree $vt_thresholds
report_vt_mix swapped
step_done vt_swap

if {$tree_hold_repair} {
    repair_hold $hold_margin
}
step_done repair_timing

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
restore_constraints
step_done detailed_placement

# Reports
report_stage_timing cts
report_clock_tree
report_cell_usage_summary
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance input_pins fanout} \
    -digits 1 > $stage_dir/$design.setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance input_pins fanout} \
    -digits 1 > $stage_dir/$design.hold.rpt
report_cts -out_file $stage_dir/$design.cts.rpt
step_done reports

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
