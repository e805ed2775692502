name,figure,value
whanganui_ssm,bench_groups_per_valid_cycle,1
whanganui_ssm,bench_lane_bits_per_cycle,64
whanganui_ssm,cell_area_um2,15521.5
whanganui_ssm,core_area_um2,33126.2
whanganui_ssm,die_area_um2,33933.8
whanganui_ssm,excepted_endpoints,1410
whanganui_ssm,exceptions,23
whanganui_ssm,hold_slack_ns,0.008752
whanganui_ssm,max_delays_ns,1.176
whanganui_ssm,multicycles,-1
whanganui_ssm,period_ns,1.176
whanganui_ssm,power_mw,50.5533
whanganui_ssm,setup_slack_ns,0.007881
whanganui_ssm,synth_cells,98553
whanganui_ssm,timed_endpoints,77973
whanganui_ssm,wire_length_um,646187
