name,figure,value
doppler_tracker,bench_loop_cycles,17
doppler_tracker,bench_msps,160
doppler_tracker,cell_area_um2,585420
doppler_tracker,core_area_um2,5.34426e+06
doppler_tracker,die_area_um2,5.4384e+06
doppler_tracker,excepted_endpoints,852
doppler_tracker,exceptions,14
doppler_tracker,hold_slack_ns,0.065038
doppler_tracker,max_delays_ns,12.5
doppler_tracker,period_ns,12.5
doppler_tracker,power_mw,147.034
doppler_tracker,setup_slack_ns,0.497139
doppler_tracker,synth_cells,33638
doppler_tracker,timed_endpoints,45648
doppler_tracker,wire_length_um,2.41502e+06
doppler_tracker_compact,bench_loop_cycles,17
doppler_tracker_compact,bench_msps,200
doppler_tracker_compact,cell_area_um2,618662
doppler_tracker_compact,core_area_um2,3.93395e+06
doppler_tracker_compact,die_area_um2,3.99879e+06
doppler_tracker_compact,excepted_endpoints,852
doppler_tracker_compact,exceptions,14
doppler_tracker_compact,hold_slack_ns,0.054289
doppler_tracker_compact,max_delays_ns,22.5
doppler_tracker_compact,period_ns,10
doppler_tracker_compact,power_mw,143.963
doppler_tracker_compact,setup_slack_ns,0.322355
doppler_tracker_compact,synth_cells,36191
doppler_tracker_compact,timed_endpoints,45870
doppler_tracker_compact,wire_length_um,2.56534e+06
doppler_tracker_eco,bench_loop_cycles,17
doppler_tracker_eco,bench_msps,160
doppler_tracker_eco,cell_area_um2,588138
doppler_tracker_eco,core_area_um2,5.34426e+06
doppler_tracker_eco,die_area_um2,5.4384e+06
doppler_tracker_eco,excepted_endpoints,852
doppler_tracker_eco,exceptions,14
doppler_tracker_eco,hold_slack_ns,0.06469
doppler_tracker_eco,max_delays_ns,12.5
doppler_tracker_eco,period_ns,12.5
doppler_tracker_eco,power_mw,147.427
doppler_tracker_eco,setup_slack_ns,0.158722
doppler_tracker_eco,synth_cells,33976
doppler_tracker_eco,timed_endpoints,45864
doppler_tracker_eco,wire_length_um,2.45813e+06
doppler_tracker_grade,bench_loop_cycles,17
doppler_tracker_grade,bench_msps,200
doppler_tracker_grade,cell_area_um2,608391
doppler_tracker_grade,core_area_um2,5.34426e+06
doppler_tracker_grade,die_area_um2,5.4384e+06
doppler_tracker_grade,excepted_endpoints,852
doppler_tracker_grade,exceptions,14
doppler_tracker_grade,hold_slack_ns,0.078621
doppler_tracker_grade,max_delays_ns,22.5
doppler_tracker_grade,period_ns,10
doppler_tracker_grade,power_mw,140.035
doppler_tracker_grade,setup_slack_ns,0.397799
doppler_tracker_grade,synth_cells,36191
doppler_tracker_grade,timed_endpoints,45846
doppler_tracker_grade,wire_length_um,2.46255e+06
doppler_tracker_gradereset,bench_loop_cycles,17
doppler_tracker_gradereset,bench_msps,200
doppler_tracker_gradereset,cell_area_um2,608391
doppler_tracker_gradereset,core_area_um2,5.34426e+06
doppler_tracker_gradereset,die_area_um2,5.4384e+06
doppler_tracker_gradereset,excepted_endpoints,876
doppler_tracker_gradereset,exceptions,16
doppler_tracker_gradereset,hold_slack_ns,0.078805
doppler_tracker_gradereset,max_delays_ns,22.5
doppler_tracker_gradereset,period_ns,10
doppler_tracker_gradereset,power_mw,140.036
doppler_tracker_gradereset,setup_slack_ns,0.397258
doppler_tracker_gradereset,synth_cells,36217
doppler_tracker_gradereset,timed_endpoints,45846
doppler_tracker_gradereset,wire_length_um,2.46347e+06
doppler_tracker_metal,bench_loop_cycles,17
doppler_tracker_metal,bench_msps,160
doppler_tracker_metal,cell_area_um2,595043
doppler_tracker_metal,core_area_um2,5.34426e+06
doppler_tracker_metal,die_area_um2,5.4384e+06
doppler_tracker_metal,excepted_endpoints,852
doppler_tracker_metal,exceptions,14
doppler_tracker_metal,hold_slack_ns,0.064841
doppler_tracker_metal,max_delays_ns,12.5
doppler_tracker_metal,period_ns,12.5
doppler_tracker_metal,power_mw,147.476
doppler_tracker_metal,setup_slack_ns,0.150489
doppler_tracker_metal,synth_cells,33961
doppler_tracker_metal,timed_endpoints,45872
doppler_tracker_metal,wire_length_um,2.47401e+06
doppler_tracker_power,bench_loop_cycles,17
doppler_tracker_power,bench_msps,160
doppler_tracker_power,cell_area_um2,595920
doppler_tracker_power,core_area_um2,5.34426e+06
doppler_tracker_power,die_area_um2,5.4384e+06
doppler_tracker_power,excepted_endpoints,852
doppler_tracker_power,exceptions,14
doppler_tracker_power,hold_slack_ns,0.040838
doppler_tracker_power,max_delays_ns,12.5
doppler_tracker_power,period_ns,12.5
doppler_tracker_power,power_mw,109.995
doppler_tracker_power,setup_slack_ns,0.619201
doppler_tracker_power,synth_cells,33533
doppler_tracker_power,timed_endpoints,45872
doppler_tracker_power,wire_length_um,2.427e+06
doppler_tracker_powerreset,bench_loop_cycles,17
doppler_tracker_powerreset,bench_msps,160
doppler_tracker_powerreset,cell_area_um2,595920
doppler_tracker_powerreset,core_area_um2,5.34426e+06
doppler_tracker_powerreset,die_area_um2,5.4384e+06
doppler_tracker_powerreset,excepted_endpoints,876
doppler_tracker_powerreset,exceptions,16
doppler_tracker_powerreset,hold_slack_ns,0.040863
doppler_tracker_powerreset,max_delays_ns,12.5
doppler_tracker_powerreset,period_ns,12.5
doppler_tracker_powerreset,power_mw,109.996
doppler_tracker_powerreset,setup_slack_ns,0.619199
doppler_tracker_powerreset,synth_cells,33404
doppler_tracker_powerreset,timed_endpoints,45872
doppler_tracker_powerreset,wire_length_um,2.4285e+06
doppler_tracker_spare,bench_loop_cycles,17
doppler_tracker_spare,bench_msps,160
doppler_tracker_spare,cell_area_um2,595043
doppler_tracker_spare,core_area_um2,5.34426e+06
doppler_tracker_spare,die_area_um2,5.4384e+06
doppler_tracker_spare,excepted_endpoints,852
doppler_tracker_spare,exceptions,14
doppler_tracker_spare,hold_slack_ns,0.064841
doppler_tracker_spare,max_delays_ns,12.5
doppler_tracker_spare,period_ns,12.5
doppler_tracker_spare,power_mw,147.443
doppler_tracker_spare,setup_slack_ns,0.173599
doppler_tracker_spare,synth_cells,33976
doppler_tracker_spare,timed_endpoints,45864
doppler_tracker_spare,wire_length_um,2.46922e+06
doppler_tracker_sramclock,bench_loop_cycles,17
doppler_tracker_sramclock,bench_msps,200
doppler_tracker_sramclock,cell_area_um2,618872
doppler_tracker_sramclock,core_area_um2,3.93395e+06
doppler_tracker_sramclock,die_area_um2,3.99879e+06
doppler_tracker_sramclock,excepted_endpoints,852
doppler_tracker_sramclock,exceptions,14
doppler_tracker_sramclock,hold_slack_ns,0.054289
doppler_tracker_sramclock,max_delays_ns,22.5
doppler_tracker_sramclock,period_ns,10
doppler_tracker_sramclock,power_mw,144.046
doppler_tracker_sramclock,setup_slack_ns,0.32236
doppler_tracker_sramclock,synth_cells,36191
doppler_tracker_sramclock,timed_endpoints,45888
doppler_tracker_sramclock,wire_length_um,2.56608e+06
doppler_tracker_stationreset,bench_loop_cycles,17
doppler_tracker_stationreset,bench_msps,200
doppler_tracker_stationreset,cell_area_um2,618872
doppler_tracker_stationreset,core_area_um2,3.93395e+06
doppler_tracker_stationreset,die_area_um2,3.99879e+06
doppler_tracker_stationreset,excepted_endpoints,876
doppler_tracker_stationreset,exceptions,16
doppler_tracker_stationreset,hold_slack_ns,0.053454
doppler_tracker_stationreset,max_delays_ns,22.5
doppler_tracker_stationreset,period_ns,10
doppler_tracker_stationreset,power_mw,144.047
doppler_tracker_stationreset,setup_slack_ns,0.322359
doppler_tracker_stationreset,synth_cells,36217
doppler_tracker_stationreset,timed_endpoints,45888
doppler_tracker_stationreset,wire_length_um,2.56785e+06
