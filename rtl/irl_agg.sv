// Aggregate class buckets shared by the eight partitions.
module irl_agg
  import irl_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [PIPES-1:0]          req_valid,       // partition registers, edge 9
  input  logic [PIPES*CLASS_W-1:0]  req_class,
  input  logic [4:0]                refill_shift,
  input  logic [(1<<CLASS_W)*32-1:0] bucket,        // {BURST, RATE} per class
  output logic [PIPES-1:0]          grant,           // edge 11
  output logic [(1<<CLASS_W)*16-1:0] level
);

  localparam int CLASSES = 1 << CLASS_W;
  localparam int COUNT_W = $clog2(PIPES + 1);
  localparam int RANK_W = $clog2(PIPES);
  localparam int SUM_W = 18;

  // TIME BASE
  logic [31:0] cycle;                              // count of the next edge plus two
  logic [31:0] shift_mask;
  logic tick_ahead;                                // refill tick at the edge after next

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 32'd2;
      shift_mask <= '0;
      tick_ahead <= 1'b1;
    end else begin
      cycle <= cycle + 32'd1;
      shift_mask <= (32'd1 << refill_shift) - 32'd1;
      tick_ahead <= &(cycle | ~shift_mask);
    end
  end

  // REFILL FOR THE NEXT EDGE
  logic [CLASSES-1:0][15:0] rate_now;
  logic [CLASSES-1:0][15:0] capped_rate;           // min(BURST, r)
  logic [CLASSES-1:0][15:0] burst_now;
  logic [CLASSES-1:0][SUM_W-1:0] headroom;         // BURST - r

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_now <= '0;
      capped_rate <= '0;
      burst_now <= '0;
      headroom <= '0;
    end else begin
      for (int c = 0; c < CLASSES; c++) begin
        logic [15:0] rate;
        logic [15:0] burst;
        rate = tick_ahead ? bucket[32*c +: 16] : 16'd0;
        burst = bucket[32*c+16 +: 16];
        rate_now[c] <= rate;
        capped_rate[c] <= (rate < burst) ? rate : burst;
        burst_now[c] <= burst;
        headroom[c] <= SUM_W'(burst) - SUM_W'(rate);
      end
    end
  end

  // AI STAGE
  logic [PIPES-1:0] in_valid;
  logic [PIPES-1:0][CLASS_W-1:0] in_class;
  logic [PIPES-1:0][PIPES-1:0] in_same;            // in_same[p][q]: q requests p's class
  logic [CLASSES-1:0][COUNT_W-1:0] in_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_class <= '0;
      in_same <= '0;
      in_count <= '0;
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        in_valid[p] <= req_valid[p];
        in_class[p] <= req_class[CLASS_W*p +: CLASS_W];
        for (int q = 0; q < PIPES; q++) begin
          in_same[p][q] <= req_valid[q] && (req_class[CLASS_W*q +: CLASS_W] == req_class[CLASS_W*p +: CLASS_W]);
        end
      end
      for (int c = 0; c < CLASSES; c++) begin
        logic [COUNT_W-1:0] count;
        count = '0;
        for (int p = 0; p < PIPES; p++) begin
          count = count + COUNT_W'(req_valid[p] && (req_class[CLASS_W*p +: CLASS_W] == CLASS_W'(c)));
        end
        in_count[c] <= count;
      end
    end
  end

  // ROTATING ORDER
  logic [RANK_W-1:0] first;                        // P

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else if (|in_valid) begin
      first <= first + RANK_W'(1);
    end
  end

  // Rank of each requester among the requesters of its class, counted from P.
  logic [PIPES-1:0][RANK_W-1:0] rank;

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      logic [RANK_W-1:0] own_place;
      rank[p] = '0;
      own_place = RANK_W'(p) - first;
      for (int q = 0; q < PIPES; q++) begin
        logic [RANK_W-1:0] place;
        place = RANK_W'(q) - first;
        if (q != p && in_same[p][q] && place < own_place) begin
          rank[p] = rank[p] + RANK_W'(1);
        end
      end
    end
  end

  // AG STAGE
  logic [CLASSES-1:0][15:0] level_q;
  logic [CLASSES-1:0] enough;                      // L >= k
  logic [CLASSES-1:0][15:0] level_next;

  // BURST and the refill are registered an edge ahead, so the loop adds only the level and the count.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      logic [15:0] sum;                            // used only when it fits under BURST
      logic [SUM_W-1:0] room;                      // BURST - (L + r - k)
      enough[c] = (level_q[c] >= 16'(in_count[c]));
      sum = level_q[c] + rate_now[c] - 16'(in_count[c]);
      room = headroom[c] - SUM_W'(level_q[c]) + SUM_W'(in_count[c]);
      if (!enough[c]) begin
        level_next[c] = capped_rate[c];
      end else if (room[SUM_W-1]) begin
        level_next[c] = burst_now[c];
      end else begin
        level_next[c] = sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= '0;
      grant <= '0;
    end else begin
      level_q <= level_next;
      // Without enough tokens the level is below eight, so its low bits suffice.
      for (int p = 0; p < PIPES; p++) begin
        grant[p] <= in_valid[p] && (enough[in_class[p]] || (rank[p] < level_q[in_class[p]][RANK_W-1:0]));
      end
    end
  end

  assign level = level_q;

endmodule
