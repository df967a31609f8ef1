// Offender flag: the smallest incremented counter over the sketch rows against the threshold.
module irl_sketch_min
  import irl_pkg::*;
(
  input  logic                    clk,
  input  logic [SKETCH_ROWS*16-1:0] count,       // stage 5
  input  logic [15:0]             threshold,
  output logic                    offender       // stage 6
);

  logic [SKETCH_ROWS-1:0] above;

  // The minimum is above the threshold exactly when every row is, which saves the compare tree.
  for (genvar r = 0; r < SKETCH_ROWS; r++) begin : g_row
    assign above[r] = count[16*r +: 16] > threshold;
  end

  always_ff @(posedge clk) begin
    offender <= &above;
  end

endmodule
