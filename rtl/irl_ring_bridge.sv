// Register ring node with a request and acknowledge crossing into the core clock.
module irl_ring_bridge
  import irl_pkg::*;
(
  // RING
  input  logic                  ring_clk,
  input  logic                  ring_clear_n,        // synchronised, asynchronous assertion
  input  logic                  ring_rst_n,          // ring_clear_n one ring_clk edge later
  input  logic                  ring_in_valid,
  input  logic [63:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [63:0]           ring_out_data,
  input  logic [5:0]            ring_node_id,

  // CORE
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  req_valid,
  output logic                  req_write,
  output logic [15:0]           req_addr,
  output logic [CFG_DATA_W-1:0] req_wdata,
  input  logic                  rsp_valid,
  input  logic                  rsp_error,
  input  logic [CFG_DATA_W-1:0] rsp_rdata
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;

  // CROSSING SIGNALS
  logic ring_request;                                 // ring_clk, four-phase request
  logic ring_ready;                                   // ring_clk
  logic core_ack;                                     // clk, four-phase acknowledge
  logic core_ready;                                   // clk
  logic core_error;                                   // clk, held with core_ack and after it
  logic [CFG_DATA_W-1:0] core_rdata;                  // clk, held with core_ack and after it
  logic held_write;                                   // ring_clk, held with ring_request
  logic [15:0] held_addr;
  logic [CFG_DATA_W-1:0] held_data;

  logic ack_at_ring;
  logic core_ready_at_ring;
  logic request_at_core;
  logic ring_ready_at_core;

  irl_sync u_sync_ack (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (ack_at_ring)
  );

  irl_sync u_sync_core_ready (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_at_ring)
  );

  irl_sync u_sync_request (
    .clk (clk),
    .d   (ring_request),
    .q   (request_at_core)
  );

  irl_sync u_sync_ring_ready (
    .clk (clk),
    .d   (ring_ready),
    .q   (ring_ready_at_core)
  );

  // RING HALF
  logic [5:0] in_node;
  logic [5:0] in_tag;
  logic [15:0] in_addr;
  logic in_write;
  logic for_us;
  logic take;
  logic send;

  logic held;                                         // request in progress
  logic answered;                                     // response waits for an empty slot
  logic [5:0] held_tag;
  logic [1:0] answer_status;
  logic [CFG_DATA_W-1:0] answer_data;
  logic out_valid;

  assign in_write = ring_in_data[62];
  assign in_node = ring_in_data[61:56];
  assign in_tag = ring_in_data[53:48];
  assign in_addr = ring_in_data[47:32];
  assign for_us = ring_in_valid && !ring_in_data[63] && (in_node == ring_node_id);
  assign take = for_us && core_ready_at_ring && !held;
  assign send = held && answered && !ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_ready <= 1'b0;
      held <= 1'b0;
      answered <= 1'b0;
      ring_request <= 1'b0;
      answer_status <= STATUS_OK;
      answer_data <= '0;
    end else begin
      ring_ready <= 1'b1;

      if (take) begin
        held <= 1'b1;
        answered <= 1'b0;
      end else if (send) begin
        held <= 1'b0;
        answered <= 1'b0;
      end else if (held && !answered && !core_ready_at_ring) begin
        answered <= 1'b1;
      end else if (ring_request && ack_at_ring) begin
        answered <= 1'b1;
      end

      // A request is raised only once the previous acknowledge is seen low.
      if (held && !answered && core_ready_at_ring && !ring_request && !ack_at_ring && !take) begin
        ring_request <= 1'b1;
      end else if (ring_request && (ack_at_ring || !core_ready_at_ring)) begin
        ring_request <= 1'b0;
      end

      // Response capture
      if (ring_request && ack_at_ring) begin
        answer_status <= core_error ? STATUS_ERROR : STATUS_OK;
        answer_data <= (core_error || held_write) ? '0 : core_rdata;
      end

      // A core reset seen before the response leaves turns it into ERROR.
      if (held && !core_ready_at_ring && !send) begin
        answer_status <= STATUS_ERROR;
        answer_data <= '0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_write <= in_write;
      held_tag <= in_tag;
      held_addr <= in_addr;
      held_data <= ring_in_data[31:0];
    end
  end

  // Slot output, one ring cycle behind the input
  always_ff @(posedge ring_clk) begin
    if (for_us && (!core_ready_at_ring || held)) begin
      ring_out_data <= {1'b1, in_write, ring_node_id, core_ready_at_ring ? STATUS_BUSY : STATUS_ERROR, in_tag, in_addr, 32'd0};
    end else if (ring_in_valid) begin
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_data <= {1'b1, held_write, ring_node_id, answer_status, held_tag, held_addr, answer_data};
    end
  end

  // Cleared asynchronously so that the slot is empty from the moment ring reset is asserted, and held
  // clear until the rest of the ring half leaves reset.
  always_ff @(posedge ring_clk or negedge ring_clear_n) begin
    if (!ring_clear_n) begin
      out_valid <= 1'b0;
    end else if (!ring_rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (ring_in_valid && !take) || send;
    end
  end

  assign ring_out_valid = out_valid;

  // CORE HALF
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_e;

  // The response word has no reset: a core reset drops core_ack at once, but the ring half still sees
  // the acknowledge through u_sync_ack for up to two ring cycles and takes the word then.
  core_state_e core_state;
  logic request_seen;
  logic armed;                                        // request seen low since reset
  logic abandoned;

  assign request_seen = request_at_core && ring_ready_at_core;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      core_ready <= 1'b0;
      core_ack <= 1'b0;
      armed <= 1'b0;
      abandoned <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      req_valid <= 1'b0;

      if (!request_seen) begin
        armed <= 1'b1;
      end

      case (core_state)
        CORE_IDLE: begin
          abandoned <= 1'b0;
          // A request still high from before the core reset is answered ERROR unexecuted.
          if (request_seen && !armed) begin
            core_error <= 1'b1;
            core_rdata <= '0;
            core_ack <= 1'b1;
            core_state <= CORE_ACK;
          end else if (request_seen) begin
            req_valid <= 1'b1;
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (!request_seen) begin
            abandoned <= 1'b1;
          end
          if (rsp_valid) begin
            if (abandoned || !request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              core_error <= rsp_error;
              core_rdata <= rsp_rdata;
              core_ack <= 1'b1;
              core_state <= CORE_ACK;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Ring fields are stable while the request is high, so they are taken without synchronisers.
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      req_write <= held_write;
      req_addr <= held_addr;
      req_wdata <= held_data;
    end
  end

endmodule
