// Cycle count, refill and decay ticks and the refill time of a partition.
module irl_pipe_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  refill_shift,
  input  logic [4:0]  decay_shift,
  input  logic        decay_enable,
  output logic        refill_tick_early,   // refill tick at the edge after the coming one
  output logic        decay_tick,          // decay tick at the coming edge
  output logic        age_tick,            // refill time reaches a multiple of 2^30 at the coming edge
  output logic [31:0] refill_time          // refill ticks at the edges so far
);

  logic [31:0] count_q;                    // count of the edge after the coming one
  logic [31:0] count_next;
  logic [31:0] refill_mask;
  logic [31:0] decay_mask;
  logic        decay_tick_early;
  logic        refill_tick;                // refill tick at the coming edge

  // TICKS
  // Ticks are formed two edges ahead, so that the class buckets can register their refill and the
  // loops see flops rather than a 32-bit compare. Every edge ticks in reset, where the shift is 0.
  assign count_next = count_q + 32'd1;
  assign refill_mask = ~(32'hFFFF_FFFF << refill_shift);
  assign decay_mask = ~(32'hFFFF_FFFF << decay_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 32'd1;
      refill_tick_early <= 1'b1;
      refill_tick <= 1'b1;
      decay_tick_early <= 1'b0;
      decay_tick <= 1'b0;
    end else begin
      count_q <= count_next;
      refill_tick_early <= (count_next & refill_mask) == refill_mask;
      refill_tick <= refill_tick_early;
      decay_tick_early <= decay_enable && ((count_next & decay_mask) == decay_mask);
      decay_tick <= decay_tick_early;
    end
  end

  // REFILL TIME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_time <= 32'd0;
    end else if (refill_tick) begin
      refill_time <= refill_time + 32'd1;
    end
  end

  assign age_tick = refill_tick && (refill_time[29:0] == 30'h3FFF_FFFF);

endmodule
