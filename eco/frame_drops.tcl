# Release 1.1 on the routed release 1.0 database: the per-frame drop count in
# the record FIFO and the ID version. The block has no spare cells, so every
# layer may change. No start cell moves: new cells go on sites freed by taking
# out the fill around them, and only new cells are placed or sized.

set stage_name v1_1/route
set input_stage final
source flow/stage_open.tcl
source eco/eco_steps.tcl
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
step_done open

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: $inst_name/$pin is not connected"
    }
    return $net
}

proc expect_master {inst_name pattern} {
    set master [[[find_inst $inst_name] getMaster] getName]
    if {![string match $pattern $master]} {
        error "ECO: $inst_name is a $master, expected $pattern"
    }
}

proc new_net {name} {
    odb::dbNet_create [ord::get_db_block] $name
}

# A new cell, its pins given as pin and net pairs
proc add_cell {name master_name connections} {
    global new_cells
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    return $inst
}

# Names as synthesis gives them, with the brackets escaped as in every
# other register name of the database
proc count_flop {bit} {
    format {u_fifo.frame_drops\[%d\]$_DFFE_PP_} $bit
}

set new_cells {}
set rewired_nets {}

# Register outputs that the new logic reads. Every flop is a scan flop with
# only QN, so each of these nets is the register's inverse.
set beat_valid_n [pin_net {u_packer.beat_valid$_DFF_P_} QN]
set beat_last_n [pin_net {u_packer.beat_last$_DFF_P_} QN]
set full_n [pin_net {u_fifo.full$_DFF_P_} QN]
set hold_valid_n [pin_net {u_fifo.hold_valid$_DFFE_PP_} QN]

# The core's synchronous reset, high in reset: the test-mode select after the
# reset synchronizer's last flop
set reset_select {}
foreach iterm [[pin_net {u_reset_core.reset_out_n$_DFF_P_} QN] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![string match SDFH* [[$inst getMaster] getName]]} {
        lappend reset_select $inst
    }
}
set reset_select [lsort -unique $reset_select]
if {[llength $reset_select] != 1 || ![string match AO32* [[[lindex $reset_select 0] getMaster] getName]]} {
    error "ECO: the core reset select is not the single AO32 after u_reset_core.reset_out_n"
}
set core_reset [[[lindex $reset_select 0] findITerm Y] getNet]

# Drop count flops, on the FIFO's own clock leaf and scan enable, and stitched
# into the chain between the full and empty flags
set clock_net [pin_net {u_fifo.full$_DFF_P_} CLK]
set scan_enable [pin_net {u_fifo.full$_DFF_P_} SE]
set chain_next [[find_inst {u_fifo.empty$_DFF_P_}] findITerm SI]
if {[$chain_next getNet] ne $full_n} {
    error "ECO: u_fifo.empty is not the full flag's scan successor"
}
$chain_next disconnect
set scan_previous $full_n
set count_n {}
set count {}
set next_state {}
for {set bit 0} {$bit < 8} {incr bit} {
    set q_n [new_net u_fifo.eco_frame_drops_n_$bit]
    set d [new_net u_fifo.eco_frame_drops_d_$bit]
    add_cell [count_flop $bit] SDFHx1_ASAP7_75t_L \
        [list CLK $clock_net D $d SE $scan_enable SI $scan_previous QN $q_n]
    set scan_previous $q_n
    set value [new_net u_fifo.eco_frame_drops_$bit]
    add_cell u_fifo.eco_count_inv_$bit INVx1_ASAP7_75t_L [list A $q_n Y $value]
    lappend count_n $q_n
    lappend count $value
    lappend next_state $d
}
$chain_next connect $scan_previous
lappend rewired_nets $full_n

# Record beat dropped: valid, not a frame end, FIFO full or a frame end waiting
set beat_last [new_net u_fifo.eco_beat_last]
add_cell u_fifo.eco_beat_last_inv INVx1_ASAP7_75t_L [list A $beat_last_n Y $beat_last]
set room [new_net u_fifo.eco_room]
add_cell u_fifo.eco_room_and AND2x2_ASAP7_75t_L [list A $full_n B $hold_valid_n Y $room]
set drop [new_net u_fifo.eco_drop_record]
add_cell u_fifo.eco_drop_nor NOR3x1_ASAP7_75t_L [list A $beat_valid_n B $beat_last C $room Y $drop]

