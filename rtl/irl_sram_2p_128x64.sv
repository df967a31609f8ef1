// Two-port 128x64 register file with its MBIST collar.
module irl_sram_2p_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        mbist_clear,
  input  logic        mbist_op_valid,
  input  logic        mbist_op_write,
  input  logic [6:0]  mbist_addr,
  input  logic        mbist_data,
  output logic        mbist_fail
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        check_q;
  logic        expected_q;
  logic [7:0]  mismatch_q;         // per group of 8 bits

  // PORT SELECT
  // Test operations take both ports. The sequencer leaves a lead before its first operation, so descriptors
  // already in the pipeline finish their accesses.
  assign macro_read_enable = mbist_op_valid ? !mbist_op_write : read_enable;
  assign macro_read_address = mbist_op_valid ? mbist_addr : read_address;
  assign macro_write_enable = mbist_op_valid ? mbist_op_write : write_enable;
  assign macro_write_address = mbist_op_valid ? mbist_addr : write_address;
  assign macro_write_data = mbist_op_valid ? {64{mbist_data}} : write_data;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= mbist_op_valid && !mbist_op_write;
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
      for (int group = 0; group < 8; group++) begin
        mismatch_q[group] <= check_q && (read_data[8*group +: 8] != {8{expected_q}});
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
