// Register decode, top registers and configuration fan-out to the partitions.
module irl_regs
  import irl_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // BRIDGE
  input  logic                           req_valid,
  input  logic                           req_write,
  input  logic [15:0]                    req_addr,
  input  logic [CFG_DATA_W-1:0]          req_wdata,
  output logic                           rsp_valid,
  output logic                           rsp_error,
  output logic [CFG_DATA_W-1:0]          rsp_rdata,

  // PARTITIONS
  output logic [PIPES-1:0]               cfg_req_valid,
  output logic [PIPES-1:0]               cfg_req_write,
  output logic [PIPES*CFG_ADDR_W-1:0]    cfg_req_addr,
  output logic [PIPES*CFG_DATA_W-1:0]    cfg_req_wdata,
  input  logic [PIPES-1:0]               cfg_rsp_valid,
  input  logic [PIPES-1:0]               cfg_rsp_error,
  input  logic [PIPES*CFG_DATA_W-1:0]    cfg_rsp_rdata,

  // AGGREGATE
  output logic [4:0]                     agg_refill_shift,
  output logic [(1<<CLASS_W)*32-1:0]     agg_bucket,
  input  logic [(1<<CLASS_W)*16-1:0]     agg_level
);

  localparam int CLASSES = 1 << CLASS_W;
  localparam logic [31:0] BLOCK_ID = 32'h1C1D_0001;
  localparam logic [3:0] TARGET_BROADCAST = 4'd8;
  localparam logic [3:0] TARGET_TOP = 4'd15;

  // DECODE
  logic [3:0] target;
  logic [11:0] offset;
  logic to_partition;
  logic to_broadcast;
  logic to_top;

  assign target = req_addr[15:12];
  assign offset = req_addr[11:0];
  assign to_partition = (target < 4'(PIPES));
  assign to_broadcast = (target == TARGET_BROADCAST) && req_write;
  assign to_top = (target == TARGET_TOP);

  // TOP REGISTERS
  logic [31:0] scratch;
  logic [4:0] refill_shift;
  logic [CLASSES-1:0][31:0] bucket;
  logic top_hit;
  logic top_writable;
  logic [31:0] top_rdata;

  always_comb begin
    top_hit = 1'b1;
    top_writable = 1'b1;
    top_rdata = '0;
    if (offset == 12'h000) begin
      top_writable = 1'b0;
      top_rdata = BLOCK_ID;
    end else if (offset == 12'h001) begin
      top_rdata = scratch;
    end else if (offset == 12'h002) begin
      top_rdata = {27'd0, refill_shift};
    end else if (offset[11:3] == 9'h002) begin
      top_rdata = bucket[offset[2:0]];
    end else if (offset[11:3] == 9'h003) begin
      top_writable = 1'b0;
      top_rdata = {16'd0, agg_level[16*offset[2:0] +: 16]};
    end else begin
      top_hit = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
      refill_shift <= '0;
      bucket <= '0;
    end else if (req_valid && to_top && req_write && top_hit && top_writable) begin
      if (offset == 12'h001) begin
        scratch <= req_wdata;
      end
      if (offset == 12'h002) begin
        refill_shift <= req_wdata[4:0];
      end
      if (offset[11:3] == 9'h002) begin
        bucket[offset[2:0]] <= req_wdata;
      end
    end
  end

  assign agg_refill_shift = refill_shift;
  assign agg_bucket = bucket;

  // ISSUE
  logic issue_valid;
  logic [PIPES-1:0] issue_mask;
  logic issue_write;
  logic [CFG_ADDR_W-1:0] issue_addr;
  logic [CFG_DATA_W-1:0] issue_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_mask <= '0;
    end else begin
      issue_valid <= req_valid && (to_partition || to_broadcast);
      issue_mask <= to_broadcast ? '1 : (PIPES'(1) << target[2:0]);
    end
    issue_write <= req_write;
    issue_addr <= offset;
    issue_wdata <= req_wdata;
  end

  // One register per partition after the shared stage keeps the fan-out off the decode.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= '0;
    end else begin
      cfg_req_valid <= {PIPES{issue_valid}} & issue_mask;
    end
    cfg_req_write <= {PIPES{issue_write}};
    cfg_req_addr <= {PIPES{issue_addr}};
    cfg_req_wdata <= {PIPES{issue_wdata}};
  end

  // COLLECT
  logic [PIPES-1:0] back_valid;
  logic [PIPES-1:0] back_error;
  logic [PIPES-1:0][CFG_DATA_W-1:0] back_rdata;
  logic [PIPES-1:0] waiting;
  logic waiting_error;
  logic [CFG_DATA_W-1:0] waiting_rdata;
  logic [PIPES-1:0] waiting_left;
  logic [CFG_DATA_W-1:0] arrived_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= '0;
    end else begin
      back_valid <= cfg_rsp_valid;
    end
    back_error <= cfg_rsp_error;
    back_rdata <= cfg_rsp_rdata;
  end

  assign waiting_left = waiting & ~back_valid;

  always_comb begin
    arrived_rdata = '0;
    for (int p = 0; p < PIPES; p++) begin
      if (back_valid[p]) begin
        arrived_rdata = arrived_rdata | back_rdata[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      waiting_error <= 1'b0;
      waiting_rdata <= '0;
    end else if (issue_valid) begin
      waiting <= issue_mask;
      waiting_error <= 1'b0;
      waiting_rdata <= '0;
    end else if (|waiting) begin
      waiting <= waiting_left;
      waiting_error <= waiting_error || |(back_valid & back_error & waiting);
      waiting_rdata <= waiting_rdata | arrived_rdata;
    end
  end

  // ANSWER
  logic local_answer;

  assign local_answer = req_valid && !to_partition && !to_broadcast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else if (local_answer) begin
      rsp_valid <= 1'b1;
      rsp_error <= !(to_top && top_hit && (top_writable || !req_write));
      rsp_rdata <= (to_top && top_hit && !req_write) ? top_rdata : '0;
    end else if (|waiting && !(|waiting_left)) begin
      rsp_valid <= 1'b1;
      rsp_error <= waiting_error || |(back_valid & back_error & waiting);
      rsp_rdata <= waiting_rdata | arrived_rdata;
    end else begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end
  end

endmodule
