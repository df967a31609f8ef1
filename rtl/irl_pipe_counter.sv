// Statistics counter of 32 bits whose carry into the upper half is registered.
module irl_pipe_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] value
);

  logic low_full_q;    // low half is all ones

  // The flag is formed from the old low half, so the upper half counts on the same edge as a plain
  // 32-bit counter would, without a carry through all 32 bits.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      value <= 32'd0;
      low_full_q <= 1'b0;
    end else if (increment) begin
      value[15:0] <= value[15:0] + 16'd1;
      low_full_q <= value[15:0] == 16'hFFFE;
      if (low_full_q) begin
        value[31:16] <= value[31:16] + 16'd1;
      end
    end
  end

endmodule
