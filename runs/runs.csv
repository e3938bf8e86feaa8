run,level,stage,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,cell_area_um2,record
bank_first_route,aqm_bank,detailed route,39.8,0,10.3,0,644,,bank_pin_edge.rst
bank_column_grid,aqm_bank,detailed route,41.1,0,10.5,0,692,,bank_pin_edge.rst
bank_column_lift,aqm_bank,detailed route,40.3,0,10.4,0,693,,bank_pin_edge.rst
bank_pin_strip,aqm_bank,final,51.3,0,7.5,0,0,2826,bank_pin_edge.rst
decision_first_route,aqm_decision,global route,29.6,0,10.7,6,,,decision_overflow.rst
decision_m6_reserve,aqm_decision,final,43.0,0,9.3,0,0,,decision_overflow.rst
decision_macro_buffers,aqm_decision,final,44.3,0,9.6,0,0,4512,macro_clock_buffers.rst
signoff_bank,aqm_bank,sign-off,56.1,0,5.9,0,0,2793,partition_signoff.rst
signoff_decision,aqm_decision,sign-off,45.9,0,8.4,0,0,4457,partition_signoff.rst
top_first_route,lombok_aqm,final,-129.3,-210.5,9.0,0,0,2837,lombok_aqm_first_route.rst
top_scan_enable_tree,lombok_aqm,final,-116.6,-196.0,8.8,0,0,2852,lombok_aqm_first_route.rst
signoff_top,lombok_aqm,sign-off,-116.6,-196.0,8.8,0,0,2852,lombok_aqm_first_route.rst
top_partition_feeds,lombok_aqm,sign-off,-189.6,-458.0,17.3,0,0,2968,lombok_aqm_first_route.rst
top_strap_widths,lombok_aqm,sign-off,-208.0,-635.7,15.2,0,0,2993,lombok_aqm_first_route.rst
top_reset_scan_ports,lombok_aqm,sign-off (partial),83.0,0,15.2,0,0,2993,lombok_aqm_signoff.rst
top_slew_margin,lombok_aqm,final,101.9,0,-1.4,0,0,,lombok_aqm_signoff.rst
top_hold_eco,lombok_aqm,final,101.9,0,13.0,0,0,2872,lombok_aqm_signoff.rst
signoff_bank_2,aqm_bank,sign-off,56.1,0,5.9,0,0,2793,signoff_verdicts.rst
signoff_decision_2,aqm_decision,sign-off,45.9,0,8.4,0,0,4457,signoff_verdicts.rst
signoff_top_pass,lombok_aqm,sign-off,101.0,0,12.9,0,0,2872,signoff_verdicts.rst
narrow_top_first,lombok_aqm_narrow,final,-2.2,,20.1,0,0,,narrow_revision.rst
narrow_top_setup_eco,lombok_aqm_narrow,final,15.5,0,20.1,0,0,,narrow_revision.rst
signoff_narrow_decision,aqm_decision_narrow,sign-off,45.9,0,8.4,0,0,4457,narrow_revision.rst
signoff_narrow_top_stopped,lombok_aqm_narrow,sign-off (stopped),-0.04,,,0,,,narrow_revision.rst
narrow_top_record_region,lombok_aqm_narrow,final,106.7,0,10.3,0,0,,register_block.rst
top_record_region,lombok_aqm,final,53.2,0,9.7,0,0,,register_block.rst
narrow_top_record_region_slack,lombok_aqm_narrow,sign-off (slack and electrical),110.6,0,9.2,,,,register_block.rst
top_record_region_slack,lombok_aqm,sign-off (slack and electrical),58.8,0,8.4,,,,register_block.rst
stage_records_bank,aqm_bank,final,51.3,0,7.5,0,0,,stage_records.rst
stage_records_decision,aqm_decision,final,44.3,0,9.6,0,0,,stage_records.rst
ci_time_split_runs,all,CI (make ci),,,,,,,ci_time.rst
release_bank,aqm_bank,sign-off (release 1.0 whole run with --release),56.1,0,5.9,0,0,2793,release.rst
release_decision,aqm_decision,sign-off (release 1.0 whole run with --release),45.9,0,8.4,0,0,4457,release.rst
release_decision_narrow,aqm_decision_narrow,sign-off (release 1.0 whole run with --release),45.9,0,8.4,0,0,4457,release.rst
release_top,lombok_aqm,sign-off (release 1.0 whole run with --release),58.8,0,8.4,0,0,2865,release.rst
release_top_narrow,lombok_aqm_narrow,sign-off (release 1.0 whole run with --release),110.6,0,9.2,0,0,2855,release.rst
release11_bank,aqm_bank,sign-off (release 1.1 whole run with --release),56.1,0,5.9,0,0,2793,release.rst
release11_decision,aqm_decision,sign-off (release 1.1 whole run with --release),45.9,0,8.4,0,0,4457,release.rst
release11_decision_narrow,aqm_decision_narrow,sign-off (release 1.1 whole run with --release),45.9,0,8.4,0,0,4457,release.rst
release11_top,lombok_aqm,sign-off (release 1.1 whole run with --release),58.8,0,8.4,0,0,2865,release.rst
release11_top_narrow,lombok_aqm_narrow,sign-off (release 1.1 whole run with --release),110.6,0,9.2,0,0,2855,release.rst
release12_bank,aqm_bank,sign-off (release 1.2 whole run with --release),56.1,0,5.9,0,0,2793,release.rst
release12_decision,aqm_decision,sign-off (release 1.2 whole run with --release),45.9,0,8.4,0,0,4457,release.rst
release12_decision_narrow,aqm_decision_narrow,sign-off (release 1.2 whole run with --release),45.9,0,8.4,0,0,4457,release.rst
release12_top,lombok_aqm,sign-off (release 1.2 whole run with --release),58.8,0,8.4,0,0,2865,release.rst
release12_top_narrow,lombok_aqm_narrow,sign-off (release 1.2 whole run with --release),110.6,0,9.2,0,0,2855,release.rst
eco_decision,aqm_decision_eco,sign-off (ECO whole run in a working build),45.9,0,8.4,0,0,4461,eco_certain.rst
eco_decision_narrow,aqm_decision_narrow_eco,sign-off (ECO whole run in a working build),45.9,0,8.4,0,0,4461,eco_certain.rst
eco_top,lombok_aqm_eco,sign-off (ECO whole run in a working build; levels failed on a stale bank run),58.8,0,8.4,0,0,2865,eco_certain.rst
eco_top_narrow,lombok_aqm_narrow_eco,sign-off (ECO whole run in a working build; levels failed on a stale bank run),110.6,0,9.2,0,0,2855,eco_certain.rst
release13_bank,aqm_bank,sign-off (release 1.3 whole run with --release),56.1,0,5.9,0,0,2793,release.rst
release13_decision_eco,aqm_decision_eco,sign-off (release 1.3 whole run with --release),45.9,0,8.4,0,0,4461,release.rst
release13_decision_narrow_eco,aqm_decision_narrow_eco,sign-off (release 1.3 whole run with --release),45.9,0,8.4,0,0,4461,release.rst
release13_top_eco,lombok_aqm_eco,sign-off (release 1.3 whole run with --release),58.8,0,8.4,0,0,2865,release.rst
release13_top_narrow_eco,lombok_aqm_narrow_eco,sign-off (release 1.3 whole run with --release),110.6,0,9.2,0,0,2855,release.rst
release20_bank,aqm_bank,sign-off (release 2.0 first run at b20c5a7 with --release; failed record),30.9,0,8.8,0,0,2833,release.rst
release20_decision,aqm_decision,sign-off (release 2.0 first run at b20c5a7 with --release; failed record),51.3,0,7.6,0,0,4555,release.rst
release20_decision_narrow,aqm_decision_narrow,sign-off (release 2.0 first run at b20c5a7 with --release; failed record),51.3,0,7.6,0,0,4555,release.rst
release20_top,lombok_aqm,sign-off (release 2.0 first run at b20c5a7 with --release; failed levels and record),98.0,0,19.6,0,0,2905,release.rst
release20_top_narrow,lombok_aqm_narrow,sign-off (release 2.0 first run at b20c5a7 with --release; failed levels),125.4,0,15.2,0,0,2842,release.rst
dev_bank_geometry,aqm_bank,sign-off (first build after the mends; failed goals on die area),31.1,0,7.5,0,0,2840,release20_mends.rst
dev_decision_ir,aqm_decision,sign-off (first build after the mends; failed ir at 0.50143%),35.5,0,7.6,0,0,4579,release20_mends.rst
trial_decision_straps,aqm_decision,"sign-off ir, slack, power, drc (lane straps, decision unit alone)",46.6,0,8.3,0,0,4559,release20_mends.rst
release20_second_bank,aqm_bank,sign-off (release 2.0 run at ace10d3 with --release),47.2,0,1.8,0,0,2822,release.rst
release20_second_decision,aqm_decision,sign-off (release 2.0 run at ace10d3 with --release),46.6,0,8.3,0,0,4559,release.rst
release20_second_decision_narrow,aqm_decision_narrow,sign-off (release 2.0 run at ace10d3 with --release),46.6,0,8.3,0,0,4559,release.rst
release20_second_top,lombok_aqm,sign-off (release 2.0 run at ace10d3 with --release),64.2,0,5.1,0,0,2904,release.rst
release20_second_top_narrow,lombok_aqm_narrow,sign-off (release 2.0 run at ace10d3 with --release),96.6,0,22.4,0,0,2938,release.rst
release21_bank,aqm_bank,sign-off (release 2.1 run at aaf5eb8 with --release),47.2,0,1.8,0,0,2822,release.rst
release21_decision,aqm_decision,sign-off (release 2.1 run at aaf5eb8 with --release),46.6,0,8.3,0,0,4559,release.rst
release21_decision_narrow,aqm_decision_narrow,sign-off (release 2.1 run at aaf5eb8 with --release),46.6,0,8.3,0,0,4559,release.rst
release21_top,lombok_aqm,sign-off (release 2.1 run at aaf5eb8 with --release),28.5,0,17.3,0,0,2932,release.rst
release21_top_narrow,lombok_aqm_narrow,sign-off (release 2.1 run at aaf5eb8 with --release),43.1,0,21.2,0,0,2832,release.rst
