# Steps shared by the release 1.3 ECO stages

proc eco_error {message} {
    error "ECO: $message"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_error "no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        eco_error "$inst_name/$pin is not connected"
    }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Driving cell pin of a net, or NULL for a port or an undriven net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Spare cells of the committed list, by name: master, place and orientation
proc read_spare_list {path} {
    if {![file readable $path]} {
        eco_error "cannot read $path"
    }
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {[lindex $lines 1] ni {"cell,master,x_um,y_um,orient" "cell,master,x_um,y_um,orient,used"}} {
        eco_error "$path has an unknown header: [lindex $lines 1]"
    }
    set spares {}
    foreach line [lrange $lines 2 end] {
        set fields [split $line ,]
        if {[llength $fields] < 5} {
            eco_error "unparsed line in $path: $line"
        }
        dict set spares [lindex $fields 0] [lrange $fields 1 4]
    }
    return $spares
}

# A spare cell as the list gives it, still tied and open
proc check_spare {name} {
    global spare_list
    if {![dict exists $spare_list $name]} {
        eco_error "$name is not in the spare list"
    }
    set inst [find_inst $name]
    lassign [dict get $spare_list $name] master x y orient
    lassign [$inst getLocation] inst_x inst_y
    set place [format "%.3f,%.3f" [ord::dbu_to_microns $inst_x] [ord::dbu_to_microns $inst_y]]
    if {[[$inst getMaster] getName] ne $master || $place ne "$x,$y" || [$inst getOrient] ne $orient} {
        eco_error "$name is [[$inst getMaster] getName] at $place [$inst getOrient], the list has $master at $x,$y $orient"
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                eco_error "$name/[$mterm getName] already drives [$net getName]"
            }
        } elseif {$net eq "NULL" || ![string match TIE* [[[[net_driver $net] getInst] getMaster] getName]]} {
            eco_error "$name/[$mterm getName] is not tied"
        }
    }
    return $inst
}

# A spare cell wired in: each input pin to its net, the output to a new net
proc take_spare {name connections output_name} {
    global used_spares rewired_nets
    set inst [check_spare $name]
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            eco_error "$name has no pin $pin"
        }
        lappend rewired_nets [$iterm getNet] $net
        $iterm disconnect
        $iterm connect $net
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}
            && [string match TIE* [[[[net_driver [$iterm getNet]] getInst] getMaster] getName]]} {
            eco_error "$name/[$mterm getName] is left tied"
        }
    }
    set output [odb::dbNet_create [ord::get_db_block] $output_name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            $iterm connect $output
        }
    }
    $inst setDoNotTouch 1
    lappend used_spares $inst
    lappend rewired_nets $output
    return $output
}

# The nets lose their wires, and the incremental global route and the
# detailed route lay them again. No fill is placed: the base layers stay.
proc route_again {nets} {
    global stage_dir design
    set names {}
    foreach net $nets {
        dict set names [$net getName] $net
    }
    foreach net [dict values $names] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $names] nets rerouted"
    global_route -end_incremental
    stop_on_overflow
    detailed_route -output_drc $stage_dir/$design.drc.rpt -verbose 1
    report_router_violations $stage_dir/$design.drc.rpt
    return [dict keys $names]
}

# Worst setup slack at SS, worst hold slack and the count of slew,
# capacitance and fanout violations, on freshly extracted wires
proc extracted_timing {name} {
    global platform_dir stage_dir design
    set spef $stage_dir/$design.$name.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    restore_constraints
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    list [worst_slack_at max SS] [worst_hold_slack] [regexp -all {\(VIOLATED\)} $text]
}
