// One hardened partition: checks the descriptors of one packet pipe and gives their verdicts.
module irl_pipe
  import irl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        desc_valid,
  input  logic [63:0] desc_src,
  input  logic [63:0] desc_dst,
  input  logic [11:0] desc_vrf,
  input  logic [2:0]  desc_class,
  input  logic [15:0] desc_icmp,
  output logic        verdict_valid,
  output logic        verdict_allow,
  output logic [2:0]  verdict_reason,
  output logic        agg_req_valid,
  output logic [2:0]  agg_req_class,
  input  logic        agg_grant,
  input  logic        cfg_req_valid,
  input  logic        cfg_req_write,
  input  logic [11:0] cfg_req_addr,
  input  logic [31:0] cfg_req_wdata,
  output logic        cfg_rsp_valid,
  output logic        cfg_rsp_error,
  output logic [31:0] cfg_rsp_rdata,
  input  logic        mbist_active,
  input  logic        mbist_clear,
  input  logic        mbist_op_valid,
  input  logic        mbist_op_write,
  input  logic [6:0]  mbist_addr,
  input  logic        mbist_data,
  output logic [7:0]  mbist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  // PIN REGISTERS
  logic                      reset_n;
  logic                      desc_valid_q;
  logic [63:0]               desc_src_q;
  logic [63:0]               desc_dst_q;
  logic [11:0]               desc_vrf_q;
  logic [2:0]                desc_class_q;
  logic [15:0]               desc_icmp_q;
  logic                      agg_grant_q;
  logic                      cfg_valid_q;
  logic                      cfg_write_q;
  logic [11:0]               cfg_address_q;
  logic [31:0]               cfg_data_q;
  logic                      mbist_active_q;
  logic                      mbist_clear_q;
  logic                      mbist_op_valid_q;
  logic                      mbist_op_write_q;
  logic [6:0]                mbist_addr_q;
  logic                      mbist_data_q;

  // TIME BASE AND MBIST WINDOW
  logic                      refill_tick_early;
  logic                      decay_tick;
  logic                      age_tick;
  logic [31:0]               refill_time;
  logic [4:0]                drain_q;
  logic                      unavailable_q;
  logic                      clear;

  // DESCRIPTOR PIPELINE
  logic [9:1]                valid_q;
  logic [9:1]                live_q;
  logic [2:0]                class_q [1:8];
  logic [31:0]               time_q [0:7];
  logic [7:4]                source_steal_q;
  logic [7:5]                destination_steal_q;
  logic [9:8]                steal_q;
  logic [9:7]                offender_q;
  logic [9:8]                source_pass_q;
  logic                      destination_pass_q;
  logic [ROW_W-1:0]          destination_row_q;
  logic [TAG_W-1:0]          destination_tag_q;
  logic [PROFILE_INDEX_W-1:0] destination_profile_q;

  // UNIT OUTPUTS
  logic [SKETCH_ROWS*SKETCH_INDEX_W-1:0] sketch_index;
  logic [ROW_W-1:0]          source_row;
  logic [TAG_W-1:0]          source_tag;
  logic [ROW_W-1:0]          destination_row;
  logic [TAG_W-1:0]          destination_tag;
  logic [PROFILE_INDEX_W-1:0] profile_index;
  logic [SKETCH_ROWS*16-1:0] sketch_count;
  logic                      offender;
  logic                      source_steal;
  logic                      source_pass;
  logic                      source_collision;
  logic                      destination_steal;
  logic                      destination_pass;
  logic                      destination_collision;
  logic                      class_pass;

  // CONFIGURATION
  logic [15:0]               threshold;
  logic [4:0]                decay_shift;
  logic                      decay_enable;
  logic [4:0]                refill_shift;
  logic [8*32-1:0]           classifier_match;
  logic [7:0]                classifier_enable;
  logic [8*3-1:0]            classifier_group;
  logic [8*32-1:0]           class_config;
  logic                      stats_clear;
  logic                      monitor;
  logic                      source_profile_valid;
  logic                      destination_profile_valid;
  logic [PROFILE_INDEX_W-1:0] profile_write_index;
  logic [PROFILE_W-1:0]      profile_write_data;
  logic                      source_profile_accept;
  logic                      destination_profile_accept;
  logic [8*16-1:0]           class_levels;
  logic [8*32-1:0]           verdict_counts;
  logic [31:0]               source_collisions;
  logic [31:0]               destination_collisions;

  // PIN REGISTERS
  // The partition reset is the output of its own pin register and acts synchronously everywhere.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_valid_q <= 1'b0;
      agg_grant_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      mbist_active_q <= 1'b0;
      mbist_clear_q <= 1'b0;
      mbist_op_valid_q <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
      agg_grant_q <= agg_grant;
      cfg_valid_q <= cfg_req_valid;
      mbist_active_q <= mbist_active;
      mbist_clear_q <= mbist_clear;
      mbist_op_valid_q <= mbist_op_valid;
    end
  end

  always_ff @(posedge clk) begin
    desc_src_q <= desc_src;
    desc_dst_q <= desc_dst;
    desc_vrf_q <= desc_vrf;
    desc_class_q <= desc_class;
    desc_icmp_q <= desc_icmp;
    mbist_op_write_q <= mbist_op_write;
    mbist_addr_q <= mbist_addr;
    mbist_data_q <= mbist_data;
  end

  always_ff @(posedge clk) begin
    cfg_write_q <= cfg_req_write;
    cfg_address_q <= cfg_req_addr;
    cfg_data_q <= cfg_req_wdata;
  end

  assign scan_out = 8'd0;

  // TIME BASE
  irl_pipe_timebase u_timebase (
    .clk          (clk),
    .rst_n        (reset_n),
    .refill_shift (refill_shift),
    .decay_shift  (decay_shift),
    .decay_enable (decay_enable),
    .refill_tick_early (refill_tick_early),
    .decay_tick   (decay_tick),
    .age_tick     (age_tick),
    .refill_time  (refill_time)
  );

  // MBIST WINDOW
  // Descriptors get reason 7 while MBIST runs and for the drain after it. The memories then hold test
  // patterns, so ages and profiles are cleared on the last drain edge, when no descriptor that can
  // write is left in the pipeline.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_q <= 5'd0;
      unavailable_q <= 1'b0;
    end else begin
      unavailable_q <= mbist_active_q || (drain_q != 5'd0);
      if (mbist_active_q) begin
        drain_q <= DRAIN_CYCLES;
      end else if (drain_q != 5'd0) begin
        drain_q <= drain_q - 5'd1;
      end
    end
  end

  assign clear = !reset_n || (!mbist_active_q && (drain_q == 5'd1));

  // DESCRIPTOR PIPELINE
  // The descriptor time is the refill time before the edge that took it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      live_q <= '0;
    end else begin
      valid_q <= {valid_q[8:1], desc_valid_q};
      live_q <= {live_q[8:1], desc_valid_q && !unavailable_q};
    end
  end

  always_ff @(posedge clk) begin
    class_q[1] <= desc_class_q;
    for (int k = 2; k <= 8; k++) begin
      class_q[k] <= class_q[k-1];
    end
    time_q[0] <= refill_time;
    for (int k = 1; k <= 7; k++) begin
      time_q[k] <= time_q[k-1];
    end
  end

  always_ff @(posedge clk) begin
    source_steal_q <= {source_steal_q[6:4], source_steal};
    destination_steal_q <= {destination_steal_q[6:5], destination_steal};
    steal_q <= {steal_q[8], source_steal_q[7] || destination_steal_q[7]};
    offender_q <= {offender_q[8:7], offender};
    source_pass_q <= {source_pass_q[8], source_pass};
    destination_pass_q <= destination_pass;
    destination_row_q <= destination_row;
    destination_tag_q <= destination_tag;
    destination_profile_q <= profile_index;
  end

  // HASH
  irl_hash u_hash (
    .clk               (clk),
    .source            (desc_src_q),
    .destination       (desc_dst_q),
    .vrf               (desc_vrf_q),
    .traffic_class     (desc_class_q),
    .icmp              (desc_icmp_q),
    .classifier_match  (classifier_match),
    .classifier_enable (classifier_enable),
    .classifier_group  (classifier_group),
    .sketch_index      (sketch_index),
    .source_row        (source_row),
    .source_tag        (source_tag),
    .destination_row   (destination_row),
    .destination_tag   (destination_tag),
    .profile_index     (profile_index)
  );

  // OFFENDER FILTER
  for (genvar r = 0; r < SKETCH_ROWS; r++) begin : g_row
    irl_sketch_row u_sketch_row (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en       (scan_en),
      .clear          (clear),
      .decay_tick     (decay_tick),
      .lookup_valid   (live_q[2]),
      .lookup_index   (sketch_index[SKETCH_INDEX_W*r +: SKETCH_INDEX_W]),
      .count          (sketch_count[16*r +: 16]),
      .mbist_clear    (mbist_clear_q),
      .mbist_op_valid (mbist_op_valid_q),
      .mbist_op_write (mbist_op_write_q),
      .mbist_addr     (mbist_addr_q),
      .mbist_data     (mbist_data_q),
      .mbist_fail     (mbist_fail[r])
    );
  end

  irl_sketch_min u_sketch_min (
    .clk       (clk),
    .count     (sketch_count),
    .threshold (threshold),
    .offender  (offender)
  );

  // SOURCE AND DESTINATION BUCKETS
  // The destination table runs one stage behind the source table, so its debit can wait for the source check.
  irl_bucket_table u_source_table (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .clear                (clear),
    .age_tick             (age_tick),
    .lookup_valid         (live_q[2]),
    .lookup_row           (source_row),
    .lookup_tag           (source_tag),
    .lookup_profile       (profile_index),
    .time_at_compare      (time_q[4]),
    .time_at_refill       (time_q[5][0]),
    .time_at_loop         (time_q[6]),
    .debit_allow          (!offender && !destination_steal_q[6]),
    .steal                (source_steal),
    .pass                 (source_pass),
    .collision            (source_collision),
    .profile_write_valid  (source_profile_valid),
    .profile_write_index  (profile_write_index),
    .profile_write_data   (profile_write_data),
    .profile_write_accept (source_profile_accept),
    .mbist_clear          (mbist_clear_q),
    .mbist_op_valid       (mbist_op_valid_q),
    .mbist_op_write       (mbist_op_write_q),
    .mbist_addr           (mbist_addr_q),
    .mbist_data           (mbist_data_q),
    .mbist_bucket_fail    (mbist_fail[4]),
    .mbist_profile_fail   (mbist_fail[5])
  );

  irl_bucket_table u_destination_table (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .clear                (clear),
    .age_tick             (age_tick),
    .lookup_valid         (live_q[3]),
    .lookup_row           (destination_row_q),
    .lookup_tag           (destination_tag_q),
    .lookup_profile       (destination_profile_q),
    .time_at_compare      (time_q[5]),
    .time_at_refill       (time_q[6][0]),
    .time_at_loop         (time_q[7]),
    .debit_allow          (!offender_q[7] && source_pass && !source_steal_q[7]),
    .steal                (destination_steal),
    .pass                 (destination_pass),
    .collision            (destination_collision),
    .profile_write_valid  (destination_profile_valid),
    .profile_write_index  (profile_write_index),
    .profile_write_data   (profile_write_data),
    .profile_write_accept (destination_profile_accept),
    .mbist_clear          (mbist_clear_q),
    .mbist_op_valid       (mbist_op_valid_q),
    .mbist_op_write       (mbist_op_write_q),
    .mbist_addr           (mbist_addr_q),
    .mbist_data           (mbist_data_q),
    .mbist_bucket_fail    (mbist_fail[6]),
    .mbist_profile_fail   (mbist_fail[7])
  );

  // CLASS BUCKETS
  irl_class_buckets u_class_buckets (
    .clk           (clk),
    .rst_n         (reset_n),
    .refill_tick_early (refill_tick_early),
    .bucket_config (class_config),
    .check_valid   (live_q[8] && !steal_q[8]),
    .check_class   (class_q[8]),
    .earlier_pass  (!offender_q[8] && source_pass_q[8] && destination_pass),
    .class_pass    (class_pass),
    .request_valid (agg_req_valid),
    .request_class (agg_req_class),
    .levels        (class_levels)
  );

  // VERDICT
  irl_verdict u_verdict (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .stats_clear            (stats_clear),
    .valid                  (valid_q[9]),
    .unavailable            (!live_q[9]),
    .steal                  (steal_q[9]),
    .offender               (offender_q[9]),
    .source_pass            (source_pass_q[9]),
    .destination_pass       (destination_pass_q),
    .class_pass             (class_pass),
    .grant                  (agg_grant_q),
    .monitor                (monitor),
    .source_collision       (source_collision),
    .destination_collision  (destination_collision),
    .verdict_valid          (verdict_valid),
    .verdict_allow          (verdict_allow),
    .verdict_reason         (verdict_reason),
    .verdict_counts         (verdict_counts),
    .source_collisions      (source_collisions),
    .destination_collisions (destination_collisions)
  );

  // REGISTERS
  irl_pipe_regs u_regs (
    .clk                        (clk),
    .rst_n                      (reset_n),
    .request_valid              (cfg_valid_q),
    .request_write              (cfg_write_q),
    .request_address            (cfg_address_q),
    .request_data               (cfg_data_q),
    .response_valid             (cfg_rsp_valid),
    .response_error             (cfg_rsp_error),
    .response_data              (cfg_rsp_rdata),
    .unavailable                (unavailable_q),
    .source_profile_valid       (source_profile_valid),
    .destination_profile_valid  (destination_profile_valid),
    .profile_index              (profile_write_index),
    .profile_data               (profile_write_data),
    .source_profile_accept      (source_profile_accept),
    .destination_profile_accept (destination_profile_accept),
    .threshold                  (threshold),
    .decay_shift                (decay_shift),
    .decay_enable               (decay_enable),
    .refill_shift               (refill_shift),
    .classifier_match           (classifier_match),
    .classifier_enable          (classifier_enable),
    .classifier_group           (classifier_group),
    .class_config               (class_config),
    .stats_clear                (stats_clear),
    .monitor                    (monitor),
    .refill_time                (refill_time),
    .class_levels               (class_levels),
    .verdict_counts             (verdict_counts),
    .source_collisions          (source_collisions),
    .destination_collisions     (destination_collisions)
  );

endmodule
