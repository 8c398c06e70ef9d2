// Page-migration redirect and invalidation engine, top level.
module pme #(
  parameter int COMMIT_DEPTH = 20,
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

  // RESETS
  logic core_rst_n;
  logic fab_rst_n;

  reset_sync u_core_reset (.clk(clk_core), .reset_in_n(rst_core_n), .reset_out_n(core_rst_n));
  reset_sync u_fab_reset  (.clk(clk_fab),  .reset_in_n(rst_fab_n),  .reset_out_n(fab_rst_n));

  // Chains are stitched and scan_out rewired after synthesis.
  assign scan_out = '0;

  // LANE PORTS
  logic [pme_pkg::LANES-1:0]       req_valid;
  logic [pme_pkg::LANES-1:0][79:0] req_hdr;
  logic [pme_pkg::LANES-1:0]       rsp_valid;
  logic [pme_pkg::LANES-1:0][79:0] rsp_hdr;

  assign req_valid = {lane3_req_valid, lane2_req_valid, lane1_req_valid, lane0_req_valid};
  assign req_hdr   = {lane3_req_hdr, lane2_req_hdr, lane1_req_hdr, lane0_req_hdr};

  assign lane0_rsp_valid = rsp_valid[0];
  assign lane1_rsp_valid = rsp_valid[1];
  assign lane2_rsp_valid = rsp_valid[2];
  assign lane3_rsp_valid = rsp_valid[3];
  assign lane0_rsp_hdr   = rsp_hdr[0];
  assign lane1_rsp_hdr   = rsp_hdr[1];
  assign lane2_rsp_hdr   = rsp_hdr[2];
  assign lane3_rsp_hdr   = rsp_hdr[3];

  // LANES
  logic [pme_pkg::SLOTS-1:0]                          slot_written;
  logic [1:0][1:0]                                    table_write_enable;
  logic [1:0][5:0]                                    table_write_set;
  logic [1:0][63:0]                                   table_write_data;
  logic [pme_pkg::LANES-1:0]                          report_write;
  logic [pme_pkg::LANES-1:0][6:0]                     report_slot;
  logic [pme_pkg::LANES-1:0][1:0]                     report_blind;
  logic [pme_pkg::LANES-1:0]                          ecc_corrected;
  logic [pme_pkg::LANES-1:0]                          ecc_uncorrectable;
  logic [pme_pkg::LANES-1:0][6:0]                     ecc_slot;
  logic [pme_pkg::LANES-1:0][pme_pkg::FRAME_BITS-1:0] search_frame;
  logic [pme_pkg::LANES-1:0]                          search_hit;
  logic [pme_pkg::LANES-1:0][pme_pkg::FRAME_BITS-1:0] search_new_frame;
  logic [pme_pkg::LANES-1:0]                          set_valid;
  logic [pme_pkg::LANES-1:0][6:0]                     set_slot;
  logic [pme_pkg::LANES-1:0][5:0]                     set_line;

  for (genvar lane = 0; lane < pme_pkg::LANES; lane++) begin : g_lane
    lookup_lane u_lane (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .test_mode          (test_mode),
      .req_valid          (req_valid[lane]),
      .req_hdr            (req_hdr[lane]),
      .rsp_valid          (rsp_valid[lane]),
      .rsp_hdr            (rsp_hdr[lane]),
      .slot_written       (slot_written),
      .table_write_enable (table_write_enable[lane/2]),
      .table_write_set    (table_write_set[lane/2]),
      .table_write_data   (table_write_data[lane/2]),
      .report_write       (report_write[lane]),
      .report_slot        (report_slot[lane]),
      .report_blind       (report_blind[lane]),
      .ecc_corrected      (ecc_corrected[lane]),
      .ecc_uncorrectable  (ecc_uncorrectable[lane]),
      .ecc_slot           (ecc_slot[lane]),
      .search_frame       (search_frame[lane]),
      .search_hit         (search_hit[lane]),
      .search_new_frame   (search_new_frame[lane]),
      .set_valid          (set_valid[lane]),
      .set_slot           (set_slot[lane]),
      .set_line           (set_line[lane])
    );
  end

  // DIRTY TRACKING
  logic       init_valid;
  logic [6:0] init_slot;
  logic       round_valid;
  logic [6:0] round_slot;
  logic       round_done;
  logic [63:0] round_mask;

  dirty_tracker u_dirty (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .set_valid   (set_valid),
    .set_slot    (set_slot),
    .set_line    (set_line),
    .init_valid  (init_valid),
    .init_slot   (init_slot),
    .round_valid (round_valid),
    .round_slot  (round_slot),
    .round_done  (round_done),
    .round_mask  (round_mask)
  );

  // COMMIT WINDOW
  logic                           check_active;
  logic [2:0]                     check_phase;
  logic [pme_pkg::FRAME_BITS-1:0] check_old;
  logic [pme_pkg::FRAME_BITS-1:0] check_new;
  logic                           check_conflict;
  logic                           insert_load;
  logic [pme_pkg::FRAME_BITS-1:0] insert_old;
  logic [pme_pkg::FRAME_BITS-1:0] insert_new;
  logic [pme_pkg::AGENTS-1:0]     insert_mask;
  logic [5:0]                     insert_tag;
  logic [3:0]                     insert_rounds;
  logic                           insert_enable;
  logic                           window_full;
  logic [5:0]                     window_entries;
  logic [7:0]                     next_sequence;
  logic                           send_available;
  logic [4:0]                     send_index;
  logic [7:0]                     send_sequence;
  logic [pme_pkg::FRAME_BITS-1:0] send_old;
  logic [pme_pkg::FRAME_BITS-1:0] send_new;
  logic [pme_pkg::AGENTS-1:0]     send_mask;
  logic                           send_take;
  logic                           sent_set;
  logic [4:0]                     sent_index;
  logic [4:0]                     head_index;
  logic                           head_sample_valid;
  logic [4:0]                     head_sample_index;
  logic [7:0]                     head_sample_sequence;
  logic [pme_pkg::AGENTS-1:0]     head_sample_mask;
  logic [5:0]                     head_tag;
  logic [pme_pkg::FRAME_BITS-1:0] head_old;
  logic [3:0]                     head_rounds;
  logic [7:0]                     head_sequence;
  logic                           retire_ready;
  logic                           retire;

  commit_window #(.DEPTH(COMMIT_DEPTH)) u_window (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .search_frame         (search_frame),
    .search_hit           (search_hit),
    .search_new_frame     (search_new_frame),
    .check_active         (check_active),
    .check_phase          (check_phase),
    .check_old            (check_old),
    .check_new            (check_new),
    .check_conflict       (check_conflict),
    .insert_load          (insert_load),
    .insert_old           (insert_old),
    .insert_new           (insert_new),
    .insert_mask          (insert_mask),
    .insert_tag           (insert_tag),
    .insert_rounds        (insert_rounds),
    .insert_enable        (insert_enable),
    .full                 (window_full),
    .entries              (window_entries),
    .next_sequence        (next_sequence),
    .send_available       (send_available),
    .send_index           (send_index),
    .send_sequence        (send_sequence),
    .send_old             (send_old),
    .send_new             (send_new),
    .send_mask            (send_mask),
    .send_take            (send_take),
    .sent_set             (sent_set),
    .sent_index           (sent_index),
    .head_index           (head_index),
    .head_sample_valid    (head_sample_valid),
    .head_sample_index    (head_sample_index),
    .head_sample_sequence (head_sample_sequence),
    .head_sample_mask     (head_sample_mask),
    .head_tag             (head_tag),
    .head_old             (head_old),
    .head_rounds          (head_rounds),
    .head_sequence        (head_sequence),
    .retire               (retire)
  );

  // INVALIDATION
  inval_unit u_inval (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .inv_valid            (inv_valid),
    .inv_data             (inv_data),
    .inv_mask             (inv_mask),
    .inv_credit           (inv_credit),
    .ack_valid            (ack_valid),
    .ack_seq              (ack_seq),
    .send_available       (send_available),
    .send_index           (send_index),
    .send_sequence        (send_sequence),
    .send_old             (send_old),
    .send_new             (send_new),
    .send_mask            (send_mask),
    .send_take            (send_take),
    .sent_set             (sent_set),
    .sent_index           (sent_index),
    .head_index           (head_index),
    .head_sample_valid    (head_sample_valid),
    .head_sample_index    (head_sample_index),
    .head_sample_sequence (head_sample_sequence),
    .head_sample_mask     (head_sample_mask),
    .retire_ready         (retire_ready)
  );

  // CONFIGURATION
  logic        cfg_access;
  logic        cfg_write;
  logic [7:0]  cfg_address;
  logic [31:0] cfg_write_data;
  logic        cfg_bad;
  logic [31:0] cfg_read_data;
  logic        enable;
  logic [3:0]  max_rounds;
  logic [7:0]  inject;
  logic        inject_used;
  logic [7:0]  pages_in_flight;
  logic        commit_event;
  logic        cancel_event;

  cfg_regs u_cfg (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .access            (cfg_access),
    .access_write      (cfg_write),
    .access_address    (cfg_address),
    .access_data       (cfg_write_data),
    .access_bad        (cfg_bad),
    .read_data         (cfg_read_data),
    .pages_in_flight   (pages_in_flight),
    .window_entries    (window_entries),
    .next_sequence     (next_sequence),
    .commit_event      (commit_event),
    .cancel_event      (cancel_event),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .ecc_slot          (ecc_slot),
    .inject_used       (inject_used),
    .enable            (enable),
    .max_rounds        (max_rounds),
    .inject            (inject)
  );

  // MIGRATION CONTROL
  migration_ctrl u_ctrl (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .cmd_req_valid      (cmd_req_valid),
    .cmd_req_data       (cmd_req_data),
    .cmd_req_ready      (cmd_req_ready),
    .cmd_cpl_valid      (cmd_cpl_valid),
    .cmd_cpl_data       (cmd_cpl_data),
    .cmd_cpl_ready      (cmd_cpl_ready),
    .copy_req_valid     (copy_req_valid),
    .copy_req_data      (copy_req_data),
    .copy_req_ready     (copy_req_ready),
    .copy_done_valid    (copy_done_valid),
    .copy_done_data     (copy_done_data),
    .copy_done_ready    (copy_done_ready),
    .report_write       (report_write),
    .report_slot        (report_slot),
    .report_blind       (report_blind),
    .slot_written       (slot_written),
    .table_write_enable (table_write_enable),
    .table_write_set    (table_write_set),
    .table_write_data   (table_write_data),
    .init_valid         (init_valid),
    .init_slot          (init_slot),
    .round_valid        (round_valid),
    .round_slot         (round_slot),
    .round_done         (round_done),
    .round_mask         (round_mask),
    .check_active       (check_active),
    .check_phase        (check_phase),
    .check_old          (check_old),
    .check_new          (check_new),
    .check_conflict     (check_conflict),
    .insert_load        (insert_load),
    .insert_old         (insert_old),
    .insert_new         (insert_new),
    .insert_mask        (insert_mask),
    .insert_tag         (insert_tag),
    .insert_rounds      (insert_rounds),
    .insert_enable      (insert_enable),
    .window_full        (window_full),
    .retire_ready       (retire_ready),
    .retire             (retire),
    .head_tag           (head_tag),
    .head_old           (head_old),
    .head_rounds        (head_rounds),
    .head_sequence      (head_sequence),
    .cfg_access         (cfg_access),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_bad            (cfg_bad),
    .cfg_read_data      (cfg_read_data),
    .enable             (enable),
    .max_rounds         (max_rounds),
    .inject             (inject),
    .inject_used        (inject_used),
    .pages_in_flight    (pages_in_flight),
    .commit_event       (commit_event),
    .cancel_event       (cancel_event)
  );

  // PASS-THROUGH
  pass_through u_pass (
    .clk     (clk_fab),
    .rst_n   (fab_rst_n),
    .h2m_in  (pt_h2m_in),
    .h2m_out (pt_h2m_out),
    .m2h_in  (pt_m2h_in),
    .m2h_out (pt_m2h_out)
  );

endmodule
