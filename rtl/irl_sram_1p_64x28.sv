// Single-port 64x28 RAM with its MBIST collar.
module irl_sram_1p_64x28 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [27:0] write_data,
  output logic [27:0] read_data,
  input  logic        mbist_clear,
  input  logic        mbist_op_valid,
  input  logic        mbist_op_write,
  input  logic [6:0]  mbist_addr,
  input  logic        mbist_data,
  output logic        mbist_fail
);

  logic        in_range;
  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_address;
  logic [27:0] macro_write_data;
  logic        check_q;
  logic        expected_q;
  logic [3:0]  mismatch_q;         // per group of 7 bits

  // PORT SELECT
  // Addresses 64 to 127 of the test sequence do nothing here.
  assign in_range = !mbist_addr[6];
  assign macro_enable = mbist_op_valid ? in_range : enable;
  assign macro_write = mbist_op_valid ? mbist_op_write : write;
  assign macro_address = mbist_op_valid ? mbist_addr[5:0] : address;
  assign macro_write_data = mbist_op_valid ? {28{mbist_data}} : write_data;

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (read_data)
  );

  // COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= mbist_op_valid && !mbist_op_write && in_range;
    end
  end

  always_ff @(posedge clk) begin
    expected_q <= mbist_data;
  end

  // The compare is split over two edges to keep the memory's clock-to-output off a wide AND tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_q <= '0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        mismatch_q[group] <= check_q && (read_data[7*group +: 7] != {7{expected_q}});
      end
    end
  end

  // STICKY FAIL
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (mismatch_q != '0) begin
      mbist_fail <= 1'b1;
    end
  end

endmodule
