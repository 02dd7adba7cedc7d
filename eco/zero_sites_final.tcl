# Release 1.3 final database: the ECO's paths timed on extracted wires, then
# the files that sign-off reads. A metal-only change can add no repair cell,
# so a path of the change that misses its margin stops the stage with the
# path named; it must then be mended with spare buffers in eco/zero_sites.tcl.

set stage_name v1_3/final
set input_stage v1_3/route
source flow/stage_open.tcl
source eco/eco_steps.tcl
set block [ord::get_db_block]
step_done setup

lassign [extracted_timing final] setup_slack hold_slack limit_count
puts [format "Routed ECO: setup %.1f ps, hold %.1f ps, %d limit violations" $setup_slack $hold_slack $limit_count]

proc path_slack {pins path_delay scene} {
    set paths [find_timing_paths -through $pins -path_delay $path_delay -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
        eco_error "no $path_delay path through [get_full_name [lindex $pins 0]]"
    }
    sta::time_sta_ui [[lindex $paths 0] slack]
}

# Every pin of the used spare cells, and each changed end
set file [open $build_dir/$input_stage/$design.eco_cells]
set used [lrange [split [string trim [read $file]] \n] 1 end]
close $file
set ends {}
foreach lane {0 1 2} {
    lappend ends [get_pins "g_lane\\\[$lane\\\].u_lane.u_rank.invalid_q2\$_DFF_P_/D"]
}
lappend ends [get_ports {prdata[8]}]

lift_reset_hold_exceptions
set misses {}
set report [open $stage_dir/$design.eco_paths.rpt w]
puts $report [format "%-44s %9s %9s %9s" "Pin (changed path)" "setup SS" "hold SS" "hold FF"]
foreach pin [concat $ends [lmap name $used {get_pins $name/Y}]] {
    set setup [path_slack $pin max SS]
    set hold_slow [path_slack $pin min SS]
    set hold_fast [path_slack $pin min FF]
    puts $report [format "%-44s %9.1f %9.1f %9.1f" [get_full_name $pin] $setup $hold_slow $hold_fast]
    if {$setup < $eco_setup_margin || min($hold_slow, $hold_fast) < $eco_hold_margin} {
        lappend misses [get_full_name $pin]
    }
}
close $report
restore_constraints
report_checks -through [lindex $ends 0] -path_delay max -fields {slew capacitance fanout} -digits 1 \
    > $stage_dir/$design.eco_lane0_setup.rpt
report_checks -through [lindex $ends 0] -path_delay min -fields {slew capacitance fanout} -digits 1 \
    > $stage_dir/$design.eco_lane0_hold.rpt
if {[llength $misses] || $limit_count > 0} {
    eco_error "[llength $misses] changed paths miss the margins ([join $misses {, }]), $limit_count limit violations"
}
puts "ECO: every changed path meets setup $eco_setup_margin ps and hold $eco_hold_margin ps ($stage_dir/$design.eco_paths.rpt)"
step_done check

# Copies keep their dates, which make would read as out of date
foreach suffix {odb def scan_chains} {
    file copy -force $build_dir/$input_stage/$design.$suffix $stage_dir/$design.$suffix
    file mtime $stage_dir/$design.$suffix [clock seconds]
}
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $stage_dir/$design.v
report_routed_stage final
puts "Limit violations: $limit_count"
step_done reports
