module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef RESET_PARTITION
  localparam int PIPES = 1;
  localparam int CORE_KNOWN = 2;             // rising clk edges after rst_n falls: pin register, then outputs
`else
  localparam int PIPES = 8;
  localparam int CORE_KNOWN = 4;             // the interface's edge for verdict_valid low in reset
`endif
  localparam int SCAN_KNOWN = 16;            // rising clk edges after rst_n rises, scan_en low
  localparam int DESCRIPTORS = 64;           // a pipe
  localparam realtime RESET_FALL = 0.05;
  localparam realtime CORE_RELEASE = 100.0;
  localparam realtime RING_RELEASE = 85.0;
  localparam realtime TAP_RELEASE = 90.0;
  localparam realtime RUN_END = 3000.0;

  // CLOCKS
  // Functional periods at unrelated phases. Every register starts unknown.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.137;
    forever begin
      clk = 1'b1;
      #0.416;
      clk = 1'b0;
      #0.417;
    end
  end

  initial begin
    #3.71;
    forever #5.0 ring_clk = ~ring_clk;
  end

  initial begin
    #11.3;
    forever #20.0 tck = ~tck;
  end

  // RESETS
  // The three resets fall together just after the start, each with an edge that the asynchronous
  // clears see, and rise at unrelated times.
  logic rst_n;
  logic ring_rst_n;
  logic trst_n;

  initial begin
    #(RESET_FALL);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      #(CORE_RELEASE) rst_n = 1'b1;
      #(RING_RELEASE) ring_rst_n = 1'b1;
      #(TAP_RELEASE) trst_n = 1'b1;
    join
  end

  // DEVICE UNDER TEST
  logic [PIPES-1:0] desc_valid = '0;
  logic [PIPES*64-1:0] desc_src = '0;
  logic [PIPES*64-1:0] desc_dst = '0;
  logic [PIPES*12-1:0] desc_vrf = '0;
  logic [PIPES*3-1:0] desc_class = '0;
  logic [PIPES*16-1:0] desc_icmp = '0;
  wire [PIPES-1:0] verdict_valid;
  wire [PIPES-1:0] verdict_allow;
  wire [PIPES*3-1:0] verdict_reason;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

