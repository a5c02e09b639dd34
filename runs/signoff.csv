name,figure,value
teulon_urpf-base,bench_cycles,21162
teulon_urpf-base,bench_ipv4_cycles_per_pair,2.69
teulon_urpf-base,bench_ipv4_pair_latency_cycles,30
teulon_urpf-base,bench_ipv6_cycles_per_pair,5.36
teulon_urpf-base,bench_ipv6_pair_latency_cycles,58
teulon_urpf-base,bench_slots,8
teulon_urpf-base,bench_trie_step_cycles,4
teulon_urpf-base,cell_area_um2,8221.52
teulon_urpf-base,core_area_um2,75218
teulon_urpf-base,die_area_um2,77639.9
teulon_urpf-base,excepted_endpoints,3378
teulon_urpf-base,exceptions,16
teulon_urpf-base,hold_slack_ns,0.005103
teulon_urpf-base,ipv4_cycles_per_pair_at_12_slots,1.79333
teulon_urpf-base,ipv6_cycles_per_pair_at_12_slots,3.57333
teulon_urpf-base,max_delays_ns,1
teulon_urpf-base,period_ns,1
teulon_urpf-base,power_mw,118.137
teulon_urpf-base,setup_slack_ns,0.00315
teulon_urpf-base,synth_cells,54851
teulon_urpf-base,timed_endpoints,29919
teulon_urpf-base,wire_length_um,930498
teulon_urpf-eco1,bench_cycles,21162
teulon_urpf-eco1,bench_ipv4_cycles_per_pair,2.69
teulon_urpf-eco1,bench_ipv4_cycles_per_pair_with_writes,2.69
teulon_urpf-eco1,bench_ipv4_pair_latency_cycles,30
teulon_urpf-eco1,bench_ipv6_cycles_per_pair,5.36
teulon_urpf-eco1,bench_ipv6_cycles_per_pair_with_writes,5.38
teulon_urpf-eco1,bench_ipv6_pair_latency_cycles,58
teulon_urpf-eco1,bench_slots,8
teulon_urpf-eco1,bench_trie_step_cycles,4
teulon_urpf-eco1,bench_write_wait_max_cycles,10
teulon_urpf-eco1,cell_area_um2,8237.85
teulon_urpf-eco1,core_area_um2,75218
teulon_urpf-eco1,die_area_um2,77639.9
teulon_urpf-eco1,excepted_endpoints,3378
teulon_urpf-eco1,exceptions,16
teulon_urpf-eco1,hold_slack_ns,0.004094
teulon_urpf-eco1,ipv4_cycles_per_pair_at_12_slots,1.79333
teulon_urpf-eco1,ipv6_cycles_per_pair_at_12_slots,3.57333
teulon_urpf-eco1,max_delays_ns,1
teulon_urpf-eco1,period_ns,1
teulon_urpf-eco1,power_mw,118.167
teulon_urpf-eco1,setup_slack_ns,-0.314446
teulon_urpf-eco1,synth_cells,55068
teulon_urpf-eco1,timed_endpoints,29935
teulon_urpf-eco1,wire_length_um,935721
teulon_urpf-eco2,bench_cycles,21162
teulon_urpf-eco2,bench_ipv4_cycles_per_pair,2.69
teulon_urpf-eco2,bench_ipv4_cycles_per_pair_with_writes,2.69
teulon_urpf-eco2,bench_ipv4_pair_latency_cycles,30
teulon_urpf-eco2,bench_ipv6_cycles_per_pair,5.36
teulon_urpf-eco2,bench_ipv6_cycles_per_pair_with_writes,5.38
teulon_urpf-eco2,bench_ipv6_pair_latency_cycles,58
teulon_urpf-eco2,bench_slots,8
teulon_urpf-eco2,bench_trie_step_cycles,4
teulon_urpf-eco2,bench_write_wait_max_cycles,7
teulon_urpf-eco2,cell_area_um2,8248.05
teulon_urpf-eco2,core_area_um2,75218
teulon_urpf-eco2,die_area_um2,77639.9
teulon_urpf-eco2,excepted_endpoints,3414
teulon_urpf-eco2,exceptions,16
teulon_urpf-eco2,hold_slack_ns,0.004093
teulon_urpf-eco2,ipv4_cycles_per_pair_at_12_slots,1.79333
teulon_urpf-eco2,ipv6_cycles_per_pair_at_12_slots,3.57333
teulon_urpf-eco2,max_delays_ns,1
teulon_urpf-eco2,period_ns,1
teulon_urpf-eco2,power_mw,118.185
teulon_urpf-eco2,setup_slack_ns,-0.314936
teulon_urpf-eco2,synth_cells,55134
teulon_urpf-eco2,timed_endpoints,29971
teulon_urpf-eco2,wire_length_um,938371
