module irl_tb_ring (
  input  logic        ring_clk,
  output logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data,
  output logic [5:0]  ring_node_id
);

  timeunit 1ns;
  timeprecision 1ps;

  import irl_hash_pkg::*;
  import irl_model_pkg::*;
  import irl_tb_pkg::*;

  localparam int NOT_READY = 0;
  localparam int UNCERTAIN = 1;
  localparam int READY = 2;

  typedef struct {
    bit valid;
    bit [63:0] data;
    int id;
    bit processed;
    int readiness;
    int count;
    realtime when;
  } slot_t;

  // CHECKER STATE
  slot_t current;
  int reset_edges = 0;
  bit in_progress = 0;
  bit [63:0] progress_word = '0;
  int progress_id = 0;
  realtime progress_time = 0.0;
  int driven_id = 0;
  bit abandoned = 0;
  bit abandoned_at_reset = 0;

  initial begin
    ring_rst_n = 1'b1;
    ring_node_id = '0;
  end

  always @(ring_pins_changed) begin
    ring_rst_n = ring_reset_level;
    ring_node_id = node_id;
  end

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    current = '{default: 0};
  end

  // CORE READINESS
  // Requests are answered ERROR at once while the core is not ready. The ready
  // flag takes up to four ring cycles to cross either way, also when rst_n has
  // risen again by then, and the core leaves reset at the sixth clock edge after
  // release. A pulse shorter than one ring cycle may not reach the ring half.
  function automatic int readiness(realtime now);
    if (now - core_fall_time < 4.0 * ring_period + 1.0) return UNCERTAIN;
    if (core_in_reset) return NOT_READY;
    if (now < core_rise_time + 5.0 * clock_period) return NOT_READY;
    if (now < core_rise_time + 6.0 * clock_period + 4.0 * ring_period + 2.0) return UNCERTAIN;
    return READY;
  endfunction
  function automatic bit for_this_node(bit valid, bit [63:0] word);
    return valid && !word[63] && word[61:56] == node_id;
  endfunction
  function automatic bit own_slot_reply(bit [63:0] request, int status);
    bit [63:0] word;
    word = ring_out_data;
    if (ring_out_valid !== 1'b1) return 0;
    if (word[63] !== 1'b1 || word[62] !== request[62] || word[61:56] !== node_id) return 0;
    if (word[55:54] !== status[1:0] || word[53:48] !== request[53:48] || word[47:32] !== request[47:32]) return 0;
    if (request[62] && word[31:0] !== 32'd0) return 0;
    return 1;
  endfunction

  // RING RESET
  // A request cut off by a ring reset gets no answer. It may still hold the
  // core side, so BUSY stays a valid answer until the next request is taken.
  always @(negedge ring_rst_n) begin
    abandoned_at_reset = in_progress;
    if (in_progress && progress_id != 0) results[progress_id].outcome = OUTCOME_DROPPED;
    in_progress = 0;
  end

  always @(posedge ring_rst_n) abandoned = abandoned_at_reset;

  // SAMPLING
  // The output after a rising edge carries what that edge took in.
  always @(posedge ring_clk) begin
    if (!ring_rst_n) reset_edges = 0;
    else reset_edges++;
    current.id = driven_id;
    current.valid = ring_in_valid;
    current.data = ring_in_data;
    current.processed = ring_rst_n && reset_edges >= RING_FIRST_EDGE;
    current.readiness = readiness($realtime);
    current.count = core_count;
    current.when = $realtime;
    ring_fall = 1'b0;
    ring_rise = 1'b1;
  end

  // CHECKING AND DRIVING
  always @(negedge ring_clk) begin
    check_output();
    drive_next();
    ring_rise = 1'b0;
    ring_fall = 1'b1;
  end

  function automatic void check_output();
    bit taken_ok;
    bit error_ok;
    bit busy_ok;
    if ($isunknown(ring_out_valid) || (ring_out_valid && $isunknown(ring_out_data))) begin
      if (ring_checking) report_error($sformatf("ring output unknown: valid %b data %h", ring_out_valid, ring_out_data));
      return;
    end
    if (!ring_checking) return;
    if (!ring_rst_n || !current.processed) begin
      if (ring_out_valid) report_error($sformatf("ring word %h sent during or right after ring reset", ring_out_data));
      if (current.id != 0 && current.valid) results[current.id].outcome = OUTCOME_DROPPED;
      return;
    end
    if (!current.valid) begin
      if (!ring_out_valid) return;
      if (!in_progress) begin
        report_error($sformatf("ring word %h in an empty slot with no request in progress", ring_out_data));
        return;
      end
      if (ring_out_data[63] !== 1'b1 || ring_out_data[62] !== progress_word[62]
          || ring_out_data[61:56] !== node_id || ring_out_data[53:48] !== progress_word[53:48]
          || ring_out_data[47:32] !== progress_word[47:32] || ring_out_data[55:54] == 2'd2
          || ring_out_data[55:54] == 2'd3 || (progress_word[62] && ring_out_data[31:0] !== 32'd0)) begin
        report_error($sformatf("ring response %h does not answer request %h", ring_out_data, progress_word));
      end
      // After a core reset during the request, a response that leaves after the bound is ERROR,
      // unless the rst_n pulse was shorter than one ring_clk period.
      if (progress_time < core_fall_time && $realtime > core_fall_time + 4.0 * ring_period + 1.0
          && !(core_rise_time > core_fall_time && core_rise_time - core_fall_time < ring_period)
          && ring_out_data[55:54] != 2'd1)
        report_error($sformatf("ring response %h after a core reset during the request is not ERROR", ring_out_data));
      results[progress_id].outcome = OUTCOME_RESPONSE;
      results[progress_id].status = ring_out_data[55:54];
      results[progress_id].data = ring_out_data[31:0];
      results[progress_id].count_response = core_count;
      responses_seen++;
      in_progress = 0;
      return;
    end
    if (for_this_node(current.valid, current.data)) begin
      // A request cut off by a ring reset may still hold the core side, so
      // BUSY stays a valid answer until the next request is taken.
      busy_ok = (in_progress || abandoned) && own_slot_reply(current.data, STATUS_BUSY);
      error_ok = current.readiness != READY && own_slot_reply(current.data, STATUS_ERROR);
      taken_ok = !in_progress && current.readiness != NOT_READY && ring_out_valid === 1'b0;
      if (current.id != 0) begin
        results[current.id].count_request = current.count;
        results[current.id].status = ring_out_data[55:54];
      end
      if (busy_ok) begin
        if (current.id != 0) results[current.id].outcome = OUTCOME_BUSY;
      end
      else if (error_ok) begin
        if (current.id != 0) results[current.id].outcome = OUTCOME_ERROR;
      end
      else if (taken_ok) begin
        in_progress = 1;
        abandoned = 0;
        progress_word = current.data;
        progress_id = current.id;
        progress_time = current.when;
        if (current.id != 0) results[current.id].outcome = OUTCOME_TAKEN;
      end
      else begin
        report_error($sformatf("request %h for this node (in progress %0d, readiness %0d) answered in its slot by valid %0d word %h",
                               current.data, in_progress, current.readiness, ring_out_valid, ring_out_data));
        if (current.id != 0) results[current.id].outcome = OUTCOME_DROPPED;
      end
      return;
    end
    forwards_seen++;
    if (ring_out_valid !== 1'b1 || ring_out_data !== current.data)
      report_error($sformatf("ring word %h not forwarded: got valid %0d word %h", current.data, ring_out_valid, ring_out_data));
  endfunction

  // Empty slots carry random data, which must be ignored.
  function automatic void drive_next();
    bit [63:0] word;
    bit [5:0] node;
    int shape;
    if (queue_word.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data = queue_word.pop_front();
      driven_id = queue_id.pop_front();
      return;
    end
    driven_id = 0;
    if (noise_percent > 0 && random.below(100) < noise_percent) begin
      word = random.next();
      shape = random.below(4);
      node = node_id ^ (6'd1 << random.below(6));
      if (shape == 0) word[63:56] = {2'b00, node};
      else if (shape == 1) word[63:56] = {1'b0, word[62], node};
      else if (shape == 2) word[63:56] = {1'b1, word[62], node_id};
      else word[63] = 1'b1;
      ring_in_valid = 1'b1;
      ring_in_data = word;
      return;
    end
    ring_in_valid = 1'b0;
    ring_in_data = random.next();
  endfunction

endmodule
