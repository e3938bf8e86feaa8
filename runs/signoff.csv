name,figure,value
aqm_bank,bench_decision_rate,2
aqm_bank,bench_departure_rate,1
aqm_bank,bench_drop_fraction,0.48
aqm_bank,bench_same_macro_decision_rate,2
aqm_bank,bench_same_macro_departure_rate,1
aqm_bank,bench_same_macro_drop_fraction,0.249
aqm_bank,bench_uncontended_latency_cycles,22
aqm_bank,cell_area_um2,2822.43
aqm_bank,core_area_um2,6775.38
aqm_bank,die_area_um2,7155.16
aqm_bank,excepted_endpoints,0
aqm_bank,exceptions,2
aqm_bank,hold_slack_ns,0.001831
aqm_bank,period_ns,1.176
aqm_bank,power_mw,34.7017
aqm_bank,setup_slack_ns,0.047166
aqm_bank,synth_cells,11536
aqm_bank,timed_endpoints,20072
aqm_bank,wire_length_um,100377
aqm_decision,bench_decision_rate,2
aqm_decision,bench_departure_rate,1
aqm_decision,bench_drop_fraction,0.48
aqm_decision,bench_same_macro_decision_rate,2
aqm_decision,bench_same_macro_departure_rate,1
aqm_decision,bench_same_macro_drop_fraction,0.249
aqm_decision,bench_uncontended_latency_cycles,22
aqm_decision,cell_area_um2,4559.05
aqm_decision,core_area_um2,16738.5
aqm_decision,die_area_um2,17437.7
aqm_decision,excepted_endpoints,0
aqm_decision,exceptions,2
aqm_decision,hold_slack_ns,0.008317
aqm_decision,period_ns,1.176
aqm_decision,power_mw,34.7348
aqm_decision,setup_slack_ns,0.046599
aqm_decision,synth_cells,17380
aqm_decision,timed_endpoints,32134
aqm_decision,wire_length_um,224296
aqm_decision_eco,bench_decision_rate,2
aqm_decision_eco,bench_departure_rate,1
aqm_decision_eco,bench_drop_fraction,0.48
aqm_decision_eco,bench_same_macro_decision_rate,2
aqm_decision_eco,bench_same_macro_departure_rate,1
aqm_decision_eco,bench_same_macro_drop_fraction,0.249
aqm_decision_eco,bench_uncontended_latency_cycles,22
aqm_decision_eco,cell_area_um2,4461.04
aqm_decision_eco,core_area_um2,16738.5
aqm_decision_eco,die_area_um2,17437.7
aqm_decision_eco,eco_cells,64
aqm_decision_eco,excepted_endpoints,0
aqm_decision_eco,exceptions,2
aqm_decision_eco,hold_slack_ns,0.008431
aqm_decision_eco,period_ns,1.176
aqm_decision_eco,power_mw,34.3709
aqm_decision_eco,setup_slack_ns,0.04593
aqm_decision_eco,synth_cells,17383
aqm_decision_eco,timed_endpoints,32134
aqm_decision_eco,wire_length_um,224024
aqm_decision_narrow,bench_decision_rate,2
aqm_decision_narrow,bench_departure_rate,1
aqm_decision_narrow,bench_drop_fraction,0.48
aqm_decision_narrow,bench_same_macro_decision_rate,2
aqm_decision_narrow,bench_same_macro_departure_rate,1
aqm_decision_narrow,bench_same_macro_drop_fraction,0.249
aqm_decision_narrow,bench_uncontended_latency_cycles,22
aqm_decision_narrow,cell_area_um2,4559.05
aqm_decision_narrow,core_area_um2,16738.5
aqm_decision_narrow,die_area_um2,17437.7
aqm_decision_narrow,excepted_endpoints,0
aqm_decision_narrow,exceptions,2
aqm_decision_narrow,hold_slack_ns,0.008317
aqm_decision_narrow,period_ns,1.176
aqm_decision_narrow,power_mw,34.7348
aqm_decision_narrow,setup_slack_ns,0.046599
aqm_decision_narrow,synth_cells,17380
aqm_decision_narrow,timed_endpoints,32134
aqm_decision_narrow,wire_length_um,224296
aqm_decision_narrow_eco,bench_decision_rate,2
aqm_decision_narrow_eco,bench_departure_rate,1
aqm_decision_narrow_eco,bench_drop_fraction,0.48
aqm_decision_narrow_eco,bench_same_macro_decision_rate,2
aqm_decision_narrow_eco,bench_same_macro_departure_rate,1
aqm_decision_narrow_eco,bench_same_macro_drop_fraction,0.249
aqm_decision_narrow_eco,bench_uncontended_latency_cycles,22
aqm_decision_narrow_eco,cell_area_um2,4461.04
aqm_decision_narrow_eco,core_area_um2,16738.5
aqm_decision_narrow_eco,die_area_um2,17437.7
aqm_decision_narrow_eco,eco_cells,64
aqm_decision_narrow_eco,excepted_endpoints,0
aqm_decision_narrow_eco,exceptions,2
aqm_decision_narrow_eco,hold_slack_ns,0.008431
aqm_decision_narrow_eco,period_ns,1.176
aqm_decision_narrow_eco,power_mw,34.3709
aqm_decision_narrow_eco,setup_slack_ns,0.04593
aqm_decision_narrow_eco,synth_cells,17383
aqm_decision_narrow_eco,timed_endpoints,32134
aqm_decision_narrow_eco,wire_length_um,224024
lombok_aqm,bench_decision_rate,2
lombok_aqm,bench_departure_rate,1
lombok_aqm,bench_drop_fraction,0.48
lombok_aqm,bench_same_macro_decision_rate,2
lombok_aqm,bench_same_macro_departure_rate,1
lombok_aqm,bench_same_macro_drop_fraction,0.249
lombok_aqm,bench_uncontended_latency_cycles,22
lombok_aqm,cell_area_um2,2932.36
lombok_aqm,core_area_um2,56710.4
lombok_aqm,die_area_um2,66834.7
lombok_aqm,excepted_endpoints,380
lombok_aqm,exceptions,20
lombok_aqm,hold_slack_ns,0.017272
lombok_aqm,max_delays_ns,1.176
lombok_aqm,period_ns,1.176
lombok_aqm,power_mw,178.002
lombok_aqm,setup_slack_ns,0.028527
lombok_aqm,synth_cells,10341
lombok_aqm,timed_endpoints,14521
lombok_aqm,wire_length_um,201467
lombok_aqm_eco,bench_decision_rate,2
lombok_aqm_eco,bench_departure_rate,1
lombok_aqm_eco,bench_drop_fraction,0.48
lombok_aqm_eco,bench_same_macro_decision_rate,2
lombok_aqm_eco,bench_same_macro_departure_rate,1
lombok_aqm_eco,bench_same_macro_drop_fraction,0.249
lombok_aqm_eco,bench_uncontended_latency_cycles,22
lombok_aqm_eco,cell_area_um2,2865.36
lombok_aqm_eco,core_area_um2,56710.4
lombok_aqm_eco,die_area_um2,66834.7
lombok_aqm_eco,excepted_endpoints,380
lombok_aqm_eco,exceptions,20
lombok_aqm_eco,hold_slack_ns,0.00842
lombok_aqm_eco,max_delays_ns,1.176
lombok_aqm_eco,period_ns,1.176
lombok_aqm_eco,power_mw,177.452
lombok_aqm_eco,setup_slack_ns,0.058756
lombok_aqm_eco,synth_cells,10335
lombok_aqm_eco,timed_endpoints,14521
lombok_aqm_eco,wire_length_um,193006
lombok_aqm_narrow,bench_decision_rate,2
lombok_aqm_narrow,bench_departure_rate,1
lombok_aqm_narrow,bench_drop_fraction,0.48
lombok_aqm_narrow,bench_same_macro_decision_rate,2
lombok_aqm_narrow,bench_same_macro_departure_rate,1
lombok_aqm_narrow,bench_same_macro_drop_fraction,0.249
lombok_aqm_narrow,bench_uncontended_latency_cycles,22
lombok_aqm_narrow,cell_area_um2,2832.03
lombok_aqm_narrow,core_area_um2,56710.4
lombok_aqm_narrow,die_area_um2,58814.6
lombok_aqm_narrow,excepted_endpoints,380
lombok_aqm_narrow,exceptions,20
lombok_aqm_narrow,hold_slack_ns,0.021162
lombok_aqm_narrow,max_delays_ns,1.176
lombok_aqm_narrow,period_ns,1.176
lombok_aqm_narrow,power_mw,177.937
lombok_aqm_narrow,setup_slack_ns,0.043068
lombok_aqm_narrow,synth_cells,10341
lombok_aqm_narrow,timed_endpoints,14521
lombok_aqm_narrow,wire_length_um,194890
lombok_aqm_narrow_eco,bench_decision_rate,2
lombok_aqm_narrow_eco,bench_departure_rate,1
lombok_aqm_narrow_eco,bench_drop_fraction,0.48
lombok_aqm_narrow_eco,bench_same_macro_decision_rate,2
lombok_aqm_narrow_eco,bench_same_macro_departure_rate,1
lombok_aqm_narrow_eco,bench_same_macro_drop_fraction,0.249
lombok_aqm_narrow_eco,bench_uncontended_latency_cycles,22
lombok_aqm_narrow_eco,cell_area_um2,2855.3
lombok_aqm_narrow_eco,core_area_um2,56710.4
lombok_aqm_narrow_eco,die_area_um2,58814.6
lombok_aqm_narrow_eco,excepted_endpoints,380
lombok_aqm_narrow_eco,exceptions,20
lombok_aqm_narrow_eco,hold_slack_ns,0.0092
lombok_aqm_narrow_eco,max_delays_ns,1.176
lombok_aqm_narrow_eco,period_ns,1.176
lombok_aqm_narrow_eco,power_mw,177.48
lombok_aqm_narrow_eco,setup_slack_ns,0.110634
lombok_aqm_narrow_eco,synth_cells,10335
lombok_aqm_narrow_eco,timed_endpoints,14521
lombok_aqm_narrow_eco,wire_length_um,190440
