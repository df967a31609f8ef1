// Eight class buckets of the partition, one per traffic class, in flops.
module irl_class_buckets
  import irl_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               refill_tick_early, // refill tick at the edge after the coming one
  input  logic [8*32-1:0]    bucket_config,     // per class: BURST in [31:16], RATE in [15:0]
  input  logic               check_valid,       // stage 8, descriptor is checked
  input  logic [CLASS_W-1:0] check_class,
  input  logic               earlier_pass,      // offender, source and destination checks passed
  output logic               class_pass,        // stage 9
  output logic               request_valid,     // stage 9, aggregate request
  output logic [CLASS_W-1:0] request_class,
  output logic [8*16-1:0]    levels
);

  logic [15:0] level_q [8];
  logic [7:0]  nonzero;
  logic        level_ready;
  logic        debit;

  // CHECK
  for (genvar c = 0; c < 8; c++) begin : g_nonzero
    assign nonzero[c] = level_q[c] != 16'd0;
  end

  assign level_ready = nonzero[check_class];
  assign debit = check_valid && earlier_pass && level_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_pass <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      class_pass <= level_ready;
      request_valid <= debit;
    end
  end

  always_ff @(posedge clk) begin
    request_class <= check_class;
  end

  // LEVELS
  // The refill of the coming edge is registered a cycle ahead, and BURST with it, so that RATE and BURST
  // of one write take effect at the same edge. The plain and the debited level and their burst caps are
  // all formed from flops, so the late debit only selects.
  for (genvar c = 0; c < 8; c++) begin : g_class
    logic [15:0] rate;
    logic [15:0] burst;
    logic [15:0] burst_q;
    logic [15:0] gain_q;
    logic [15:0] gain_less_q;
    logic [15:0] plain;
    logic [15:0] debited;
    logic [17:0] headroom;
    logic        plain_over;
    logic        debited_over;
    logic        debit_here;

    assign rate = bucket_config[32*c +: 16];
    assign burst = bucket_config[32*c+16 +: 16];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gain_q <= 16'd0;
        gain_less_q <= 16'hFFFF;
        burst_q <= 16'd0;
      end else begin
        burst_q <= burst;
        gain_q <= refill_tick_early ? rate : 16'd0;
        gain_less_q <= refill_tick_early ? (rate - 16'd1) : 16'hFFFF;
      end
    end

    // The debited sum wraps below zero only when the level is 0, and then no debit is made.
    assign plain = level_q[c] + gain_q;
    assign debited = level_q[c] + gain_less_q;
    assign headroom = {2'b00, level_q[c]} + {2'b00, gain_q} + {2'b00, ~burst_q};
    assign plain_over = headroom >= 18'h10000;
    assign debited_over = headroom >= 18'h10001;
    assign debit_here = debit && (check_class == 3'(c));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        level_q[c] <= 16'd0;
      end else if (debit_here) begin
        level_q[c] <= debited_over ? burst_q : debited;
      end else begin
        level_q[c] <= plain_over ? burst_q : plain;
      end
    end

    assign levels[16*c +: 16] = level_q[c];
  end

endmodule
