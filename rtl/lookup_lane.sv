// Lookup pipeline of one request lane with its two table SRAMs.
module lookup_lane
  import pme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // REQUESTS AND RESPONSES
  input  logic                  req_valid,
  input  logic [79:0]           req_hdr,
  output logic                  rsp_valid,
  output logic [79:0]           rsp_hdr,

  // TABLE
  input  logic [SLOTS-1:0]      slot_written,
  input  logic [1:0]            table_write_enable,
  input  logic [5:0]            table_write_set,
  input  logic [63:0]           table_write_data,

  // L2 REPORT
  output logic                  report_write,
  output logic [6:0]            report_slot,
  output logic [1:0]            report_blind,
  output logic                  ecc_corrected,
  output logic                  ecc_uncorrectable,
  output logic [6:0]            ecc_slot,

  // WINDOW SEARCH
  output logic [FRAME_BITS-1:0] search_frame,
  input  logic                  search_hit,
  input  logic [FRAME_BITS-1:0] search_new_frame,

  // DIRTY SET
  output logic                  set_valid,
  output logic [6:0]            set_slot,
  output logic [5:0]            set_line
);

  // HEADER CLOCK GATES
  logic l0_clk;
  logic l1_clk;
  logic l2_clk;
  logic l3_clk;
  logic l4_clk;
  logic l0_valid;
  logic l1_valid;
  logic l2_valid;
  logic l3_valid;

  clock_gate u_gate_l0 (.clk(clk), .enable(req_valid), .test_mode(test_mode), .gated_clk(l0_clk));
  clock_gate u_gate_l1 (.clk(clk), .enable(l0_valid),  .test_mode(test_mode), .gated_clk(l1_clk));
  clock_gate u_gate_l2 (.clk(clk), .enable(l1_valid),  .test_mode(test_mode), .gated_clk(l2_clk));
  clock_gate u_gate_l3 (.clk(clk), .enable(l2_valid),  .test_mode(test_mode), .gated_clk(l3_clk));
  clock_gate u_gate_l4 (.clk(clk), .enable(l3_valid),  .test_mode(test_mode), .gated_clk(l4_clk));

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l0_valid  <= 1'b0;
      l1_valid  <= 1'b0;
      l2_valid  <= 1'b0;
      l3_valid  <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      l0_valid  <= req_valid;
      l1_valid  <= l0_valid;
      l2_valid  <= l1_valid;
      l3_valid  <= l2_valid;
      rsp_valid <= l3_valid;
    end
  end

  // L0 INPUT REGISTER
  logic [79:0] l0_hdr;

  always_ff @(posedge l0_clk) begin
    l0_hdr <= req_hdr;
  end

  // TABLE SRAMS
  logic [5:0]  read_set;
  logic [63:0] way_word [2];

  assign read_set = l0_hdr[17:12];

  for (genvar way = 0; way < 2; way++) begin : g_way
    sram_table u_table (
      .clk           (clk),
      .read_enable   (l0_valid),
      .read_address  (read_set),
      .read_data     (way_word[way]),
      .write_enable  (table_write_enable[way]),
      .write_address (table_write_set),
      .write_data    (table_write_data)
    );
  end

  // L1 HEADER AND SLOT FLAGS
  logic [79:0] l1_hdr;
  logic [1:0]  l1_written;

  always_ff @(posedge l1_clk) begin
    l1_hdr     <= l0_hdr;
    l1_written <= {slot_written[{read_set, 1'b1}], slot_written[{read_set, 1'b0}]};
  end

  // L2 CHECK AND TAG COMPARE
  logic [1:0] way_hit;
  logic [1:0] way_corrected;
  logic [1:0] way_uncorrectable;

  for (genvar way = 0; way < 2; way++) begin : g_check
    logic [55:0]         data;
    logic [6:0]          syndrome;
    logic                parity_error;
    logic                weight_high;
    logic [23:0]         fixed;
    logic [TAG_BITS-1:0] entry_tag;
    logic [1:0]          entry_state;

    assign data         = way_word[way][55:0];
    assign syndrome     = ecc_hamming(data) ^ way_word[way][62:56];
    assign parity_error = ^way_word[way];
    assign weight_high  = $countones(syndrome) > 3;

    // Only tag and state are corrected, because the lane uses no other field.
    for (genvar i = 0; i < 24; i++) begin : g_fix
      assign fixed[i] = data[i] ^ (parity_error && syndrome == ECC_COLUMNS[i*7 +: 7]);
    end

    assign entry_tag   = fixed[TAG_BITS-1:0];
    assign entry_state = fixed[23:22];

    assign way_corrected[way]     = l1_written[way] & parity_error & ~weight_high;
    assign way_uncorrectable[way] = l1_written[way] & (parity_error ? weight_high : (syndrome != '0));
    assign way_hit[way]           = l1_written[way] & ~way_uncorrectable[way] & (entry_state == ENTRY_COPYING) & (entry_tag == l1_hdr[39:18]);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_way_hits: assert (!l1_valid || !(way_hit[0] && way_hit[1]));
    end
  end

  // L2 REGISTERS
  logic [79:0] l2_hdr;
  logic        l2_way;
  logic        l2_write_hit;
  logic        l2_error_way;

  always_ff @(posedge l2_clk) begin
    l2_hdr       <= l1_hdr;
    l2_way       <= ~way_hit[0];
    l2_error_way <= ~(way_corrected[0] | way_uncorrectable[0]);
  end

  // A write that hits neither way cannot tell whether an uncorrectable way
  // holds its page, so that way's slot is reported as blind and its page is
  // kept from committing.
  logic [1:0] l2_blind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_write_hit      <= 1'b0;
      l2_blind          <= 2'b00;
      ecc_corrected     <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      l2_write_hit      <= l1_valid & (|way_hit) & l1_hdr[40];
      l2_blind          <= {2{l1_valid & ~(|way_hit) & l1_hdr[40]}} & way_uncorrectable;
      ecc_corrected     <= l1_valid & (|way_corrected);
      ecc_uncorrectable <= l1_valid & (|way_uncorrectable);
    end
  end

  assign report_write = l2_write_hit;
  assign report_slot  = {l2_hdr[17:12], l2_way};
  assign report_blind = l2_blind;
  assign ecc_slot     = {l2_hdr[17:12], l2_error_way};

  // L3 WINDOW MERGE
  logic [79:0] l3_hdr;

  assign search_frame = l2_hdr[39:12];

  always_ff @(posedge l3_clk) begin
    if (search_hit) begin
      l3_hdr <= {l2_hdr[79:40], search_new_frame, l2_hdr[11:0]};
    end else begin
      l3_hdr <= l2_hdr;
    end
    set_slot <= report_slot;
    set_line <= l2_hdr[11:6];
  end

  // A window hit wins over a COPYING hit, so a write that takes the new frame
  // is never recorded against the slot that has just committed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= l2_write_hit & ~search_hit;
    end
  end

  // L4 OUTPUT REGISTER
  always_ff @(posedge l4_clk) begin
    rsp_hdr <= l3_hdr;
  end

endmodule
