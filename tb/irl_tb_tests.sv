package irl_tb_tests_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import irl_hash_pkg::*;
  import irl_model_pkg::*;
  import irl_tb_pkg::*;

  typedef struct {
    bit [11:0] vrf;
    bit [63:0] src;
    bit [63:0] dst;
  } key_t;

  typedef struct {
    key_t first;
    key_t second;
    int first_class;
    int second_class;
  } pair_t;

  // TESTS
  class irl_tests extends irl_bench;

    int seed;
    bit [15:0] icmp_list [8];
    bit [7:0] faulty_pipes;
    key_t sweep_keys [PIPES][SKETCH_ROWS][WORDS];
    key_t sweep_hot [PIPES];
    key_t tick_words [PIPES][64];
    key_t tick_pump [PIPES];
    key_t tick_filler [PIPES];
    int fault_pipe;
    int fault_row;                       // -1 when no sketch word is defective
    int fault_word;
    int fault_bit;

    function new();
      seed = 1;
      icmp_list = '{16'h0300, 16'h0301, 16'h0B00, 16'h0B01, 16'h0800, 16'h0000, 16'h0C00, 16'h0504};
      faulty_pipes = 8'h00;
      fault_pipe = 0;
      fault_row = -1;
      fault_word = 0;
      fault_bit = 0;
    endfunction

    // REGISTER ACCESS
    task write(input bit [15:0] address, input bit [31:0] data);
      int status;
      int count_request;
      int count_response;
      bit [31:0] unused;
      irl_check::writing(address, data);
      transact(1, address, data, status, unused, count_request, count_response);
      irl_check::written(address, data, status, count_request, count_response);
    endtask

    // the write and the core counts that bound the edge it took effect at
    task write_window(input bit [15:0] address, input bit [31:0] data, output int low, output int high);
      int status;
      bit [31:0] unused;
      irl_check::writing(address, data);
      transact(1, address, data, status, unused, low, high);
      irl_check::written(address, data, status, low, high);
    endtask

    task read(input bit [15:0] address, output bit [31:0] data);
      int status;
      int count_request;
      int count_response;
      transact(0, address, 0, status, data, count_request, count_response);
      irl_check::was_read(address, data, status, count_request, count_response);
    endtask

    task check_read(input bit [15:0] address);
      bit [31:0] unused;
      read(address, unused);
    endtask

    task broadcast(input bit [11:0] offset, input bit [31:0] data);
      write({BROADCAST, offset}, data);
    endtask

    // every profile of the classes and groups given
    task write_profiles(input int table_id, input int cost, input int burst, input int groups);
      for (int c = 0; c < 8; c++)
        for (int g = 0; g < groups; g++)
          broadcast((table_id == SOURCE ? SOURCE_PROFILE : DESTINATION_PROFILE) + 12'(8 * c + g),
                    profile_value(cost, burst));
    endtask

    // the same settings for all classes of every partition and of the top
    task open_buckets(input int rate, input int burst);
      for (int c = 0; c < 8; c++) begin
        broadcast(CLASS_BUCKET + 12'(c), bucket_value(rate, burst));
        write(top_address(AGG_BUCKET + 12'(c)), bucket_value(rate, burst));
      end
    endtask

    task standard_classifier();
      broadcast(CLASSIFIER_MATCH + 0, classifier_value(3, 8'hFF, 0, 8'hF0));
      broadcast(CLASSIFIER_GROUP + 0, 32'h0000_0101);
      broadcast(CLASSIFIER_MATCH + 1, classifier_value(11, 8'hFF, 0, 8'h00));
      broadcast(CLASSIFIER_GROUP + 1, 32'h0000_0102);
      broadcast(CLASSIFIER_MATCH + 2, classifier_value(8, 8'hF7, 0, 8'h00));
      broadcast(CLASSIFIER_GROUP + 2, 32'h0000_0103);
    endtask

    // KEYS
    function key_t new_key(bit [11:0] vrf, int source_row_value, int destination_row_value);
      key_t k;
      k.vrf = vrf;
      k.src = free_source(vrf, source_row_value, -1);
      k.dst = destination_prefix(vrf, destination_row_value, -1);
      return k;
    endfunction

    function descriptor_t key_descriptor(key_t k, int class_id, bit [15:0] icmp);
      return make_descriptor(k.vrf, k.src, k.dst, class_id, icmp);
    endfunction

    function group_t empty_group();
      group_t g;
      for (int p = 0; p < PIPES; p++) g[p] = '0;
      return g;
    endfunction

    function bit [15:0] any_icmp();
      bit [15:0] icmp;
      icmp = icmp_list[random.below(8)];
      if (icmp[15:8] == 8'd3) icmp[7:0] = random.below(16);
      return icmp;
    endfunction

    // START OF EVERY RUN
    task start(input bit [5:0] node, input int noise);
      node_id = node;
      noise_percent = noise;
      fork
        core_reset_assert();
        ring_reset_assert();
        reset_by_trst(60.0);
      join
      tap_checking = 1;
      idle(12);
      ring_reset_release();
      ring_checking = 1;
      core_reset_release();
      wait_edges(8);
      repeat (6) @(posedge ring_rise);
    endtask

    task end_run();
      drain();
      repeat (8) @(posedge ring_rise);
      finish_run();
    endtask

    // WORKLOAD
    task test_workload();
      key_t keys [PIPES][120];
      key_t hot [PIPES];
      int words [SKETCH_ROWS];
      group_t g;
      int index;
      int cycles;
      bit done;

      start(6'h15, 10);
      standard_classifier();
      broadcast(OFFENDER_THRESHOLD, 32'd6);
      broadcast(DECAY_CONTROL, 32'h0000_0107);
      for (int c = 0; c < 8; c++) begin
        broadcast(CLASS_BUCKET + 12'(c), bucket_value(1, 32));
        write(top_address(AGG_BUCKET + 12'(c)), bucket_value(1, 16));
      end
      write_profiles(SOURCE, 60, 900, 4);
      write_profiles(DESTINATION, 90, 1200, 4);

      // one sketch word and one row of each table per key
      for (int p = 0; p < PIPES; p++) begin
        bit [11:0] vrf;
        vrf = random.next();
        for (int j = 0; j < 120; j++) begin
          for (int r = 0; r < SKETCH_ROWS; r++) words[r] = j;
          keys[p][j].vrf = vrf;
          keys[p][j].src = source_on_words(vrf, j, -1, words);
          keys[p][j].dst = destination_prefix(vrf, (j * 7 + p) % 120, -1);
        end
        for (int r = 0; r < SKETCH_ROWS; r++) words[r] = 127;
        hot[p].vrf = vrf;
        hot[p].src = source_on_words(vrf, 127, -1, words);
        hot[p].dst = destination_prefix(vrf, 127, -1);
      end

      cycles = 4000;
      done = 0;
      fork
        begin
          for (int t = 0; t < cycles; t++) begin
            for (int p = 0; p < PIPES; p++) begin
              if ((t + p) % 16 == 0) g[p] = key_descriptor(hot[p], (t + p) % 8, any_icmp());
              else begin
                index = (t + 13 * p) % 120;
                g[p] = key_descriptor(keys[p][index], (t + p) % 8, any_icmp());
              end
            end
            if (t == 40) fork measure_start(); join_none
            if (t == cycles - 2) fork measure_stop(); join_none
            send(g);
          end
          done = 1;
        end
        begin
          bit [31:0] value;
          while (!done) begin
            value = random.next();
            write(top_address(SCRATCH), value);
            check_read(top_address(SCRATCH));
            check_read(top_address(ID));
          end
        end
      join
      drain();
      for (int p = 0; p < PIPES; p++)
        for (int k = 0; k < 8; k++) check_read(partition_address(p, VERDICT_COUNT + 12'(k)));
      $display("FIGURE pipe_throughput %0.3f", least_throughput());
      $display("FIGURE verdict_latency_cycles %0d", latency_max);
      if (least_throughput() < 1.0) report_error("sustained throughput below one verdict per cycle");
      if (latency_max != LATENCY) report_error($sformatf("verdict latency %0d", latency_max));
      note($sformatf("workload: %0d verdicts, allowed %0d, offender %0d, source %0d, destination %0d",
                     verdicts_seen, reason_seen[0], reason_seen[1],
                     reason_seen[2], reason_seen[3]));
      end_run();
    endtask

    // SKETCH HAZARDS
    // Keys of one set share their word in every row, so the estimate shows the
    // lane itself. Lanes differ between A and B, and C repeats A's lanes.
    task sketch_phase(input key_t sets [PIPES][2][3], input int cycles, input int density);
      group_t g;
      int pick [PIPES];
      int gap [PIPES];
      for (int p = 0; p < PIPES; p++) begin
        pick[p] = 0;
        gap[p] = 0;
      end
      for (int t = 0; t < cycles; t++) begin
        g = empty_group();
        for (int p = 0; p < PIPES; p++) begin
          if (gap[p] > 0) gap[p]--;
          else begin
            pick[p] = random.below(6);
            g[p] = key_descriptor(sets[p][pick[p] / 3][pick[p] % 3], random.below(8), any_icmp());
            // gaps 1 to 6 between members, and sometimes long enough for ages 2 and 3
            if (random.below(100) < density) gap[p] = 0;
            else if (random.chance(80)) gap[p] = random.below(6);
            else gap[p] = 6 + random.below(30);
          end
        end
        send(g);
      end
    endtask

    task test_sketch();
      key_t sets [PIPES][2][3];
      key_t pool [PIPES][24];
      int index [SKETCH_ROWS];
      bit [8:0] base;
      group_t g;

      start(6'h2A, 15);
      broadcast(OFFENDER_THRESHOLD, 32'd3);
      broadcast(DECAY_CONTROL, 32'h0000_0102);
      write_profiles(SOURCE, 0, 65535, 1);
      write_profiles(DESTINATION, 0, 65535, 1);
      open_buckets(65535, 65535);

      for (int p = 0; p < PIPES; p++) begin
        bit [11:0] vrf;
        vrf = random.next();
        for (int s = 0; s < 2; s++) begin
          base = random.next();
          for (int member = 0; member < 3; member++) begin
            for (int r = 0; r < SKETCH_ROWS; r++)
              index[r] = {base[8:2] + 7'(r), 2'(member == 1 ? base[1:0] + 2'(r + 1) : base[1:0])};
            sets[p][s][member].vrf = vrf;
            sets[p][s][member].src = source_prefix(vrf, -1, -1, index);
            sets[p][s][member].dst = random.next();
          end
        end
        for (int k = 0; k < 24; k++) pool[p][k] = new_key(vrf, -1, -1);
      end

      // directed pairs and triples with the decay tick every fourth edge
      sketch_phase(sets, 1500, 30);
      drain();

      // the same with a tick at every edge
      idle(40);
      broadcast(DECAY_CONTROL, 32'h0000_0100);
      idle(20);
      sketch_phase(sets, 800, 50);
      drain();

      // random flood on a small pool with a short decay period
      idle(40);
      broadcast(DECAY_CONTROL, 32'h0000_0101);
      broadcast(OFFENDER_THRESHOLD, 32'd2);
      idle(20);
      for (int t = 0; t < 1500; t++) begin
        g = empty_group();
        for (int p = 0; p < PIPES; p++)
          if (random.chance(85)) g[p] = key_descriptor(pool[p][random.below(24)], random.below(8), any_icmp());
        send(g);
      end
      drain();

      // no decay: counts only grow
      idle(20);
      broadcast(DECAY_CONTROL, 32'h0000_0003);
      broadcast(OFFENDER_THRESHOLD, 32'd40);
      idle(20);
      for (int t = 0; t < 600; t++) begin
        g = empty_group();
        for (int p = 0; p < PIPES; p++)
          if (random.chance(90)) g[p] = key_descriptor(pool[p][random.below(4)], random.below(8), any_icmp());
        send(g);
      end
      drain();
      decay_window();
      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, VERDICT_COUNT + 1));
      saturation(sets);
      end_run();
    endtask

    // the verdicts of every pipe since earlier, as many as given and none with reason 1
    task expect_no_offender(input string phase, input int earlier [PIPES][8], input int verdicts);
      int total;
      int offenders;
      for (int p = 0; p < PIPES; p++) begin
        total = 0;
        for (int k = 0; k < 8; k++) total += pipe_reason_seen[p][k] - earlier[p][k];
        offenders = pipe_reason_seen[p][REASON_OFFENDER] - earlier[p][REASON_OFFENDER];
        if (total != verdicts)
          report_error($sformatf("bench: %s gave %0d verdicts in pipe %0d, expected %0d", phase, total, p, verdicts));
        if (offenders != 0)
          report_error($sformatf("%s: %0d offender verdicts in pipe %0d, expected none", phase, offenders, p));
      end
    endtask

    // DECAY WINDOW
    // One key, with each decay tick falling at a different point of its words' read and write-back
    // in each pipe. The decay alone bounds the estimate, so the verdicts are checked for reason 1
    // directly as well as against the model.
    task decay_window();
      key_t key;
      int earlier [PIPES][8];
      int threshold;
      int now;
      group_t g;

      key = new_key(random.next(), -1, -1);
      broadcast(DECAY_CONTROL, 32'h0000_0103);

      // Pipe p sends at the counts n with n mod 8 = p, so one tick falls between its descriptors and
      // every estimate is 1. The first pass leaves a margin and the second has the bound itself.
      for (int pass = 0; pass < 2; pass++) begin
        threshold = (pass == 0) ? 3 : 1;
        broadcast(OFFENDER_THRESHOLD, threshold);
        idle(40);
        earlier = pipe_reason_seen;
        for (int t = 0; t < 8 * 60; t++) begin
          now = core_count + 2;
          g = empty_group();
          g[now % 8] = key_descriptor(key, 0, any_icmp());
          send(g);
        end
        drain();
        expect_no_offender($sformatf("one flow at the decay rate, threshold %0d", threshold), earlier, 60);
      end

      // Every pipe sends the key at every edge with a tick every 1024 edges. Halved at each tick, the
      // estimate never passes 2048, which the other pipes take as their threshold.
      broadcast(DECAY_CONTROL, 32'h0000_010A);
      broadcast(OFFENDER_THRESHOLD, 32'd2048);
      write(partition_address(0, OFFENDER_THRESHOLD), 32'd5000);
      idle(20);
      earlier = pipe_reason_seen;
      for (int t = 0; t < 7000; t++) begin
        for (int p = 0; p < PIPES; p++) g[p] = key_descriptor(key, 0, any_icmp());
        send(g);
      end
      drain();
      expect_no_offender("one flow at full rate", earlier, 7000);

      // Every word is taken to age 3, because a tick inside the window of the next decay write would
      // otherwise halve these counters in the design and not in the model, or the reverse.
      broadcast(DECAY_CONTROL, 32'h0000_0100);
      idle(8);
    endtask

    task hammer(input key_t keys [PIPES], input int cycles, input int gap_percent);
      group_t g;
      for (int t = 0; t < cycles; t++) begin
        for (int p = 0; p < PIPES; p++) g[p] = key_descriptor(keys[p], p, 16'h0300);
        send(g);
        if (gap_percent > 0 && random.chance(gap_percent)) idle(random.below(700));
      end
      drain();
    endtask

    // Counters climb to saturation, one lane per pipe in every row, and then
    // decay from the top. The decay setting is written just after a tick so that
    // no tick can fall inside the window of the write.
    task saturation(input key_t sets [PIPES][2][3]);
      key_t keys [PIPES];
      int index [SKETCH_ROWS];
      int low;
      int high;
      for (int p = 0; p < PIPES; p++) begin
        for (int r = 0; r < SKETCH_ROWS; r++) index[r] = {7'(p * 9 + r), 2'(p % 4)};
        keys[p].vrf = sets[p][0][0].vrf;
        keys[p].src = source_prefix(keys[p].vrf, -1, -1, index);
        keys[p].dst = random.next();
      end
      // Verdicts that pass the sketch end with another reason in each pipe, and pipe 5 denies every
      // descriptor as an offender, so that each statistics counter carries into its upper half.
      for (int p = 0; p < PIPES; p++)
        case (p % 5)
          1: write(partition_address(p, SOURCE_PROFILE + 12'(8 * p)), profile_value(4095, 0));
          2: write(partition_address(p, DESTINATION_PROFILE + 12'(8 * p)), profile_value(4095, 0));
          3: write(partition_address(p, CLASS_BUCKET + 12'(p)), bucket_value(0, 0));
          4: write(top_address(AGG_BUCKET + 12'(p)), bucket_value(0, 0));
          default: ;
        endcase
      broadcast(DECAY_CONTROL, 32'h0000_0000);
      broadcast(OFFENDER_THRESHOLD, 32'h0000_7FFF);
      write(partition_address(5, OFFENDER_THRESHOLD), 32'd0);
      hammer(keys, 33000, 0);
      broadcast(OFFENDER_THRESHOLD, 32'h0000_BFFF);
      write(partition_address(5, OFFENDER_THRESHOLD), 32'd0);
      hammer(keys, 17000, 0);
      broadcast(OFFENDER_THRESHOLD, 32'h0000_FFFE);
      write(partition_address(5, OFFENDER_THRESHOLD), 32'd0);
      hammer(keys, 15700, 0);
      for (int p = 0; p < PIPES; p++)
        for (int k = 0; k < 6; k++) check_read(partition_address(p, VERDICT_COUNT + 12'(k)));
      broadcast(OFFENDER_THRESHOLD, 32'h0000_3FFF);
      while (core_count % 256 < 8 || core_count % 256 > 20) idle(1);
      write_window({BROADCAST, DECAY_CONTROL}, 32'h0000_0108, low, high);
      if ((high + 1) / 256 != (low + 1) / 256 || low < 0)
        report_error($sformatf("bench: a decay tick falls inside the write window %0d..%0d", low, high));
      hammer(keys, 1500, 3);
    endtask

    // BUCKET COLLISIONS
    function pair_t colliding_pair(bit [11:0] vrf, int mode);
      pair_t pair;
      int source_row_value;
      int destination_row_value;
      source_row_value = random.below(128);
      destination_row_value = random.below(128);
      pair.first.vrf = vrf;
      pair.second.vrf = vrf;
      pair.first.src = free_source(vrf, source_row_value, random.below(65536));
      pair.first.dst = destination_prefix(vrf, destination_row_value, random.below(65536));
      // shared source row, shared destination row, or both, by mode
      pair.second.src = free_source(vrf, (mode == 1) ? (source_row_value + 1 + random.below(120)) % 128 : source_row_value,
                                    random.below(65536));
      pair.second.dst = destination_prefix(vrf, (mode == 0) ? (destination_row_value + 1 + random.below(120)) % 128
                                           : destination_row_value, random.below(65536));
      pair.first_class = 0;
      pair.second_class = 0;
      return pair;
    endfunction

    task test_buckets();
      pair_t pairs [PIPES];
      group_t g;
      int pattern [PIPES];
      int step [PIPES];
      int wait_cycles [PIPES];
      int gap;

      start(6'h07, 10);
      broadcast(REFILL_SHIFT, 32'd2);
      broadcast(OFFENDER_THRESHOLD, 32'h0000_FFFF);
      open_buckets(65535, 65535);
      // fast, slow and narrow profiles for classes 0 to 2, large ones for 4 and 5, none for 3
      for (int group_index = 0; group_index < 1; group_index++) begin
        broadcast(SOURCE_PROFILE + 12'(group_index), profile_value(4, 40));
        broadcast(DESTINATION_PROFILE + 12'(group_index), profile_value(3, 60));
        broadcast(SOURCE_PROFILE + 12'(8 + group_index), profile_value(24, 64));
        broadcast(DESTINATION_PROFILE + 12'(8 + group_index), profile_value(20, 100));
        broadcast(SOURCE_PROFILE + 12'(16 + group_index), profile_value(9, 9));
        broadcast(DESTINATION_PROFILE + 12'(16 + group_index), profile_value(0, 0));
        broadcast(SOURCE_PROFILE + 12'(32 + group_index), profile_value(3000, 65000));
        broadcast(DESTINATION_PROFILE + 12'(32 + group_index), profile_value(4095, 65535));
        broadcast(SOURCE_PROFILE + 12'(40 + group_index), profile_value(4095, 43690));
        broadcast(DESTINATION_PROFILE + 12'(40 + group_index), profile_value(2730, 21845));
      end

      for (int round = 0; round < 6; round++) begin
        for (int p = 0; p < PIPES; p++) begin
          pairs[p] = colliding_pair(random.next(), (p + round) % 3);
          pattern[p] = (p + round) % 6;
          step[p] = 0;
          wait_cycles[p] = 0;
          case (pattern[p])
            2: pairs[p].second_class = 1;
            3: pairs[p].second_class = 3;
            4: begin
              pairs[p].first_class = 2;
              pairs[p].second_class = 1;
            end
            5: begin
              pairs[p].first_class = 4;
              pairs[p].second_class = 5;
            end
            default: ;
          endcase
        end
        for (int t = 0; t < 700; t++) begin
          g = empty_group();
          for (int p = 0; p < PIPES; p++) begin
            if (wait_cycles[p] > 0) wait_cycles[p]--;
            else begin
              case (pattern[p])
                // 1:1 at a fixed gap of 1 to 6
                0: begin
                  gap = 1 + (t / 120) % 6;
                  g[p] = (step[p] % 2 == 0) ? key_descriptor(pairs[p].first, pairs[p].first_class, 16'h0800)
                                            : key_descriptor(pairs[p].second, pairs[p].second_class, 16'h0800);
                  wait_cycles[p] = gap - 1;
                end
                // 1:10
                1: begin
                  g[p] = (step[p] % 11 == 10) ? key_descriptor(pairs[p].second, pairs[p].second_class, 16'h0800)
                                              : key_descriptor(pairs[p].first, pairs[p].first_class, 16'h0800);
                  wait_cycles[p] = random.below(3);
                end
                // fast and slow profiles on one row, bursts with idle refill between
                2, 4: begin
                  g[p] = random.chance(50) ? key_descriptor(pairs[p].first, pairs[p].first_class, 16'h0800)
                                           : key_descriptor(pairs[p].second, pairs[p].second_class, 16'h0800);
                  wait_cycles[p] = (step[p] % 16 == 15) ? 20 + random.below(200) : random.below(2);
                end
                // an unwritten profile alternating with a written one
                3: begin
                  g[p] = (step[p] % 2 == 0) ? key_descriptor(pairs[p].first, pairs[p].first_class, 16'h0800)
                                            : key_descriptor(pairs[p].second, pairs[p].second_class, 16'h0800);
                  wait_cycles[p] = random.below(6);
                end
                // alternating keys after elapsed refill
                default: begin
                  g[p] = (step[p] % 2 == 0) ? key_descriptor(pairs[p].first, pairs[p].first_class, 16'h0800)
                                            : key_descriptor(pairs[p].second, pairs[p].second_class, 16'h0800);
                  wait_cycles[p] = (step[p] % 6 == 5) ? 40 + random.below(100) : random.below(4);
                end
              endcase
              step[p]++;
            end
          end
          send(g);
        end
        drain();
      end
      for (int p = 0; p < PIPES; p++) begin
        check_read(partition_address(p, SOURCE_COLLISIONS));
        check_read(partition_address(p, DESTINATION_COLLISIONS));
      end
      end_run();
    endtask

    // PROFILE PORT STEAL
    // The steal edge follows the write by a fixed number of core cycles for a
    // given phase of ring_clk against clk, so a first write measures it and the
    // second is issued at the same phase.
    task steal_write(input int table_id, input bit [11:0] offset, input bit [31:0] value,
                               output int issued, output int stolen_at [PIPES]);
      int status;
      int count_request;
      int count_response;
      bit [31:0] unused;
      for (int p = 0; p < PIPES; p++) begin
        model.pipes[p].profile_write_begin(table_id, core_count, 1);
        stolen_at[p] = -1;
      end
      issued = core_count;
      transact(1, {BROADCAST, offset}, value, status, unused, count_request, count_response);
      if (status != STATUS_OK) report_error($sformatf("profile write during the flood: status %0d", status));
      for (int p = 0; p < PIPES; p++) begin
        model.pipes[p].profile_write_end(table_id, count_response, status == STATUS_OK);
        void'(model.pipes[p].write_register(offset, value, count_request, count_response));
      end
    endtask

    task test_steal();
      key_t flood [PIPES][64];
      key_t idle_keys [PIPES][8];
      group_t g;
      int issued;
      int stolen_at [PIPES];
      int calibration;
      int predicted;
      int offset [PIPES];
      int repeat_gap [PIPES];
      int flood_cycle;
      bit stop;
      realtime phase;
      bit searching;
      int table_id;
      int hits;

      start(6'h33, 0);
      broadcast(OFFENDER_THRESHOLD, 32'h0000_FFFF);
      open_buckets(65535, 65535);
      broadcast(SOURCE_PROFILE + 0, profile_value(1, 8));
      broadcast(DESTINATION_PROFILE + 0, profile_value(1, 8));

      for (int p = 0; p < PIPES; p++) begin
        bit [11:0] vrf;
        vrf = random.next();
        for (int k = 0; k < 64; k++) flood[p][k] = new_key(vrf, k, k);
        for (int k = 0; k < 8; k++) idle_keys[p][k] = new_key(vrf, 64 + 8 * k + p % 8, 64 + 8 * k + p % 8);
        offset[p] = (p < 4) ? 0 : ((p % 2 == 0) ? -(p - 2) / 2 : (p - 3) / 2);
        repeat_gap[p] = 1 + p % 5;
      end

      for (int pass = 0; pass < 2; pass++) begin
        table_id = pass;
        stop = 0;
        flood_cycle = 0;
        predicted = -1000;
        fork
          begin
            while (!stop) begin
              int now;
              now = core_count + 2;
              for (int p = 0; p < PIPES; p++) begin
                g[p] = key_descriptor(flood[p][(flood_cycle + 7 * p) % 64], 0, 16'h0800);
                if (now == predicted + offset[p] || now == predicted + offset[p] + repeat_gap[p])
                  g[p] = key_descriptor(idle_keys[p][pass], 0, 16'h0800);
              end
              send(g);
              flood_cycle++;
            end
          end
          begin
            idle(300);
            // calibration
            repeat (2) @(posedge ring_fall);
            #1;
            phase = ring_phase();
            steal_write(table_id, (table_id == SOURCE ? SOURCE_PROFILE : DESTINATION_PROFILE), profile_value(1, 8),
                        issued, stolen_at);
            idle(420);
            calibration = model.pipes[0].last_steal - issued;
            note($sformatf("steal %0d cycles after the write was issued", calibration));
            if (model.pipes[0].last_steal < issued) report_error("calibration write did not take the port");
            // same phase again
            searching = 1;
            for (int k = 0; k < 260 && searching; k++) begin
              @(posedge ring_fall);
              #1;
              searching = phase_distance(ring_phase(), phase) >= 0.012;
            end
            predicted = core_count + calibration;
            steal_write(table_id, (table_id == SOURCE ? SOURCE_PROFILE : DESTINATION_PROFILE), profile_value(1, 8),
                        issued, stolen_at);
            idle(420);
            hits = 0;
            for (int p = 0; p < PIPES; p++)
              if (model.pipes[p].last_steal == predicted + offset[p]) hits++;
            note($sformatf("table %0d: steal predicted at %0d, seen at %0d, on the idle key in %0d pipes",
                           table_id, predicted, model.pipes[0].last_steal, hits));
            if (hits == 0) report_error("no steal fell on a long-idle key");
            stop = 1;
          end
        join
        drain();
        for (int p = 0; p < PIPES; p++) check_read(partition_address(p, VERDICT_COUNT + 6));
      end
      end_run();
    endtask

    // RESETS
    task quick_config();
      broadcast(OFFENDER_THRESHOLD, 32'd20);
      broadcast(DECAY_CONTROL, 32'h0000_0104);
      standard_classifier();
      for (int c = 0; c < 8; c++) begin
        broadcast(CLASS_BUCKET + 12'(c), bucket_value(2, 40));
        write(top_address(AGG_BUCKET + 12'(c)), bucket_value(4, 60));
      end
      write_profiles(SOURCE, 30, 300, 4);
      write_profiles(DESTINATION, 20, 400, 4);
    endtask

    task random_traffic(input key_t pool [PIPES][32], input int cycles, input int density);
      group_t g;
      for (int t = 0; t < cycles; t++) begin
        g = empty_group();
        for (int p = 0; p < PIPES; p++)
          if (random.chance(density)) g[p] = key_descriptor(pool[p][random.below(32)], random.below(8), any_icmp());
        send(g);
      end
    endtask

    task make_pool(output key_t pool [PIPES][32]);
      for (int p = 0; p < PIPES; p++) begin
        bit [11:0] vrf;
        vrf = random.next();
        for (int k = 0; k < 32; k++) pool[p][k] = new_key(vrf, -1, -1);
      end
    endtask

    // a request that must be answered ERROR in its own slot
    task expect_error(input bit write_request, input bit [15:0] address);
      int status;
      int count_request;
      int count_response;
      bit [31:0] unused;
      transact(write_request, address, 32'h5A5A_0001, status, unused, count_request, count_response);
      if (status != STATUS_ERROR)
        report_error($sformatf("request to %h during a core reset: status %0d", address, status));
    endtask

    task test_reset();
      key_t pool [PIPES][32];
      group_t g;
      bit stop;
      int id;
      int status;
      int count_request;
      int count_response;
      bit [31:0] value;

      // a slow time base before the reset, so that rows written then would
      // look recent to the fast time base after it
      start(6'h3C, 15);
      broadcast(REFILL_SHIFT, 32'd8);
      write(top_address(AGG_REFILL_SHIFT), 32'd2);
      quick_config();
      for (int p = 1; p < PIPES; p += 2) write(partition_address(p, VERDICT_CONTROL), 32'h0000_0001);
      make_pool(pool);
      random_traffic(pool, 400, 80);
      write(top_address(SCRATCH), 32'hCAFE_0001);
      check_read(top_address(SCRATCH));

      // core reset in mid-traffic and in mid-access
      stop = 0;
      fork
        begin
          while (!stop) begin
            g = empty_group();
            for (int p = 0; p < PIPES; p++)
              g[p] = key_descriptor(pool[p][random.below(32)], random.below(8), any_icmp());
            send(g);
          end
        end
        begin
          idle(50);
          fork
            begin
              transact(1, top_address(SCRATCH), 32'h1234_5678, status, value, count_request, count_response);
              note($sformatf("write in progress at the core reset: status %0d", status));
            end
            begin
              repeat (2) @(posedge ring_fall);
              core_reset_assert();
            end
          join
          // requests while in reset
          repeat (8) @(posedge ring_fall);
          expect_error(0, top_address(ID));
          expect_error(1, top_address(SCRATCH));
          expect_error(0, partition_address(3, OFFENDER_THRESHOLD));
          expect_error(1, {BROADCAST, SOURCE_PROFILE});
          // release, with a read in the first ring cycle after it
          @(posedge ring_fall);
          #(2.0);
          core_reset_release();
          id = send_word(request_word(0, 6'h11, top_address(ID), 0));
          wait_outcome(id, 400);
          note($sformatf("read in the first ring cycle after the core reset: outcome %0d status %0d",
                         results[id].outcome, results[id].status));
          if (results[id].outcome == OUTCOME_RESPONSE && results[id].status == STATUS_OK
              && results[id].data != ID_VALUE)
            report_error("ID read after the core reset returned wrong data");
          idle(100);
          stop = 1;
        end
      join
      drain();

      // reset values, then traffic that shows any state left over
      check_read(top_address(SCRATCH));
      check_read(top_address(AGG_REFILL_SHIFT));
      for (int c = 0; c < 8; c += 3) begin
        check_read(top_address(AGG_BUCKET + 12'(c)));
        check_read(top_address(AGG_LEVEL + 12'(c)));
      end
      for (int p = 0; p < PIPES; p++) begin
        check_read(partition_address(p, OFFENDER_THRESHOLD));
        check_read(partition_address(p, VERDICT_CONTROL));
        check_read(partition_address(p, (p % 2) ? DECAY_CONTROL : REFILL_SHIFT));
        check_read(partition_address(p, CLASSIFIER_MATCH + 12'(p)));
        check_read(partition_address(p, CLASSIFIER_GROUP + 12'(7 - p)));
        check_read(partition_address(p, CLASS_BUCKET + 12'(p)));
        check_read(partition_address(p, CLASS_LEVEL + 12'(7 - p)));
        check_read(partition_address(p, VERDICT_COUNT + 12'(p)));
        check_read(partition_address(p, (p % 2) ? SOURCE_COLLISIONS : DESTINATION_COLLISIONS));
        check_read(partition_address(p, TIME));
      end
      random_traffic(pool, 200, 70);
      drain();
      broadcast(OFFENDER_THRESHOLD, 32'd1);
      open_buckets(65535, 65535);
      write_profiles(SOURCE, 40, 40, 4);
      write_profiles(DESTINATION, 30, 30, 4);
      random_traffic(pool, 600, 80);
      drain();
      quick_config();
      random_traffic(pool, 400, 80);
      drain();

      // a second request while one is in progress, and ring reset during a stalled profile write
      stop = 0;
      fork
        begin
          while (!stop) begin
            g = empty_group();
            for (int p = 0; p < PIPES; p++)
              g[p] = key_descriptor(pool[p][random.below(32)], 0, 16'h0800);
            send(g);
          end
        end
        begin
          int first_id;
          int second_id;
          int busy_id;
          bit [63:0] profile_word;
          idle(30);
          // first write enters the buffer, the second waits for it
          for (int p = 0; p < PIPES; p++) model.pipes[p].profile_write_begin(SOURCE, core_count, 1);
          profile_word = request_word(1, 6'h21, {BROADCAST, SOURCE_PROFILE}, profile_value(30, 300));
          first_id = send_word(profile_word);
          busy_id = send_word(request_word(0, 6'h22, top_address(ID), 0));
          wait_outcome(busy_id, 50);
          if (results[busy_id].outcome != OUTCOME_BUSY)
            report_error($sformatf("second request while one is in progress: outcome %0d", results[busy_id].outcome));
          wait_outcome(first_id, 400);
          if (results[first_id].outcome != OUTCOME_RESPONSE || results[first_id].status != STATUS_OK)
            report_error("first profile write during the flood failed");
          for (int p = 0; p < PIPES; p++)
            model.pipes[p].profile_write_end(SOURCE, results[first_id].count_response, 1);
          for (int p = 0; p < PIPES; p++) model.pipes[p].profile_write_begin(SOURCE, core_count, 0);
          second_id = send_word(request_word(1, 6'h23, {BROADCAST, SOURCE_PROFILE}, profile_value(30, 300)));
          repeat (6) @(posedge ring_fall);
          busy_id = send_word(request_word(0, 6'h24, partition_address(1, OFFENDER_THRESHOLD), 0));
          wait_outcome(busy_id, 50);
          if (results[busy_id].outcome != OUTCOME_BUSY)
            report_error($sformatf("request during a stalled profile write: outcome %0d", results[busy_id].outcome));
          repeat (3) @(posedge ring_fall);
          if (results[second_id].outcome != OUTCOME_TAKEN)
            report_error($sformatf("second profile write is not stalled: outcome %0d", results[second_id].outcome));
          ring_reset_assert();
          repeat (4) @(posedge ring_fall);
          for (int p = 0; p < PIPES; p++) model.pipes[p].profile_write_end(SOURCE, 0, 0);
          ring_reset_release();
          // words before the first taking edge are neither taken nor forwarded
          for (int edge_index = 1; edge_index < RING_FIRST_EDGE; edge_index++)
            id = send_word((edge_index % 2) ? {2'b00, node_id ^ 6'h01, 56'h00_1234_0000_0000}
                                           : request_word(1, 6'h25, top_address(SCRATCH), 32'hDEAD_0001));
          id = send_word(request_word(0, 6'h26, partition_address(4, OFFENDER_THRESHOLD), 0));
          wait_outcome(id, 600);
          note($sformatf("read at the first taking edge after the ring reset: outcome %0d status %0d",
                         results[id].outcome, results[id].status));
          if (results[id].outcome == OUTCOME_BUSY) begin
            transact(0, partition_address(4, OFFENDER_THRESHOLD), 0, status, value, count_request, count_response);
            results[id].outcome = OUTCOME_RESPONSE;
            results[id].status = status;
            results[id].data = value;
          end
          if (results[id].outcome != OUTCOME_RESPONSE || results[id].status != STATUS_OK
              || results[id].data != 32'd20)
            report_error($sformatf("read after the ring reset: outcome %0d status %0d data %h",
                                   results[id].outcome, results[id].status,
                                   results[id].data));
          stop = 1;
        end
      join
      drain();
      check_read(top_address(SCRATCH));
      check_read(partition_address(6, OFFENDER_THRESHOLD));
      random_traffic(pool, 300, 80);
      drain();
      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, VERDICT_COUNT + 6));
      read_reset_sweep();
      short_reset_reads();
      short_reset_writes();
      age_sweep();
      age_edges();
      end_run();
    endtask

    // CORE RESET ACROSS A READ
    // The ring half takes a read's answer at the third ring edge after the core's acknowledge, about
    // 40 ns after the slot, so a fall of rst_n shortly before that edge must still give the register's
    // value or ERROR. Each fall lands less than a clock period after its target, a quarter period
    // after a falling edge, clear of the edge that samples it.
    task read_reset_sweep();
      int id;
      int ok_answers;
      int error_answers;
      realtime slot;

      ok_answers = 0;
      error_answers = 0;
      for (int delay = 0; delay <= 60; delay++) begin
        @(posedge ring_fall);
        #1.0;
        id = send_word(request_word(0, 6'(delay), top_address(ID), 0));
        slot = $realtime + 14.0;
        #(14.0 + delay - clock_period / 4.0);
        core_reset_assert();
        idle(9 + random.below(6));
        core_reset_release();
        wait_outcome(id, 400);

        if (results[id].outcome != OUTCOME_RESPONSE)
          report_error($sformatf("ID read with rst_n falling %.3f ns after its slot: outcome %0d",
                                 core_fall_time - slot, results[id].outcome));
        else if (results[id].status == STATUS_ERROR)
          error_answers++;
        else if (results[id].status == STATUS_OK && results[id].data == ID_VALUE)
          ok_answers++;
        else
          report_error($sformatf("ID read with rst_n falling %.3f ns after its slot: status %0d data %h",
                                 core_fall_time - slot, results[id].status, results[id].data));
        idle(20);
        repeat (6) @(posedge ring_rise);
      end

      note($sformatf("ID reads across a core reset: %0d OK, %0d ERROR", ok_answers, error_answers));
      if (ok_answers == 0 || error_answers == 0)
        report_error("the core resets across ID reads gave only one kind of answer");
    endtask

    // SHORT CORE RESETS AROUND A READ
    // A pulse shorter than one ring cycle may leave the core ready for the ring, so a read in
    // progress at it, or taken just after it, may be carried out and answered OK. Both cases must
    // give an OK answer at least once, so that the ring checker's allowance for them is exercised.
    task short_reset_reads();
      int id;
      int ok_answers [2];
      int cycles;
      string when [2] = '{"after the slot", "before the slot"};

      ok_answers = '{0, 0};
      for (int i = 0; i < 20; i++) begin
        int after_pulse;
        after_pulse = i / 10;
        cycles = after_pulse ? 1 + i % 2 : 1 + i % 5;
        @(posedge ring_fall);
        #1.0;
        fork
          begin
            if (after_pulse) #(22.6 - cycles * clock_period);
            else #(14.0 + 0.5 * ((i / 5) % 2));
            core_reset_pulse(cycles);
          end
          begin
            if (after_pulse) #10.0;
            id = send_word(request_word(0, 6'(i), top_address(ID), 0));
          end
        join
        wait_outcome(id, 400);

        if (results[id].outcome == OUTCOME_RESPONSE && results[id].status == STATUS_OK
            && results[id].data == ID_VALUE)
          ok_answers[after_pulse]++;
        else if (results[id].outcome != OUTCOME_ERROR
                 && !(results[id].outcome == OUTCOME_RESPONSE && results[id].status == STATUS_ERROR))
          report_error($sformatf("ID read with a %0d-cycle core reset %s: outcome %0d status %0d data %h",
                                 cycles, when[after_pulse], results[id].outcome, results[id].status,
                                 results[id].data));
        idle(20);
        repeat (6) @(posedge ring_rise);
      end

      note($sformatf("ID reads around short core resets: %0d and %0d OK of 10", ok_answers[0], ok_answers[1]));
      for (int k = 0; k < 2; k++)
        if (ok_answers[k] == 0) report_error($sformatf("no ID read with a short core reset %s was answered OK", when[k]));
    endtask

    // CORE RESETS AROUND A WRITE
    // A write of SCRATCH is taken up to 9.2 ns after rst_n falls, with pulses of 1 to 12 clk cycles
    // (shorter than one ring cycle) and of 13 to 34. The reset clears SCRATCH, so a read after it
    // tells whether the write was carried out. Register ring: a write answered OK was carried out
    // after the reset; one answered ERROR may or may not have been, and one answered ERROR in its own
    // slot was not. Each of OK, ERROR carried out and ERROR not carried out must come at least once.
    task short_reset_writes();
      int id;
      int status;
      int count_request;
      int count_response;
      int cycles;
      int ok_answers;
      int error_done;
      int error_dropped;
      bit [31:0] value;
      bit [31:0] read_value;
      realtime slot;
      real lead;

      ok_answers = 0;
      error_done = 0;
      error_dropped = 0;
      for (int i = 0; i < 24; i++) begin
        cycles = (i < 16) ? 1 + i % 12 : 13 + 3 * (i - 16);
        lead = 0.3 + 0.37 * ((i * 7) % 25);
        write(top_address(SCRATCH), 32'hA5A5_0000 | 32'(i));
        idle(random.below(13));
        @(posedge ring_fall);
        #1.0;
        value = 32'hC0DE_0000 | 32'(i);
        slot = $realtime + 14.0;
        fork
          begin
            #(13.0 - lead);
            core_reset_pulse(cycles);
          end
          id = send_word(request_word(1, 6'(i), top_address(SCRATCH), value));
        join
        wait_outcome(id, 400);
        idle(20);
        repeat (6) @(posedge ring_rise);
        transact(0, top_address(SCRATCH), 0, status, read_value, count_request, count_response);

        if (status != STATUS_OK || (read_value != value && read_value != 32'd0)) begin
          report_error($sformatf("SCRATCH after a %0d-cycle core reset falling %.3f ns before a write: status %0d data %h",
                                 cycles, slot - core_fall_time, status, read_value));
        end else if (results[id].outcome == OUTCOME_RESPONSE && results[id].status == STATUS_OK) begin
          ok_answers++;
          if (read_value != value)
            report_error($sformatf("write answered OK after a %0d-cycle core reset falling %.3f ns before its slot was not carried out",
                                   cycles, slot - core_fall_time));
        end else if (results[id].outcome == OUTCOME_RESPONSE && results[id].status == STATUS_ERROR
                     || results[id].outcome == OUTCOME_ERROR) begin
          if (read_value == value) error_done++;
          else error_dropped++;
          if (results[id].outcome == OUTCOME_ERROR && read_value == value)
            report_error($sformatf("write answered ERROR in its own slot after a %0d-cycle core reset was carried out", cycles));
        end else begin
          report_error($sformatf("write with a %0d-cycle core reset falling %.3f ns before its slot: outcome %0d status %0d",
                                 cycles, slot - core_fall_time, results[id].outcome, results[id].status));
        end
      end
      write(top_address(SCRATCH), 32'h0000_5C2A);
      check_read(top_address(SCRATCH));

      note($sformatf("SCRATCH writes around core resets: %0d OK, %0d ERROR carried out, %0d ERROR not carried out",
                     ok_answers, error_done, error_dropped));
      if (ok_answers == 0 || error_done == 0 || error_dropped == 0)
        report_error("the core resets around SCRATCH writes did not give each of the three outcomes");
    endtask

    // AGE SWEEP
    // The key of row r and word w counts in lane 0 of that word and in lane 3 of word 127 in the
    // other rows. Word 127 is kept far above the word under test, so the estimate shows that one
    // counter. The key also owns source and destination row w, which it shares with the keys of the
    // three other sketch rows. Their tags differ in one bit only, a different bit for each row.
    function key_t sweep_key(bit [11:0] vrf, int row, int word, int source_tag, int destination_tag);
      key_t k;
      int index [SKETCH_ROWS];
      for (int r = 0; r < SKETCH_ROWS; r++) index[r] = (r == row) ? {word[6:0], 2'd0} : {7'd127, 2'd3};
      k.vrf = vrf;
      k.src = source_prefix(vrf, word, source_tag, index);
      k.dst = destination_prefix(vrf, word, destination_tag);
      return k;
    endfunction

    task sweep_reset();
      core_reset_assert();
      idle(10);
      core_reset_release();
      idle(20);
      repeat (6) @(posedge ring_rise);
    endtask

    // Class 0 takes 40 of 120 source and 40 of 100 destination credit, so the four keys of a row pass,
    // pass, fail at the destination and fail at the source. Class 1 takes nothing. Refill time stops
    // once the shift is 31, and the delay moves the frozen time later after the second reset.
    task sweep_config(input int delay);
      broadcast(CLASS_BUCKET + 0, bucket_value(65535, 65535));
      broadcast(CLASS_BUCKET + 1, bucket_value(65535, 65535));
      idle(delay);
      broadcast(REFILL_SHIFT, 32'd31);
      broadcast(OFFENDER_THRESHOLD, 32'd1);
      for (int c = 0; c < 2; c++) write(top_address(AGG_BUCKET + 12'(c)), bucket_value(65535, 65535));
      broadcast(SOURCE_PROFILE + 0, profile_value(40, 120));
      broadcast(DESTINATION_PROFILE + 0, profile_value(40, 100));
      broadcast(SOURCE_PROFILE + 8, profile_value(0, 120));
      broadcast(DESTINATION_PROFILE + 8, profile_value(0, 100));
    endtask

    task sweep_pass();
      group_t g;
      for (int t = 0; t < 6; t++) begin
        for (int p = 0; p < PIPES; p++) g[p] = key_descriptor(sweep_hot[p], 1, 16'h0800);
        send(g);
      end
      for (int w = 0; w < WORDS; w++)
        for (int r = 0; r < SKETCH_ROWS; r++) begin
          for (int p = 0; p < PIPES; p++) g[p] = key_descriptor(sweep_keys[p][r][w], 0, 16'h0800);
          send(g);
        end
      drain();
    endtask

    // Decay is switched on and off between ticks, so that every word sees exactly the ticks given.
    task aligned_decay(input bit [31:0] value, output int block);
      int low;
      int high;
      while (core_count % 256 < 8 || core_count % 256 > 20) idle(1);
      write_window({BROADCAST, DECAY_CONTROL}, value, low, high);
      block = (high + 1) / 256;
      if ((low + 1) / 256 != block || low < 0)
        report_error($sformatf("bench: a decay tick falls inside the write window %0d..%0d", low, high));
    endtask

    task decay_ticks(input int ticks);
      int first;
      int last;
      aligned_decay(32'h0000_0108, first);
      wait_count((first + ticks) * 256);
      aligned_decay(32'h0000_0000, last);
      if (last != first + ticks) report_error($sformatf("bench: decay was on for %0d ticks, not %0d", last - first, ticks));
    endtask

    // Ticks fall at every odd edge. Three accesses in a row leave a count of 3, and a fourth, four
    // edges after the third, sees one stored tick and another at its own age edge, so the count is
    // halved twice. The hot key fills the gap and keeps word 127 ahead.
    task lookahead_pass();
      group_t g;
      broadcast(DECAY_CONTROL, 32'h0000_0101);
      idle(10);
      while ((core_count + 2) % 2 != 1) idle(1);
      for (int w = 0; w < WORDS; w++)
        for (int r = 0; r < SKETCH_ROWS; r++)
          for (int slot = 0; slot < 8; slot++) begin
            for (int p = 0; p < PIPES; p++)
              g[p] = (slot < 3 || slot == 6) ? key_descriptor(sweep_keys[p][r][w], 0, 16'h0800)
                                             : key_descriptor(sweep_hot[p], 1, 16'h0800);
            send(g);
          end
      drain();
    endtask

    // Counters of 1, 2, 1 after two ticks, 2, and 1 after four ticks show a word that misses its
    // write, its decay or its saturation at age 3. After a second reset every word and row must
    // read as fresh, with the frozen refill time a little later than before it.
    task age_sweep();
      for (int p = 0; p < PIPES; p++) begin
        bit [11:0] vrf;
        int none [SKETCH_ROWS];
        int source_tag;
        int destination_tag;
        vrf = random.next();
        for (int w = 0; w < WORDS; w++) begin
          source_tag = random.below(65536);
          destination_tag = random.below(65536);
          for (int r = 0; r < SKETCH_ROWS; r++)
            sweep_keys[p][r][w] = sweep_key(vrf, r, w, source_tag ^ ((r % 2) << (w % 16)),
                                            destination_tag ^ ((r % 2) << ((w + 5) % 16)));
        end
        for (int r = 0; r < SKETCH_ROWS; r++) none[r] = {7'd127, 2'd3};
        sweep_hot[p].vrf = vrf;
        sweep_hot[p].src = source_prefix(vrf, -1, -1, none);
        sweep_hot[p].dst = random.next();
      end
      sweep_reset();
      sweep_config(0);
      sweep_pass();
      sweep_pass();
      decay_ticks(2);
      sweep_pass();
      sweep_pass();
      decay_ticks(4);
      sweep_pass();
      sweep_reset();
      sweep_config(40);
      sweep_pass();
      lookahead_pass();
      for (int p = 0; p < PIPES; p++) begin
        check_read(partition_address(p, SOURCE_COLLISIONS));
        check_read(partition_address(p, DESTINATION_COLLISIONS));
      end
    endtask

    // AGE EDGES
    // Ticks fall at every odd edge. Each key runs the slots of age_edge_slots with slot 0 at an odd
    // count (K the key, H its hot key, - the key with valid low). Slots 0 and 1 take the word from age 3 to a
    // count of 2. Slot 4 reads the age stored by slot 1 with a tick at its own age edge, so the count is
    // halved once. Its write lands on a tick one tick after the last, and slot 7 must read age 1. Slot
    // 10 writes on a tick again, the next tick passes with no write in any row, and slot 15 must read
    // age 2. With the threshold at 1 each of these counts decides the verdict.
    function key_t top_word_key(bit [11:0] vrf, int row);
      key_t k;
      int index [SKETCH_ROWS];
      for (int r = 0; r < SKETCH_ROWS; r++) index[r] = (r == row) ? {7'd127, 2'd0} : {7'd0, 2'd3};
      k.vrf = vrf;
      k.src = source_prefix(vrf, -1, -1, index);
      k.dst = random.next();
      return k;
    endfunction

    task age_edge_slots(input key_t keys [PIPES], input key_t hot [PIPES]);
      string slots;
      group_t g;
      slots = "KKHHKHHKHHK--HHK";
      for (int slot = 0; slot < slots.len(); slot++) begin
        for (int p = 0; p < PIPES; p++)
          case (slots[slot])
            "K": g[p] = key_descriptor(keys[p], 1, 16'h0800);
            "H": g[p] = key_descriptor(hot[p], 1, 16'h0800);
            default: begin
              g[p] = key_descriptor(keys[p], 1, 16'h0800);
              g[p].valid = 0;
            end
          endcase
        send(g);
      end
    endtask

    // The aligned abort of tick_aborts tests one row in each pipe. It is repeated with the row under
    // test turned, so that every row of every pipe sees its clear on a decay tick.
    task tick_rows(input realtime span, input int drain_edges, input int gap);
      int index [SKETCH_ROWS];
      int row;
      for (int turn = 1; turn < SKETCH_ROWS; turn++) begin
        for (int p = 0; p < PIPES; p++) begin
          row = (p + 1 + turn) % SKETCH_ROWS;
          for (int w = 0; w < 64; w++) begin
            for (int r = 0; r < SKETCH_ROWS; r++) index[r] = (r == row) ? {w[6:0], w[1:0]} : {7'd100, 2'd0};
            tick_words[p][w].src = source_prefix(tick_words[p][w].vrf, -1, -1, index);
          end
          for (int r = 0; r < SKETCH_ROWS; r++) index[r] = (r == row) ? {7'd120, 2'd0} : {7'd100, 2'd0};
          tick_pump[p].src = source_prefix(tick_pump[p].vrf, -1, -1, index);
        end
        tick_abort(1, span, drain_edges, gap);
      end
    endtask

    // Word 127 is the hot word of the sweep keys, so its own keys take word 0 in the other rows. Idle
    // slots carry the key rather than noise, since the write address register loads from idle fields
    // too, and the tick in the gap must find the word's own address there.
    task age_edges();
      key_t keys [PIPES];
      key_t hot [PIPES];
      key_t top_keys [PIPES][SKETCH_ROWS];
      key_t top_hot [PIPES];
      group_t g;
      for (int p = 0; p < PIPES; p++) begin
        for (int r = 0; r < SKETCH_ROWS; r++) top_keys[p][r] = top_word_key(sweep_hot[p].vrf, r);
        top_hot[p] = top_word_key(sweep_hot[p].vrf, -1);
      end
      broadcast(OFFENDER_THRESHOLD, 32'd1);
      broadcast(DECAY_CONTROL, 32'h0000_0101);
      idle(10);
      noise_on_idle = 0;
      while ((core_count + 2) % 2 != 1) idle(1);
      note($sformatf("age edges from descriptor count %0d", core_count + 2));
      for (int w = 0; w < WORDS; w++) begin
        if (w == WORDS - 1) begin
          for (int p = 0; p < PIPES; p++) g[p] = key_descriptor(top_hot[p], 1, 16'h0800);
          repeat (8) send(g);
        end
        for (int r = 0; r < SKETCH_ROWS; r++) begin
          for (int p = 0; p < PIPES; p++) begin
            keys[p] = (w == WORDS - 1) ? top_keys[p][r] : sweep_keys[p][r][w];
            hot[p] = (w == WORDS - 1) ? top_hot[p] : sweep_hot[p];
          end
          age_edge_slots(keys, hot);
        end
      end
      drain();
      noise_on_idle = 1;
    endtask

    // MBIST
    function string letters_and_digits(string text);
      string result;
      result = "";
      for (int i = 0; i < text.len(); i++)
        if ((text[i] >= "a" && text[i] <= "z") || (text[i] >= "A" && text[i] <= "Z") || (text[i] >= "0" && text[i] <= "9"))
          result = {result, text.substr(i, i)};
      return result;
    endfunction

    function bit contains(string text, string part);
      if (part.len() == 0) return 1;
      for (int i = 0; i + part.len() <= text.len(); i++)
        if (text.substr(i, i + part.len() - 1) == part) return 1;
      return 0;
    endfunction

    // fail flags that the stuck-bit pattern must raise
    function bit [63:0] expected_failures(string pattern);
      string memory [8];
      string path;
      bit [63:0] flags;
      memory[0] = "g_row[0].u_sketch_row.u_sram.u_macro";
      memory[1] = "g_row[1].u_sketch_row.u_sram.u_macro";
      memory[2] = "g_row[2].u_sketch_row.u_sram.u_macro";
      memory[3] = "g_row[3].u_sketch_row.u_sram.u_macro";
      memory[4] = "u_source_table.u_bucket_sram.u_macro";
      memory[5] = "u_source_table.u_profile_sram.u_macro";
      memory[6] = "u_destination_table.u_bucket_sram.u_macro";
      memory[7] = "u_destination_table.u_profile_sram.u_macro";
      flags = '0;
      if (pattern.len() == 0) return flags;
      for (int p = 0; p < PIPES; p++)
        for (int j = 0; j < 8; j++) begin
          path = $sformatf("irl_tb.dut.u_pipe%0d.%s", p, memory[j]);
          flags[8 * p + j] = contains(letters_and_digits(path), letters_and_digits(pattern));
        end
      return flags;
    endfunction


    task masked_traffic(input key_t pool [PIPES][32], input int cycles, input int density);
      group_t g;
      for (int t = 0; t < cycles; t++) begin
        g = empty_group();
        for (int p = 0; p < PIPES; p++)
          if (!faulty_pipes[p] && random.chance(density))
            g[p] = key_descriptor(pool[p][random.below(32)], random.below(8), any_icmp());
        send(g);
      end
    endtask

    task mbist_control(input bit [1:0] value, output bit [1:0] captured);
      bit [127:0] out;
      scan_dr(2, {126'd0, value}, out);
      captured = out[1:0];
    endtask

    task instruction(input bit [3:0] code);
      bit [3:0] captured;
      scan_ir(code, captured);
      if (captured != 4'b0001) report_error($sformatf("instruction register captured %b", captured));
    endtask

    task check_status(input bit [63:0] failures, input bit done);
      bit [127:0] out;
      instruction(4'b1001);
      scan_dr(66, '0, out);
      if (out[0] != done || out[1] != 1'b0 || out[65:2] != failures)
        report_error($sformatf("MBIST_STATUS done %0d running %0d fail %h, expected done %0d fail %h",
                               out[0], out[1], out[65:2], done, failures));
    endtask

    task check_running_status();
      bit [127:0] out;
      instruction(4'b1001);
      scan_dr(66, '0, out);
      if (out[1:0] != 2'b10 || out[65:2] != 64'd0)
        report_error($sformatf("MBIST_STATUS during the run: done %0d running %0d fail %h", out[0], out[1], out[65:2]));
    endtask

    task check_idcode();
      bit [127:0] out;
      scan_dr(32, '0, out);
      if (out[31:0] != 32'h31C1_D001) report_error($sformatf("IDCODE %h", out[31:0]));
    endtask

    // start through MBIST_CTRL and tell the model the edges it may start at
    task mbist_start();
      bit [1:0] captured;
      int since;
      instruction(4'b1000);
      since = update_serial;
      fork
        begin
          while (update_serial == since) @(posedge core_rise);
          model.mbist_start(update_count + 1, update_count + 7);
          note($sformatf("MBIST start written at count %0d", update_count));
        end
      join_none
      mbist_control(2'b01, captured);
      if (captured[1]) report_error("MBIST running before its start");
    endtask

    // poll until done, checking the flags on the way
    task mbist_wait(input int started);
      bit [1:0] captured;
      bit finished;
      int polls;
      finished = 0;
      polls = 0;
      while (!finished) begin
        mbist_control(2'b00, captured);
        polls++;
        if (captured == 2'b11) report_error("MBIST running and done together");
        if (core_count < started + MBIST_MIN_RUN - 100 && captured != 2'b10)
          report_error($sformatf("MBIST_CTRL reads %b early in the run", captured));
        if (captured == 2'b01) finished = 1;
        if (captured == 2'b00) begin
          report_error("MBIST neither running nor done");
          finished = 1;
        end
        if (polls > 20) begin
          report_error("MBIST did not finish");
          finished = 1;
        end
      end
    endtask

    task run_mbist(input string pattern);
      key_t pool [PIPES][32];
      bit [63:0] failures;
      bit stop;
      group_t g;
      int started;

      started = -100000;
      failures = expected_failures(pattern);
      for (int p = 0; p < PIPES; p++) faulty_pipes[p] = failures[8 * p +: 8] != 0;
      if (fault_row >= 0) failures[8 * fault_pipe + fault_row] = 1'b1;
      if (pattern.len() > 0) note($sformatf("stuck bit in %s, expected fail flags %h", pattern, failures));
      start(6'h0E, 10);
      quick_config();
      make_pool(pool);
      masked_traffic(pool, 400, 80);
      drain();

      // straight from Test-Logic-Reset to Shift-IR
      reset_by_trst(80.0);
      check_idcode();
      reset_by_trst(80.0);
      instruction(4'b0001);
      check_idcode();

      stop = 0;
      fork
        begin
          while (!stop) begin
            g = empty_group();
            for (int p = 0; p < PIPES; p++)
              if (random.chance(75) && (!faulty_pipes[p]
                  || (model.pipes[p].mbist_active && model.pipes[p].mbist_started && core_count < started + 500)))
                g[p] = key_descriptor(pool[p][random.below(32)], random.below(8), any_icmp());
            send(g);
          end
        end
        begin
          mbist_start();
          started = update_count;
          fork
            // configuration while the run is on
            begin
              idle(40);
              write(partition_address(2, SOURCE_PROFILE + 3), profile_value(5, 50));
              broadcast(DESTINATION_PROFILE + 9, profile_value(5, 50));
              write(partition_address(2, OFFENDER_THRESHOLD), 32'd21);
              check_read(partition_address(2, OFFENDER_THRESHOLD));
            end
            // fail flags read 0 while the run is on
            check_running_status();
          join
          instruction(4'b1000);
          mbist_wait(started);
          idle(30);
          stop = 1;
        end
      join
      drain();
      check_status(failures, 1'b1);
      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, VERDICT_COUNT + 7));

      // a second start while the run is on is ignored
      stop = 0;
      fork
        begin
          while (!stop) begin
            g = empty_group();
            for (int p = 0; p < PIPES; p++)
              if (random.chance(50) && !faulty_pipes[p]) g[p] = key_descriptor(pool[p][random.below(32)], random.below(8), any_icmp());
            send(g);
          end
        end
        begin
          bit [1:0] captured;
          mbist_start();
          started = update_count;
          mbist_control(2'b01, captured);
          if (captured != 2'b10) report_error($sformatf("MBIST_CTRL reads %b during the run", captured));
          mbist_wait(started);
          idle(30);
          stop = 1;
        end
      join
      drain();
      check_status(failures, 1'b1);

      // an aborted run leaves done clear, and the fail flags then read 0
      abort_case(pool, 2);

      // traffic on the empty state, then with profiles again
      masked_traffic(pool, 300, 80);
      drain();
      write_profiles(SOURCE, 30, 300, 4);
      write_profiles(DESTINATION, 20, 400, 4);
      masked_traffic(pool, 500, 80);
      drain();
      if (fault_row >= 0) defective_word_flood();
      instruction(4'b0001);
      check_idcode();
    endtask

    task test_mbist();
      run_mbist("");
      monitor_trials();
      end_run();
    endtask

    task test_mbist_fault();
      string pattern;
      if (!$value$plusargs("mbist_stuck=%s", pattern)) begin
        report_error("mbist_fault needs +mbist_stuck=PATTERN");
        end_run();
      end
      else if (expected_failures(pattern) == 0) begin
        report_error($sformatf("pattern %s names no memory", pattern));
        end_run();
      end
      else if (!defective_word(expected_failures(pattern))) end_run();
      else begin
        coupling_pass(pattern);
        run_mbist(pattern);
        status_reset_sweep(pattern);
        end_run();
      end
    endtask

    // STATUS ACROSS A CORE RESET
    // done reaches the TAP two tck edges late, so a status read still shows done 1 when rst_n falls up
    // to about two tck periods before its Capture-DR edge. The flags must then be the run's own.
    task status_reset_sweep(input string pattern);
      realtime leads [] = '{90.0, 80.0, 70.0, 60.0, 50.0, 30.0, 10.0, 4.0, 0.0};
      bit [63:0] failures;
      bit [127:0] out;
      int started;
      int done_reads;
      int clear_reads;
      realtime tck_period;
      realtime capture_edge;

      failures = expected_failures(pattern);
      if (fault_row >= 0) failures[8 * fault_pipe + fault_row] = 1'b1;
      done_reads = 0;
      clear_reads = 0;
      foreach (leads[i]) begin
        mbist_start();
        started = update_count;
        mbist_wait(started);
        if (i == 0) check_status(failures, 1'b1);

        // tck is timed on two idle edges, and the third edge of the scan is Capture-DR
        instruction(4'b1001);
        fork
          begin
            clock_only(1'b0);
            clock_only(1'b0);
            scan_dr(66, '0, out);
          end
          begin
            @(posedge tap_rise);
            tck_period = $realtime;
            @(posedge tap_rise);
            tck_period = $realtime - tck_period;
            capture_edge = $realtime + 3.0 * tck_period;
            #(capture_edge - leads[i] - $realtime - clock_period / 4.0);
            core_reset_assert();
            idle(9 + random.below(6));
            core_reset_release();
          end
        join

        if (out[1] != 1'b0 || out[65:2] != (out[0] ? failures : 64'd0))
          report_error($sformatf("MBIST_STATUS with rst_n falling %.3f ns before Capture-DR: done %0d running %0d fail %h",
                                 capture_edge - core_fall_time, out[0], out[1], out[65:2]));
        if (out[0]) done_reads++;
        else clear_reads++;
        idle(20);
      end

      note($sformatf("MBIST_STATUS across a core reset: %0d reads with done, %0d without", done_reads, clear_reads));
      if (done_reads == 0 || clear_reads == 0)
        report_error("the core resets across MBIST_STATUS reads gave only one kind of status");
    endtask

    // COUPLING FAULT PASS
    // The memory models hold the coupling fault for one March pass only, so this pass runs first,
    // before any profile write or descriptor reaches a memory.
    task coupling_pass(input string stuck_pattern);
      string pattern;
      bit [63:0] failures;
      int aggressor;
      int victim;
      int started;

      if (!$value$plusargs("coupling_fault=%s", pattern)) return;
      aggressor = -1;
      victim = -1;
      void'($value$plusargs("coupling_fault_aggressor=%d", aggressor));
      void'($value$plusargs("coupling_fault_victim=%d", victim));

      // Only the ascending r0, w1 element reads a victim above its aggressor after the aggressor rises.
      if (aggressor < 0 || victim <= aggressor || victim >= 64) begin
        report_error($sformatf("coupling fault aggressor %0d victim %0d: the victim must lie above the aggressor, under 64",
                               aggressor, victim));
        return;
      end

      failures = expected_failures(pattern) | expected_failures(stuck_pattern);
      if (fault_row >= 0) failures[8 * fault_pipe + fault_row] = 1'b1;
      note($sformatf("coupling fault in %s, word %0d rising sets word %0d, expected fail flags %h",
                     pattern, aggressor, victim, failures));
      start(6'h0E, 10);
      mbist_start();
      started = update_count;
      mbist_wait(started);
      check_status(failures, 1'b1);
    endtask

    // MONITOR MODE
    // Reason 4 comes from class 7, whose bucket never fills, and reason 5 from the empty aggregate
    // bucket of class 6. Group 0 takes from both buckets, group 1 fails at the source, group 2 at the
    // destination, and group 3 has no profile.
    task monitor_config();
      broadcast(OFFENDER_THRESHOLD, 32'd6);
      broadcast(DECAY_CONTROL, 32'h0000_0105);
      standard_classifier();
      for (int c = 0; c < 8; c++) begin
        broadcast(CLASS_BUCKET + 12'(c), (c == 7) ? bucket_value(0, 0) : bucket_value(2, 40));
        write(top_address(AGG_BUCKET + 12'(c)), (c == 6) ? bucket_value(0, 0) : bucket_value(4, 60));
      end
      for (int c = 0; c < 8; c++) begin
        broadcast(SOURCE_PROFILE + 12'(8 * c), profile_value(30, 300));
        broadcast(DESTINATION_PROFILE + 12'(8 * c), profile_value(20, 400));
        broadcast(SOURCE_PROFILE + 12'(8 * c + 1), profile_value(4095, 100));
        broadcast(DESTINATION_PROFILE + 12'(8 * c + 1), profile_value(0, 100));
        broadcast(SOURCE_PROFILE + 12'(8 * c + 2), profile_value(0, 100));
        broadcast(DESTINATION_PROFILE + 12'(8 * c + 2), profile_value(4095, 100));
      end
    endtask

    // Every pipe sends in every cycle, so that a profile write must take the port. One key in three
    // is the pipe's hot key, which soon becomes an offender.
    function void monitor_script(output group_t script [512]);
      key_t pool [PIPES][16];
      key_t hot [PIPES];
      for (int p = 0; p < PIPES; p++) begin
        bit [11:0] vrf;
        vrf = random.next();
        for (int k = 0; k < 16; k++) pool[p][k] = new_key(vrf, -1, -1);
        hot[p] = new_key(vrf, -1, -1);
      end
      foreach (script[t])
        for (int p = 0; p < PIPES; p++)
          script[t][p] = key_descriptor(random.chance(33) ? hot[p] : pool[p][random.below(16)], random.below(8), any_icmp());
    endfunction

    task monitor_traffic(input group_t script [512], ref bit stop);
      for (int t = 0; !stop; t++) send(script[t % 512]);
    endtask

    task read_monitor();
      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, VERDICT_CONTROL));
    endtask

    // One pass from a core reset, which must have cleared the bit: the script with a profile port
    // steal, an offender threshold write, and MBIST over the script again.
    task monitor_pass(input bit monitor_value, input group_t script [512]);
      int earlier [8];
      int issued;
      int stolen_at [PIPES];
      int started;
      bit stop;

      sweep_reset();
      read_monitor();
      monitor_config();
      if (monitor_value) broadcast(VERDICT_CONTROL, 32'hFFFF_FFFF);
      read_monitor();
      earlier = reason_seen;

      // profile port steal
      stop = 0;
      fork
        monitor_traffic(script, stop);
        begin
          idle(40);
          steal_write(SOURCE, SOURCE_PROFILE, profile_value(30, 300), issued, stolen_at);
          idle(420);
          stop = 1;
        end
      join
      drain();

      // Bit 0 of the threshold is clear, so in the monitor pass a write that reached the bit would
      // clear it.
      broadcast(OFFENDER_THRESHOLD, 32'd4);
      read_monitor();

      // MBIST over the script
      stop = 0;
      fork
        monitor_traffic(script, stop);
        begin
          idle(100);
          mbist_start();
          started = update_count;
          instruction(4'b1000);
          mbist_wait(started);
          idle(30);
          stop = 1;
        end
      join
      drain();

      // statistics and levels
      read_monitor();
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k < 8; k++) check_read(partition_address(p, VERDICT_COUNT + 12'(k)));
        check_read(partition_address(p, SOURCE_COLLISIONS));
        check_read(partition_address(p, DESTINATION_COLLISIONS));
      end
      for (int c = 0; c < 8; c++) begin
        check_read(partition_address(c, CLASS_LEVEL + 12'(c)));
        check_read(top_address(AGG_LEVEL + 12'(c)));
      end
      note($sformatf("monitor %0d pass, verdicts by reason: %0d %0d %0d %0d %0d %0d %0d %0d", monitor_value,
                     reason_seen[0] - earlier[0], reason_seen[1] - earlier[1], reason_seen[2] - earlier[2],
                     reason_seen[3] - earlier[3], reason_seen[4] - earlier[4], reason_seen[5] - earlier[5],
                     reason_seen[6] - earlier[6], reason_seen[7] - earlier[7]));
      for (int k = 0; k < 8; k++)
        if (reason_seen[k] == earlier[k]) report_error($sformatf("bench: monitor %0d pass gave no verdict of reason %0d", monitor_value, k));
    endtask

    // Both modes on the same script, then set and clear in mid-traffic, on all pipes and on one.
    task monitor_trials();
      group_t script [512];
      bit stop;
      monitor_script(script);
      monitor_pass(1, script);
      monitor_pass(0, script);

      // switches in mid-traffic
      sweep_reset();
      monitor_config();
      stop = 0;
      fork
        monitor_traffic(script, stop);
        begin
          idle(100);
          broadcast(VERDICT_CONTROL, 32'h0000_0001);
          idle(100);
          broadcast(VERDICT_CONTROL, 32'h0000_0000);
          idle(100);
          write(partition_address(3, VERDICT_CONTROL), 32'h0000_0001);
          idle(100);
          read_monitor();
          write(partition_address(3, VERDICT_CONTROL), 32'h0000_0000);
          write(partition_address(4, VERDICT_CONTROL), 32'h0000_0001);
          idle(100);
          stop = 1;
        end
      join
      drain();

      // The last threshold write to each pipe carries bit 0 opposite to its own bit.
      broadcast(OFFENDER_THRESHOLD, 32'd7);
      write(partition_address(4, OFFENDER_THRESHOLD), 32'd6);
      read_monitor();
      stop = 0;
      fork
        monitor_traffic(script, stop);
        begin
          idle(300);
          stop = 1;
        end
      join
      drain();
    endtask

    // DEFECTIVE SKETCH WORD
    // One bit of one sketch word reads a fixed value in the memory model, and the reference model
    // holds the same defect, so the pipe keeps its traffic.
    function bit defective_word(bit [63:0] stuck_failures);
      string pattern;
      bit [63:0] flags;
      int address;
      int value;
      if (!$value$plusargs("word_fault=%s", pattern) || !$value$plusargs("word_fault_address=%d", address)
          || !$value$plusargs("word_fault_bit=%d", fault_bit) || !$value$plusargs("word_fault_value=%d", value)) begin
        report_error("mbist_fault needs +word_fault=PATTERN, +word_fault_address, +word_fault_bit and +word_fault_value");
        return 0;
      end
      flags = expected_failures(pattern);
      fault_row = -1;
      for (int p = 0; p < PIPES; p++)
        for (int r = 0; r < SKETCH_ROWS; r++)
          if (flags[8 * p + r]) begin
            fault_pipe = p;
            fault_row = r;
          end
      if ($countones(flags) != 1 || fault_row < 0) begin
        report_error($sformatf("word fault pattern %s names fail flags %h, not one sketch row", pattern, flags));
        fault_row = -1;
        return 0;
      end
      if (stuck_failures[8 * fault_pipe +: 8] != 0) begin
        report_error($sformatf("pipe %0d holds both faults, so it would get no traffic", fault_pipe));
        return 0;
      end
      // The flood below is built for a counter bit stuck at 0 that it passes.
      if (address < 0 || address >= WORDS || fault_bit < 0 || fault_bit >= 16 * LANES || fault_bit % 16 > 10 || value != 0) begin
        report_error($sformatf("word fault at word %0d bit %0d value %0d: the run needs a word of the row and a counter bit 0 to 10 stuck at 0",
                               address, fault_bit, value));
        return 0;
      end
      fault_word = address;
      model.pipes[fault_pipe].fault_row = fault_row;
      model.pipes[fault_pipe].fault_word = fault_word;
      model.pipes[fault_pipe].fault_bit = fault_bit;
      model.pipes[fault_pipe].fault_value = 1'b0;
      note($sformatf("pipe %0d sketch row %0d word %0d bit %0d stuck at 0", fault_pipe, fault_row, fault_word, fault_bit));
      return 1;
    endfunction

    // Key 0 lands on the defective word and key k on the word that differs from it in address bit
    // k - 1, all on the lane of the defect and on words of their own in the other rows. Every word
    // comes round each eighth edge, late enough to be read from the memory. Without decay, key 0
    // stays at or under 2^b in the row, b being the bit within the counter, and the others count one
    // a round, so only they become offenders once past the threshold of 2^b + 4.
    task defective_word_flood();
      key_t keys [8];
      int index [SKETCH_ROWS];
      int lane;
      int threshold;
      int rounds;
      bit [11:0] vrf;
      bit [31:0] offenders_first;
      bit [31:0] offenders_last;
      group_t g;
      lane = fault_bit / 16;
      threshold = (1 << (fault_bit % 16)) + 4;
      rounds = threshold + 8;
      vrf = random.next();
      for (int k = 0; k < 8; k++) begin
        for (int r = 0; r < SKETCH_ROWS; r++) index[r] = {7'(9 * k + 20 * r + 5), lane[1:0]};
        index[fault_row] = {7'(k == 0 ? fault_word : fault_word ^ (1 << (k - 1))), lane[1:0]};
        keys[k].vrf = vrf;
        keys[k].src = source_prefix(vrf, -1, -1, index);
        keys[k].dst = random.next();
      end

      // every word of the pipe at age 3 before decay stops
      idle(64);
      write(partition_address(fault_pipe, DECAY_CONTROL), 32'h0000_0000);
      write(partition_address(fault_pipe, OFFENDER_THRESHOLD), threshold);
      read(partition_address(fault_pipe, VERDICT_COUNT + 1), offenders_first);
      for (int t = 0; t < rounds; t++)
        for (int k = 0; k < 8; k++) begin
          g = empty_group();
          g[fault_pipe] = key_descriptor(keys[k], random.below(8), any_icmp());
          send(g);
        end
      drain();
      read(partition_address(fault_pipe, VERDICT_COUNT + 1), offenders_last);
      note($sformatf("defective word flood: %0d offenders in %0d descriptors", offenders_last - offenders_first, 8 * rounds));
      if (offenders_last - offenders_first != 7 * (rounds - threshold))
        report_error($sformatf("defective word flood: %0d offenders, expected %0d from the neighbour keys alone",
                               offenders_last - offenders_first, 7 * (rounds - threshold)));
    endtask

    // MBIST ABORTS
    task abort_case(input key_t pool [PIPES][32], input int how);
      bit stop;
      group_t g;
      int abort_count;
      int since;
      bit [1:0] captured;
      stop = 0;
      fork
        begin
          while (!stop) begin
            g = empty_group();
            for (int p = 0; p < PIPES; p++)
              if (random.chance(75) && !faulty_pipes[p])
                g[p] = key_descriptor(pool[p][random.below(32)], random.below(8), any_icmp());
            send(g);
          end
        end
        begin
          mbist_start();
          // past address 64 of up(r0,w1)
          wait_count(update_count + 420);
          since = (how == 2) ? update_serial : reset_serial;
          fork
            begin
              if (how == 2) while (update_serial == since) @(posedge core_rise);
              else while (reset_serial == since) @(posedge core_rise);
              abort_count = (how == 2) ? update_count : reset_count;
              model.mbist_abort(abort_count, abort_count + 6);
            end
          join_none
          case (how)
            0: begin
              reset_by_trst(60.0);
              abort_count = reset_count;
            end
            1: begin
              reset_by_tms();
              abort_count = reset_count;
            end
            default: begin
              mbist_control(2'b10, captured);
              abort_count = update_count;
              if (captured != 2'b10) report_error($sformatf("MBIST_CTRL reads %b before the abort", captured));
            end
          endcase
          idle(120);
          stop = 1;
        end
      join
      drain();
      if (how == 1) to_idle();
      check_status(64'd0, 1'b0);
      masked_traffic(pool, 200, 80);
      drain();
      write_profiles(SOURCE, 30, 300, 4);
      write_profiles(DESTINATION, 20, 400, 4);
      masked_traffic(pool, 400, 80);
      drain();
    endtask

    task test_mbist_abort();
      key_t pool [PIPES][32];
      bit [1:0] captured;
      start(6'h01, 10);
      quick_config();
      make_pool(pool);
      masked_traffic(pool, 300, 80);
      drain();
      abort_case(pool, 0);
      abort_case(pool, 1);
      abort_case(pool, 2);

      // a core reset stops the run
      instruction(4'b1000);
      mbist_control(2'b01, captured);
      idle(300);
      core_reset_assert();
      idle(10);
      core_reset_release();
      idle(20);
      repeat (6) @(posedge ring_rise);
      mbist_control(2'b00, captured);
      if (captured != 2'b00) report_error($sformatf("MBIST_CTRL reads %b after a core reset", captured));
      check_status(64'd0, 1'b0);
      quick_config();
      masked_traffic(pool, 300, 80);
      drain();
      tick_aborts();
      end_run();
    endtask

    // ABORT ON A DECAY TICK
    // An aborted run leaves ones in the sketch words that up(r0,w1) has passed, and its drain ends in a
    // clear of one edge. Where that edge is also a decay tick, a word whose age the clear does not set
    // to 3 is aged instead and keeps the ones. Each pipe writes words 0 to 63 of row (p + 1) % 4 just
    // before the run. After it, a pump key raises the lanes that these keys share in the other rows, so
    // that the word under test alone decides the estimate, which must stay at 1.
    function bit near_core_edge(realtime t);
      int period;
      int phase;
      period = $rtoi(clock_period * 1000.0 + 0.5);
      phase = $rtoi((t - last_rise) * 1000.0 + 0.5) % period;
      return phase < 10 || phase > period - 10;
    endfunction

    // rising edges after the one at last_rise up to the time given
    function int edges_until(realtime t);
      int period;
      period = $rtoi(clock_period * 1000.0 + 0.5);
      return $rtoi((t - last_rise) * 1000.0 + 0.5) / period;
    endfunction

    task tick_keys();
      int index [SKETCH_ROWS];
      int row;
      for (int p = 0; p < PIPES; p++) begin
        bit [11:0] vrf;
        vrf = random.next();
        row = (p + 1) % SKETCH_ROWS;
        for (int w = 0; w < 64; w++) begin
          for (int r = 0; r < SKETCH_ROWS; r++) index[r] = (r == row) ? {w[6:0], w[1:0]} : {7'd100, 2'd0};
          tick_words[p][w].vrf = vrf;
          tick_words[p][w].src = source_prefix(vrf, -1, -1, index);
          tick_words[p][w].dst = random.next();
        end
        for (int r = 0; r < SKETCH_ROWS; r++) index[r] = (r == row) ? {7'd120, 2'd0} : {7'd100, 2'd0};
        tick_pump[p].vrf = vrf;
        tick_pump[p].src = source_prefix(vrf, -1, -1, index);
        tick_pump[p].dst = random.next();
        for (int r = 0; r < SKETCH_ROWS; r++) index[r] = {7'd127, 2'd3};
        tick_filler[p].vrf = vrf;
        tick_filler[p].src = source_prefix(vrf, -1, -1, index);
        tick_filler[p].dst = random.next();
      end
    endtask

    // One run from a core reset. The abort falls a fixed number of tck periods after the reference
    // edge, so the first run measures that span and the drain, and the second places its reset release
    // to the edge. A tck period spans dozens of core edges, so only the release can move the time base
    // by a single edge.
    task tick_abort(input bit align, inout realtime span, inout int drain_edges, inout int gap);
      group_t g;
      realtime reference;
      realtime tck_period;
      int started;
      int planned;
      int abort_count;
      int step;
      int stage;
      int since;
      bit running;
      realtime pulse;

      pulse = 60.0;
      to_idle();
      core_reset_assert();
      idle(10);
      @(posedge tap_fall);
      while (align && near_core_edge($realtime + span)) @(posedge tap_fall);
      reference = $realtime;
      planned = -1;
      abort_count = -1;
      running = 0;
      fork
        // TAP
        begin
          clock_only(1'b0);
          tck_period = $realtime;
          repeat (39) clock_only(1'b0);
          tck_period = ($realtime - tck_period) / 39.0;
          mbist_start();
          started = update_count;
          running = 1;

          // The abort is a trst_n pulse, which can follow the start more closely than a DR scan.
          // It falls half its width after the tck fall that follows the idle periods.
          if (!align) begin
            gap = 0;
            while ((gap + 1) * tck_period + pulse / 2.0 < 300.0 * clock_period) gap++;
          end
          repeat (gap) clock_only(1'b0);
          since = reset_serial;
          fork
            begin
              while (reset_serial == since) @(posedge core_rise);
              available_count = -1;
              abort_count = reset_count;
              model.mbist_abort(abort_count, abort_count + 6);
            end
          join_none
          reset_by_trst(pulse);
          if (!align) span = reset_time - reference;
        end

        // CORE
        begin
          // The release lands one fall after the choice, and the count starts six edges after that.
          if (align)
            forever begin
              @(posedge core_fall);
              planned = edges_until(reference + span) - 7;
              if ((planned + drain_edges) % 512 == 0) break;
            end
          core_reset_release();
          idle(20);
          repeat (6) @(posedge ring_rise);
          broadcast(DECAY_CONTROL, 32'h0000_0109);
          broadcast(OFFENDER_THRESHOLD, 32'd6);

          // words before the run, filler over the abort and the drain, then the check
          stage = 0;
          step = 0;
          while (stage < 3) begin
            for (int p = 0; p < PIPES; p++)
              case (stage)
                0: g[p] = key_descriptor(tick_words[p][step % 64], 0, 16'h0800);
                1: g[p] = key_descriptor(tick_filler[p], 0, 16'h0800);
                default: g[p] = key_descriptor((step < 12) ? tick_pump[p] : tick_words[p][step - 12], 0, 16'h0800);
              endcase
            send(g);
            step++;
            if (stage == 0 && running) begin
              if (step < 64) report_error("bench: the set-up ran into the MBIST start");
              stage = 1;
              step = 0;
            end
            else if (stage == 1 && abort_count >= 0 && core_count > abort_count + 100) begin
              stage = 2;
              step = 0;
            end
            else if (stage == 2 && step == 12 + 64) stage = 3;
          end
        end
      join
      drain();

      // Lead 16, w0 over 128 words and r0,w1 over words 0 to 63 end near edge 275 of the run, and
      // r1,w0 reaches word 0 near edge 400.
      if (abort_count - started < 290 || abort_count - started > 395)
        report_error($sformatf("bench: abort %0d edges into the run, where words 0 to 63 may not hold ones",
                               abort_count - started));
      if (available_count < 0) report_error("bench: pipe 0 never left reason 7 after the abort");
      if (align) begin
        if (abort_count != planned)
          report_error($sformatf("bench: abort at count %0d, planned for %0d", abort_count, planned));
        if (available_count % 512 != 0)
          report_error($sformatf("bench: the last drain edge %0d is not a decay tick", available_count - 1));
      end
      else drain_edges = available_count - abort_count;
      note($sformatf("abort at count %0d, first descriptor after the drain at count %0d", abort_count,
                     available_count));
    endtask

    task tick_aborts();
      realtime span;
      int drain_edges;
      int gap;
      tick_keys();
      span = 0.0;
      drain_edges = 0;
      gap = 0;
      tick_abort(0, span, drain_edges, gap);
      tick_abort(1, span, drain_edges, gap);
      tick_rows(span, drain_edges, gap);
    endtask

    // AGGREGATE
    task test_aggregate();
      group_t g;
      key_t pool [PIPES][32];
      int focus;
      int members;

      start(6'h2F, 10);
      write(top_address(AGG_REFILL_SHIFT), 32'd3);
      broadcast(OFFENDER_THRESHOLD, 32'h0000_FFFF);
      write_profiles(SOURCE, 0, 1000, 1);
      write_profiles(DESTINATION, 0, 1000, 1);
      for (int c = 0; c < 8; c++) begin
        broadcast(CLASS_BUCKET + 12'(c), bucket_value(65535, 65535));
        write(top_address(AGG_BUCKET + 12'(c)), bucket_value(1 + c % 3, 3 + c % 5));
      end
      make_pool(pool);
      idle(100);
      for (int c = 0; c < 8; c++) check_read(top_address(AGG_LEVEL + 12'(c)));

      for (int t = 0; t < 2400; t++) begin
        g = empty_group();
        focus = (t / 300) % 8;
        members = 8;
        if (t % 300 >= 150) members = 1 + random.below(8);
        // bursts of eight requests on one class, sometimes two classes at once
        if (random.chance(40)) begin
          for (int p = 0; p < PIPES; p++)
            if (p < members || random.chance(20))
              g[p] = key_descriptor(pool[p][random.below(32)], random.chance(80) ? focus : random.below(8), 16'h0800);
        end
        send(g);
      end
      drain();
      for (int c = 0; c < 8; c++) check_read(top_address(AGG_LEVEL + 12'(c)));

      // a new setting while the level is partly used
      write(top_address(AGG_BUCKET + 2), bucket_value(2, 7));
      write(top_address(AGG_BUCKET + 5), bucket_value(0, 2));
      idle(100);
      for (int t = 0; t < 600; t++) begin
        g = empty_group();
        if (random.chance(50))
          for (int p = 0; p < PIPES; p++) g[p] = key_descriptor(pool[p][random.below(32)], (t % 2) ? 2 : 5, 16'h0800);
        send(g);
      end
      drain();
      for (int c = 0; c < 8; c++) check_read(top_address(AGG_LEVEL + 12'(c)));
      end_run();
    endtask

    // REGISTERS
    task test_registers();
      key_t pool [PIPES][32];
      bit [31:0] value;
      bit [11:0] offsets [$];
      bit [11:0] unlisted [$];
      bit [127:0] out;
      bit [3:0] captured;

      start(6'h19, 25);

      // reset values
      offsets = '{OFFENDER_THRESHOLD, DECAY_CONTROL, REFILL_SHIFT, TIME, VERDICT_CONTROL, SOURCE_COLLISIONS,
                  DESTINATION_COLLISIONS};
      for (int i = 0; i < 8; i++) begin
        offsets.push_back(CLASSIFIER_MATCH + 12'(i));
        offsets.push_back(CLASSIFIER_GROUP + 12'(i));
        offsets.push_back(CLASS_BUCKET + 12'(i));
        offsets.push_back(CLASS_LEVEL + 12'(i));
        offsets.push_back(VERDICT_COUNT + 12'(i));
      end
      // every offset of two partitions, a sample of the others
      for (int p = 0; p < PIPES; p++)
        foreach (offsets[i])
          if (p == 0 || p == 6 || random.chance(25)) check_read(partition_address(p, offsets[i]));
      check_read(top_address(ID));
      check_read(top_address(SCRATCH));
      check_read(top_address(AGG_REFILL_SHIFT));
      for (int c = 0; c < 8; c++) begin
        check_read(top_address(AGG_BUCKET + 12'(c)));
        check_read(top_address(AGG_LEVEL + 12'(c)));
      end

      // read and write with every bit set and cleared
      for (int p = 0; p < PIPES; p++) begin
        foreach (offsets[i])
          if ((offsets[i] < TIME || offsets[i] == VERDICT_CONTROL
               || (offsets[i] >= CLASSIFIER_MATCH && offsets[i] < CLASS_LEVEL))
              && (p == 0 || p == 6 || random.chance(20))) begin
            write(partition_address(p, offsets[i]), 32'hFFFF_FFFF);
            check_read(partition_address(p, offsets[i]));
            value = random.next();
            write(partition_address(p, offsets[i]), value);
            check_read(partition_address(p, offsets[i]));
          end
      end
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        write(top_address(SCRATCH), 32'd1 << bit_index);
        check_read(top_address(SCRATCH));
      end
      write(top_address(AGG_REFILL_SHIFT), 32'hFFFF_FFE5);
      check_read(top_address(AGG_REFILL_SHIFT));
      for (int c = 0; c < 8; c++) begin
        write(top_address(AGG_BUCKET + 12'(c)), random.next());
        check_read(top_address(AGG_BUCKET + 12'(c)));
      end

      // errors: unlisted offsets, wrong direction, empty targets, broadcast reads
      unlisted = '{12'h006, 12'h00F, 12'h030, 12'h03F, 12'h04A, 12'h050, 12'h0FF, 12'h140, 12'h1FF, 12'h240, 12'h300, 12'hFFF};
      foreach (unlisted[i]) begin
        write(partition_address(random.below(8), unlisted[i]), 32'hFFFF_FFFF);
        check_read(partition_address(random.below(8), unlisted[i]));
      end
      for (int p = 0; p < PIPES; p++) begin
        write(partition_address(p, TIME), 32'h0000_0055);
        write(partition_address(p, CLASS_LEVEL + 12'(p)), 32'h0000_0055);
        write(partition_address(p, VERDICT_COUNT + 12'(p)), 32'h1);
        write(partition_address(p, SOURCE_COLLISIONS), 32'h1);
        write(partition_address(p, DESTINATION_COLLISIONS), 32'h1);
        check_read(partition_address(p, STATS_CLEAR));
        check_read(partition_address(p, SOURCE_PROFILE + 12'(p)));
        check_read(partition_address(p, DESTINATION_PROFILE + 12'(8 * p)));
      end
      write(top_address(ID), 32'h0);
      write(top_address(AGG_LEVEL + 3), 32'h7);
      check_read(top_address(12'h003));
      check_read(top_address(12'h020));
      write(top_address(12'h0FF), 32'h1);
      for (int target = 9; target < 15; target++) begin
        write({4'(target), OFFENDER_THRESHOLD}, 32'h7);
        check_read({4'(target), OFFENDER_THRESHOLD});
      end
      check_read({BROADCAST, OFFENDER_THRESHOLD});
      broadcast(TIME, 32'h1);
      broadcast(12'h0FF, 32'h1);
      check_read(top_address(ID));

      // broadcast reaches every partition
      broadcast(OFFENDER_THRESHOLD, 32'h0001_2345);
      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, OFFENDER_THRESHOLD));
      broadcast(CLASSIFIER_MATCH + 5, 32'h8421_8421);
      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, CLASSIFIER_MATCH + 5));
      broadcast(VERDICT_CONTROL, 32'hFFFF_FFFF);
      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, VERDICT_CONTROL));
      check_read({BROADCAST, VERDICT_CONTROL});

      // the traffic below runs with monitor mode on the odd pipes
      for (int p = 0; p < PIPES; p += 2) write(partition_address(p, VERDICT_CONTROL), 32'hFFFF_FFFE);

      // statistics from traffic
      broadcast(OFFENDER_THRESHOLD, 32'd4);
      broadcast(DECAY_CONTROL, 32'h0000_0105);
      broadcast(REFILL_SHIFT, 32'd1);
      for (int i = 0; i < 8; i++) begin
        broadcast(CLASSIFIER_MATCH + 12'(i), 32'h0);
        broadcast(CLASSIFIER_GROUP + 12'(i), 32'h0);
      end
      standard_classifier();
      for (int c = 0; c < 8; c++) begin
        broadcast(CLASS_BUCKET + 12'(c), bucket_value(1, 6));
        write(top_address(AGG_BUCKET + 12'(c)), bucket_value(3, 9));
      end
      write(top_address(AGG_REFILL_SHIFT), 32'd0);
      write_profiles(SOURCE, 6, 30, 3);
      write_profiles(DESTINATION, 4, 20, 2);
      idle(200);
      for (int p = 0; p < PIPES; p++) begin
        bit [11:0] vrf;
        vrf = random.next();
        for (int k = 0; k < 32; k++) pool[p][k] = new_key(vrf, k % 12, k % 9);
      end
      random_traffic(pool, 1200, 70);
      drain();
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k < 8; k++) check_read(partition_address(p, VERDICT_COUNT + 12'(k)));
        check_read(partition_address(p, SOURCE_COLLISIONS));
        check_read(partition_address(p, DESTINATION_COLLISIONS));
        if (p % 3 == 0)
          for (int c = 0; c < 8; c++) check_read(partition_address(p, CLASS_LEVEL + 12'(c)));
        check_read(partition_address(p, TIME));
      end
      for (int c = 0; c < 8; c++) check_read(top_address(AGG_LEVEL + 12'(c)));

      // levels at the burst and then held with no refill read back exactly
      broadcast(CLASS_BUCKET + 2, bucket_value(40000, 16'hB6DB));
      write(top_address(AGG_BUCKET + 6), bucket_value(16'h9999, 16'hE38E));
      idle(20);
      for (int p = 0; p < PIPES; p += 5) check_read(partition_address(p, CLASS_LEVEL + 2));
      check_read(top_address(AGG_LEVEL + 6));
      broadcast(CLASS_BUCKET + 2, bucket_value(0, 16'h5A5A));
      write(top_address(AGG_BUCKET + 6), bucket_value(0, 16'h3C3C));
      idle(20);
      for (int p = 0; p < PIPES; p += 3) check_read(partition_address(p, CLASS_LEVEL + 2));
      check_read(top_address(AGG_LEVEL + 6));
      write(partition_address(3, STATS_CLEAR), 32'h0000_0002);
      for (int k = 0; k < 8; k++) check_read(partition_address(3, VERDICT_COUNT + 12'(k)));
      write(partition_address(3, STATS_CLEAR), 32'h0000_0001);
      for (int k = 0; k < 8; k++) check_read(partition_address(3, VERDICT_COUNT + 12'(k)));
      check_read(partition_address(3, SOURCE_COLLISIONS));
      check_read(partition_address(3, DESTINATION_COLLISIONS));
      check_read(partition_address(4, VERDICT_COUNT + 0));
      broadcast(STATS_CLEAR, 32'h1);
      for (int p = 0; p < PIPES; p++) check_read(partition_address(p, VERDICT_COUNT + 12'(p)));
      random_traffic(pool, 300, 60);
      drain();
      for (int p = 0; p < PIPES; p++)
        for (int k = 0; k < 8; k++) check_read(partition_address(p, VERDICT_COUNT + 12'(k)));

      single_refill();
      burst_raise();

      // TAP instructions
      reset_by_trst(60.0);
      scan_ir(4'b1111, captured);
      if (captured != 4'b0001) report_error($sformatf("instruction register captured %b", captured));
      value = random.next();
      scan_dr(33, {96'd0, value}, out);
      if (out[32:0] != {value, 1'b0}) report_error($sformatf("BYPASS gave %h for %h", out[32:0], value));
      scan_ir(4'b0110, captured);
      scan_dr(9, 128'h1A5, out);
      if (out[8:0] != 9'h14A) report_error($sformatf("unused instruction is not BYPASS: %h", out[8:0]));
      scan_ir(4'b0001, captured);
      check_idcode();
      scan_ir(4'b1001, captured);
      scan_dr(66, '1, out);
      if (out[65:0] != 66'd0) report_error($sformatf("MBIST_STATUS after reset %h", out[65:0]));
      reset_by_tms();
      check_idcode();
      end_run();
    endtask

    // Every class of every partition takes exactly one refill of 65535 into an empty level, which is
    // then held with no refill and read back. The settings change only between ticks.
    task single_refill();
      int low;
      int high;
      int block;
      broadcast(REFILL_SHIFT, 32'd10);
      for (int c = 0; c < 8; c++) broadcast(CLASS_BUCKET + 12'(c), bucket_value(0, 0));
      for (int step = 0; step < 2; step++) begin
        while (core_count % 1024 < 8 || core_count % 1024 > 20) idle(1);
        block = (core_count + 1) / 1024;
        for (int c = 0; c < 8; c++) begin
          write_window({BROADCAST, CLASS_BUCKET + 12'(c)}, (step == 0) ? bucket_value(65535, 65535) : bucket_value(0, 65535),
                       low, high);
          if ((low + 1) / 1024 != block || (high + 1) / 1024 != block)
            report_error($sformatf("bench: a refill tick falls inside the write window %0d..%0d", low, high));
        end
        wait_count((block + 1) * 1024);
      end
      for (int p = 0; p < PIPES; p++)
        for (int c = 0; c < 8; c++) check_read(partition_address(p, CLASS_LEVEL + 12'(c)));
    endtask

    // Each class is written to RATE 0 and a BURST above its full level of 4, with a refill tick at
    // every edge. Neither the old nor the new setting moves the level, so it must still read 4.
    task burst_raise();
      bit [31:0] level;
      int pipe;
      int burst [8];
      broadcast(REFILL_SHIFT, 32'd0);
      for (int round = 0; round < 2; round++) begin
        for (int c = 0; c < 8; c++) burst[c] = 5 + (7 * c + 11 * round) % 20;
        for (int c = 0; c < 8; c++) broadcast(CLASS_BUCKET + 12'(c), bucket_value(3, 4));
        for (int c = 0; c < 8; c++) begin
          pipe = (c + 4 * round) % PIPES;
          level = 0;
          for (int k = 0; k < 4 && level != 4; k++) read(partition_address(pipe, CLASS_LEVEL + 12'(c)), level);
          if (level != 4) report_error($sformatf("class %0d of pipe %0d never reached its BURST of 4", c, pipe));
        end
        for (int c = 0; c < 8; c++) broadcast(CLASS_BUCKET + 12'(c), bucket_value(0, burst[c]));
        for (int c = 0; c < 8; c++) begin
          pipe = (c + 4 * round) % PIPES;
          read(partition_address(pipe, CLASS_LEVEL + 12'(c)), level);
          if (level != 4)
            report_error($sformatf("class %0d of pipe %0d reads %0d after RATE 0 BURST %0d, expected 4", c, pipe, level,
                                   burst[c]));
        end
      end
    endtask

    // RANDOM TRAFFIC
    // mostly small values, sometimes large ones for the upper bits
    function bit [31:0] random_profile();
      if (random.chance(20)) return profile_value(random.below(4096), random.below(65536));
      return profile_value(random.below(40), random.below(400));
    endfunction

    function bit [31:0] random_bucket(int rate_limit, int burst_limit);
      if (random.chance(15)) return bucket_value(random.below(65536), random.below(65536));
      return bucket_value(random.below(rate_limit), random.below(burst_limit));
    endfunction

    task random_configuration();
      for (int i = 0; i < 8; i++)
        if (random.chance(60)) begin
          broadcast(CLASSIFIER_MATCH + 12'(i), classifier_value(icmp_list[random.below(8)] >> 8, random.chance(70) ? 8'hFF : random.below(256),
                                                                 random.below(4), random.below(256)));
          broadcast(CLASSIFIER_GROUP + 12'(i), {23'd0, random.chance(85), 5'd0, 3'(random.below(8))});
        end
      for (int p = 0; p < PIPES; p++) begin
        write(partition_address(p, OFFENDER_THRESHOLD), 1 + random.below(random.chance(50) ? 8 : 40));
        for (int c = 0; c < 8; c++)
          if (random.chance(80)) write(partition_address(p, CLASS_BUCKET + 12'(c)), random_bucket(5, 40));
      end
      for (int c = 0; c < 8; c++)
        write(top_address(AGG_BUCKET + 12'(c)), random_bucket(9, 60));
      for (int x = 0; x < PROFILES; x++) begin
        if (random.chance(85)) broadcast(SOURCE_PROFILE + 12'(x), random_profile());
        if (random.chance(85)) broadcast(DESTINATION_PROFILE + 12'(x), random_profile());
      end
    endtask

    task test_random();
      key_t pool [PIPES][32];
      group_t g;
      int density;
      int burst;
      int choice;

      noise_on_idle = 1;
      start(6'(random.next()), 20);
      broadcast(REFILL_SHIFT, random.below(4));
      broadcast(DECAY_CONTROL, {23'd0, random.chance(80), 3'd0, 5'(2 + random.below(7))});
      write(top_address(AGG_REFILL_SHIFT), random.below(4));
      random_configuration();
      for (int p = 0; p < PIPES; p++) begin
        bit [11:0] vrf;
        vrf = random.next();
        for (int k = 0; k < 32; k++) pool[p][k] = new_key(vrf, random.chance(30) ? random.below(8) : -1, random.chance(30) ? random.below(8) : -1);
      end
      idle(200);

      for (int phase = 0; phase < 10; phase++) begin
        density = 20 + random.below(81);
        burst = 300 + random.below(400);
        for (int t = 0; t < burst; t++) begin
          g = empty_group();
          for (int p = 0; p < PIPES; p++)
            if (random.chance(density)) begin
              g[p] = key_descriptor(pool[p][random.below(32)], random.below(8), any_icmp());
              if (random.chance(3)) g[p].icmp = random.next();
            end
          send(g);
          if (random.chance(1)) idle(random.below(20));
        end
        drain();

        // register traffic in the idle window
        for (int k = 0; k < 6; k++) begin
          choice = random.below(10);
          case (choice)
            0: write(partition_address(random.below(8), OFFENDER_THRESHOLD), random.below(random.chance(50) ? 8 : 40));
            1: broadcast(SOURCE_PROFILE + 12'(random.below(64)), random_profile());
            2: write(partition_address(random.below(8), DESTINATION_PROFILE + 12'(random.below(64))), random_profile());
            3: write(partition_address(random.below(8), CLASS_BUCKET + 12'(random.below(8))), random_bucket(5, 40));
            4: write(top_address(AGG_BUCKET + 12'(random.below(8))), random_bucket(9, 60));
            5: check_read(partition_address(random.below(8), VERDICT_COUNT + 12'(random.below(8))));
            6: check_read(partition_address(random.below(8), random.chance(50) ? SOURCE_COLLISIONS : DESTINATION_COLLISIONS));
            7: check_read(partition_address(random.below(8), CLASS_LEVEL + 12'(random.below(8))));
            8: check_read(top_address(AGG_LEVEL + 12'(random.below(8))));
            default: begin
              broadcast(CLASSIFIER_MATCH + 12'(random.below(8)), classifier_value(icmp_list[random.below(8)] >> 8, 8'hFF, 0, 0));
              write(partition_address(random.below(8), STATS_CLEAR), 32'h1);
            end
          endcase
        end
        idle(30 + random.below(60));
      end
      for (int p = 0; p < PIPES; p++) begin
        for (int k = 0; k < 8; k++) check_read(partition_address(p, VERDICT_COUNT + 12'(k)));
        check_read(partition_address(p, SOURCE_COLLISIONS));
        check_read(partition_address(p, DESTINATION_COLLISIONS));
      end
      end_run();
    endtask

    // DISPATCH
    task run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
      model = new();
      note($sformatf("test %s seed %0d", test_name, seed));
      case (test_name)
        "workload": test_workload();
        "sketch": test_sketch();
        "buckets": test_buckets();
        "steal": test_steal();
        "reset": test_reset();
        "mbist": test_mbist();
        "mbist_fault": test_mbist_fault();
        "mbist_abort": test_mbist_abort();
        "aggregate": test_aggregate();
        "registers": test_registers();
        "random": test_random();
        default: begin
          report_error($sformatf("unknown test %s", test_name));
          end_run();
        end
      endcase
    endtask

  endclass

endpackage
