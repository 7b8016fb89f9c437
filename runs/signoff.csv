name,figure,value
quail_lsc,bench_ahb_contended_transfer_ns,290
quail_lsc,bench_checked_per_kcycle,1000
quail_lsc,bench_divide_checked_per_kcycle,692
quail_lsc,bench_peak_load_commits_per_kcycle,1000
quail_lsc,bench_peak_load_from_ns,249001
quail_lsc,bench_peak_load_pipeline0_multiply_passes_per_kcycle,0
quail_lsc,bench_peak_load_pipeline1_multiply_passes_per_kcycle,0
quail_lsc,bench_peak_load_port0_loads_per_kcycle,982
quail_lsc,bench_peak_load_port1_loads_per_kcycle,982
quail_lsc,bench_peak_load_to_ns,272312
quail_lsc,bench_peak_mul_commits_per_kcycle,226
quail_lsc,bench_peak_mul_from_ns,646903
quail_lsc,bench_peak_mul_pipeline0_multiply_passes_per_kcycle,882
quail_lsc,bench_peak_mul_pipeline1_multiply_passes_per_kcycle,882
quail_lsc,bench_peak_mul_port0_loads_per_kcycle,109
quail_lsc,bench_peak_mul_port1_loads_per_kcycle,109
quail_lsc,bench_peak_mul_to_ns,670232
quail_lsc,cell_area_um2,1.68768e+06
quail_lsc,core_area_um2,4.32596e+06
quail_lsc,die_area_um2,4.51342e+06
quail_lsc,excepted_endpoints,894
quail_lsc,exceptions,25
quail_lsc,hold_slack_ns,0.066579
quail_lsc,max_delays_ns,7.25
quail_lsc,period_ns,7.25
quail_lsc,power_mw,172.718
quail_lsc,setup_slack_ns,0.211437
quail_lsc,synth_cells,72015
quail_lsc,timed_endpoints,77311
quail_lsc,wire_length_um,6.67589e+06
quail_lsc_claim_order,bench_ahb_contended_transfer_ns,309
quail_lsc_claim_order,bench_checked_per_kcycle,1000
quail_lsc_claim_order,bench_divide_checked_per_kcycle,692
quail_lsc_claim_order,bench_peak_load_commits_per_kcycle,1000
quail_lsc_claim_order,bench_peak_load_from_ns,249001
quail_lsc_claim_order,bench_peak_load_pipeline0_multiply_passes_per_kcycle,0
quail_lsc_claim_order,bench_peak_load_pipeline1_multiply_passes_per_kcycle,0
quail_lsc_claim_order,bench_peak_load_port0_loads_per_kcycle,982
quail_lsc_claim_order,bench_peak_load_port1_loads_per_kcycle,982
quail_lsc_claim_order,bench_peak_load_to_ns,272312
quail_lsc_claim_order,bench_peak_mul_commits_per_kcycle,226
quail_lsc_claim_order,bench_peak_mul_from_ns,646903
quail_lsc_claim_order,bench_peak_mul_pipeline0_multiply_passes_per_kcycle,882
quail_lsc_claim_order,bench_peak_mul_pipeline1_multiply_passes_per_kcycle,882
quail_lsc_claim_order,bench_peak_mul_port0_loads_per_kcycle,109
quail_lsc_claim_order,bench_peak_mul_port1_loads_per_kcycle,109
quail_lsc_claim_order,bench_peak_mul_to_ns,670232
quail_lsc_claim_order,cell_area_um2,1.7023e+06
quail_lsc_claim_order,core_area_um2,4.32596e+06
quail_lsc_claim_order,die_area_um2,4.51342e+06
quail_lsc_claim_order,excepted_endpoints,894
quail_lsc_claim_order,exceptions,25
quail_lsc_claim_order,hold_slack_ns,0.048731
quail_lsc_claim_order,max_delays_ns,7.25
quail_lsc_claim_order,period_ns,7.25
quail_lsc_claim_order,power_mw,173.087
quail_lsc_claim_order,setup_slack_ns,0.219287
quail_lsc_claim_order,synth_cells,72884
quail_lsc_claim_order,timed_endpoints,77587
quail_lsc_claim_order,wire_length_um,6.69467e+06
