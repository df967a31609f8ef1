number,draw,verdict,run,change
0,all,survived,,rtl/irl_pipe.sv:148: u_pipe3.mbist_op_write_q stuck at 1
1,all,caught,"test=mbist_fault,mbist_stuck=u_pipe5.u_destination_table.u_profile_sram,word_fault=u_pipe0.g_row_3.u",rtl/irl_sync.sv:10: u_tap.u_sync_done.meta stuck at 1
2,all,survived,,"rtl/irl_mbist_seq.sv:148: 'element == 3'd3' stuck at 1, in the logic of u_mbist_seq.down"
3,all,caught,"test=random,seed=1","rtl/irl_bucket_table.sv:280: bit 2 of 'time_at_compare[3:0] - second_time_q' inverted, in the logic of u_pipe0.u_destination_table.base_elapsed (Yosys's $sub, pin Y, bit 2 of 4)"
4,all,caught,test=reset,"rtl/irl_hash.sv:53: u_pipe2.u_hash.source_key[42] stuck at 0 in '^(source_key[KEY_W-1:HALF] & MASK[KEY_W-1:HALF])', in the logic of u_pipe2.u_hash.source_high (Yosys's $reduce_xor, pin A, bit 4 of 38)"
5,all,caught,test=mbist_abort,"rtl/irl_sketch_row.sv:205: bit 0 of a constant inverted in 'age_q[offset] + 2'd1', in the logic of u_pipe0.g_row[1].u_sketch_row.g_age[1].age_q"
6,all,caught,test=workload,"rtl/irl_pipe_timebase.sv:26: u_pipe7.u_regs.decay_shift[4] stuck at 1 in '32'hFFFF_FFFF << decay_shift', in the logic of u_pipe7.u_timebase.decay_mask (Yosys's $shl, pin B, bit 4 of 5)"
7,all,caught,test=workload,"rtl/irl_sram_2p_128x64.sv:32: u_pipe7.g_row[2].u_sketch_row.u_sram.macro_read_address[4] inverted (Yosys's $mux, pin Y, bit 4 of 7)"
8,all,caught,test=buckets,"rtl/irl_verdict.sv:76: 'final_reason == REASON_ALLOW' stuck at 1 in 'monitor || (final_reason == REASON_ALLOW)', in the logic of u_pipe7.u_verdict.verdict_allow"
9,all,equivalent,,"rtl/irl_regs.sv:47: u_regs.target[0] inverted in 'target < 4'(PIPES)', in the logic of u_regs.to_partition (Yosys's $lt, pin A, bit 0 of 4)"
10,all,caught,"test=random,seed=1","rtl/irl_class_buckets.sv:28: u_pipe7.u_class_buckets.check_class[1] inverted as the condition of 'nonzero[check_class]', in the logic of u_pipe7.u_class_buckets.level_ready (Yosys's $bmux, pin S, bit 1 of 3)"
11,all,caught,test=buckets,"rtl/irl_pipe_regs.sv:143: the value after 'monitor <= request_data[0];' stuck at 1 in 'monitor <= 1'b0;', in the logic of u_pipe6.u_regs.monitor"
12,all,survived,,"rtl/irl_sram_1p_64x28.sv:63: u_pipe0.u_source_table.u_profile_sram.check_q stuck at 0 in 'check_q && (read_data[7*group +: 7] != {7{expected_q}})', in the logic of u_pipe0.u_source_table.u_profile_sram.mismatch_q"
13,all,caught,test=buckets,"rtl/irl_agg.sv:154: 'in_valid[p] && (enough[in_class[p]] || (rank[p] < level_q[in_class[p]][RANK_W-1:0]))' inverted, in the logic of u_agg.grant"
14,all,caught,"test=random,seed=1",rtl/irl_pipe_counter.sv:14: u_pipe0.u_verdict.g_count[4].u_count.low_full_q stuck at 1
15,all,caught,test=workload,"rtl/irl_sketch_min.sv:15: u_pipe3.g_row[3].u_sketch_row.count[2] inverted in 'count[16*r +: 16] > threshold', in the logic of u_pipe3.u_sketch_min.above (Yosys's $gt, pin A, bit 2 of 16)"
16,all,caught,test=buckets,"rtl/irl_ring_bridge.sv:140: u_ring_bridge.ring_in_data[17] stuck at 1 in 'if (take) begin', in the logic of u_ring_bridge.held_data (Yosys's $mux, pin B, bit 17 of 32)"
17,all,survived,,rtl/irl_clock_gate.sv:9: u_pipe0.g_row[0].u_sketch_row.g_age[0].u_gate.clk inverted at pin CLK of u_pipe2.g_row[0].u_sketch_row.g_age[2].u_gate.u_gate
18,all,caught,"test=mbist_fault,mbist_stuck=u_pipe5.u_destination_table.u_profile_sram,word_fault=u_pipe0.g_row_3.u",rtl/irl_tap.sv:201: u_tap.tdo stuck at 0
19,all,caught,test=buckets,rtl/irl_reset_sync.sv:12: u_reset.u_ring_sync.meta inverted
20,all,caught,test=aggregate,rtl/irl_top.sv:62: core_rst_n stuck at 1
21,all,caught,test=buckets,rtl/irl_reset.sv:52: u_reset.ring_stage inverted
22,all,caught,test=reset,"rtl/irl_sketch_row.sv:204: u_pipe2.u_timebase.decay_tick inverted in 'decay_tick && (age_q[offset] != 2'd3)', in the logic of u_pipe2.g_row[3].u_sketch_row.g_age[5].age_q"
23,all,caught,test=aggregate,"rtl/irl_pipe.sv:215: bit 2 of a constant inverted in 'class_q[k-1]', in the logic of u_pipe0.class_q (Yosys's $memrd_v2, pin ADDR, bit 2 of 4)"
24,all,caught,test=buckets,"rtl/irl_bucket_table.sv:162: u_pipe1.u_destination_table.buffer_index_q[2] stuck at 1 (Yosys's $dff, pin Q, bit 2 of 6)"
25,all,equivalent,,"rtl/irl_bucket_table.sv:422: 'clear || age_tick' stuck at 1, in the logic of u_pipe4.u_source_table.g_age[4].u_gate.enable"
26,all,survived,,"rtl/irl_sketch_row.sv:204: bit 0 of a constant inverted in 'age_q[offset]', in the logic of u_pipe7.g_row[1].u_sketch_row.g_age[7].age_q (Yosys's $memrd_v2, pin ADDR, bit 0 of 4)"
27,all,caught,test=buckets,"rtl/irl_pipe.sv:351: u_pipe7.source_pass_q[8] inverted in '!offender_q[8] && source_pass_q[8]', in the logic of u_pipe7.u_class_buckets.earlier_pass"
28,all,caught,test=buckets,"rtl/irl_mbist_seq.sv:171: 'running && !abort_event && !finish' inverted, in the logic of u_mbist_seq.active_next"
29,all,hung,test=buckets,"rtl/irl_pipe.sv:131: the value after 'if (!reset_n) begin' stuck at 0, in the logic of u_pipe5.cfg_valid_q"
30,all,caught,test=reset,"bit 1 of a constant inverted in 'memwr_v2', in the logic of u_pipe6.u_destination_table.g_age[2].row_age_q (Yosys's $memwr_v2, pin ADDR, bit 1 of 4)"
31,all,caught,test=buckets,"rtl/irl_bucket_table.sv:368: u_pipe3.u_source_table.candidate[11] inverted in 'end else if (refill_loop_hit_q) begin', in the logic of u_pipe3.u_source_table.credit (Yosys's $mux, pin B, bit 11 of 16)"
90,control,caught,test=buckets,"rtl/irl_bucket_table.sv:345: '!compare_refill_tag_equal_q' stuck at 0, in the logic of u_pipe4.u_destination_table.refill_collision_q"
91,control,caught,"test=mbist_fault,mbist_stuck=u_pipe5.u_destination_table.u_profile_sram,word_fault=u_pipe0.g_row_3.u","rtl/irl_sram_2p_128x64.sv:31: '!mbist_op_write' stuck at 0, in the logic of u_pipe0.g_row[0].u_sketch_row.u_sram.macro_read_enable"
92,control,caught,"test=random,seed=2","rtl/irl_sketch_row.sv:193: 'write_address_q[6:4] == 3'(group)' inverted, in the logic of u_pipe3.g_row[3].u_sketch_row.g_age[1].u_gate.enable"
93,control,caught,test=buckets,"rtl/irl_bucket_table.sv:358: u_pipe2.u_source_table.candidate[8] inverted (Yosys's $add, pin Y, bit 8 of 16)"
94,control,survived,,"rtl/irl_ring_bridge.sv:246: 'core_state == CORE_IDLE && request_seen' stuck at 1, in the logic of u_ring_bridge.req_addr"
95,control,survived,,"rtl/irl_sketch_row.sv:201: u_pipe3.g_row[0].u_sketch_row.clear stuck at 0 as the condition of 'age_q[offset] <= 2'd3;', in the logic of u_pipe3.g_row[3].u_sketch_row.g_age[1].age_q"
96,control,caught,"test=mbist_fault,mbist_stuck=u_pipe5.u_destination_table.u_profile_sram,word_fault=u_pipe0.g_row_3.u","rtl/irl_pipe.sv:198: 'drain_q == 5'd1' stuck at 0 in '!mbist_active_q && (drain_q == 5'd1)', in the logic of u_pipe0.g_row[0].u_sketch_row.clear"
97,control,caught,test=buckets,rtl/irl_bucket_table.sv:301: u_pipe6.u_destination_table.base_live_q stuck at 0
98,control,caught,test=buckets,"rtl/irl_pipe.sv:351: u_pipe0.u_destination_table.pass stuck at 0 in '!offender_q[8] && source_pass_q[8] && destination_pass', in the logic of u_pipe0.u_class_buckets.earlier_pass"
99,control,caught,test=registers,"rtl/irl_regs.sv:60: 'offset != 12'h000' stuck at 1, in the logic of u_regs.top_writable"
100,control,caught,test=buckets,"rtl/irl_pipe_regs.sv:126: 'is_group && (entry == 3'(i))' stuck at 1, in the logic of u_pipe3.u_regs.classifier_enable"
101,control,caught,test=buckets,rtl/irl_bucket_table.sv:339: u_pipe5.u_source_table.refill_loop_tag_equal_q stuck at 0
102,control,caught,test=reset,"rtl/irl_pipe_regs.sv:93: u_pipe1.u_regs.is_decay stuck at 0 in 'is_threshold || is_decay', in the logic of u_pipe1.u_regs.readable"
103,control,caught,test=workload,rtl/irl_pipe_timebase.sv:28: u_pipe6.u_timebase.decay_tick stuck at 1
104,control,caught,test=reset,"rtl/irl_sketch_row.sv:203: 'write_valid_q && (write_address_q == 7'(group * GROUP_WORDS + offset))' inverted as the condition of 'age_q[offset] <= decay_tick ? 2'd1 : 2'd0;', in the logic of u_pipe6.g_row[1].u_sketch_row.g_age[6].age_q"
105,control,caught,test=buckets,rtl/irl_sketch_min.sv:18: u_pipe4.u_sketch_min.offender inverted
106,control,survived,,"rtl/irl_bucket_table.sv:433: 'row_age_q[offset] != 2'd3' stuck at 1, in the logic of u_pipe1.u_destination_table.g_age[3].row_age_q"
107,control,caught,test=registers,"rtl/irl_pipe_regs.sv:92: 'is_threshold || is_decay || is_refill || is_stats_clear || is_verdict_control' stuck at 1 in 'is_threshold || is_decay || is_refill || is_stats_clear || is_verdict_control || is_match', in the logic of u_pipe0.u_regs.writable"
108,control,caught,test=buckets,"rtl/irl_bucket_table.sv:360: 'write_credit_q >= {4'd0, refill_cost_less_q[11:0]}' stuck at 1 in 'refill_cost_less_q[12] || (write_credit_q >= {4'd0, refill_cost_less_q[11:0]})', in the logic of u_pipe0.u_source_table.candidate_enough"
109,control,survived,,"rtl/irl_bucket_table.sv:430: u_pipe4.g_row[0].u_sketch_row.clear stuck at 0 as the condition of 'row_age_q[offset] <= 2'd3;', in the logic of u_pipe4.u_destination_table.g_age[0].row_age_q"
