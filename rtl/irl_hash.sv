// H3 hash of the source and destination keys and the ICMP type classifier.
module irl_hash
  import irl_pkg::*;
(
  input  logic                                  clk,
  input  logic [PREFIX_W-1:0]                   source,            // stage 0
  input  logic [PREFIX_W-1:0]                   destination,
  input  logic [VRF_W-1:0]                      vrf,
  input  logic [CLASS_W-1:0]                    traffic_class,
  input  logic [ICMP_W-1:0]                     icmp,
  input  logic [8*32-1:0]                       classifier_match,
  input  logic [7:0]                            classifier_enable,
  input  logic [8*3-1:0]                        classifier_group,
  output logic [SKETCH_ROWS*SKETCH_INDEX_W-1:0] sketch_index,      // stage 2
  output logic [ROW_W-1:0]                      source_row,
  output logic [TAG_W-1:0]                      source_tag,
  output logic [ROW_W-1:0]                      destination_row,
  output logic [TAG_W-1:0]                      destination_tag,
  output logic [PROFILE_INDEX_W-1:0]            profile_index
);

  localparam int HALF = KEY_W / 2;
  localparam int SKETCH_BITS = SKETCH_ROWS * SKETCH_INDEX_W;
  localparam int TABLE_BITS = ROW_W + TAG_W;
  localparam int SOURCE_BITS = SKETCH_BITS + TABLE_BITS;

  logic [KEY_W-1:0]       source_key;
  logic [KEY_W-1:0]       destination_key;
  logic [SOURCE_BITS-1:0] source_low;
  logic [SOURCE_BITS-1:0] source_high;
  logic [TABLE_BITS-1:0]  destination_low;
  logic [TABLE_BITS-1:0]  destination_high;
  logic [SOURCE_BITS-1:0] source_low_q;
  logic [SOURCE_BITS-1:0] source_high_q;
  logic [TABLE_BITS-1:0]  destination_low_q;
  logic [TABLE_BITS-1:0]  destination_high_q;
  logic [SOURCE_BITS-1:0] source_hash;
  logic [TABLE_BITS-1:0]  destination_hash;
  logic [7:0]             hit;
  logic [2:0]             group;
  logic [2:0]             group_q;
  logic [CLASS_W-1:0]     class_q;

  assign source_key = {vrf, source};
  assign destination_key = {vrf, destination};

  // H1 PARTIAL PARITIES
  // Each index and tag bit is split into two half-key parities, one XOR tree level per stage.
  for (genvar b = 0; b < SOURCE_BITS; b++) begin : g_source_bit
    localparam int MASK_NUMBER = (b < SKETCH_BITS) ? (MASK_SKETCH + b) : (MASK_SOURCE_ROW + b - SKETCH_BITS);
    localparam logic [KEY_W-1:0] MASK = hash_mask(MASK_NUMBER);
    assign source_low[b] = ^(source_key[HALF-1:0] & MASK[HALF-1:0]);
    assign source_high[b] = ^(source_key[KEY_W-1:HALF] & MASK[KEY_W-1:HALF]);
  end

  for (genvar b = 0; b < TABLE_BITS; b++) begin : g_destination_bit
    localparam logic [KEY_W-1:0] MASK = hash_mask(MASK_DESTINATION_ROW + b);
    assign destination_low[b] = ^(destination_key[HALF-1:0] & MASK[HALF-1:0]);
    assign destination_high[b] = ^(destination_key[KEY_W-1:HALF] & MASK[KEY_W-1:HALF]);
  end

  // H1 TYPE CLASSIFIER
  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [7:0] type_value;
    logic [7:0] type_mask;
    logic [7:0] code_value;
    logic [7:0] code_mask;
    assign type_value = classifier_match[32*i +: 8];
    assign type_mask = classifier_match[32*i+8 +: 8];
    assign code_value = classifier_match[32*i+16 +: 8];
    assign code_mask = classifier_match[32*i+24 +: 8];
    assign hit[i] = classifier_enable[i] && ((icmp[15:8] & type_mask) == (type_value & type_mask)) && ((icmp[7:0] & code_mask) == (code_value & code_mask));
  end

  always_comb begin
    group = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (hit[i]) begin
        group = classifier_group[3*i +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    source_low_q <= source_low;
    source_high_q <= source_high;
    destination_low_q <= destination_low;
    destination_high_q <= destination_high;
    group_q <= group;
    class_q <= traffic_class;
  end

  // H2 ADDRESSES
  assign source_hash = source_low_q ^ source_high_q;
  assign destination_hash = destination_low_q ^ destination_high_q;

  always_ff @(posedge clk) begin
    sketch_index <= source_hash[SKETCH_BITS-1:0];
    source_row <= source_hash[SKETCH_BITS +: ROW_W];
    source_tag <= source_hash[SKETCH_BITS+ROW_W +: TAG_W];
    destination_row <= destination_hash[ROW_W-1:0];
    destination_tag <= destination_hash[ROW_W +: TAG_W];
    profile_index <= {class_q, group_q};
  end

endmodule
