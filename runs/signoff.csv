name,figure,value
xru,bench_lane_rate_pct,100
xru,cell_area_um2,19772.8
xru,core_area_um2,83666.2
xru,die_area_um2,86253.3
xru,excepted_endpoints,260
xru,exceptions,25
xru,hold_slack_ns,-0.02343
xru,max_delays_ns,0.8
xru,period_ns,0.909
xru,power_mw,294.546
xru,setup_slack_ns,0.024125
xru,synth_cells,107222
xru,timed_endpoints,141416
xru,wire_length_um,1.92937e+06
