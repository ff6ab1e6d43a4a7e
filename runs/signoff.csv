name,figure,value
wqu,bench_claim_latency_cycles,11
wqu,bench_hot_claims_per_kcycle,2000
wqu,bench_uniform_claims_per_kcycle,4883
wqu,cell_area_um2,5694.99
wqu,core_area_um2,80374.3
wqu,die_area_um2,81629.3
wqu,excepted_endpoints,424
wqu,exceptions,10
wqu,hold_slack_ns,0.007205
wqu,max_delays_ns,1.111
wqu,period_ns,1.111
wqu,power_mw,173.542
wqu,setup_slack_ns,0.025164
wqu,synth_cells,27470
wqu,timed_endpoints,31362
wqu,wire_length_um,718325
wqu_b0,bench_claim_latency_cycles,11
wqu_b0,bench_hot_claims_per_kcycle,2000
wqu_b0,bench_uniform_claims_per_kcycle,4883
wqu_b0,cell_area_um2,5694.99
wqu_b0,core_area_um2,80374.3
wqu_b0,die_area_um2,81629.3
wqu_b0,excepted_endpoints,424
wqu_b0,exceptions,10
wqu_b0,hold_slack_ns,0.007205
wqu_b0,max_delays_ns,1.111
wqu_b0,period_ns,1.111
wqu_b0,power_mw,173.584
wqu_b0,setup_slack_ns,0.025164
wqu_b0,synth_cells,27470
wqu_b0,timed_endpoints,31362
wqu_b0,wire_length_um,718325
wqu_bank,bench_claim_latency_cycles,11
wqu_bank,bench_hot_claims_per_kcycle,2000
wqu_bank,bench_uniform_claims_per_kcycle,4026
wqu_bank,cell_area_um2,5497.51
wqu_bank,core_area_um2,11202.1
wqu_bank,die_area_um2,11664
wqu_bank,excepted_endpoints,0
wqu_bank,exceptions,2
wqu_bank,hold_slack_ns,0.013649
wqu_bank,period_ns,1.111
wqu_bank,power_mw,34.4657
wqu_bank,setup_slack_ns,0.009012
wqu_bank,synth_cells,35864
wqu_bank,timed_endpoints,24296
wqu_bank,wire_length_um,242008
wqu_bank_b0,bench_claim_latency_cycles,11
wqu_bank_b0,bench_hot_claims_per_kcycle,2000
wqu_bank_b0,bench_uniform_claims_per_kcycle,4026
wqu_bank_b0,cell_area_um2,5510.34
wqu_bank_b0,core_area_um2,11202.1
wqu_bank_b0,die_area_um2,11664
wqu_bank_b0,eco_cells,119
wqu_bank_b0,excepted_endpoints,0
wqu_bank_b0,exceptions,2
wqu_bank_b0,hold_slack_ns,0.012068
wqu_bank_b0,period_ns,1.111
wqu_bank_b0,power_mw,34.4726
wqu_bank_b0,setup_slack_ns,0.008876
wqu_bank_b0,synth_cells,35874
wqu_bank_b0,timed_endpoints,24312
wqu_bank_b0,wire_length_um,243302
wqu_refill,cell_area_um2,1778.76
wqu_refill,core_area_um2,6006.96
wqu_refill,die_area_um2,6368.54
wqu_refill,excepted_endpoints,0
wqu_refill,exceptions,2
wqu_refill,hold_slack_ns,0.003539
wqu_refill,period_ns,1.111
wqu_refill,power_mw,29.098
wqu_refill,setup_slack_ns,0.040572
wqu_refill,synth_cells,8487
wqu_refill,timed_endpoints,10510
wqu_refill,wire_length_um,96763.5
