# Synthesis of lampasas_vcc at the slow corner
#
# gatesyn tools/synth.tcl OUT_DIR SDC [+incdir+DIR..] RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_options {}
set rtl_files {}
foreach word [lrange $argv 2 end] {
    if {[string match +incdir+* $word]} {
        lappend rtl_options -include [string range $word 8 end]
    } else {
        lappend rtl_files $word
    }
}

set_thread_count 4

# Libraries
#
# LVT comes first and gives the time unit. Only its sequential library is read,
# so every flop is LVT, and SLVT adds logic cells alone. The SRAM macros' views
# are in ns and pF, so they come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set liberty [list \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $lib_dir/fakeregfile_128x64.lib \
    $lib_dir/fakeram7_256x256.lib]
read_liberty {*}$liberty
set listing [open $out_dir/lampasas_vcc_liberty.txt w]
puts $listing [join $liberty \n]
close $listing

# The platform's barred cells, and DFFHQx4, which has no scan twin. Scan flops
# and clock gates come only from scan insertion and the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Wires
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeregfile_128x64.lef $lef_dir/fakeram7_256x256.lef
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

read_rtl -top lampasas_vcc {*}$rtl_options $rtl_files

# Registers keep their names and polarity for the register-by-register checks,
# and constant or equal ones stay too, as the RTL equivalence check can't follow
# their removal.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders and then grouped back into its
# modules, so that the netlist's names tell each cell's unit.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
report_results > $out_dir/lampasas_vcc_results.txt
report_estimate > $out_dir/lampasas_vcc_estimate.txt
report_self_check
write_netlist -flat -paths $out_dir/lampasas_vcc.v
write_reference -findings $out_dir/lampasas_vcc_ref.findings $out_dir/lampasas_vcc_ref.v

# Cell counts by top-level unit
#
# A unit is the first instance (u_*) on a cell's path. Generate scopes (g_*)
# stay in front of it, and cells of the top's own logic count as (top).
proc unit_of {name} {
    set path {}
    foreach part [lrange [split $name ./] 0 end-1] {
        lappend path $part
        if {[string match u_* $part]} { return [join $path .] }
    }
    return (top)
}

foreach cell [get_cells *] {
    set unit [unit_of [get_full_name $cell]]
    if {![info exists cells($unit)]} {
        set cells($unit) 0
        set area($unit) 0.0
        set slvt($unit) 0
    }
    incr cells($unit)
    set area($unit) [expr {$area($unit) + [get_property $cell area]}]
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt($unit) }
}

set report [open $out_dir/lampasas_vcc_units.txt w]
puts $report "# Cells by top-level unit, written by tools/synth.tcl"
puts $report [format "%-32s %8s %11s %11s" unit cells area_um2 slvt_cells]
set totals {0 0.0 0}
foreach unit [lsort [array names cells]] {
    puts $report [format "%-32s %8d %11.1f %11d" $unit $cells($unit) $area($unit) $slvt($unit)]
    lassign $totals count sum fast
    set totals [list [expr {$count + $cells($unit)}] [expr {$sum + $area($unit)}] [expr {$fast + $slvt($unit)}]]
}
lassign $totals count sum fast
puts $report [format "%-32s %8d %11.1f %11d" total $count $sum $fast]
puts $report [format "SLVT share %.1f%% of cells" [expr {100.0 * $fast / $count}]]
close $report
