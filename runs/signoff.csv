name,figure,value
iwb_port,bench_line_rate_pct,100
iwb_port,cell_area_um2,2889.2
iwb_port,core_area_um2,5715.36
iwb_port,die_area_um2,6046.62
iwb_port,excepted_endpoints,394
iwb_port,exceptions,16
iwb_port,hold_slack_ns,0.004281
iwb_port,max_delays_ns,12.1332
iwb_port,period_ns,0.85333
iwb_port,power_mw,8.4914
iwb_port,setup_slack_ns,0.014233
iwb_port,synth_cells,16948
iwb_port,timed_endpoints,13769
iwb_port,wire_length_um,106137
