# Placement stage: scan, global placement, chains, repair at the slow corner

source flow/settings.tcl
set_thread_count $thread_count
set stage_dir $build_dir/place
file mkdir $stage_dir
set stage_start [clock milliseconds]

proc step_done {name} {
    global stage_start
    puts [format "Step %s done at %.1f s" $name [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
}

# Floorplan database and libraries
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/floorplan/$design.odb
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops first and the constraints after them, because the swap makes
# each flop anew and exceptions read before it would lose their registers
source flow/scan_swap.tcl
global_connect
read_sdc $sdc_file
step_done scan_swap

# Every endpoint constrained, every register clocked, no loop
with_output_to_variable setup_problems {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_problems] ne ""} {
    puts $setup_problems
    error "the constraints leave timing unchecked"
}

# Macros inside the core, fixed, on the placement grid and apart
set core [[ord::get_db_block] getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$macro getName] lies outside the core"
    }
    if {[$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED"} {
        error "macro [$macro getName] is not fixed"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros [$macro getName] and [$other getName] overlap"
        }
    }
}

# Record FIFO in its own region by the record pins, between the halos of
# the east macros and clear of their pins, so the rest of the logic keeps out
set block [ord::get_db_block]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set ram_height [[[ord::get_db] findMaster $ram_master] getHeight]
set slot [expr {[$core dy] - 2 * ($ram_height + [ord::microns_to_dbu $macro_halo])}]
set slot [expr {min($slot, [ord::microns_to_dbu $fifo_region_height])}]
set fifo_region [odb::dbRegion_create $block record_fifo]
odb::dbBox_create $fifo_region [expr {[$core xMax] - [ord::microns_to_dbu $fifo_region_depth]}] \
    [expr {$middle_y - $slot / 2}] [$core xMax] [expr {$middle_y + $slot / 2}]
$fifo_region setRegionType EXCLUSIVE
set fifo_group [odb::dbGroup_create $fifo_region record_fifo]
set fifo_cells 0
foreach inst [$block getInsts] {
    if {[regexp "^$fifo_pattern\$" [$inst getName]]} {
        $fifo_group addInst $inst
        incr fifo_cells
    }
}
puts "Record FIFO region: $fifo_cells cells"

# Global placement
global_placement -timing_driven -routability_driven -density $place_density
step_done global_placement

# Scan chains, port buffers, then the buffer tree on scan_en and other
# electrical repair. The func constraints hold scan_en and test_mode at 0,
# and repair leaves the nets of such ports alone, so the case analysis is
# lifted around it and set again afterwards.
source flow/scan_stitch.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports

# Timing repair may otherwise remove a port buffer while it rebuilds the
# logic behind a port, and every port must meet a buffer
set port_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [all_inputs -no_clocks]] \
    -filter "direction == input"]]
foreach port [all_outputs] {
    lappend port_buffers {*}[get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] \
        -filter "direction == output"]]
}
set_dont_touch $port_buffers

# The record ports' buffers join the FIFO's region, beside their pins
set record_buffers 0
foreach cell $port_buffers {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match m_axis_rec_* [$bterm getName]] && [$inst getGroup] eq "NULL"} {
                $fifo_group addInst $inst
                incr record_buffers
            }
        }
    }
}
puts "Record port buffers in the FIFO region: $record_buffers"
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
step_done repair_design

# Legal placement
detailed_placement
improve_placement
optimize_mirroring
step_done detailed_placement

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_connect
check_placement -verbose
step_done repair_timing

source flow/spare_cells.tcl
check_placement -verbose
step_done spare_cells

# Reports
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance input_pins fanout} \
    -digits 1 > $stage_dir/$design.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $stage_dir/$design.electrical.rpt

# Wire and cell delay along the worst paths, behind the launch (clock to
# output, or the input delay)
proc delay_split {path_end} {
    set wire 0.0
    set cell 0.0
    set points [$path_end points]
    set launch [[lindex $points 0] arrival]
    set previous $launch
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        set step [expr {[$point arrival] - $previous}]
        if {[sta::pin_direction $pin] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
            set cell [expr {$cell + $step}]
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous [$point arrival]
    }
    lmap value [list $launch $cell $wire] { sta::time_sta_ui $value }
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] {
    lassign [delay_split $path_end] launch cell wire
    puts [format "Path %s -> %s: slack %.1f ps, launch %.1f, cells %.1f, wires %.1f ps, %d points" \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]] \
        [sta::time_sta_ui [$path_end slack]] $launch $cell $wire [llength [$path_end points]]]
}

# Cell count and SLVT share, taps and macros left out
set block [ord::get_db_block]
set cell_count 0
set fast_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master_name eq $tap_master} continue
    incr cell_count
    if {[string match *_ASAP7_75t_SL $master_name]} {
        incr fast_count
    }
}
puts [format "Placed cells: %d, SLVT %d (%.1f%%)" $cell_count $fast_count [expr {100.0 * $fast_count / $cell_count}]]

# Record output registers against their pins
set distances {}
foreach bterm [$block getBTerms] {
    if {![string match m_axis_rec_t* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq ""} continue
    set pin_box [$bterm getBBox]
    set cell_box [$driver getBBox]
    lappend distances [ord::dbu_to_microns [expr {abs([$pin_box xCenter] - [$cell_box xCenter])
                                                  + abs([$pin_box yCenter] - [$cell_box yCenter])}]]
}
set distances [lsort -real $distances]
puts [format "Record outputs: driving registers %.1f um from their pins at the median, %.1f at most" \
    [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
step_done reports

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog -remove_cells $tap_master $stage_dir/$design.v
