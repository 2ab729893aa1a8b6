run,gate,closed_pct,closed_by_duty_pct,enable_duty,clock_pins
R2 slice_hits,g_walker[0].u_walker.u_start_gate.u_icg,98.62,98.62,0.0138,58
R2 slice_hits,g_walker[0].u_walker.u_step_gate.u_icg,95.01,95.01,0.0499,44
R2 slice_hits,g_walker[1].u_walker.u_start_gate.u_icg,100.00,100.00,0.0000,58
R2 slice_hits,g_walker[1].u_walker.u_step_gate.u_icg,100.00,100.00,0.0000,44
R2 slice_hits,g_walker[2].u_walker.u_start_gate.u_icg,100.00,100.00,0.0000,58
R2 slice_hits,g_walker[2].u_walker.u_step_gate.u_icg,100.00,100.00,0.0000,44
R2 slice_hits,g_walker[3].u_walker.u_start_gate.u_icg,100.00,100.00,0.0000,58
R2 slice_hits,g_walker[3].u_walker.u_step_gate.u_icg,100.00,100.00,0.0000,44
R2 slice_hits,u_maint.u_command_gate.u_icg,100.00,100.00,0.0000,39
R2 slice_hits,u_pde.u_fill_gate.u_icg,98.62,98.62,0.0138,116
R2 slice_hits,u_port.u_head_gate.u_icg,93.98,93.98,0.0602,97
R2 slice_hits,u_port.u_spare_gate.u_icg,100.00,100.00,0.0000,97
R2 slice_hits,u_read_out.u_head_gate.u_icg,90.37,90.36,0.0963,66
R2 slice_hits,u_read_out.u_spare_gate.u_icg,100.00,100.00,0.0000,66
R2 slice_hits,u_replay.u_gate.u_icg,100.00,100.00,0.0000,312
R2 slice_hits,u_ulc.g_entry[0].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[10].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[11].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[12].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[13].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[14].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[15].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[16].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[17].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[18].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[19].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[1].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[20].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[21].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[22].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[23].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
R2 slice_hits,u_ulc.g_entry[2].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[3].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[4].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[5].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[6].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[7].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[8].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 slice_hits,u_ulc.g_entry[9].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
R2 top_workload,u_backend.u_completion.u_cmp0_queue.u_head_gate.u_icg,0.00,0.00,1.0000,53
R2 top_workload,u_backend.u_completion.u_cmp0_queue.u_tail_gate.u_icg,28.46,28.46,0.7154,53
R2 top_workload,u_backend.u_completion.u_cmp1_queue.u_head_gate.u_icg,0.34,0.34,0.9966,53
R2 top_workload,u_backend.u_completion.u_cmp1_queue.u_tail_gate.u_icg,28.36,28.36,0.7163,53
R2 top_workload,u_backend.u_llb.g_lane[0].u_held_gate.u_icg,83.44,83.44,0.1656,47
R2 top_workload,u_backend.u_llb.g_lane[1].u_held_gate.u_icg,83.64,83.64,0.1636,47
R2 top_workload,u_backend.u_llb.g_slot[0].u_slot.u_head_gate.u_icg,1.00,1.00,0.9900,66
R2 top_workload,u_backend.u_llb.g_slot[0].u_slot.u_tail_gate.u_icg,27.97,27.97,0.7202,66
R2 top_workload,u_backend.u_llb.g_slot[1].u_slot.u_head_gate.u_icg,1.41,1.41,0.9859,66
R2 top_workload,u_backend.u_llb.g_slot[1].u_slot.u_tail_gate.u_icg,27.90,27.90,0.7210,66
R2 top_workload,u_backend.u_llb.g_slot[2].u_slot.u_head_gate.u_icg,0.00,0.00,1.0000,66
R2 top_workload,u_backend.u_llb.g_slot[2].u_slot.u_tail_gate.u_icg,100.00,100.00,0.0000,66
R2 top_workload,u_backend.u_llb.g_slot[3].u_slot.u_head_gate.u_icg,0.00,0.00,1.0000,66
R2 top_workload,u_backend.u_llb.g_slot[3].u_slot.u_tail_gate.u_icg,100.00,100.00,0.0000,66
R2 top_workload,u_backend.u_memq.g_entry[0].u_entry_gate.u_icg,99.05,99.05,0.0095,72
R2 top_workload,u_backend.u_memq.g_entry[10].u_entry_gate.u_icg,99.22,99.22,0.0078,72
R2 top_workload,u_backend.u_memq.g_entry[11].u_entry_gate.u_icg,99.20,99.20,0.0080,72
R2 top_workload,u_backend.u_memq.g_entry[12].u_entry_gate.u_icg,99.20,99.20,0.0080,72
R2 top_workload,u_backend.u_memq.g_entry[13].u_entry_gate.u_icg,99.20,99.20,0.0080,72
R2 top_workload,u_backend.u_memq.g_entry[14].u_entry_gate.u_icg,99.20,99.20,0.0080,72
R2 top_workload,u_backend.u_memq.g_entry[15].u_entry_gate.u_icg,99.17,99.17,0.0083,72
R2 top_workload,u_backend.u_memq.g_entry[1].u_entry_gate.u_icg,99.07,99.07,0.0093,72
R2 top_workload,u_backend.u_memq.g_entry[2].u_entry_gate.u_icg,99.02,99.02,0.0098,72
R2 top_workload,u_backend.u_memq.g_entry[3].u_entry_gate.u_icg,99.10,99.10,0.0090,72
R2 top_workload,u_backend.u_memq.g_entry[4].u_entry_gate.u_icg,99.15,99.15,0.0085,72
R2 top_workload,u_backend.u_memq.g_entry[5].u_entry_gate.u_icg,99.17,99.17,0.0083,72
R2 top_workload,u_backend.u_memq.g_entry[6].u_entry_gate.u_icg,99.15,99.15,0.0085,72
R2 top_workload,u_backend.u_memq.g_entry[7].u_entry_gate.u_icg,99.22,99.22,0.0078,72
R2 top_workload,u_backend.u_memq.g_entry[8].u_entry_gate.u_icg,99.27,99.27,0.0073,72
R2 top_workload,u_backend.u_memq.g_entry[9].u_entry_gate.u_icg,99.22,99.22,0.0078,72
R2 top_workload,u_backend.u_memq.g_slot[0].u_slot_gate.u_icg,100.00,100.00,0.0000,64
R2 top_workload,u_backend.u_memq.g_slot[1].u_slot_gate.u_icg,100.00,100.00,0.0000,64
R2 top_workload,u_backend.u_memq.g_slot[2].u_slot_gate.u_icg,100.00,100.00,0.0000,64
R2 top_workload,u_backend.u_memq.g_slot[3].u_slot_gate.u_icg,100.00,100.00,0.0000,64
R2 top_workload,u_backend.u_memq.u_fill_gate.u_icg,86.59,86.59,0.1341,256
R2 top_workload,u_inv_seq.u_command_gate.u_icg,0.88,0.88,0.9913,50
R2 top_workload,u_mst.g_entry[0].u_payload_gate.u_icg,92.49,92.49,0.0751,91
R2 top_workload,u_mst.g_entry[10].u_payload_gate.u_icg,93.12,93.12,0.0688,91
R2 top_workload,u_mst.g_entry[11].u_payload_gate.u_icg,98.73,98.73,0.0127,91
R2 top_workload,u_mst.g_entry[12].u_payload_gate.u_icg,93.61,93.61,0.0639,91
R2 top_workload,u_mst.g_entry[13].u_payload_gate.u_icg,93.93,93.93,0.0607,91
R2 top_workload,u_mst.g_entry[14].u_payload_gate.u_icg,93.81,93.81,0.0619,91
R2 top_workload,u_mst.g_entry[15].u_payload_gate.u_icg,93.78,93.78,0.0622,91
R2 top_workload,u_mst.g_entry[16].u_payload_gate.u_icg,93.98,93.98,0.0602,91
R2 top_workload,u_mst.g_entry[17].u_payload_gate.u_icg,93.98,93.98,0.0602,91
R2 top_workload,u_mst.g_entry[18].u_payload_gate.u_icg,93.90,93.90,0.0610,91
R2 top_workload,u_mst.g_entry[19].u_payload_gate.u_icg,93.61,93.61,0.0639,91
R2 top_workload,u_mst.g_entry[1].u_payload_gate.u_icg,93.05,93.05,0.0695,91
R2 top_workload,u_mst.g_entry[20].u_payload_gate.u_icg,93.86,93.86,0.0614,91
R2 top_workload,u_mst.g_entry[21].u_payload_gate.u_icg,93.83,93.83,0.0617,91
R2 top_workload,u_mst.g_entry[22].u_payload_gate.u_icg,93.98,93.98,0.0602,91
R2 top_workload,u_mst.g_entry[23].u_payload_gate.u_icg,93.90,93.90,0.0610,91
R2 top_workload,u_mst.g_entry[2].u_payload_gate.u_icg,92.95,92.95,0.0705,91
R2 top_workload,u_mst.g_entry[3].u_payload_gate.u_icg,92.90,92.90,0.0710,91
R2 top_workload,u_mst.g_entry[4].u_payload_gate.u_icg,93.15,93.15,0.0685,91
R2 top_workload,u_mst.g_entry[5].u_payload_gate.u_icg,93.22,93.22,0.0678,91
R2 top_workload,u_mst.g_entry[6].u_payload_gate.u_icg,92.93,92.93,0.0707,91
R2 top_workload,u_mst.g_entry[7].u_payload_gate.u_icg,93.15,93.15,0.0685,91
R2 top_workload,u_mst.g_entry[8].u_payload_gate.u_icg,93.32,93.32,0.0668,91
R2 top_workload,u_mst.g_entry[9].u_payload_gate.u_icg,93.22,93.22,0.0678,91
R2 top_workload,u_mst.g_head[0].u_head_gate.u_icg,0.00,0.00,1.0000,72
R2 top_workload,u_mst.g_head[0].u_skid_gate.u_icg,0.00,0.00,1.0000,53
R2 top_workload,u_mst.g_head[1].u_head_gate.u_icg,0.37,0.37,0.9963,72
R2 top_workload,u_mst.g_head[1].u_skid_gate.u_icg,0.34,0.34,0.9966,53
R2 top_workload,u_mst.g_lane[0].u_lane_gate.u_icg,17.83,17.82,0.8218,224
R2 top_workload,u_mst.g_lane[1].u_lane_gate.u_icg,17.83,17.82,0.8218,224
R2 top_workload,u_mst.g_slice[0].u_slice_gate.u_icg,7.63,7.63,0.9237,97
R2 top_workload,u_mst.g_slice[1].u_slice_gate.u_icg,7.73,7.73,0.9227,97
R2 top_workload,u_mst.g_slice[2].u_slice_gate.u_icg,0.00,0.00,1.0000,97
R2 top_workload,u_mst.g_slice[3].u_slice_gate.u_icg,0.00,0.00,1.0000,97
R2 top_workload,u_port0.g_slot[0].u_slot_gate.u_icg,35.80,35.80,0.6421,53
R2 top_workload,u_port0.g_slot[1].u_slot_gate.u_icg,35.80,35.80,0.6421,53
R2 top_workload,u_port0.u_main_gate.u_icg,17.73,17.73,0.8227,97
R2 top_workload,u_port0.u_skid_gate.u_icg,17.70,17.70,0.8230,97
R2 top_workload,u_port1.g_slot[0].u_slot_gate.u_icg,35.82,35.82,0.6418,53
R2 top_workload,u_port1.g_slot[1].u_slot_gate.u_icg,35.82,35.82,0.6418,53
R2 top_workload,u_port1.u_main_gate.u_icg,17.73,17.73,0.8227,97
R2 top_workload,u_port1.u_skid_gate.u_icg,17.70,17.70,0.8230,97
R2 top_workload,u_port2.g_slot[0].u_slot_gate.u_icg,0.00,0.00,1.0000,53
R2 top_workload,u_port2.g_slot[1].u_slot_gate.u_icg,0.00,0.00,1.0000,53
R2 top_workload,u_port2.u_main_gate.u_icg,0.00,0.00,1.0000,97
R2 top_workload,u_port2.u_skid_gate.u_icg,0.00,0.00,1.0000,97
R2 top_workload,u_port3.g_slot[0].u_slot_gate.u_icg,0.00,0.00,1.0000,53
R2 top_workload,u_port3.g_slot[1].u_slot_gate.u_icg,0.00,0.00,1.0000,53
R2 top_workload,u_port3.u_main_gate.u_icg,0.00,0.00,1.0000,97
R2 top_workload,u_port3.u_skid_gate.u_icg,0.00,0.00,1.0000,97
W1 slice_random,g_walker[0].u_walker.u_start_gate.u_icg,97.38,97.38,0.0262,58
W1 slice_random,g_walker[0].u_walker.u_step_gate.u_icg,95.73,95.73,0.0427,44
W1 slice_random,g_walker[1].u_walker.u_start_gate.u_icg,97.22,97.22,0.0278,58
W1 slice_random,g_walker[1].u_walker.u_step_gate.u_icg,95.68,95.68,0.0432,44
W1 slice_random,g_walker[2].u_walker.u_start_gate.u_icg,97.40,97.40,0.0260,58
W1 slice_random,g_walker[2].u_walker.u_step_gate.u_icg,95.62,95.62,0.0438,44
W1 slice_random,g_walker[3].u_walker.u_start_gate.u_icg,97.35,97.35,0.0265,58
W1 slice_random,g_walker[3].u_walker.u_step_gate.u_icg,95.72,95.72,0.0428,44
W1 slice_random,u_maint.u_command_gate.u_icg,99.80,99.80,0.0010,39
W1 slice_random,u_pde.u_fill_gate.u_icg,98.21,98.21,0.0179,116
W1 slice_random,u_port.u_head_gate.u_icg,85.12,85.12,0.1488,97
W1 slice_random,u_port.u_spare_gate.u_icg,95.40,95.40,0.0460,97
W1 slice_random,u_read_out.u_head_gate.u_icg,78.52,78.52,0.2148,66
W1 slice_random,u_read_out.u_spare_gate.u_icg,97.27,97.27,0.0273,66
W1 slice_random,u_replay.u_gate.u_icg,79.91,79.91,0.2009,312
W1 slice_random,u_ulc.g_entry[0].u_entry.u_gate.u_icg,99.71,99.71,0.0029,74
W1 slice_random,u_ulc.g_entry[10].u_entry.u_gate.u_icg,99.76,99.76,0.0024,74
W1 slice_random,u_ulc.g_entry[11].u_entry.u_gate.u_icg,99.80,99.80,0.0020,74
W1 slice_random,u_ulc.g_entry[12].u_entry.u_gate.u_icg,99.82,99.82,0.0018,74
W1 slice_random,u_ulc.g_entry[13].u_entry.u_gate.u_icg,99.78,99.78,0.0022,74
W1 slice_random,u_ulc.g_entry[14].u_entry.u_gate.u_icg,99.82,99.82,0.0018,74
W1 slice_random,u_ulc.g_entry[15].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
W1 slice_random,u_ulc.g_entry[16].u_entry.u_gate.u_icg,99.81,99.81,0.0019,74
W1 slice_random,u_ulc.g_entry[17].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
W1 slice_random,u_ulc.g_entry[18].u_entry.u_gate.u_icg,99.80,99.80,0.0020,74
W1 slice_random,u_ulc.g_entry[19].u_entry.u_gate.u_icg,99.85,99.85,0.0015,74
W1 slice_random,u_ulc.g_entry[1].u_entry.u_gate.u_icg,99.67,99.67,0.0033,74
W1 slice_random,u_ulc.g_entry[20].u_entry.u_gate.u_icg,99.83,99.83,0.0017,74
W1 slice_random,u_ulc.g_entry[21].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
W1 slice_random,u_ulc.g_entry[22].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
W1 slice_random,u_ulc.g_entry[23].u_entry.u_gate.u_icg,100.00,100.00,0.0000,74
W1 slice_random,u_ulc.g_entry[2].u_entry.u_gate.u_icg,99.70,99.70,0.0030,74
W1 slice_random,u_ulc.g_entry[3].u_entry.u_gate.u_icg,99.76,99.76,0.0024,74
W1 slice_random,u_ulc.g_entry[4].u_entry.u_gate.u_icg,99.82,99.82,0.0018,74
W1 slice_random,u_ulc.g_entry[5].u_entry.u_gate.u_icg,99.76,99.76,0.0024,74
W1 slice_random,u_ulc.g_entry[6].u_entry.u_gate.u_icg,99.76,99.76,0.0024,74
W1 slice_random,u_ulc.g_entry[7].u_entry.u_gate.u_icg,99.76,99.76,0.0024,74
W1 slice_random,u_ulc.g_entry[8].u_entry.u_gate.u_icg,99.75,99.75,0.0025,74
W1 slice_random,u_ulc.g_entry[9].u_entry.u_gate.u_icg,99.77,99.77,0.0023,74
W2 top_random,u_backend.u_completion.u_cmp0_queue.u_head_gate.u_icg,0.00,0.00,1.0000,53
W2 top_random,u_backend.u_completion.u_cmp0_queue.u_tail_gate.u_icg,96.64,96.64,0.0336,53
W2 top_random,u_backend.u_completion.u_cmp1_queue.u_head_gate.u_icg,0.00,0.00,1.0000,53
W2 top_random,u_backend.u_completion.u_cmp1_queue.u_tail_gate.u_icg,96.55,96.55,0.0345,53
W2 top_random,u_backend.u_llb.g_lane[0].u_held_gate.u_icg,98.68,98.68,0.0132,47
W2 top_random,u_backend.u_llb.g_lane[1].u_held_gate.u_icg,98.32,98.32,0.0168,47
W2 top_random,u_backend.u_llb.g_slot[0].u_slot.u_head_gate.u_icg,33.36,33.36,0.6664,66
W2 top_random,u_backend.u_llb.g_slot[0].u_slot.u_tail_gate.u_icg,96.38,96.38,0.0362,66
W2 top_random,u_backend.u_llb.g_slot[1].u_slot.u_head_gate.u_icg,33.01,33.01,0.6699,66
W2 top_random,u_backend.u_llb.g_slot[1].u_slot.u_tail_gate.u_icg,96.76,96.76,0.0324,66
W2 top_random,u_backend.u_llb.g_slot[2].u_slot.u_head_gate.u_icg,29.52,29.52,0.7048,66
W2 top_random,u_backend.u_llb.g_slot[2].u_slot.u_tail_gate.u_icg,97.04,97.04,0.0296,66
W2 top_random,u_backend.u_llb.g_slot[3].u_slot.u_head_gate.u_icg,29.90,29.90,0.7010,66
W2 top_random,u_backend.u_llb.g_slot[3].u_slot.u_tail_gate.u_icg,97.08,97.08,0.0292,66
W2 top_random,u_backend.u_memq.g_entry[0].u_entry_gate.u_icg,99.07,99.07,0.0093,72
W2 top_random,u_backend.u_memq.g_entry[10].u_entry_gate.u_icg,99.13,99.13,0.0087,72
W2 top_random,u_backend.u_memq.g_entry[11].u_entry_gate.u_icg,99.18,99.18,0.0082,72
W2 top_random,u_backend.u_memq.g_entry[12].u_entry_gate.u_icg,99.11,99.11,0.0089,72
W2 top_random,u_backend.u_memq.g_entry[13].u_entry_gate.u_icg,99.13,99.13,0.0087,72
W2 top_random,u_backend.u_memq.g_entry[14].u_entry_gate.u_icg,99.16,99.16,0.0084,72
W2 top_random,u_backend.u_memq.g_entry[15].u_entry_gate.u_icg,99.12,99.12,0.0088,72
W2 top_random,u_backend.u_memq.g_entry[1].u_entry_gate.u_icg,99.14,99.14,0.0086,72
W2 top_random,u_backend.u_memq.g_entry[2].u_entry_gate.u_icg,99.14,99.14,0.0086,72
W2 top_random,u_backend.u_memq.g_entry[3].u_entry_gate.u_icg,99.13,99.13,0.0087,72
W2 top_random,u_backend.u_memq.g_entry[4].u_entry_gate.u_icg,99.14,99.14,0.0086,72
W2 top_random,u_backend.u_memq.g_entry[5].u_entry_gate.u_icg,99.14,99.14,0.0086,72
W2 top_random,u_backend.u_memq.g_entry[6].u_entry_gate.u_icg,99.15,99.15,0.0085,72
W2 top_random,u_backend.u_memq.g_entry[7].u_entry_gate.u_icg,99.15,99.15,0.0085,72
W2 top_random,u_backend.u_memq.g_entry[8].u_entry_gate.u_icg,99.17,99.17,0.0083,72
W2 top_random,u_backend.u_memq.g_entry[9].u_entry_gate.u_icg,99.18,99.18,0.0082,72
W2 top_random,u_backend.u_memq.g_slot[0].u_slot_gate.u_icg,99.45,99.45,0.0055,64
W2 top_random,u_backend.u_memq.g_slot[1].u_slot_gate.u_icg,99.61,99.61,0.0039,64
W2 top_random,u_backend.u_memq.g_slot[2].u_slot_gate.u_icg,99.72,99.72,0.0028,64
W2 top_random,u_backend.u_memq.g_slot[3].u_slot_gate.u_icg,99.81,99.81,0.0019,64
W2 top_random,u_backend.u_memq.u_fill_gate.u_icg,86.26,86.26,0.1374,256
W2 top_random,u_inv_seq.u_command_gate.u_icg,11.87,11.87,0.8813,50
W2 top_random,u_mst.g_entry[0].u_payload_gate.u_icg,95.74,95.74,0.0426,91
W2 top_random,u_mst.g_entry[10].u_payload_gate.u_icg,97.80,97.80,0.0220,91
W2 top_random,u_mst.g_entry[11].u_payload_gate.u_icg,95.72,95.72,0.0428,91
W2 top_random,u_mst.g_entry[12].u_payload_gate.u_icg,97.24,97.24,0.0276,91
W2 top_random,u_mst.g_entry[13].u_payload_gate.u_icg,96.92,96.92,0.0308,91
W2 top_random,u_mst.g_entry[14].u_payload_gate.u_icg,98.31,98.31,0.0169,91
W2 top_random,u_mst.g_entry[15].u_payload_gate.u_icg,96.58,96.58,0.0342,91
W2 top_random,u_mst.g_entry[16].u_payload_gate.u_icg,96.34,96.34,0.0366,91
W2 top_random,u_mst.g_entry[17].u_payload_gate.u_icg,96.81,96.81,0.0319,91
W2 top_random,u_mst.g_entry[18].u_payload_gate.u_icg,97.42,97.42,0.0258,91
W2 top_random,u_mst.g_entry[19].u_payload_gate.u_icg,95.98,95.98,0.0402,91
W2 top_random,u_mst.g_entry[1].u_payload_gate.u_icg,95.69,95.69,0.0431,91
W2 top_random,u_mst.g_entry[20].u_payload_gate.u_icg,96.42,96.42,0.0358,91
W2 top_random,u_mst.g_entry[21].u_payload_gate.u_icg,96.53,96.53,0.0347,91
W2 top_random,u_mst.g_entry[22].u_payload_gate.u_icg,96.43,96.43,0.0357,91
W2 top_random,u_mst.g_entry[23].u_payload_gate.u_icg,96.84,96.84,0.0316,91
W2 top_random,u_mst.g_entry[2].u_payload_gate.u_icg,95.75,95.75,0.0425,91
W2 top_random,u_mst.g_entry[3].u_payload_gate.u_icg,95.27,95.27,0.0473,91
W2 top_random,u_mst.g_entry[4].u_payload_gate.u_icg,95.68,95.68,0.0432,91
W2 top_random,u_mst.g_entry[5].u_payload_gate.u_icg,95.45,95.45,0.0455,91
W2 top_random,u_mst.g_entry[6].u_payload_gate.u_icg,96.60,96.60,0.0340,91
W2 top_random,u_mst.g_entry[7].u_payload_gate.u_icg,96.58,96.58,0.0342,91
W2 top_random,u_mst.g_entry[8].u_payload_gate.u_icg,96.50,96.50,0.0350,91
W2 top_random,u_mst.g_entry[9].u_payload_gate.u_icg,97.27,97.27,0.0273,91
W2 top_random,u_mst.g_head[0].u_head_gate.u_icg,0.00,0.00,1.0000,72
W2 top_random,u_mst.g_head[0].u_skid_gate.u_icg,0.00,0.00,1.0000,53
W2 top_random,u_mst.g_head[1].u_head_gate.u_icg,0.00,0.00,1.0000,72
W2 top_random,u_mst.g_head[1].u_skid_gate.u_icg,0.04,0.04,0.9996,53
W2 top_random,u_mst.g_lane[0].u_lane_gate.u_icg,93.73,93.73,0.0627,224
W2 top_random,u_mst.g_lane[1].u_lane_gate.u_icg,93.73,93.73,0.0627,224
W2 top_random,u_mst.g_slice[0].u_slice_gate.u_icg,1.00,1.00,0.9900,97
W2 top_random,u_mst.g_slice[1].u_slice_gate.u_icg,1.02,1.02,0.9898,97
W2 top_random,u_mst.g_slice[2].u_slice_gate.u_icg,0.41,0.41,0.9959,97
W2 top_random,u_mst.g_slice[3].u_slice_gate.u_icg,0.79,0.79,0.9921,97
W2 top_random,u_port0.g_slot[0].u_slot_gate.u_icg,0.95,0.95,0.9905,53
W2 top_random,u_port0.g_slot[1].u_slot_gate.u_icg,0.90,0.90,0.9910,53
W2 top_random,u_port0.u_main_gate.u_icg,92.79,92.79,0.0721,97
W2 top_random,u_port0.u_skid_gate.u_icg,91.16,91.16,0.0884,97
W2 top_random,u_port1.g_slot[0].u_slot_gate.u_icg,1.31,1.31,0.9869,53
W2 top_random,u_port1.g_slot[1].u_slot_gate.u_icg,1.21,1.21,0.9879,53
W2 top_random,u_port1.u_main_gate.u_icg,91.56,91.56,0.0844,97
W2 top_random,u_port1.u_skid_gate.u_icg,89.29,89.29,0.1071,97
W2 top_random,u_port2.g_slot[0].u_slot_gate.u_icg,0.91,0.91,0.9909,53
W2 top_random,u_port2.g_slot[1].u_slot_gate.u_icg,1.04,1.04,0.9896,53
W2 top_random,u_port2.u_main_gate.u_icg,86.05,86.05,0.1395,97
W2 top_random,u_port2.u_skid_gate.u_icg,78.84,78.84,0.2116,97
W2 top_random,u_port3.g_slot[0].u_slot_gate.u_icg,0.88,0.88,0.9912,53
W2 top_random,u_port3.g_slot[1].u_slot_gate.u_icg,0.89,0.89,0.9911,53
W2 top_random,u_port3.u_main_gate.u_icg,94.35,94.36,0.0565,97
W2 top_random,u_port3.u_skid_gate.u_icg,94.20,94.20,0.0580,97
