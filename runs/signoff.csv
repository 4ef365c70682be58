name,figure,value
xru,bench_lane_rate_pct,100
xru,cell_area_um2,19835.9
xru,core_area_um2,83666.2
xru,die_area_um2,86253.3
xru,excepted_endpoints,204
xru,exceptions,19
xru,hold_slack_ns,0.007676
xru,max_delays_ns,0.8
xru,period_ns,0.909
xru,power_mw,293.068
xru,setup_slack_ns,0.046849
xru,synth_cells,107222
xru,timed_endpoints,114912
xru,wire_length_um,1.78538e+06
