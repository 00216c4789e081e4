run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
place_untimed,2026-12-22,ae791fa,place,-3.460,-1769.831,-0.504,,,1263018
place_timed,2026-12-22,ae791fa,place,0.301,0.000,-0.544,,,1254675
first_route,2026-12-22,ae791fa,route,0.919,0.000,0.099,0,0,1280119
