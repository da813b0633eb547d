name,figure,value
ltem,bench_leg_msps,10
ltem,cell_area_um2,673520
ltem,core_area_um2,2.64985e+06
ltem,die_area_um2,2.75282e+06
ltem,die_aspect,1.25
ltem,excepted_endpoints,33930
ltem,exceptions,55
ltem,hold_slack_ns,0.032735
ltem,max_delays_ns,28.833
ltem,period_ns,12.5
ltem,power_mw,94.4934
ltem,setup_slack_ns,0.258405
ltem,synth_cells,76405
ltem,timed_endpoints,87654
ltem,wire_length_um,3.12693e+06
