// Shared sizes, field widths and hash masks of Solvang-IRL.
package irl_pkg;

  // SIZES
  localparam int PIPES = 8;
  localparam int SKETCH_ROWS = 4;              // 3 to 5, see the plan's sizing rule
  localparam int SKETCH_ROWS_MAX = 5;
  localparam int MACROS_PER_PIPE = SKETCH_ROWS + 4;
  localparam int LATENCY = 13;

  // DESCRIPTOR FIELDS
  localparam int PREFIX_W = 64;
  localparam int VRF_W = 12;
  localparam int CLASS_W = 3;
  localparam int ICMP_W = 16;
  localparam int KEY_W = VRF_W + PREFIX_W;
  localparam int REASON_W = 3;

  // VERDICT REASONS
  localparam logic [2:0] REASON_ALLOW = 3'd0;
  localparam logic [2:0] REASON_OFFENDER = 3'd1;
  localparam logic [2:0] REASON_SOURCE = 3'd2;
  localparam logic [2:0] REASON_DESTINATION = 3'd3;
  localparam logic [2:0] REASON_CLASS = 3'd4;
  localparam logic [2:0] REASON_AGGREGATE = 3'd5;
  localparam logic [2:0] REASON_PROFILE_BUSY = 3'd6;
  localparam logic [2:0] REASON_UNAVAILABLE = 3'd7;

  // CONFIGURATION BUS
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;

  // MEMORIES
  localparam int SKETCH_INDEX_W = 9;
  localparam int ROW_W = 7;
  localparam int TAG_W = 16;
  localparam int PROFILE_INDEX_W = 6;
  localparam int PROFILE_W = 28;
  localparam int MBIST_ADDR_W = 7;

  // HASH MASKS
  localparam int MASK_SKETCH = 0;
  localparam int MASK_SOURCE_ROW = 45;
  localparam int MASK_SOURCE_TAG = 52;
  localparam int MASK_DESTINATION_ROW = 68;
  localparam int MASK_DESTINATION_TAG = 75;
  localparam int MASK_COUNT = 91;

  // Mask m is the m-th pair of xorshift64 outputs, high word first in bits 75:64.
  function automatic logic [KEY_W-1:0] hash_mask(input int m);
    logic [63:0] state;
    logic [63:0] low;
    logic [63:0] high;
    state = 64'h2545_F491_4F6C_DD1D;
    low = '0;
    high = '0;
    for (int step = 0; step <= m; step++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      low = state;
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      high = state;
    end
    return {high[11:0], low};
  endfunction

endpackage
