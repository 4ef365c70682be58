name,figure,value
xru,bench_lane_rate_pct,100
xru,cell_area_um2,21710.1
xru,core_area_um2,83666.2
xru,die_area_um2,86253.3
xru,excepted_endpoints,204
xru,exceptions,19
xru,hold_slack_ns,0.005698
xru,max_delays_ns,0.8
xru,period_ns,0.909
xru,power_mw,295.101
xru,setup_slack_ns,0.04053
xru,synth_cells,117991
xru,timed_endpoints,120208
xru,wire_length_um,1.75804e+06
xru-eco1,bench_lane_rate_pct,100
xru-eco1,cell_area_um2,19835.9
xru-eco1,core_area_um2,83666.2
xru-eco1,die_area_um2,86253.3
xru-eco1,excepted_endpoints,204
xru-eco1,exceptions,19
xru-eco1,hold_slack_ns,0.005146
xru-eco1,max_delays_ns,0.8
xru-eco1,period_ns,0.909
xru-eco1,power_mw,293.074
xru-eco1,setup_slack_ns,0.042296
xru-eco1,synth_cells,105798
xru-eco1,timed_endpoints,114916
xru-eco1,wire_length_um,1.78861e+06
