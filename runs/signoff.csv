name,figure,value
seg_bank,bench_copy_rate_pct,100
seg_bank,bench_ingress_rate_pct,100
seg_bank,bench_long_copy_rate_pct,100
seg_bank,bench_long_ingress_rate_pct,100
seg_bank,cell_area_um2,3311.95
seg_bank,core_area_um2,19756.8
seg_bank,die_area_um2,20368.7
seg_bank,excepted_endpoints,0
seg_bank,exceptions,4
seg_bank,hold_slack_ns,0.004862
seg_bank,period_ns,0.94118
seg_bank,power_mw,38.6724
seg_bank,setup_slack_ns,0.037244
seg_bank,synth_cells,13920
seg_bank,timed_endpoints,18070
seg_bank,wire_length_um,236716
seg_edit,bench_copy_rate_pct,100
seg_edit,bench_ingress_rate_pct,100
seg_edit,bench_long_copy_rate_pct,100
seg_edit,bench_long_ingress_rate_pct,100
seg_edit,cell_area_um2,737.106
seg_edit,core_area_um2,7159.36
seg_edit,die_area_um2,7568.77
seg_edit,excepted_endpoints,0
seg_edit,exceptions,4
seg_edit,hold_slack_ns,0.00665
seg_edit,period_ns,0.94118
seg_edit,power_mw,24.8502
seg_edit,setup_slack_ns,0.064182
seg_edit,synth_cells,3437
seg_edit,timed_endpoints,5624
seg_edit,wire_length_um,59599.7
