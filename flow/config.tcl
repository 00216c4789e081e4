# COMMON
set design argun_evc
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_1p RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_2p RM_IHPSG13_2P_1024x32_c2_bm_bist
set macro_lefs [list $sram_dir/lef/$sram_1p.lef $sram_dir/lef/$sram_2p.lef]

set corners {slow fast}
set libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_1p}_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib]
set libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_1p}_fast_1p32V_m55C.lib \
  $sram_dir/lib/${sram_2p}_fast_1p32V_m55C.lib]
set rc_script $platform_dir/setRC.tcl

set sdc_file constraints/argun_evc.func.sdc
set derate 0.05
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

set site CoreSite
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}
set allowed_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# FLOORPLAN
# The outline was frozen at RTL freeze, where it held the counted cells and macros at 56%. It is
# no longer recomputed from the netlist, so later netlists keep it, and the floorplan check
# reports their utilization against the band.
set core_width 4558.56
set core_height 1519.56
set utilization 0.56
set utilization_band {0.52 0.62}
set aspect_ratio 3.0
set core_margin_x 10.08
set core_margin_y 7.56
set macro_halo 10.0
# Rows shorter than a TopMetal1 pitch may miss every strap, so they are dropped
set row_min_width 82.0

# Each row lists its macros west to east. A gap weight stands before, between and after
# them, and shares out the width that the macros leave free.
set north_row {u_cal0 u_cal1 u_rob_lo u_rob_hi u_cal2}
set north_gaps {0 1 1 0 1 1}
set north_orient R0
set south_row {u_cal3 u_cal4 u_cal5 u_cal6 u_cal7}
set south_gaps {0 0.5 1 1 0.5 0}
set south_orient MX

set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_margin 15.0

# North gaps, west to east, and the hit port over each
set north_pin_gaps {{1 hit0_*} {2 hit1_*} {4 hit2_*} {5 hit3_*}}
# South gaps: the serializer beside the centre, the rest next to it
set south_pin_gaps {{3 {evt_*}} {2 {cfg_* clk_* rst_n test_mode scan_*}}}

# Units that stand at their ports: the hit FIFOs under the north gaps, the serializer over
# the south gap of its pins, found by instance name
set port_units {
  north 1 g_hit[0].
  north 2 g_hit[1].
  north 4 g_hit[2].
  north 5 g_hit[3].
  south 3 u_tx.
}
set unit_depth 150.0
set unit_overhang 100.0
# Depth of the strip along each SRAM's pins that holds its output registers
set output_strip 30.0

