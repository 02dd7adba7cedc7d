# Clock tree stage: trees for clk and pclk, SRAM clocks on the register tree,
# repair at the slow and fast corners

set stage_name cts
set input_stage place
source flow/stage_open.tcl
step_done setup

# SRAM clock pins off the net for the tree, so that the tree builder does not
# give them a macro tree of their own, clocked apart from their flops
set block [ord::get_db_block]
set sram_ports {}
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set ports [[$iterm getNet] getBTerms]
        if {[llength $ports] != 1} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is not on the net of a clock port"
        }
        dict set sram_ports [$inst getName] [[lindex $ports 0] getName]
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

# Each SRAM clock pin gets a buffer of its own beside it, fed by the register
# tree a few levels above the nearest leaf buffer. Fed two levels up, the SRAMs
# are clocked some 10 ps ahead of the flops around them, which eases the 50 ps
# hold of their inputs; fed one level up they came 10 to 16 ps late.
set db [ord::get_db]
set halo [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
dict for {name pins} $sram_pins {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best ""
        foreach net [register_tree_nets [dict get $sram_ports $name]] {
            lassign [[driver_of $net] getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set feed $best
        for {set level 0} {$level < $sram_clock_feed_levels} {incr level} {
            set driver [driver_of $feed]
            if {$driver eq ""} {
                error "the register tree of [dict get $sram_ports $name] has fewer than $sram_clock_feed_levels levels above [$best getName]"
            }
            set feed [[[$driver getInst] findITerm A] getNet]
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
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $clock_net
        $iterm connect $clock_net
        puts [format "SRAM clock %s/%s fed from %s, beside the leaf buffer %s %.1f um away" $name $pin_name \
            [$feed getName] [[[driver_of $best] getInst] getName] [ord::dbu_to_microns $best_distance]]
    }
}
global_connect
step_done sram_clocks

source flow/scan_reorder.tcl
step_done scan_reorder

# Port budgets follow the tree, so the constraints are read again, once
# the wires have their estimates.
set ::clock_tree_built 1
estimate_parasitics -placement
restore_constraints
report_stage_timing cts_tree
report_clock_tree
step_done constraints

# Repair at both corners. Hold into the scan inputs (SI) is timed with
# scan_en held at 0 as well, so the shift paths get their hold repair here.
# Freed, scan_en only added false misses at the clock gates.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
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
