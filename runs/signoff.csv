name,figure,value
sumbawa_dbe,bench_subband_per_75,64
sumbawa_dbe,cell_area_um2,454317
sumbawa_dbe,core_area_um2,4.44718e+06
sumbawa_dbe,die_area_um2,4.54271e+06
sumbawa_dbe,excepted_endpoints,7650
sumbawa_dbe,exceptions,51
sumbawa_dbe,hold_slack_ns,0.068581
sumbawa_dbe,max_delays_ns,95.624
sumbawa_dbe,period_ns,13.333
sumbawa_dbe,power_mw,124.203
sumbawa_dbe,setup_slack_ns,0.426686
sumbawa_dbe,synth_cells,38533
sumbawa_dbe,timed_endpoints,40152
sumbawa_dbe,wire_length_um,1.80786e+06
