// Bucket table: a time credit per hashed row, refilled on access from a profile held in its own memory.
module irl_bucket_table
  import irl_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       clear,                // row ages to 3, profiles invalid
  input  logic                       age_tick,             // refill time crosses a multiple of 2^30
  input  logic                       lookup_valid,         // address stage
  input  logic [ROW_W-1:0]           lookup_row,
  input  logic [TAG_W-1:0]           lookup_tag,
  input  logic [PROFILE_INDEX_W-1:0] lookup_profile,
  input  logic [31:0]                time_at_compare,      // descriptor time, address stage + 2
  input  logic                       time_at_refill,       // address stage + 3, lowest bit
  input  logic [31:0]                time_at_loop,         // address stage + 4
  input  logic                       debit_allow,          // address stage + 4
  output logic                       steal,                // address stage + 1
  output logic                       pass,                 // address stage + 5
  output logic                       collision,            // address stage + 5
  input  logic                       profile_write_valid,
  input  logic [PROFILE_INDEX_W-1:0] profile_write_index,
  input  logic [PROFILE_W-1:0]       profile_write_data,
  output logic                       profile_write_accept,
  input  logic                       mbist_clear,
  input  logic                       mbist_op_valid,
  input  logic                       mbist_op_write,
  input  logic [MBIST_ADDR_W-1:0]    mbist_addr,
  input  logic                       mbist_data,
  output logic                       mbist_bucket_fail,
  output logic                       mbist_profile_fail
);

  localparam int ROWS = 128;
  localparam int PROFILES = 64;

  // PROFILE BUFFER
  logic                       buffer_valid_q;
  logic [PROFILE_INDEX_W-1:0] buffer_index_q;
  logic [PROFILE_W-1:0]       buffer_data_q;
  logic [8:0]                 buffer_wait_q;
  logic                       buffer_write;
  logic [PROFILES-1:0]        profile_valid_q;
  logic [PROFILE_W-1:0]       profile_read_data;
  logic [PROFILE_INDEX_W-1:0] profile_address;

  // READ STAGE
  logic                       read_valid_q;
  logic [ROW_W-1:0]           read_row_q;
  logic [TAG_W-1:0]           read_tag_q;
  logic                       read_forward_q;
  logic                       read_profile_valid_q;
  logic [63:0]                bucket_read_data;

  // FETCH STAGE
  logic                       fetch_writes_q;
  logic [ROW_W-1:0]           fetch_row_q;
  logic [TAG_W-1:0]           fetch_tag_q;
  logic [63:0]                fetch_word_q;
  logic [PROFILE_W-1:0]       fetch_profile_q;
  logic                       fetch_live_q;

  // COMPARE STAGE
  logic                       hit_write;
  logic                       hit_first;
  logic                       hit_second;
  logic [15:0]                stored_credit;
  logic [TAG_W-1:0]           stored_tag;
  logic [31:0]                stored_elapsed;
  logic [15:0]                base_credit;
  logic [15:0]                base_elapsed;
  logic                       base_full;
  logic                       base_live;
  logic [TAG_W-1:0]           base_tag;
  logic                       compare_writes_q;
  logic [ROW_W-1:0]           compare_row_q;
  logic [TAG_W-1:0]           compare_tag_q;
  logic [PROFILE_W-1:0]       compare_profile_q;
  logic [15:0]                base_credit_q;
  logic [15:0]                base_elapsed_q;
  logic                       base_full_q;
  logic                       base_live_q;
  logic                       base_tag_equal_q;
  logic                       compare_refill_hit_q;
  logic                       compare_refill_tag_equal_q;
  logic                       compare_loop_hit_q;
  logic                       compare_loop_tag_equal_q;
  logic [1:0]                 compare_write_gap_q;
  logic [15:0]                compare_burst_remaining_q;
  logic                       compare_burst_enough_q;

  // REFILL STAGE
  logic [11:0]                fetch_cost;
  logic [15:0]                fetch_burst;
  logic [11:0]                compare_cost;
  logic [15:0]                compare_burst;
  logic [15:0]                base_sum;
  logic [17:0]                base_headroom;
  logic [15:0]                base_refilled;
  logic [15:0]                write_sum;
  logic [17:0]                write_headroom;
  logic [15:0]                write_refilled;
  logic                       refill_writes_q;
  logic [ROW_W-1:0]           refill_row_q;
  logic [TAG_W-1:0]           refill_tag_q;
  logic [11:0]                refill_cost_q;
  logic [15:0]                refill_burst_q;
  logic [15:0]                refill_credit_q;
  logic                       refill_collision_q;
  logic                       refill_loop_hit_q;
  logic                       refill_loop_tag_equal_q;
  logic                       refill_tick_q;
  logic [12:0]                refill_cost_less_q;
  logic [15:0]                refill_burst_remaining_q;
  logic                       refill_burst_enough_q;

  // LOOP STAGE
  logic [15:0]                candidate;
  logic                       candidate_capped;
  logic                       candidate_enough;
  logic [15:0]                candidate_debited;
  logic [15:0]                credit;
  logic                       enough;
  logic [15:0]                debited;
  logic [15:0]                remaining;

  // IN-FLIGHT ENTRIES
  logic                       write_valid_q;
  logic [ROW_W-1:0]           write_row_q;
  logic [15:0]                write_credit_q;
  logic [31:0]                write_time_q;
  logic [TAG_W-1:0]           write_tag_q;
  logic                       first_valid_q;
  logic [ROW_W-1:0]           first_row_q;
  logic [15:0]                first_credit_q;
  logic [3:0]                 first_time_q;
  logic [TAG_W-1:0]           first_tag_q;
  logic                       second_valid_q;
  logic [ROW_W-1:0]           second_row_q;
  logic [15:0]                second_credit_q;
  logic [3:0]                 second_time_q;
  logic [TAG_W-1:0]           second_tag_q;

  logic [1:0]                 row_age [ROWS];

  // PROFILE BUFFER
  // Descriptors read the profile memory in every cycle they are valid, so a write waits here for a free
  // edge and after 256 busy edges takes the port from the descriptor of that edge.
  assign buffer_write = buffer_valid_q && (!lookup_valid || (buffer_wait_q == 9'd256));
  assign profile_write_accept = profile_write_valid && !buffer_valid_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_valid_q <= 1'b0;
    end else if (profile_write_accept) begin
      buffer_valid_q <= 1'b1;
    end else if (buffer_write) begin
      buffer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (profile_write_accept) begin
      buffer_index_q <= profile_write_index;
      buffer_data_q <= profile_write_data;
      buffer_wait_q <= 9'd0;
    end else if (buffer_valid_q) begin
      buffer_wait_q <= buffer_wait_q + 9'd1;
    end
  end

  // A profile is valid from the edge its write enters the buffer. Reads of that index forward from the buffer.
  always_ff @(posedge clk) begin
    if (clear) begin
      profile_valid_q <= '0;
    end else if (profile_write_accept) begin
      profile_valid_q[profile_write_index] <= 1'b1;
    end
  end

  // MEMORIES
  assign profile_address = buffer_write ? buffer_index_q : lookup_profile;

  irl_sram_1p_64x28 u_profile_sram (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (lookup_valid || buffer_write),
    .write          (buffer_write),
    .address        (profile_address),
    .write_data     (buffer_data_q),
    .read_data      (profile_read_data),
    .mbist_clear    (mbist_clear),
    .mbist_op_valid (mbist_op_valid),
    .mbist_op_write (mbist_op_write),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_fail     (mbist_profile_fail)
  );

  irl_sram_2p_128x64 u_bucket_sram (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_enable    (lookup_valid),
    .read_address   (lookup_row),
    .read_data      (bucket_read_data),
    .write_enable   (write_valid_q),
    .write_address  (write_row_q),
    .write_data     ({write_time_q, write_tag_q, write_credit_q}),
    .mbist_clear    (mbist_clear),
    .mbist_op_valid (mbist_op_valid),
    .mbist_op_write (mbist_op_write),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_fail     (mbist_bucket_fail)
  );

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      steal <= 1'b0;
    end else begin
      read_valid_q <= lookup_valid;
      steal <= lookup_valid && buffer_write;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= lookup_row;
    read_tag_q <= lookup_tag;
    read_forward_q <= buffer_valid_q && (buffer_index_q == lookup_profile);
    read_profile_valid_q <= profile_valid_q[lookup_profile];
  end

  // FETCH STAGE
  // A stolen read and an unwritten profile leave the row untouched and are never offered to the bypass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_writes_q <= 1'b0;
    end else begin
      fetch_writes_q <= read_valid_q && !steal && read_profile_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    fetch_row_q <= read_row_q;
    fetch_tag_q <= read_tag_q;
    fetch_word_q <= bucket_read_data;
    fetch_profile_q <= read_forward_q ? buffer_data_q : profile_read_data;
    fetch_live_q <= row_age[read_row_q] != 2'd3;
  end

  // COMPARE STAGE
  // Five younger writers of a row have not reached the memory when it is read. The three oldest are
  // selected here, the two youngest are matched here and selected in the next two stages.
  assign hit_write = write_valid_q && (write_row_q == fetch_row_q);
  assign hit_first = first_valid_q && (first_row_q == fetch_row_q);
  assign hit_second = second_valid_q && (second_row_q == fetch_row_q);
  assign stored_credit = fetch_word_q[15:0];
  assign stored_tag = fetch_word_q[31:16];
  assign stored_elapsed = time_at_compare - fetch_word_q[63:32];
  assign fetch_cost = fetch_profile_q[11:0];
  assign fetch_burst = fetch_profile_q[27:12];

  always_comb begin
    if (hit_write) begin
      base_credit = write_credit_q;
      base_elapsed = {12'd0, time_at_compare[3:0] - write_time_q[3:0]};
      base_full = 1'b0;
      base_live = 1'b1;
      base_tag = write_tag_q;
    end else if (hit_first) begin
      base_credit = first_credit_q;
      base_elapsed = {12'd0, time_at_compare[3:0] - first_time_q};
      base_full = 1'b0;
      base_live = 1'b1;
      base_tag = first_tag_q;
    end else if (hit_second) begin
      base_credit = second_credit_q;
      base_elapsed = {12'd0, time_at_compare[3:0] - second_time_q};
      base_full = 1'b0;
      base_live = 1'b1;
      base_tag = second_tag_q;
    end else begin
      base_credit = stored_credit;
      base_elapsed = stored_elapsed[15:0];
      base_full = !fetch_live_q || (stored_elapsed[31:16] != 16'd0);
      base_live = fetch_live_q;
      base_tag = stored_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_writes_q <= 1'b0;
    end else begin
      compare_writes_q <= fetch_writes_q;
    end
  end

  always_ff @(posedge clk) begin
    compare_row_q <= fetch_row_q;
    compare_tag_q <= fetch_tag_q;
    compare_profile_q <= fetch_profile_q;
    base_credit_q <= base_credit;
    base_elapsed_q <= base_elapsed;
    base_full_q <= base_full;
    base_live_q <= base_live;
    base_tag_equal_q <= base_tag == fetch_tag_q;
    compare_refill_hit_q <= refill_writes_q && (refill_row_q == fetch_row_q);
    compare_refill_tag_equal_q <= refill_tag_q == fetch_tag_q;
    compare_loop_hit_q <= compare_writes_q && (compare_row_q == fetch_row_q);
    compare_loop_tag_equal_q <= compare_tag_q == fetch_tag_q;
    compare_write_gap_q <= time_at_compare[1:0] - time_at_loop[1:0];
    compare_burst_remaining_q <= fetch_burst - {4'd0, fetch_cost};
    compare_burst_enough_q <= fetch_burst >= {4'd0, fetch_cost};
  end

  // REFILL STAGE
  // The row is full when never written or stale, else it gains the ticks elapsed since its last write.
  // Each burst cap is taken from a three-input sum that runs beside the refill sum.
  assign compare_cost = compare_profile_q[11:0];
  assign compare_burst = compare_profile_q[27:12];
  assign base_sum = base_credit_q + base_elapsed_q;
  assign base_headroom = {2'b00, base_credit_q} + {2'b00, base_elapsed_q} + {2'b00, ~compare_burst};
  assign base_refilled = (base_full_q || (base_headroom >= 18'h10000)) ? compare_burst : base_sum;
  assign write_sum = write_credit_q + {14'd0, compare_write_gap_q};
  assign write_headroom = {2'b00, write_credit_q} + {16'd0, compare_write_gap_q} + {2'b00, ~compare_burst};
  assign write_refilled = (write_headroom >= 18'h10000) ? compare_burst : write_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_writes_q <= 1'b0;
    end else begin
      refill_writes_q <= compare_writes_q;
    end
  end

  always_ff @(posedge clk) begin
    refill_row_q <= compare_row_q;
    refill_tag_q <= compare_tag_q;
    refill_cost_q <= compare_cost;
    refill_burst_q <= compare_burst;
    refill_credit_q <= compare_refill_hit_q ? write_refilled : base_refilled;
    refill_collision_q <= compare_refill_hit_q ? !compare_refill_tag_equal_q : (base_live_q && !base_tag_equal_q);
    refill_loop_hit_q <= compare_loop_hit_q;
    refill_loop_tag_equal_q <= compare_loop_tag_equal_q;
    refill_tick_q <= time_at_refill ^ time_at_loop[0];
    refill_cost_less_q <= {1'b0, compare_cost} - {12'd0, time_at_refill ^ time_at_loop[0]};
    refill_burst_remaining_q <= compare_burst_remaining_q;
    refill_burst_enough_q <= compare_burst_enough_q;
  end

  // LOOP STAGE
  // Only the entry of the previous descriptor is refilled inside the loop, by the one tick at most that has
  // passed since it. Its cap and check compare the stored credit with the burst and with the cost less
  // that tick, so no sum lies ahead of them.
  assign candidate = write_credit_q + {15'd0, refill_tick_q};
  assign candidate_capped = refill_tick_q ? (write_credit_q >= refill_burst_q) : (write_credit_q > refill_burst_q);
  assign candidate_enough = refill_cost_less_q[12] || (write_credit_q >= {4'd0, refill_cost_less_q[11:0]});
  assign candidate_debited = write_credit_q - {{3{refill_cost_less_q[12]}}, refill_cost_less_q};

  always_comb begin
    if (refill_loop_hit_q && candidate_capped) begin
      credit = refill_burst_q;
      enough = refill_burst_enough_q;
      debited = refill_burst_remaining_q;
    end else if (refill_loop_hit_q) begin
      credit = candidate;
      enough = candidate_enough;
      debited = candidate_debited;
    end else begin
      credit = refill_credit_q;
      enough = refill_credit_q >= {4'd0, refill_cost_q};
      debited = refill_credit_q - {4'd0, refill_cost_q};
    end
  end

  assign remaining = (enough && debit_allow) ? debited : credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= 1'b0;
      collision <= 1'b0;
      write_valid_q <= 1'b0;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      pass <= refill_writes_q && enough;
      collision <= refill_writes_q && (refill_loop_hit_q ? !refill_loop_tag_equal_q : refill_collision_q);
      write_valid_q <= refill_writes_q;
      first_valid_q <= write_valid_q;
      second_valid_q <= first_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write_row_q <= refill_row_q;
    write_credit_q <= remaining;
    write_time_q <= time_at_loop;
    write_tag_q <= refill_tag_q;
    first_row_q <= write_row_q;
    first_credit_q <= write_credit_q;
    first_time_q <= write_time_q[3:0];
    first_tag_q <= write_tag_q;
    second_row_q <= first_row_q;
    second_credit_q <= first_credit_q;
    second_time_q <= first_time_q;
    second_tag_q <= first_tag_q;
  end

  // ROW AGES
  // Sixteen rows share a clock gate, which opens on a clear, an age tick or a write into the group.
  localparam int GROUP_ROWS = 16;

  for (genvar group = 0; group < ROWS / GROUP_ROWS; group++) begin : g_age
    logic       gated_clk;
    logic [1:0] row_age_q [GROUP_ROWS];

    irl_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || age_tick || (write_valid_q && (write_row_q[ROW_W-1:4] == 3'(group)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int offset = 0; offset < GROUP_ROWS; offset++) begin
        if (clear) begin
          row_age_q[offset] <= 2'd3;
        end else if (write_valid_q && (write_row_q == 7'(group * GROUP_ROWS + offset))) begin
          row_age_q[offset] <= 2'd0;
        end else if (age_tick && (row_age_q[offset] != 2'd3)) begin
          row_age_q[offset] <= row_age_q[offset] + 2'd1;
        end
      end
    end

    for (genvar offset = 0; offset < GROUP_ROWS; offset++) begin : g_row
      assign row_age[group * GROUP_ROWS + offset] = row_age_q[offset];
    end
  end

endmodule
