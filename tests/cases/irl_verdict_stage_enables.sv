// Verdict stage with the reason registers loaded only behind a valid descriptor.
module irl_verdict
  import irl_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                stats_clear,
  input  logic                valid,                  // stage 9
  input  logic                unavailable,
  input  logic                steal,
  input  logic                offender,
  input  logic                source_pass,
  input  logic                destination_pass,
  input  logic                class_pass,
  input  logic                grant,                  // stage 12
  input  logic                monitor,                // every valid verdict allowed
  input  logic                source_collision,
  input  logic                destination_collision,
  output logic                verdict_valid,          // stage 13
  output logic                verdict_allow,
  output logic [REASON_W-1:0] verdict_reason,
  output logic [8*32-1:0]     verdict_counts,
  output logic [31:0]         source_collisions,
  output logic [31:0]         destination_collisions
);

  logic [REASON_W-1:0] local_reason;
  logic [12:10]        valid_q;
  logic [REASON_W-1:0] reason_q [10:12];
  logic [REASON_W-1:0] final_reason;

  // LOCAL REASON
  always_comb begin
    if (unavailable) begin
      local_reason = REASON_UNAVAILABLE;
    end else if (steal) begin
      local_reason = REASON_PROFILE_BUSY;
    end else if (offender) begin
      local_reason = REASON_OFFENDER;
    end else if (!source_pass) begin
      local_reason = REASON_SOURCE;
    end else if (!destination_pass) begin
      local_reason = REASON_DESTINATION;
    end else if (!class_pass) begin
      local_reason = REASON_CLASS;
    end else begin
      local_reason = REASON_ALLOW;
    end
  end

  // AGGREGATE WAIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[11:10], valid};
    end
  end

  always_ff @(posedge clk) begin
    if (valid) reason_q[10] <= local_reason;
    if (valid_q[10]) reason_q[11] <= reason_q[10];
    if (valid_q[11]) reason_q[12] <= reason_q[11];
  end

  // OUTPUT
  assign final_reason = ((reason_q[12] == REASON_ALLOW) && !grant) ? REASON_AGGREGATE : reason_q[12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      verdict_allow <= 1'b0;
      verdict_reason <= REASON_ALLOW;
    end else begin
      verdict_valid <= valid_q[12];
      verdict_allow <= valid_q[12] && (monitor || (final_reason == REASON_ALLOW));
      verdict_reason <= valid_q[12] ? final_reason : REASON_ALLOW;
    end
  end

  // STATISTICS
  for (genvar k = 0; k < 8; k++) begin : g_count
    irl_pipe_counter u_count (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (stats_clear),
      .increment (valid_q[12] && (final_reason == 3'(k))),
      .value     (verdict_counts[32*k +: 32])
    );
  end

  irl_pipe_counter u_source_collisions (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (stats_clear),
    .increment (source_collision),
    .value     (source_collisions)
  );

  irl_pipe_counter u_destination_collisions (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (stats_clear),
    .increment (destination_collision),
    .value     (destination_collisions)
  );

endmodule
