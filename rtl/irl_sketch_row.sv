// One count-min sketch row: 128 words of four 16-bit counters, each word with a decay age in flops.
module irl_sketch_row
  import irl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      clear,           // every age to 3
  input  logic                      decay_tick,      // decay tick at the coming edge
  input  logic                      lookup_valid,    // stage 2
  input  logic [SKETCH_INDEX_W-1:0] lookup_index,
  output logic [15:0]               count,           // stage 5, incremented counter
  input  logic                      mbist_clear,
  input  logic                      mbist_op_valid,
  input  logic                      mbist_op_write,
  input  logic [MBIST_ADDR_W-1:0]   mbist_addr,
  input  logic                      mbist_data,
  output logic                      mbist_fail
);

  localparam int WORDS = 128;

  logic [63:0]               read_data;
  logic                      read_valid_q;        // stage 3
  logic [SKETCH_INDEX_W-1:0] read_index_q;
  logic                      update_valid_q;      // stage 4
  logic [SKETCH_INDEX_W-1:0] update_index_q;
  logic [63:0]               update_word_q;
  logic [1:0]                update_age_q;
  logic                      from_write_q;
  logic                      from_first_q;
  logic                      from_second_q;
  logic                      write_valid_q;       // stage 5
  logic [6:0]                write_address_q;
  logic [63:0]               write_word_q;
  logic                      write_tick_q;        // a decay tick fell at the edge that loaded stage 5
  logic                      first_valid_q;       // stage 6
  logic [6:0]                first_address_q;
  logic [63:0]               first_word_q;
  logic [63:0]               second_word_q;       // stage 7
  logic [1:0]                word_age [WORDS];
  logic [6:0]                read_word;
  logic [1:0]                stored_age;
  logic [1:0]                next_age;
  logic                      hit_update;
  logic                      hit_write;
  logic                      hit_first;
  logic [63:0]               source_word;
  logic [1:0]                age;
  logic [63:0]               decayed_word;
  logic [63:0]               updated_word;
  logic [15:0]               updated_count;

  // MEMORY
  irl_sram_2p_128x64 u_sram (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_enable    (lookup_valid),
    .read_address   (lookup_index[8:2]),
    .read_data      (read_data),
    .write_enable   (write_valid_q),
    .write_address  (write_address_q),
    .write_data     (write_word_q),
    .mbist_clear    (mbist_clear),
    .mbist_op_valid (mbist_op_valid),
    .mbist_op_write (mbist_op_write),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_fail     (mbist_fail)
  );

  // STAGE 3 READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_index_q <= lookup_index;
  end

  // BYPASS MATCH
  // The three younger writers of a word have not reached the memory when it is read. Matches are made
  // on the word address alone and registered, so the update stage only selects.
  assign read_word = read_index_q[8:2];
  assign hit_update = update_valid_q && (update_index_q[8:2] == read_word);
  assign hit_write = write_valid_q && (write_address_q == read_word);
  assign hit_first = first_valid_q && (first_address_q == read_word);

  // AGE LOOKAHEAD
  // The age is wanted as it stands after the next edge, which may bring the write of this word. A word's
  // age counts the decay ticks after its writer's age edge: the tick that loaded the write register and
  // the tick at the write.
  assign stored_age = word_age[read_word];

  always_comb begin
    if (hit_write) begin
      next_age = {1'b0, write_tick_q} + {1'b0, decay_tick};
    end else if (decay_tick && (stored_age != 2'd3)) begin
      next_age = stored_age + 2'd1;
    end else begin
      next_age = stored_age;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    update_index_q <= read_index_q;
    update_word_q <= read_data;
    update_age_q <= next_age;
    from_write_q <= hit_update;
    from_first_q <= hit_write;
    from_second_q <= hit_first;
  end

  // STAGE 4 UPDATE LOOP
  always_comb begin
    if (from_write_q) begin
      source_word = write_word_q;
    end else if (from_first_q) begin
      source_word = first_word_q;
    end else if (from_second_q) begin
      source_word = second_word_q;
    end else begin
      source_word = update_word_q;
    end
  end

  // A word taken from the write register was aged up to the edge before this one, so its age is the tick
  // at this edge.
  assign age = from_write_q ? {1'b0, write_tick_q} : update_age_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [15:0] counter;
    logic [15:0] decayed;
    assign counter = source_word[16*lane +: 16];
    assign decayed = (age == 2'd3) ? 16'd0 : (counter >> age);
    assign decayed_word[16*lane +: 16] = decayed;
  end

  always_comb begin
    updated_count = decayed_word[16*update_index_q[1:0] +: 16];
    if (updated_count != 16'hFFFF) begin
      updated_count = updated_count + 16'd1;
    end
    // The lane is picked by compare, because Verilator misreads the netlist form of a variable part-select
    // on the left.
    updated_word = decayed_word;
    for (int lane = 0; lane < 4; lane++) begin
      if (update_index_q[1:0] == 2'(lane)) begin
        updated_word[16*lane +: 16] = updated_count;
      end
    end
  end

  // STAGE 5 WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      first_valid_q <= 1'b0;
    end else begin
      write_valid_q <= update_valid_q;
      first_valid_q <= write_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= update_index_q[8:2];
    write_word_q <= updated_word;
    write_tick_q <= decay_tick;
    count <= updated_count;
    first_address_q <= write_address_q;
    first_word_q <= write_word_q;
    second_word_q <= first_word_q;
  end

  // AGES
  // Sixteen words share a clock gate, which opens on a clear, a decay tick or a write into the group.
  // Within the group each word keeps its own select.
  localparam int GROUP_WORDS = 16;

  for (genvar group = 0; group < WORDS / GROUP_WORDS; group++) begin : g_age
    logic       gated_clk;
    logic [1:0] age_q [GROUP_WORDS];

    irl_clock_gate u_gate (
      .clk         (clk),
      .enable      (clear || decay_tick || (write_valid_q && (write_address_q[6:4] == 3'(group)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // A write restarts the age from the tick that loaded the write register, and a tick at the write
    // then counts as at any other edge.
    always_ff @(posedge gated_clk) begin
      for (int offset = 0; offset < GROUP_WORDS; offset++) begin
        logic [1:0] base;
        base = (write_valid_q && (write_address_q == 7'(group * GROUP_WORDS + offset))) ? {1'b0, write_tick_q} : age_q[offset];
        if (clear) begin
          age_q[offset] <= 2'd3;
        end else if (decay_tick && (base != 2'd3)) begin
          age_q[offset] <= base + 2'd1;
        end else begin
          age_q[offset] <= base;
        end
      end
    end

    for (genvar offset = 0; offset < GROUP_WORDS; offset++) begin : g_word
      assign word_age[group * GROUP_WORDS + offset] = age_q[offset];
    end
  end

endmodule
