# Release 1.3 on the routed release 1.2 database: zero sites unclassified and
# ID version 3, made from spare cells alone. No cell is added, removed, moved
# or resized, fill included, so only wires and vias change.

set stage_name v1_3/route
set input_stage final
source flow/stage_open.tcl
source eco/eco_steps.tcl
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]
set spare_list [read_spare_list [setting SPARE_LIST doc/spare_cells.csv]]
set start_cells [llength [$block getInsts]]
global_route -start_incremental
set used_spares {}
set rewired_nets {}
step_done open

# Spare gates of a group by kind. A NAND2-like gate is a NAND2 or an OAI21
# with both A inputs on one net, an AND2-like gate an AND2 or an AO22 with
# each input pair on the same two nets.
proc group_pool {column row} {
    set pool {nand {} and {} nor {} ao22 {}}
    foreach kind {nand2a nand2b oai21} {
        dict lappend pool nand spare_${column}_${row}_$kind
    }
    dict lappend pool and spare_${column}_${row}_and2
    foreach kind {ao22a ao22b} {
        dict lappend pool ao22 spare_${column}_${row}_$kind
    }
    foreach kind {nor2a nor2b} {
        dict lappend pool nor spare_${column}_${row}_$kind
    }
    return $pool
}

proc merge_pools {first second} {
    dict for {kind names} $second {
        dict lappend first $kind {*}$names
    }
    return $first
}

proc place_of_net {net} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        eco_error "[$net getName] has no driving cell"
    }
    inst_centre [$driver getInst]
}

