name,figure,value
ddp_chip,bench_capacity_msps,57.55
ddp_chip,bench_sample_rate_msps,50
ddp_chip,cell_area_um2,1.11706e+06
ddp_chip,core_area_um2,4.91748e+06
ddp_chip,die_area_um2,8.5849e+06
ddp_chip,excepted_endpoints,964
ddp_chip,exceptions,19
ddp_chip,hold_slack_ns,0.061131
ddp_chip,max_delays_ns,8.695
ddp_chip,period_ns,8.695
ddp_chip,power_mw,63.3683
ddp_chip,setup_slack_ns,0.099334
ddp_chip,synth_cells,44638
ddp_chip,timed_endpoints,102623
ddp_chip,wire_length_um,5.20541e+06
