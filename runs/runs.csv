run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
place_untimed,2026-12-22,ae791fa,place,-3.460,-1769.831,-0.504,,,1263018
place_timed,2026-12-22,ae791fa,place,0.301,0.000,-0.544,,,1254675
first_route,2026-12-22,ae791fa,route,0.919,0.000,0.099,0,0,1280119
no_regions,2026-12-22,2ca0348,route,1.267,0.000,0.101,0,0,1284109
regions,2026-12-22,1e21160,route,1.074,0.000,0.102,0,0,1281541
first_final,2026-12-22,afdf403,final,1.246,0.000,0.072,0,0,1306277
skew_bound,2026-12-22,d07517f,final,1.166,0.000,0.062,0,0,1316824
serializer_region,2026-12-22,e1e1fcd,final,1.164,0.000,0.065,0,0,1310604
first_signoff,2026-12-22,e965627,signoff,1.404,0.000,0.047,0,0,1340495
scan_input_buffers,2026-12-22,15afd75,final,1.405,0.000,0.076,0,,
handoff,2026-12-22,b292ef8,handoff,1.400,0.000,0.064,,,
second_signoff,2026-12-22,f29ab34,signoff,1.405,0.000,0.076,0,0,1339689
port_reset_final,2026-12-22,1f97a04,final,1.329,0.000,0.070,0,,1343356
release_trial,2026-12-22,a31cfd2,signoff,1.297,0.000,0.050,0,0,1343356
third_signoff,2026-12-22,a31cfd2,signoff,1.297,0.000,0.050,0,0,1343356
handoff_release,2026-12-22,acaeac2,handoff,1.310,0.000,0.039,,,
release_signoff,2026-12-22,acaeac2,signoff,1.297,0.000,0.050,0,0,1343356
release_bars,2026-12-22,acaeac2,signoff,1.297,0.000,0.050,0,0,1343356
eco_stop_from_d_pins,2026-12-23,uncommitted,eco,-0.733,-64.064,0.070,,0,
eco_first_signoff,2026-12-23,c9a0237,eco,0.292,0.000,0.049,0,,1350113
eco_fanout_repair,2026-12-23,decf6ee,eco,0.645,0.000,0.049,0,,1350006
release_1.1_signoff,2026-12-23,2631068,signoff,0.645,0.000,0.049,0,0,1350006
release_1.1_bars,2026-12-23,2631068,signoff,0.645,0.000,0.049,0,0,1350006
handoff_release_1.1,2026-12-23,2631068,handoff,0.612,0.000,0.039,,,
lp_first_layout_pins_placed,2026-12-23,9e00fd6,final,1.344,0.000,0.058,,,
lp_pins_copied_test_mode_gates,2026-12-23,b034b1e,signoff-only,0.976,0.000,0.044,0,0,1397300
lp_scan_en_gates,2026-12-23,2301847,signoff-only,1.037,0.000,0.048,0,0,1416800
lp_route_repair_design,2026-12-23,341e40e,signoff-only,0.764,0.000,0.044,0,0,1416883
release_1.2_signoff,2026-12-23,890dd90,signoff,0.764,0.000,0.044,0,0,1416883
release_1.2_bars,2026-12-23,890dd90,signoff,0.764,0.000,0.044,0,0,1416883
handoff_release_1.2,2026-12-23,890dd90,handoff,0.715,0.000,0.008,,,
spare_42_groups,2026-12-23,3c2622f+uncommitted,spare,0.762,0.000,0.044,0,0,1430371
spare_54_groups,2026-12-23,44d6c90,spare,0.762,0.000,0.044,0,0,1434225
release_1.3_record,2026-12-23,d1e0a0d,signoff-only,0.762,0.000,0.044,0,0,1434225
release_1.3_signoff,2026-12-23,d1e0a0d,signoff,0.762,0.000,0.044,0,0,1434225
release_1.3_bars,2026-12-23,d1e0a0d,signoff,0.762,0.000,0.044,0,0,1434225
handoff_release_1.3,2026-12-23,d1e0a0d,handoff,0.713,0.000,0.009,,,
metal_layers_metal2_metal3,2026-12-23,9a46b5e,metal,,,,,231039,1434225
metal_top_layer_metal4,2026-12-23,9a46b5e,metal,,,,,2108,1434225
metal_stage,2026-12-23,9a46b5e,metal,0.762,0.000,0.044,0,0,1434225
release_1.4_record,2026-12-23,9a46b5e,signoff-only,0.762,0.000,0.044,0,0,1434225
release_1.4_signoff,2026-12-23,ab28e3e,signoff,0.762,0.000,0.044,0,0,1434225
release_1.4_bars,2026-12-23,ab28e3e,signoff,0.762,0.000,0.044,0,0,1434225
handoff_release_1.4,2026-12-23,9a46b5e,handoff,0.713,0.000,0.009,,,
compact_a_settings_1.4,2026-12-23,e833c4d,route,0.867,0.000,0.072,0,0,1393693
compact_b_leaves_200,2026-12-23,working,route,1.020,0.000,0.101,0,0,1378414
compact_c_293_rows,2026-12-23,working,route,1.019,0.000,0.092,0,0,1377142
compact_d_repair_margins,2026-12-23,a54f209,final,1.317,0.000,0.093,0,0,1378666
compact_e_regions_cut,2026-12-23,working,route,,,,,7195,
compact_f_release,2026-12-23,fa52e4c,final,1.264,0.000,0.090,0,0,1378182
compact_g_300_rows,2026-12-23,fa52e4c,route,1.279,0.000,0.047,0,0,1381997
release_2.0_signoff,2026-12-24,6bbae03,signoff,1.252,0.000,0.064,0,0,1394561
release_2.0_bars,2026-12-24,d951675,signoff,1.252,0.000,0.064,0,0,1394561
fast_t1_place,2026-12-24,d5421a6,place,-0.609,-229.632,-0.590,,,
fast_t1_cts,2026-12-24,d5421a6,cts,-0.305,-69.764,0.050,,,
fast_i_select_copies,2026-12-24,working,final,0.052,0.000,0.092,0,0,
fast_l_delay_taps,2026-12-24,working,final,-0.009,-0.017,0.043,0,0,
fast_m_split_gate,2026-12-24,working,final,-0.005,-0.014,0.049,0,0,
fast_o_repair_relief,2026-12-24,working,final,-0.012,-0.060,0.074,0,0,
fast_p_lead_050,2026-12-24,e08cb54,final,0.046,0.000,0.081,0,0,
fast31_a_20_entries,2026-12-24,working,final,0.038,0.000,0.046,0,0,
fast31_b_24_entries,2026-12-24,working,final,0.019,0.000,0.087,0,0,
fast31_c_20_respin,2026-12-24,working,final,0.052,0.000,0.058,0,0,
fast31_d_24_respin,2026-12-24,acf231d,final,0.031,0.000,0.080,0,0,
fast31_e_read_defined,2026-12-24,ca8dccf,final,-0.008,-0.008,0.077,0,0,
fast31_f_margin_070,2026-12-24,58c2bb2,final,0.042,0.000,0.079,0,0,
fast32_p_48_slots_ci_pins,2026-12-25,working,place,-0.590,,,,,
fast32_1_64_slots,2026-12-25,working,final,0.054,,,,0,
fast32_2_one_owner_test,2026-12-25,working,final,0.039,,,,0,
fast32_3_smaller_regions,2026-12-25,working,final,0.008,,,,0,
fast32_4_density_082,2026-12-25,working,final,-0.047,,,,0,
fast32_5_merge_select_reg,2026-12-25,working,final,0.029,,,,0,
fast32_6_regions_30um,2026-12-25,working,final,-0.017,,,,0,
fast32_7_slot_wait,2026-12-25,working,final,0.053,,,,0,
fast32_7_slot_wait_signoff,2026-12-25,working,signoff,-0.128,-0.128,0.063,,,
fast32_8_regions_088,2026-12-25,working,final,0.018,,,,0,
fast32_8_regions_088_signoff,2026-12-25,working,signoff,-0.214,-0.241,,,,
fast32_9_spares_280_room,2026-12-25,2c48b2d,spare,0.053,,0.073,,0,
fast32_10_repair_eco,2026-12-25,2c48b2d,final,0.053,0.000,0.080,,0,
fast32_10_repair_eco_signoff,2026-12-25,2c48b2d,signoff,0.055,,0.089,,,
fast32_10_make_signoff,2026-12-25,fe62763,signoff,0.055,,0.089,,0,
fast32_10_release_run,2026-12-25,cd4b101,signoff,0.055,,0.089,,0,
fast33_1_regions_closed,2026-12-25,uncommitted,final,0.028,0.000,0.026,,,
fast33_2_regions_open_tree,2026-12-25,uncommitted,final,0.008,0.000,0.061,,,
fast33_3_split_flag_fix,2026-12-25,6f176d1,final,-0.784,-101.456,0.103,,,
fast33_4_merge_read_register,2026-12-25,ca9eb74,final,0.029,0.000,0.123,,,
fast33_4_spares_repair_signoff,2026-12-25,75b7afa,signoff-only,0.025,,0.090,,,
fast33_5_repair_clock_sizes_signoff,2026-12-25,b9505e1,signoff-only,0.015,,0.029,,,
fast33_6_tree_buffer_distance,2026-12-25,e59d18b,final,0.038,0.000,0.077,,,
fast34_1_tree_changes_signoff,2026-12-25,0251f20,signoff-only,0.068,,0.064,,0,
fast34_2_fifo_region_signoff,2026-12-25,2e5349d,signoff-only,0.068,,0.104,,0,1930500
fast34_3_later_srams_signoff,2026-12-26,4462dbb,signoff-only,0.080,,0.110,,0,1929200
