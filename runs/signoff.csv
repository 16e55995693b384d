name,figure,value
sprt_verifier,bench_lane_epoch_cycles,1023
sprt_verifier,bench_verdict_latency,20
sprt_verifier,cell_area_um2,1.30305e+06
sprt_verifier,core_area_um2,3.12727e+06
sprt_verifier,die_area_um2,3.20596e+06
sprt_verifier,excepted_endpoints,24634
sprt_verifier,exceptions,15
sprt_verifier,hold_slack_ns,0.041995
sprt_verifier,max_delays_ns,97.3
sprt_verifier,period_ns,7.3
sprt_verifier,power_mw,32.9833
sprt_verifier,setup_slack_ns,0.374158
sprt_verifier,synth_cells,56616
sprt_verifier,timed_endpoints,84064
sprt_verifier,wire_length_um,4.08293e+06