# Count up unless saturated, with a ripple carry
set low_clear [new_net u_fifo.eco_count_low_clear]
set high_clear [new_net u_fifo.eco_count_high_clear]
set below_max [new_net u_fifo.eco_count_below_max]
add_cell u_fifo.eco_low_or OR4x1_ASAP7_75t_L [list A [lindex $count_n 0] B [lindex $count_n 1] \
    C [lindex $count_n 2] D [lindex $count_n 3] Y $low_clear]
add_cell u_fifo.eco_high_or OR4x1_ASAP7_75t_L [list A [lindex $count_n 4] B [lindex $count_n 5] \
    C [lindex $count_n 6] D [lindex $count_n 7] Y $high_clear]
add_cell u_fifo.eco_below_max_or OR2x2_ASAP7_75t_L [list A $low_clear B $high_clear Y $below_max]
set carry [new_net u_fifo.eco_count_carry_0]
add_cell u_fifo.eco_increment_and AND2x2_ASAP7_75t_L [list A $drop B $below_max Y $carry]

# Cleared by the core reset and by every frame-end beat that arrives
set frame_end [new_net u_fifo.eco_frame_end]
add_cell u_fifo.eco_frame_end_nor NOR2x1_ASAP7_75t_L [list A $beat_valid_n B $beat_last_n Y $frame_end]
set clear [new_net u_fifo.eco_count_clear]
add_cell u_fifo.eco_clear_or OR2x2_ASAP7_75t_L [list A $core_reset B $frame_end Y $clear]
lappend rewired_nets $core_reset

for {set bit 0} {$bit < 8} {incr bit} {
    set sum_n [new_net u_fifo.eco_count_sum_n_$bit]
    add_cell u_fifo.eco_sum_xnor_$bit XNOR2x1_ASAP7_75t_L [list A [lindex $count $bit] B $carry Y $sum_n]
    add_cell u_fifo.eco_next_nor_$bit NOR2x1_ASAP7_75t_L [list A $clear B $sum_n Y [lindex $next_state $bit]]
    if {$bit < 7} {
        set carry_next [new_net u_fifo.eco_count_carry_[expr {$bit + 1}]]
        add_cell u_fifo.eco_carry_and_$bit AND2x2_ASAP7_75t_L [list A $carry B [lindex $count $bit] Y $carry_next]
        set carry $carry_next
    }
}

# Frame-end beats take the count in bits 63:56 as they arrive. Each of these
# bits reaches the FIFO through one inverter from the packer's flop, and a
# select after that inverter now drives the FIFO.
for {set bit 56} {$bit < 64} {incr bit} {
    set data_n [pin_net "u_packer.beat_data\[$bit\]\$_DFF_P_" QN]
    set inverters {}
    foreach iterm [$data_n getITerms] {
        set inst [$iterm getInst]
        if {[string match INV* [[$inst getMaster] getName]] && [string match u_fifo.* [$inst getName]]} {
            lappend inverters $inst
        }
    }
    if {[llength $inverters] != 1} {
        error "ECO: beat_data\[$bit\] reaches the FIFO through [llength $inverters] inverters"
    }
    set inverter [lindex $inverters 0]
    set fifo_data [[$inverter findITerm Y] getNet]
    set data [new_net u_fifo.eco_beat_data_$bit]
    [$inverter findITerm Y] disconnect
    [$inverter findITerm Y] connect $data
    add_cell u_fifo.eco_arrival_ao_$bit AO22x1_ASAP7_75t_L [list A1 $beat_last A2 [lindex $count [expr {$bit - 56}]] \
        B1 $beat_last_n B2 $data Y $fifo_data]
    lappend rewired_nets $fifo_data
}
step_done count

