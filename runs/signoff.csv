name,figure,value
mpt_tile,bench_edge_cycles,6.05
mpt_tile,cell_area_um2,6622.5
mpt_tile,core_area_um2,10875.5
mpt_tile,die_area_um2,11340.1
mpt_tile,excepted_endpoints,0
mpt_tile,exceptions,1
mpt_tile,hold_slack_ns,0.010008
mpt_tile,period_ns,1
mpt_tile,power_mw,8.96592
mpt_tile,setup_slack_ns,-0.00827
mpt_tile,synth_cells,41353
mpt_tile,timed_endpoints,23668
mpt_tile,wire_length_um,290999
