# Opening of the stages from the clock tree on: settings, both corners and the
# database of the stage before. The stage sets stage_name and input_stage.

source flow/settings.tcl
source $layout_hooks
set_thread_count $thread_count
set stage_dir $build_dir/$stage_name
file mkdir $stage_dir
set stage_start [clock milliseconds]
source flow/stages.tcl
source flow/netlist_edits.tcl

define_corners SS FF
foreach lib $slow_libs {
    read_liberty -corner SS $lib
}
foreach lib $fast_libs {
    read_liberty -corner FF $lib
}
read_db $build_dir/$input_stage/$design.odb
# Port budgets follow the tree once it is built (restore_constraints)
if {$input_stage ne "place"} {
    set ::clock_tree_built 1
}
set_mode func
read_sdc $sdc_file

# Shift mode at both corners, so that hold is repaired on the scan_en net,
# the reset bypass and the capture edge too
read_sdc -mode shift $shift_sdc_file
define_scene shift_SS -mode shift -liberty $slow_libs
define_scene shift_FF -mode shift -liberty $fast_libs
set_mode func
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
