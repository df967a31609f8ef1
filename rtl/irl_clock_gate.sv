// Integrated clock gate of the kit, the only way in which the RTL gates a clock.
module irl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, so that shift clocks every flop
  output logic gated_clk
);

  ICGx2_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
