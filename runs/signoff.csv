name,figure,value
rht_subch,bench_act_rate_permille,500
rht_subch,bench_act_to_refresh_cycles,9
rht_subch,cell_area_um2,6517.22
rht_subch,core_area_um2,21585.4
rht_subch,die_area_um2,22264.2
rht_subch,excepted_endpoints,0
rht_subch,exceptions,1
rht_subch,hold_slack_ns,0.009573
rht_subch,period_ns,1.111
rht_subch,power_mw,58.7182
rht_subch,setup_slack_ns,0.008921
rht_subch,synth_cells,43721
rht_subch,timed_endpoints,32328
rht_subch,wire_length_um,301276
rht_tile,bench_act_rate_permille,500
rht_tile,bench_act_to_refresh_cycles,9
rht_tile,cell_area_um2,3843.23
rht_tile,core_area_um2,269334
rht_tile,die_area_um2,271791
rht_tile,excepted_endpoints,8
rht_tile,exceptions,9
rht_tile,hold_slack_ns,0.003075
rht_tile,max_delays_ns,3.333
rht_tile,period_ns,1.111
rht_tile,power_mw,479.799
rht_tile,setup_slack_ns,0.016843
rht_tile,synth_cells,19563
rht_tile,timed_endpoints,22932
rht_tile,wire_length_um,326511
