name,figure,value
sittella_rsd,bench_pixels_per_cycle,0.9947
sittella_rsd,cell_area_um2,747019
sittella_rsd,core_area_um2,3.22237e+06
sittella_rsd,die_area_um2,3.30165e+06
sittella_rsd,excepted_endpoints,8
sittella_rsd,exceptions,8
sittella_rsd,hold_slack_ns,0.080499
sittella_rsd,max_delays_ns,18.51
sittella_rsd,period_ns,8.51
sittella_rsd,power_mw,40.618
sittella_rsd,setup_slack_ns,0.947091
sittella_rsd,synth_cells,32308
sittella_rsd,timed_endpoints,30663
sittella_rsd,wire_length_um,1.91628e+06
