// Partition registers and the decode of configuration requests.
module irl_pipe_regs
  import irl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       request_valid,
  input  logic                       request_write,
  input  logic [CFG_ADDR_W-1:0]      request_address,
  input  logic [CFG_DATA_W-1:0]      request_data,
  output logic                       response_valid,
  output logic                       response_error,
  output logic [CFG_DATA_W-1:0]      response_data,
  input  logic                       unavailable,            // MBIST runs or drains
  output logic                       source_profile_valid,
  output logic                       destination_profile_valid,
  output logic [PROFILE_INDEX_W-1:0] profile_index,
  output logic [PROFILE_W-1:0]       profile_data,
  input  logic                       source_profile_accept,
  input  logic                       destination_profile_accept,
  output logic [15:0]                threshold,
  output logic [4:0]                 decay_shift,
  output logic                       decay_enable,
  output logic [4:0]                 refill_shift,
  output logic [8*32-1:0]            classifier_match,
  output logic [7:0]                 classifier_enable,
  output logic [8*3-1:0]             classifier_group,
  output logic [8*32-1:0]            class_config,
  output logic                       stats_clear,
  output logic                       monitor,                // release 1.2: verdicts allowed, reasons kept
  input  logic [31:0]                refill_time,
  input  logic [8*16-1:0]            class_levels,
  input  logic [8*32-1:0]            verdict_counts,
  input  logic [31:0]                source_collisions,
  input  logic [31:0]                destination_collisions
);

  localparam logic [11:0] OFFSET_THRESHOLD = 12'h000;
  localparam logic [11:0] OFFSET_DECAY = 12'h001;
  localparam logic [11:0] OFFSET_REFILL = 12'h002;
  localparam logic [11:0] OFFSET_STATS_CLEAR = 12'h003;
  localparam logic [11:0] OFFSET_TIME = 12'h004;
  localparam logic [11:0] OFFSET_VERDICT_CONTROL = 12'h005;
  localparam logic [11:0] OFFSET_SOURCE_COLLISIONS = 12'h048;
  localparam logic [11:0] OFFSET_DESTINATION_COLLISIONS = 12'h049;

  logic [2:0]  entry;
  logic        is_threshold;
  logic        is_decay;
  logic        is_refill;
  logic        is_stats_clear;
  logic        is_time;
  logic        is_verdict_control;
  logic        is_match;
  logic        is_group;
  logic        is_class_bucket;
  logic        is_class_level;
  logic        is_verdict_count;
  logic        is_source_collisions;
  logic        is_destination_collisions;
  logic        is_source_profile;
  logic        is_destination_profile;
  logic        readable;
  logic        writable;
  logic        accepted;
  logic        profile_request;
  logic        register_write;
  logic [31:0] read_value;
  logic        source_pending_q;
  logic        destination_pending_q;
  logic        pending;
  logic        profile_accept;

  // DECODE
  assign entry = request_address[2:0];
  assign is_threshold = request_address == OFFSET_THRESHOLD;
  assign is_decay = request_address == OFFSET_DECAY;
  assign is_refill = request_address == OFFSET_REFILL;
  assign is_stats_clear = request_address == OFFSET_STATS_CLEAR;
  assign is_time = request_address == OFFSET_TIME;
  assign is_verdict_control = request_address == OFFSET_VERDICT_CONTROL;
  assign is_match = request_address[11:3] == 9'h002;
  assign is_group = request_address[11:3] == 9'h003;
  assign is_class_bucket = request_address[11:3] == 9'h004;
  assign is_class_level = request_address[11:3] == 9'h005;
  assign is_verdict_count = request_address[11:3] == 9'h008;
  assign is_source_collisions = request_address == OFFSET_SOURCE_COLLISIONS;
  assign is_destination_collisions = request_address == OFFSET_DESTINATION_COLLISIONS;
  assign is_source_profile = request_address[11:6] == 6'h04;
  assign is_destination_profile = request_address[11:6] == 6'h08;

  assign writable = is_threshold || is_decay || is_refill || is_stats_clear || is_verdict_control || is_match || is_group || is_class_bucket || is_source_profile || is_destination_profile;
  assign readable = is_threshold || is_decay || is_refill || is_time || is_verdict_control || is_match || is_group || is_class_bucket || is_class_level || is_verdict_count || is_source_collisions || is_destination_collisions;
  assign accepted = request_write ? writable : readable;
  assign profile_request = request_valid && request_write && (is_source_profile || is_destination_profile);
  assign register_write = request_valid && request_write && accepted && !profile_request;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= 16'hFFFF;
      decay_shift <= 5'd0;
      decay_enable <= 1'b0;
      refill_shift <= 5'd0;
      classifier_match <= '0;
      classifier_enable <= '0;
      classifier_group <= '0;
      class_config <= '0;
    end else if (register_write) begin
      if (is_threshold) begin
        threshold <= request_data[15:0];
      end
      if (is_decay) begin
        decay_shift <= request_data[4:0];
        decay_enable <= request_data[8];
      end
      if (is_refill) begin
        refill_shift <= request_data[4:0];
      end
      // Entries are picked by compare, because the netlist form of a variable part-select on the left
      // has a negative offset that Verilator reads wrongly.
      for (int i = 0; i < 8; i++) begin
        if (is_match && (entry == 3'(i))) begin
          classifier_match[32*i +: 32] <= request_data;
        end
        if (is_group && (entry == 3'(i))) begin
          classifier_group[3*i +: 3] <= request_data[2:0];
          classifier_enable[i] <= request_data[8];
        end
        if (is_class_bucket && (entry == 3'(i))) begin
          class_config[32*i +: 32] <= request_data;
        end
      end
    end
  end

  assign stats_clear = register_write && is_stats_clear && request_data[0];

  // VERDICT CONTROL
  // A register of its own, so that no write of a policy register can change the mode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      monitor <= 1'b0;
    end else if (register_write && is_verdict_control) begin
      monitor <= request_data[0];
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (is_threshold) begin
      read_value = {16'd0, threshold};
    end
    if (is_decay) begin
      read_value = {23'd0, decay_enable, 3'd0, decay_shift};
    end
    if (is_refill) begin
      read_value = {27'd0, refill_shift};
    end
    if (is_time) begin
      read_value = refill_time;
    end
    if (is_verdict_control) begin
      read_value = {31'd0, monitor};
    end
    if (is_match) begin
      read_value = classifier_match[32*entry +: 32];
    end
    if (is_group) begin
      read_value = {23'd0, classifier_enable[entry], 5'd0, classifier_group[3*entry +: 3]};
    end
    if (is_class_bucket) begin
      read_value = class_config[32*entry +: 32];
    end
    if (is_class_level) begin
      read_value = {16'd0, class_levels[16*entry +: 16]};
    end
    if (is_verdict_count) begin
      read_value = verdict_counts[32*entry +: 32];
    end
    if (is_source_collisions) begin
      read_value = source_collisions;
    end
    if (is_destination_collisions) begin
      read_value = destination_collisions;
    end
  end

  // PROFILE WRITES
  // A profile write is answered when the buffer of its table takes it. Writes that meet MBIST or its drain
  // are answered with an error and dropped.
  assign pending = source_pending_q || destination_pending_q;
  assign source_profile_valid = source_pending_q && !unavailable;
  assign destination_profile_valid = destination_pending_q && !unavailable;
  assign profile_accept = (source_profile_valid && source_profile_accept) || (destination_profile_valid && destination_profile_accept);

  // The request fields are held here while the write waits for its buffer.
  always_ff @(posedge clk) begin
    if (profile_request) begin
      profile_index <= request_address[5:0];
      profile_data <= request_data[PROFILE_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_pending_q <= 1'b0;
      destination_pending_q <= 1'b0;
    end else if (profile_request && !unavailable) begin
      source_pending_q <= is_source_profile;
      destination_pending_q <= is_destination_profile;
    end else if (profile_accept || (pending && unavailable)) begin
      source_pending_q <= 1'b0;
      destination_pending_q <= 1'b0;
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else if (request_valid && !(profile_request && !unavailable)) begin
      response_valid <= 1'b1;
      response_error <= !accepted || profile_request;
      response_data <= (request_write || !accepted) ? 32'd0 : read_value;
    end else if (pending) begin
      response_valid <= profile_accept || unavailable;
      response_error <= !profile_accept;
      response_data <= 32'd0;
    end else begin
      response_valid <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end
  end

endmodule
