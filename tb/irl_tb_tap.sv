module irl_tb_tap (
  input  logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo,
  input  logic tdo_en
);

  timeunit 1ns;
  timeprecision 1ps;

  import irl_tb_pkg::*;

  // CONTROLLER STATES
  localparam int SELECT_DR = 2;
  localparam int CAPTURE_DR = 3;
  localparam int SHIFT_DR = 4;
  localparam int EXIT1_DR = 5;
  localparam int PAUSE_DR = 6;
  localparam int EXIT2_DR = 7;
  localparam int UPDATE_DR = 8;
  localparam int SELECT_IR = 9;
  localparam int CAPTURE_IR = 10;
  localparam int SHIFT_IR = 11;
  localparam int EXIT1_IR = 12;
  localparam int PAUSE_IR = 13;
  localparam int EXIT2_IR = 14;
  localparam int UPDATE_IR = 15;

  bit skip_check = 1;
  logic falling_tdo = 0;
  logic falling_enable = 0;
  realtime reset_changed = 0.0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
  end

  always @(tap_pins_changed) begin
    tms = tms_level;
    tdi = tdi_level;
    trst_n = trst_level;
  end

  function automatic int next_state(int from, bit select);
    case (from)
      TEST_LOGIC_RESET: return select ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return select ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return select ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return select ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return select ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return select ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return select ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return select ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return select ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return select ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return select ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return select ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return select ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return select ? UPDATE_IR : SHIFT_IR;
      default: return select ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // CONTROLLER MIRROR
  // tdo and tdo_en are sampled at the rising edge, after they settled on the
  // falling one, and must not move while tck is high.
  always @(trst_n) reset_changed = $realtime;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state = TEST_LOGIC_RESET;
      skip_check = 1;
    end
    else begin
      sampled_tdo = tdo;
      if (tap_checking && !skip_check) begin
        if (tdo_en !== ((tap_state == SHIFT_DR || tap_state == SHIFT_IR) ? 1'b1 : 1'b0))
          report_error($sformatf("tdo_en %b in TAP state %0d", tdo_en, tap_state));
        if (tdo_en === 1'b1 && $isunknown(tdo)) report_error("tdo unknown while enabled");
      end
      skip_check = 0;
      if (tap_state != TEST_LOGIC_RESET && next_state(tap_state, tms) == TEST_LOGIC_RESET) begin
        reset_count = core_count;
        reset_serial++;
      end
      tap_state = next_state(tap_state, tms);
      tap_fall = 1'b0;
      tap_rise = 1'b1;
    end
  end

  always @(negedge tck) begin
    tap_rise = 1'b0;
    tap_fall = 1'b1;
    #1;
    falling_tdo = tdo;
    falling_enable = tdo_en;
  end

  always @(posedge tck) begin
    #1;
    if (tap_checking && trst_n && $realtime - reset_changed > 45.0
        && (tdo_en !== falling_enable || (tdo_en === 1'b1 && tdo !== falling_tdo)))
      report_error($sformatf("tdo or tdo_en changed after the rising edge of tck: %b%b to %b%b",
                             falling_enable, falling_tdo, tdo_en, tdo));
  end

endmodule
