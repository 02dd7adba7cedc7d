# Scan chains by location, after the first global placement

set block [ord::get_db_block]
set tie_net [$block findNet scan_tie_low]
$tie_net setDoNotTouch 0

source flow/netlist_edits.tcl

proc is_scan_flop {inst} {
    string match SDFH* [[$inst getMaster] getName]
}

# Port that clocks a pin, through buffers, inverters and clock gates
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

# Flops of the same synchronizer that feed a flop's D pin, through at most a
# few gates (a flat netlist gives those gates no module in their names)
proc sync_fanin {inst prefix} {
    set found {}
    set pending [list [list [[$inst findITerm D] getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net depth
        set pending [lrange $pending 0 end-1]
        if {$net eq "NULL" || $depth > 4} continue
        set driver [driver_of $net]
        if {$driver eq ""} continue
        set source [$driver getInst]
        if {[is_scan_flop $source]} {
            if {[string first $prefix [$source getName]] == 0} {
                lappend found $source
            }
            continue
        }
        foreach iterm [$source getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend pending [list [$iterm getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Units in band order: up (north) or down (south), alternating in x
proc snake {units direction band} {
    set keyed {}
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set row [expr {int($y / $band)}]
        if {$direction eq "down"} {
            set row [expr {-$row}]
        }
        set lane [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $lane $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Units of one strip: north up the west half, south down the east half, so
# that both ends of a chain stay near the test pins on the south edge
proc strip_order {units band} {
    set by_x [lsort -integer -index 0 [lmap unit $units { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] { lindex $item 1 }]
    set east [lmap item [lrange $by_x $half end] { lindex $item 1 }]
    concat [snake $west up $band] [snake $east down $band]
}

# Flops by clock, with synchronizer stages grouped
set band [ord::microns_to_dbu $band_height]
set flops {}
set unclocked {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk pclk}} {
        lappend unclocked [$inst getName]
        continue
    }
    dict lappend flops $port $inst
}
if {[llength $unclocked]} {
    error "scan flops not clocked from clk or pclk: [lrange $unclocked 0 9]"
}

# The stages of a synchronizer go into a chain together, first stage ahead,
# so that no chain ends on a first stage.
set units {clk {} pclk {}}
set first_stage_names {}
set sync_count 0
dict for {port members} $flops {
    set groups {}
    foreach inst $members {
        if {[regexp $sync_pattern [$inst getName] -> prefix]} {
            dict lappend groups $prefix $inst
        } else {
            dict lappend units $port [list $inst]
        }
    }
    dict for {prefix stages} $groups {
        set successor {}
        set first_stages $stages
        foreach inst $stages {
            foreach source [sync_fanin $inst $prefix] {
                dict set successor [$source getName] $inst
                set first_stages [lsearch -all -inline -not -exact $first_stages $inst]
            }
        }
        foreach inst $first_stages {
            dict set first_stage_names [$inst getName] $prefix
            set unit [list $inst]
            while {[dict exists $successor [[lindex $unit end] getName]] && [llength $unit] < [llength $stages]} {
                lappend unit [dict get $successor [[lindex $unit end] getName]]
            }
            dict lappend units $port $unit
            incr sync_count
        }
    }
}
puts "Scan stitch: [llength [dict get $flops clk]] clk flops, [llength [dict get $flops pclk]] pclk flops,\
    $sync_count synchronizers kept whole"

# Strips of clk flops from west to east, then one chain of pclk flops
set by_x [lsort -integer -index 0 [lmap unit [dict get $units clk] { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
set total [llength [dict get $flops clk]]
set chains {}
set strip {}
set count 0
set chain 0
foreach item $by_x {
    set unit [lindex $item 1]
    lappend strip $unit
    incr count [llength $unit]
    if {$count >= $total * ($chain + 1) / double($core_chains) && $chain < $core_chains - 1} {
        lappend chains [strip_order $strip $band]
        set strip {}
        incr chain
    }
}
lappend chains [strip_order $strip $band]
lappend chains [strip_order [dict get $units pclk] $band]

# Wire each chain from scan_in to scan_out
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

set chain_file [open $stage_dir/$design.scan_chains w]
puts $chain_file "# Scan chains of $design, written by flow/scan_stitch.tcl: chain, position, flop (scan_in first)"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set previous [port_net $block "scan_in\[$chain\]"]
    set position 0
    foreach unit [lindex $chains $chain] {
        foreach inst $unit {
            set serial_in [$inst findITerm SI]
            $serial_in disconnect
            $serial_in connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
                $output connect $previous
            }
            puts $chain_file "$chain $position [$inst getName]"
            incr position
        }
    }
    set last [lindex $chains $chain end end]
    if {[dict exists $first_stage_names [$last getName]]} {
        error "scan chain $chain would end on the first stage of [dict get $first_stage_names [$last getName]]"
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL"} {
        remove_dead $old_net
    }
    puts "Scan chain $chain: $position flops"
}
close $chain_file

set stitched [expr {[llength [dict get $flops clk]] + [llength [dict get $flops pclk]]}]
set chained 0
foreach chain $chains {
    foreach unit $chain {
        incr chained [llength $unit]
    }
}
if {$chained != $stitched} {
    error "scan chains hold $chained of $stitched scan flops"
}

remove_dead $tie_net
