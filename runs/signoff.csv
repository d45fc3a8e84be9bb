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
sittella_rsd_140,bench_pixels_per_cycle,0.9947
sittella_rsd_140,cell_area_um2,754752
sittella_rsd_140,core_area_um2,3.22237e+06
sittella_rsd_140,die_area_um2,3.30165e+06
sittella_rsd_140,excepted_endpoints,8
sittella_rsd_140,exceptions,8
sittella_rsd_140,hold_slack_ns,0.079541
sittella_rsd_140,max_delays_ns,17.14
sittella_rsd_140,period_ns,7.14
sittella_rsd_140,power_mw,51.0564
sittella_rsd_140,setup_slack_ns,0.383512
sittella_rsd_140,synth_cells,32420
sittella_rsd_140,timed_endpoints,30847
sittella_rsd_140,wire_length_um,1.9627e+06
sittella_rsd_140_compact,bench_pixels_per_cycle,0.9921
sittella_rsd_140_compact,cell_area_um2,749322
sittella_rsd_140_compact,core_area_um2,2.56628e+06
sittella_rsd_140_compact,die_area_um2,2.6369e+06
sittella_rsd_140_compact,die_aspect,1.37018
sittella_rsd_140_compact,excepted_endpoints,12
sittella_rsd_140_compact,exceptions,8
sittella_rsd_140_compact,hold_slack_ns,0.085623
sittella_rsd_140_compact,max_delays_ns,17.14
sittella_rsd_140_compact,period_ns,7.14
sittella_rsd_140_compact,power_mw,34.2456
sittella_rsd_140_compact,setup_slack_ns,0.455364
sittella_rsd_140_compact,synth_cells,31604
sittella_rsd_140_compact,timed_endpoints,30621
sittella_rsd_140_compact,wire_length_um,2.11557e+06
sittella_rsd_140_eco,bench_pixels_per_cycle,0.9947
sittella_rsd_140_eco,cell_area_um2,754752
sittella_rsd_140_eco,core_area_um2,3.22237e+06
sittella_rsd_140_eco,die_area_um2,3.30165e+06
sittella_rsd_140_eco,excepted_endpoints,8
sittella_rsd_140_eco,exceptions,8
sittella_rsd_140_eco,hold_slack_ns,0.079541
sittella_rsd_140_eco,max_delays_ns,17.14
sittella_rsd_140_eco,period_ns,7.14
sittella_rsd_140_eco,power_mw,51.0584
sittella_rsd_140_eco,setup_slack_ns,0.383512
sittella_rsd_140_eco,synth_cells,32467
sittella_rsd_140_eco,timed_endpoints,30855
sittella_rsd_140_eco,wire_length_um,1.96983e+06
sittella_rsd_140_lp,bench_pixels_per_cycle,0.9947
sittella_rsd_140_lp,cell_area_um2,759753
sittella_rsd_140_lp,core_area_um2,3.22237e+06
sittella_rsd_140_lp,die_area_um2,3.30165e+06
sittella_rsd_140_lp,excepted_endpoints,8
sittella_rsd_140_lp,exceptions,8
sittella_rsd_140_lp,hold_slack_ns,0.088924
sittella_rsd_140_lp,max_delays_ns,17.14
sittella_rsd_140_lp,period_ns,7.14
sittella_rsd_140_lp,power_mw,34.3237
sittella_rsd_140_lp,setup_slack_ns,0.418404
sittella_rsd_140_lp,synth_cells,32537
sittella_rsd_140_lp,timed_endpoints,31131
sittella_rsd_140_lp,wire_length_um,2.09412e+06
sittella_rsd_eco,bench_pixels_per_cycle,0.9947
sittella_rsd_eco,cell_area_um2,749735
sittella_rsd_eco,core_area_um2,3.22237e+06
sittella_rsd_eco,die_area_um2,3.30165e+06
sittella_rsd_eco,excepted_endpoints,8
sittella_rsd_eco,exceptions,8
sittella_rsd_eco,hold_slack_ns,0.080499
sittella_rsd_eco,max_delays_ns,18.51
sittella_rsd_eco,period_ns,8.51
sittella_rsd_eco,power_mw,40.7686
sittella_rsd_eco,setup_slack_ns,0.947091
sittella_rsd_eco,synth_cells,32995
sittella_rsd_eco,timed_endpoints,30775
sittella_rsd_eco,wire_length_um,1.93704e+06
sittella_rsd_wide,bench_pixels_per_cycle,0.9902
sittella_rsd_wide,cell_area_um2,761333
sittella_rsd_wide,core_area_um2,4.78485e+06
sittella_rsd_wide,die_area_um2,4.88132e+06
sittella_rsd_wide,die_aspect,1.39991
sittella_rsd_wide,excepted_endpoints,16
sittella_rsd_wide,exceptions,8
sittella_rsd_wide,hold_slack_ns,0.067843
sittella_rsd_wide,max_delays_ns,18.51
sittella_rsd_wide,period_ns,8.51
sittella_rsd_wide,power_mw,29.9939
sittella_rsd_wide,setup_slack_ns,0.907659
sittella_rsd_wide,synth_cells,32361
sittella_rsd_wide,timed_endpoints,31349
sittella_rsd_wide,wire_length_um,2.09551e+06
