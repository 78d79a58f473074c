name,figure,value
juazeiro,bench_channel_msps,100.04
juazeiro,cell_area_um2,1.25048e+06
juazeiro,core_area_um2,4.23702e+06
juazeiro,die_area_um2,7.9143e+06
juazeiro,excepted_endpoints,56873
juazeiro,exceptions,36
juazeiro,hold_slack_ns,0.062954
juazeiro,max_delays_ns,28.333
juazeiro,multicycles,1
juazeiro,period_ns,8.333
juazeiro,power_mw,95.2775
juazeiro,setup_slack_ns,0.134137
juazeiro,synth_cells,63955
juazeiro,timed_endpoints,70786
juazeiro,wire_length_um,4.54592e+06
juazeiro_bist,bench_channel_msps,100.04
juazeiro_bist,cell_area_um2,1.24316e+06
juazeiro_bist,core_area_um2,4.23702e+06
juazeiro_bist,die_area_um2,7.9143e+06
juazeiro_bist,excepted_endpoints,56676
juazeiro_bist,exceptions,33
juazeiro_bist,hold_slack_ns,0.070777
juazeiro_bist,max_delays_ns,28.333
juazeiro_bist,period_ns,8.333
juazeiro_bist,power_mw,93.8376
juazeiro_bist,setup_slack_ns,0.345425
juazeiro_bist,synth_cells,63464
juazeiro_bist,timed_endpoints,70628
juazeiro_bist,wire_length_um,4.349e+06
