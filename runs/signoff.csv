name,figure,value
ddp_chip,bench_capacity_msps,57.55
ddp_chip,bench_sample_rate_msps,50
ddp_chip,cell_area_um2,1.13413e+06
ddp_chip,core_area_um2,4.91748e+06
ddp_chip,die_area_um2,8.5849e+06
ddp_chip,excepted_endpoints,980
ddp_chip,exceptions,19
ddp_chip,hold_slack_ns,0.05309
ddp_chip,max_delays_ns,8.695
ddp_chip,period_ns,8.695
ddp_chip,power_mw,63.4012
ddp_chip,setup_slack_ns,0.108883
ddp_chip,synth_cells,44507
ddp_chip,timed_endpoints,102635
ddp_chip,wire_length_um,5.31415e+06
