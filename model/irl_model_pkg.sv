package irl_model_pkg;

  import irl_hash_pkg::*;

  // SIZES
  localparam int PIPES = 8;
  localparam int WORDS = 128;
  localparam int LANES = 4;
  localparam int BUCKET_ROWS = 128;
  localparam int PROFILES = 64;
  localparam int CLASSES = 8;
  localparam int LATENCY = 13;
  localparam int SOURCE = 0;
  localparam int DESTINATION = 1;

  // REASONS
  localparam bit [2:0] REASON_ALLOW = 3'd0;
  localparam bit [2:0] REASON_OFFENDER = 3'd1;
  localparam bit [2:0] REASON_SOURCE = 3'd2;
  localparam bit [2:0] REASON_DESTINATION = 3'd3;
  localparam bit [2:0] REASON_CLASS = 3'd4;
  localparam bit [2:0] REASON_AGGREGATE = 3'd5;
  localparam bit [2:0] REASON_PORT_BUSY = 3'd6;
  localparam bit [2:0] REASON_UNAVAILABLE = 3'd7;

  // EDGES AFTER THE TAKING EDGE
  localparam int READ_EDGE = 3;
  localparam int AGE_EDGE = 4;
  localparam int WRITE_EDGE = 6;
  localparam int CLASS_EDGE = 9;
  localparam int AGGREGATE_EDGE = 11;
  localparam int PROFILE_READ_EDGE [2] = '{3, 4};

  // PROFILE PORT
  localparam int STEAL_WAIT = 256;

  // MBIST WINDOWS
  // A run cannot be shorter than the ten March C- operations on each of the
  // 64 profile words, and the specification bounds it at 1,700 cycles.
  localparam int MBIST_MIN_RUN = 640;
  localparam int MBIST_MAX_RUN = 1700;
  localparam int MBIST_DRAIN = 16;
  localparam int OPEN = 32'h7FFF_FFFF;

  // REGISTER OFFSETS
  localparam bit [11:0] OFFENDER_THRESHOLD = 12'h000;
  localparam bit [11:0] DECAY_CONTROL = 12'h001;
  localparam bit [11:0] REFILL_SHIFT = 12'h002;
  localparam bit [11:0] STATS_CLEAR = 12'h003;
  localparam bit [11:0] TIME = 12'h004;
  localparam bit [11:0] VERDICT_CONTROL = 12'h005;
  localparam bit [11:0] CLASSIFIER_MATCH = 12'h010;
  localparam bit [11:0] CLASSIFIER_GROUP = 12'h018;
  localparam bit [11:0] CLASS_BUCKET = 12'h020;
  localparam bit [11:0] CLASS_LEVEL = 12'h028;
  localparam bit [11:0] VERDICT_COUNT = 12'h040;
  localparam bit [11:0] SOURCE_COLLISIONS = 12'h048;
  localparam bit [11:0] DESTINATION_COLLISIONS = 12'h049;
  localparam bit [11:0] SOURCE_PROFILE = 12'h100;
  localparam bit [11:0] DESTINATION_PROFILE = 12'h200;
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] SCRATCH = 12'h001;
  localparam bit [11:0] AGG_REFILL_SHIFT = 12'h002;
  localparam bit [11:0] AGG_BUCKET = 12'h010;
  localparam bit [11:0] AGG_LEVEL = 12'h018;
  localparam bit [31:0] ID_VALUE = 32'h1C1D_0003;
  localparam bit [3:0] BROADCAST = 4'd8;
  localparam bit [3:0] TOP = 4'd15;

  // RING STATUS
  localparam int STATUS_OK = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_BUSY = 2;

  typedef struct packed {
    bit valid;
    bit [63:0] src;
    bit [63:0] dst;
    bit [11:0] vrf;
    bit [2:0] class_id;
    bit [15:0] icmp;
  } descriptor_t;

  typedef struct packed {
    bit valid;
    bit allow;
    bit [2:0] reason;
  } verdict_t;

  typedef struct {
    int low;
    int high;
    int index;
    bit [31:0] value;
  } config_event_t;

  typedef struct {
    int entry_low;
    int entry_high;
    bit required;
  } profile_write_t;

  // TICK SCHEDULE
  // A tick falls at edge n when n mod 2^s = 2^s - 1. Each segment holds one
  // shift from its first edge on.
  class irl_ticks;
    int first [$];
    int shift [$];
    bit enable [$];

    function new();
      restart(0, 1);
    endfunction

    function void restart(int shift_value, bit enable_value);
      first.delete();
      shift.delete();
      enable.delete();
      first.push_back(0);
      shift.push_back(shift_value);
      enable.push_back(enable_value);
    endfunction

    function void change(int edge_value, int shift_value, bit enable_value);
      while (first.size() > 1 && first[first.size() - 1] >= edge_value) begin
        void'(first.pop_back());
        void'(shift.pop_back());
        void'(enable.pop_back());
      end
      if (first[first.size() - 1] >= edge_value) begin
        shift[first.size() - 1] = shift_value;
        enable[first.size() - 1] = enable_value;
        return;
      end
      first.push_back(edge_value);
      shift.push_back(shift_value);
      enable.push_back(enable_value);
    endfunction

    function bit tick(int edge_value);
      int i;
      longint mask;
      i = first.size() - 1;
      while (i > 0 && first[i] > edge_value) i--;
      if (!enable[i]) return 0;
      mask = (64'sd1 <<< shift[i]) - 1;
      return ((longint'(edge_value) + 1) & mask) == 0;
    endfunction

    // ticks at the edges low to high, both included
    function longint count(int low, int high);
      longint total;
      longint segment_low;
      longint segment_high;
      total = 0;
      if (high < low) return 0;
      for (int i = 0; i < first.size(); i++) begin
        segment_low = (first[i] > low) ? first[i] : low;
        segment_high = (i + 1 < first.size() && first[i + 1] - 1 < high) ? first[i + 1] - 1 : high;
        if (enable[i] && segment_low <= segment_high)
          total += ((segment_high + 1) >>> shift[i]) - (segment_low >>> shift[i]);
      end
      return total;
    endfunction
  endclass

  // LEVEL INTERVALS
  // Class and aggregate levels are kept as intervals. A configuration write
  // lands at an edge the bench cannot see, so a window of edges may follow
  // either setting. Verdicts narrow the interval again.
  function automatic int level_next(int level, int debit, bit tick, bit [31:0] bucket);
    int next;
    next = level - debit + (tick ? int'(bucket[15:0]) : 0);
    if (next > int'(bucket[31:16])) next = int'(bucket[31:16]);
    return next;
  endfunction

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int maximum(int a, int b);
    return (a > b) ? a : b;
  endfunction

  class irl_levels;
    int next_edge;
    int low [CLASSES];
    int high [CLASSES];
    bit [31:0] bucket [CLASSES];
    config_event_t events [$];
    int seen_low [CLASSES];
    int seen_high [CLASSES];
    bit watching;

    function new();
      clear();
    endfunction

    function void clear();
      next_edge = 0;
      watching = 0;
      events.delete();
      for (int c = 0; c < CLASSES; c++) begin
        low[c] = 0;
        high[c] = 0;
        bucket[c] = '0;
        seen_low[c] = 0;
        seen_high[c] = 0;
      end
    endfunction

    function void write(int class_id, bit [31:0] value, int edge_low, int edge_high);
      config_event_t item;
      item.low = edge_low;
      item.high = edge_high;
      item.index = class_id;
      item.value = value;
      events.push_back(item);
    endfunction

    function bit [31:0] setting(int class_id);
      bit [31:0] value;
      value = bucket[class_id];
      foreach (events[i])
        if (events[i].index == class_id) value = events[i].value;
      return value;
    endfunction

    // one edge, with debit[c] taken from class c at this edge
    function void step(bit tick, int debit [CLASSES]);
      int edge_value;
      bit [31:0] other;
      bit pending;
      int a;
      int b;
      edge_value = next_edge;
      while (events.size() > 0 && events[0].high < edge_value) begin
        bucket[events[0].index] = events[0].value;
        events.pop_front();
      end
      for (int c = 0; c < CLASSES; c++) begin
        pending = 0;
        other = bucket[c];
        foreach (events[i])
          if (!pending && events[i].index == c && events[i].low <= edge_value) begin
            pending = 1;
            other = events[i].value;
          end
        a = level_next(low[c], debit[c], tick, bucket[c]);
        b = level_next(low[c], debit[c], tick, other);
        low[c] = minimum(a, b);
        a = level_next(high[c], debit[c], tick, bucket[c]);
        b = level_next(high[c], debit[c], tick, other);
        high[c] = maximum(a, b);
        if (watching) begin
          seen_low[c] = minimum(seen_low[c], low[c]);
          seen_high[c] = maximum(seen_high[c], high[c]);
        end
      end
      next_edge++;
    endfunction

    function void start_watch();
      watching = 1;
      for (int c = 0; c < CLASSES; c++) begin
        seen_low[c] = low[c];
        seen_high[c] = high[c];
      end
    endfunction
  endclass

  // PARTITION MODEL
  class irl_pipe_model;
    int index;

    // REGISTERS
    bit [31:0] threshold;
    bit [31:0] decay_control;
    bit [31:0] refill_shift;
    bit [31:0] classifier_match [8];
    bit [31:0] classifier_group [8];
    bit profile_valid [2][PROFILES];
    bit [27:0] profile [2][PROFILES];

    // SKETCH
    bit [15:0] counter [SKETCH_ROWS][WORDS][LANES];
    int last_write [SKETCH_ROWS][WORDS];   // edge of the last write
    int last_age [SKETCH_ROWS][WORDS];     // age edge of the last writer

    // DEFECTIVE SKETCH WORD
    // A memory bit that reads a fixed value. It is a defect, so resets and MBIST keep it.
    int fault_row;                       // -1 for none
    int fault_word;
    int fault_bit;                       // 0 to 63 over the four lanes
    bit fault_value;

    // BUCKET TABLES
    bit row_valid [2][BUCKET_ROWS];
    bit [15:0] row_credit [2][BUCKET_ROWS];
    bit [31:0] row_time [2][BUCKET_ROWS];
    bit [15:0] row_tag [2][BUCKET_ROWS];

    // TIME BASE AND CLASS BUCKETS
    irl_ticks refill;
    irl_ticks decay;
    int time_slack;
    irl_levels levels;

    // STATISTICS
    bit [31:0] verdict_count [8];
    bit [31:0] collisions [2];

    // MONITOR MODE
    bit monitor;
    bit monitor_before;                  // mode up to the request's slot
    int switch_low;
    int switch_high;
    int first_new;                       // verdict edges seen in the window
    int last_old;

    // MBIST
    bit mbist_active;
    bit mbist_started;
    int mbist_start_low;
    int mbist_start_high;
    int mbist_end_low;
    int mbist_end_high;

    // PROFILE PORT
    profile_write_t pending [2][$];
    int previous_count;
    int last_steal;

    // QUIET WINDOWS
    int quiet_low [$];
    int quiet_high [$];
    int last_normal_count;

    string errors [$];

    function new(int pipe_index);
      index = pipe_index;
      fault_row = -1;
      fault_word = 0;
      fault_bit = 0;
      fault_value = 0;
      refill = new();
      decay = new();
      levels = new();
      reset();
    endfunction

    function void reset();
      threshold = 32'h0000_FFFF;
      decay_control = '0;
      refill_shift = '0;
      for (int i = 0; i < 8; i++) begin
        classifier_match[i] = '0;
        classifier_group[i] = '0;
        verdict_count[i] = '0;
      end
      collisions[0] = '0;
      collisions[1] = '0;
      monitor = 0;
      monitor_before = 0;
      switch_low = -1;
      switch_high = -1;
      first_new = -1;
      last_old = -1;
      refill.restart(0, 1);
      decay.restart(0, 0);
      time_slack = 0;
      levels.clear();
      mbist_active = 0;
      mbist_started = 0;
      previous_count = -100;
      last_normal_count = -100;
      last_steal = -1;
      quiet_low.delete();
      quiet_high.delete();
      wipe();
    endfunction

    // memories after reset or MBIST
    function void wipe();
      for (int r = 0; r < SKETCH_ROWS; r++)
        for (int w = 0; w < WORDS; w++) begin
          last_write[r][w] = -1;
          last_age[r][w] = -1;
          for (int l = 0; l < LANES; l++) counter[r][w][l] = '0;
        end
      for (int t = 0; t < 2; t++) begin
        for (int x = 0; x < PROFILES; x++) begin
          profile_valid[t][x] = 0;
          profile[t][x] = '0;
        end
        for (int row = 0; row < BUCKET_ROWS; row++) begin
          row_valid[t][row] = 0;
          row_credit[t][row] = '0;
          row_time[t][row] = '0;
          row_tag[t][row] = '0;
        end
        pending[t].delete();
      end
    endfunction

    function void fail(string text);
      errors.push_back($sformatf("pipe %0d: %s", index, text));
    endfunction

    // TIME
    function longint time_of(int count);
      return refill.count(0, count - 1);
    endfunction

    // MBIST GATE
    function void mbist_settle(int edge_value);
      if (!mbist_active) return;
      if (!mbist_started && edge_value > mbist_start_high) mbist_started = 1;
      if (mbist_started && edge_value > mbist_end_high) begin
        wipe();
        mbist_active = 0;
      end
    endfunction

    function bit mbist_gate(int count, verdict_t seen);
      bit shows_unavailable;
      if (!mbist_active) return 0;
      shows_unavailable = seen.valid && seen.reason == REASON_UNAVAILABLE;
      if (!mbist_started) begin
        if (count < mbist_start_low) return 0;
        if (count <= mbist_start_high && !shows_unavailable) return 0;
        mbist_started = 1;
      end
      if (count < mbist_end_low) return 1;
      if (count <= mbist_end_high && shows_unavailable) return 1;
      wipe();
      mbist_active = 0;
      return 0;
    endfunction

    // CLASSIFIER
    function bit [2:0] icmp_group(bit [15:0] icmp);
      bit [7:0] type_value;
      bit [7:0] code_value;
      bit [31:0] match;
      type_value = icmp[15:8];
      code_value = icmp[7:0];
      for (int i = 0; i < 8; i++) begin
        match = classifier_match[i];
        if (classifier_group[i][8]
            && ((type_value & match[15:8]) == (match[7:0] & match[15:8]))
            && ((code_value & match[31:24]) == (match[23:16] & match[31:24])))
          return classifier_group[i][2:0];
      end
      return 3'd0;
    endfunction

    // OFFENDER FILTER
    function int sketch_update(bit [75:0] key, int count);
      int estimate;
      int word;
      int lane;
      int age;
      longint ticks;
      bit [8:0] index_value;
      estimate = 65536;
      for (int r = 0; r < SKETCH_ROWS; r++) begin
        index_value = sketch_index(key, r);
        word = index_value[8:2];
        lane = index_value[1:0];
        // A word written at or after its read edge comes from the bypass and not from the memory, so
        // it does not show the defect.
        if (r == fault_row && word == fault_word && last_write[r][word] < count + READ_EDGE)
          counter[r][word][fault_bit / 16][fault_bit % 16] = fault_value;
        if (last_write[r][word] < 0) age = 3;
        else begin
          ticks = decay.count(last_age[r][word] + 1, count + AGE_EDGE);
          age = (ticks > 3) ? 3 : int'(ticks);
        end
        for (int l = 0; l < LANES; l++)
          counter[r][word][l] = (age == 3) ? 16'd0 : counter[r][word][l] >> age;
        if (counter[r][word][lane] != 16'hFFFF) counter[r][word][lane]++;
        last_write[r][word] = count + WRITE_EDGE;
        last_age[r][word] = count + AGE_EDGE;
        if (int'(counter[r][word][lane]) < estimate) estimate = int'(counter[r][word][lane]);
      end
      return estimate;
    endfunction

    // BUCKET ACCESS
    // Returns the check result. The row is written only with a valid profile.
    function bit bucket_access(int table_id, bit [6:0] row, bit [15:0] tag, int profile_index,
                               longint now, bit debit_allowed);
      longint credit;
      bit [31:0] elapsed;
      bit [11:0] cost;
      bit [15:0] burst;
      bit pass;
      if (!profile_valid[table_id][profile_index]) return 0;
      cost = profile[table_id][profile_index][11:0];
      burst = profile[table_id][profile_index][27:12];
      if (!row_valid[table_id][row]) credit = burst;
      else begin
        elapsed = now[31:0] - row_time[table_id][row];
        credit = longint'(row_credit[table_id][row]) + longint'(elapsed);
        if (credit > burst) credit = burst;
      end
      pass = credit >= cost;
      if (pass && debit_allowed) credit -= cost;
      if (row_valid[table_id][row] && row_tag[table_id][row] != tag) collisions[table_id]++;
      row_valid[table_id][row] = 1;
      row_credit[table_id][row] = credit[15:0];
      row_time[table_id][row] = now[31:0];
      row_tag[table_id][row] = tag;
      return pass;
    endfunction

    // CLASS BUCKETS
    function void levels_to(int edge_value);
      int none [CLASSES];
      for (int c = 0; c < CLASSES; c++) none[c] = 0;
      while (levels.next_edge < edge_value) levels.step(refill.tick(levels.next_edge), none);
    endfunction

    // PROFILE PORT STEAL
    // The write enters its buffer at an edge inside [entry_low, entry_high]
    // and takes the port after 256 busy edges, so a reason 6 is accepted for
    // the read edges entry_low + 255 to entry_high + 258.
    function bit steal_check(int table_id, int count, verdict_t seen, bit other_stolen);
      int read_edge;
      int previous_read;
      int steal_low;
      int steal_high;
      read_edge = count + PROFILE_READ_EDGE[table_id];
      previous_read = previous_count + PROFILE_READ_EDGE[table_id];
      while (pending[table_id].size() > 0) begin
        if (read_edge - previous_read > 1 && read_edge - 1 > pending[table_id][0].entry_low) begin
          if (previous_read + 1 > pending[table_id][0].entry_high) begin
            void'(pending[table_id].pop_front());
            if (pending[table_id].size() > 0 && pending[table_id][0].entry_low < read_edge - 1)
              pending[table_id][0].entry_low = read_edge - 1;
            continue;
          end
          pending[table_id][0].required = 0;
        end
        break;
      end
      if (pending[table_id].size() == 0) return 0;
      steal_low = pending[table_id][0].entry_low + STEAL_WAIT - 1;
      steal_high = (pending[table_id][0].entry_high >= OPEN - STEAL_WAIT - 8)
                   ? OPEN : pending[table_id][0].entry_high + STEAL_WAIT + 2;
      if (!other_stolen && seen.valid && seen.reason == REASON_PORT_BUSY
          && read_edge >= steal_low && read_edge <= steal_high) begin
        void'(pending[table_id].pop_front());
        last_steal = count;
        if (pending[table_id].size() > 0 && pending[table_id][0].entry_low < read_edge)
          pending[table_id][0].entry_low = read_edge;
        return 1;
      end
      if (read_edge > steal_high) begin
        if (pending[table_id][0].required)
          fail($sformatf("profile write to table %0d did not take the port by read edge %0d", table_id, steal_high));
        void'(pending[table_id].pop_front());
      end
      return 0;
    endfunction

    function void profile_write_begin(int table_id, int entry_low, bit required);
      profile_write_t item;
      item.entry_low = entry_low;
      item.entry_high = OPEN;
      item.required = required;
      pending[table_id].push_back(item);
    endfunction

    function void profile_write_end(int table_id, int entry_high, bit carried_out);
      for (int i = 0; i < pending[table_id].size(); i++)
        if (pending[table_id][i].entry_high == OPEN) begin
          if (carried_out) pending[table_id][i].entry_high = entry_high;
          else pending[table_id][i].required = 0;
          return;
        end
    endfunction

    // LOCAL CHECKS
    // Returns the local reason and raises request for the aggregate.
    function bit [2:0] process(descriptor_t d, int count, verdict_t seen, output bit request);
      bit [75:0] source_key_value;
      bit [75:0] destination_key_value;
      int estimate;
      bit offender;
      bit stolen [2];
      bit source_pass;
      bit destination_pass;
      bit class_pass;
      bit [2:0] reason;
      int profile_index;
      longint now;
      int debit [CLASSES];
      int class_id;

      request = 0;
      mbist_settle(count);
      if (mbist_gate(count, seen)) begin
        previous_count = count;
        return REASON_UNAVAILABLE;
      end
      foreach (quiet_low[i])
        if (count >= quiet_low[i] && count <= quiet_high[i])
          fail($sformatf("descriptor at count %0d inside a configuration window %0d..%0d",
                         count, quiet_low[i], quiet_high[i]));
      last_normal_count = count;

      source_key_value = {d.vrf, d.src};
      destination_key_value = {d.vrf, d.dst};
      class_id = d.class_id;
      profile_index = {d.class_id, icmp_group(d.icmp)};
      now = time_of(count);

      estimate = sketch_update(source_key_value, count);
      offender = estimate > int'(threshold[15:0]);

      stolen[SOURCE] = steal_check(SOURCE, count, seen, 0);
      stolen[DESTINATION] = steal_check(DESTINATION, count, seen, stolen[SOURCE]);
      previous_count = count;

      if (stolen[SOURCE] || stolen[DESTINATION]) begin
        if (!stolen[SOURCE])
          void'(bucket_access(SOURCE, source_row(source_key_value), source_tag(source_key_value),
                              profile_index, now, 0));
        if (!stolen[DESTINATION])
          void'(bucket_access(DESTINATION, destination_row(destination_key_value),
                              destination_tag(destination_key_value), profile_index, now, 0));
        return REASON_PORT_BUSY;
      end

      source_pass = bucket_access(SOURCE, source_row(source_key_value), source_tag(source_key_value),
                                  profile_index, now, !offender);
      destination_pass = bucket_access(DESTINATION, destination_row(destination_key_value),
                                       destination_tag(destination_key_value), profile_index, now,
                                       !offender && source_pass);

      if (offender) reason = REASON_OFFENDER;
      else if (!source_pass) reason = REASON_SOURCE;
      else if (!destination_pass) reason = REASON_DESTINATION;
      else reason = REASON_ALLOW;

      // class bucket at count + 9
      if (levels.next_edge > count + CLASS_EDGE)
        fail($sformatf("class levels already stepped past edge %0d", count + CLASS_EDGE));
      levels_to(count + CLASS_EDGE);
      if (levels.low[class_id] >= 1) class_pass = 1;
      else if (levels.high[class_id] < 1) class_pass = 0;
      else begin
        class_pass = !(seen.valid && seen.reason == REASON_CLASS);
        if (reason == REASON_ALLOW) begin
          if (class_pass) levels.low[class_id] = 1;
          else levels.high[class_id] = 0;
        end
      end
      for (int c = 0; c < CLASSES; c++) debit[c] = 0;
      if (reason == REASON_ALLOW && class_pass) debit[class_id] = 1;
      levels.step(refill.tick(levels.next_edge), debit);
      if (reason == REASON_ALLOW && !class_pass) reason = REASON_CLASS;
      request = reason == REASON_ALLOW;
      return reason;
    endfunction

    function void count_verdict(bit [2:0] reason);
      verdict_count[reason]++;
    endfunction

    // MONITOR MODE
    // A VERDICT_CONTROL write acts at an edge between the request's slot and its response, which the
    // bench cannot see. Verdicts up to the slot keep the old mode and those after the response take
    // the new one. In between, the verdicts shown decide, and the pipe may change mode once.
    function void monitor_write_begin(bit value, int edge_low);
      monitor_before = monitor;
      monitor = value;
      switch_low = edge_low;
      switch_high = OPEN;
      first_new = -1;
      last_old = -1;
    endfunction

    function void monitor_write_end(bit value, int edge_low, int edge_high);
      if (switch_high != OPEN) monitor_write_begin(value, edge_low);
      switch_low = edge_low;
      switch_high = edge_high;
      if (first_new >= 0 && first_new <= edge_low)
        fail($sformatf("monitor %0d shown at verdict edge %0d, not after the request's slot at %0d",
                       monitor, first_new, edge_low));
      if (last_old > edge_high)
        fail($sformatf("monitor %0d still shown at verdict edge %0d, after the response at %0d",
                       monitor_before, last_old, edge_high));
    endfunction

    function bit verdict_allow(int verdict_edge, bit [2:0] reason, verdict_t seen);
      if (reason == REASON_ALLOW) return 1;
      if (verdict_edge > switch_high || monitor_before == monitor) return monitor;
      if (verdict_edge <= switch_low) return monitor_before;
      if (seen.valid && seen.allow == monitor) begin
        if (first_new < 0) first_new = verdict_edge;
        return monitor;
      end
      if (first_new >= 0)
        fail($sformatf("monitor back to %0d at verdict edge %0d after %0d from edge %0d", monitor_before,
                       verdict_edge, monitor, first_new));
      last_old = verdict_edge;
      return monitor_before;
    endfunction

    // REGISTER ACCESS
    function int write_register(bit [11:0] offset, bit [31:0] data, int edge_low, int edge_high);
      bit changed;
      changed = 1;
      if (offset == OFFENDER_THRESHOLD) begin
        changed = threshold != (data & 32'h0000_FFFF);
        threshold = data & 32'h0000_FFFF;
      end
      else if (offset == DECAY_CONTROL) begin
        changed = decay_control != (data & 32'h0000_011F);
        decay_control = data & 32'h0000_011F;
        decay.change(edge_high + 1, decay_control[4:0], decay_control[8]);
      end
      else if (offset == REFILL_SHIFT) begin
        refill_shift = data & 32'h0000_001F;
        refill.change(edge_high + 1, refill_shift[4:0], 1);
        time_slack += edge_high - edge_low + 2;
      end
      else if (offset == VERDICT_CONTROL) begin
        changed = 0;
        monitor_write_end(data[0], edge_low, edge_high);
      end
      else if (offset == STATS_CLEAR) begin
        changed = 0;
        if (data[0]) begin
          for (int k = 0; k < 8; k++) verdict_count[k] = '0;
          collisions[0] = '0;
          collisions[1] = '0;
        end
      end
      else if (offset >= CLASSIFIER_MATCH && offset < CLASSIFIER_MATCH + 8) begin
        changed = classifier_match[offset - CLASSIFIER_MATCH] != data;
        classifier_match[offset - CLASSIFIER_MATCH] = data;
      end
      else if (offset >= CLASSIFIER_GROUP && offset < CLASSIFIER_GROUP + 8) begin
        changed = classifier_group[offset - CLASSIFIER_GROUP] != (data & 32'h0000_0107);
        classifier_group[offset - CLASSIFIER_GROUP] = data & 32'h0000_0107;
      end
      else if (offset >= CLASS_BUCKET && offset < CLASS_BUCKET + 8) begin
        changed = 0;
        levels.write(offset - CLASS_BUCKET, data, edge_low, edge_high);
      end
      else if (offset >= SOURCE_PROFILE && offset < SOURCE_PROFILE + PROFILES) begin
        if (mbist_active) return STATUS_ERROR;
        changed = !(profile_valid[SOURCE][offset - SOURCE_PROFILE]
                    && profile[SOURCE][offset - SOURCE_PROFILE] == data[27:0]);
        profile_valid[SOURCE][offset - SOURCE_PROFILE] = 1;
        profile[SOURCE][offset - SOURCE_PROFILE] = data[27:0];
      end
      else if (offset >= DESTINATION_PROFILE && offset < DESTINATION_PROFILE + PROFILES) begin
        if (mbist_active) return STATUS_ERROR;
        changed = !(profile_valid[DESTINATION][offset - DESTINATION_PROFILE]
                    && profile[DESTINATION][offset - DESTINATION_PROFILE] == data[27:0]);
        profile_valid[DESTINATION][offset - DESTINATION_PROFILE] = 1;
        profile[DESTINATION][offset - DESTINATION_PROFILE] = data[27:0];
      end
      else return STATUS_ERROR;
      if (changed) begin
        quiet_low.push_back(edge_low - LATENCY);
        quiet_high.push_back(edge_high);
        if (last_normal_count >= edge_low - LATENCY)
          fail($sformatf("configuration write at %0d..%0d after a descriptor at count %0d",
                         edge_low, edge_high, last_normal_count));
        while (quiet_low.size() > 4) begin
          quiet_low.pop_front();
          quiet_high.pop_front();
        end
      end
      return STATUS_OK;
    endfunction

    function bit writable(bit [11:0] offset);
      return offset <= STATS_CLEAR || offset == VERDICT_CONTROL
          || (offset >= CLASSIFIER_MATCH && offset < CLASS_BUCKET + 8)
          || (offset >= SOURCE_PROFILE && offset < SOURCE_PROFILE + PROFILES)
          || (offset >= DESTINATION_PROFILE && offset < DESTINATION_PROFILE + PROFILES);
    endfunction

    // The read returns a value from some edge in the window, so a range is given.
    function int read_register(bit [11:0] offset, int edge_low, int edge_high,
                               output longint low_value, output longint high_value);
      low_value = 0;
      high_value = 0;
      if (offset == OFFENDER_THRESHOLD) low_value = threshold;
      else if (offset == DECAY_CONTROL) low_value = decay_control;
      else if (offset == REFILL_SHIFT) low_value = refill_shift;
      else if (offset == VERDICT_CONTROL) low_value = monitor;
      else if (offset == TIME) begin
        low_value = refill.count(0, edge_low - 1) - time_slack;
        high_value = refill.count(0, edge_high + 1) + time_slack;
        if (low_value < 0) low_value = 0;
        return STATUS_OK;
      end
      else if (offset >= CLASSIFIER_MATCH && offset < CLASSIFIER_MATCH + 8)
        low_value = classifier_match[offset - CLASSIFIER_MATCH];
      else if (offset >= CLASSIFIER_GROUP && offset < CLASSIFIER_GROUP + 8)
        low_value = classifier_group[offset - CLASSIFIER_GROUP];
      else if (offset >= CLASS_BUCKET && offset < CLASS_BUCKET + 8)
        low_value = levels.setting(offset - CLASS_BUCKET);
      else if (offset >= CLASS_LEVEL && offset < CLASS_LEVEL + 8) begin
        levels_to(edge_low);
        levels.start_watch();
        levels_to(edge_high + 1);
        levels.watching = 0;
        low_value = levels.seen_low[offset - CLASS_LEVEL];
        high_value = levels.seen_high[offset - CLASS_LEVEL];
        return STATUS_OK;
      end
      else if (offset >= VERDICT_COUNT && offset < VERDICT_COUNT + 8)
        low_value = verdict_count[offset - VERDICT_COUNT];
      else if (offset == SOURCE_COLLISIONS) low_value = collisions[SOURCE];
      else if (offset == DESTINATION_COLLISIONS) low_value = collisions[DESTINATION];
      else return STATUS_ERROR;
      high_value = low_value;
      return STATUS_OK;
    endfunction
  endclass

  // TOP MODEL
  class irl_model;
    irl_pipe_model pipes [PIPES];
    bit [31:0] scratch;
    bit [31:0] aggregate_shift;
    irl_ticks aggregate_ticks;
    irl_levels aggregate;
    int pointer;
    string errors [$];

    function new();
      build_masks();
      for (int p = 0; p < PIPES; p++) pipes[p] = new(p);
      aggregate_ticks = new();
      aggregate = new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PIPES; p++) pipes[p].reset();
      scratch = '0;
      aggregate_shift = '0;
      aggregate_ticks.restart(0, 1);
      aggregate.clear();
      pointer = 0;
    endfunction

    function void collect_errors();
      for (int p = 0; p < PIPES; p++)
        while (pipes[p].errors.size() > 0) errors.push_back(pipes[p].errors.pop_front());
    endfunction

    function void aggregate_to(int edge_value);
      int none [CLASSES];
      for (int c = 0; c < CLASSES; c++) none[c] = 0;
      while (aggregate.next_edge < edge_value)
        aggregate.step(aggregate_ticks.tick(aggregate.next_edge), none);
    endfunction

    // All descriptors taken at one edge, with the verdicts the DUT shows for
    // them, which decide only where the specification leaves the edge open.
    function void process(int count, descriptor_t d [PIPES], verdict_t seen [PIPES],
                          output verdict_t expected [PIPES]);
      bit [2:0] reason [PIPES];
      bit request [PIPES];
      int requests [CLASSES];
      int granted [CLASSES];
      int order;
      int level;
      int seen_grants;
      bit any_request;

      any_request = 0;
      for (int c = 0; c < CLASSES; c++) requests[c] = 0;
      for (int p = 0; p < PIPES; p++) begin
        request[p] = 0;
        reason[p] = REASON_ALLOW;
        if (d[p].valid) begin
          reason[p] = pipes[p].process(d[p], count, seen[p], request[p]);
          if (request[p]) begin
            requests[d[p].class_id]++;
            any_request = 1;
          end
        end
        else pipes[p].mbist_settle(count);
      end

      // aggregate at count + 11
      if (any_request) begin
        if (aggregate.next_edge > count + AGGREGATE_EDGE)
          errors.push_back($sformatf("aggregate levels already stepped past edge %0d", count + AGGREGATE_EDGE));
        aggregate_to(count + AGGREGATE_EDGE);
        for (int c = 0; c < CLASSES; c++) begin
          granted[c] = 0;
          if (requests[c] == 0) continue;
          if (aggregate.low[c] >= requests[c]) level = requests[c];
          else if (aggregate.low[c] == aggregate.high[c]) level = aggregate.low[c];
          else begin
            seen_grants = 0;
            for (int step_index = 0; step_index < PIPES; step_index++) begin
              order = (pointer + step_index) % PIPES;
              if (request[order] && d[order].class_id == c && seen[order].valid && seen[order].reason == REASON_ALLOW)
                seen_grants++;
            end
            level = seen_grants;
            if (level < aggregate.low[c]) level = aggregate.low[c];
            if (level > minimum(requests[c], aggregate.high[c])) level = minimum(requests[c], aggregate.high[c]);
            if (level < requests[c]) begin
              aggregate.low[c] = level;
              aggregate.high[c] = level;
            end
            else aggregate.low[c] = requests[c];
          end
          granted[c] = minimum(requests[c], level);
        end
        for (int step_index = 0; step_index < PIPES; step_index++) begin
          order = (pointer + step_index) % PIPES;
          if (request[order]) begin
            if (granted[d[order].class_id] > 0) granted[d[order].class_id]--;
            else reason[order] = REASON_AGGREGATE;
          end
        end
        for (int c = 0; c < CLASSES; c++) begin
          granted[c] = requests[c];
          for (int p = 0; p < PIPES; p++)
            if (request[p] && d[p].class_id == c && reason[p] == REASON_AGGREGATE) granted[c]--;
        end
        aggregate.step(aggregate_ticks.tick(aggregate.next_edge), granted);
        pointer = (pointer + 1) % PIPES;
      end

      for (int p = 0; p < PIPES; p++) begin
        expected[p] = '0;
        if (d[p].valid) begin
          expected[p].valid = 1;
          expected[p].reason = reason[p];
          expected[p].allow = pipes[p].verdict_allow(count + LATENCY, reason[p], seen[p]);
          pipes[p].count_verdict(reason[p]);
        end
      end
      collect_errors();
    endfunction

    // MBIST
    function void mbist_start(int edge_low, int edge_high);
      for (int p = 0; p < PIPES; p++) begin
        pipes[p].mbist_active = 1;
        pipes[p].mbist_started = 0;
        pipes[p].mbist_start_low = edge_low;
        pipes[p].mbist_start_high = edge_high;
        pipes[p].mbist_end_low = edge_low + MBIST_MIN_RUN;
        pipes[p].mbist_end_high = edge_high + MBIST_MAX_RUN + MBIST_DRAIN + 8;
      end
    endfunction

    function void mbist_abort(int edge_low, int edge_high);
      for (int p = 0; p < PIPES; p++)
        if (pipes[p].mbist_active) begin
          pipes[p].mbist_end_low = edge_low;
          pipes[p].mbist_end_high = edge_high + MBIST_DRAIN + 8;
        end
    endfunction

    function void settle(int edge_value);
      for (int p = 0; p < PIPES; p++) pipes[p].mbist_settle(edge_value);
    endfunction

    // REGISTER ACCESS
    // Called before the request is sent, for a write whose edge the verdicts may show.
    function void write_begin(bit [15:0] address, bit [31:0] data, int edge_low);
      if (address[11:0] != VERDICT_CONTROL) return;
      for (int p = 0; p < PIPES; p++)
        if (address[15:12] == BROADCAST || address[15:12] == p) pipes[p].monitor_write_begin(data[0], edge_low);
    endfunction

    function int write_register(bit [15:0] address, bit [31:0] data, int edge_low, int edge_high);
      bit [3:0] target;
      bit [11:0] offset;
      int status;
      target = address[15:12];
      offset = address[11:0];
      settle(edge_low);
      if (target < 4'd8) begin
        if (!pipes[target].writable(offset)) return STATUS_ERROR;
        return pipes[target].write_register(offset, data, edge_low, edge_high);
      end
      if (target == BROADCAST) begin
        if (!pipes[0].writable(offset)) return STATUS_ERROR;
        status = STATUS_OK;
        for (int p = 0; p < PIPES; p++)
          if (pipes[p].write_register(offset, data, edge_low, edge_high) != STATUS_OK) status = STATUS_ERROR;
        return status;
      end
      if (target != TOP) return STATUS_ERROR;
      if (offset == SCRATCH) scratch = data;
      else if (offset == AGG_REFILL_SHIFT) begin
        aggregate_shift = data & 32'h0000_001F;
        aggregate_ticks.change(edge_high + 1, aggregate_shift[4:0], 1);
      end
      else if (offset >= AGG_BUCKET && offset < AGG_BUCKET + 8)
        aggregate.write(offset - AGG_BUCKET, data, edge_low, edge_high);
      else return STATUS_ERROR;
      return STATUS_OK;
    endfunction

    function int read_register(bit [15:0] address, int edge_low, int edge_high,
                               output longint low_value, output longint high_value);
      bit [3:0] target;
      bit [11:0] offset;
      target = address[15:12];
      offset = address[11:0];
      low_value = 0;
      high_value = 0;
      settle(edge_low);
      if (target < 4'd8) return pipes[target].read_register(offset, edge_low, edge_high, low_value, high_value);
      if (target != TOP) return STATUS_ERROR;
      if (offset == ID) low_value = ID_VALUE;
      else if (offset == SCRATCH) low_value = scratch;
      else if (offset == AGG_REFILL_SHIFT) low_value = aggregate_shift;
      else if (offset >= AGG_BUCKET && offset < AGG_BUCKET + 8)
        low_value = aggregate.setting(offset - AGG_BUCKET);
      else if (offset >= AGG_LEVEL && offset < AGG_LEVEL + 8) begin
        aggregate_to(edge_low);
        aggregate.start_watch();
        aggregate_to(edge_high + 1);
        aggregate.watching = 0;
        low_value = aggregate.seen_low[offset - AGG_LEVEL];
        high_value = aggregate.seen_high[offset - AGG_LEVEL];
        return STATUS_OK;
      end
      else return STATUS_ERROR;
      high_value = low_value;
      return STATUS_OK;
    endfunction
  endclass

endpackage
