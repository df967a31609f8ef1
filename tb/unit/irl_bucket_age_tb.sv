module irl_bucket_age_tb;

  import irl_pkg::*;

  // Cost equals burst, so a row that passes is left empty, and a live row then fails until a
  // thousand ticks have passed while a full row passes at once.
  localparam logic [PROFILE_INDEX_W-1:0] PROFILE = 6'd5;
  localparam logic [11:0]                COST = 12'd1000;
  localparam logic [15:0]                BURST = 16'd1000;
  localparam logic [TAG_W-1:0]           TAG = 16'h1234;
  localparam logic [TAG_W-1:0]           OTHER_TAG = 16'h5678;
  localparam logic [ROW_W-1:0]           ROW = 7'd10;
  localparam logic [ROW_W-1:0]           OTHER_ROW = 7'd77;
  localparam int                         ROWS = 128;
  localparam int                         ACCESS_EDGES = 9;      // lookup to row write, with margin
  localparam int                         SHOWN_FAILURES = 12;
  localparam int                         EDGE_LIMIT = 20000;

  // DESIGN
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       clear = 1'b0;
  logic                       age_tick = 1'b0;
  logic                       lookup_valid = 1'b0;
  logic [ROW_W-1:0]           lookup_row = '0;
  logic [TAG_W-1:0]           lookup_tag = '0;
  logic [31:0]                now = '0;
  logic                       profile_write_valid = 1'b0;
  logic                       steal;
  logic                       pass;
  logic                       collision;
  logic                       profile_write_accept;
  logic                       mbist_bucket_fail;
  logic                       mbist_profile_fail;

  always #5 clk = !clk;

  irl_bucket_table u_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .clear                (clear),
    .age_tick             (age_tick),
    .lookup_valid         (lookup_valid),
    .lookup_row           (lookup_row),
    .lookup_tag           (lookup_tag),
    .lookup_profile       (PROFILE),
    .time_at_compare      (now),
    .time_at_refill       (now[0]),
    .time_at_loop         (now),
    .debit_allow          (1'b1),
    .steal                (steal),
    .pass                 (pass),
    .collision            (collision),
    .profile_write_valid  (profile_write_valid),
    .profile_write_index  (PROFILE),
    .profile_write_data   ({BURST, COST}),
    .profile_write_accept (profile_write_accept),
    .mbist_clear          (1'b0),
    .mbist_op_valid       (1'b0),
    .mbist_op_write       (1'b0),
    .mbist_addr           ('0),
    .mbist_data           (1'b0),
    .mbist_bucket_fail    (mbist_bucket_fail),
    .mbist_profile_fail   (mbist_profile_fail)
  );

  // STEPS
  // Inputs change and outputs are read at the falling edge.
  int cases = 0;
  int failures = 0;

  task automatic write_profile();
    @(negedge clk);
    profile_write_valid = 1'b1;
    while (!profile_write_accept) @(negedge clk);
    @(negedge clk);
    profile_write_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic tick(input int count);
    repeat (count) begin
      @(negedge clk);
      age_tick = 1'b1;
      @(negedge clk);
      age_tick = 1'b0;
    end
  endtask

  task automatic clear_table();
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
  endtask

  // The time stays at the access's own value until the next access, so every stage sees the same
  // time and the in-loop tick is 0. The row is written before the task returns.
  task automatic access(input string name, input logic [ROW_W-1:0] row, input logic [TAG_W-1:0] tag,
                        input logic [31:0] time_value, input logic pass_expected,
                        input logic collision_expected);
    logic pass_seen;
    logic collision_seen;

    @(negedge clk);
    now = time_value;
    lookup_valid = 1'b1;
    lookup_row = row;
    lookup_tag = tag;
    @(negedge clk);
    lookup_valid = 1'b0;

    pass_seen = 1'b0;
    collision_seen = 1'b0;
    repeat (ACCESS_EDGES) begin
      @(negedge clk);
      pass_seen = pass_seen | pass;
      collision_seen = collision_seen | collision;
    end

    cases++;
    if (pass_seen !== pass_expected || collision_seen !== collision_expected) begin
      failures++;
      if (failures <= SHOWN_FAILURES) begin
        $display("wrong: %s, row %0d at time %0d: pass %b collision %b, expected %b %b", name, row,
                 time_value, pass_seen, collision_seen, pass_expected, collision_expected);
      end
    end
  endtask

  // WATCHDOG
  initial begin
    repeat (EDGE_LIMIT) @(posedge clk);
    $display("age check: FAILED, stopped after %0d edges with %0d cases done", EDGE_LIMIT, cases);
    $fatal(1, "age check did not finish");
  end

  initial begin
    // RESET AND CLEAR
    clear = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear = 1'b0;
    write_profile();

    // CLEARED AND WRITTEN ROWS
    for (int row = 0; row < ROWS; row++) access("cleared row", 7'(row), TAG, 100, 1'b1, 1'b0);
    for (int row = 0; row < ROWS; row++) access("written row", 7'(row), TAG, 110, 1'b0, 1'b0);

    // AGE STEPS
    // Each access writes the row, so the ticks before it count from 0.
    tick(1);
    access("one tick", ROW, TAG, 120, 1'b0, 1'b0);
    tick(2);
    access("two ticks", ROW, TAG, 130, 1'b0, 1'b0);
    tick(3);
    access("three ticks", ROW, TAG, 140, 1'b1, 1'b0);
    tick(2);
    access("two ticks after a full row", ROW, TAG, 150, 1'b0, 1'b0);
    tick(5);
    access("five ticks", ROW, TAG, 160, 1'b1, 1'b0);

    // ROWS AGE APART
    // The other row was last written at time 110 and has seen 13 ticks.
    access("other row after 13 ticks", OTHER_ROW, TAG, 170, 1'b1, 1'b0);
    access("row before one tick", ROW, TAG, 180, 1'b0, 1'b0);
    access("other row before three ticks", OTHER_ROW, TAG, 180, 1'b0, 1'b0);
    tick(1);
    access("one tick, other row untouched", ROW, TAG, 190, 1'b0, 1'b0);
    tick(2);
    access("three ticks across a write of another row", OTHER_ROW, TAG, 200, 1'b1, 1'b0);

    // COLLISIONS
    access("other tag on a live row", ROW, OTHER_TAG, 210, 1'b0, 1'b1);
    tick(3);
    access("other tag on a full row", ROW, TAG, 220, 1'b1, 1'b0);

    // CLEAR
    // Every row but ROW has seen three ticks since its last write.
    for (int row = 0; row < ROWS; row++) access("full row", 7'(row), TAG, 230, 7'(row) != ROW, 1'b0);
    for (int row = 0; row < ROWS; row++) access("emptied row", 7'(row), TAG, 240, 1'b0, 1'b0);
    clear_table();
    write_profile();
    for (int row = 0; row < ROWS; row++) access("row after clear", 7'(row), TAG, 250, 1'b1, 1'b0);

    // SUMMARY
    if (failures == 0) begin
      $display("age check: %0d cases passed", cases);
    end else begin
      $display("age check: FAILED, %0d of %0d cases wrong", failures, cases);
      $fatal(1, "age check failed");
    end
    $finish;
  end

endmodule