# ID version 2. prdata[8] and prdata[9] are each an AND5 of inverted terms,
# inverted again ahead of the port buffer, and the ID address enters prdata[8]
# through one active-low select on input E. Bit 8 loses that term, which the
# other four inputs then replace, and bit 9 gains it through an AND2.
proc port_and5 {port} {
    set buffer [[[[ord::get_db_block] findBTerm $port] getNet] getITerms]
    if {[llength $buffer] != 1} {
        error "ECO: $port has [llength $buffer] cell pins"
    }
    set inverter [driver_of [[[[lindex $buffer 0] getInst] findITerm A] getNet]]
    set and5 [driver_of [[[$inverter getInst] findITerm A] getNet]]
    if {![string match INV* [[[$inverter getInst] getMaster] getName]]
        || ![string match AND5* [[[$and5 getInst] getMaster] getName]]} {
        error "ECO: $port is not driven by an AND5 and an inverter"
    }
    list [$and5 getInst] [$inverter getInst]
}

lassign [port_and5 {prdata[8]}] and5_bit8
lassign [port_and5 {prdata[9]}] and5_bit9 inverter_bit9
set id_select_n [[$and5_bit8 findITerm E] getNet]
set id_select_loads [llength [$id_select_n getITerms]]
[$and5_bit8 findITerm E] disconnect
[$and5_bit8 findITerm E] connect [[$and5_bit8 findITerm A] getNet]
set bit9_terms [[$and5_bit9 findITerm Y] getNet]
set bit9_with_id [new_net u_apb.eco_prdata_9_terms]
[$inverter_bit9 findITerm A] disconnect
[$inverter_bit9 findITerm A] connect $bit9_with_id
add_cell u_apb.eco_version_and AND2x2_ASAP7_75t_L [list A $bit9_terms B $id_select_n Y $bit9_with_id]
lappend rewired_nets $id_select_n [[$and5_bit8 findITerm A] getNet] $bit9_terms
puts "ECO: ID select [$id_select_n getName] with $id_select_loads cell pins"
global_connect
step_done version

# Scan chains with the drop count flops after the full flag
set chain_file [open $build_dir/cts/$design.scan_chains r]
set chain_lines [split [string trimright [read $chain_file] \n] \n]
close $chain_file
set chains {}
foreach line $chain_lines {
    if {[string match #* $line]} {
        lappend chains $line
        continue
    }
    lassign [split $line " "] chain position flop
    lappend chains [list $chain $position $flop]
    if {$flop eq {u_fifo.full$_DFF_P_}} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend chains [list $chain - [count_flop $bit]]
        }
        set stitched_chain $chain
    }
}
if {![info exists stitched_chain]} {
    error "ECO: u_fifo.full is on no scan chain"
}
set chain_file [open $stage_dir/$design.scan_chains w]
puts $chain_file "# Scan chains of $design after the release 1.1 ECO (eco/frame_drops.tcl): chain, position, flop (scan_in first)"
set count_at {}
foreach entry $chains {
    if {[string match #* $entry]} continue
    lassign $entry chain position flop
    dict incr count_at $chain
    puts $chain_file "$chain [expr {[dict get $count_at $chain] - 1}] $flop"
}
close $chain_file

# Placement
#
# Each new cell starts at the mean place of the cells on its nets, clock,
# scan enable and reset nets aside, and the fill around it is taken out. The
# legalizer then moves only new cells, onto the freed sites.
set excluded_nets [list [$clock_net getName] [$scan_enable getName] [$core_reset getName]]
set targets {}
foreach inst $new_cells {
    dict set targets [$inst getName] [inst_centre [find_inst {u_fifo.full$_DFF_P_}]]
}
dict set targets u_apb.eco_version_and [inst_centre $inverter_bit9]
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count_places 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $excluded_nets
                || [llength [$net getITerms]] > 24} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $targets $other_name]} {
                    lassign [dict get $targets $other_name] x y
                } else {
                    lassign [inst_centre $other_inst] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count_places
            }
        }
        if {$count_places > 0} {
            dict set targets [$inst getName] [list [expr {$sum_x / $count_places}] [expr {$sum_y / $count_places}]]
        }
    }
}

foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
set removed_fill [clear_fill_around $new_cells]
puts "ECO: [llength $new_cells] cells added, $removed_fill fill cells taken out"
place_new_cells $start_cells
step_done place

# Routing of every net with a new or moved pin
route_again [concat $rewired_nets [cell_nets $new_cells]]
step_done route

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $stage_dir/$design.v
