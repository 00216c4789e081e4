lassign $argv out_dir threads top sdc
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
file delete $out_dir/clocks.txt
set_thread_count $threads

# LIBRARIES
# The first Liberty sets the units, so the kit's cells come before the macros.
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The technology LEF gives real wires in place of the library's wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELLS
# Delay cells are kept for hold repair in layout, scan flops for the scan swap after the floorplan.
# The bus holder, antenna diode, latches, three-state drivers and the free clock gate have no place in
# the logic; dfrbp_2 is barred as in the kit's own flow.
set_dont_use {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_sighold sg13g2_antennanp
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_lgcp_1 sg13g2_dfrbp_2
}

# Each constant output gets a tie cell of its own, so that scan stitching can replace the one on scan_out.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# DESIGN
read_rtl -top $top {*}$rtl_files

# Registers keep the names and polarity of the RTL, so that the register-by-register checks and the scan
# rules can follow them, at about 5% more cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# The root clock gate stays as instantiated.
set_dont_touch [get_cells u_clock_reset.u_root_gate.u_cell]

# SYNTHESIS
# Aim at 80% of the period with a 10% path derate, so that placement and scan start with margin
# on the core clock: at the default aim every path is built just fast enough by the estimate, and
# the first placement missed by up to 0.6 ns. The cost was 0.3% of area. SYNTH_AIM gives a release
# an aim of its own (tools/README.rst).
set aim 0.8
if {[info exists env(SYNTH_AIM)] && $env(SYNTH_AIM) ne ""} {
  set aim $env(SYNTH_AIM)
}
set_layout_estimate -figures [list aim $aim derate 0.1]
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
foreach clock [all_clocks] {
  report_checks -to $clock -format end >> $out_dir/clocks.txt
}
write_register_record -flat $out_dir/registers.tsv

# NETLIST
write_netlist -flat $out_dir/$top.v