# SCAN
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_sequential_ok {sg13g2_slgcp_1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
# Chains by clock, numbered in this order from scan_in[0]
set scan_chains {clk_core 4 clk_ro 2 clk_tx 1 clk_cfg 1}
set scan_strip_width 60.0
# First stages of the two-flop synchronizers, by instance name
set sync_first_stage {*.stage1$*}
# Where set, the flops behind one register clock gate follow each other in their chain (FAST RESPIN)
set scan_gate_groups 0
set scan_root_gate u_clock_reset.u_root_gate.u_cell

# POWER GRID
set rail_width 0.44
set topmetal_width 6.0
set topmetal_pitch 75.6
set topmetal_offset 20.0
set sram_strap_width 5.0
set sram_strap_pitch 40.0
set sram_strap_offset 10.0

# PLACEMENT
set place_density 0.62
set timing_driven 1

# CLOCK TREE
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_16
# The kit's fanout limit of 8 binds the tree's leaves too
set cts_cluster_size 8
set cts_cluster_diameter 60
set setup_margin 0.0
# Hold into the SRAMs needs this much more than the registers
set hold_margin 0.1
# Releases 1.0 to 1.4 repair setup even where every path meets, and take one hold margin for all
# endpoints. An SRAM hold uncertainty, where set, stands at the SRAMs' clock pins during repair.
set setup_repair_met 1
set sram_hold_uncertainty {}
set sram_setup_uncertainty {}
# Release 3.0 moves each SRAM's clock pins ahead of its output registers (FAST GRADE)
set sram_clock_tap 0
set sram_clock_pins {A_CLK B_CLK}
set sram_tap_gates {sg13g2_slgcp_1}
# Tap cells, slowest first, and each macro's lead over its earliest output register. The delay
# cells take back up to about 0.45 ns of the lead that the gate's branch gives.
set sram_tap_buffers {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
  sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_leads {RM_IHPSG13_1P_1024x64_c2_bm_bist 0.40 RM_IHPSG13_2P_1024x32_c2_bm_bist 0.50}
set sram_read_uncertainty {}
set reset_removal_uncertainty {}
set reset_synchronizer_clocks {u_clock_reset.u_*reset.stage*/CLK}
# 1 keeps hold buffers off the nets between the stages of every synchronizer (CLUSTER MEND)
set sync_links_kept 0
# Clock ports or gate outputs whose trunk, down to the first split, takes one cell (FAST RESPIN)
set clock_trunk_clocks {}
set clock_trunk_cell sg13g2_buf_16
# Placement regions, by name, that let the tree's cells in while it is built (MERGE RATE)
set cts_open_regions {}

# ROUTING
set routing_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Release 1.2's route stage repairs slew and capacitance once more after its timing repair, with
# margins for sign-off's slow corner, which takes 12% more capacitance than the nominal extraction.
# There timing repair had left a weak gate on an 800 um net of the calibration read mux, 2.70 ns of
# slew at sign-off against a limit of 2.507 ns. Releases 1.0 and 1.1 keep the stage as released.
set route_repair_design [expr {[info exists ::env(ROUTE_REPAIR_DESIGN)] && $::env(ROUTE_REPAIR_DESIGN) eq "1"}]
set route_slew_margin 20
set route_cap_margin 10

# FINAL
# Decap cells break the Metal1 rules of the kit, so only plain fill goes in
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cell_gds [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_1p.gds $sram_dir/gds/$sram_2p.gds]
set layer_map $platform_dir/sg13g2.map

# ECO
# Release 1.1 adds cells to release 1.0's final database. Its paths through new cells read about
# 0.35 ns better here than in sign-off, whose slow corner takes the maximum RC, and every start
# path has more than 1.2 ns of slack.
set eco_setup_margin 0.9

# REPAIR ECO
# Release 3.2 mends its last misses on its routed database with spares. A clock gate farther than
# eco_gate_reach um from the one buffer that it drives is moved beside it. The hit FIFOs' gates
# stood up to 428 um away and gave that buffer up to 0.80 ns of slew at the slow corner, while no
# gate within 40 um gave more than 0.18 ns.
set eco_clock_gates {sg13g2_slgcp_1}
set eco_gate_reach 40.0
# Margins of the repair on the flow's extraction, in percent of each pin's limit
set eco_cap_margin 20
set eco_slew_margin 10

# SPARE CELLS
# Release 1.3 places spare-cell groups into release 1.2's routed database for later metal-only
# fixes. The mix of one group and the reach follow from the fixes worked through in the
# specification ("Spare cells"). Every input is tied low, at most spare_tie_fanout to a tie cell,
# which also holds each flip-flop's clock low and its clear asserted.
set spare_mix {
  inv    sg13g2_inv_1      2
  buf    sg13g2_buf_2      1
  nand2  sg13g2_nand2_1    2
  nor2   sg13g2_nor2_1     2
  and2   sg13g2_and2_1     1
  or2    sg13g2_or2_1      1
  nand3  sg13g2_nand3_1    1
  nor3   sg13g2_nor3_1     1
  xor2   sg13g2_xor2_1     1
  mux2   sg13g2_mux2_1     2
  a21oi  sg13g2_a21oi_1    1
  o21ai  sg13g2_o21ai_1    1
  a22oi  sg13g2_a22oi_1    1
  dff    sg13g2_dfrbpq_1   1
  sdff   sg13g2_sdfrbpq_1  1
}
# Spare cells are named spareNN_KINDi, and spare flip-flops stay off the scan chains
set spare_pattern {spare*}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
# Length of each row of a group's starting block, before legalization
set spare_row_width 24.0
# Half width of the window around each group centre whose cells may shift to make room (0: none)
set spare_room 0.0

# METAL ECO
# Release 1.4 connects spare cells of release 1.3 by metal and via layers alone. The changed nets
# take the block's signal layers, Metal1 to Metal5 with Via1 to Via4, as the router gives them in
# its incremental mode. The router could not be held to fewer here without routing every net
# again (runs record "Release 1.4"). TopMetal1, TopMetal2, their vias and every base layer stay as
# released.
set metal_mask_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5}

# COMPACT OUTLINE
# Release 2.0 is release 1.4's function in a lower outline of the same width (OUTLINE=compact).
# The macro rows keep their places along x and hang from the new north edge or stand on the
# south edge, the pins keep their edge and offset, and the channel between the rows gives up
# the height. The height is derived in the specification ("Release 2.0 floorplan").
# OUTLINE=compact:ROWS sets another row count, for trials of the height.
if {[info exists ::env(OUTLINE)] && [regexp {^compact(?::(\d+))?$} $::env(OUTLINE) -> core_rows]} {
  if {$core_rows eq ""} {
    set core_rows 326
  }
  set core_height [expr {$core_rows * 3.78}]
  set aspect_ratio 3.7
  set utilization 0.72
  set utilization_band {0.62 0.80}

  # Other cells keep out of the placement regions, which hold 0.87 mm2 of rows, so the rest of
  # the channel carries its cells at 0.63. A target of 0.62 spilled cells into the south row's gaps
  # and crowded their wires. Regions cut to the gaps crowded the hit FIFOs' own wires far more.
  set place_density 0.66

  # At 60 um the tree builder's leaves took three registers on average against the fanout
  # limit of 8, since the registers of one gated branch lie scattered through the channel. Each
  # leaf keeps one load free for a spare flip-flop's clock in a metal fix.
  set cts_cluster_diameter 200
  set cts_cluster_size 7

  # Setup repair with every path met resized and buffered paths that met (1,202 buffers in
  # release 1.2's route stage), so it runs where a path has less than the margin. The margin
  # covers the 0.36 ns by which sign-off's slow corner read release 1.4 worse than the flow.
  set setup_repair_met 0
  set setup_margin 0.4

  # The 0.1 ns hold margin is needed at the SRAMs alone. There the pin uncertainty of 0.10 ns
  # replaces the constraints' 0.05 ns and adds to a margin of 0.05 ns, which the registers take.
  # The setup uncertainty is the constraints' for clk_core, which clocks every SRAM.
  set hold_margin 0.05
  set sram_hold_uncertainty 0.10
  set sram_setup_uncertainty 0.30
}

# FAST GRADE
# Release 3.0 runs release 2.0's outline at a 125 MHz core clock (GRADE=fast). Its clock plan is
# derived in the specification ("Release 3.0 speed grade").
if {[info exists ::env(GRADE)] && $::env(GRADE) eq "fast"} {
  # The SRAM read access takes all of the 8 ns cycle but about 0.4 ns, so the SRAMs lead
  # their output registers by the branch below the registers' clock gate.
  set sram_clock_tap 1

  # The repair's SRAM setup uncertainty follows the constraints' 3% of the period
  set sram_setup_uncertainty 0.24

  # Repair looks past the SRAM reads, which the taps close, to the logic paths. Their margin also
  # covers the detours of detailed routing, which cost up to 0.2 ns on a path of the reorder
  # buffer's drain, on top of the 0.27 ns by which sign-off's slow corner read that path slower.
  set sram_read_uncertainty -0.3
  set setup_margin 0.6

  # The core reset synchronizer's flops stand on the gated tree and their clear comes from a flop on
  # the root gate's ungated branch, which the tree builds about 0.15 ns earlier at the fast corner.
  # Release 2.0's removal slack there fell from release 1.4's 0.26 ns to 0.15 ns, and the hold repair
  # with its 0.05 ns margin never saw it. The synchronizers now keep 0.3 ns of removal margin.
  set reset_removal_uncertainty 0.3

  # A net repaired to 10% below its capacitance limit read 302.6 fF against 300 fF at sign-off's
  # slow corner, which takes 12% more wire capacitance than the flow's extraction
  set route_cap_margin 15
}

# FAST RESPIN
# Release 3.1 is release 3.0 with a larger cluster table, in release 3.0's outline and pins
# (GRADE=fast FLOW_RELEASE=3.1). It keeps the fast grade's settings and adds these.
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "3.1"} {
  # Stitching by place alone put flops of sixteen cluster entry gates next to each other. In
  # release 3.0 one entry's gate hung two buffers below the root gate and the others three to four,
  # so 209 of the 251 hold buffers on scan data inputs stood behind that one gate.
  set scan_gate_groups 1

  # The tree builder gave clk_ro a trunk of two buf_4 cells, which raised its insertion delay by
  # about 0.5 ns to 2.49 ns against release 2.0
  set clock_trunk_clocks {clk_ro}

  # Sign-off's slow corner read the table's skid register to its drain limit 0.026 ns worse than the
  # flow, which left it 8 ps short with the fast grade's margin of 0.6 ns
  set setup_margin 0.7

  # The 24-entry table adds about 9,000 cells to the channel outside the placement regions, where
  # the placer reached 68.9% of the rows against a target of 0.66
  set place_density 0.70
}

