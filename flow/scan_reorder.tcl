# Scan chains reordered by clock leaf, once the tree is built
#
# Stitched by location, a chain steps from one leaf of the tree to another at
# almost every flop, and each step that lands on a later clock misses hold at
# the SI pin: on the three-lane block that was 4,165 ends and 6,065 hold
# buffers. Here each chain keeps its flops, and so its length, but takes them
# leaf by leaf: the flops on one leaf net stand together, in the order they
# had, and the leaves follow from the latest clock to the earliest. Synchronizer stages stay together, first stage ahead, and each chain
# keeps its first net and its last flop, so the stitched ends stand. Sourced by the clock tree stage, with $stage_dir set.

set block [ord::get_db_block]

source flow/netlist_edits.tcl

# Chains as the stitching step wrote them: chain -> flop names, scan_in first
set chain_path $build_dir/place/$design.scan_chains
set chain_file [open $chain_path]
set chains {}
while {[gets $chain_file line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[scan $line "%d %d %s" chain position name] != 3} {
        close $chain_file
        error "unreadable line in $chain_path: $line"
    }
    dict lappend chains $chain $name
}
close $chain_file

# Units: runs of flops of one synchronizer, else single flops
proc chain_units {names} {
    global sync_pattern
    set units {}
    set last_prefix ""
    foreach name $names {
        set prefix ""
        regexp $sync_pattern $name -> prefix
        if {$prefix ne "" && $prefix eq $last_prefix} {
            lset units end [concat [lindex $units end] [list $name]]
        } else {
            lappend units [list $name]
        }
        set last_prefix $prefix
    }
    return $units
}

proc leaf_of {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan flop $name of the chain file is not in the design"
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan flop $name has no clock"
    }
    return [$net getName]
}

# Leaves from the latest clock arrival at FF to the earliest, so that each
# step between leaves lands on a clock that comes no later, to within a bin
# of scan_arrival_bin. The leaves of a bin are taken across the block by
# their place, in alternate directions.
proc leaf_arrival {block name} {
    set pin [get_pins [get_full_name [sta::db_inst_to_sta [$block findInst $name]]]/CLK]
    with_output_to_variable text {report_arrival -scene FF -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at $name/CLK"
    }
    return $late
}

proc leaf_order {block groups} {
    global scan_arrival_bin
    set bins {}
    dict for {leaf units} $groups {
        set first [lindex $units 0 0]
        set bin [expr {int(floor([leaf_arrival $block $first] / $scan_arrival_bin))}]
        set x [[[$block findInst $first] getBBox] xMin]
        dict lappend bins $bin [list $leaf $x]
    }
    set order {}
    set forward 1
    foreach bin [lsort -integer -decreasing [dict keys $bins]] {
        set leaves [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] [dict get $bins $bin]]
        lappend order {*}[lmap entry $leaves { lindex $entry 0 }]
        set forward [expr {!$forward}]
    }
    return $order
}

set out_file [open $stage_dir/$design.scan_chains w]
puts $out_file "# Scan chains of $design, reordered by clock leaf by flow/scan_reorder.tcl: chain, position, flop (scan_in first)"
set removed_before [llength [$block getInsts]]
dict for {chain names} $chains {
    set units [chain_units $names]
    # The last unit stays last: the path from its output to scan_out may run
    # through functional gates that placement repair shared with it, and its
    # stitching already keeps synchronizers off the end.
    set last_unit [lindex $units end]
    set groups {}
    foreach unit [lrange $units 0 end-1] {
        dict lappend groups [leaf_of $block [lindex $unit 0]] $unit
    }
    set order [concat {*}[lmap leaf [leaf_order $block $groups] { dict get $groups $leaf }] [list $last_unit]]
    set new_names [concat {*}$order]
    if {[lsort $new_names] ne [lsort $names]} {
        error "scan chain $chain lost or gained flops in the reorder"
    }

    # Head: the net on the first flop's SI, behind any buffer of scan_in
    set first [$block findInst [lindex $names 0]]
    set head [[$first findITerm SI] getNet]
    set old_nets {}
    set previous $head
    set position 0
    foreach name $new_names {
        set inst [$block findInst $name]
        set serial_in [$inst findITerm SI]
        lappend old_nets [$serial_in getNet]
        $serial_in disconnect
        $serial_in connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $out_file "$chain $position $name"
        incr position
    }
    foreach net [lsort -unique $old_nets] {
        if {$net ne $head} {
            remove_dead $net
        }
    }
    puts "Scan chain $chain reordered: $position flops on [dict size $groups] clock leaves"
}
close $out_file
puts "Scan reorder: [expr {$removed_before - [llength [$block getInsts]]}] buffers of the old chains removed"
