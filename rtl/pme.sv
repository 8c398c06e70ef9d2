// Page-migration redirect and invalidation engine, top level.
module pme #(
  parameter int COMMIT_DEPTH = 32,
  parameter int SCAN_CHAINS  = 16
) (
  // CLOCKS AND RESETS
  input  logic                    clk_core,
  input  logic                    clk_fab,
  input  logic                    rst_core_n,
  input  logic                    rst_fab_n,

  // TEST
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out,

  // LOOKUP LANES
  input  logic                    lane0_req_valid,
  input  logic [79:0]             lane0_req_hdr,
  output logic                    lane0_rsp_valid,
  output logic [79:0]             lane0_rsp_hdr,
  input  logic                    lane1_req_valid,
  input  logic [79:0]             lane1_req_hdr,
  output logic                    lane1_rsp_valid,
  output logic [79:0]             lane1_rsp_hdr,
  input  logic                    lane2_req_valid,
  input  logic [79:0]             lane2_req_hdr,
  output logic                    lane2_rsp_valid,
  output logic [79:0]             lane2_rsp_hdr,
  input  logic                    lane3_req_valid,
  input  logic [79:0]             lane3_req_hdr,
  output logic                    lane3_rsp_valid,
  output logic [79:0]             lane3_rsp_hdr,

  // COMMANDS AND COMPLETIONS
  input  logic                    cmd_req_valid,
  input  logic [95:0]             cmd_req_data,
  output logic                    cmd_req_ready,
  output logic                    cmd_cpl_valid,
  output logic [63:0]             cmd_cpl_data,
  input  logic                    cmd_cpl_ready,

  // COPY ENGINE
  output logic                    copy_req_valid,
  output logic [63:0]             copy_req_data,
  input  logic                    copy_req_ready,
  input  logic                    copy_done_valid,
  input  logic [1:0]              copy_done_data,
  output logic                    copy_done_ready,

  // INVALIDATION
  output logic                    inv_valid,
  output logic [63:0]             inv_data,
  output logic [31:0]             inv_mask,
  input  logic [31:0]             inv_credit,

  // ACKNOWLEDGMENTS
  input  logic [31:0]             ack_valid,
  input  logic [255:0]            ack_seq,

  // PASS-THROUGH
  input  logic [575:0]            pt_h2m_in,
  output logic [575:0]            pt_h2m_out,
  input  logic [575:0]            pt_m2h_in,
  output logic [575:0]            pt_m2h_out
);

endmodule
