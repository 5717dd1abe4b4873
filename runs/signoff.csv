name,figure,value
cwbf_group,cell_area_um2,201413
cwbf_group,core_area_um2,590159
cwbf_group,die_area_um2,603738
cwbf_group,excepted_endpoints,0
cwbf_group,exceptions,1
cwbf_group,hold_slack_ns,0.025432
cwbf_group,period_ns,5.555
cwbf_group,power_mw,39.7877
cwbf_group,setup_slack_ns,0.135676
cwbf_group,synth_cells,5769
cwbf_group,timed_endpoints,15403
cwbf_group,wire_length_um,363383
