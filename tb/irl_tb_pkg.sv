package irl_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import irl_hash_pkg::*;
  import irl_model_pkg::*;

  typedef descriptor_t group_t [PIPES];

  // SHARED STATE
  irl_model model;
  irl_random random;
  string test_name = "";
  int error_count = 0;
  int error_limit = 12;
  int check_count = 0;
  bit finished = 0;

  // Copies of the clock edges, set by the bench modules after their own work
  // at that edge. The drivers wait on these rather than on named events.
  logic core_rise = 1'b0;
  logic core_fall = 1'b0;
  logic ring_rise = 1'b0;
  logic ring_fall = 1'b0;
  logic tap_rise = 1'b0;
  logic tap_fall = 1'b0;

  // pin levels set by the drivers, copied to the pins by the bench modules
  event core_pins_changed;
  event ring_pins_changed;
  event tap_pins_changed;

  // CORE SIDE
  int core_count = -1;
  bit core_in_reset = 1;
  logic core_reset_level = 1'b1;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime last_rise = 0.0;
  realtime clock_period = 0.833;
  realtime ring_period = 10.0;
  descriptor_t next_group [PIPES];
  bit next_ready = 0;
  bit noise_on_idle = 1;
  int rise_edges = 0;

  // figures
  int latency_max = 0;
  bit measuring = 0;
  int measure_cycles = 0;
  int measure_verdicts [PIPES];
  int verdicts_seen = 0;
  int reason_seen [8];
  int pipe_reason_seen [PIPES][8];
  int available_count = -1;              // first descriptor of pipe 0 after its last reason 7

  // RING SIDE
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_TAKEN = 1;
  localparam int OUTCOME_BUSY = 2;
  localparam int OUTCOME_ERROR = 3;
  localparam int OUTCOME_DROPPED = 4;
  localparam int OUTCOME_RESPONSE = 5;

  typedef struct {
    int outcome;
    int status;
    bit [31:0] data;
    int count_request;
    int count_response;
  } result_t;

  localparam int RING_FIRST_EDGE = 4;    // first rising ring_clk edge that takes a word after ring_rst_n rises
  bit [5:0] node_id = 6'd0;
  int noise_percent = 0;
  logic ring_reset_level = 1'b1;
  bit ring_checking = 0;
  bit [63:0] queue_word [$];
  int queue_id [$];
  result_t results [int];
  int next_id = 1;
  int busy_limit = 400;
  int forwards_seen = 0;
  int responses_seen = 0;

  // TAP SIDE
  localparam int TEST_LOGIC_RESET = 0;
  localparam int RUN_TEST_IDLE = 1;
  logic tms_level = 1'b1;
  logic tdi_level = 1'b0;
  logic trst_level = 1'b1;
  bit sampled_tdo = 0;
  int tap_state = TEST_LOGIC_RESET;
  bit tap_checking = 0;
  int update_count = -1;
  int reset_count = -1;
  realtime reset_time = 0.0;
  int update_serial = 0;
  int reset_serial = 0;

  function automatic void report_error(string text);
    error_count++;
    $display("%t ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%t %s", $realtime, text);
  endfunction

  // END OF RUN
  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", rise_edges);
    note($sformatf("verdicts by reason: %0d %0d %0d %0d %0d %0d %0d %0d", reason_seen[0], reason_seen[1],
                   reason_seen[2], reason_seen[3], reason_seen[4], reason_seen[5], reason_seen[6], reason_seen[7]));
    if (error_count == 0 && check_count > 0) begin
      note($sformatf("%0d verdict cycles checked, %0d ring forwards, %0d ring responses",
                     check_count, forwards_seen, responses_seen));
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic real least_throughput();
    real least;
    real value;
    least = 1.0e9;
    if (measure_cycles == 0) return 0.0;
    for (int p = 0; p < PIPES; p++) begin
      value = real'(measure_verdicts[p]) / real'(measure_cycles);
      if (value < least) least = value;
    end
    return least;
  endfunction

  // RING PHASE
  // Called 1 ns after a falling ring_clk edge. A word queued then is sampled
  // 14 ns later, and its phase against the core clock decides the crossing.
  function automatic realtime ring_phase();
    realtime sample;
    sample = $realtime + 14.0 - last_rise;
    return sample - clock_period * $floor(sample / clock_period);
  endfunction

  function automatic realtime phase_distance(realtime a, realtime b);
    realtime distance;
    distance = (a > b) ? a - b : b - a;
    return (distance < clock_period - distance) ? distance : clock_period - distance;
  endfunction

  // REGISTER CHECKS
  class irl_check;
    static function void writing(bit [15:0] address, bit [31:0] data);
      model.write_begin(address, data, core_count);
    endfunction

    static function void written(bit [15:0] address, bit [31:0] data, int status, int low, int high);
      int expected;
      expected = model.write_register(address, data, low, high);
      model.collect_errors();
      while (model.errors.size() > 0) report_error(model.errors.pop_front());
      if (status != expected)
        report_error($sformatf("write %h to %h: status %0d, expected %0d", data, address, status, expected));
    endfunction

    static function void was_read(bit [15:0] address, bit [31:0] data, int status, int low, int high);
      int expected;
      longint low_value;
      longint high_value;
      expected = model.read_register(address, low, high, low_value, high_value);
      if (status != expected)
        report_error($sformatf("read of %h: status %0d, expected %0d", address, status, expected));
      else if (status == STATUS_OK && (longint'(data) < low_value || longint'(data) > high_value))
        report_error($sformatf("read of %h: %h, expected %h to %h", address, data, low_value, high_value));
    endfunction
  endclass

  // DESCRIPTORS
  function automatic descriptor_t make_descriptor(bit [11:0] vrf, bit [63:0] src, bit [63:0] dst,
                                                  int class_id, bit [15:0] icmp);
    descriptor_t d;
    d.valid = 1;
    d.vrf = vrf;
    d.src = src;
    d.dst = dst;
    d.class_id = class_id[2:0];
    d.icmp = icmp;
    return d;
  endfunction

  function automatic descriptor_t random_descriptor();
    descriptor_t d;
    d.valid = 1;
    d.vrf = random.next();
    d.src = random.next();
    d.dst = random.next();
    d.class_id = random.below(8);
    d.icmp = random.next();
    return d;
  endfunction

  // KEY CONSTRUCTION
  // A value of -1 leaves the field free. Sketch indices are per row.
  function automatic bit [63:0] source_prefix(bit [11:0] vrf, int row, int tag, int index [SKETCH_ROWS]);
    irl_key_solver solver;
    solver = new(vrf);
    if (row >= 0) solver.add_field(SOURCE_ROW_MASK, 7, row[15:0]);
    if (tag >= 0) solver.add_field(SOURCE_TAG_MASK, 16, tag[15:0]);
    for (int r = 0; r < SKETCH_ROWS; r++)
      if (index[r] >= 0) solver.add_sketch_index(r, index[r][8:0]);
    if (!solver.feasible) report_error("bench: source key constraints cannot be met");
    return solver.prefix(random);
  endfunction

  function automatic bit [63:0] source_on_words(bit [11:0] vrf, int row, int tag, int word [SKETCH_ROWS]);
    irl_key_solver solver;
    solver = new(vrf);
    if (row >= 0) solver.add_field(SOURCE_ROW_MASK, 7, row[15:0]);
    if (tag >= 0) solver.add_field(SOURCE_TAG_MASK, 16, tag[15:0]);
    for (int r = 0; r < SKETCH_ROWS; r++)
      if (word[r] >= 0) solver.add_sketch_word(r, word[r][6:0]);
    if (!solver.feasible) report_error("bench: source key constraints cannot be met");
    return solver.prefix(random);
  endfunction

  function automatic bit [63:0] destination_prefix(bit [11:0] vrf, int row, int tag);
    irl_key_solver solver;
    solver = new(vrf);
    if (row >= 0) solver.add_field(DESTINATION_ROW_MASK, 7, row[15:0]);
    if (tag >= 0) solver.add_field(DESTINATION_TAG_MASK, 16, tag[15:0]);
    if (!solver.feasible) report_error("bench: destination key constraints cannot be met");
    return solver.prefix(random);
  endfunction

  function automatic bit [63:0] free_source(bit [11:0] vrf, int row, int tag);
    int none [SKETCH_ROWS];
    for (int r = 0; r < SKETCH_ROWS; r++) none[r] = -1;
    return source_prefix(vrf, row, tag, none);
  endfunction

  // REGISTER ADDRESSES
  function automatic bit [15:0] partition_address(int pipe, bit [11:0] offset);
    return {pipe[3:0], offset};
  endfunction

  function automatic bit [15:0] top_address(bit [11:0] offset);
    return {TOP, offset};
  endfunction

  function automatic bit [31:0] profile_value(int cost, int burst);
    return {4'd0, burst[15:0], cost[11:0]};
  endfunction

  function automatic bit [31:0] bucket_value(int rate, int burst);
    return {burst[15:0], rate[15:0]};
  endfunction

  function automatic bit [31:0] classifier_value(int type_value, int type_mask, int code, int code_mask);
    return {code_mask[7:0], code[7:0], type_mask[7:0], type_value[7:0]};
  endfunction

  function automatic bit [63:0] request_word(bit write, bit [5:0] tag, bit [15:0] address, bit [31:0] data);
    return {1'b0, write, node_id, 2'b00, tag, address, write ? data : 32'd0};
  endfunction

  // DRIVERS
  // The tests reach the ports only through these methods, which keeps their
  // code out of line in the simulator.
  class irl_bench;

    // one descriptor group a cycle, idle when none is handed over
    task send(input group_t group);
      @(posedge core_rise);
      next_group = group;
      next_ready = 1;
      @(posedge core_fall);
    endtask

    task idle(input int cycles);
      repeat (cycles) @(posedge core_fall);
    endtask

    // every verdict of the descriptors sent so far is checked
    task drain();
      idle(LATENCY + 3);
    endtask

    task wait_edges(input int edges);
      repeat (edges) @(posedge core_rise);
    endtask

    task wait_count(input int count);
      while (core_count < count) @(posedge core_rise);
    endtask

    task measure_start();
      @(posedge core_fall);
      measuring = 1;
      measure_cycles = 0;
      for (int p = 0; p < PIPES; p++) measure_verdicts[p] = 0;
    endtask

    task measure_stop();
      @(posedge core_fall);
      #(clock_period / 8.0);
      measuring = 0;
    endtask

    // Both edges of rst_n fall a quarter period after a falling clock edge,
    // clear of the rising edge that samples them.
    task core_reset_assert();
      @(posedge core_fall);
      #(clock_period / 4.0);
      core_reset_level = 1'b0;
      -> core_pins_changed;
      core_in_reset = 1;
      core_fall_time = $realtime;
    endtask

    task core_reset_release();
      @(posedge core_fall);
      #(clock_period / 4.0);
      core_reset_level = 1'b1;
      -> core_pins_changed;
      core_in_reset = 0;
      core_rise_time = $realtime;
    endtask

    task core_reset_pulse(input int cycles);
      core_reset_assert();
      repeat (cycles - 1) @(posedge core_fall);
      core_reset_release();
    endtask

    // ring words, in the order queued
    function int send_word(bit [63:0] word);
      int id;
      id = next_id++;
      results[id] = '{outcome: OUTCOME_NONE, status: 0, data: 0, count_request: -1, count_response: -1};
      queue_word.push_back(word);
      queue_id.push_back(id);
      return id;
    endfunction

    task wait_outcome(input int id, input int limit_cycles);
      int cycles;
      cycles = 0;
      while (results[id].outcome == OUTCOME_NONE || results[id].outcome == OUTCOME_TAKEN) begin
        @(posedge ring_fall);
        #0.1;
        cycles++;
        if (cycles > limit_cycles) begin
          report_error($sformatf("ring request %0d got no answer in %0d ring cycles", id, limit_cycles));
          results[id].outcome = OUTCOME_DROPPED;
        end
      end
    endtask

    // A request answered BUSY is repeated after a few cycles.
    task transact(input bit write, input bit [15:0] address, input bit [31:0] data,
                  output int status, output bit [31:0] read_data,
                  output int count_request, output int count_response);
      int id;
      int first_count;
      int attempts;
      bit repeat_request;
      result_t result;
      first_count = -1;
      attempts = 0;
      repeat_request = 1;
      while (repeat_request) begin
        id = send_word(request_word(write, random.next(), address, data));
        wait_outcome(id, 2000);
        result = results[id];
        if (first_count < 0) first_count = result.count_request;
        repeat_request = result.outcome == OUTCOME_BUSY;
        if (repeat_request) begin
          attempts++;
          if (attempts > busy_limit) begin
            report_error($sformatf("request to %h still answered BUSY after %0d attempts", address, attempts));
            repeat_request = 0;
          end
          else repeat (1 + random.below(4)) @(posedge ring_fall);
        end
      end
      if (result.outcome == OUTCOME_RESPONSE || result.outcome == OUTCOME_ERROR) status = result.status;
      else status = -1;
      read_data = result.data;
      count_request = first_count;
      count_response = result.count_response;
      if (count_response < 0) count_response = core_count;
    endtask

    task ring_reset_assert();
      @(posedge ring_fall);
      #(ring_period / 4.0);
      ring_reset_level = 1'b0;
      -> ring_pins_changed;
    endtask

    // Released between a rising and a falling edge, so that a word queued
    // right after it is sampled at the first rising edge after the release.
    task ring_reset_release();
      @(posedge ring_rise);
      #(ring_period / 4.0);
      ring_reset_level = 1'b1;
      -> ring_pins_changed;
    endtask

    // TAP, driven on the falling edge of tck and sampled on the rising one
    task clock(input bit select, input bit data, output bit out);
      @(posedge tap_fall);
      tms_level = select;
      tdi_level = data;
      -> tap_pins_changed;
      @(posedge tap_rise);
      #2;
      out = sampled_tdo;
    endtask

    task clock_only(input bit select);
      bit unused;
      clock(select, 1'b0, unused);
    endtask

    // TMS is held high while trst_n rises.
    task reset_by_trst(input realtime low_time);
      @(posedge tap_fall);
      tms_level = 1'b1;
      -> tap_pins_changed;
      #(low_time / 2.0);
      trst_level = 1'b0;
      -> tap_pins_changed;
      reset_count = core_count;
      reset_time = $realtime;
      reset_serial++;
      #(low_time / 2.0);
      trst_level = 1'b1;
      -> tap_pins_changed;
    endtask

    task reset_by_tms();
      repeat (5) clock_only(1'b1);
    endtask

    task to_idle();
      if (tap_state != RUN_TEST_IDLE) begin
        if (tap_state != TEST_LOGIC_RESET) reset_by_tms();
        clock_only(1'b0);
      end
    endtask

    // scans start in Run-Test/Idle or Test-Logic-Reset and end in Run-Test/Idle
    task scan_ir(input bit [3:0] code, output bit [3:0] captured);
      bit out;
      if (tap_state == TEST_LOGIC_RESET) clock_only(1'b0);
      clock_only(1'b1);
      clock_only(1'b1);
      clock_only(1'b0);
      clock_only(1'b0);
      for (int i = 0; i < 4; i++) begin
        clock(i == 3, code[i], out);
        captured[i] = out;
      end
      clock_only(1'b1);
      clock_only(1'b0);
    endtask

    // The update happens at the falling edge in Update-DR, whose core count is kept.
    task scan_dr(input int length, input bit [127:0] data, output bit [127:0] captured);
      bit out;
      captured = '0;
      if (tap_state == TEST_LOGIC_RESET) clock_only(1'b0);
      clock_only(1'b1);
      clock_only(1'b0);
      clock_only(1'b0);
      for (int i = 0; i < length; i++) begin
        clock(i == length - 1, data[i], out);
        captured[i] = out;
      end
      clock_only(1'b1);
      @(posedge tap_fall);
      update_count = core_count;
      update_serial++;
      tms_level = 1'b0;
      -> tap_pins_changed;
      @(posedge tap_rise);
      #2;
    endtask
  endclass

endpackage
