// IEEE 1149.1 test access port with the MBIST control and status registers.
module irl_tap
  import irl_pkg::*;
(
  input  logic                           tck,
  input  logic                           trst_n,
  input  logic                           tms,
  input  logic                           tdi,
  output logic                           tdo,
  output logic                           tdo_en,

  // MBIST
  output logic                           mbist_start_req,   // tck, held until acknowledged
  output logic                           mbist_abort_req,   // tck, held until acknowledged
  output logic                           tap_reset,         // tck, Test-Logic-Reset
  input  logic                           mbist_start_ack,   // clk
  input  logic                           mbist_abort_ack,   // clk
  input  logic                           mbist_running,     // clk
  input  logic                           mbist_done,        // clk
  input  logic [PIPES*MACROS_PER_PIPE-1:0] mbist_fail       // clk, stable while done is set
);

  localparam logic [3:0] VERSION = 4'h3;
  localparam logic [27:0] IDCODE_PART = 28'h1C1_D001;        // part number, maker code and marker bit
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int FAIL_W = PIPES * MACROS_PER_PIPE;
  localparam int DR_W = FAIL_W + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_e;

  // CONTROLLER
  tap_state_e state;
  tap_state_e state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The reset flag is a flop of its own, so the level that crosses to clk never glitches.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
      tap_reset <= 1'b1;
    end else begin
      state <= state_next;
      tap_reset <= (state_next == TEST_LOGIC_RESET);
    end
  end

  // CORE STATUS
  logic running_sync;
  logic done_sync;
  logic start_ack_sync;
  logic abort_ack_sync;

  irl_sync u_sync_running (
    .clk (tck),
    .d   (mbist_running),
    .q   (running_sync)
  );

  irl_sync u_sync_done (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  irl_sync u_sync_start_ack (
    .clk (tck),
    .d   (mbist_start_ack),
    .q   (start_ack_sync)
  );

  irl_sync u_sync_abort_ack (
    .clk (tck),
    .d   (mbist_abort_ack),
    .q   (abort_ack_sync)
  );

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Updates take effect on the falling edge of tck, as the standard places them.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // VERSION
  logic [3:0] version;

  irl_revision #(.WIDTH(4), .VALUE(VERSION)) u_revision (.value(version));

  // DATA REGISTERS
  logic [DR_W-1:0] dr_shift;
  logic [FAIL_W-1:0] fail_seen;

  // Fail flags are sampled only while the synchronised done is set, when they are stable.
  assign fail_seen = done_sync ? mbist_fail : '0;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= DR_W'({version, IDCODE_PART});
        IR_MBIST_CTRL: dr_shift <= DR_W'({running_sync, done_sync});
        IR_MBIST_STATUS: dr_shift <= {fail_seen, running_sync, done_sync};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr_shift <= DR_W'({tdi, dr_shift[31:1]});
        IR_MBIST_CTRL: dr_shift <= DR_W'({tdi, dr_shift[1]});
        IR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[DR_W-1:1]};
        default: dr_shift <= DR_W'(tdi);
      endcase
    end
  end

  // MBIST REQUESTS
  logic update_ctrl;

  assign update_ctrl = (state == UPDATE_DR) && (ir == IR_MBIST_CTRL);

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start_req <= 1'b0;
      mbist_abort_req <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start_req <= 1'b0;
      mbist_abort_req <= 1'b0;
    end else begin
      if (update_ctrl && dr_shift[0] && !dr_shift[1]) begin
        mbist_start_req <= 1'b1;
      end else if (start_ack_sync) begin
        mbist_start_req <= 1'b0;
      end
      if (update_ctrl && dr_shift[1]) begin
        mbist_abort_req <= 1'b1;
      end else if (abort_ack_sync) begin
        mbist_abort_req <= 1'b0;
      end
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
