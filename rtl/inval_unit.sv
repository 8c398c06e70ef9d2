// Invalidation broadcast with per-agent credits and the acknowledgment reduction that gates retirement.
module inval_unit
  import pme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // BROADCAST PORTS
  output logic                   inv_valid,
  output logic [63:0]            inv_data,
  output logic [AGENTS-1:0]      inv_mask,
  input  logic [AGENTS-1:0]      inv_credit,

  // ACKNOWLEDGMENT PORTS
  input  logic [AGENTS-1:0]      ack_valid,
  input  logic [AGENTS*8-1:0]    ack_seq,

  // WINDOW BROADCAST SOURCE
  input  logic                   send_available,
  input  logic [4:0]             send_index,
  input  logic [7:0]             send_sequence,
  input  logic [FRAME_BITS-1:0]  send_old,
  input  logic [FRAME_BITS-1:0]  send_new,
  input  logic [AGENTS-1:0]      send_mask,
  output logic                   send_take,
  output logic                   sent_set,
  output logic [4:0]             sent_index,

  // WINDOW HEAD
  input  logic [4:0]             head_index,
  input  logic                   head_sample_valid,
  input  logic [4:0]             head_sample_index,
  input  logic [7:0]             head_sample_sequence,
  input  logic [AGENTS-1:0]      head_sample_mask,
  output logic                   retire_ready
);

  // INPUT REGISTERS
  logic [AGENTS-1:0]   credit_return;
  logic [AGENTS-1:0]   ack_valid_in;
  logic [AGENTS*8-1:0] ack_seq_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      ack_valid_in  <= '0;
    end else begin
      credit_return <= inv_credit;
      ack_valid_in  <= ack_valid;
    end
    ack_seq_in <= ack_seq;
  end

  // BROADCAST STAGING
  logic                  staged;
  logic [4:0]            staged_index;
  logic [7:0]            staged_sequence;
  logic [FRAME_BITS-1:0] staged_old;
  logic [FRAME_BITS-1:0] staged_new;
  logic [AGENTS-1:0]     staged_mask;
  logic [AGENTS-1:0]     credit_present;
  logic                  fire;

  assign send_take  = ~staged & send_available;
  assign fire       = staged & (&(~staged_mask | credit_present));
  assign sent_set   = fire;
  assign sent_index = staged_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (send_take) begin
      staged <= 1'b1;
    end else if (fire) begin
      staged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_take) begin
      staged_index    <= send_index;
      staged_sequence <= send_sequence;
      staged_old      <= send_old;
      staged_new      <= send_new;
      staged_mask     <= send_mask;
    end
  end

  // BROADCAST OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid <= 1'b0;
    end else begin
      inv_valid <= fire;
    end
    inv_data <= {staged_sequence, staged_new, staged_old};
    inv_mask <= staged_mask;
  end

  // PER-AGENT STATE
  logic [AGENTS-1:0] caught_up;

  for (genvar a = 0; a < AGENTS; a++) begin : g_agent
    logic [3:0] credits;
    logic [7:0] last_sent;
    logic [7:0] last_acked;
    logic       taken;
    logic [7:0] distance;

    assign taken             = fire & staged_mask[a];
    assign credit_present[a] = credits != 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 4'd0;
      end else begin
        credits <= credits + 4'(credit_return[a]) - 4'(taken);
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        credit_limit: assert (!credit_return[a] || taken || credits != 4'd15);
      end
    end

    // An agent with nothing outstanding is moved to one below the new sequence,
    // so that it never looks as if it had acknowledged a page it has not seen.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_sent  <= 8'd0;
        last_acked <= 8'd0;
      end else begin
        if (taken) begin
          last_sent <= staged_sequence;
        end
        if (taken && last_acked == last_sent) begin
          last_acked <= staged_sequence - 8'd1;
        end else if (ack_valid_in[a]) begin
          last_acked <= ack_seq_in[a*8 +: 8];
        end
      end
    end

    // Distances stay within 31 either side of the head, so bit 7 tells an agent
    // that has acknowledged the head from one that has not.
    assign distance     = last_acked - head_sample_sequence;
    assign caught_up[a] = ~head_sample_mask[a] | ~distance[7];
  end

  // REDUCTION STAGE 1
  logic              stage1_valid;
  logic [4:0]        stage1_index;
  logic [AGENTS-1:0] stage1_caught_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= head_sample_valid;
    end
    stage1_index     <= head_sample_index;
    stage1_caught_up <= caught_up;
  end

  // REDUCTION STAGE 2
  logic       stage2_valid;
  logic [4:0] stage2_index;
  logic [3:0] stage2_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_index <= stage1_index;
    for (int g = 0; g < 4; g++) begin
      stage2_group[g] <= &stage1_caught_up[g*8 +: 8];
    end
  end

  // REDUCTION STAGE 3
  logic       stage3_valid;
  logic [4:0] stage3_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid & (&stage2_group);
    end
    stage3_index <= stage2_index;
  end

  // A result taken for an older head is dropped here, because agents outside
  // that head's mask may still hold the current head's old frame.
  assign retire_ready = stage3_valid & (stage3_index == head_index);

endmodule