`ifdef RESET_PARTITION
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire agg_req_valid;
  wire cfg_rsp_valid;
  wire cfg_rsp_error;

  irl_pipe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_src       (desc_src),
    .desc_dst       (desc_dst),
    .desc_vrf       (desc_vrf),
    .desc_class     (desc_class),
    .desc_icmp      (desc_icmp),
    .verdict_valid  (verdict_valid),
    .verdict_allow  (verdict_allow),
    .verdict_reason (verdict_reason),
    .agg_req_valid  (agg_req_valid),
    .agg_req_class  (),
    .agg_grant      (1'b0),
    .cfg_req_valid  (1'b0),
    .cfg_req_write  (1'b0),
    .cfg_req_addr   (12'd0),
    .cfg_req_wdata  (32'd0),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_error  (cfg_rsp_error),
    .cfg_rsp_rdata  (),
    .mbist_active   (1'b0),
    .mbist_clear    (1'b0),
    .mbist_op_valid (1'b0),
    .mbist_op_write (1'b0),
    .mbist_addr     (7'd0),
    .mbist_data     (1'b0),
    .mbist_fail     (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  logic [67:0] scan_in = '0;
  wire [67:0] scan_out;
  wire ring_out_valid;
  wire tdo;
  wire tdo_en;
  logic tms = 1'b1;
  logic tdi = 1'b0;

  irl_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_src       (desc_src),
    .desc_dst       (desc_dst),
    .desc_vrf       (desc_vrf),
    .desc_class     (desc_class),
    .desc_icmp      (desc_icmp),
    .verdict_valid  (verdict_valid),
    .verdict_allow  (verdict_allow),
    .verdict_reason (verdict_reason),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .ring_node_id   (6'd5),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // DESCRIPTORS
  // A burst on every pipe once the core takes descriptors, so that verdicts leave the pipeline too.
  bit [63:0] state = 64'h2545_F491_4F6C_DD1D;

  function automatic bit [63:0] next_word(inout bit [63:0] x);
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  initial begin
    wait (rst_n === 1'b1);
    repeat (8) @(posedge clk);
    repeat (DESCRIPTORS) begin
      @(negedge clk);
      desc_valid = {PIPES{1'b1}};
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        desc_src[pipe*64 +: 64] = next_word(state);
        desc_dst[pipe*64 +: 64] = next_word(state);
        desc_vrf[pipe*12 +: 12] = 12'(next_word(state));
        desc_class[pipe*3 +: 3] = 3'(next_word(state));
        desc_icmp[pipe*16 +: 16] = 16'h0300;
      end
    end
    @(negedge clk);
    desc_valid = '0;
  end

`ifndef RESET_PARTITION
  // TAP
  // Test-Logic-Reset, IDCODE through Shift-DR, the instruction register through Shift-IR, and back.
  task automatic tap_step(input bit select, input bit data = 1'b0);
    @(negedge tck);
    tms = select;
    tdi = data;
  endtask

  initial begin
    wait (trst_n === 1'b1);
    repeat (4) tap_step(1'b1);

    // IDCODE, 32 bits
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    repeat (32) tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);

    // instruction register, 4 bits of BYPASS
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    repeat (4) tap_step(1'b0, 1'b1);
    tap_step(1'b1, 1'b1);
    tap_step(1'b1);
    tap_step(1'b0);

    repeat (5) tap_step(1'b1);
  end
`endif

  // CHECKS
  int core_edges = 0;
  int edges_after_release = 0;
  int shift_enabled = 0;
  int verdicts = 0;
  int failures = 0;
  realtime last_unknown [string];
  bit [$bits(scan_out)-1:0] unknown_chains = '0;
  bit [$bits(scan_out)-1:0] ungated_chains = '0;
  int ungated_samples = 0;

  function automatic void unknown(string name);
    if (!last_unknown.exists(name) || last_unknown[name] < $realtime - 1.0) begin
      if (failures < 20) $display("%t: %s unknown", $realtime, name);
    end
    last_unknown[name] = $realtime;
    failures++;
  endfunction

  always @(posedge clk) begin
    core_edges++;
    if (rst_n === 1'b1) edges_after_release++;
  end

  always @(negedge clk) begin
    for (int pipe = 0; pipe < PIPES; pipe++) verdicts += verdict_valid[pipe] === 1'b1;
    if (core_edges >= CORE_KNOWN) begin
      if ($isunknown(verdict_valid)) unknown("verdict_valid");
      if ($isunknown(verdict_allow)) unknown("verdict_allow");
      if ($isunknown(verdict_reason)) unknown("verdict_reason");
`ifdef RESET_PARTITION
      if ($isunknown(agg_req_valid)) unknown("agg_req_valid");
      if ($isunknown({cfg_rsp_valid, cfg_rsp_error})) unknown("cfg_rsp_valid or cfg_rsp_error");
`endif
    end
    // Chain ends are gated by scan_en, and the top's functional constraints rely on it: with scan_en
    // low every scan output is 0 from the first edge on, reset or not.
    if (core_edges > 0 && scan_en === 1'b0 && scan_out !== '0) begin
      ungated_samples++;
      for (int chain = 0; chain < $bits(scan_out); chain++) ungated_chains[chain] |= scan_out[chain] !== 1'b0;
    end
    if (edges_after_release >= SCAN_KNOWN && scan_en === 1'b0 && $isunknown(scan_out)) begin
      unknown("scan_out");
      for (int chain = 0; chain < $bits(scan_out); chain++) unknown_chains[chain] |= $isunknown(scan_out[chain]);
    end
  end

`ifndef RESET_PARTITION
  // ring_out_valid clears with the ring reset, and the TAP outputs with trst_n.
  always @(negedge ring_clk) begin
    if ($realtime > 0.0 && $isunknown(ring_out_valid)) unknown("ring_out_valid");
  end

  always @(posedge tck) begin
    if ($isunknown(tdo_en)) unknown("tdo_en");
    if (tdo_en === 1'b1) begin
      shift_enabled++;
      if ($isunknown(tdo)) unknown("tdo");
    end
  end
`endif

  initial begin
    $timeformat(-9, 3, " ns", 12);
    #(RUN_END);
    $display("reset check: verdicts from rising clk edge %0d after rst_n falls, scan_out from edge %0d after it rises",
             CORE_KNOWN, SCAN_KNOWN);
    $display("reset check: %0d verdicts for %0d descriptors", verdicts, DESCRIPTORS * PIPES);
    if (verdicts != DESCRIPTORS * PIPES) failures++;
`ifndef RESET_PARTITION
    $display("reset check: ring_out_valid and tdo_en from their resets on, tdo over %0d tck cycles with tdo_en high",
             shift_enabled);
    if (shift_enabled < 36) begin
      $display("reset check: the TAP shifted only %0d cycles", shift_enabled);
      failures++;
    end
`endif
    foreach (last_unknown[name]) $display("reset check: %s last unknown at %t", name, last_unknown[name]);
    for (int chain = 0; chain < $bits(scan_out); chain++) begin
      if (unknown_chains[chain]) $display("reset check: scan_out[%0d] unknown", chain);
    end
    for (int chain = 0; chain < $bits(scan_out); chain++) begin
      if (ungated_chains[chain]) $display("reset check: scan_out[%0d] not held at 0 with scan_en low", chain);
    end
    if (ungated_samples == 0) $display("reset check: every scan output held at 0 with scan_en low");
    if (failures > 0 || ungated_samples > 0) begin
      $error("reset check: %0d unknown samples, %0d samples with a scan output not at 0", failures, ungated_samples);
    end else begin
      $display("reset check: no unknown control output");
    end
    $finish;
  end

endmodule
