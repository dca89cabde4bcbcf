name,figure,value
salon_itu,bench_box_interval_cycles,0.999
salon_itu,bench_opaque_latency_cycles,59
salon_itu,bench_triangle_interval_cycles,6
salon_itu,cell_area_um2,26541.8
salon_itu,core_area_um2,61219.7
salon_itu,die_area_um2,63510.5
salon_itu,excepted_endpoints,96324
salon_itu,exceptions,20
salon_itu,hold_slack_ns,-0.001514
salon_itu,max_delays_ns,15
salon_itu,period_ns,1
salon_itu,power_mw,71.1378
salon_itu,setup_slack_ns,-0.00305
salon_itu,synth_cells,148338
salon_itu,timed_endpoints,159037
salon_itu,wire_length_um,1.22706e+06
