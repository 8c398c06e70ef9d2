// Flop CAM of committed pages with lane search ports, the command check port and in-order retirement.
module commit_window
  import pme_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,

  // LANE SEARCH PORTS
  input  logic [LANES-1:0][FRAME_BITS-1:0] search_frame,
  output logic [LANES-1:0]                 search_hit,
  output logic [LANES-1:0][FRAME_BITS-1:0] search_new_frame,

  // COMMAND CHECK PORT
  input  logic                           check_active,
  input  logic [2:0]                     check_phase,
  input  logic [FRAME_BITS-1:0]          check_old,
  input  logic [FRAME_BITS-1:0]          check_new,
  output logic                           check_conflict,

  // INSERT
  input  logic                           insert_load,
  input  logic [FRAME_BITS-1:0]          insert_old,
  input  logic [FRAME_BITS-1:0]          insert_new,
  input  logic [AGENTS-1:0]              insert_mask,
  input  logic [5:0]                     insert_tag,
  input  logic [3:0]                     insert_rounds,
  input  logic                           insert_enable,
  output logic                           full,
  output logic [5:0]                     entries,
  output logic [7:0]                     next_sequence,

  // BROADCAST SOURCE
  output logic                           send_available,
  output logic [4:0]                     send_index,
  output logic [7:0]                     send_sequence,
  output logic [FRAME_BITS-1:0]          send_old,
  output logic [FRAME_BITS-1:0]          send_new,
  output logic [AGENTS-1:0]              send_mask,
  input  logic                           send_take,
  input  logic                           sent_set,
  input  logic [4:0]                     sent_index,

  // HEAD
  output logic [4:0]                     head_index,
  output logic                           head_sample_valid,
  output logic [4:0]                     head_sample_index,
  output logic [7:0]                     head_sample_sequence,
  output logic [AGENTS-1:0]              head_sample_mask,
  output logic [5:0]                     head_tag,
  output logic [FRAME_BITS-1:0]          head_old,
  output logic [3:0]                     head_rounds,
  output logic [7:0]                     head_sequence,
  input  logic                           retire
);

  // INSERT STAGING
  // Loaded a cycle or more before the commit edge, so that only the insert
  // enable is decided in the commit cycle.
  logic [FRAME_BITS-1:0] stage_old;
  logic [FRAME_BITS-1:0] stage_new;
  logic [AGENTS-1:0]     stage_mask;
  logic [5:0]            stage_tag;
  logic [3:0]            stage_rounds;

  always_ff @(posedge clk) begin
    if (insert_load) begin
      stage_old    <= insert_old;
      stage_new    <= insert_new;
      stage_mask   <= insert_mask;
      stage_tag    <= insert_tag;
      stage_rounds <= insert_rounds;
    end
  end

  // POINTERS AND COUNTS
  logic [4:0] tail;
  logic [4:0] send_pointer;
  logic [5:0] unsent;

  function automatic logic [4:0] next_index(input logic [4:0] index);
    return (index == 5'(DEPTH - 1)) ? 5'd0 : index + 5'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index    <= '0;
      tail          <= '0;
      send_pointer  <= '0;
      entries       <= '0;
      unsent        <= '0;
      next_sequence <= '0;
    end else begin
      if (retire) begin
        head_index <= next_index(head_index);
      end
      if (insert_enable) begin
        tail          <= next_index(tail);
        next_sequence <= next_sequence + 8'd1;
      end
      if (send_take) begin
        send_pointer <= next_index(send_pointer);
      end
      entries <= entries + 6'(insert_enable) - 6'(retire);
      unsent  <= unsent + 6'(insert_enable) - 6'(send_take);
    end
  end

  assign full           = entries == 6'(DEPTH);
  assign send_available = unsent != '0;

  // ENTRIES
  logic [DEPTH-1:0]      valid;
  logic [DEPTH-1:0]      sent;
  logic [FRAME_BITS-1:0] entry_old      [DEPTH];
  logic [FRAME_BITS-1:0] entry_new      [DEPTH];
  logic [7:0]            entry_sequence [DEPTH];
  logic [AGENTS-1:0]     entry_mask     [DEPTH];
  logic [5:0]            entry_tag      [DEPTH];
  logic [3:0]            entry_rounds   [DEPTH];
  logic [DEPTH-1:0]      insert_here;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    assign insert_here[e] = insert_enable & (tail == 5'(e));

    clock_gate u_gate (.clk(clk), .enable(insert_here[e]), .test_mode(test_mode), .gated_clk(entry_clk));

    logic [FRAME_BITS-1:0] old_frame;
    logic [FRAME_BITS-1:0] new_frame;
    logic [7:0]            sequence_number;
    logic [AGENTS-1:0]     mask;
    logic [5:0]            tag;
    logic [3:0]            rounds;

    always_ff @(posedge entry_clk) begin
      old_frame       <= stage_old;
      new_frame       <= stage_new;
      sequence_number <= next_sequence;
      mask            <= stage_mask;
      tag             <= stage_tag;
      rounds          <= stage_rounds;
    end

    assign entry_old[e]      = old_frame;
    assign entry_new[e]      = new_frame;
    assign entry_sequence[e] = sequence_number;
    assign entry_mask[e]     = mask;
    assign entry_tag[e]      = tag;
    assign entry_rounds[e]   = rounds;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e] <= 1'b0;
        sent[e]  <= 1'b0;
      end else if (insert_here[e]) begin
        valid[e] <= 1'b1;
        sent[e]  <= 1'b0;
      end else begin
        if (retire && head_index == 5'(e)) begin
          valid[e] <= 1'b0;
        end
        if (sent_set && sent_index == 5'(e)) begin
          sent[e] <= 1'b1;
        end
      end
    end
  end

  // LANE SEARCH
  for (genvar lane = 0; lane < LANES; lane++) begin : g_search
    logic [DEPTH-1:0] match;
    logic [FRAME_BITS-1:0] selected;

    always_comb begin
      selected = '0;
      for (int e = 0; e < DEPTH; e++) begin
        match[e] = valid[e] & (entry_old[e] == search_frame[lane]);
        selected = selected | ({FRAME_BITS{match[e]}} & entry_new[e]);
      end
    end

    assign search_hit[lane]       = |match;
    assign search_new_frame[lane] = selected;
  end

  // COMMAND CHECK
  // Four entries a cycle are compared while the command is checked, and an
  // entry inserted meanwhile is compared from the staging registers as it goes
  // in. Entries change only at insertion, so masking the matches with the
  // valid flags shows the window as it is at the deciding edge.
  logic             stage_match;
  logic [3:0]       group_match;
  logic [DEPTH-1:0] check_match;

  function automatic logic frames_meet(input logic [FRAME_BITS-1:0] old_frame,
                                       input logic [FRAME_BITS-1:0] new_frame);
    return (old_frame == check_old) | (old_frame == check_new) | (new_frame == check_old) | (new_frame == check_new);
  endfunction

  assign stage_match = frames_meet(stage_old, stage_new);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [4:0] index;
      index          = {check_phase, 2'(j)};
      index          = (32'(index) < DEPTH) ? index : 5'd0;
      group_match[j] = frames_meet(entry_old[index], entry_new[index]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (insert_here[e]) begin
        check_match[e] <= stage_match;
      end else if (check_active && check_phase == 3'(e / 4)) begin
        check_match[e] <= group_match[e % 4];
      end
    end
  end

  assign check_conflict = |(check_match & valid);

  // BROADCAST SOURCE
  assign send_index    = send_pointer;
  assign send_sequence = entry_sequence[send_pointer];
  assign send_old      = entry_old[send_pointer];
  assign send_new      = entry_new[send_pointer];
  assign send_mask     = entry_mask[send_pointer];

  // HEAD SAMPLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_sample_valid <= 1'b0;
    end else begin
      head_sample_valid <= valid[head_index] & sent[head_index];
    end
    head_sample_index    <= head_index;
    head_sample_sequence <= entry_sequence[head_index];
    head_sample_mask     <= entry_mask[head_index];
  end

  // HEAD COMPLETION FIELDS
  assign head_tag      = entry_tag[head_index];
  assign head_old      = entry_old[head_index];
  assign head_rounds   = entry_rounds[head_index];
  assign head_sequence = entry_sequence[head_index];

  // HAZARD CHECKS
  logic [DEPTH-1:0] same_old;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      same_old[e] = valid[e] & (entry_old[e] == stage_old);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      insert_with_room: assert (!insert_enable || !full);
      one_old_frame:    assert (!insert_enable || same_old == '0);
    end
  end

endmodule