# CLUSTER MEND
# Release 3.2 is release 3.1 with the cluster table's pixel slots and merges, in release 3.0's
# outline and pins (GRADE=fast FLOW_RELEASE=3.2). It takes release 3.1's settings and a higher
# placement density.
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "3.2"} {
  set scan_gate_groups 1
  set clock_trunk_clocks {clk_ro}
  set setup_margin 0.7

  # The 64 pixel slots add about 19,000 cells, all of them outside the placement regions, where
  # release 3.1's regions left 1.96 mm2 of rows, which the cells of a first layout filled to 88%
  # with the repair, the tree and the spares. The port units' regions, whose 400 cells each
  # (71 for the serializer's) take a few percent of them, give part of the channel below and
  # beside their gaps back. At 30 um and 10 um the hit FIFOs' nets grew long and the table's
  # match missed again.
  set unit_depth 60.0
  set unit_overhang 40.0
  set utilization_band {0.62 0.84}
  set place_density 0.82

  # With the smaller regions the tree put the two stages of a hit FIFO's pointer synchronizers on
  # leaves 0.19 ns apart, and hold repair put a buffer between them, which takes from their
  # resolution time. Without it the fast corner's hold slack there is +0.05 ns.
  set sync_links_kept 1
}

# CLUSTER MEND SPARES
# With the plan within 280 um, release 3.2's spare stage found no free run of a flip-flop's width
# near many group centres at 81% of the rows, and moved 55 spare flip-flops over 12 rows, one by
# 891 um. The cells around each centre may shift to make room for the flip-flops, and the nets of
# those that moved are routed again.
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "3.2"} {
  set spare_room 30.0
}

