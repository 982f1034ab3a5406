name,figure,value
isu_subcore,bench_issue_per_kcycle,950
isu_subcore,cell_area_um2,6371.62
isu_subcore,core_area_um2,16808.9
isu_subcore,die_area_um2,17095.9
isu_subcore,excepted_endpoints,0
isu_subcore,exceptions,2
isu_subcore,hold_slack_ns,0.007624
isu_subcore,period_ns,1.111
isu_subcore,power_mw,48.4425
isu_subcore,setup_slack_ns,0.032605
isu_subcore,synth_cells,43043
isu_subcore,timed_endpoints,29468
isu_subcore,wire_length_um,319905
