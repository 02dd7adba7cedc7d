# Clock margins, port environment and derates, common to every mode

# Margins
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clocks are ideal until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Port drivers and loads, clock pins included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros come with a typical view only, so they get twice the margin.
set sram_masters [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $sram_masters
set_timing_derate -late -cell_delay 1.10 $sram_masters
# Their setup and hold times come from the same typical view, so both checks
# grow by the same 10%.
set_timing_derate -late -cell_check 1.10 $sram_masters
set_timing_derate -early -cell_check 1.10 $sram_masters
