// Configuration, status and error registers reached by configuration commands.
module cfg_regs
  import pme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ACCESS
  input  logic                  access,
  input  logic                  access_write,
  input  logic [7:0]            access_address,
  input  logic [31:0]           access_data,
  output logic                  access_bad,
  output logic [31:0]           read_data,

  // STATUS SOURCES
  input  logic [7:0]            pages_in_flight,
  input  logic [5:0]            window_entries,
  input  logic [7:0]            next_sequence,
  input  logic                  commit_event,
  input  logic                  cancel_event,
  input  logic [LANES-1:0]      ecc_corrected,
  input  logic [LANES-1:0]      ecc_uncorrectable,
  input  logic [LANES-1:0][6:0] ecc_slot,
  input  logic                  inject_used,

  // CONTROLS
  output logic                  enable,
  output logic [3:0]            max_rounds,
  output logic [7:0]            inject
);

  // ADDRESS MAP
  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h02;
  localparam logic [7:0] ADDRESS_ECC_STATUS = 8'h03;
  localparam logic [7:0] ADDRESS_ECC_INJECT = 8'h04;
  localparam logic [7:0] ADDRESS_COUNTS     = 8'h05;
  localparam logic [31:0] BLOCK_ID          = 32'h504D4531;

  logic [3:0]  rounds_field;
  logic        ecc_seen_corrected;
  logic        ecc_seen_uncorrectable;
  logic [6:0]  ecc_last_slot;
  logic [15:0] commits;
  logic [15:0] cancellations;
  logic        write_control;
  logic        write_ecc_status;
  logic        write_ecc_inject;

  // DECODE
  always_comb begin
    case (access_address)
      ADDRESS_ID:         access_bad = access_write;
      ADDRESS_CONTROL:    access_bad = 1'b0;
      ADDRESS_STATUS:     access_bad = access_write;
      ADDRESS_ECC_STATUS: access_bad = 1'b0;
      ADDRESS_ECC_INJECT: access_bad = 1'b0;
      ADDRESS_COUNTS:     access_bad = access_write;
      default:            access_bad = 1'b1;
    endcase
  end

  assign write_control    = access & access_write & (access_address == ADDRESS_CONTROL);
  assign write_ecc_status = access & access_write & (access_address == ADDRESS_ECC_STATUS);
  assign write_ecc_inject = access & access_write & (access_address == ADDRESS_ECC_INJECT);

  // READ
  always_comb begin
    case (access_address)
      ADDRESS_ID:         read_data = BLOCK_ID;
      ADDRESS_CONTROL:    read_data = {24'd0, rounds_field, 3'd0, enable};
      ADDRESS_STATUS:     read_data = {8'd0, next_sequence, 2'd0, window_entries, pages_in_flight};
      ADDRESS_ECC_STATUS: read_data = {17'd0, ecc_last_slot, 6'd0, ecc_seen_uncorrectable, ecc_seen_corrected};
      ADDRESS_ECC_INJECT: read_data = {24'd0, inject};
      ADDRESS_COUNTS:     read_data = {cancellations, commits};
      default:            read_data = 32'd0;
    endcase
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 1'b1;
      rounds_field <= 4'd4;
    end else if (write_control) begin
      enable       <= access_data[0];
      rounds_field <= access_data[7:4];
    end
  end

  assign max_rounds = (rounds_field == 4'd0) ? 4'd1 : rounds_field;

  // ECC INJECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= 8'd0;
    end else if (write_ecc_inject) begin
      inject <= access_data[7:0];
    end else if (inject_used) begin
      inject <= 8'd0;
    end
  end

  // ECC STATUS
  // A lane that reports an error in the cycle of a clearing write wins over it.
  logic       any_corrected;
  logic       any_uncorrectable;
  logic [6:0] error_slot;

  assign any_corrected     = |ecc_corrected;
  assign any_uncorrectable = |ecc_uncorrectable;

  always_comb begin
    error_slot = ecc_last_slot;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (ecc_corrected[lane] || ecc_uncorrectable[lane]) begin
        error_slot = ecc_slot[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_seen_corrected     <= 1'b0;
      ecc_seen_uncorrectable <= 1'b0;
      ecc_last_slot          <= 7'd0;
    end else begin
      ecc_seen_corrected     <= any_corrected | (ecc_seen_corrected & ~(write_ecc_status & access_data[0]));
      ecc_seen_uncorrectable <= any_uncorrectable | (ecc_seen_uncorrectable & ~(write_ecc_status & access_data[1]));
      ecc_last_slot          <= error_slot;
    end
  end

  // COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commits       <= 16'd0;
      cancellations <= 16'd0;
    end else begin
      commits       <= commits + 16'(commit_event);
      cancellations <= cancellations + 16'(cancel_event);
    end
  end

endmodule
