name,figure,value
mpt_tile,bench_edge_cycles,6.05
mpt_tile,cell_area_um2,6322.46
mpt_tile,core_area_um2,10875.5
mpt_tile,die_area_um2,11340.1
mpt_tile,excepted_endpoints,0
mpt_tile,exceptions,1
mpt_tile,hold_slack_ns,0.00996
mpt_tile,period_ns,1
mpt_tile,power_mw,7.09108
mpt_tile,setup_slack_ns,0.011839
mpt_tile,synth_cells,41353
mpt_tile,timed_endpoints,23894
mpt_tile,wire_length_um,277454
mpt_top,bench_edge_cycles,6.05
mpt_top,cell_area_um2,9055.94
mpt_top,core_area_um2,156869
mpt_top,die_area_um2,164143
mpt_top,excepted_endpoints,320
mpt_top,exceptions,7
mpt_top,hold_slack_ns,0.006197
mpt_top,max_delays_ns,1
mpt_top,multicycles,5
mpt_top,period_ns,1
mpt_top,power_mw,187.174
mpt_top,setup_slack_ns,0.017874
mpt_top,synth_cells,50677
mpt_top,timed_endpoints,59668
mpt_top,wire_length_um,1.29365e+06
