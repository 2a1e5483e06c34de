name,figure,value
rcc_lane,bench_cycles_per_kpixel,500
rcc_lane,cell_area_um2,1.00073e+06
rcc_lane,core_area_um2,2.96625e+06
rcc_lane,die_area_um2,2.96625e+06
rcc_lane,excepted_endpoints,0
rcc_lane,exceptions,6
rcc_lane,hold_slack_ns,-0.090666
rcc_lane,period_ns,10
rcc_lane,power_mw,32.8237
rcc_lane,setup_slack_ns,-1.84528
rcc_lane,synth_cells,96185
rcc_lane,timed_endpoints,37952
rcc_lane,wire_length_um,4.70778e+06
