// Top level of Solvang-IRL: eight partitions and the logic they share.
module irl_top
  import irl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // DESCRIPTORS AND VERDICTS
  input  logic [7:0]   desc_valid,
  input  logic [511:0] desc_src,
  input  logic [511:0] desc_dst,
  input  logic [95:0]  desc_vrf,
  input  logic [23:0]  desc_class,
  input  logic [127:0] desc_icmp,
  output logic [7:0]   verdict_valid,
  output logic [7:0]   verdict_allow,
  output logic [23:0]  verdict_reason,

  // REGISTER RING
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [5:0]   ring_node_id,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  output logic         tdo_en,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  // RESETS
  logic [PIPES-1:0] pipe_rst_n;
  logic top_tree_rst_n;
  logic core_rst_n;                                  // matches the partitions' pin register
  logic ring_clear_n;                                // clears the ring output valid asynchronously
  logic ring_reset_n;

  irl_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .test_mode    (test_mode),
    .pipe_rst_n   (pipe_rst_n),
    .top_rst_n    (top_tree_rst_n),
    .ring_clear_n (ring_clear_n),
    .ring_reset_n (ring_reset_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= top_tree_rst_n;
  end

  // PARTITION BUSES
  logic [PIPES-1:0] agg_req_valid;
  logic [PIPES*CLASS_W-1:0] agg_req_class;
  logic [PIPES-1:0] agg_grant;
  logic [PIPES-1:0] cfg_req_valid;
  logic [PIPES-1:0] cfg_req_write;
  logic [PIPES*CFG_ADDR_W-1:0] cfg_req_addr;
  logic [PIPES*CFG_DATA_W-1:0] cfg_req_wdata;
  logic [PIPES-1:0] cfg_rsp_valid;
  logic [PIPES-1:0] cfg_rsp_error;
  logic [PIPES*CFG_DATA_W-1:0] cfg_rsp_rdata;
  logic [PIPES-1:0] mbist_active;
  logic [PIPES-1:0] mbist_clear;
  logic [PIPES-1:0] mbist_op_valid;
  logic [PIPES-1:0] mbist_op_write;
  logic [PIPES*MBIST_ADDR_W-1:0] mbist_addr;
  logic [PIPES-1:0] mbist_data;
  logic [PIPES*MACROS_PER_PIPE-1:0] mbist_fail;

  // PARTITIONS
  irl_pipe u_pipe0 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[0]),
    .desc_valid     (desc_valid[0]),
    .desc_src       (desc_src[63:0]),
    .desc_dst       (desc_dst[63:0]),
    .desc_vrf       (desc_vrf[11:0]),
    .desc_class     (desc_class[2:0]),
    .desc_icmp      (desc_icmp[15:0]),
    .verdict_valid  (verdict_valid[0]),
    .verdict_allow  (verdict_allow[0]),
    .verdict_reason (verdict_reason[2:0]),
    .agg_req_valid  (agg_req_valid[0]),
    .agg_req_class  (agg_req_class[2:0]),
    .agg_grant      (agg_grant[0]),
    .cfg_req_valid  (cfg_req_valid[0]),
    .cfg_req_write  (cfg_req_write[0]),
    .cfg_req_addr   (cfg_req_addr[11:0]),
    .cfg_req_wdata  (cfg_req_wdata[31:0]),
    .cfg_rsp_valid  (cfg_rsp_valid[0]),
    .cfg_rsp_error  (cfg_rsp_error[0]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[31:0]),
    .mbist_active   (mbist_active[0]),
    .mbist_clear    (mbist_clear[0]),
    .mbist_op_valid (mbist_op_valid[0]),
    .mbist_op_write (mbist_op_write[0]),
    .mbist_addr     (mbist_addr[6:0]),
    .mbist_data     (mbist_data[0]),
    .mbist_fail     (mbist_fail[7:0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0])
  );

  irl_pipe u_pipe1 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[1]),
    .desc_valid     (desc_valid[1]),
    .desc_src       (desc_src[127:64]),
    .desc_dst       (desc_dst[127:64]),
    .desc_vrf       (desc_vrf[23:12]),
    .desc_class     (desc_class[5:3]),
    .desc_icmp      (desc_icmp[31:16]),
    .verdict_valid  (verdict_valid[1]),
    .verdict_allow  (verdict_allow[1]),
    .verdict_reason (verdict_reason[5:3]),
    .agg_req_valid  (agg_req_valid[1]),
    .agg_req_class  (agg_req_class[5:3]),
    .agg_grant      (agg_grant[1]),
    .cfg_req_valid  (cfg_req_valid[1]),
    .cfg_req_write  (cfg_req_write[1]),
    .cfg_req_addr   (cfg_req_addr[23:12]),
    .cfg_req_wdata  (cfg_req_wdata[63:32]),
    .cfg_rsp_valid  (cfg_rsp_valid[1]),
    .cfg_rsp_error  (cfg_rsp_error[1]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[63:32]),
    .mbist_active   (mbist_active[1]),
    .mbist_clear    (mbist_clear[1]),
    .mbist_op_valid (mbist_op_valid[1]),
    .mbist_op_write (mbist_op_write[1]),
    .mbist_addr     (mbist_addr[13:7]),
    .mbist_data     (mbist_data[1]),
    .mbist_fail     (mbist_fail[15:8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8])
  );

  irl_pipe u_pipe2 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[2]),
    .desc_valid     (desc_valid[2]),
    .desc_src       (desc_src[191:128]),
    .desc_dst       (desc_dst[191:128]),
    .desc_vrf       (desc_vrf[35:24]),
    .desc_class     (desc_class[8:6]),
    .desc_icmp      (desc_icmp[47:32]),
    .verdict_valid  (verdict_valid[2]),
    .verdict_allow  (verdict_allow[2]),
    .verdict_reason (verdict_reason[8:6]),
    .agg_req_valid  (agg_req_valid[2]),
    .agg_req_class  (agg_req_class[8:6]),
    .agg_grant      (agg_grant[2]),
    .cfg_req_valid  (cfg_req_valid[2]),
    .cfg_req_write  (cfg_req_write[2]),
    .cfg_req_addr   (cfg_req_addr[35:24]),
    .cfg_req_wdata  (cfg_req_wdata[95:64]),
    .cfg_rsp_valid  (cfg_rsp_valid[2]),
    .cfg_rsp_error  (cfg_rsp_error[2]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[95:64]),
    .mbist_active   (mbist_active[2]),
    .mbist_clear    (mbist_clear[2]),
    .mbist_op_valid (mbist_op_valid[2]),
    .mbist_op_write (mbist_op_write[2]),
    .mbist_addr     (mbist_addr[20:14]),
    .mbist_data     (mbist_data[2]),
    .mbist_fail     (mbist_fail[23:16]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16])
  );

  irl_pipe u_pipe3 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[3]),
    .desc_valid     (desc_valid[3]),
    .desc_src       (desc_src[255:192]),
    .desc_dst       (desc_dst[255:192]),
    .desc_vrf       (desc_vrf[47:36]),
    .desc_class     (desc_class[11:9]),
    .desc_icmp      (desc_icmp[63:48]),
    .verdict_valid  (verdict_valid[3]),
    .verdict_allow  (verdict_allow[3]),
    .verdict_reason (verdict_reason[11:9]),
    .agg_req_valid  (agg_req_valid[3]),
    .agg_req_class  (agg_req_class[11:9]),
    .agg_grant      (agg_grant[3]),
    .cfg_req_valid  (cfg_req_valid[3]),
    .cfg_req_write  (cfg_req_write[3]),
    .cfg_req_addr   (cfg_req_addr[47:36]),
    .cfg_req_wdata  (cfg_req_wdata[127:96]),
    .cfg_rsp_valid  (cfg_rsp_valid[3]),
    .cfg_rsp_error  (cfg_rsp_error[3]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[127:96]),
    .mbist_active   (mbist_active[3]),
    .mbist_clear    (mbist_clear[3]),
    .mbist_op_valid (mbist_op_valid[3]),
    .mbist_op_write (mbist_op_write[3]),
    .mbist_addr     (mbist_addr[27:21]),
    .mbist_data     (mbist_data[3]),
    .mbist_fail     (mbist_fail[31:24]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24])
  );

  irl_pipe u_pipe4 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[4]),
    .desc_valid     (desc_valid[4]),
    .desc_src       (desc_src[319:256]),
    .desc_dst       (desc_dst[319:256]),
    .desc_vrf       (desc_vrf[59:48]),
    .desc_class     (desc_class[14:12]),
    .desc_icmp      (desc_icmp[79:64]),
    .verdict_valid  (verdict_valid[4]),
    .verdict_allow  (verdict_allow[4]),
    .verdict_reason (verdict_reason[14:12]),
    .agg_req_valid  (agg_req_valid[4]),
    .agg_req_class  (agg_req_class[14:12]),
    .agg_grant      (agg_grant[4]),
    .cfg_req_valid  (cfg_req_valid[4]),
    .cfg_req_write  (cfg_req_write[4]),
    .cfg_req_addr   (cfg_req_addr[59:48]),
    .cfg_req_wdata  (cfg_req_wdata[159:128]),
    .cfg_rsp_valid  (cfg_rsp_valid[4]),
    .cfg_rsp_error  (cfg_rsp_error[4]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[159:128]),
    .mbist_active   (mbist_active[4]),
    .mbist_clear    (mbist_clear[4]),
    .mbist_op_valid (mbist_op_valid[4]),
    .mbist_op_write (mbist_op_write[4]),
    .mbist_addr     (mbist_addr[34:28]),
    .mbist_data     (mbist_data[4]),
    .mbist_fail     (mbist_fail[39:32]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[39:32]),
    .scan_out       (scan_out[39:32])
  );

  irl_pipe u_pipe5 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[5]),
    .desc_valid     (desc_valid[5]),
    .desc_src       (desc_src[383:320]),
    .desc_dst       (desc_dst[383:320]),
    .desc_vrf       (desc_vrf[71:60]),
    .desc_class     (desc_class[17:15]),
    .desc_icmp      (desc_icmp[95:80]),
    .verdict_valid  (verdict_valid[5]),
    .verdict_allow  (verdict_allow[5]),
    .verdict_reason (verdict_reason[17:15]),
    .agg_req_valid  (agg_req_valid[5]),
    .agg_req_class  (agg_req_class[17:15]),
    .agg_grant      (agg_grant[5]),
    .cfg_req_valid  (cfg_req_valid[5]),
    .cfg_req_write  (cfg_req_write[5]),
    .cfg_req_addr   (cfg_req_addr[71:60]),
    .cfg_req_wdata  (cfg_req_wdata[191:160]),
    .cfg_rsp_valid  (cfg_rsp_valid[5]),
    .cfg_rsp_error  (cfg_rsp_error[5]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[191:160]),
    .mbist_active   (mbist_active[5]),
    .mbist_clear    (mbist_clear[5]),
    .mbist_op_valid (mbist_op_valid[5]),
    .mbist_op_write (mbist_op_write[5]),
    .mbist_addr     (mbist_addr[41:35]),
    .mbist_data     (mbist_data[5]),
    .mbist_fail     (mbist_fail[47:40]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[47:40]),
    .scan_out       (scan_out[47:40])
  );

  irl_pipe u_pipe6 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[6]),
    .desc_valid     (desc_valid[6]),
    .desc_src       (desc_src[447:384]),
    .desc_dst       (desc_dst[447:384]),
    .desc_vrf       (desc_vrf[83:72]),
    .desc_class     (desc_class[20:18]),
    .desc_icmp      (desc_icmp[111:96]),
    .verdict_valid  (verdict_valid[6]),
    .verdict_allow  (verdict_allow[6]),
    .verdict_reason (verdict_reason[20:18]),
    .agg_req_valid  (agg_req_valid[6]),
    .agg_req_class  (agg_req_class[20:18]),
    .agg_grant      (agg_grant[6]),
    .cfg_req_valid  (cfg_req_valid[6]),
    .cfg_req_write  (cfg_req_write[6]),
    .cfg_req_addr   (cfg_req_addr[83:72]),
    .cfg_req_wdata  (cfg_req_wdata[223:192]),
    .cfg_rsp_valid  (cfg_rsp_valid[6]),
    .cfg_rsp_error  (cfg_rsp_error[6]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[223:192]),
    .mbist_active   (mbist_active[6]),
    .mbist_clear    (mbist_clear[6]),
    .mbist_op_valid (mbist_op_valid[6]),
    .mbist_op_write (mbist_op_write[6]),
    .mbist_addr     (mbist_addr[48:42]),
    .mbist_data     (mbist_data[6]),
    .mbist_fail     (mbist_fail[55:48]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[55:48]),
    .scan_out       (scan_out[55:48])
  );

  irl_pipe u_pipe7 (
    .clk            (clk),
    .rst_n          (pipe_rst_n[7]),
    .desc_valid     (desc_valid[7]),
    .desc_src       (desc_src[511:448]),
    .desc_dst       (desc_dst[511:448]),
    .desc_vrf       (desc_vrf[95:84]),
    .desc_class     (desc_class[23:21]),
    .desc_icmp      (desc_icmp[127:112]),
    .verdict_valid  (verdict_valid[7]),
    .verdict_allow  (verdict_allow[7]),
    .verdict_reason (verdict_reason[23:21]),
    .agg_req_valid  (agg_req_valid[7]),
    .agg_req_class  (agg_req_class[23:21]),
    .agg_grant      (agg_grant[7]),
    .cfg_req_valid  (cfg_req_valid[7]),
    .cfg_req_write  (cfg_req_write[7]),
    .cfg_req_addr   (cfg_req_addr[95:84]),
    .cfg_req_wdata  (cfg_req_wdata[255:224]),
    .cfg_rsp_valid  (cfg_rsp_valid[7]),
    .cfg_rsp_error  (cfg_rsp_error[7]),
    .cfg_rsp_rdata  (cfg_rsp_rdata[255:224]),
    .mbist_active   (mbist_active[7]),
    .mbist_clear    (mbist_clear[7]),
    .mbist_op_valid (mbist_op_valid[7]),
    .mbist_op_write (mbist_op_write[7]),
    .mbist_addr     (mbist_addr[55:49]),
    .mbist_data     (mbist_data[7]),
    .mbist_fail     (mbist_fail[63:56]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[63:56]),
    .scan_out       (scan_out[63:56])
  );

  assign scan_out[67:64] = 4'b0000;

  // AGGREGATE BUCKETS
  logic [4:0] agg_refill_shift;
  logic [(1<<CLASS_W)*32-1:0] agg_bucket;
  logic [(1<<CLASS_W)*16-1:0] agg_level;

  irl_agg u_agg (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .req_valid    (agg_req_valid),
    .req_class    (agg_req_class),
    .refill_shift (agg_refill_shift),
    .bucket       (agg_bucket),
    .grant        (agg_grant),
    .level        (agg_level)
  );

  // REGISTER RING
  logic reg_req_valid;
  logic reg_req_write;
  logic [15:0] reg_req_addr;
  logic [CFG_DATA_W-1:0] reg_req_wdata;
  logic reg_rsp_valid;
  logic reg_rsp_error;
  logic [CFG_DATA_W-1:0] reg_rsp_rdata;

  irl_ring_bridge u_ring_bridge (
    .ring_clk       (ring_clk),
    .ring_clear_n   (ring_clear_n),
    .ring_rst_n     (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (reg_req_valid),
    .req_write      (reg_req_write),
    .req_addr       (reg_req_addr),
    .req_wdata      (reg_req_wdata),
    .rsp_valid      (reg_rsp_valid),
    .rsp_error      (reg_rsp_error),
    .rsp_rdata      (reg_rsp_rdata)
  );

  irl_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (reg_req_valid),
    .req_write        (reg_req_write),
    .req_addr         (reg_req_addr),
    .req_wdata        (reg_req_wdata),
    .rsp_valid        (reg_rsp_valid),
    .rsp_error        (reg_rsp_error),
    .rsp_rdata        (reg_rsp_rdata),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid),
    .cfg_rsp_error    (cfg_rsp_error),
    .cfg_rsp_rdata    (cfg_rsp_rdata),
    .agg_refill_shift (agg_refill_shift),
    .agg_bucket       (agg_bucket),
    .agg_level        (agg_level)
  );

  // MEMORY BIST
  logic mbist_start_req;
  logic mbist_abort_req;
  logic tap_reset;
  logic mbist_start_ack;
  logic mbist_abort_ack;
  logic mbist_running;
  logic mbist_done;
  logic [PIPES*MACROS_PER_PIPE-1:0] mbist_status_fail;

  irl_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .tdo_en          (tdo_en),
    .mbist_start_req (mbist_start_req),
    .mbist_abort_req (mbist_abort_req),
    .tap_reset       (tap_reset),
    .mbist_start_ack (mbist_start_ack),
    .mbist_abort_ack (mbist_abort_ack),
    .mbist_running   (mbist_running),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_status_fail)
  );

  irl_mbist_seq u_mbist_seq (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start_req      (mbist_start_req),
    .abort_req      (mbist_abort_req),
    .tap_reset      (tap_reset),
    .start_ack      (mbist_start_ack),
    .abort_ack      (mbist_abort_ack),
    .running        (mbist_running),
    .done           (mbist_done),
    .fail           (mbist_status_fail),
    .mbist_active   (mbist_active),
    .mbist_clear    (mbist_clear),
    .mbist_op_valid (mbist_op_valid),
    .mbist_op_write (mbist_op_write),
    .mbist_addr     (mbist_addr),
    .mbist_data     (mbist_data),
    .mbist_fail     (mbist_fail)
  );

endmodule
