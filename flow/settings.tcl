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
set shift_sdc_file [setting SHIFT_SDC constraints/${design}_shift.sdc]
set build_dir [setting BUILD_DIR build]
set thread_count 8

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeregfile_128x64.lef \
    $platform_dir/lef/fakeram7_256x256.lef]

# Slow corner libraries, macros last. LVT comes first, as in synthesis;
# RVT is there for the threshold swaps that recover leakage.
set slow_libs {}
foreach vt {L SL R} {
    set vt_name [dict get {L LVT SL SLVT R RVT} $vt]
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt_name]
    }
}
lappend slow_libs $platform_dir/lib/NLDM/fakeregfile_128x64.lib $platform_dir/lib/NLDM/fakeram7_256x256.lib

# Cells kept out of repair: the smallest drives, flops without a scan twin,
# falling-edge scan flops, new clock gates, and SLVT flops (flops stay LVT)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* ICG* SDFH*_ASAP7_75t_SL DFF*_ASAP7_75t_SL}

# Floorplan
set site_name asap7sc7p5t
# Release 4.0's core holds its frozen netlist at 46%: 2,880 sites by 872
# rows (109 steps of eight rows, which keeps the macros' M4 pins on tracks)
# inside a 2.16 um margin, a die of 159.840 x 239.760 um with height over
# width 1.500.
set core_width 155.520
set core_height 235.440
set core_margin 2.16
set regfile_master fakeregfile_128x64
set ram_master fakeram7_256x256
set line_buffer_pattern {u_line_buffers[./]u_line_([0-3])[./]u_macro}
set row_buffer_pattern {u_gather[./]u_rowbuf_([01])[./]u_macro}
set history_pattern {u_gather[./]u_hist_([01])[./]u_macro}
set macro_halo 2.16

# Macro arrangement. corners: history macros in the east corners with the
# record FIFO between them, row buffers on the north and south edges.
# middle: history macros on the north and south edges in the middle of the
# width, row buffers in the east corners. Line buffers stand in a column on
# the west edge in both, two either side of the pixel pins.
set macro_arrangement [setting MACRO_ARRANGEMENT corners]
set line_buffer_gap 13.92
set fifo_pattern {u_fifo[./].*}
set fifo_region_depth 34.0
# The slot between the history macros is 63 um tall, which the FIFO would
# fill to only 27%, so its region keeps release 3.0's share at about 50%
set fifo_region_height 34.0

# Pins on M4 tracks of the west and east edges, in bus order from south to
# north. The pixel stream and clk take the gap in the line-buffer column.
# Release 3.0's pitches of 0.288 and 0.384 um grow by one track for the
# taller edges.
set pin_layer M4
set pin_depth 0.084
set pin_pitch 0.336
set record_pin_pitch 0.432
set west_pin_groups {
    test {scan_in[*] scan_out[*] scan_en test_mode}
    pixel {rst_n s_axis_pix_tdata[0:31] clk s_axis_pix_tdata[32:63] s_axis_pix_tvalid s_axis_pix_tuser s_axis_pix_tlast}
    apb {pclk presetn paddr[*] psel penable pwrite pwdata[*] prdata[*] pready pslverr}
}
set east_pin_groups {
    record {m_axis_rec_tdata[*] m_axis_rec_tvalid m_axis_rec_tlast m_axis_rec_tready}
}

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
set strap_offset [setting STRAP_OFFSET 1.2]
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
# After the tree, chains run from late leaves to early ones in bins of this
# many ps of clock arrival at FF
set scan_arrival_bin [setting SCAN_ARRIVAL_BIN 16.0]

# Spare cells (flow/spare_cells.tcl): a group in each cell of a grid of at
# most spare_pitch um over the core. RVT, as they only leak until an ECO
# uses them.
set spare_pitch 27.0
set spare_tie TIELOx1_ASAP7_75t_R
set spare_kinds {
    dff0 SDFHx1_ASAP7_75t_R dff1 SDFHx1_ASAP7_75t_R inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
    nand2a NAND2x1_ASAP7_75t_R nand2b NAND2x1_ASAP7_75t_R nor2a NOR2x1_ASAP7_75t_R nor2b NOR2x1_ASAP7_75t_R
    and2 AND2x2_ASAP7_75t_R or2 OR2x2_ASAP7_75t_R xor2a XOR2x1_ASAP7_75t_R xor2b XOR2x1_ASAP7_75t_R
    ao22a AO22x1_ASAP7_75t_R ao22b AO22x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R
}

# Placement
set place_density [setting PLACE_DENSITY 0.60]

# Repair at the slow corner
set setup_margin 0

# Tool-specific options and steps, kept with the tools
set layout_hooks [setting LAYOUT_HOOKS tools/layout_hooks.tcl]

# Fast corner: the same libraries at FF. The SRAM macros have only their
# typical views, which serve at both corners.
set fast_libs [lmap lib $slow_libs { string map {_SS_ _FF_} $lib }]

