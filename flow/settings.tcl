# Layout settings for lampasas_vcc, by stage

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Design and inputs
set design lampasas_vcc
set netlist_file [setting DESIGN_NETLIST build/synth/$design.v]
set sdc_file [setting DESIGN_SDC constraints/${design}_func.sdc]
set build_dir [setting BUILD_DIR build]
set thread_count 8

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_64x64.lef \
    $platform_dir/lef/fakeram_256x128.lef]

# Slow corner libraries, macros last
set slow_libs {}
foreach vt {L SL} {
    set vt_name [dict get {L LVT SL SLVT} $vt]
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt_name]
    }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeregfile_64x64.lib $platform_dir/lib/NLDM/fakeram_256x128.lib

# Cells kept out of repair: the smallest drives, flops without a scan twin,
# falling-edge scan flops, new clock gates, and SLVT flops (flops stay LVT)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* SDFH*_ASAP7_75t_SL DFF*_ASAP7_75t_SL}

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.46
set core_aspect 1.5
# Die margin and core height move in steps of 2.16 um (eight rows), so that the macros
# standing on the south and north core edges have their M4 pins on the M4 tracks.
set core_margin 2.16
set height_step 2.16
set regfile_master fakeregfile_64x64
set ram_master fakeram_256x128
set line_buffer_pattern {u_line_buffers[./]u_line_([0-3])[./]u_macro}
set row_buffer_pattern {u_gather[./]u_rowbuf_([01])[./]u_macro}
set history_pattern {u_gather[./]u_hist_([01])[./]u_macro}
set pixel_gap 12.0
set line_buffer_channel 20.0
set macro_halo 2.16

# Pins, on the south and north edges only
set pin_layer M5
set pixel_span 24.0
set record_span 48.0

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers and wire estimates
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_width 0.018
set strap_width 0.4
set strap_pitch 6.48
set strap_offset 1.2
# The M8 straps run along the rails, each narrow and centred on a rail of its
# own net (flow/pdn.tcl draws them): the first VDD strap on the VDD rail 13
# rows above the core's lower edge, each VSS strap on the VSS rail half a pitch
# (21 rows) on.
set mesh_width 0.08
set mesh_pitch 11.34
set mesh_offset 3.51
set supply_pin_layer M9
# Macro straps: four pairs on M5 across a register file, nine on M6 along it
set macro_m5_width 0.312
set macro_m6_width 0.288
set macro_m5_pitch 2.16
set macro_m6_pitch 3.072
set macro_strap_offset 0.5

# Scan: seven chains of clk flops and one of pclk flops, ordered in bands.
# Synchronizer instances are named u_sync* and u_reset*.
set core_chains 7
set band_height 8.0
set sync_pattern {^(.*u_(?:sync|reset)[^./]*[./])}

# Placement
set place_density [setting PLACE_DENSITY 0.60]
# Largest cell density in the channels beside the outer line buffers (%)
set line_buffer_channel_density [setting LINE_BUFFER_CHANNEL_DENSITY 25]

# Repair at the slow corner
set setup_margin 0

# Tool-specific options and steps, kept with the tools
set layout_hooks [setting LAYOUT_HOOKS tools/layout_hooks.tcl]

# Fast corner: the same libraries at FF. The SRAM macros have only their
# typical views, which serve at both corners.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# Clock tree. Clock wires are estimated on M5 (19 ohm/um), where the
# platform's default assumes 51 ohm/um.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_skew_limit 30
set clock_slew_limit 60
set insertion_limit 350
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# SRAM clock pins run ahead of the median of their own flops by about this
# much at SS (ps), to within half a tree level. The lead pays for the 50 ps
# hold of the SRAM inputs: balanced on the run 02 placement, the SRAMs took
# 793 more hold buffers after the tree, 605 of them in front of SRAM inputs,
# and the global route then overflowed.
set sram_clock_lead [setting SRAM_CLOCK_LEAD 60]

# Hold repair at both corners, from the clock tree on
set hold_margin 5
# Delay cells for hold repair alone. Without them the three-lane block took
# 7,496 buffers at 4,165 ends after the tree, most at the SRAM inputs, whose
# 50 ps hold needs several buffers each.
set hold_delay_cells {HB*xp67_ASAP7_75t_L}
set reset_ports {rst_n presetn}

# Global route: capacity kept back on each layer range. Nets to the outer
# line buffers cross the inner ones on M6, the only horizontal layer over
# them, and M6 overflowed there with 0.25 on M4 to M7 (and with 0.1 at three
# lanes).
set route_adjustments {M2-M3 0.25 M4-M7 0.05}
set route_congestion_iterations 50
# Setup slack below which the detailed route is not started
set route_slack_floor -20

# Fill, widest first: decaps, then plain fillers for the narrow gaps. Each
# Vt has its own, as a gap takes the implant of the cells beside it.
set fill_cells {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ECO round on the routed block, run where the extracted timing misses these.
# Hold moved by up to 7 ps from the global to the detailed route, and sign-off
# read it some 0.2 ps lower than the flow's own extraction.
set eco_setup_margin 0
set eco_hold_margin 3

# GDS: layout of the cells and the layer map. The SRAM macros have no
# layout and stay abstracts.
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_technology $platform_dir/KLayout/asap7.lyt
