name,figure,value
pelmo_rcc,bench_cycles_per_kpixel,500
pelmo_rcc,cell_area_um2,877393
pelmo_rcc,core_area_um2,1.61826e+07
pelmo_rcc,die_area_um2,1.61826e+07
pelmo_rcc,excepted_endpoints,5197
pelmo_rcc,exceptions,18
pelmo_rcc,hold_slack_ns,-0.030831
pelmo_rcc,max_delays_ns,30
pelmo_rcc,period_ns,10
pelmo_rcc,power_mw,180.551
pelmo_rcc,setup_slack_ns,-1.86428
pelmo_rcc,synth_cells,47071
pelmo_rcc,timed_endpoints,34240
pelmo_rcc,wire_length_um,5.98453e+06
rcc_lane,bench_cycles_per_kpixel,500
rcc_lane,cell_area_um2,1.00474e+06
rcc_lane,core_area_um2,2.96554e+06
rcc_lane,die_area_um2,2.96554e+06
rcc_lane,excepted_endpoints,0
rcc_lane,exceptions,6
rcc_lane,hold_slack_ns,0.034712
rcc_lane,period_ns,10
rcc_lane,power_mw,32.8195
rcc_lane,setup_slack_ns,-0.23649
rcc_lane,synth_cells,96030
rcc_lane,timed_endpoints,37952
rcc_lane,wire_length_um,4.63595e+06
