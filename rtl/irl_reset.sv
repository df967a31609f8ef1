// Reset synchronisers and the core reset tree of Solvang-IRL.
module irl_reset
  import irl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             test_mode,
  output logic [PIPES-1:0] pipe_rst_n,      // to each partition pin register
  output logic             top_rst_n,       // registered once more in the top
  output logic             ring_clear_n,    // ring_clk, asynchronous assertion
  output logic             ring_reset_n     // ring_clk, one plain stage after ring_clear_n
);

  logic core_sync_n;
  logic [2:0] tree_first;                   // west, east, south
  logic [PIPES-1:0] tree_pipe;
  logic tree_top;

  // CORE
  irl_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_sync_n)
  );

  // Both stages are plain flops, so assertion reaches every leaf on the same edge.
  always_ff @(posedge clk) begin
    tree_first <= {3{core_sync_n}};
    tree_pipe <= {{(PIPES/2){tree_first[1]}}, {(PIPES/2){tree_first[0]}}};
    tree_top <= tree_first[2];
  end

  assign pipe_rst_n = tree_pipe;
  assign top_rst_n = tree_top;

  // RING
  logic ring_sync_n;
  logic ring_stage;

  irl_reset_sync u_ring_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_sync_n)
  );

  // The synchroniser output falls asynchronously, so only asynchronous clears may take it. Synchronous
  // resets take it after a plain flop, as the core tree does.
  always_ff @(posedge ring_clk) begin
    ring_stage <= ring_sync_n;
  end

  assign ring_clear_n = ring_sync_n;
  assign ring_reset_n = ring_stage;

endmodule
