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
gipping_smi-eco,bench_bank_inc_pct,100
gipping_smi-eco,bench_bank_read_one_pct,100
gipping_smi-eco,bench_bank_read_pct,100
gipping_smi-eco,bench_clear_all_loaded_ns,1791
gipping_smi-eco,bench_clear_all_ns,564
gipping_smi-eco,bench_forward_inc_pct,100
gipping_smi-eco,bench_hot_read_cycles,28
gipping_smi-eco,bench_init_under_load_ns,164.3
gipping_smi-eco,bench_lane_gaps_extra_searches,0
gipping_smi-eco,bench_lane_gaps_failed,0
gipping_smi-eco,bench_lane_gaps_faults,8
gipping_smi-eco,bench_lane_gaps_late,0
gipping_smi-eco,bench_lane_gaps_lost,0
gipping_smi-eco,bench_lane_gaps_realigned,0
gipping_smi-eco,bench_lane_gaps_worst_frames,10
gipping_smi-eco,bench_lane_header_extra_searches,0
gipping_smi-eco,bench_lane_header_failed,0
gipping_smi-eco,bench_lane_header_faults,8
gipping_smi-eco,bench_lane_header_late,0
gipping_smi-eco,bench_lane_header_lost,0
gipping_smi-eco,bench_lane_header_realigned,0
gipping_smi-eco,bench_lane_header_worst_frames,38
gipping_smi-eco,bench_lane_restart_extra_searches,0
gipping_smi-eco,bench_lane_restart_failed,0
gipping_smi-eco,bench_lane_restart_faults,16
gipping_smi-eco,bench_lane_restart_late,0
gipping_smi-eco,bench_lane_restart_lost,0
gipping_smi-eco,bench_lane_restart_realigned,0
gipping_smi-eco,bench_lane_restart_worst_frames,12
gipping_smi-eco,bench_lane_spacing_faults,264
gipping_smi-eco,bench_lane_spacing_faults_16,24
gipping_smi-eco,bench_lane_spacing_faults_2,24
gipping_smi-eco,bench_lane_spacing_faults_3,24
gipping_smi-eco,bench_lane_spacing_faults_4,48
gipping_smi-eco,bench_lane_spacing_faults_5,24
gipping_smi-eco,bench_lane_spacing_faults_6,24
gipping_smi-eco,bench_lane_spacing_faults_7,48
gipping_smi-eco,bench_lane_spacing_faults_8,48
gipping_smi-eco,bench_lane_spacing_late,0
gipping_smi-eco,bench_lane_spacing_late_16,0
gipping_smi-eco,bench_lane_spacing_late_2,0
gipping_smi-eco,bench_lane_spacing_late_3,0
gipping_smi-eco,bench_lane_spacing_late_4,0
gipping_smi-eco,bench_lane_spacing_late_5,0
gipping_smi-eco,bench_lane_spacing_late_6,0
gipping_smi-eco,bench_lane_spacing_late_7,0
gipping_smi-eco,bench_lane_spacing_late_8,0
gipping_smi-eco,bench_lane_spacing_lost,0
gipping_smi-eco,bench_lane_spacing_lost_16,0
gipping_smi-eco,bench_lane_spacing_lost_2,0
gipping_smi-eco,bench_lane_spacing_lost_3,0
gipping_smi-eco,bench_lane_spacing_lost_4,0
gipping_smi-eco,bench_lane_spacing_lost_5,0
gipping_smi-eco,bench_lane_spacing_lost_6,0
gipping_smi-eco,bench_lane_spacing_lost_7,0
gipping_smi-eco,bench_lane_spacing_lost_8,0
gipping_smi-eco,bench_lane_spacing_masked,0
gipping_smi-eco,bench_lane_spacing_masked_16,0
gipping_smi-eco,bench_lane_spacing_masked_2,0
gipping_smi-eco,bench_lane_spacing_masked_3,0
gipping_smi-eco,bench_lane_spacing_masked_4,0
gipping_smi-eco,bench_lane_spacing_masked_5,0
gipping_smi-eco,bench_lane_spacing_masked_6,0
gipping_smi-eco,bench_lane_spacing_masked_7,0
gipping_smi-eco,bench_lane_spacing_masked_8,0
gipping_smi-eco,bench_lane_spacing_worst_frames,20
gipping_smi-eco,bench_lane_spacing_worst_frames_16,20
gipping_smi-eco,bench_lane_spacing_worst_frames_2,10
gipping_smi-eco,bench_lane_spacing_worst_frames_3,13
gipping_smi-eco,bench_lane_spacing_worst_frames_4,13
gipping_smi-eco,bench_lane_spacing_worst_frames_5,14
gipping_smi-eco,bench_lane_spacing_worst_frames_6,16
gipping_smi-eco,bench_lane_spacing_worst_frames_7,16
gipping_smi-eco,bench_lane_spacing_worst_frames_8,16
gipping_smi-eco,bench_lane_traces_extra_searches,0
gipping_smi-eco,bench_lane_traces_failed,0
gipping_smi-eco,bench_lane_traces_faults,31
gipping_smi-eco,bench_lane_traces_late,0
gipping_smi-eco,bench_lane_traces_lost,0
gipping_smi-eco,bench_lane_traces_realigned,0
gipping_smi-eco,bench_lane_traces_worst_frames,20
gipping_smi-eco,bench_latency_cycles,20.8
gipping_smi-eco,bench_nak_replay_cycles_port0,14.5
gipping_smi-eco,bench_nak_replay_cycles_port1,14.5
gipping_smi-eco,bench_nak_replay_cycles_port2,14.5
gipping_smi-eco,bench_nak_replay_cycles_port3,14.5
gipping_smi-eco,bench_payload_search_frames,59
gipping_smi-eco,bench_starved_read_cycles,28
gipping_smi-eco,bench_tile_rate_pct,99.76
gipping_smi-eco,cell_area_um2,13306.4
gipping_smi-eco,core_area_um2,62141.9
gipping_smi-eco,die_area_um2,63288.7
gipping_smi-eco,excepted_endpoints,6876
gipping_smi-eco,exceptions,18
gipping_smi-eco,hold_slack_ns,0.00148
gipping_smi-eco,max_delays_ns,8.3
gipping_smi-eco,multicycles,3
gipping_smi-eco,period_ns,1.0666
gipping_smi-eco,power_mw,138.164
gipping_smi-eco,setup_slack_ns,0.049833
gipping_smi-eco,synth_cells,49599
gipping_smi-eco,timed_endpoints,71414
gipping_smi-eco,wire_length_um,1.04663e+06
gipping_smi-r12,bench_bank_inc_pct,100
gipping_smi-r12,bench_bank_read_one_pct,100
gipping_smi-r12,bench_bank_read_pct,100
gipping_smi-r12,bench_clear_all_loaded_ns,1791
gipping_smi-r12,bench_clear_all_ns,564
gipping_smi-r12,bench_forward_inc_pct,100
gipping_smi-r12,bench_hot_read_cycles,28
gipping_smi-r12,bench_init_under_load_ns,164.3
gipping_smi-r12,bench_lane_gaps_extra_searches,0
gipping_smi-r12,bench_lane_gaps_failed,0
gipping_smi-r12,bench_lane_gaps_faults,8
gipping_smi-r12,bench_lane_gaps_late,0
gipping_smi-r12,bench_lane_gaps_lost,0
gipping_smi-r12,bench_lane_gaps_realigned,0
gipping_smi-r12,bench_lane_gaps_worst_frames,10
gipping_smi-r12,bench_lane_header_extra_searches,0
gipping_smi-r12,bench_lane_header_failed,0
gipping_smi-r12,bench_lane_header_faults,8
gipping_smi-r12,bench_lane_header_late,0
gipping_smi-r12,bench_lane_header_lost,0
gipping_smi-r12,bench_lane_header_realigned,0
gipping_smi-r12,bench_lane_header_worst_frames,38
gipping_smi-r12,bench_lane_restart_extra_searches,0
gipping_smi-r12,bench_lane_restart_failed,0
gipping_smi-r12,bench_lane_restart_faults,16
gipping_smi-r12,bench_lane_restart_late,0
gipping_smi-r12,bench_lane_restart_lost,0
gipping_smi-r12,bench_lane_restart_realigned,0
gipping_smi-r12,bench_lane_restart_worst_frames,12
gipping_smi-r12,bench_lane_spacing_faults,264
gipping_smi-r12,bench_lane_spacing_faults_16,24
gipping_smi-r12,bench_lane_spacing_faults_2,24
gipping_smi-r12,bench_lane_spacing_faults_3,24
gipping_smi-r12,bench_lane_spacing_faults_4,48
gipping_smi-r12,bench_lane_spacing_faults_5,24
gipping_smi-r12,bench_lane_spacing_faults_6,24
gipping_smi-r12,bench_lane_spacing_faults_7,48
gipping_smi-r12,bench_lane_spacing_faults_8,48
gipping_smi-r12,bench_lane_spacing_late,0
gipping_smi-r12,bench_lane_spacing_late_16,0
gipping_smi-r12,bench_lane_spacing_late_2,0
gipping_smi-r12,bench_lane_spacing_late_3,0
gipping_smi-r12,bench_lane_spacing_late_4,0
gipping_smi-r12,bench_lane_spacing_late_5,0
gipping_smi-r12,bench_lane_spacing_late_6,0
gipping_smi-r12,bench_lane_spacing_late_7,0
gipping_smi-r12,bench_lane_spacing_late_8,0
gipping_smi-r12,bench_lane_spacing_lost,0
gipping_smi-r12,bench_lane_spacing_lost_16,0
gipping_smi-r12,bench_lane_spacing_lost_2,0
gipping_smi-r12,bench_lane_spacing_lost_3,0
gipping_smi-r12,bench_lane_spacing_lost_4,0
gipping_smi-r12,bench_lane_spacing_lost_5,0
gipping_smi-r12,bench_lane_spacing_lost_6,0
gipping_smi-r12,bench_lane_spacing_lost_7,0
gipping_smi-r12,bench_lane_spacing_lost_8,0
gipping_smi-r12,bench_lane_spacing_masked,0
gipping_smi-r12,bench_lane_spacing_masked_16,0
gipping_smi-r12,bench_lane_spacing_masked_2,0
gipping_smi-r12,bench_lane_spacing_masked_3,0
gipping_smi-r12,bench_lane_spacing_masked_4,0
gipping_smi-r12,bench_lane_spacing_masked_5,0
gipping_smi-r12,bench_lane_spacing_masked_6,0
gipping_smi-r12,bench_lane_spacing_masked_7,0
gipping_smi-r12,bench_lane_spacing_masked_8,0
gipping_smi-r12,bench_lane_spacing_worst_frames,20
gipping_smi-r12,bench_lane_spacing_worst_frames_16,20
gipping_smi-r12,bench_lane_spacing_worst_frames_2,10
gipping_smi-r12,bench_lane_spacing_worst_frames_3,13
gipping_smi-r12,bench_lane_spacing_worst_frames_4,13
gipping_smi-r12,bench_lane_spacing_worst_frames_5,14
gipping_smi-r12,bench_lane_spacing_worst_frames_6,16
gipping_smi-r12,bench_lane_spacing_worst_frames_7,16
gipping_smi-r12,bench_lane_spacing_worst_frames_8,16
gipping_smi-r12,bench_lane_traces_extra_searches,0
gipping_smi-r12,bench_lane_traces_failed,0
gipping_smi-r12,bench_lane_traces_faults,31
gipping_smi-r12,bench_lane_traces_late,0
gipping_smi-r12,bench_lane_traces_lost,0
gipping_smi-r12,bench_lane_traces_realigned,0
gipping_smi-r12,bench_lane_traces_worst_frames,20
gipping_smi-r12,bench_latency_cycles,20.8
gipping_smi-r12,bench_nak_replay_cycles_port0,14.5
gipping_smi-r12,bench_nak_replay_cycles_port1,14.5
gipping_smi-r12,bench_nak_replay_cycles_port2,14.5
gipping_smi-r12,bench_nak_replay_cycles_port3,14.5
gipping_smi-r12,bench_payload_search_frames,59
gipping_smi-r12,bench_starved_read_cycles,28
gipping_smi-r12,bench_tile_rate_pct,99.76
gipping_smi-r12,cell_area_um2,12030.3
gipping_smi-r12,core_area_um2,62141.9
gipping_smi-r12,die_area_um2,63288.7
gipping_smi-r12,excepted_endpoints,6880
gipping_smi-r12,exceptions,18
gipping_smi-r12,hold_slack_ns,0.008646
gipping_smi-r12,max_delays_ns,8.3
gipping_smi-r12,multicycles,3
gipping_smi-r12,period_ns,1.0666
gipping_smi-r12,power_mw,137.88
gipping_smi-r12,setup_slack_ns,0.074421
gipping_smi-r12,synth_cells,49599
gipping_smi-r12,timed_endpoints,71438
gipping_smi-r12,wire_length_um,866400
gipping_smi-r13,bench_bank_inc_pct,100
gipping_smi-r13,bench_bank_read_one_pct,100
gipping_smi-r13,bench_bank_read_pct,100
gipping_smi-r13,bench_clear_all_loaded_ns,1791
gipping_smi-r13,bench_clear_all_ns,564
gipping_smi-r13,bench_forward_inc_pct,100
gipping_smi-r13,bench_hot_read_cycles,28
gipping_smi-r13,bench_init_under_load_ns,164.3
gipping_smi-r13,bench_lane_gaps_extra_searches,0
gipping_smi-r13,bench_lane_gaps_failed,0
gipping_smi-r13,bench_lane_gaps_faults,8
gipping_smi-r13,bench_lane_gaps_late,0
gipping_smi-r13,bench_lane_gaps_lost,0
gipping_smi-r13,bench_lane_gaps_realigned,0
gipping_smi-r13,bench_lane_gaps_worst_frames,10
gipping_smi-r13,bench_lane_header_extra_searches,0
gipping_smi-r13,bench_lane_header_failed,0
gipping_smi-r13,bench_lane_header_faults,8
gipping_smi-r13,bench_lane_header_late,0
gipping_smi-r13,bench_lane_header_lost,0
gipping_smi-r13,bench_lane_header_realigned,0
gipping_smi-r13,bench_lane_header_worst_frames,38
gipping_smi-r13,bench_lane_restart_extra_searches,0
gipping_smi-r13,bench_lane_restart_failed,0
gipping_smi-r13,bench_lane_restart_faults,16
gipping_smi-r13,bench_lane_restart_late,0
gipping_smi-r13,bench_lane_restart_lost,0
gipping_smi-r13,bench_lane_restart_realigned,0
gipping_smi-r13,bench_lane_restart_worst_frames,12
gipping_smi-r13,bench_lane_spacing_faults,264
gipping_smi-r13,bench_lane_spacing_faults_16,24
gipping_smi-r13,bench_lane_spacing_faults_2,24
gipping_smi-r13,bench_lane_spacing_faults_3,24
gipping_smi-r13,bench_lane_spacing_faults_4,48
gipping_smi-r13,bench_lane_spacing_faults_5,24
gipping_smi-r13,bench_lane_spacing_faults_6,24
gipping_smi-r13,bench_lane_spacing_faults_7,48
gipping_smi-r13,bench_lane_spacing_faults_8,48
gipping_smi-r13,bench_lane_spacing_late,0
gipping_smi-r13,bench_lane_spacing_late_16,0
gipping_smi-r13,bench_lane_spacing_late_2,0
gipping_smi-r13,bench_lane_spacing_late_3,0
gipping_smi-r13,bench_lane_spacing_late_4,0
gipping_smi-r13,bench_lane_spacing_late_5,0
gipping_smi-r13,bench_lane_spacing_late_6,0
gipping_smi-r13,bench_lane_spacing_late_7,0
gipping_smi-r13,bench_lane_spacing_late_8,0
gipping_smi-r13,bench_lane_spacing_lost,0
gipping_smi-r13,bench_lane_spacing_lost_16,0
gipping_smi-r13,bench_lane_spacing_lost_2,0
gipping_smi-r13,bench_lane_spacing_lost_3,0
gipping_smi-r13,bench_lane_spacing_lost_4,0
gipping_smi-r13,bench_lane_spacing_lost_5,0
gipping_smi-r13,bench_lane_spacing_lost_6,0
gipping_smi-r13,bench_lane_spacing_lost_7,0
gipping_smi-r13,bench_lane_spacing_lost_8,0
gipping_smi-r13,bench_lane_spacing_masked,0
gipping_smi-r13,bench_lane_spacing_masked_16,0
gipping_smi-r13,bench_lane_spacing_masked_2,0
gipping_smi-r13,bench_lane_spacing_masked_3,0
gipping_smi-r13,bench_lane_spacing_masked_4,0
gipping_smi-r13,bench_lane_spacing_masked_5,0
gipping_smi-r13,bench_lane_spacing_masked_6,0
gipping_smi-r13,bench_lane_spacing_masked_7,0
gipping_smi-r13,bench_lane_spacing_masked_8,0
gipping_smi-r13,bench_lane_spacing_worst_frames,20
gipping_smi-r13,bench_lane_spacing_worst_frames_16,20
gipping_smi-r13,bench_lane_spacing_worst_frames_2,10
gipping_smi-r13,bench_lane_spacing_worst_frames_3,13
gipping_smi-r13,bench_lane_spacing_worst_frames_4,13
gipping_smi-r13,bench_lane_spacing_worst_frames_5,14
gipping_smi-r13,bench_lane_spacing_worst_frames_6,16
gipping_smi-r13,bench_lane_spacing_worst_frames_7,16
gipping_smi-r13,bench_lane_spacing_worst_frames_8,16
gipping_smi-r13,bench_lane_traces_extra_searches,0
gipping_smi-r13,bench_lane_traces_failed,0
gipping_smi-r13,bench_lane_traces_faults,31
gipping_smi-r13,bench_lane_traces_late,0
gipping_smi-r13,bench_lane_traces_lost,0
gipping_smi-r13,bench_lane_traces_realigned,0
gipping_smi-r13,bench_lane_traces_worst_frames,20
gipping_smi-r13,bench_latency_cycles,20.8
gipping_smi-r13,bench_nak_replay_cycles_port0,14.5
gipping_smi-r13,bench_nak_replay_cycles_port1,14.5
gipping_smi-r13,bench_nak_replay_cycles_port2,14.5
gipping_smi-r13,bench_nak_replay_cycles_port3,14.5
gipping_smi-r13,bench_payload_search_frames,59
gipping_smi-r13,bench_starved_read_cycles,28
gipping_smi-r13,bench_tile_rate_pct,99.76
gipping_smi-r13,cell_area_um2,11749.8
gipping_smi-r13,core_area_um2,62141.9
gipping_smi-r13,die_area_um2,63288.7
gipping_smi-r13,excepted_endpoints,6876
gipping_smi-r13,exceptions,18
gipping_smi-r13,hold_slack_ns,0.009004
gipping_smi-r13,max_delays_ns,8.3
gipping_smi-r13,multicycles,3
gipping_smi-r13,period_ns,1.0666
gipping_smi-r13,power_mw,99.5971
gipping_smi-r13,setup_slack_ns,0.05026
gipping_smi-r13,synth_cells,49745
gipping_smi-r13,timed_endpoints,71456
gipping_smi-r13,wire_length_um,866661
gipping_smi-r14,bench_bank_inc_pct,100
gipping_smi-r14,bench_bank_read_one_pct,100
gipping_smi-r14,bench_bank_read_pct,100
gipping_smi-r14,bench_clear_all_loaded_ns,1791
gipping_smi-r14,bench_clear_all_ns,564
gipping_smi-r14,bench_forward_inc_pct,100
gipping_smi-r14,bench_hot_read_cycles,28
gipping_smi-r14,bench_init_under_load_ns,164.3
gipping_smi-r14,bench_lane_gaps_extra_searches,0
gipping_smi-r14,bench_lane_gaps_failed,0
gipping_smi-r14,bench_lane_gaps_faults,8
gipping_smi-r14,bench_lane_gaps_late,0
gipping_smi-r14,bench_lane_gaps_lost,0
gipping_smi-r14,bench_lane_gaps_realigned,0
gipping_smi-r14,bench_lane_gaps_worst_frames,10
gipping_smi-r14,bench_lane_header_extra_searches,0
gipping_smi-r14,bench_lane_header_failed,0
gipping_smi-r14,bench_lane_header_faults,8
gipping_smi-r14,bench_lane_header_late,0
gipping_smi-r14,bench_lane_header_lost,0
gipping_smi-r14,bench_lane_header_realigned,0
gipping_smi-r14,bench_lane_header_worst_frames,38
gipping_smi-r14,bench_lane_restart_extra_searches,0
gipping_smi-r14,bench_lane_restart_failed,0
gipping_smi-r14,bench_lane_restart_faults,16
gipping_smi-r14,bench_lane_restart_late,0
gipping_smi-r14,bench_lane_restart_lost,0
gipping_smi-r14,bench_lane_restart_realigned,0
gipping_smi-r14,bench_lane_restart_worst_frames,12
gipping_smi-r14,bench_lane_spacing_faults,264
gipping_smi-r14,bench_lane_spacing_faults_16,24
gipping_smi-r14,bench_lane_spacing_faults_2,24
gipping_smi-r14,bench_lane_spacing_faults_3,24
gipping_smi-r14,bench_lane_spacing_faults_4,48
gipping_smi-r14,bench_lane_spacing_faults_5,24
gipping_smi-r14,bench_lane_spacing_faults_6,24
gipping_smi-r14,bench_lane_spacing_faults_7,48
gipping_smi-r14,bench_lane_spacing_faults_8,48
gipping_smi-r14,bench_lane_spacing_late,0
gipping_smi-r14,bench_lane_spacing_late_16,0
gipping_smi-r14,bench_lane_spacing_late_2,0
gipping_smi-r14,bench_lane_spacing_late_3,0
gipping_smi-r14,bench_lane_spacing_late_4,0
gipping_smi-r14,bench_lane_spacing_late_5,0
gipping_smi-r14,bench_lane_spacing_late_6,0
gipping_smi-r14,bench_lane_spacing_late_7,0
gipping_smi-r14,bench_lane_spacing_late_8,0
gipping_smi-r14,bench_lane_spacing_lost,0
gipping_smi-r14,bench_lane_spacing_lost_16,0
gipping_smi-r14,bench_lane_spacing_lost_2,0
gipping_smi-r14,bench_lane_spacing_lost_3,0
gipping_smi-r14,bench_lane_spacing_lost_4,0
gipping_smi-r14,bench_lane_spacing_lost_5,0
gipping_smi-r14,bench_lane_spacing_lost_6,0
gipping_smi-r14,bench_lane_spacing_lost_7,0
gipping_smi-r14,bench_lane_spacing_lost_8,0
gipping_smi-r14,bench_lane_spacing_masked,0
gipping_smi-r14,bench_lane_spacing_masked_16,0
gipping_smi-r14,bench_lane_spacing_masked_2,0
gipping_smi-r14,bench_lane_spacing_masked_3,0
gipping_smi-r14,bench_lane_spacing_masked_4,0
gipping_smi-r14,bench_lane_spacing_masked_5,0
gipping_smi-r14,bench_lane_spacing_masked_6,0
gipping_smi-r14,bench_lane_spacing_masked_7,0
gipping_smi-r14,bench_lane_spacing_masked_8,0
gipping_smi-r14,bench_lane_spacing_worst_frames,20
gipping_smi-r14,bench_lane_spacing_worst_frames_16,20
gipping_smi-r14,bench_lane_spacing_worst_frames_2,10
gipping_smi-r14,bench_lane_spacing_worst_frames_3,13
gipping_smi-r14,bench_lane_spacing_worst_frames_4,13
gipping_smi-r14,bench_lane_spacing_worst_frames_5,14
gipping_smi-r14,bench_lane_spacing_worst_frames_6,16
gipping_smi-r14,bench_lane_spacing_worst_frames_7,16
gipping_smi-r14,bench_lane_spacing_worst_frames_8,16
gipping_smi-r14,bench_lane_traces_extra_searches,0
gipping_smi-r14,bench_lane_traces_failed,0
gipping_smi-r14,bench_lane_traces_faults,31
gipping_smi-r14,bench_lane_traces_late,0
gipping_smi-r14,bench_lane_traces_lost,0
gipping_smi-r14,bench_lane_traces_realigned,0
gipping_smi-r14,bench_lane_traces_worst_frames,20
gipping_smi-r14,bench_latency_cycles,20.8
gipping_smi-r14,bench_nak_replay_cycles_port0,14.5
gipping_smi-r14,bench_nak_replay_cycles_port1,14.5
gipping_smi-r14,bench_nak_replay_cycles_port2,14.5
gipping_smi-r14,bench_nak_replay_cycles_port3,14.5
gipping_smi-r14,bench_payload_search_frames,59
gipping_smi-r14,bench_starved_read_cycles,28
gipping_smi-r14,bench_tile_rate_pct,99.76
gipping_smi-r14,cell_area_um2,11693.2
gipping_smi-r14,core_area_um2,62141.9
gipping_smi-r14,die_area_um2,63288.7
gipping_smi-r14,excepted_endpoints,6880
gipping_smi-r14,exceptions,18
gipping_smi-r14,hold_slack_ns,0.003219
gipping_smi-r14,max_delays_ns,8.3
gipping_smi-r14,multicycles,3
gipping_smi-r14,period_ns,1.0666
gipping_smi-r14,power_mw,90.2319
gipping_smi-r14,setup_slack_ns,0.045722
gipping_smi-r14,synth_cells,49745
gipping_smi-r14,timed_endpoints,71482
gipping_smi-r14,wire_length_um,895798
gipping_smi-r15,bench_bank_inc_pct,100
gipping_smi-r15,bench_bank_read_one_pct,100
gipping_smi-r15,bench_bank_read_pct,100
gipping_smi-r15,bench_clear_all_loaded_ns,1791
gipping_smi-r15,bench_clear_all_ns,564
gipping_smi-r15,bench_forward_inc_pct,100
gipping_smi-r15,bench_hot_read_cycles,28
gipping_smi-r15,bench_init_under_load_ns,164.3
gipping_smi-r15,bench_lane_gaps_extra_searches,0
gipping_smi-r15,bench_lane_gaps_failed,0
gipping_smi-r15,bench_lane_gaps_faults,8
gipping_smi-r15,bench_lane_gaps_late,0
gipping_smi-r15,bench_lane_gaps_lost,0
gipping_smi-r15,bench_lane_gaps_realigned,0
gipping_smi-r15,bench_lane_gaps_worst_frames,10
gipping_smi-r15,bench_lane_header_extra_searches,0
gipping_smi-r15,bench_lane_header_failed,0
gipping_smi-r15,bench_lane_header_faults,8
gipping_smi-r15,bench_lane_header_late,0
gipping_smi-r15,bench_lane_header_lost,0
gipping_smi-r15,bench_lane_header_realigned,0
gipping_smi-r15,bench_lane_header_worst_frames,38
gipping_smi-r15,bench_lane_restart_extra_searches,0
gipping_smi-r15,bench_lane_restart_failed,0
gipping_smi-r15,bench_lane_restart_faults,16
gipping_smi-r15,bench_lane_restart_late,0
gipping_smi-r15,bench_lane_restart_lost,0
gipping_smi-r15,bench_lane_restart_realigned,0
gipping_smi-r15,bench_lane_restart_worst_frames,12
gipping_smi-r15,bench_lane_spacing_faults,264
gipping_smi-r15,bench_lane_spacing_faults_16,24
gipping_smi-r15,bench_lane_spacing_faults_2,24
gipping_smi-r15,bench_lane_spacing_faults_3,24
gipping_smi-r15,bench_lane_spacing_faults_4,48
gipping_smi-r15,bench_lane_spacing_faults_5,24
gipping_smi-r15,bench_lane_spacing_faults_6,24
gipping_smi-r15,bench_lane_spacing_faults_7,48
gipping_smi-r15,bench_lane_spacing_faults_8,48
gipping_smi-r15,bench_lane_spacing_late,0
gipping_smi-r15,bench_lane_spacing_late_16,0
gipping_smi-r15,bench_lane_spacing_late_2,0
gipping_smi-r15,bench_lane_spacing_late_3,0
gipping_smi-r15,bench_lane_spacing_late_4,0
gipping_smi-r15,bench_lane_spacing_late_5,0
gipping_smi-r15,bench_lane_spacing_late_6,0
gipping_smi-r15,bench_lane_spacing_late_7,0
gipping_smi-r15,bench_lane_spacing_late_8,0
gipping_smi-r15,bench_lane_spacing_lost,0
gipping_smi-r15,bench_lane_spacing_lost_16,0
gipping_smi-r15,bench_lane_spacing_lost_2,0
gipping_smi-r15,bench_lane_spacing_lost_3,0
gipping_smi-r15,bench_lane_spacing_lost_4,0
gipping_smi-r15,bench_lane_spacing_lost_5,0
gipping_smi-r15,bench_lane_spacing_lost_6,0
gipping_smi-r15,bench_lane_spacing_lost_7,0
gipping_smi-r15,bench_lane_spacing_lost_8,0
gipping_smi-r15,bench_lane_spacing_masked,0
gipping_smi-r15,bench_lane_spacing_masked_16,0
gipping_smi-r15,bench_lane_spacing_masked_2,0
gipping_smi-r15,bench_lane_spacing_masked_3,0
gipping_smi-r15,bench_lane_spacing_masked_4,0
gipping_smi-r15,bench_lane_spacing_masked_5,0
gipping_smi-r15,bench_lane_spacing_masked_6,0
gipping_smi-r15,bench_lane_spacing_masked_7,0
gipping_smi-r15,bench_lane_spacing_masked_8,0
gipping_smi-r15,bench_lane_spacing_worst_frames,20
gipping_smi-r15,bench_lane_spacing_worst_frames_16,20
gipping_smi-r15,bench_lane_spacing_worst_frames_2,10
gipping_smi-r15,bench_lane_spacing_worst_frames_3,13
gipping_smi-r15,bench_lane_spacing_worst_frames_4,13
gipping_smi-r15,bench_lane_spacing_worst_frames_5,14
gipping_smi-r15,bench_lane_spacing_worst_frames_6,16
gipping_smi-r15,bench_lane_spacing_worst_frames_7,16
gipping_smi-r15,bench_lane_spacing_worst_frames_8,16
gipping_smi-r15,bench_lane_traces_extra_searches,0
gipping_smi-r15,bench_lane_traces_failed,0
gipping_smi-r15,bench_lane_traces_faults,31
gipping_smi-r15,bench_lane_traces_late,0
gipping_smi-r15,bench_lane_traces_lost,0
gipping_smi-r15,bench_lane_traces_realigned,0
gipping_smi-r15,bench_lane_traces_worst_frames,20
gipping_smi-r15,bench_latency_cycles,20.8
gipping_smi-r15,bench_nak_replay_cycles_port0,14.5
gipping_smi-r15,bench_nak_replay_cycles_port1,14.5
gipping_smi-r15,bench_nak_replay_cycles_port2,14.5
gipping_smi-r15,bench_nak_replay_cycles_port3,14.5
gipping_smi-r15,bench_payload_search_frames,59
gipping_smi-r15,bench_starved_read_cycles,28
gipping_smi-r15,bench_tile_rate_pct,99.76
gipping_smi-r15,cell_area_um2,11733.6
gipping_smi-r15,core_area_um2,62141.9
gipping_smi-r15,die_area_um2,63288.7
gipping_smi-r15,excepted_endpoints,6876
gipping_smi-r15,exceptions,18
gipping_smi-r15,hold_slack_ns,0.00873
gipping_smi-r15,max_delays_ns,8.3
gipping_smi-r15,multicycles,3
gipping_smi-r15,period_ns,1.0666
gipping_smi-r15,power_mw,89.9688
gipping_smi-r15,setup_slack_ns,0.056691
gipping_smi-r15,synth_cells,49745
gipping_smi-r15,timed_endpoints,71444
gipping_smi-r15,wire_length_um,848249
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
smi_port-eco,bench_bank_inc_pct,100
smi_port-eco,bench_bank_read_one_pct,100
smi_port-eco,bench_bank_read_pct,100
smi_port-eco,bench_clear_all_loaded_ns,1791
smi_port-eco,bench_clear_all_ns,564
smi_port-eco,bench_forward_inc_pct,100
smi_port-eco,bench_hot_read_cycles,28
smi_port-eco,bench_init_under_load_ns,164.3
smi_port-eco,bench_lane_gaps_extra_searches,0
smi_port-eco,bench_lane_gaps_failed,0
smi_port-eco,bench_lane_gaps_faults,8
smi_port-eco,bench_lane_gaps_late,0
smi_port-eco,bench_lane_gaps_lost,0
smi_port-eco,bench_lane_gaps_realigned,0
smi_port-eco,bench_lane_gaps_worst_frames,10
smi_port-eco,bench_lane_header_extra_searches,0
smi_port-eco,bench_lane_header_failed,0
smi_port-eco,bench_lane_header_faults,8
smi_port-eco,bench_lane_header_late,0
smi_port-eco,bench_lane_header_lost,0
smi_port-eco,bench_lane_header_realigned,0
smi_port-eco,bench_lane_header_worst_frames,38
smi_port-eco,bench_lane_restart_extra_searches,0
smi_port-eco,bench_lane_restart_failed,0
smi_port-eco,bench_lane_restart_faults,16
smi_port-eco,bench_lane_restart_late,0
smi_port-eco,bench_lane_restart_lost,0
smi_port-eco,bench_lane_restart_realigned,0
smi_port-eco,bench_lane_restart_worst_frames,12
smi_port-eco,bench_lane_spacing_faults,264
smi_port-eco,bench_lane_spacing_faults_16,24
smi_port-eco,bench_lane_spacing_faults_2,24
smi_port-eco,bench_lane_spacing_faults_3,24
smi_port-eco,bench_lane_spacing_faults_4,48
smi_port-eco,bench_lane_spacing_faults_5,24
smi_port-eco,bench_lane_spacing_faults_6,24
smi_port-eco,bench_lane_spacing_faults_7,48
smi_port-eco,bench_lane_spacing_faults_8,48
smi_port-eco,bench_lane_spacing_late,0
smi_port-eco,bench_lane_spacing_late_16,0
smi_port-eco,bench_lane_spacing_late_2,0
smi_port-eco,bench_lane_spacing_late_3,0
smi_port-eco,bench_lane_spacing_late_4,0
smi_port-eco,bench_lane_spacing_late_5,0
smi_port-eco,bench_lane_spacing_late_6,0
smi_port-eco,bench_lane_spacing_late_7,0
smi_port-eco,bench_lane_spacing_late_8,0
smi_port-eco,bench_lane_spacing_lost,0
smi_port-eco,bench_lane_spacing_lost_16,0
smi_port-eco,bench_lane_spacing_lost_2,0
smi_port-eco,bench_lane_spacing_lost_3,0
smi_port-eco,bench_lane_spacing_lost_4,0
smi_port-eco,bench_lane_spacing_lost_5,0
smi_port-eco,bench_lane_spacing_lost_6,0
smi_port-eco,bench_lane_spacing_lost_7,0
smi_port-eco,bench_lane_spacing_lost_8,0
smi_port-eco,bench_lane_spacing_masked,0
smi_port-eco,bench_lane_spacing_masked_16,0
smi_port-eco,bench_lane_spacing_masked_2,0
smi_port-eco,bench_lane_spacing_masked_3,0
smi_port-eco,bench_lane_spacing_masked_4,0
smi_port-eco,bench_lane_spacing_masked_5,0
smi_port-eco,bench_lane_spacing_masked_6,0
smi_port-eco,bench_lane_spacing_masked_7,0
smi_port-eco,bench_lane_spacing_masked_8,0
smi_port-eco,bench_lane_spacing_worst_frames,20
smi_port-eco,bench_lane_spacing_worst_frames_16,20
smi_port-eco,bench_lane_spacing_worst_frames_2,10
smi_port-eco,bench_lane_spacing_worst_frames_3,13
smi_port-eco,bench_lane_spacing_worst_frames_4,13
smi_port-eco,bench_lane_spacing_worst_frames_5,14
smi_port-eco,bench_lane_spacing_worst_frames_6,16
smi_port-eco,bench_lane_spacing_worst_frames_7,16
smi_port-eco,bench_lane_spacing_worst_frames_8,16
smi_port-eco,bench_lane_traces_extra_searches,0
smi_port-eco,bench_lane_traces_failed,0
smi_port-eco,bench_lane_traces_faults,31
smi_port-eco,bench_lane_traces_late,0
smi_port-eco,bench_lane_traces_lost,0
smi_port-eco,bench_lane_traces_realigned,0
smi_port-eco,bench_lane_traces_worst_frames,20
smi_port-eco,bench_latency_cycles,20.8
smi_port-eco,bench_nak_replay_cycles_port0,14.5
smi_port-eco,bench_nak_replay_cycles_port1,14.5
smi_port-eco,bench_nak_replay_cycles_port2,14.5
smi_port-eco,bench_nak_replay_cycles_port3,14.5
smi_port-eco,bench_payload_search_frames,59
smi_port-eco,bench_starved_read_cycles,28
smi_port-eco,bench_tile_rate_pct,99.76
smi_port-eco,cell_area_um2,3053.3
smi_port-eco,core_area_um2,5598.25
smi_port-eco,die_area_um2,5926.25
smi_port-eco,eco_net_cells,296
smi_port-eco,excepted_endpoints,1290
smi_port-eco,exceptions,10
smi_port-eco,hold_slack_ns,0.01229
smi_port-eco,max_delays_ns,2.3
smi_port-eco,period_ns,1.0666
smi_port-eco,power_mw,9.13999
smi_port-eco,setup_slack_ns,0.026621
smi_port-eco,synth_cells,12374
smi_port-eco,timed_endpoints,21721
smi_port-eco,wire_length_um,95575.3
smi_port-r14,bench_bank_inc_pct,100
smi_port-r14,bench_bank_read_one_pct,100
smi_port-r14,bench_bank_read_pct,100
smi_port-r14,bench_clear_all_loaded_ns,1791
smi_port-r14,bench_clear_all_ns,564
smi_port-r14,bench_forward_inc_pct,100
smi_port-r14,bench_hot_read_cycles,28
smi_port-r14,bench_init_under_load_ns,164.3
smi_port-r14,bench_lane_gaps_extra_searches,0
smi_port-r14,bench_lane_gaps_failed,0
smi_port-r14,bench_lane_gaps_faults,8
smi_port-r14,bench_lane_gaps_late,0
smi_port-r14,bench_lane_gaps_lost,0
smi_port-r14,bench_lane_gaps_realigned,0
smi_port-r14,bench_lane_gaps_worst_frames,10
smi_port-r14,bench_lane_header_extra_searches,0
smi_port-r14,bench_lane_header_failed,0
smi_port-r14,bench_lane_header_faults,8
smi_port-r14,bench_lane_header_late,0
smi_port-r14,bench_lane_header_lost,0
smi_port-r14,bench_lane_header_realigned,0
smi_port-r14,bench_lane_header_worst_frames,38
smi_port-r14,bench_lane_restart_extra_searches,0
smi_port-r14,bench_lane_restart_failed,0
smi_port-r14,bench_lane_restart_faults,16
smi_port-r14,bench_lane_restart_late,0
smi_port-r14,bench_lane_restart_lost,0
smi_port-r14,bench_lane_restart_realigned,0
smi_port-r14,bench_lane_restart_worst_frames,12
smi_port-r14,bench_lane_spacing_faults,264
smi_port-r14,bench_lane_spacing_faults_16,24
smi_port-r14,bench_lane_spacing_faults_2,24
smi_port-r14,bench_lane_spacing_faults_3,24
smi_port-r14,bench_lane_spacing_faults_4,48
smi_port-r14,bench_lane_spacing_faults_5,24
smi_port-r14,bench_lane_spacing_faults_6,24
smi_port-r14,bench_lane_spacing_faults_7,48
smi_port-r14,bench_lane_spacing_faults_8,48
smi_port-r14,bench_lane_spacing_late,0
smi_port-r14,bench_lane_spacing_late_16,0
smi_port-r14,bench_lane_spacing_late_2,0
smi_port-r14,bench_lane_spacing_late_3,0
smi_port-r14,bench_lane_spacing_late_4,0
smi_port-r14,bench_lane_spacing_late_5,0
smi_port-r14,bench_lane_spacing_late_6,0
smi_port-r14,bench_lane_spacing_late_7,0
smi_port-r14,bench_lane_spacing_late_8,0
smi_port-r14,bench_lane_spacing_lost,0
smi_port-r14,bench_lane_spacing_lost_16,0
smi_port-r14,bench_lane_spacing_lost_2,0
smi_port-r14,bench_lane_spacing_lost_3,0
smi_port-r14,bench_lane_spacing_lost_4,0
smi_port-r14,bench_lane_spacing_lost_5,0
smi_port-r14,bench_lane_spacing_lost_6,0
smi_port-r14,bench_lane_spacing_lost_7,0
smi_port-r14,bench_lane_spacing_lost_8,0
smi_port-r14,bench_lane_spacing_masked,0
smi_port-r14,bench_lane_spacing_masked_16,0
smi_port-r14,bench_lane_spacing_masked_2,0
smi_port-r14,bench_lane_spacing_masked_3,0
smi_port-r14,bench_lane_spacing_masked_4,0
smi_port-r14,bench_lane_spacing_masked_5,0
smi_port-r14,bench_lane_spacing_masked_6,0
smi_port-r14,bench_lane_spacing_masked_7,0
smi_port-r14,bench_lane_spacing_masked_8,0
smi_port-r14,bench_lane_spacing_worst_frames,20
smi_port-r14,bench_lane_spacing_worst_frames_16,20
smi_port-r14,bench_lane_spacing_worst_frames_2,10
smi_port-r14,bench_lane_spacing_worst_frames_3,13
smi_port-r14,bench_lane_spacing_worst_frames_4,13
smi_port-r14,bench_lane_spacing_worst_frames_5,14
smi_port-r14,bench_lane_spacing_worst_frames_6,16
smi_port-r14,bench_lane_spacing_worst_frames_7,16
smi_port-r14,bench_lane_spacing_worst_frames_8,16
smi_port-r14,bench_lane_traces_extra_searches,0
smi_port-r14,bench_lane_traces_failed,0
smi_port-r14,bench_lane_traces_faults,31
smi_port-r14,bench_lane_traces_late,0
smi_port-r14,bench_lane_traces_lost,0
smi_port-r14,bench_lane_traces_realigned,0
smi_port-r14,bench_lane_traces_worst_frames,20
smi_port-r14,bench_latency_cycles,20.8
smi_port-r14,bench_nak_replay_cycles_port0,14.5
smi_port-r14,bench_nak_replay_cycles_port1,14.5
smi_port-r14,bench_nak_replay_cycles_port2,14.5
smi_port-r14,bench_nak_replay_cycles_port3,14.5
smi_port-r14,bench_payload_search_frames,59
smi_port-r14,bench_starved_read_cycles,28
smi_port-r14,bench_tile_rate_pct,99.76
smi_port-r14,cell_area_um2,2945.7
smi_port-r14,core_area_um2,5598.25
smi_port-r14,die_area_um2,5926.25
smi_port-r14,excepted_endpoints,1290
smi_port-r14,exceptions,10
smi_port-r14,hold_slack_ns,0.01317
smi_port-r14,max_delays_ns,2.3
smi_port-r14,period_ns,1.0666
smi_port-r14,power_mw,6.83624
smi_port-r14,setup_slack_ns,0.040393
smi_port-r14,synth_cells,12389
smi_port-r14,timed_endpoints,21723
smi_port-r14,wire_length_um,87093.5
smi_port-r15,bench_bank_inc_pct,100
smi_port-r15,bench_bank_read_one_pct,100
smi_port-r15,bench_bank_read_pct,100
smi_port-r15,bench_clear_all_loaded_ns,1791
smi_port-r15,bench_clear_all_ns,564
smi_port-r15,bench_forward_inc_pct,100
smi_port-r15,bench_hot_read_cycles,28
smi_port-r15,bench_init_under_load_ns,164.3
smi_port-r15,bench_lane_gaps_extra_searches,0
smi_port-r15,bench_lane_gaps_failed,0
smi_port-r15,bench_lane_gaps_faults,8
smi_port-r15,bench_lane_gaps_late,0
smi_port-r15,bench_lane_gaps_lost,0
smi_port-r15,bench_lane_gaps_realigned,0
smi_port-r15,bench_lane_gaps_worst_frames,10
smi_port-r15,bench_lane_header_extra_searches,0
smi_port-r15,bench_lane_header_failed,0
smi_port-r15,bench_lane_header_faults,8
smi_port-r15,bench_lane_header_late,0
smi_port-r15,bench_lane_header_lost,0
smi_port-r15,bench_lane_header_realigned,0
smi_port-r15,bench_lane_header_worst_frames,38
smi_port-r15,bench_lane_restart_extra_searches,0
smi_port-r15,bench_lane_restart_failed,0
smi_port-r15,bench_lane_restart_faults,16
smi_port-r15,bench_lane_restart_late,0
smi_port-r15,bench_lane_restart_lost,0
smi_port-r15,bench_lane_restart_realigned,0
smi_port-r15,bench_lane_restart_worst_frames,12
smi_port-r15,bench_lane_spacing_faults,264
smi_port-r15,bench_lane_spacing_faults_16,24
smi_port-r15,bench_lane_spacing_faults_2,24
smi_port-r15,bench_lane_spacing_faults_3,24
smi_port-r15,bench_lane_spacing_faults_4,48
smi_port-r15,bench_lane_spacing_faults_5,24
smi_port-r15,bench_lane_spacing_faults_6,24
smi_port-r15,bench_lane_spacing_faults_7,48
smi_port-r15,bench_lane_spacing_faults_8,48
smi_port-r15,bench_lane_spacing_late,0
smi_port-r15,bench_lane_spacing_late_16,0
smi_port-r15,bench_lane_spacing_late_2,0
smi_port-r15,bench_lane_spacing_late_3,0
smi_port-r15,bench_lane_spacing_late_4,0
smi_port-r15,bench_lane_spacing_late_5,0
smi_port-r15,bench_lane_spacing_late_6,0
smi_port-r15,bench_lane_spacing_late_7,0
smi_port-r15,bench_lane_spacing_late_8,0
smi_port-r15,bench_lane_spacing_lost,0
smi_port-r15,bench_lane_spacing_lost_16,0
smi_port-r15,bench_lane_spacing_lost_2,0
smi_port-r15,bench_lane_spacing_lost_3,0
smi_port-r15,bench_lane_spacing_lost_4,0
smi_port-r15,bench_lane_spacing_lost_5,0
smi_port-r15,bench_lane_spacing_lost_6,0
smi_port-r15,bench_lane_spacing_lost_7,0
smi_port-r15,bench_lane_spacing_lost_8,0
smi_port-r15,bench_lane_spacing_masked,0
smi_port-r15,bench_lane_spacing_masked_16,0
smi_port-r15,bench_lane_spacing_masked_2,0
smi_port-r15,bench_lane_spacing_masked_3,0
smi_port-r15,bench_lane_spacing_masked_4,0
smi_port-r15,bench_lane_spacing_masked_5,0
smi_port-r15,bench_lane_spacing_masked_6,0
smi_port-r15,bench_lane_spacing_masked_7,0
smi_port-r15,bench_lane_spacing_masked_8,0
smi_port-r15,bench_lane_spacing_worst_frames,20
smi_port-r15,bench_lane_spacing_worst_frames_16,20
smi_port-r15,bench_lane_spacing_worst_frames_2,10
smi_port-r15,bench_lane_spacing_worst_frames_3,13
smi_port-r15,bench_lane_spacing_worst_frames_4,13
smi_port-r15,bench_lane_spacing_worst_frames_5,14
smi_port-r15,bench_lane_spacing_worst_frames_6,16
smi_port-r15,bench_lane_spacing_worst_frames_7,16
smi_port-r15,bench_lane_spacing_worst_frames_8,16
smi_port-r15,bench_lane_traces_extra_searches,0
smi_port-r15,bench_lane_traces_failed,0
smi_port-r15,bench_lane_traces_faults,31
smi_port-r15,bench_lane_traces_late,0
smi_port-r15,bench_lane_traces_lost,0
smi_port-r15,bench_lane_traces_realigned,0
smi_port-r15,bench_lane_traces_worst_frames,20
smi_port-r15,bench_latency_cycles,20.8
smi_port-r15,bench_nak_replay_cycles_port0,14.5
smi_port-r15,bench_nak_replay_cycles_port1,14.5
smi_port-r15,bench_nak_replay_cycles_port2,14.5
smi_port-r15,bench_nak_replay_cycles_port3,14.5
smi_port-r15,bench_payload_search_frames,59
smi_port-r15,bench_starved_read_cycles,28
smi_port-r15,bench_tile_rate_pct,99.76
smi_port-r15,cell_area_um2,2953.02
smi_port-r15,core_area_um2,5598.25
smi_port-r15,die_area_um2,5926.25
smi_port-r15,excepted_endpoints,1290
smi_port-r15,exceptions,10
smi_port-r15,hold_slack_ns,0.016395
smi_port-r15,max_delays_ns,2.3
smi_port-r15,period_ns,1.0666
smi_port-r15,power_mw,6.82872
smi_port-r15,setup_slack_ns,0.042259
smi_port-r15,synth_cells,12321
smi_port-r15,timed_endpoints,21723
smi_port-r15,wire_length_um,87660.8
