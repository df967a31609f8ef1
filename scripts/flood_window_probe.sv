// Flood window probe: bound into irl_top beside the testbench's workload run. At every rising core edge
// it samples the eight descriptor valids and verdict valids, and prints the edges at which every pipe's
// valid is first and last high in one unbroken run, the first edge with every verdict valid high, and the
// number of edges inside the given window (+window_from_ns, +window_to_ns) at which any valid is low.
module flood_window_probe (
  input logic       clk,
  input logic [7:0] desc_valid,
  input logic [7:0] verdict_valid
);
  real from_ns, to_ns;
  bit  windowed;
  longint edges, in_window, low_in_window;
  real run_start, run_end, best_start, best_end, verdict_first;
  bit  in_run;

  initial begin
    windowed = $value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns);
    edges = 0; in_window = 0; low_in_window = 0; in_run = 0;
    best_start = -1.0; best_end = -1.0; verdict_first = -1.0;
  end

  always @(posedge clk) begin
    real now;
    now = $realtime;
    edges++;
    if (desc_valid == 8'hFF) begin
      if (!in_run) begin in_run = 1; run_start = now; end
      run_end = now;
      if (run_end - run_start > best_end - best_start) begin best_start = run_start; best_end = run_end; end
    end else begin
      in_run = 0;
    end
    if (verdict_valid == 8'hFF && verdict_first < 0.0 && best_start >= 0.0) verdict_first = now;
    if (windowed && now >= from_ns && now <= to_ns) begin
      in_window++;
      if (desc_valid != 8'hFF) begin
        low_in_window++;
        if (low_in_window <= 5) $display("WINDOW_LOW %0.3f desc_valid=%b", now, desc_valid);
      end
    end
  end

  final begin
    $display("WINDOW_RUN %0.3f %0.3f", best_start, best_end);
    $display("WINDOW_VERDICT_FIRST %0.3f", verdict_first);
    $display("WINDOW_EDGES %0d", edges);
    if (windowed) $display("WINDOW_CHECK %0.3f %0.3f edges=%0d low=%0d", from_ns, to_ns, in_window, low_in_window);
  end
endmodule

bind irl_top flood_window_probe u_flood_window_probe (
  .clk           (clk),
  .desc_valid    (desc_valid),
  .verdict_valid (verdict_valid)
);
