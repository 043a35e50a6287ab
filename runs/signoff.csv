name,figure,value
demod,bench_channel_msym_per_s,5.5561
demod,cell_area_um2,1.0978e+06
demod,core_area_um2,3.51807e+06
demod,die_area_um2,3.6023e+06
demod,excepted_endpoints,5454
demod,exceptions,30
demod,hold_slack_ns,0.059841
demod,max_delays_ns,87.037
demod,period_ns,7.272
demod,power_mw,79.7226
demod,setup_slack_ns,0.255583
demod,synth_cells,64130
demod,timed_endpoints,45815
demod,wire_length_um,3.71247e+06
