// Register decode, top registers and the configuration bus to the partitions.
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
  localparam logic [15:0] BLOCK_NUMBER = 16'h1C1D;
  localparam logic [15:0] REVISION = 16'h0003;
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

  // ID, scratch and refill shift at offsets 0 to 2, buckets at 0x10 to 0x17, levels at 0x18 to 0x1F
  assign top_hit = (offset <= 12'h002) || (offset[11:4] == 8'h01);
  assign top_writable = (offset != 12'h000) && (offset[11:3] != 9'h003);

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

  // AGGREGATE READ
  // Bucket and level words are selected beside the aggregate and registered there, so that one word
  // rather than both arrays runs to the south strip. The word offset is registered there first, since
  // it comes from the south strip too. Local answers take two more cycles for it.
  logic [3:0] agg_offset;
  logic [31:0] agg_read;

  always_ff @(posedge clk) begin
    agg_offset <= offset[3:0];
    if (agg_offset[3]) begin
      agg_read <= {16'd0, agg_level[16*agg_offset[2:0] +: 16]};
    end else begin
      agg_read <= bucket[agg_offset[2:0]];
    end
  end

  // ISSUE
  logic issue_valid;
  logic issue_broadcast;
  logic [2:0] issue_target;
  logic issue_write;
  logic [CFG_ADDR_W-1:0] issue_addr;
  logic [CFG_DATA_W-1:0] issue_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= req_valid && (to_partition || to_broadcast);
    end
    issue_broadcast <= to_broadcast;
    issue_target <= target[2:0];
    issue_write <= req_write;
    issue_addr <= offset;
    issue_wdata <= req_wdata;
  end

  // CHANNEL STAGES
  // One request bus runs up the centre channel through a stage beside each row of two partitions.
  // Row r holds pipes 3-r (west) and 7-r (east), so row 0 is next to the root in the south strip.
  localparam int ROWS = PIPES / 2;

  logic [ROWS-1:0] in_valid;                         // request entering each row
  logic [ROWS-1:0] in_broadcast;
  logic [ROWS-1:0][2:0] in_target;
  logic [ROWS-1:0] in_write;
  logic [ROWS-1:0][CFG_ADDR_W-1:0] in_addr;
  logic [ROWS-1:0][CFG_DATA_W-1:0] in_wdata;
  logic [ROWS-1:0][1:0] in_hit;                      // west, east
  logic [ROWS-2:0] in_above;                         // for a partition in a row further north

  logic [ROWS-1:0] row_write;
  logic [ROWS-1:0][CFG_ADDR_W-1:0] row_addr;
  logic [ROWS-1:0][CFG_DATA_W-1:0] row_wdata;
  logic [ROWS-1:0][1:0] row_valid;                   // one per partition
  logic [ROWS-2:0] up_valid;                         // forwarded north
  logic [ROWS-2:0] up_broadcast;
  logic [ROWS-2:0][2:0] up_target;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      if (r == 0) begin
        in_valid[r] = issue_valid;
        in_broadcast[r] = issue_broadcast;
        in_target[r] = issue_target;
        in_write[r] = issue_write;
        in_addr[r] = issue_addr;
        in_wdata[r] = issue_wdata;
      end else begin
        in_valid[r] = up_valid[r-1];
        in_broadcast[r] = up_broadcast[r-1];
        in_target[r] = up_target[r-1];
        in_write[r] = row_write[r-1];
        in_addr[r] = row_addr[r-1];
        in_wdata[r] = row_wdata[r-1];
      end
      in_hit[r][0] = in_valid[r] && (in_broadcast[r] || in_target[r] == 3'(ROWS-1-r));
      in_hit[r][1] = in_valid[r] && (in_broadcast[r] || in_target[r] == 3'(PIPES-1-r));
      if (r < ROWS-1) begin
        in_above[r] = in_valid[r] && (in_broadcast[r] || in_target[r][1:0] < 2'(ROWS-1-r));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
      up_valid <= '0;
    end else begin
      row_valid <= in_hit;
      up_valid <= in_above;
    end
    row_write <= in_write;
    row_addr <= in_addr;
    row_wdata <= in_wdata;
    for (int r = 0; r < ROWS-1; r++) begin
      up_broadcast[r] <= in_broadcast[r];
      up_target[r] <= in_target[r];
    end
  end

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      cfg_req_valid[ROWS-1-r] = row_valid[r][0];
      cfg_req_valid[PIPES-1-r] = row_valid[r][1];
      cfg_req_write[ROWS-1-r] = row_write[r];
      cfg_req_write[PIPES-1-r] = row_write[r];
      cfg_req_addr[CFG_ADDR_W*(ROWS-1-r) +: CFG_ADDR_W] = row_addr[r];
      cfg_req_addr[CFG_ADDR_W*(PIPES-1-r) +: CFG_ADDR_W] = row_addr[r];
      cfg_req_wdata[CFG_DATA_W*(ROWS-1-r) +: CFG_DATA_W] = row_wdata[r];
      cfg_req_wdata[CFG_DATA_W*(PIPES-1-r) +: CFG_DATA_W] = row_wdata[r];
    end
  end

  // RESPONSE CHAIN
  // Each row waits for the partitions and the rows north of it that the request reached, and then
  // sends one response south. Responses are gated by their valid and ORed, since only one partition
  // answers a unicast request and a broadcast write answers with data 0.
  logic [ROWS-1:0][1:0] own_wait;
  logic [ROWS-2:0] above_wait;
  logic [ROWS-1:0] error_seen;
  logic [ROWS-1:0] chain_valid;
  logic [ROWS-1:0] chain_error;
  logic [ROWS-1:0][CFG_DATA_W-1:0] chain_rdata;

  logic [ROWS-1:0][1:0] own_valid;
  logic [ROWS-1:0][1:0] own_error;
  logic [ROWS-1:0][1:0][CFG_DATA_W-1:0] own_rdata;
  logic [ROWS-1:0] arrived;
  logic [ROWS-1:0] arrived_error;
  logic [ROWS-1:0][CFG_DATA_W-1:0] arrived_rdata;
  logic [ROWS-1:0] still_waiting;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      own_valid[r][0] = cfg_rsp_valid[ROWS-1-r];
      own_valid[r][1] = cfg_rsp_valid[PIPES-1-r];
      own_error[r][0] = cfg_rsp_error[ROWS-1-r];
      own_error[r][1] = cfg_rsp_error[PIPES-1-r];
      own_rdata[r][0] = cfg_rsp_rdata[CFG_DATA_W*(ROWS-1-r) +: CFG_DATA_W];
      own_rdata[r][1] = cfg_rsp_rdata[CFG_DATA_W*(PIPES-1-r) +: CFG_DATA_W];
      arrived[r] = |own_valid[r];
      arrived_error[r] = |(own_valid[r] & own_error[r]);
      arrived_rdata[r] = '0;
      for (int side = 0; side < 2; side++) begin
        if (own_valid[r][side]) begin
          arrived_rdata[r] = arrived_rdata[r] | own_rdata[r][side];
        end
      end
      still_waiting[r] = |(own_wait[r] & ~own_valid[r]);
      if (r < ROWS-1) begin
        arrived[r] = arrived[r] || chain_valid[r+1];
        arrived_error[r] = arrived_error[r] || (chain_valid[r+1] && chain_error[r+1]);
        if (chain_valid[r+1]) begin
          arrived_rdata[r] = arrived_rdata[r] | chain_rdata[r+1];
        end
        still_waiting[r] = still_waiting[r] || (above_wait[r] && !chain_valid[r+1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_wait <= '0;
      above_wait <= '0;
      error_seen <= '0;
      chain_valid <= '0;
      chain_error <= '0;
      chain_rdata <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        own_wait[r] <= (own_wait[r] & ~own_valid[r]) | row_valid[r];
        if (r < ROWS-1) begin
          above_wait[r] <= (above_wait[r] && !chain_valid[r+1]) || up_valid[r];
        end
        chain_valid[r] <= arrived[r] && !still_waiting[r];
        if (arrived[r] && !still_waiting[r]) begin
          chain_error[r] <= error_seen[r] || arrived_error[r];
          chain_rdata[r] <= arrived_rdata[r];
          error_seen[r] <= 1'b0;
        end else begin
          chain_error[r] <= 1'b0;
          chain_rdata[r] <= '0;
          error_seen[r] <= error_seen[r] || arrived_error[r];
        end
      end
    end
  end

  // REVISION
  logic [15:0] revision;

  irl_revision #(.WIDTH(16), .VALUE(REVISION)) u_revision (.value(revision));

  // LOCAL ANSWER
  // The answer waits two cycles in a small pipeline until the aggregate word has arrived.
  logic local_answer;
  logic [1:0] local_valid;
  logic [1:0] local_error;
  logic [1:0] local_read;
  logic [1:0][1:0] local_select;                     // ID, scratch, refill shift, aggregate word
  logic [31:0] local_rdata;

  assign local_answer = req_valid && !to_partition && !to_broadcast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= '0;
    end else begin
      local_valid <= {local_valid[0], local_answer};
    end
    local_error <= {local_error[0], !(to_top && top_hit && (top_writable || !req_write))};
    local_read <= {local_read[0], to_top && top_hit && !req_write};
    local_select <= {local_select[0], offset[4] ? 2'd3 : offset[1:0]};
  end

  always_comb begin
    case (local_select[1])
      2'd0: local_rdata = {BLOCK_NUMBER, revision};
      2'd1: local_rdata = scratch;
      2'd2: local_rdata = {27'd0, refill_shift};
      default: local_rdata = agg_read;
    endcase
  end

  // ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else if (local_valid[1]) begin
      rsp_valid <= 1'b1;
      rsp_error <= local_error[1];
      rsp_rdata <= local_read[1] ? local_rdata : '0;
    end else begin
      rsp_valid <= chain_valid[0];
      rsp_error <= chain_error[0];
      rsp_rdata <= chain_rdata[0];
    end
  end

endmodule
