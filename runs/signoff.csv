name,figure,value
annecy_rdc,bench_throughput_msps,1200.1
annecy_rdc,cell_area_um2,393859
annecy_rdc,core_area_um2,6.71135e+06
annecy_rdc,die_area_um2,6.95795e+06
annecy_rdc,excepted_endpoints,3608
annecy_rdc,exceptions,17
annecy_rdc,hold_slack_ns,0.085597
annecy_rdc,max_delays_ns,6.666
annecy_rdc,period_ns,6.666
annecy_rdc,power_mw,287.009
annecy_rdc,setup_slack_ns,0.240352
annecy_rdc,synth_cells,15667
annecy_rdc,timed_endpoints,34840
annecy_rdc,wire_length_um,2.38342e+06
annecy_rdc-buses,bench_throughput_msps,1200.1
annecy_rdc-buses,cell_area_um2,395806
annecy_rdc-buses,core_area_um2,6.71135e+06
annecy_rdc-buses,die_area_um2,6.95795e+06
annecy_rdc-buses,excepted_endpoints,3528
annecy_rdc-buses,exceptions,17
annecy_rdc-buses,hold_slack_ns,0.032856
annecy_rdc-buses,max_delays_ns,6.666
annecy_rdc-buses,period_ns,6.666
annecy_rdc-buses,power_mw,297.068
annecy_rdc-buses,setup_slack_ns,0.391226
annecy_rdc-buses,synth_cells,16182
annecy_rdc-buses,timed_endpoints,34800
annecy_rdc-buses,wire_length_um,2.51046e+06
annecy_rdc-modes,bench_throughput_msps,1200.1
annecy_rdc-modes,cell_area_um2,388577
annecy_rdc-modes,core_area_um2,6.71135e+06
annecy_rdc-modes,die_area_um2,6.95795e+06
annecy_rdc-modes,excepted_endpoints,3528
annecy_rdc-modes,exceptions,17
annecy_rdc-modes,hold_slack_ns,0.017263
annecy_rdc-modes,max_delays_ns,6.666
annecy_rdc-modes,period_ns,6.666
annecy_rdc-modes,power_mw,287.035
annecy_rdc-modes,setup_slack_ns,0.548473
annecy_rdc-modes,synth_cells,15667
annecy_rdc-modes,timed_endpoints,34800
annecy_rdc-modes,wire_length_um,2.35393e+06
annecy_rdc-scan_out,bench_throughput_msps,1200.1
annecy_rdc-scan_out,cell_area_um2,394213
annecy_rdc-scan_out,core_area_um2,6.71135e+06
annecy_rdc-scan_out,die_area_um2,6.95795e+06
annecy_rdc-scan_out,excepted_endpoints,3528
annecy_rdc-scan_out,exceptions,17
annecy_rdc-scan_out,hold_slack_ns,0.085596
annecy_rdc-scan_out,max_delays_ns,6.666
annecy_rdc-scan_out,period_ns,6.666
annecy_rdc-scan_out,power_mw,287.013
annecy_rdc-scan_out,setup_slack_ns,0.240366
annecy_rdc-scan_out,synth_cells,15667
annecy_rdc-scan_out,timed_endpoints,34800
annecy_rdc-scan_out,wire_length_um,2.38517e+06
rdc_pair,bench_throughput_msps,1200.1
rdc_pair,cell_area_um2,797474
rdc_pair,core_area_um2,1.23512e+06
rdc_pair,die_area_um2,1.2398e+06
rdc_pair,excepted_endpoints,8
rdc_pair,exceptions,9
rdc_pair,hold_slack_ns,0.086396
rdc_pair,max_delays_ns,6.666
rdc_pair,period_ns,6.666
rdc_pair,power_mw,65.6587
rdc_pair,setup_slack_ns,0.083092
rdc_pair,synth_cells,49430
rdc_pair,timed_endpoints,45162
rdc_pair,wire_length_um,2.51125e+06
