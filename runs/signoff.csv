name,figure,value
cwbf_group,cell_area_um2,195572
cwbf_group,core_area_um2,590159
cwbf_group,die_area_um2,603738
cwbf_group,excepted_endpoints,0
cwbf_group,exceptions,1
cwbf_group,hold_slack_ns,0.053634
cwbf_group,period_ns,5.555
cwbf_group,power_mw,36.3014
cwbf_group,setup_slack_ns,0.250401
cwbf_group,synth_cells,5769
cwbf_group,timed_endpoints,15403
cwbf_group,wire_length_um,361316
cwbf_top,bench_clk_per_sample,1024
cwbf_top,cell_area_um2,557184
cwbf_top,core_area_um2,3.43488e+06
cwbf_top,die_area_um2,3.61428e+06
cwbf_top,excepted_endpoints,300
cwbf_top,exceptions,12
cwbf_top,hold_slack_ns,0.051052
cwbf_top,max_delays_ns,5.555
cwbf_top,period_ns,5.555
cwbf_top,power_mw,163.69
cwbf_top,setup_slack_ns,0.105474
cwbf_top,synth_cells,42324
cwbf_top,timed_endpoints,21050
cwbf_top,wire_length_um,1.91918e+06
