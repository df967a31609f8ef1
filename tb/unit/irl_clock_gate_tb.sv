`timescale 1ns/1ps

module irl_clock_gate_tb;

  localparam int SLOTS = 16;              // widest clock phase in ns
  localparam int RANDOM_CYCLES = 20000;
  localparam int SHOWN_FAILURES = 12;

  // DESIGN
  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;

  irl_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // CHECK STATE
  int      cases = 0;
  int      failures = 0;
  int      rises = 0;
  bit      watching = 1'b0;
  string   reason = "";
  realtime clock_edge_time = 0.0;

  function automatic void note(input string text);
    if (reason == "") reason = text;
  endfunction

  // GATED CLOCK EDGES
  // Every move of the gated clock must land on a clock edge and follow it, so that a glitch, a late
  // start or a cut pulse shows here even when it lasts no time at all.
  always @(gated_clk) begin
    if (watching) begin
      if (gated_clk === 1'b1) rises++;
      if (gated_clk !== clk || $realtime != clock_edge_time) begin
        note($sformatf("gated clock went %b at %0.2f ns with the clock %b since %0.2f ns", gated_clk,
                       $realtime, clk, clock_edge_time));
      end
    end
  end

  function automatic void sample(input logic expected, input string where);
    if (gated_clk !== expected) begin
      note($sformatf("gated clock %b %s at %0.2f ns, expected %b", gated_clk, where, $realtime, expected));
    end
  endfunction

  // ONE CLOCK CYCLE
  // The cycle starts a quarter ns after the previous fall. Slot i of a phase sets the enables half a ns
  // after its edge plus i ns, so no change ever meets a clock edge, and each slot is sampled a quarter ns
  // later. Bit i of each vector is the value for slot i.
  task automatic cycle(input string name, input int low_width, input int high_width,
                       input logic [SLOTS-1:0] low_enable, input logic [SLOTS-1:0] low_test,
                       input logic [SLOTS-1:0] high_enable, input logic [SLOTS-1:0] high_test);
    logic expected;

    expected = low_enable[low_width-1] | low_test[low_width-1];
    reason = "";
    rises = 0;

    for (int slot = 0; slot < low_width; slot++) begin
      #0.25;
      enable = low_enable[slot];
      test_enable = low_test[slot];
      #0.25;
      sample(1'b0, "with the clock low");
      if (slot < low_width - 1) #0.5;
    end
    #0.25;
    clock_edge_time = $realtime;
    clk = 1'b1;
    #0.25;
    sample(expected, "after the rise");

    for (int slot = 0; slot < high_width; slot++) begin
      #0.25;
      enable = high_enable[slot];
      test_enable = high_test[slot];
      #0.25;
      sample(expected, "with the clock high");
      if (slot < high_width - 1) #0.5;
    end
    #0.25;
    clock_edge_time = $realtime;
    clk = 1'b0;
    #0.25;
    sample(1'b0, "after the fall");

    if (reason == "" && rises != int'(expected)) begin
      note($sformatf("%0d rising edges of the gated clock, expected %0d", rises, int'(expected)));
    end
    cases++;
    if (reason != "") begin
      failures++;
      if (failures <= SHOWN_FAILURES) $display("wrong: %s, cycle %0d: %s", name, cases, reason);
    end
  endtask

  // A phase whose value flips from slot to slot with the given chance in percent.
  function automatic logic [SLOTS-1:0] wander(input logic start, input int flip_percent);
    logic [SLOTS-1:0] value;
    logic level = start;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ($urandom_range(99) < flip_percent) level = !level;
      value[slot] = level;
    end
    return value;
  endfunction

  function automatic int pick_rate();
    case ($urandom_range(3))
      0: return 0;
      1: return 10;
      2: return 30;
      default: return 60;
    endcase
  endfunction

  initial begin
    logic [SLOTS-1:0] low_enable;
    logic [SLOTS-1:0] low_test;
    logic [SLOTS-1:0] high_enable;
    logic [SLOTS-1:0] high_test;

    #1;
    watching = 1'b1;
    #0.25;

    // ENABLE HELD
    repeat (4) cycle("enable held high", 8, 8, '1, '0, '1, '0);
    repeat (4) cycle("enable held low", 8, 8, '0, '0, '0, '0);

    // ENABLE MOVES WITH THE CLOCK HIGH
    cycle("enable rises while the clock is high", 8, 8, '0, '0, 16'hfff0, '0);
    cycle("enable high after a rise in the high phase", 8, 8, '1, '0, '1, '0);
    cycle("enable falls while the clock is high", 8, 8, '1, '0, 16'h000f, '0);
    cycle("enable low after a fall in the high phase", 8, 8, '0, '0, '0, '0);
    cycle("enable pulse while the clock is high", 8, 8, '0, '0, 16'h0018, '0);
    cycle("enable drop while the clock is high", 8, 8, '1, '0, 16'hffe7, '0);
    cycle("enable rises just after the rise", 8, 8, '0, '0, '1, '0);
    cycle("enable falls just after the rise", 8, 8, '1, '0, '0, '0);
    cycle("enable rises just before the fall", 8, 8, '0, '0, 16'h0080, '0);
    cycle("enable falls just before the fall", 8, 8, '1, '0, 16'h007f, '0);

    // ENABLE MOVES WITH THE CLOCK LOW
    cycle("enable toggles with the clock low, ends high", 8, 8, 16'h0085, '0, '0, '0);
    cycle("enable toggles with the clock low, ends low", 8, 8, 16'h007a, '0, '1, '0);
    cycle("enable rises just before the rise", 8, 8, 16'h0080, '0, '0, '0);
    cycle("enable falls just before the rise", 8, 8, 16'h007f, '0, '1, '0);
    cycle("enable rises just after the fall", 8, 8, '1, '0, '0, '0);

    // TEST ENABLE
    repeat (4) cycle("test enable with enable low", 8, 8, '0, '1, '0, '1);
    cycle("test enable with enable toggling", 8, 8, 16'h5a5a, '1, 16'ha5a5, '1);
    cycle("test enable with enable falling while the clock is high", 8, 8, '1, '1, 16'h000f, '1);
    cycle("test enable rises while the clock is high", 8, 8, '0, '0, '0, 16'hfff0);
    cycle("test enable high after a rise in the high phase", 8, 8, '0, '1, '0, '1);
    cycle("test enable falls while the clock is high", 8, 8, '0, '1, '0, 16'h000f);
    cycle("test enable pulse while the clock is high", 8, 8, '0, '0, '0, 16'h0018);
    cycle("test enable falls just before the rise", 8, 8, '0, 16'h007f, '0, '0);
    cycle("test enable rises just before the rise", 8, 8, '0, 16'h0080, '0, '0);

    // NARROW AND UNEVEN PHASES
    repeat (3) begin
      cycle("one ns phases, enable high", 1, 1, '1, '0, '0, '0);
      cycle("one ns phases, enable low", 1, 1, '0, '0, '1, '0);
    end
    cycle("short low phase", 1, SLOTS, '1, '0, 16'h00f0, '0);
    cycle("short high phase", SLOTS, 1, 16'h8000, '0, '0, '0);

    // RANDOM CYCLES
    // The test enable is held low in half of the cycles, so the enable alone decides them.
    repeat (RANDOM_CYCLES) begin
      low_enable = wander(enable, pick_rate());
      high_enable = wander(low_enable[SLOTS-1], pick_rate());
      if ($urandom_range(1)) begin
        low_test = '0;
        high_test = '0;
      end else begin
        low_test = wander(test_enable, pick_rate());
        high_test = wander(low_test[SLOTS-1], pick_rate());
      end
      cycle("random", $urandom_range(SLOTS, 1), $urandom_range(SLOTS, 1), low_enable, low_test,
            high_enable, high_test);
    end

    // SUMMARY
    if (failures == 0) begin
      $display("clock gate check: %0d cases passed", cases);
    end else begin
      $display("clock gate check: FAILED, %0d of %0d cases wrong", failures, cases);
      $error("clock gate check failed");
    end
    $finish;
  end

endmodule
