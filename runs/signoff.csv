name,figure,value
tsr,bench_samples_per_symbol,768
tsr,cell_area_um2,897589
tsr,core_area_um2,3.13734e+06
tsr,die_area_um2,3.21988e+06
tsr,excepted_endpoints,8354
tsr,exceptions,12
tsr,hold_slack_ns,0.056959
tsr,max_delays_ns,27.2727
tsr,period_ns,7.2727
tsr,power_mw,69.8261
tsr,setup_slack_ns,0.216639
tsr,synth_cells,44937
tsr,timed_endpoints,35959
tsr,wire_length_um,4.30077e+06
tsr_b,bench_samples_per_symbol,768
tsr_b,cell_area_um2,897589
tsr_b,core_area_um2,3.13734e+06
tsr_b,die_area_um2,3.21988e+06
tsr_b,excepted_endpoints,8354
tsr_b,exceptions,12
tsr_b,hold_slack_ns,0.057059
tsr_b,max_delays_ns,27.2727
tsr_b,period_ns,7.2727
tsr_b,power_mw,69.86
tsr_b,setup_slack_ns,0.215679
tsr_b,synth_cells,45087
tsr_b,timed_endpoints,35961
tsr_b,wire_length_um,4.30563e+06
tsr_c,bench_samples_per_symbol,768
tsr_c,cell_area_um2,867321
tsr_c,core_area_um2,3.13734e+06
tsr_c,die_area_um2,3.21988e+06
tsr_c,excepted_endpoints,8374
tsr_c,exceptions,12
tsr_c,hold_slack_ns,0.072321
tsr_c,max_delays_ns,27.2727
tsr_c,period_ns,7.2727
tsr_c,power_mw,59.3227
tsr_c,setup_slack_ns,0.231488
tsr_c,synth_cells,39104
tsr_c,timed_endpoints,37369
tsr_c,wire_length_um,4.66121e+06
tsr_c1,bench_samples_per_symbol,768
tsr_c1,cell_area_um2,867321
tsr_c1,core_area_um2,3.13734e+06
tsr_c1,die_area_um2,3.21988e+06
tsr_c1,excepted_endpoints,8374
tsr_c1,exceptions,12
tsr_c1,hold_slack_ns,0.073222
tsr_c1,max_delays_ns,27.2727
tsr_c1,period_ns,7.2727
tsr_c1,power_mw,59.3337
tsr_c1,setup_slack_ns,0.237543
tsr_c1,synth_cells,39242
tsr_c1,timed_endpoints,37383
tsr_c1,wire_length_um,4.66704e+06
tsr_d,bench_samples_per_symbol,768
tsr_d,cell_area_um2,867911
tsr_d,core_area_um2,3.06582e+06
tsr_d,die_area_um2,3.14583e+06
tsr_d,excepted_endpoints,8386
tsr_d,exceptions,12
tsr_d,hold_slack_ns,0.071541
tsr_d,max_delays_ns,27.2727
tsr_d,period_ns,7.2727
tsr_d,power_mw,59.365
tsr_d,setup_slack_ns,0.220188
tsr_d,synth_cells,39242
tsr_d,timed_endpoints,37417
tsr_d,wire_length_um,4.09856e+06
tsr_e,bench_samples_per_symbol,768
tsr_e,cell_area_um2,880008
tsr_e,core_area_um2,3.13734e+06
tsr_e,die_area_um2,3.21988e+06
tsr_e,excepted_endpoints,8392
tsr_e,exceptions,12
tsr_e,hold_slack_ns,0.067548
tsr_e,max_delays_ns,26.6667
tsr_e,period_ns,6.6667
tsr_e,power_mw,63.1464
tsr_e,setup_slack_ns,0.275029
tsr_e,synth_cells,40261
tsr_e,timed_endpoints,37429
tsr_e,wire_length_um,4.49793e+06
