module irl_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import irl_hash_pkg::*;
  import irl_model_pkg::*;
  import irl_tb_pkg::*;
  import irl_tb_tests_pkg::*;

  // CLOCKS
  // The three clocks start at unrelated phases and never line up.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  real period_ns = 0.833;
  realtime clock_high = 0.416;
  realtime clock_low = 0.417;
  int period_ps = 833;
  int watchdog_us = 400;
  irl_tests tests;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clock_high = (period_ps / 2) / 1000.0;
    clock_low = (period_ps - period_ps / 2) / 1000.0;
    clock_period = period_ps / 1000.0;
    #0.137;
    forever begin
      clk = 1'b1;
      #(clock_high);
      clk = 1'b0;
      #(clock_low);
    end
  end

  initial begin
    #3.71;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #11.3;
    forever #20.0 tck = ~tck;
  end

  // DEVICE UNDER TEST
  logic rst_n;
  logic [7:0] desc_valid;
  logic [511:0] desc_src;
  logic [511:0] desc_dst;
  logic [95:0] desc_vrf;
  logic [23:0] desc_class;
  logic [127:0] desc_icmp;
  logic [7:0] verdict_valid;
  logic [7:0] verdict_allow;
  logic [23:0] verdict_reason;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic [5:0] ring_node_id;
  logic tms;
  logic tdi;
  logic trst_n;
  logic tdo;
  logic tdo_en;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;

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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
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

  // BENCH
  irl_tb_core core (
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
    .verdict_reason (verdict_reason)
  );

  irl_tb_ring ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id)
  );

  irl_tb_tap tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // RUN
  initial begin
    $timeformat(-9, 3, " ns", 14);
    tests = new();
    tests.run();
  end

  // scan inputs carry noise in the random runs, which scan_en = 0 must hide
  always @(negedge clk)
    if (test_name == "random") scan_in = {random.next(), 4'(random.below(16))};

  // WATCHDOG
  always @(posedge clk)
    if (error_count >= error_limit && !finished) begin
      note("too many errors, stopping");
      finish_run();
    end

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 400;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 12;
    #(watchdog_us * 1000.0);
    report_error($sformatf("watchdog: run still going after %0d us", watchdog_us));
    finish_run();
  end

endmodule
