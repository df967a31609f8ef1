module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

`ifdef SCAN_TOP
  localparam int PORTS = 68;
`else
  localparam int PORTS = 8;
`endif
  localparam int CHECKED_BITS = 96;          // compared at each scan output after the chain has filled
  localparam realtime PERIOD = 10.0;

  // CLOCKS
  // clk and ring_clk shift together at 100 MHz, as the tester drives them.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // DEVICE UNDER TEST
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
  irl_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .desc_valid     (8'd0),
    .desc_src       (512'd0),
    .desc_dst       (512'd0),
    .desc_vrf       (96'd0),
    .desc_class     (24'd0),
    .desc_icmp      (128'd0),
    .verdict_valid  (),
    .verdict_allow  (),
    .verdict_reason (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   (6'd0),
    .tck            (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .trst_n         (1'b0),
    .tdo            (),
    .tdo_en         (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  irl_pipe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .desc_valid     (1'b0),
    .desc_src       (64'd0),
    .desc_dst       (64'd0),
    .desc_vrf       (12'd0),
    .desc_class     (3'd0),
    .desc_icmp      (16'd0),
    .verdict_valid  (),
    .verdict_allow  (),
    .verdict_reason (),
    .agg_req_valid  (),
    .agg_req_class  (),
    .agg_grant      (1'b0),
    .cfg_req_valid  (1'b0),
    .cfg_req_write  (1'b0),
    .cfg_req_addr   (12'd0),
    .cfg_req_wdata  (32'd0),
    .cfg_rsp_valid  (),
    .cfg_rsp_error  (),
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
`endif

  // PATTERNS
  // Every chain gets its own pseudo-random bits, so that a short, long or crossed chain shows up as
  // a mismatch within the compared bits.
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + CHECKED_BITS;

  bit pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9E37_79B9 ^ (chain + 1) * 32'h0101_0101;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // SHIFT AND COMPARE
  // Bit m enters on rising edge m. Chain of length L shows it at scan_out after edge m + L - 1, through
  // its lockup latch in the low phase, so it is compared just before edge m + L. The latches hold a
  // bit for half a cycle and add no shift cycle.
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_fail [CHAINS];

  initial begin
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) first_fail[chain] = -1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) scan_in[FIRST_CHAIN + chain] = pattern[chain][cycle];
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        logic seen;
        logic expected;
        bit_index = cycle - LENGTH[chain];
        if (bit_index < 0 || bit_index >= CHECKED_BITS) continue;
        seen = scan_out[FIRST_CHAIN + chain];
        expected = pattern[chain][bit_index] ^ INVERTED[chain];
        if ($isunknown(seen)) unknown[chain]++;
        if (seen !== expected) begin
          mismatches[chain]++;
          if (first_fail[chain] < 0) first_fail[chain] = bit_index;
        end
      end
      #6;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, scan_out %s, %0d bits match", FIRST_CHAIN + chain, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "true", CHECKED_BITS);
      end
      else begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong (%0d unknown), first at bit %0d", FIRST_CHAIN + chain,
                 LENGTH[chain], mismatches[chain], CHECKED_BITS, unknown[chain], first_fail[chain]);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed > 0) $error("scan shift: %0d chains fail", failed);
    $finish;
  end

endmodule
