// March C- sequencer broadcasting memory test operations to every partition.
module irl_mbist_seq
  import irl_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // TAP
  input  logic                              start_req,      // tck
  input  logic                              abort_req,      // tck
  input  logic                              tap_reset,      // tck
  output logic                              start_ack,
  output logic                              abort_ack,
  output logic                              running,
  output logic                              done,
  output logic [PIPES*MACROS_PER_PIPE-1:0]  fail,           // stable while done is set

  // PARTITIONS
  output logic [PIPES-1:0]                  mbist_active,
  output logic [PIPES-1:0]                  mbist_clear,
  output logic [PIPES-1:0]                  mbist_op_valid,
  output logic [PIPES-1:0]                  mbist_op_write,
  output logic [PIPES*MBIST_ADDR_W-1:0]     mbist_addr,
  output logic [PIPES-1:0]                  mbist_data,
  input  logic [PIPES*MACROS_PER_PIPE-1:0]  mbist_fail
);

  localparam int LEAD_CYCLES = 16;
  localparam int TAIL_CYCLES = 16;
  localparam int LAST_ELEMENT = 5;
  localparam int WAIT_W = 5;

  // TAP REQUESTS
  logic start_sync;
  logic abort_sync;
  logic tap_reset_sync;
  logic start_event;
  logic abort_event;

  irl_sync u_sync_start (
    .clk (clk),
    .d   (start_req),
    .q   (start_sync)
  );

  irl_sync u_sync_abort (
    .clk (clk),
    .d   (abort_req),
    .q   (abort_sync)
  );

  irl_sync u_sync_tap_reset (
    .clk (clk),
    .d   (tap_reset),
    .q   (tap_reset_sync)
  );

  // The acknowledges follow their requests even in core reset, so no stale start survives a reset.
  always_ff @(posedge clk) begin
    start_ack <= start_sync;
    abort_ack <= abort_sync;
  end

  assign start_event = start_sync && !start_ack;
  assign abort_event = (abort_sync && !abort_ack) || tap_reset_sync;

  // SEQUENCE
  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_LEAD,
    SEQ_MARCH,
    SEQ_TAIL
  } seq_state_e;

  seq_state_e state;
  logic [2:0] element;
  logic [MBIST_ADDR_W-1:0] step;                     // address counter, reversed in down elements
  logic second;                                      // write half of a read and write pair
  logic [WAIT_W-1:0] wait_count;
  logic paired;
  logic last_op;

  assign paired = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign last_op = (element == 3'(LAST_ELEMENT)) && (&step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      element <= '0;
      step <= '0;
      second <= 1'b0;
      wait_count <= '0;
      done <= 1'b0;
    end else if (state != SEQ_IDLE && abort_event) begin
      state <= SEQ_IDLE;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (start_event && !tap_reset_sync) begin
            state <= SEQ_LEAD;
            done <= 1'b0;
            wait_count <= WAIT_W'(LEAD_CYCLES - 1);
          end
        end
        SEQ_LEAD: begin
          wait_count <= wait_count - WAIT_W'(1);
          if (wait_count == '0) begin
            state <= SEQ_MARCH;
            element <= '0;
            step <= '0;
            second <= 1'b0;
          end
        end
        SEQ_MARCH: begin
          if (paired && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            step <= step + MBIST_ADDR_W'(1);
            if (&step) begin
              element <= element + 3'd1;
            end
            if (last_op) begin
              state <= SEQ_TAIL;
              wait_count <= WAIT_W'(TAIL_CYCLES - 1);
            end
          end
        end
        default: begin
          wait_count <= wait_count - WAIT_W'(1);
          if (wait_count == '0) begin
            state <= SEQ_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end


  // OPERATION
  logic op_valid;
  logic op_write;
  logic [MBIST_ADDR_W-1:0] op_addr;
  logic op_data;
  logic down;

  assign down = (element == 3'd3) || (element == 3'd4);

  always_comb begin
    op_valid = (state == SEQ_MARCH);
    op_write = (element == 3'd0) || second;
    op_addr = down ? ~step : step;
    case (element)
      3'd0: op_data = 1'b0;
      3'd1: op_data = second;
      3'd2: op_data = !second;
      3'd3: op_data = second;
      3'd4: op_data = !second;
      default: op_data = 1'b0;
    endcase
  end

  // BROADCAST
  logic accept;
  logic finish;
  logic active_next;

  assign accept = (state == SEQ_IDLE) && start_event && !tap_reset_sync;
  assign finish = (state == SEQ_TAIL) && (wait_count == '0);
  assign active_next = accept || (running && !abort_event && !finish);

  // The running flag has a flop of its own, since it crosses to tck. It follows the state register
  // edge for edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= active_next;
    end
  end

  // ROW REGISTERS
  // One register for each row of two partitions is the only top stage, so a start or abort reaches
  // every collar on one edge. Row r stands in the centre channel beside pipes 3-r and 7-r.
  localparam int ROWS = PIPES / 2;

  logic [ROWS-1:0] row_active;
  logic [ROWS-1:0] row_clear;
  logic [ROWS-1:0] row_op_valid;
  logic [ROWS-1:0] row_op_write;
  logic [ROWS-1:0][MBIST_ADDR_W-1:0] row_addr;
  logic [ROWS-1:0] row_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_active <= '0;
      row_clear <= '0;
      row_op_valid <= '0;
    end else begin
      row_active <= {ROWS{active_next}};
      row_clear <= {ROWS{accept}};
      row_op_valid <= {ROWS{op_valid && !abort_event}};
    end
    row_op_write <= {ROWS{op_write}};
    row_addr <= {ROWS{op_addr}};
    row_data <= {ROWS{op_data}};
  end

  always_comb begin
    for (int p = 0; p < PIPES; p++) begin
      mbist_active[p] = row_active[ROWS-1-(p%ROWS)];
      mbist_clear[p] = row_clear[ROWS-1-(p%ROWS)];
      mbist_op_valid[p] = row_op_valid[ROWS-1-(p%ROWS)];
      mbist_op_write[p] = row_op_write[ROWS-1-(p%ROWS)];
      mbist_addr[MBIST_ADDR_W*p +: MBIST_ADDR_W] = row_addr[ROWS-1-(p%ROWS)];
      mbist_data[p] = row_data[ROWS-1-(p%ROWS)];
    end
  end

  // FAIL FLAGS
  logic [PIPES*MACROS_PER_PIPE-1:0] fail_in;

  always_ff @(posedge clk) begin
    fail_in <= mbist_fail;
  end

  // The flags have no reset: a core reset clears done, and the TAP still sees done high through its
  // synchroniser for up to two tck cycles and samples the flags then. It reads them as 0 once the
  // synchronised done is low.
  always_ff @(posedge clk) begin
    if (rst_n && finish && !abort_event) begin
      fail <= fail_in;
    end
  end

endmodule
