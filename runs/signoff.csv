name,figure,value
sprt_verifier,bench_lane_epoch_cycles,1023
sprt_verifier,bench_verdict_latency,18
sprt_verifier,cell_area_um2,957980
sprt_verifier,core_area_um2,2.50692e+06
sprt_verifier,die_area_um2,2.5951e+06
sprt_verifier,excepted_endpoints,17684
sprt_verifier,exceptions,15
sprt_verifier,hold_slack_ns,0.03063
sprt_verifier,max_delays_ns,97.3
sprt_verifier,period_ns,7.3
sprt_verifier,power_mw,18.82
sprt_verifier,setup_slack_ns,0.815419
sprt_verifier,synth_cells,39821
sprt_verifier,timed_endpoints,62101
sprt_verifier,wire_length_um,3.05703e+06
sprt_verifier-eco,bench_lane_epoch_cycles,1023
sprt_verifier-eco,bench_verdict_latency,20
sprt_verifier-eco,cell_area_um2,1.35653e+06
sprt_verifier-eco,core_area_um2,3.12727e+06
sprt_verifier-eco,die_area_um2,3.22708e+06
sprt_verifier-eco,excepted_endpoints,24626
sprt_verifier-eco,exceptions,15
sprt_verifier-eco,hold_slack_ns,0.069427
sprt_verifier-eco,max_delays_ns,97.3
sprt_verifier-eco,period_ns,7.3
sprt_verifier-eco,power_mw,35.0599
sprt_verifier-eco,setup_slack_ns,0.27205
sprt_verifier-eco,synth_cells,56834
sprt_verifier-eco,timed_endpoints,84108
sprt_verifier-eco,wire_length_um,4.05305e+06
sprt_verifier-eco2,bench_lane_epoch_cycles,1023
sprt_verifier-eco2,bench_verdict_latency,20
sprt_verifier-eco2,cell_area_um2,1.35677e+06
sprt_verifier-eco2,core_area_um2,3.12727e+06
sprt_verifier-eco2,die_area_um2,3.22708e+06
sprt_verifier-eco2,excepted_endpoints,24626
sprt_verifier-eco2,exceptions,15
sprt_verifier-eco2,hold_slack_ns,0.069209
sprt_verifier-eco2,max_delays_ns,97.3
sprt_verifier-eco2,period_ns,7.3
sprt_verifier-eco2,power_mw,35.0633
sprt_verifier-eco2,setup_slack_ns,0.269383
sprt_verifier-eco2,synth_cells,56880
sprt_verifier-eco2,timed_endpoints,84108
sprt_verifier-eco2,wire_length_um,4.05907e+06
sprt_verifier_160,bench_lane_epoch_cycles,1023
sprt_verifier_160,bench_verdict_latency,18
sprt_verifier_160,cell_area_um2,957980
sprt_verifier_160,core_area_um2,2.50692e+06
sprt_verifier_160,die_area_um2,2.5951e+06
sprt_verifier_160,excepted_endpoints,17684
sprt_verifier_160,exceptions,15
sprt_verifier_160,hold_slack_ns,0.03063
sprt_verifier_160,max_delays_ns,96.25
sprt_verifier_160,period_ns,6.25
sprt_verifier_160,power_mw,21.8912
sprt_verifier_160,setup_slack_ns,0.139046
sprt_verifier_160,synth_cells,39821
sprt_verifier_160,timed_endpoints,62101
sprt_verifier_160,wire_length_um,3.05703e+06
