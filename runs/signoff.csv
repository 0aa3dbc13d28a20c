name,figure,value
iwb_port,bench_line_rate_pct,100
iwb_port,cell_area_um2,2940.87
iwb_port,core_area_um2,5715.36
iwb_port,die_area_um2,6046.62
iwb_port,excepted_endpoints,394
iwb_port,exceptions,16
iwb_port,hold_slack_ns,0.010114
iwb_port,max_delays_ns,12.1332
iwb_port,period_ns,0.85333
iwb_port,power_mw,8.61158
iwb_port,setup_slack_ns,0.033398
iwb_port,synth_cells,16822
iwb_port,timed_endpoints,13775
iwb_port,wire_length_um,121089
marlin_iwb,bench_line_rate_pct,100
marlin_iwb,cell_area_um2,5392.35
marlin_iwb,core_area_um2,212768
marlin_iwb,die_area_um2,213666
marlin_iwb,excepted_endpoints,444
marlin_iwb,exceptions,14
marlin_iwb,hold_slack_ns,0.004134
marlin_iwb,max_delays_ns,15.5465
marlin_iwb,period_ns,0.85333
marlin_iwb,power_mw,126.294
marlin_iwb,setup_slack_ns,0
marlin_iwb,synth_cells,19560
marlin_iwb,timed_endpoints,31979
marlin_iwb,wire_length_um,1.48458e+06
