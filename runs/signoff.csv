name,figure,value
demod,bench_channel_msym_per_s,5.5561
demod,bench_dead_cycles,8
demod,cell_area_um2,986419
demod,core_area_um2,3.30832e+06
demod,die_area_um2,3.39003e+06
demod,excepted_endpoints,5508
demod,exceptions,30
demod,hold_slack_ns,0.076516
demod,max_delays_ns,87.037
demod,period_ns,7.272
demod,power_mw,62.3305
demod,setup_slack_ns,0.177707
demod,synth_cells,57424
demod,timed_endpoints,45905
demod,wire_length_um,3.389e+06
demod-eco,bench_channel_msym_per_s,5.5561
demod-eco,cell_area_um2,1.09843e+06
demod-eco,core_area_um2,3.51807e+06
demod-eco,die_area_um2,3.6023e+06
demod-eco,excepted_endpoints,5454
demod-eco,exceptions,30
demod-eco,hold_slack_ns,0.059861
demod-eco,max_delays_ns,87.037
demod-eco,period_ns,7.272
demod-eco,power_mw,79.7737
demod-eco,setup_slack_ns,0.241617
demod-eco,synth_cells,63895
demod-eco,timed_endpoints,45815
demod-eco,wire_length_um,3.73219e+06
demod-power,bench_channel_msym_per_s,5.5561
demod-power,cell_area_um2,1.06067e+06
demod-power,core_area_um2,3.51807e+06
demod-power,die_area_um2,3.6023e+06
demod-power,excepted_endpoints,5454
demod-power,exceptions,30
demod-power,hold_slack_ns,0.083103
demod-power,max_delays_ns,87.037
demod-power,period_ns,7.272
demod-power,power_mw,64.6279
demod-power,setup_slack_ns,0.384289
demod-power,synth_cells,60012
demod-power,timed_endpoints,45881
demod-power,wire_length_um,3.50804e+06
demod8,bench_channel_msym_per_s,5.4461
demod8,cell_area_um2,1.19799e+06
demod8,core_area_um2,4.05791e+06
demod8,die_area_um2,4.14834e+06
demod8,excepted_endpoints,6226
demod8,exceptions,30
demod8,hold_slack_ns,0.088373
demod8,max_delays_ns,87.037
demod8,period_ns,7.272
demod8,power_mw,72.596
demod8,setup_slack_ns,0.317313
demod8,synth_cells,69237
demod8,timed_endpoints,50350
demod8,wire_length_um,3.91713e+06
demod8_150,bench_channel_msym_per_s,5.9403
demod8_150,bench_dead_cycles,10
demod8_150,cell_area_um2,1.20889e+06
demod8_150,core_area_um2,4.07444e+06
demod8_150,die_area_um2,4.16505e+06
demod8_150,excepted_endpoints,6288
demod8_150,exceptions,30
demod8_150,hold_slack_ns,0.089029
demod8_150,max_delays_ns,86.432
demod8_150,period_ns,6.667
demod8_150,power_mw,78.4203
demod8_150,setup_slack_ns,0.220527
demod8_150,synth_cells,69790
demod8_150,timed_endpoints,50356
demod8_150,wire_length_um,3.86886e+06