# MERGE RATE
# Release 3.3 is release 3.2 with merges of two entries taken in the hit's cycle, laid out anew in
# release 3.0's outline and pins (GRADE=fast FLOW_RELEASE=3.3). It takes release 3.2's settings.
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "3.3"} {
  set scan_gate_groups 1
  set clock_trunk_clocks {clk_ro}
  set setup_margin 0.7
  set unit_depth 60.0
  set unit_overhang 40.0
  set utilization_band {0.62 0.84}
  set place_density 0.82
  set sync_links_kept 1

  # The regions keep the tree's cells out. Release 3.2's smaller regions put the hit FIFOs' registers
  # up in the gaps, up to 530 um from the nearest leaf buffer and their gates up to 410 um from the
  # buffers that they drive, and the tree balanced the other branches to those: clk_ro took 14 to 16
  # levels, where release 3.1 took 8 to 9.
  set cts_open_regions {*}

  # Between its levels the tree drives up to 900 um of wire with buf_8 cells
  set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
}

# WIDE MERGE
# Release 3.4 is release 3.3 with merges of any number of entries taken in the hit's cycle, laid out
# anew in release 3.0's outline and pins (GRADE=fast FLOW_RELEASE=3.4). It takes release 3.3's
# settings and brings clk_core's latest registers earlier.
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "3.4"} {
  set scan_gate_groups 1
  set clock_trunk_clocks {clk_ro}
  set setup_margin 0.7
  set unit_depth 60.0
  set unit_overhang 40.0
  set utilization_band {0.62 0.84}
  set place_density 0.82
  set sync_links_kept 1
  set cts_open_regions {*}
  set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

  # The event FIFO's read registers feed the serializer on clk_tx behind the FIFO's head gate. The
  # placer put them by their storage words, up to 450 um east and into the south gap past u_cal6,
  # 717 um from the nearest ungated clk_tx leaf, which a spare flip-flop for them must reach. With
  # their gate they join the serializer's region after global placement. In the region from the
  # floorplan on, the placer moved u_cluster's drain limit 1,900 um and missed setup by 0.07 ns.
  set unit_guests {south 3 {u_event_fifo.u_fifo.rd_data* u_event_fifo.u_fifo.u_head_gate.*}}

  # Release 3.3's repair ECO moved the read gate of hit FIFO 0, 43.5 um from its one tree buffer, out
  # of its region, and the legalizer left it 137 um away: its 40 registers came 0.21 ns late, the
  # latest of clk_core. A tree buffer that a gate alone drives from farther than this now moves
  # beside the gate, so that the ECO finds none to move.
  set cts_gate_reach 20.0

  # Each entry gate of the cluster table clocks 133 registers over about 1,300 x 700 um through three
  # levels of the tree, which came up to 0.73 ns after u_rob_hi at sign-off. The tree builder prices
  # the long wires of these branches short. Stronger cells there take about 0.09 ns off.
  set cts_strong_gates {u_cluster.g_entry*.u_field_gate.u_cell}
  set cts_strong_cell sg13g2_buf_16
  set cts_strong_leaf sg13g2_buf_8

  # The SRAM taps are the domain's earliest sinks, u_rob_hi 0.735 ns ahead of the latest register
  # at sign-off, and its reads need that lead. These four SRAMs and their output registers' gates
  # come a buffer later together, so that their leads stay and the earliest sinks move up.
  set sram_late_macros {u_reorder.u_rob_hi.u_macro u_calib.u_cal7.u_macro u_calib.u_cal3.u_macro
    u_calib.u_cal0.u_macro}
  set sram_late_cell sg13g2_buf_2
}

# WIDE MERGE SPARES
# At 30 um release 3.3's legalizer shifted a start cell by 66 um, over the spare stage's bound of
# twice the room; at 40 um no start cell moved more than 45.1 um with plans of 51 to 68 groups.
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "3.4"} {
  set spare_room 40.0
}

# MERGE RATE SPARES
# At 30 um the legalizer shifted one start cell by 66 um beside a group centre of release 3.3's
# layout, over the stage's bound of twice the room, so the room is 40 um here
if {[info exists ::env(FLOW_RELEASE)] && $::env(FLOW_RELEASE) eq "3.3"} {
  set spare_room 40.0
}