# Nearest free gate of a kind to a point, taken from the pool
proc nearest_gate {kind x y} {
    upvar 1 pool pool
    set best ""
    foreach name [dict get $pool $kind] {
        lassign [inst_centre [find_inst $name]] gate_x gate_y
        set distance [expr {hypot($gate_x - $x, $gate_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        eco_error "no $kind gate left in the pool"
    }
    dict set pool $kind [lsearch -all -inline -not -exact [dict get $pool $kind] $best]
    return $best
}

# One two-input node of the zero tree, on the gate of its kind nearest its
# inputs
proc tree_node {kind first second name} {
    upvar 1 pool pool
    lassign [place_of_net $first] x1 y1
    lassign [place_of_net $second] x2 y2
    set gate [nearest_gate $kind [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    switch -glob $gate {
        *_oai21 {set pins [list A1 $first A2 $first B $second]}
        *_ao22? {set pins [list A1 $first A2 $second B1 $first B2 $second]}
        default {set pins [list A $first B $second]}
    }
    take_spare $gate $pins $name
}

# Nets split in two halves along the longer side of their spread
proc split_by_place {nets} {
    set places {}
    foreach net $nets {
        lappend places [concat [place_of_net $net] [list $net]]
    }
    set xs [lmap place $places {lindex $place 0}]
    set ys [lmap place $places {lindex $place 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 2}]
    set half [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 $half-1] [lrange $sorted $half end]
}

# Pairs of nearby nets, from halving by place until two are left
proc pairs_by_place {nets} {
    if {[llength $nets] == 2} {
        return [list $nets]
    }
    lassign [split_by_place $nets] low high
    concat [pairs_by_place $low] [pairs_by_place $high]
}

# Zero test
#
# Each lane's value_q1 flops hold the site's value in the rank unit's second
# stage, and their QN outputs are high for zero bits. A 16-input AND of them
# is ORed into the D input of invalid_q2 by an AO22, whose B pair takes the
# old D net (Lampasas-VCC specification, Release 1.3 change).
set lane_groups {0 {{5 3} {5 4}} 1 {{5 2} {6 1}} 2 {{6 3} {7 3}}}
foreach {lane groups} $lane_groups {
    set unit "g_lane\\\[$lane\\\].u_lane.u_rank"
    set pool [merge_pools [group_pool {*}[lindex $groups 0]] [group_pool {*}[lindex $groups 1]]]
    set prefix "g_lane_${lane}_eco_zero"

    set zero_bits {}
    for {set bit 0} {$bit < 16} {incr bit} {
        set flop "$unit.value_q1\\\[$bit\\\]\$_DFF_P_"
        if {![string match SDFH* [[[find_inst $flop] getMaster] getName]]} {
            eco_error "$flop is not a scan flop"
        }
        lappend zero_bits [pin_net $flop QN]
    }

    set invalid_flop "$unit.invalid_q2\$_DFF_P_"
    set invalid_d [[find_inst $invalid_flop] findITerm D]
    set old_next [$invalid_d getNet]
    if {[llength [signal_loads $old_next]] != 1} {
        eco_error "$invalid_flop/D shares its net [$old_next getName]"
    }

    # The final AO22 sits nearest the flop, so that the old D net stays short
    lassign [inst_centre [find_inst $invalid_flop]] flop_x flop_y
    set final [nearest_gate ao22 $flop_x $flop_y]
    dict lappend pool and {*}[dict get $pool ao22]

    # Level 1: NAND2-like gates on one half of the bits, AND2-like on the other
    lassign [split_by_place $zero_bits] nand_bits and_bits
    set inverted_pairs {}
    set index 0
    foreach pair [pairs_by_place $nand_bits] {
        lappend inverted_pairs [tree_node nand {*}$pair ${prefix}_pair_n$index]
        incr index
    }
    set true_pairs {}
    foreach pair [pairs_by_place $and_bits] {
        lappend true_pairs [tree_node and {*}$pair ${prefix}_pair$index]
        incr index
    }

    # Level 2
    set true_quads {}
    foreach {first second} $inverted_pairs {
        lappend true_quads [tree_node nor $first $second ${prefix}_quad$index]
        incr index
    }
    set inverted_quads {}
    foreach {first second} $true_pairs {
        lappend inverted_quads [tree_node nand $first $second ${prefix}_quad_n$index]
        incr index
    }

    # Level 3 and the new D input
    set zero_low [tree_node and {*}$true_quads ${prefix}_low]
    set zero_high [tree_node nor {*}$inverted_quads ${prefix}_high]
    $invalid_d disconnect
    set next [take_spare $final [list A1 $zero_low A2 $zero_high B1 $old_next B2 $old_next] ${prefix}_next]
    $invalid_d connect $next
    puts "ECO: lane $lane zero test on [llength $used_spares] spare gates so far, into $invalid_flop"
}
step_done zero_test

# ID version 3
#
# prdata[8] and prdata[9] are each an inverter after an AND5 of inverted
# field terms. The ID address reaches prdata[9] as an active-low select, the
# one AND5 input whose cone holds only paddr[11:2]. prdata[8] gains it by an
# AND2 between its AND5 and its inverter.
proc port_and5 {port} {
    set loads [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} {
        eco_error "$port has [llength $loads] cell pins"
    }
    set inverter [net_driver [[[[lindex $loads 0] getInst] findITerm A] getNet]]
    set and5 [net_driver [[[$inverter getInst] findITerm A] getNet]]
    if {![string match INV* [[[$inverter getInst] getMaster] getName]]
        || ![string match AND5* [[[$and5 getInst] getMaster] getName]]} {
        eco_error "$port is not driven by an AND5 and an inverter"
    }
    list [$and5 getInst] [$inverter getInst]
}

# Ports and registers in the combinational cone of a net
proc cone_sources {net} {
    set sources {}
    set seen {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                dict set sources [$bterm getName] 1
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
            dict set sources [$inst getName] 1
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
    }
    lsort [dict keys $sources]
}

set word_bits [lsort [lmap bit {2 3 4 5 6 7 8 9 10 11} {format {paddr[%d]} $bit}]]
lassign [port_and5 {prdata[9]}] and5_bit9
set id_selects {}
foreach iterm [$and5_bit9 getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[cone_sources [$iterm getNet]] eq $word_bits} {
        lappend id_selects [$iterm getNet]
    }
}
if {[llength $id_selects] != 1} {
    eco_error "prdata\[9\]'s AND5 has [llength $id_selects] inputs that decode paddr\[11:2\] alone"
}
set id_select_n [lindex $id_selects 0]

lassign [port_and5 {prdata[8]}] and5_bit8 inverter_bit8
set bit8_terms [[$and5_bit8 findITerm Y] getNet]
if {[llength [signal_loads $bit8_terms]] != 1} {
    eco_error "prdata\[8\]'s AND5 drives more than its inverter"
}
[$inverter_bit8 findITerm A] disconnect
set bit8_with_id [take_spare spare_1_3_and2 [list A $bit8_terms B $id_select_n] u_apb_eco_prdata_8_terms]
[$inverter_bit8 findITerm A] connect $bit8_with_id
puts "ECO: ID select [$id_select_n getName] into prdata\[8\] through spare_1_3_and2"
step_done version

# Nothing but wires may differ
if {[llength [$block getInsts]] != $start_cells} {
    eco_error "the layout holds [llength [$block getInsts]] cells, not $start_cells"
}
set groups {}
foreach inst $used_spares {
    regexp {^spare_([0-9]+_[0-9]+)_} [$inst getName] -> group
    dict incr groups $group
}
puts "ECO: [llength $used_spares] spare gates used in [dict size $groups] groups ([join [lsort [dict keys $groups]] {, }])"
global_connect

set rerouted [route_again $rewired_nets]
step_done route

set file [open $stage_dir/$design.eco_nets w]
puts $file "# Nets rerouted by the release 1.3 ECO (eco/zero_sites.tcl)"
puts $file [join [lsort $rerouted] \n]
close $file
set file [open $stage_dir/$design.eco_cells w]
puts $file "# Spare cells used by the release 1.3 ECO (eco/zero_sites.tcl)"
puts $file [join [lsort [lmap inst $used_spares {$inst getName}]] \n]
close $file
file copy -force $build_dir/cts/$design.scan_chains $stage_dir/$design.scan_chains
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $stage_dir/$design.v
