name,figure,value
rcc_lane,bench_cycles_per_kpixel,500
rcc_lane,cell_area_um2,994239
rcc_lane,core_area_um2,2.9763e+06
rcc_lane,die_area_um2,2.9763e+06
rcc_lane,excepted_endpoints,0
rcc_lane,exceptions,6
rcc_lane,hold_slack_ns,-0.030534
rcc_lane,period_ns,10
rcc_lane,power_mw,32.4005
rcc_lane,setup_slack_ns,-2.03841
rcc_lane,synth_cells,96792
rcc_lane,timed_endpoints,37952
rcc_lane,wire_length_um,4.27356e+06
