name,figure,value
argun_evc,bench_event_rate_mevents,62.5
argun_evc,bench_hit_rate_mhits,100
argun_evc,cell_area_um2,1.34336e+06
argun_evc,core_area_um2,6.92701e+06
argun_evc,die_area_um2,7.02687e+06
argun_evc,excepted_endpoints,28250
argun_evc,exceptions,36
argun_evc,hold_slack_ns,0.049768
argun_evc,max_delays_ns,70.5
argun_evc,period_ns,10
argun_evc,power_mw,30.1528
argun_evc,setup_slack_ns,1.29679
argun_evc,synth_cells,64194
argun_evc,timed_endpoints,73088
argun_evc,wire_length_um,5.92449e+06
argun_evc_compact,bench_event_rate_mevents,62.5
argun_evc_compact,bench_hit_rate_mhits,100
argun_evc_compact,cell_area_um2,1.39456e+06
argun_evc_compact,core_area_um2,5.61742e+06
argun_evc_compact,die_area_um2,5.7115e+06
argun_evc_compact,excepted_endpoints,25600
argun_evc_compact,exceptions,36
argun_evc_compact,hold_slack_ns,0.063619
argun_evc_compact,max_delays_ns,70.5
argun_evc_compact,period_ns,10
argun_evc_compact,power_mw,14.6286
argun_evc_compact,setup_slack_ns,1.25205
argun_evc_compact,synth_cells,65385
argun_evc_compact,timed_endpoints,73766
argun_evc_compact,wire_length_um,6.14931e+06
argun_evc_eco,bench_event_rate_mevents,62.5
argun_evc_eco,bench_hit_rate_mhits,100
argun_evc_eco,cell_area_um2,1.35001e+06
argun_evc_eco,core_area_um2,6.92701e+06
argun_evc_eco,die_area_um2,7.02687e+06
argun_evc_eco,excepted_endpoints,25592
argun_evc_eco,exceptions,36
argun_evc_eco,hold_slack_ns,0.048802
argun_evc_eco,max_delays_ns,70.5
argun_evc_eco,period_ns,10
argun_evc_eco,power_mw,30.1742
argun_evc_eco,setup_slack_ns,0.644878
argun_evc_eco,synth_cells,65424
argun_evc_eco,timed_endpoints,73076
argun_evc_eco,wire_length_um,6.04059e+06
argun_evc_fast,bench_event_rate_mevents,62.5
argun_evc_fast,bench_hit_rate_mhits,125
argun_evc_fast,cell_area_um2,1.41813e+06
argun_evc_fast,core_area_um2,5.61742e+06
argun_evc_fast,die_area_um2,5.7115e+06
argun_evc_fast,excepted_endpoints,25696
argun_evc_fast,exceptions,36
argun_evc_fast,hold_slack_ns,0.076628
argun_evc_fast,max_delays_ns,60.5
argun_evc_fast,period_ns,8
argun_evc_fast,power_mw,15.4988
argun_evc_fast,setup_slack_ns,0.050456
argun_evc_fast,synth_cells,65499
argun_evc_fast,timed_endpoints,74074
argun_evc_fast,wire_length_um,6.47387e+06
argun_evc_fast_3.2,bench_event_rate_mevents,62.5
argun_evc_fast_3.2,bench_hit_rate_mhits,125
argun_evc_fast_3.2,cell_area_um2,1.89841e+06
argun_evc_fast_3.2,core_area_um2,5.61742e+06
argun_evc_fast_3.2,die_area_um2,5.7115e+06
argun_evc_fast_3.2,excepted_endpoints,32244
argun_evc_fast_3.2,exceptions,36
argun_evc_fast_3.2,hold_slack_ns,0.088945
argun_evc_fast_3.2,max_delays_ns,60.5
argun_evc_fast_3.2,period_ns,8
argun_evc_fast_3.2,power_mw,18.0352
argun_evc_fast_3.2,setup_slack_ns,0.055121
argun_evc_fast_3.2,synth_cells,94280
argun_evc_fast_3.2,timed_endpoints,93830
argun_evc_fast_3.2,wire_length_um,9.09198e+06
argun_evc_fast_3.3,bench_event_rate_mevents,62.5
argun_evc_fast_3.3,bench_hit_rate_mhits,125
argun_evc_fast_3.3,bench_merge_rate_hits_per_cycle,1
argun_evc_fast_3.3,cell_area_um2,1.8868e+06
argun_evc_fast_3.3,core_area_um2,5.61742e+06
argun_evc_fast_3.3,die_area_um2,5.7115e+06
argun_evc_fast_3.3,excepted_endpoints,31812
argun_evc_fast_3.3,exceptions,36
argun_evc_fast_3.3,hold_slack_ns,0.090297
argun_evc_fast_3.3,max_delays_ns,60.5
argun_evc_fast_3.3,period_ns,8
argun_evc_fast_3.3,power_mw,18.2309
argun_evc_fast_3.3,setup_slack_ns,0.025335
argun_evc_fast_3.3,synth_cells,95176
argun_evc_fast_3.3,timed_endpoints,92530
argun_evc_fast_3.3,wire_length_um,8.74008e+06
argun_evc_lp,bench_event_rate_mevents,62.5
argun_evc_lp,bench_hit_rate_mhits,100
argun_evc_lp,cell_area_um2,1.41688e+06
argun_evc_lp,core_area_um2,6.92701e+06
argun_evc_lp,die_area_um2,7.02687e+06
argun_evc_lp,excepted_endpoints,25592
argun_evc_lp,exceptions,36
argun_evc_lp,hold_slack_ns,0.043565
argun_evc_lp,max_delays_ns,70.5
argun_evc_lp,period_ns,10
argun_evc_lp,power_mw,15.0533
argun_evc_lp,setup_slack_ns,0.764224
argun_evc_lp,synth_cells,64996
argun_evc_lp,timed_endpoints,73742
argun_evc_lp,wire_length_um,6.25815e+06
argun_evc_metal,bench_event_rate_mevents,62.5
argun_evc_metal,bench_hit_rate_mhits,100
argun_evc_metal,cell_area_um2,1.43423e+06
argun_evc_metal,core_area_um2,6.92701e+06
argun_evc_metal,die_area_um2,7.02687e+06
argun_evc_metal,excepted_endpoints,25600
argun_evc_metal,exceptions,36
argun_evc_metal,hold_slack_ns,0.04417
argun_evc_metal,max_delays_ns,70.5
argun_evc_metal,period_ns,10
argun_evc_metal,power_mw,15.0885
argun_evc_metal,setup_slack_ns,0.762385
argun_evc_metal,synth_cells,65385
argun_evc_metal,timed_endpoints,73758
argun_evc_metal,wire_length_um,6.27487e+06
argun_evc_spare,bench_event_rate_mevents,62.5
argun_evc_spare,bench_hit_rate_mhits,100
argun_evc_spare,cell_area_um2,1.43423e+06
argun_evc_spare,core_area_um2,6.92701e+06
argun_evc_spare,die_area_um2,7.02687e+06
argun_evc_spare,excepted_endpoints,25592
argun_evc_spare,exceptions,36
argun_evc_spare,hold_slack_ns,0.044162
argun_evc_spare,max_delays_ns,70.5
argun_evc_spare,period_ns,10
argun_evc_spare,power_mw,15.0551
argun_evc_spare,setup_slack_ns,0.762385
argun_evc_spare,synth_cells,64996
argun_evc_spare,timed_endpoints,73742
argun_evc_spare,wire_length_um,6.27184e+06
