# Sessions of the integration trial: the block's own timing, a top with the block's timing model, and the abstract's facts

source flow/settings.tcl
source flow/view_constraints.tcl

set layout [setting VIEWS_DB $build_dir/final/$design.def]
set views_dir [setting VIEWS_DIR $build_dir/views]
set out_dir [setting TRIAL_DIR $build_dir/checks/integration_trial]
set step [setting TRIAL_STEP ""]
set corner [setting TRIAL_CORNER SS]
set mode [setting TRIAL_MODE func]
set run ${mode}_$corner
file mkdir $out_dir

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        error "cannot read $path"
    }
    return $path
}

proc read_corner_libraries {corner} {
    global slow_libs
    foreach lib $slow_libs {
        read_liberty [need_file [string map [list _SS_ _${corner}_] $lib]]
    }
}

proc read_layout {path} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def [need_file $path]
}

# Worst setup (max) or hold (min) slack of the paths from an input or to an
# output in ps, or "none" where no constrained path starts or ends there
proc port_slack {port kind} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path_end [find_timing_paths $side $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc write_port_slacks {path} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set file [open $path w]
    puts $file "port\tsetup\thold"
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        dict set ports [get_full_name $port] $port
    }
    foreach name [lsort [dict keys $ports]] {
        if {$name in $clock_ports} continue
        set port [dict get $ports $name]
        puts $file "$name\t[port_slack $port max]\t[port_slack $port min]"
    }
    close $file
}

# Early and late rising arrival at a pin, in ps
proc rising_arrival {pin} {
    set arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    foreach arrival $arrivals {
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no rising clock arrival at [get_full_name $pin] ($arrival)"
        }
    }
    return $arrivals
}

# The register whose clock arrival the port budgets of each clock count from
# (the SDC's -reference_pin), and that arrival after the clock's edge, early
# and late. It counts the port's driver and the port net, because the timer
# puts the net's delay into the driver's arc: on release 4.0 at SS, clk reached
# its first buffer at 30.4 ps in the block, where the same driver reached the
# model's pin, a lumped load, at 23.2 ps.
proc write_reference_arrivals {sdc_path path} {
    write_sdc $sdc_path
    set file [open $sdc_path r]
    set text [read $file]
    close $file
    set file [open $path w]
    puts $file "clock\treference\tearly\tlate"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {![regexp -- "-clock \\\[get_clocks \\x7b$name\\x7d\\\] \[^\n\]*-reference_pin \\\[get_pins \\x7b(\[^\\x7d\]*)\\x7d" \
                  $text -> reference]} {
            error "no port budget of $name counts from a register"
        }
        set reference_pin [get_pins [string map {[ \\[ ] \\]} $reference]]
        lassign [rising_arrival $reference_pin] early late
        puts $file [format "%s\t%s\t%.3f\t%.3f" $name $reference $early $late]
    }
    close $file
}

# Timing as the block is signed off: the routed layout, its parasitics and
# the mode's constraints, on-chip variation
proc time_block {} {
    global corner mode run layout views_dir out_dir design view_free_ports
    read_corner_libraries $corner
    read_layout $layout
    read_spef [need_file $views_dir/${design}_$corner.spef]
    set ::clock_tree_built 1
    read_view_constraints $mode 1
    sta::set_analysis_type_cmd on_chip_variation
    write_port_slacks $out_dir/block_$run.tsv
    write_reference_arrivals $out_dir/block_$run.sdc $out_dir/block_${run}_reference.tsv
    set free [dict get $view_free_ports $mode]
    puts "Block in $mode at $corner: $layout, ${design}_$corner.spef, [view_sdc $mode], free ports: [expr {[llength $free] ? $free : "none"}]"
}

# A Liberty table of one variable at a value, linear between its points and
# beyond its ends
proc table_at {indices values at} {
    set count [llength $indices]
    if {$count != [llength $values] || $count < 2} {
        error "table of [llength $values] values on $count points"
    }
    set segment 0
    while {$segment < $count - 2 && $at > [lindex $indices $segment+1]} {
        incr segment
    }
    lassign [lrange $indices $segment $segment+1] x0 x1
    lassign [lrange $values $segment $segment+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / double($x1 - $x0)}
}

# Clock insertion that the model gives for a clock pin: the rising-edge table
# of its min_ or max_clock_tree_path arc, at the pin's slew
proc model_insertion {text pin kind slew} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "the model has no pin $pin"
    }
    set body [string range $text $start [string first "\n    pin(" $text $start+1]]
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\) \\x7b\\s*values\\(\"(\[^\"\]*)\"" \
              $body -> template values]} {
        error "the model gives no $kind clock tree path at $pin"
    }
    if {![regexp "lu_table_template\\($template\\) \\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]*)\"" $text -> indices]} {
        error "the model has no template $template"
    }
    table_at [split $indices ,] [split $values ,] $slew
}

# A top whose ports connect straight to the block's pins
proc write_top {path cell} {
    set buses {}
    set scalars {}
    foreach pin [get_lib_pins */$cell/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set directions $name $direction
            lappend scalars $name
        }
    }
    set ports [lsort -unique [concat $scalars [dict keys $buses]]]
    set file [open $path w]
    puts $file "module ${cell}_top ([join $ports {, }]);"
    foreach port $ports {
        set range ""
        if {[dict exists $buses $port]} {
            set bits [dict get $buses $port]
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        puts $file "  [dict get $directions $port] $range$port;"
    }
    puts $file "  $cell u_block ([join [lmap port $ports { format {.%s(%s)} $port $port }] {, }]);"
    puts $file "endmodule"
    close $file
    return ${cell}_top
}

