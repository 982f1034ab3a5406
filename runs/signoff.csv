name,figure,value
isu_subcore,bench_issue_per_kcycle,950
isu_subcore,cell_area_um2,6382.99
isu_subcore,core_area_um2,16808.9
isu_subcore,die_area_um2,17095.9
isu_subcore,excepted_endpoints,0
isu_subcore,exceptions,2
isu_subcore,hold_slack_ns,0.009151
isu_subcore,period_ns,1.111
isu_subcore,power_mw,48.4135
isu_subcore,setup_slack_ns,0.023075
isu_subcore,synth_cells,42923
isu_subcore,timed_endpoints,29468
isu_subcore,wire_length_um,316808
isu_top,bench_issue_per_kcycle,950
isu_top,cell_area_um2,2434.93
isu_top,core_area_um2,88865.3
isu_top,die_area_um2,90040.2
isu_top,excepted_endpoints,4
isu_top,exceptions,6
isu_top,hold_slack_ns,0.010691
isu_top,max_delays_ns,6.45909
isu_top,period_ns,1.111
isu_top,power_mw,203.464
isu_top,setup_slack_ns,0.03916
isu_top,synth_cells,14033
isu_top,timed_endpoints,15594
isu_top,wire_length_um,235868
