name,figure,value
tarawa_abc,bench_first_push_ns,492742
tarawa_abc,bench_last_byte_ns,1.14962e+06
tarawa_abc,bench_msps,399.75
tarawa_abc,bench_readout_us,328.15
tarawa_abc,cell_area_um2,633665
tarawa_abc,core_area_um2,5.89644e+06
tarawa_abc,die_area_um2,1.00489e+07
tarawa_abc,excepted_endpoints,320
tarawa_abc,exceptions,22
tarawa_abc,hold_slack_ns,0.099882
tarawa_abc,max_delays_ns,9.708
tarawa_abc,multicycles,-1
tarawa_abc,period_ns,9.708
tarawa_abc,power_mw,39.2227
tarawa_abc,setup_slack_ns,0.105624
tarawa_abc,synth_cells,36806
tarawa_abc,timed_endpoints,23564
tarawa_abc,wire_length_um,2.65255e+06
tarawa_abc_125,bench_first_push_ns,492742
tarawa_abc_125,bench_last_byte_ns,1.14958e+06
tarawa_abc_125,bench_msps,399.78
tarawa_abc_125,bench_readout_us,328.11
tarawa_abc_125,cell_area_um2,717122
tarawa_abc_125,core_area_um2,6.13944e+06
tarawa_abc_125,core_power_mw,23.0519
tarawa_abc_125,die_area_um2,1.03684e+07
tarawa_abc_125,excepted_endpoints,402
tarawa_abc_125,exceptions,22
tarawa_abc_125,hold_slack_ns,0.100273
tarawa_abc_125,max_delays_ns,8
tarawa_abc_125,multicycles,-1
tarawa_abc_125,period_ns,8
tarawa_abc_125,power_mw,36.5214
tarawa_abc_125,setup_slack_ns,0.462405
tarawa_abc_125,synth_cells,39270
tarawa_abc_125,timed_endpoints,26867
tarawa_abc_125,wire_length_um,2.62251e+06
tarawa_abc_1p,bench_first_push_ns,492742
tarawa_abc_1p,bench_last_byte_ns,1.14958e+06
tarawa_abc_1p,bench_msps,399.78
tarawa_abc_1p,bench_readout_us,328.11
tarawa_abc_1p,cell_area_um2,700197
tarawa_abc_1p,core_area_um2,4.01578e+06
tarawa_abc_1p,core_power_mw,21.7108
tarawa_abc_1p,die_area_um2,7.53502e+06
tarawa_abc_1p,excepted_endpoints,402
tarawa_abc_1p,exceptions,22
tarawa_abc_1p,hold_slack_ns,0.101551
tarawa_abc_1p,max_delays_ns,8
tarawa_abc_1p,multicycles,-1
tarawa_abc_1p,period_ns,8
tarawa_abc_1p,power_mw,35.1421
tarawa_abc_1p,setup_slack_ns,0.551457
tarawa_abc_1p,synth_cells,39435
tarawa_abc_1p,timed_endpoints,26487
tarawa_abc_1p,wire_length_um,2.3822e+06
tarawa_abc_hold,bench_first_push_ns,492742
tarawa_abc_hold,bench_last_byte_ns,1.14962e+06
tarawa_abc_hold,bench_msps,399.75
tarawa_abc_hold,bench_readout_us,328.15
tarawa_abc_hold,cell_area_um2,625059
tarawa_abc_hold,core_area_um2,5.89644e+06
tarawa_abc_hold,die_area_um2,1.00489e+07
tarawa_abc_hold,excepted_endpoints,320
tarawa_abc_hold,exceptions,18
tarawa_abc_hold,hold_slack_ns,0.100919
tarawa_abc_hold,max_delays_ns,9.708
tarawa_abc_hold,multicycles,-1
tarawa_abc_hold,period_ns,9.708
tarawa_abc_hold,power_mw,38.8066
tarawa_abc_hold,setup_slack_ns,0.460499
tarawa_abc_hold,synth_cells,36806
tarawa_abc_hold,timed_endpoints,23480
tarawa_abc_hold,wire_length_um,2.36633e+06
tarawa_abc_push_error,bench_first_push_ns,492742
tarawa_abc_push_error,bench_last_byte_ns,1.14962e+06
tarawa_abc_push_error,bench_msps,399.75
tarawa_abc_push_error,bench_readout_us,328.15
tarawa_abc_push_error,cell_area_um2,633665
tarawa_abc_push_error,core_area_um2,5.89644e+06
tarawa_abc_push_error,die_area_um2,1.00489e+07
tarawa_abc_push_error,excepted_endpoints,320
tarawa_abc_push_error,exceptions,22
tarawa_abc_push_error,hold_slack_ns,0.099934
tarawa_abc_push_error,max_delays_ns,9.708
tarawa_abc_push_error,multicycles,-1
tarawa_abc_push_error,period_ns,9.708
tarawa_abc_push_error,power_mw,39.2238
tarawa_abc_push_error,setup_slack_ns,0.105624
tarawa_abc_push_error,synth_cells,36884
tarawa_abc_push_error,timed_endpoints,23568
tarawa_abc_push_error,wire_length_um,2.65471e+06
