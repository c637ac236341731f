name,figure,value
gipping_smi,bench_bank_inc_pct,100
gipping_smi,bench_bank_read_one_pct,100
gipping_smi,bench_bank_read_pct,100
gipping_smi,bench_clear_all_loaded_ns,1763
gipping_smi,bench_clear_all_ns,560
gipping_smi,bench_forward_inc_pct,100
gipping_smi,bench_hot_read_cycles,28
gipping_smi,bench_init_under_load_ns,164.3
gipping_smi,bench_latency_cycles,20.8
gipping_smi,bench_nak_replay_cycles_port0,14.5
gipping_smi,bench_nak_replay_cycles_port1,14.5
gipping_smi,bench_nak_replay_cycles_port2,14.5
gipping_smi,bench_nak_replay_cycles_port3,14.5
gipping_smi,bench_payload_search_frames,60
gipping_smi,bench_starved_read_cycles,28
gipping_smi,bench_tile_rate_pct,99.76
gipping_smi,cell_area_um2,13306.4
gipping_smi,core_area_um2,62141.9
gipping_smi,die_area_um2,63288.7
gipping_smi,excepted_endpoints,6876
gipping_smi,exceptions,18
gipping_smi,hold_slack_ns,0.00148
gipping_smi,max_delays_ns,8.3
gipping_smi,multicycles,3
gipping_smi,period_ns,1.0666
gipping_smi,power_mw,143.233
gipping_smi,setup_slack_ns,0.049833
gipping_smi,synth_cells,49599
gipping_smi,timed_endpoints,71414
gipping_smi,wire_length_um,1.04663e+06
smi_port,bench_bank_inc_pct,100
smi_port,bench_bank_read_one_pct,100
smi_port,bench_bank_read_pct,100
smi_port,bench_clear_all_loaded_ns,1763
smi_port,bench_clear_all_ns,560
smi_port,bench_forward_inc_pct,100
smi_port,bench_hot_read_cycles,28
smi_port,bench_init_under_load_ns,164.3
smi_port,bench_latency_cycles,20.8
smi_port,bench_nak_replay_cycles_port0,14.5
smi_port,bench_nak_replay_cycles_port1,14.5
smi_port,bench_nak_replay_cycles_port2,14.5
smi_port,bench_nak_replay_cycles_port3,14.5
smi_port,bench_payload_search_frames,60
smi_port,bench_starved_read_cycles,28
smi_port,bench_tile_rate_pct,99.76
smi_port,cell_area_um2,3000.64
smi_port,core_area_um2,5598.25
smi_port,die_area_um2,5926.25
smi_port,excepted_endpoints,1246
smi_port,exceptions,10
smi_port,hold_slack_ns,0.010087
smi_port,max_delays_ns,2.3
smi_port,period_ns,1.0666
smi_port,power_mw,9.32634
smi_port,setup_slack_ns,0.024279
smi_port,synth_cells,12020
smi_port,timed_endpoints,21389
smi_port,wire_length_um,82241.9
