number,draw,verdict,run,change
0,all,caught,"test=random,seed=1","rtl/irl_sketch_row.sv:143: bit 0 of a constant inverted in 'age == 2'd3', in the logic of g_row[0].u_sketch_row.g_lane[0].decayed (Yosys's $eq, pin B, bit 0 of 2)"
1,all,caught,test=buckets,"rtl/irl_bucket_table.sv:397: u_source_table.write_credit_q[6] inverted (Yosys's $dff, pin Q, bit 6 of 16)"
2,all,hung,test=buckets,"rtl/irl_pipe_regs.sv:207: g_row[0].u_sketch_row.u_sram.rst_n inverted in 'if (!rst_n) begin', in the logic of u_regs.destination_pending_q"
3,all,caught,test=buckets,"rtl/irl_pipe.sv:226: 'source_steal_q[7] || destination_steal_q[7]' inverted, in the logic of steal_q"
4,all,caught,"test=random,seed=1","rtl/irl_pipe_timebase.sv:45: u_timebase.refill_time[11] stuck at 1 (Yosys's $dff, pin Q, bit 11 of 32)"
5,all,caught,"test=mbist_fault,mbist_stuck=u_pipe5.u_destination_table.u_profile_sram,word_fault=u_pipe0.g_row_3.u","rtl/irl_sram_2p_128x64.sv:32: g_row[0].u_sketch_row.u_sram.mbist_addr[6] inverted in 'mbist_op_valid ? mbist_addr : read_address', in the logic of u_source_table.u_bucket_sram.macro_read_address (Yosys's $mux, pin B, bit 6 of 7)"
6,all,caught,test=buckets,"rtl/irl_verdict.sv:35: live_q[9] stuck at 0 as the condition of 'local_reason = REASON_UNAVAILABLE;', in the logic of u_verdict.local_reason"
7,all,caught,test=sketch,"rtl/irl_pipe_counter.sv:20: bit 15 of a constant inverted in 'value[15:0] == 16'hFFFE', in the logic of u_verdict.g_count[3].u_count.low_full_q (Yosys's $eq, pin B, bit 15 of 16)"
8,all,caught,test=registers,"rtl/irl_class_buckets.sv:74: u_class_buckets.g_class[6].gain_q[12] stuck at 0 in 'level_q[c] + gain_q', in the logic of u_class_buckets.g_class[6].plain (Yosys's $add, pin B, bit 12 of 16)"
9,all,caught,"test=mbist_fault,mbist_stuck=u_pipe5.u_destination_table.u_profile_sram,word_fault=u_pipe0.g_row_3.u","rtl/irl_hash.sv:53: u_hash.source_key[44] inverted in '^(source_key[KEY_W-1:HALF] & MASK[KEY_W-1:HALF])', in the logic of u_hash.source_high (Yosys's $reduce_xor, pin A, bit 6 of 38)"
10,all,caught,test=buckets,"rtl/irl_sram_1p_64x28.sv:30: u_source_table.u_profile_sram.enable inverted in 'mbist_op_valid ? in_range : enable', in the logic of u_source_table.u_profile_sram.macro_enable"
11,all,caught,test=workload,"rtl/irl_sketch_min.sv:19: u_sketch_min.above[2] stuck at 0 in '&above', in the logic of u_sketch_min.offender (Yosys's $reduce_and, pin A, bit 2 of 4)"
12,all,caught,test=buckets,rtl/irl_clock_gate.sv:9: g_row[0].u_sketch_row.g_age[0].u_gate.clk stuck at 1 at pin CLK of u_destination_table.g_age[5].u_gate.u_gate
13,all,caught,"test=random,seed=1","rtl/irl_sketch_row.sv:211: g_row[1].u_sketch_row.word_age[151] stuck at 1 (Yosys's $memrd_v2, pin DATA, bit 1 of 2)"
14,all,caught,test=buckets,"rtl/irl_pipe_regs.sv:199: u_regs.profile_index[0] stuck at 1 (Yosys's $dff, pin Q, bit 0 of 6)"
15,all,caught,"test=random,seed=1","rtl/irl_bucket_table.sv:430: g_row[0].u_sketch_row.clear stuck at 1 as the condition of 'row_age_q[offset] <= 2'd3;', in the logic of u_source_table.g_age[1].row_age_q"
16,all,caught,test=buckets,"rtl/irl_pipe_regs.sv:221: the value after 'if (!rst_n) begin' inverted, in the logic of u_regs.response_error"
17,all,caught,test=steal,"rtl/irl_bucket_table.sv:162: u_source_table.buffer_wait_q[4] stuck at 0 (Yosys's $dff, pin Q, bit 4 of 9)"
18,all,caught,test=reset,"rtl/irl_sketch_row.sv:143: bit 8 of a constant inverted in '(age == 2'd3) ? 16'd0 : (counter >> age)', in the logic of g_row[2].u_sketch_row.g_lane[0].decayed (Yosys's $mux, pin B, bit 8 of 16)"
19,all,hung,test=buckets,"rtl/irl_pipe_regs.sv:210: the value after 'end else if (profile_request && !unavailable) begin' stuck at 0, in the logic of u_regs.destination_pending_q"
20,all,caught,test=reset,"rtl/irl_sketch_row.sv:202: 'write_address_q == 7'(group * GROUP_WORDS + offset)' inverted, in the logic of g_row[2].u_sketch_row.g_age[2].age_q"
21,all,caught,test=reset,"rtl/irl_sketch_row.sv:99: g_row[3].u_sketch_row.stored_age[1] stuck at 1 in 'stored_age != 2'd3', in the logic of g_row[3].u_sketch_row.next_age (Yosys's $ne, pin A, bit 1 of 2)"
22,all,caught,test=reset,"bit 2 of a constant inverted in 'memwr_v2', in the logic of g_row[0].u_sketch_row.g_age[5].age_q (Yosys's $memwr_v2, pin ADDR, bit 2 of 4)"
23,all,caught,test=reset,"bit 0 of a constant inverted in 'memwr_v2', in the logic of g_row[1].u_sketch_row.g_age[0].age_q (Yosys's $memwr_v2, pin DATA, bit 0 of 2)"
24,all,caught,test=buckets,"rtl/irl_bucket_table.sv:301: u_source_table.compare_tag_q[8] stuck at 1 (Yosys's $dff, pin Q, bit 8 of 16)"
25,all,caught,"test=mbist_fault,mbist_stuck=u_pipe5.u_destination_table.u_profile_sram,word_fault=u_pipe0.g_row_3.u","rtl/irl_pipe_regs.sv:177: bit 9 of the value after 'read_value = class_config[32*entry +: 32];' inverted in 'read_value = {16'd0, class_levels[16*entry +: 16]};', in the logic of u_regs.read_value (Yosys's $mux, pin A, bit 9 of 32)"
26,all,survived,,"bit 0 of 'row_age_q[offset] + 2'd1' stuck at 0 in 'memwr_v2', in the logic of u_destination_table.g_age[1].row_age_q (Yosys's $memwr_v2, pin DATA, bit 0 of 2)"
27,all,equivalent,,"rtl/irl_sketch_row.sv:193: 'write_valid_q && (write_address_q[6:4] == 3'(group))' stuck at 1 in 'clear || decay_tick || (write_valid_q && (write_address_q[6:4] == 3'(group)))', in the logic of g_row[0].u_sketch_row.g_age[4].u_gate.enable"
28,all,caught,"test=random,seed=2","rtl/irl_sketch_row.sv:202: g_row[0].u_sketch_row.write_valid_q stuck at 0 in 'write_valid_q && (write_address_q == 7'(group * GROUP_WORDS + offset))', in the logic of g_row[0].u_sketch_row.g_age[4].age_q"
29,all,caught,test=buckets,"rtl/irl_bucket_table.sv:382: the value after 'if (!rst_n) begin' inverted, in the logic of u_source_table.collision"
30,all,caught,test=buckets,rtl/irl_pipe_timebase.sv:53: u_destination_table.age_tick inverted
90,control,caught,"test=random,seed=1","rtl/irl_sketch_row.sv:202: 'write_address_q == 7'(group * GROUP_WORDS + offset)' stuck at 0 in 'write_valid_q && (write_address_q == 7'(group * GROUP_WORDS + offset))', in the logic of g_row[0].u_sketch_row.g_age[4].age_q"
91,control,caught,test=buckets,"rtl/irl_pipe_regs.sv:92: 'is_threshold || is_decay || is_refill || is_stats_clear || is_verdict_control || is_match || is_group || is_class_bucket' stuck at 0, in the logic of u_regs.writable"
92,control,survived,,"rtl/irl_bucket_table.sv:433: 'row_age_q[offset] != 2'd3' inverted, in the logic of u_source_table.g_age[1].row_age_q"
93,control,survived,,"rtl/irl_sketch_row.sv:202: g_row[1].u_sketch_row.write_valid_q stuck at 1 in 'write_valid_q && (write_address_q == 7'(group * GROUP_WORDS + offset))', in the logic of g_row[1].u_sketch_row.g_age[0].age_q"
94,control,caught,test=buckets,rtl/irl_bucket_table.sv:228: u_source_table.read_profile_valid_q inverted
95,control,caught,"test=random,seed=2","rtl/irl_bucket_table.sv:431: 'write_row_q == 7'(group * GROUP_ROWS + offset)' stuck at 0, in the logic of u_source_table.g_age[7].row_age_q"
96,control,survived,,"rtl/irl_sketch_row.sv:203: 'write_valid_q && (write_address_q == 7'(group * GROUP_WORDS + offset))' stuck at 0 as the condition of 'age_q[offset] <= decay_tick ? 2'd1 : 2'd0;', in the logic of g_row[1].u_sketch_row.g_age[1].age_q"
97,control,caught,test=buckets,rtl/irl_pipe.sv:198: g_row[0].u_sketch_row.clear inverted
98,control,caught,test=reset,"rtl/irl_sketch_row.sv:203: 'decay_tick && (age_q[offset] != 2'd3)' stuck at 0 in 'age_q[offset] <= decay_tick ? 2'd1 : 2'd0;', in the logic of g_row[3].u_sketch_row.g_age[6].age_q"
99,control,hung,test=buckets,"rtl/irl_pipe_regs.sv:194: u_regs.source_pending_q stuck at 0 in 'source_pending_q && !unavailable', in the logic of u_regs.source_profile_valid"
100,control,caught,"test=random,seed=1","rtl/irl_pipe_regs.sv:130: 'entry == 3'(i)' stuck at 1, in the logic of u_regs.class_config"
101,control,equivalent,,"rtl/irl_sketch_row.sv:193: 'clear || decay_tick' stuck at 1, in the logic of g_row[2].u_sketch_row.g_age[7].u_gate.enable"
102,control,survived,,"rtl/irl_sketch_row.sv:202: g_row[0].u_sketch_row.write_valid_q stuck at 1 in 'write_valid_q && (write_address_q == 7'(group * GROUP_WORDS + offset))', in the logic of g_row[0].u_sketch_row.g_age[2].age_q"
103,control,caught,"test=mbist_fault,mbist_stuck=u_pipe5.u_destination_table.u_profile_sram,word_fault=u_pipe0.g_row_3.u","rtl/irl_pipe.sv:198: '!mbist_active_q' inverted, in the logic of g_row[0].u_sketch_row.clear"
104,control,caught,test=workload,"rtl/irl_pipe_counter.sv:18: bit 26 of the value after 'end else if (increment) begin' stuck at 1, in the logic of u_verdict.g_count[1].u_count.value (Yosys's $mux, pin Y, bit 26 of 32)"
105,control,caught,test=workload,rtl/irl_pipe_counter.sv:14: u_verdict.g_count[0].u_count.low_full_q stuck at 1
106,control,equivalent,,"rtl/irl_bucket_table.sv:382: g_row[0].u_sketch_row.u_sram.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_destination_table.pass"
107,control,caught,"test=random,seed=1","rtl/irl_bucket_table.sv:431: 'write_row_q == 7'(group * GROUP_ROWS + offset)' stuck at 1 in 'write_valid_q && (write_row_q == 7'(group * GROUP_ROWS + offset))', in the logic of u_source_table.g_age[2].row_age_q"
108,control,caught,test=buckets,"rtl/irl_bucket_table.sv:431: 'write_row_q == 7'(group * GROUP_ROWS + offset)' stuck at 0, in the logic of u_source_table.g_age[7].row_age_q"
109,control,equivalent,,"rtl/irl_sketch_row.sv:193: 'write_address_q[6:4] == 3'(group)' stuck at 1 in 'write_valid_q && (write_address_q[6:4] == 3'(group))', in the logic of g_row[0].u_sketch_row.g_age[5].u_gate.enable"
110,control,caught,test=buckets,"rtl/irl_pipe_timebase.sv:37: '(count_next & refill_mask) == refill_mask' inverted, in the logic of u_timebase.refill_tick_early"
111,control,caught,"test=random,seed=1","rtl/irl_sketch_row.sv:202: 'write_address_q == 7'(group * GROUP_WORDS + offset)' stuck at 0, in the logic of g_row[2].u_sketch_row.g_age[4].age_q"
112,control,hung,test=buckets,"rtl/irl_pipe_regs.sv:210: u_regs.is_source_profile stuck at 0 in 'end else if (profile_request && !unavailable) begin', in the logic of u_regs.source_pending_q"