# Clock tree. The flow asks for clock wires on M5 (19 ohm/um) in place of the
# platform's 51 ohm/um, but the router's estimator ignores that request and
# prices clock wires by the clock routing layers, M4 to M7. Replays of run
# 12's insertion trace with M2, M7 or the extraction's values gave the same
# insertion.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_skew_limit 30
set clock_slew_limit 60
set insertion_limit 350
# The RTL's clock gates are ICGx1, which drove their subtrees' roots in 26 to
# 45 ps with slews of 30 to 50 ps. The tree builder balances every branch
# against the gated ones, so with release 4.1's 23 more gates the whole tree
# came out at 382.0 ps after the tree (run 12a). Gates are taken to ICGx3
# ahead of the tree, which gave 315.6 ps on the same placement.
set clock_gate_cell ICGx3_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# SRAM clock pins run ahead of the median of their own flops by about this
# much at SS (ps), to within half a tree level. The lead pays for the 50 ps
# hold of the SRAM inputs: balanced on the run 02 placement, the SRAMs took
# 793 more hold buffers after the tree, 605 of them in front of SRAM inputs,
# and the global route then overflowed.
set sram_clock_lead [setting SRAM_CLOCK_LEAD 60]
# A clock gate of a pipeline stage whose flops' median arrives later than
# that of the stage before by more than this (ps at SS) is fed from that
# stage's clock net (flow/cts.tcl, gated pipelines). Stage registers that
# copy each other without logic already took a hold cell each at 17 to 24 ps
# at FF, so the bound is well under that.
set gate_branch_tolerance [setting GATE_BRANCH_TOLERANCE 10]

# Threshold voltage by slack (flow/vt_swap.tcl): after the tree, cells move
# from SLVT to LVT and from LVT to RVT in rounds of falling slack, each
# round keeping this much setup slack at SS (ps). An RVT cell is about 1.25
# times as slow as its LVT twin at SS, and an RVT flop's clock to output
# 19 ps later, so a cell with over 215 ps of slack can go whatever the rest
# of its path does.
set vt_margin_tree [setting VT_MARGIN_TREE 25]

# Drive by slack (flow/size_recovery.tcl): after the tree and ahead of the
# threshold swaps, logic cells step one drive down in rounds of falling
# slack. The study's corners layout ended 17.5 um2 inside the 11,700 um2 cell
# area goal, and these rounds gave back 66.6 um2 on its tree, of which the
# repair that follows took 24 um2 again.
set size_margin_tree 25
set size_thresholds {150 120 100 80}
set vt_thresholds {215 170 130 100 75 55 40}

# Hold repair at both corners, first on the global routes. After the tree,
# placement estimates of the clock wires put in 692 hold cells that the
# routed wires did not need (run 06d), so that stage repairs no hold unless
# TREE_HOLD_REPAIR is 1. On the global routes the repair also pads ends that
# meet hold narrowly, against coupling that the sign-off timing does not
# model: 1,505 cells in run 06a. A margin just under zero leaves that out,
# and the last stage repairs what still misses on the extracted wires.
set tree_hold_repair [setting TREE_HOLD_REPAIR 0]
set hold_margin 5
set route_hold_margin [setting ROUTE_HOLD_MARGIN -0.1]
# Delay cells for hold repair alone. Without them the three-lane block took
# 7,496 buffers at 4,165 ends after the tree, most at the SRAM inputs, whose
# 50 ps hold needs several buffers each.
set hold_delay_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
set reset_ports {rst_n presetn}

# Global route: capacity kept back on each layer range. Nets to the outer
# line buffers cross the inner ones on M6, the only horizontal layer over
# them, and M6 overflowed there with 0.25 on M4 to M7 (and with 0.1 at three
# lanes). With the three-word slab a single M6 edge among the gather's nets
# still ran one track over at 0.05, so M6 keeps every track; it is 28% used.
set route_adjustments {M2-M3 0.25 M4-M5 0.05 M6 0 M7 0.05}
set route_congestion_iterations 50
# Setup slack below which the detailed route is not started
set route_slack_floor -20

# Fill, widest first: decaps, then plain fillers for the narrow gaps. Each
# Vt has its own, as a gap takes the implant of the cells beside it.
set fill_cells {}
foreach vt {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# ECO round on the routed block, run where the extracted timing misses these.
# Hold moved by up to 7 ps from the global to the detailed route. The block
# keeps about 10 ps of hold in its own extraction (sign-off read 1.3 ps less in
# run 06), because timed flat inside a top, with the top's clock driver and
# wires, a block's hold reads a few picoseconds worse than alone. At 5 ps
# (run 06) sign-off read +3.8 ps at FF; at 10 ps (run 07) +8.8 ps, for 208
# more hold cells and no setup.
set eco_setup_margin 0
set eco_hold_margin [setting ECO_HOLD_MARGIN 10]
# Setup slack at SS that the threshold swaps on the routed wires keep (ps)
set eco_vt_margin [setting VT_MARGIN_ROUTED 20]

# GDS: layout of the cells and the layer map. The SRAM macros have no
# layout and stay abstracts.
set cell_gds [list \
    $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds \
    $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds]
set layer_technology $platform_dir/KLayout/asap7.lyt