# The block's port constraints at the top, from the mode's SDC as written out
# with the views. Its port budgets count from the clock arrival at one of the
# block's registers (-reference_pin), early for -min and late for -max. The top
# takes that arrival from the block's own timing and counts the budgets from
# the clock's edge, so they stand at the same times in both. Commands on the
# block's inner pins and cells are left out, and so is case analysis on the
# mode's free ports and the SRAM derates, whose cells the top lacks. The
# model's delay arcs carry no derate, so the top keeps the block's own, which
# then apply to whole arcs. Its setup and hold arcs were written with the
# derates in, and the top adds none to them.
proc apply_block_constraints {sdc_path arrivals free_ports} {
    set file [open [need_file $sdc_path] r]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file

    set clock_pins {}
    foreach line [split $text \n] {
        if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
            dict set clock_pins $clock $port
        }
    }
    set kept 0
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" || [string match "current_design *" $line]} continue
        set command [lindex [split $line] 0]
        if {$command eq "set_timing_derate" && [string match *get_lib_cells* $line]} continue
        if {$command eq "set_case_analysis" && [regexp {\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $free_ports} continue
        if {$command in {set_input_delay set_output_delay}} {
            if {![regexp {^(\S+) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -max| -min)?(.*?)-reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
                      $line -> command value clock kind middle rest]} {
                error "unexpected port budget: $line"
            }
            set lines {}
            foreach kind [expr {$kind eq "" ? {max min} : [string range $kind 2 end]}] {
                set arrival [dict get $arrivals $clock [dict get {max late min early} $kind]]
                set shifted [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
                lappend lines "$command $shifted -clock \[get_clocks {$clock}\] -$kind$middle$rest"
            }
            set line [join $lines \n]
        } elseif {[regexp {get_pins|get_cells|get_nets} $line]} {
            continue
        }
        uplevel #0 $line
        incr kept
    }
    return [list $kept $clock_pins]
}

proc read_arrivals {path} {
    set file [open [need_file $path] r]
    set arrivals {}
    foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
        lassign [split $line \t] clock reference early late
        dict set arrivals $clock [dict create reference $reference early $early late $late]
    }
    close $file
    return $arrivals
}

proc time_top {} {
    global corner mode run views_dir out_dir design tech_lef view_free_ports
    read_lef $tech_lef
    read_lef [need_file $views_dir/$design.lef]
    read_corner_libraries $corner
    set model $views_dir/${design}_$run.lib
    read_liberty [need_file $model]
    set file [open $model r]
    set model_text [read $file]
    close $file

    set top [write_top $out_dir/top_$run.v $design]
    read_verilog $out_dir/top_$run.v
    link_design $top
    set arrivals [read_arrivals $out_dir/block_${run}_reference.tsv]
    set sdc $views_dir/${design}_$mode.sdc
    lassign [apply_block_constraints $sdc $arrivals [dict get $view_free_ports $mode]] kept clock_pins
    sta::set_analysis_type_cmd on_chip_variation
    write_port_slacks $out_dir/top_$run.tsv

    # The clock's arrival at the model's pin and the model's clock tree
    # delays, at the slew that the top gives each clock pin
    set file [open $out_dir/top_${run}_insertion.tsv w]
    puts $file "clock\tarrival\tslew\tmin\tmax"
    dict for {clock port} $clock_pins {
        set pin [get_pins u_block/$port]
        set slew [get_property $pin slew_max]
        puts $file [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $clock [lindex [rising_arrival $pin] 1] $slew \
            [model_insertion $model_text $port min $slew] [model_insertion $model_text $port max $slew]]
    }
    close $file
    puts "Top in $mode at $corner: [file tail $model] in $top, $kept constraints of [file tail $sdc]"
}

proc microns {value units} {
    format %.3f [expr {$value / double($units)}]
}

# Outline, pins and supply pins of the LEF abstract, read alone into a fresh
# database, or of the layout, in um
proc write_abstract_facts {path cell} {
    set facts {}
    if {[[ord::get_db] getChip] ne "NULL"} {
        set block [ord::get_db_block]
        set units [$block getDefUnits]
        set die [$block getDieArea]
        set left [$die xMin]
        set bottom [$die yMin]
        lappend facts [list outline [microns [$die dx] $units] [microns [$die dy] $units]]
        foreach term [$block getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    lappend facts [list pin [$term getName] [$term getSigType] [$term getIoType] [[$box getTechLayer] getName] \
                        {*}[lmap value [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                                            [expr {[$box xMax] - $left}] [expr {[$box yMax] - $bottom}]] {
                            microns $value $units }]]
                }
            }
        }
    } else {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "the LEF holds no macro $cell"
        }
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        lappend facts [list outline [microns [$master getWidth] $units] [microns [$master getHeight] $units]]
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[$box getTechLayer] eq "NULL"} continue
                    lappend facts [list pin [$term getName] [$term getSigType] [$term getIoType] [[$box getTechLayer] getName] \
                        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value $units }]]
                }
            }
        }
    }
    set file [open $path w]
    foreach fact $facts {
        puts $file [join $fact \t]
    }
    close $file
    puts "Facts: [llength $facts] lines in $path"
}

switch $step {
    block {
        time_block
    }
    top {
        time_top
    }
    lef {
        read_lef $tech_lef
        read_lef [need_file $views_dir/$design.lef]
        write_abstract_facts $out_dir/lef.tsv $design
    }
    def {
        read_layout $layout
        write_abstract_facts $out_dir/def.tsv $design
    }
    default {
        error "unknown trial step '$step'"
    }
}
