module tap_mbist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.833;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 40.0;
  localparam int STATUS_BITS = 66;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int PROGRAM_WAIT = 40;          // Run-Test/Idle cycles of the test program
  localparam int FIRST_WAIT = 10;
  localparam int ABORT_AFTER = 300;          // operations before the abort on a read, inside elements 1 to 4
  localparam int ABORT_LEAD = 3;             // operations that reach u_pipe0 after trst_n falls

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  initial begin
    #(TCK_PERIOD / 4);
    forever #(TCK_PERIOD / 2) tck = !tck;
  end

  // DEVICE UNDER TEST
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [7:0] desc_valid = '0;
  wire tdo;
  wire tdo_en;
  wire [7:0] verdict_valid;
  wire [7:0] verdict_allow;
  wire [23:0] verdict_reason;
  wire [67:0] scan_out;

  irl_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .desc_valid     (desc_valid),
    .desc_src       (512'd0),
    .desc_dst       (512'd0),
    .desc_vrf       (96'd0),
    .desc_class     (24'd0),
    .desc_icmp      (128'd0),
    .verdict_valid  (verdict_valid),
    .verdict_allow  (verdict_allow),
    .verdict_reason (verdict_reason),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (64'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_node_id   (6'd0),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (68'd0),
    .scan_out       (scan_out)
  );

  // RESULTS
  int errors = 0;

  task automatic check(input bit good, input string what);
    if (good) begin
      $display("ok: %s", what);
    end else begin
      errors++;
      $display("wrong: %s", what);
    end
  endtask

  // TAP DRIVER
  int tck_edges = 0;
  int update_edge;
  int capture_edge;

  always @(posedge tck) tck_edges++;

  // TMS and TDI change on the falling edge of tck, and TDO is sampled on the rising edge.
  task automatic step(input bit select, input bit data, output logic out);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int cycle = 0; cycle < cycles; cycle++) step(1'b0, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    logic unused;
    for (int cycle = 0; cycle < 5; cycle++) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through Shift to Update and back to Run-Test/Idle, bit 0 first.
  task automatic scan(input bit instruction, input int length, input logic [127:0] data_in,
                      output logic [127:0] data_out);
    logic out;
    data_out = '0;
    step(1'b1, 1'b0, out);
    if (instruction) step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    capture_edge = tck_edges;
    for (int position = 0; position < length; position++) begin
      step(position == length - 1, data_in[position], out);
      data_out[position] = out;
    end
    step(1'b1, 1'b0, out);
    update_edge = tck_edges;
    step(1'b0, 1'b0, out);
  endtask

  task automatic load_instruction(input logic [3:0] code, output logic [3:0] captured);
    logic [127:0] out;
    scan(1'b1, 4, {124'd0, code}, out);
    captured = out[3:0];
  endtask

  // Shifts zeros until the register is flushed, then a single one, and counts the shifts it takes to
  // reach tdo.
  task automatic register_length(output int length);
    logic out;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int position = 0; position < 160; position++) step(1'b0, 1'b0, out);
    length = -1;
    for (int position = 0; position < 160 && length < 0; position++) begin
      step(1'b0, position == 0, out);
      if (position > 0 && out === 1'b1) length = position;
    end
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic write_control(input bit start, input bit abort);
    logic [3:0] captured;
    logic [127:0] out;
    load_instruction(IR_MBIST_CTRL, captured);
    scan(1'b0, 2, {126'd0, abort, start}, out);
  endtask

  task automatic read_status(output logic done, output logic running, output logic [63:0] fail);
    logic [3:0] captured;
    logic [127:0] out;
    load_instruction(IR_MBIST_STATUS, captured);
    scan(1'b0, STATUS_BITS, '0, out);
    done = out[0];
    running = out[1];
    fail = out[65:2];
  endtask

  // REASON 7 WINDOW
  // Pipe 0 sends a descriptor every cycle. With no profile written each verdict has reason 2, and 7
  // while MBIST owns the memories or drains.
  int unavailable_run = 0;
  int unavailable_last = 0;

  always @(posedge clk) begin
    if (verdict_valid[0] === 1'b1 && verdict_reason[2:0] === 3'd7) begin
      unavailable_run++;
    end else if (unavailable_run > 0) begin
      unavailable_last = unavailable_run;
      unavailable_run = 0;
    end
  end

  // MARCH AT THE PARTITION PINS
  // The broadcast that reaches u_pipe0 is held against March C- over addresses 0 to 127, one
  // operation a cycle, for the first run.
  localparam int OPERATIONS = 1280;

  typedef struct packed {
    logic write;
    logic [6:0] address;
    logic data;
  } operation_t;

  operation_t march [OPERATIONS];
  int seen_operations = 0;
  int march_errors = 0;
  int active_edge = -1;
  int first_edge = -1;
  int last_edge = -1;
  int inactive_edge = -1;
  int clk_edges = 0;

  initial begin
    int index;
    index = 0;
    for (int element = 0; element < 6; element++) begin
      for (int step_index = 0; step_index < 128; step_index++) begin
        logic [6:0] address;
        address = (element == 3 || element == 4) ? 7'(127 - step_index) : 7'(step_index);
        case (element)
          0: march[index++] = '{1'b1, address, 1'b0};
          1: begin march[index++] = '{1'b0, address, 1'b0}; march[index++] = '{1'b1, address, 1'b1}; end
          2: begin march[index++] = '{1'b0, address, 1'b1}; march[index++] = '{1'b1, address, 1'b0}; end
          3: begin march[index++] = '{1'b0, address, 1'b0}; march[index++] = '{1'b1, address, 1'b1}; end
          4: begin march[index++] = '{1'b0, address, 1'b1}; march[index++] = '{1'b1, address, 1'b0}; end
          default: march[index++] = '{1'b0, address, 1'b0};
        endcase
      end
    end
  end

  always @(posedge clk) begin
    clk_edges++;
    if (dut.u_pipe0.mbist_active === 1'b1 && active_edge < 0) active_edge = clk_edges;
    if (dut.u_pipe0.mbist_active === 1'b0 && last_edge >= 0 && inactive_edge < 0) inactive_edge = clk_edges;
    if (dut.u_pipe0.mbist_op_valid === 1'b1 && inactive_edge < 0) begin
      operation_t operation;
      operation = '{dut.u_pipe0.mbist_op_write, dut.u_pipe0.mbist_addr, dut.u_pipe0.mbist_data};
      if (first_edge < 0) first_edge = clk_edges;
      if (seen_operations >= OPERATIONS || operation !== march[seen_operations]) march_errors++;
      seen_operations++;
      last_edge = clk_edges;
    end
  end

  // LAST OPERATION AT THE PARTITION PINS
  // Kept across runs, with a count of the operations since the last clear of the collars.
  logic last_write;
  int run_operations = 0;

  always @(posedge clk) begin
    if (dut.u_pipe0.mbist_clear === 1'b1) run_operations = 0;
    if (dut.u_pipe0.mbist_op_valid === 1'b1) begin
      last_write = dut.u_pipe0.mbist_op_write;
      run_operations++;
    end
  end

  // SEQUENCE
  initial begin
    string pattern;
    logic [63:0] expected;
    logic [3:0] captured;
    logic [127:0] out;
    logic done;
    logic running;
    logic [63:0] fail;
    logic unused;
    int length;
    int first_done;
    int start_edge;
    int abort_operation;
    realtime first_start;
    bit expect_given;
    logic [31:0] idcode;

    expect_given = $value$plusargs("expect_fail=%h", expected);
    if (!$value$plusargs("idcode=%h", idcode)) idcode = 32'h11C1_D001;
    if ($value$plusargs("mbist_stuck=%s", pattern)) $display("stuck bit in memories matching %s", pattern);

    // Resets, with TMS high while trst_n rises
    repeat (4) @(posedge tck);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (2) @(posedge tck);
    desc_valid[0] = 1'b1;
    step(1'b0, 1'b0, unused);

    if (expect_given) begin
      // FAIL MAP
      write_control(1'b1, 1'b0);
      idle(PROGRAM_WAIT);
      read_status(done, running, fail);
      $display("fail flags %016h, done %b, running %b", fail, done, running);
      check(done === 1'b1 && running === 1'b0, "done 1 and running 0 after the program's wait");
      check(fail === expected, $sformatf("fail flags %016h, expected %016h", fail, expected));

      // ABORT AND CORE RESET WITH FLAGS SET
      write_control(1'b1, 1'b0);
      idle(8);
      write_control(1'b0, 1'b1);
      idle(PROGRAM_WAIT);
      read_status(done, running, fail);
      check(done === 1'b0 && fail === '0, $sformatf("after an abort done %b, flags %016h", done, fail));
      write_control(1'b1, 1'b0);
      idle(PROGRAM_WAIT);
      read_status(done, running, fail);
      check(done === 1'b1 && fail === expected, $sformatf("a second run reads flags %016h", fail));
      @(negedge clk);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      repeat (8) @(negedge clk);
      read_status(done, running, fail);
      check(done === 1'b0 && fail === '0, $sformatf("after a core reset done %b, flags %016h", done, fail));
    end else begin
      // INSTRUCTIONS
      load_instruction(IR_IDCODE, captured);
      check(captured === 4'b0001, $sformatf("instruction register captures %b", captured));
      reset_by_tms();
      scan(1'b0, 32, '0, out);
      check(out[31:0] === idcode, $sformatf("IDCODE after Test-Logic-Reset reads %08h, %08h expected", out[31:0], idcode));
      for (int code = 0; code < 16; code++) begin
        int expected_length;
        load_instruction(4'(code), captured);
        register_length(length);
        case (4'(code))
          IR_IDCODE: expected_length = 32;
          IR_MBIST_CTRL: expected_length = 2;
          IR_MBIST_STATUS: expected_length = STATUS_BITS;
          default: expected_length = 1;
        endcase
        check(length == expected_length, $sformatf("instruction %04b selects %0d bits", code, length));
      end

      // IDLE STATUS
      load_instruction(IR_MBIST_CTRL, captured);
      scan(1'b0, 2, '0, out);
      check(out[1:0] === 2'b00, $sformatf("MBIST_CTRL captures running %b done %b before any run", out[1], out[0]));

      // RUN LENGTH
      // The least Run-Test/Idle wait after which the program reads done, over several clk phases.
      first_done = 0;
      for (int wait_cycles = FIRST_WAIT; wait_cycles <= PROGRAM_WAIT; wait_cycles++) begin
        write_control(1'b1, 1'b0);
        start_edge = update_edge;
        idle(wait_cycles);
        read_status(done, running, fail);
        if (done === 1'b1 && first_done == 0) first_done = wait_cycles;
        $display("wait %0d, capture at tck edge %0d after Update-DR: done %b running %b", wait_cycles,
                 capture_edge - start_edge, done, running);
        idle(PROGRAM_WAIT);
        read_status(done, running, fail);
        check(done === 1'b1 && running === 1'b0 && fail === '0, $sformatf("run after a wait of %0d passes", wait_cycles));
        if (wait_cycles == FIRST_WAIT) begin
          repeat (20) @(posedge clk);
          check(unavailable_last == 1328, $sformatf("pipe 0 gives reason 7 for %0d cycles", unavailable_last));
          check(seen_operations == OPERATIONS && march_errors == 0 && last_edge - first_edge == OPERATIONS - 1,
                $sformatf("u_pipe0 pins see %0d March C- operations in %0d cycles, %0d out of order",
                          seen_operations, last_edge - first_edge + 1, march_errors));
          $display("u_pipe0 pins: mbist_active for %0d cycles, first operation %0d cycles after it rises, last %0d cycles before it falls",
                   inactive_edge - active_edge, first_edge - active_edge, inactive_edge - last_edge);
        end
      end
      $display("least wait that reads done: %0d tck cycles", first_done);
      check(first_done > 0 && first_done <= PROGRAM_WAIT, "the program's wait of 40 cycles is enough");

      // RUNNING
      write_control(1'b1, 1'b0);
      idle(10);
      load_instruction(IR_MBIST_CTRL, captured);
      scan(1'b0, 2, '0, out);
      check(out[1:0] === 2'b10, $sformatf("MBIST_CTRL captures running %b done %b during a run", out[1], out[0]));

      // START DURING A RUN
      // The status is read when the first run has just ended, long before a restarted one could.
      idle(PROGRAM_WAIT);
      write_control(1'b1, 1'b0);
      first_start = $realtime;
      idle(4);
      write_control(1'b1, 1'b0);
      idle(first_done + 2 - int'(($realtime - first_start) / TCK_PERIOD));
      read_status(done, running, fail);
      check(done === 1'b1, "a start during a run is ignored");

      // ABORT
      for (int way = 0; way < 3; way++) begin
        string name;
        name = way == 0 ? "MBIST_CTRL bit 1" : way == 1 ? "Test-Logic-Reset" : "trst_n";
        write_control(1'b1, 1'b0);
        idle(8);
        if (way == 0) begin
          write_control(1'b0, 1'b1);
        end else if (way == 1) begin
          reset_by_tms();
        end else begin
          @(negedge tck);
          tms = 1'b1;
          trst_n = 1'b0;
          repeat (2) @(negedge tck);
          trst_n = 1'b1;
          step(1'b0, 1'b0, unused);
        end
        idle(PROGRAM_WAIT);
        read_status(done, running, fail);
        check(done === 1'b0 && running === 1'b0 && fail === '0,
              $sformatf("abort by %s leaves done %b running %b flags %016h", name, done, running, fail));
      end
      write_control(1'b1, 1'b0);
      idle(PROGRAM_WAIT);
      read_status(done, running, fail);
      check(done === 1'b1 && fail === '0, "a start after the aborts runs to done");

      // ABORT ON A READ
      // trst_n falls where the last March operation to reach the collars is a read, so that their compare
      // registers are loaded when MBIST stops. The next run, with no core reset between, must read no
      // flag. The trigger is the operation ABORT_LEAD ahead of that read, and the count is read a quarter
      // cycle after the edge, once the monitor has taken the trigger in.
      write_control(1'b1, 1'b0);
      do @(posedge clk);
      while (!(run_operations >= ABORT_AFTER && dut.u_pipe0.mbist_op_valid === 1'b1
               && dut.u_pipe0.mbist_op_write === ABORT_LEAD[0]));
      #(CLK_PERIOD / 4);
      abort_operation = run_operations;
      tms = 1'b1;
      trst_n = 1'b0;
      repeat (40) @(posedge clk);
      check(last_write === 1'b0 && run_operations == abort_operation + ABORT_LEAD,
            $sformatf("trst_n aborts the March after operation %0d, a %s, %0d after the trigger", run_operations,
                      last_write ? "write" : "read", run_operations - abort_operation));
      @(negedge tck);
      trst_n = 1'b1;
      step(1'b0, 1'b0, unused);
      write_control(1'b1, 1'b0);
      idle(PROGRAM_WAIT);
      read_status(done, running, fail);
      check(done === 1'b1 && running === 1'b0 && fail === '0,
            $sformatf("a run after an abort on a read reads done %b running %b flags %016h", done, running, fail));
    end

    $display("tap check: %0d wrong", errors);
    if (errors > 0) $error("tap check: %0d wrong", errors);
    $finish;
  end

endmodule
