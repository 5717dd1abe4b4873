name,figure,value
cwbf_group,cell_area_um2,195757
cwbf_group,core_area_um2,590159
cwbf_group,die_area_um2,603738
cwbf_group,excepted_endpoints,0
cwbf_group,exceptions,1
cwbf_group,hold_slack_ns,0.08564
cwbf_group,period_ns,5.555
cwbf_group,power_mw,36.3029
cwbf_group,setup_slack_ns,0.237287
cwbf_group,synth_cells,5769
cwbf_group,timed_endpoints,15403
cwbf_group,wire_length_um,361268
cwbf_top,bench_clk_per_sample,1024
cwbf_top,cell_area_um2,575774
cwbf_top,core_area_um2,3.43488e+06
cwbf_top,die_area_um2,3.61428e+06
cwbf_top,excepted_endpoints,300
cwbf_top,exceptions,12
cwbf_top,hold_slack_ns,0.057872
cwbf_top,max_delays_ns,5.555
cwbf_top,period_ns,5.555
cwbf_top,power_mw,163.855
cwbf_top,setup_slack_ns,0.113412
cwbf_top,synth_cells,42961
cwbf_top,timed_endpoints,21083
cwbf_top,wire_length_um,2.16437e+06
cwbf_top-eco,bench_clk_per_sample,1024
cwbf_top-eco,cell_area_um2,575774
cwbf_top-eco,core_area_um2,3.43488e+06
cwbf_top-eco,die_area_um2,3.61428e+06
cwbf_top-eco,excepted_endpoints,300
cwbf_top-eco,exceptions,12
cwbf_top-eco,hold_slack_ns,0.057982
cwbf_top-eco,max_delays_ns,5.555
cwbf_top-eco,period_ns,5.555
cwbf_top-eco,power_mw,163.855
cwbf_top-eco,setup_slack_ns,0.113412
cwbf_top-eco,synth_cells,42961
cwbf_top-eco,timed_endpoints,21083
cwbf_top-eco,wire_length_um,2.16437e+06
