name,figure,value
llr_member,bench_degraded_egress_words_per_kcycle,7000
llr_member,bench_degraded_ingress_words_per_kcycle,7000
llr_member,bench_egress_words_per_kcycle,8000
llr_member,bench_idle_latency_cycles,16
llr_member,bench_ingress_words_per_kcycle,8000
llr_member,bench_one_vc_ingress_words_per_kcycle,8000
llr_member,bench_one_vc_latency_cycles,17
llr_member,bench_release_latency_cycles,17
llr_member,bench_replay_window_end_ns,2656.8
llr_member,bench_replay_window_start_ns,2080.8
llr_member,bench_short_out_long_in_egress_words_per_kcycle,8000
llr_member,bench_vc_per_member_ingress_words_per_kcycle,8000
llr_member,cell_area_um2,18290.7
llr_member,core_area_um2,66512.8
llr_member,die_area_um2,68770.9
llr_member,excepted_endpoints,0
llr_member,exceptions,2
llr_member,hold_slack_ns,-0.007646
llr_member,period_ns,0.96
llr_member,power_mw,85.7934
llr_member,setup_slack_ns,-0.098584
llr_member,synth_cells,88204
llr_member,timed_endpoints,74832
llr_member,wire_length_um,1.53666e+06
