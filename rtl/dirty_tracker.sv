// Dirty-line SRAMs of the four lanes with their empty flags and the round read.
module dirty_tracker
  import pme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // LANE SETS
  input  logic [LANES-1:0]      set_valid,
  input  logic [LANES-1:0][6:0] set_slot,
  input  logic [LANES-1:0][5:0] set_line,

  // FLAG SET AT THE END OF A SLOT'S WAIT
  input  logic                  init_valid,
  input  logic [6:0]            init_slot,

  // ROUND READ
  input  logic                  round_valid,
  input  logic [6:0]            round_slot,
  output logic                  round_done,
  output logic [63:0]           round_mask
);

  logic [LANES-1:0][63:0] lane_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // SET REGISTER BESIDE THE SRAM
    logic       write_valid;
    logic [6:0] write_slot;
    logic [5:0] write_line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
      end else begin
        write_valid <= set_valid[lane];
      end
      write_slot <= set_slot[lane];
      write_line <= set_line[lane];
    end

    // EMPTY FLAGS
    // A set to an empty slot writes the whole word, which clears the lines of
    // the previous round without a separate clear write.
    logic [SLOTS-1:0] empty;
    logic [63:0]      line_bit;
    logic [63:0]      read_word;

    assign line_bit = 64'd1 << write_line;

    for (genvar s = 0; s < SLOTS; s++) begin : g_flag
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          empty[s] <= 1'b1;
        end else if ((init_valid && init_slot == 7'(s)) || (round_valid && round_slot == 7'(s))) begin
          empty[s] <= 1'b1;
        end else if (write_valid && write_slot == 7'(s)) begin
          empty[s] <= 1'b0;
        end
      end
    end

    sram_dirty u_dirty (
      .clk           (clk),
      .read_enable   (round_valid),
      .read_address  (round_slot),
      .read_data     (read_word),
      .write_enable  (write_valid),
      .write_address (write_slot),
      .write_data    (line_bit),
      .write_mask    (empty[write_slot] ? {64{1'b1}} : line_bit)
    );

    // ROUND SAMPLE
    // A set that writes at the round's edge is folded into what the round read.
    logic        was_empty;
    logic        fold;
    logic [63:0] fold_bit;

    always_ff @(posedge clk) begin
      if (round_valid) begin
        was_empty <= empty[round_slot];
        fold      <= write_valid & (write_slot == round_slot);
        fold_bit  <= line_bit;
      end
    end

    assign lane_word[lane] = (was_empty ? 64'd0 : read_word) | (fold ? fold_bit : 64'd0);
  end

  // ROUND RESULT
  logic round_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_read <= 1'b0;
      round_done <= 1'b0;
    end else begin
      round_read <= round_valid;
      round_done <= round_read;
    end
    round_mask <= lane_word[0] | lane_word[1] | lane_word[2] | lane_word[3];
  end

endmodule
