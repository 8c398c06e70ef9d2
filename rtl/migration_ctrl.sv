// Command decode, frame check, slot states, copy requests, rounds, commit, cancellation and completions.
module migration_ctrl
  import pme_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // COMMANDS AND COMPLETIONS
  input  logic                         cmd_req_valid,
  input  logic [95:0]                  cmd_req_data,
  output logic                         cmd_req_ready,
  output logic                         cmd_cpl_valid,
  output logic [63:0]                  cmd_cpl_data,
  input  logic                         cmd_cpl_ready,

  // COPY ENGINE
  output logic                         copy_req_valid,
  output logic [63:0]                  copy_req_data,
  input  logic                         copy_req_ready,
  input  logic                         copy_done_valid,
  input  logic [1:0]                   copy_done_data,
  output logic                         copy_done_ready,

  // LANES
  input  logic [LANES-1:0]             report_write,
  input  logic [LANES-1:0][6:0]        report_slot,
  input  logic [LANES-1:0][1:0]        report_blind,
  output logic [SLOTS-1:0]             slot_written,
  output logic [1:0][1:0]              table_write_enable,
  output logic [1:0][5:0]              table_write_set,
  output logic [1:0][63:0]             table_write_data,

  // DIRTY TRACKER
  output logic                         init_valid,
  output logic [6:0]                   init_slot,
  output logic                         round_valid,
  output logic [6:0]                   round_slot,
  input  logic                         round_done,
  input  logic [63:0]                  round_mask,

  // COMMIT WINDOW
  output logic                         check_active,
  output logic [2:0]                   check_phase,
  output logic [FRAME_BITS-1:0]        check_old,
  output logic [FRAME_BITS-1:0]        check_new,
  input  logic                         check_conflict,
  output logic                         insert_load,
  output logic [FRAME_BITS-1:0]        insert_old,
  output logic [FRAME_BITS-1:0]        insert_new,
  output logic [AGENTS-1:0]            insert_mask,
  output logic [5:0]                   insert_tag,
  output logic [3:0]                   insert_rounds,
  output logic                         insert_enable,
  input  logic                         window_full,
  input  logic                         retire_ready,
  output logic                         retire,
  input  logic [5:0]                   head_tag,
  input  logic [FRAME_BITS-1:0]        head_old,
  input  logic [3:0]                   head_rounds,
  input  logic [7:0]                   head_sequence,

  // CONFIGURATION
  output logic                         cfg_access,
  output logic                         cfg_write,
  output logic [7:0]                   cfg_address,
  output logic [31:0]                  cfg_write_data,
  input  logic                         cfg_bad,
  input  logic [31:0]                  cfg_read_data,
  input  logic                         enable,
  input  logic [3:0]                   max_rounds,
  input  logic [7:0]                   inject,
  output logic                         inject_used,
  output logic [7:0]                   pages_in_flight,
  output logic                         commit_event,
  output logic                         cancel_event
);

  // SLOT STATE VECTORS
  slot_state_t      slot_state [SLOTS];
  logic [SLOTS-1:0] in_flight;
  logic [SLOTS-1:0] copy_vector;
  logic [SLOTS-1:0] read_vector;
  logic [SLOTS-1:0] ready_vector;
  logic [SLOTS-1:0] cancel_vector;
  logic [SLOTS-1:0] slot_blind;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      in_flight[s]     = slot_state[s] != SLOT_FREE;
      copy_vector[s]   = slot_state[s] == SLOT_COPY;
      read_vector[s]   = slot_state[s] == SLOT_READ;
      ready_vector[s]  = slot_state[s] == SLOT_READY;
      cancel_vector[s] = slot_state[s] == SLOT_CANCEL;
    end
  end

  // LANE WRITE REPORTS
  logic [SLOTS-1:0]      written_now;
  logic [LANES-1:0]      history_write;
  logic [LANES-1:0][6:0] history_slot;

  always_comb begin
    written_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (report_write[lane]) begin
        written_now[report_slot[lane]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_write <= '0;
    end else begin
      history_write <= report_write;
    end
    history_slot <= report_slot;
  end

  function automatic logic reported_now(input logic [6:0] slot);
    logic hit;
    hit = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      hit = hit | (report_write[lane] & (report_slot[lane] == slot));
    end
    return hit;
  endfunction

  // BLIND REPORTS
  // A slot whose table entry a write lookup read as uncorrectable may have
  // missed that write, so its page is cancelled instead of committed.
  logic [SLOTS-1:0] blind_now;

  always_comb begin
    logic [1:0] ways;
    logic [6:0] reported;
    blind_now = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ways     = report_blind[lane];
      reported = report_slot[lane];
      for (int way = 0; way < 2; way++) begin
        if (ways[way]) begin
          blind_now[{reported[6:1], 1'(way)}] = 1'b1;
        end
      end
    end
  end

  function automatic logic blind_reported_now(input logic [6:0] slot);
    logic       hit;
    logic [1:0] ways;
    logic [6:0] reported;
    hit = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      ways     = report_blind[lane];
      reported = report_slot[lane];
      hit      = hit | (ways[slot[0]] & (reported[6:1] == slot[6:1]));
    end
    return hit;
  endfunction

  function automatic logic reported_before(input logic [6:0] slot);
    logic hit;
    hit = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      hit = hit | (history_write[lane] & (history_slot[lane] == slot));
    end
    return hit;
  endfunction

  // COMMAND REGISTER
  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_CHECK,
    CMD_DECIDE,
    CMD_ALLOCATE,
    CMD_REPLY
  } command_state_t;

  command_state_t        command_state;
  logic                  command_ready;
  logic [95:0]           command;
  logic [1:0]            command_opcode;
  logic [5:0]            command_tag;
  logic [AGENTS-1:0]     command_mask;
  logic [FRAME_BITS-1:0] command_new;
  logic [FRAME_BITS-1:0] command_old;
  logic [3:0]            command_status;
  logic [SLOTS-1:0]      check_match;
  logic                  command_transfer;
  logic                  command_taken;
  logic                  allocation_done;

  assign command_opcode = command[95:94];
  assign command_tag    = command[93:88];
  assign command_mask   = command[87:56];
  assign command_new    = command[55:28];
  assign command_old    = command[27:0];
  assign check_active   = command_state == CMD_CHECK;
  assign check_old      = command_old;
  assign check_new      = command_new;

  assign command_transfer = cmd_req_valid & cmd_req_ready;
  assign cmd_req_ready    = command_ready & rst_n;

  always_ff @(posedge clk) begin
    if (command_transfer) begin
      command <= cmd_req_data;
    end
  end

  // FRAME CHECK
  // Sixteen slots a cycle are compared from the flop copies of their frames.
  // Slots that leave flight during the check are masked out at the deciding
  // edge, and no slot is allocated while a command is checked.
  logic [FRAME_BITS-1:0] slot_old  [SLOTS];
  logic [FRAME_BITS-1:0] slot_new  [SLOTS];
  logic [AGENTS-1:0]     slot_mask [SLOTS];

  always_ff @(posedge clk) begin
    if (check_active) begin
      for (int i = 0; i < 16; i++) begin
        check_match[{check_phase, 4'(i)}] <= (slot_old[{check_phase, 4'(i)}] == command_old)
                                           | (slot_old[{check_phase, 4'(i)}] == command_new)
                                           | (slot_new[{check_phase, 4'(i)}] == command_old)
                                           | (slot_new[{check_phase, 4'(i)}] == command_new);
      end
    end
  end

  logic       conflict;
  logic       set_busy;
  logic [5:0] command_set;

  assign command_set = command_old[5:0];
  assign conflict    = (command_old == command_new) | (|(check_match & in_flight)) | check_conflict;
  assign set_busy    = in_flight[{command_set, 1'b0}] & in_flight[{command_set, 1'b1}];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state  <= CMD_IDLE;
      command_ready  <= 1'b1;
      check_phase    <= '0;
      command_status <= STATUS_OK;
    end else begin
      case (command_state)
        CMD_IDLE: begin
          if (command_transfer) begin
            command_ready <= 1'b0;
            check_phase   <= '0;
            case (cmd_req_data[95:94])
              OP_RESERVED: begin
                command_status <= STATUS_BAD_OPCODE;
                command_state  <= CMD_REPLY;
              end
              OP_MIGRATE: begin
                if (enable) begin
                  command_state <= CMD_CHECK;
                end else begin
                  command_status <= STATUS_DISABLED;
                  command_state  <= CMD_REPLY;
                end
              end
              default: begin
                command_status <= STATUS_OK;
                command_state  <= CMD_REPLY;
              end
            endcase
          end
        end
        CMD_CHECK: begin
          check_phase <= check_phase + 3'd1;
          if (check_phase == 3'd7) begin
            command_state <= CMD_DECIDE;
          end
        end
        CMD_DECIDE: begin
          if (conflict) begin
            command_status <= STATUS_CONFLICT;
            command_state  <= CMD_REPLY;
          end else if (set_busy) begin
            command_status <= STATUS_BUSY;
            command_state  <= CMD_REPLY;
          end else begin
            command_state <= CMD_ALLOCATE;
          end
        end
        CMD_ALLOCATE: begin
          if (allocation_done) begin
            command_ready <= 1'b1;
            command_state <= CMD_IDLE;
          end
        end
        default: begin
          if (command_taken) begin
            command_ready <= 1'b1;
            command_state <= CMD_IDLE;
          end
        end
      endcase
    end
  end

  // ALLOCATION REQUESTS
  logic       allocate_table;
  logic       allocate_info;
  logic [6:0] allocate_slot;
  logic       accept;

  assign accept = (command_state == CMD_DECIDE) & ~conflict & ~set_busy;

  // INFO SRAM
  logic        info_commit_request;
  logic        info_cancel_request;
  logic        info_recopy_request;
  logic        info_page_request;
  logic        grant_allocate;
  logic        grant_commit;
  logic        grant_cancel;
  logic        grant_recopy;
  logic        grant_page;
  logic        info_enable;
  logic [6:0]  info_address;
  logic [63:0] info_read;
  logic [6:0]  commit_slot;
  logic [6:0]  cancel_slot;
  logic [6:0]  recopy_slot;
  logic [6:0]  page_slot;

  assign grant_allocate = allocate_info;
  assign grant_commit   = info_commit_request & ~allocate_info;
  assign grant_cancel   = info_cancel_request & ~allocate_info & ~info_commit_request;
  assign grant_recopy   = info_recopy_request & ~allocate_info & ~info_commit_request & ~info_cancel_request;
  assign grant_page     = info_page_request & ~allocate_info & ~info_commit_request & ~info_cancel_request & ~info_recopy_request;
  assign info_enable    = allocate_info | info_commit_request | info_cancel_request | info_recopy_request | info_page_request;

  always_comb begin
    if (grant_allocate) begin
      info_address = allocate_slot;
    end else if (grant_commit) begin
      info_address = commit_slot;
    end else if (grant_cancel) begin
      info_address = cancel_slot;
    end else if (grant_recopy) begin
      info_address = recopy_slot;
    end else begin
      info_address = page_slot;
    end
  end

  sram_info u_info (
    .clk        (clk),
    .enable     (info_enable),
    .write      (grant_allocate),
    .address    (info_address),
    .write_data ({2'b00, command_tag, command_new, command_old}),
    .read_data  (info_read)
  );

  logic [5:0]            info_tag;
  logic [FRAME_BITS-1:0] info_new;
  logic [FRAME_BITS-1:0] info_old;

  assign info_tag = info_read[61:56];
  assign info_new = info_read[55:28];
  assign info_old = info_read[27:0];

  // TABLE WRITE PORT
  // The commit reserves the port a cycle ahead, and its write enable alone is
  // decided in the last cycle. Cancellation goes before allocation.
  logic        commit_possible;
  logic        commit_reserved;
  logic        commit_fire;
  logic        cancel_table;
  logic        load_cancel;
  logic        load_allocate;
  logic        write_cancel;
  logic        write_allocate;
  logic [6:0]  write_slot;
  logic [63:0] commit_word;
  logic [63:0] allocate_word;

  assign load_cancel   = ~commit_possible & cancel_table;
  assign load_allocate = ~commit_possible & ~cancel_table & allocate_table;
  assign allocate_word = table_word(ENTRY_COPYING, command_old, command_new) ^ {inject, 56'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_reserved <= 1'b0;
      write_cancel    <= 1'b0;
      write_allocate  <= 1'b0;
    end else begin
      commit_reserved <= commit_possible;
      write_cancel    <= load_cancel;
      write_allocate  <= load_allocate;
    end
    if (commit_possible) begin
      write_slot <= commit_slot;
    end else if (load_cancel) begin
      write_slot <= cancel_slot;
    end else begin
      write_slot <= allocate_slot;
    end
  end

  // Registers beside each lane pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    (* keep *) logic        pair_valid;
    (* keep *) logic        pair_commit;
    (* keep *) logic [6:0]  pair_slot;
    (* keep *) logic [63:0] pair_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid  <= 1'b0;
        pair_commit <= 1'b0;
      end else begin
        pair_valid  <= commit_possible | load_cancel | load_allocate;
        pair_commit <= commit_possible;
      end
      if (commit_possible) begin
        pair_slot <= commit_slot;
        pair_word <= commit_word;
      end else if (load_cancel) begin
        pair_slot <= cancel_slot;
        pair_word <= table_word(ENTRY_FREE, '0, '0);
      end else begin
        pair_slot <= allocate_slot;
        pair_word <= allocate_word;
      end
    end

    for (genvar way = 0; way < 2; way++) begin : g_enable
      assign table_write_enable[pair][way] = pair_valid & (~pair_commit | commit_fire) & (pair_slot[0] == 1'(way));
    end
    assign table_write_set[pair]  = pair_slot[6:1];
    assign table_write_data[pair] = pair_word;
  end

  assign allocation_done = write_allocate;
  assign inject_used     = write_allocate;

  // ALLOCATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_table <= 1'b0;
      allocate_info  <= 1'b0;
    end else begin
      if (accept) begin
        allocate_table <= 1'b1;
        allocate_info  <= 1'b1;
      end else begin
        if (load_allocate) begin
          allocate_table <= 1'b0;
        end
        if (grant_allocate) begin
          allocate_info <= 1'b0;
        end
      end
    end
    if (accept) begin
      allocate_slot <= {command_set, in_flight[{command_set, 1'b0}]};
    end
  end

  // Slot flop arrays, clocked only at their slot's allocation
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_frames
    logic frames_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_allocate && write_slot == 7'(s)),
      .test_mode (test_mode),
      .gated_clk (frames_clk)
    );

    logic [FRAME_BITS-1:0] old_frame;
    logic [FRAME_BITS-1:0] new_frame;
    logic [AGENTS-1:0]     mask;

    always_ff @(posedge frames_clk) begin
      old_frame <= command_old;
      new_frame <= command_new;
      mask      <= command_mask;
    end

    assign slot_old[s]  = old_frame;
    assign slot_new[s]  = new_frame;
    assign slot_mask[s] = mask;
  end

  // Written-since-reset flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_written <= '0;
    end else if (write_allocate) begin
      slot_written[write_slot] <= 1'b1;
    end
  end

  // WAIT
  // The empty flags are set four edges after allocation, not at it, so a set
  // still in flight from a page cancelled in the slot just before lands
  // ahead of them. Lookups sampled from the allocation edge on write later.
  logic       wait_active;
  logic [6:0] wait_slot;
  logic [2:0] wait_count;
  logic       wait_done;

  assign init_valid = wait_active & (wait_count == 3'd3);
  assign init_slot  = wait_slot;
  assign wait_done  = wait_active & (wait_count == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_active <= 1'b0;
      wait_count  <= '0;
    end else if (write_allocate) begin
      wait_active <= 1'b1;
      wait_count  <= '0;
    end else if (wait_active) begin
      wait_count <= wait_count + 3'd1;
      if (wait_done) begin
        wait_active <= 1'b0;
      end
    end
    if (write_allocate) begin
      wait_slot <= write_slot;
    end
  end

  // COPY-DONE QUEUE
  logic [6:0] queue_slot [COPY_QUEUE];
  logic       queue_last [COPY_QUEUE];
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [5:0] queue_count;
  logic       copy_transfer;
  logic       done_transfer;
  logic [6:0] done_slot;
  logic       done_last;
  logic       done_error;
  logic [6:0] request_slot;
  logic       request_last;

  assign copy_done_ready = rst_n;
  assign copy_transfer   = copy_req_valid & copy_req_ready;
  assign done_transfer   = copy_done_valid & copy_done_ready & (queue_count != '0);
  assign done_slot       = queue_slot[queue_head];
  assign done_last       = queue_last[queue_head];
  assign done_error      = copy_done_data != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (copy_transfer) begin
        queue_tail <= queue_tail + 5'd1;
      end
      if (done_transfer) begin
        queue_head <= queue_head + 5'd1;
      end
      queue_count <= queue_count + 6'(copy_transfer) - 6'(done_transfer);
    end
    if (copy_transfer) begin
      queue_slot[queue_tail] <= request_slot;
      queue_last[queue_tail] <= request_last;
    end
  end

  // PER-SLOT ROUNDS AND ERRORS
  logic [3:0] slot_rounds       [SLOTS];
  logic       slot_error        [SLOTS];
  logic [1:0] slot_error_status [SLOTS];
  logic       round_decide;
  logic [3:0] round_count;

  always_ff @(posedge clk) begin
    if (write_allocate) begin
      slot_rounds[write_slot] <= '0;
      slot_error[write_slot]  <= 1'b0;
    end
    if (round_decide) begin
      slot_rounds[round_slot] <= round_count;
    end
    if (done_transfer && done_error && !slot_error[done_slot]) begin
      slot_error[done_slot]        <= 1'b1;
      slot_error_status[done_slot] <= copy_done_data;
    end
  end

  // ROUNDS
  // A round covers the write reports up to three cycles before its read. The
  // reports of the two cycles before the read and of every cycle up to the
  // decision are gathered here, so a clean read is not trusted past them.
  logic        round_busy;
  logic        round_rewritten;
  logic        recopy_active;
  logic [7:0]  read_choice;
  logic        round_dirty;
  logic        round_written;
  logic        round_limit;
  logic        round_blind;
  slot_state_t round_next;

  assign read_choice   = first_set(read_vector);
  assign round_decide  = round_busy & round_done;
  assign round_dirty   = |round_mask;
  assign round_written = round_rewritten | reported_now(round_slot);
  assign round_count   = (slot_rounds[round_slot] == 4'd15) ? 4'd15 : slot_rounds[round_slot] + 4'd1;
  assign round_limit   = round_count >= max_rounds;
  assign round_blind   = slot_blind[round_slot] | blind_reported_now(round_slot);

  always_comb begin
    if (round_blind) begin
      round_next = SLOT_CANCEL;
    end else if (!round_dirty && !round_written) begin
      round_next = SLOT_READY;
    end else if (round_limit) begin
      round_next = SLOT_CANCEL;
    end else if (round_dirty) begin
      round_next = SLOT_RECOPY;
    end else begin
      round_next = SLOT_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_busy  <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      round_valid <= 1'b0;
      if (!round_busy && read_choice[7] && !recopy_active) begin
        round_busy  <= 1'b1;
        round_valid <= 1'b1;
      end else if (round_decide) begin
        round_busy <= 1'b0;
      end
    end
    if (!round_busy) begin
      round_slot <= read_choice[6:0];
    end
    if (round_valid) begin
      round_rewritten <= reported_now(round_slot) | reported_before(round_slot);
    end else begin
      round_rewritten <= round_rewritten | reported_now(round_slot);
    end
  end

  // RECOPIES
  logic                  recopy_ready;
  logic                  recopy_capture;
  logic [63:0]           recopy_mask;
  logic [FRAME_BITS-1:0] recopy_old;
  logic [FRAME_BITS-1:0] recopy_new;
  logic [7:0]            line_choice;
  logic [5:0]            recopy_line;
  logic [63:0]           recopy_rest;
  logic                  recopy_last;
  logic                  load_recopy;
  logic                  load_page;

  assign line_choice = first_set({64'd0, recopy_mask});
  assign recopy_line = line_choice[5:0];
  assign recopy_rest = recopy_mask & ~(64'd1 << recopy_line);
  assign recopy_last = recopy_rest == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recopy_active       <= 1'b0;
      info_recopy_request <= 1'b0;
      recopy_capture      <= 1'b0;
      recopy_ready        <= 1'b0;
    end else begin
      recopy_capture <= grant_recopy;
      if (round_decide && round_next == SLOT_RECOPY) begin
        recopy_active       <= 1'b1;
        info_recopy_request <= 1'b1;
      end else if (grant_recopy) begin
        info_recopy_request <= 1'b0;
      end
      if (recopy_capture) begin
        recopy_ready <= 1'b1;
      end else if (load_recopy && recopy_last) begin
        recopy_ready  <= 1'b0;
        recopy_active <= 1'b0;
      end
    end
    if (round_decide) begin
      recopy_slot <= round_slot;
    end
    if (round_decide) begin
      recopy_mask <= round_mask;
    end else if (load_recopy) begin
      recopy_mask <= recopy_rest;
    end
    if (recopy_capture) begin
      recopy_old <= info_old;
      recopy_new <= info_new;
    end
  end

  // PAGE COPIES
  typedef enum logic [1:0] {
    PAGE_IDLE,
    PAGE_INFO,
    PAGE_LOAD,
    PAGE_HOLD
  } page_state_t;

  page_state_t           page_state;
  logic [7:0]            copy_choice;
  logic [FRAME_BITS-1:0] page_old;
  logic [FRAME_BITS-1:0] page_new;

  assign copy_choice       = first_set(copy_vector);
  assign info_page_request = page_state == PAGE_INFO;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_state <= PAGE_IDLE;
    end else begin
      case (page_state)
        PAGE_IDLE: begin
          if (copy_choice[7]) begin
            page_state <= PAGE_INFO;
          end
        end
        PAGE_INFO: begin
          if (grant_page) begin
            page_state <= PAGE_LOAD;
          end
        end
        PAGE_LOAD: begin
          page_state <= PAGE_HOLD;
        end
        default: begin
          if (load_page) begin
            page_state <= PAGE_IDLE;
          end
        end
      endcase
    end
    if (page_state == PAGE_IDLE) begin
      page_slot <= copy_choice[6:0];
    end
    if (page_state == PAGE_LOAD) begin
      page_old <= info_old;
      page_new <= info_new;
    end
  end

  // COPY REQUEST OUTPUT
  logic output_free;
  logic queue_room;

  assign output_free = ~copy_req_valid | copy_req_ready;
  assign queue_room  = (queue_count + 6'(copy_req_valid)) < 6'(COPY_QUEUE);
  assign load_recopy = output_free & queue_room & recopy_ready;
  assign load_page   = output_free & queue_room & ~recopy_ready & (page_state == PAGE_HOLD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_req_valid <= 1'b0;
    end else if (output_free) begin
      copy_req_valid <= load_recopy | load_page;
    end
    if (load_recopy) begin
      copy_req_data <= {1'b1, recopy_line, 1'b0, recopy_new, recopy_old};
      request_slot  <= recopy_slot;
      request_last  <= recopy_last;
    end else if (load_page) begin
      copy_req_data <= {1'b0, 6'd0, 1'b0, page_new, page_old};
      request_slot  <= page_slot;
      request_last  <= 1'b1;
    end
  end

  // COMMIT
  typedef enum logic [1:0] {
    COMMIT_IDLE,
    COMMIT_INFO,
    COMMIT_LOAD,
    COMMIT_ARMED
  } commit_state_t;

  commit_state_t commit_state;
  logic [7:0]    ready_choice;
  logic          commit_alive;

  assign ready_choice        = first_set(ready_vector);
  assign commit_alive        = ready_vector[commit_slot];
  assign info_commit_request = commit_state == COMMIT_INFO;
  assign commit_possible     = (commit_state == COMMIT_ARMED) & commit_alive & ~commit_reserved & ~window_full & ~reported_now(commit_slot) & ~blind_reported_now(commit_slot);
  assign commit_fire         = commit_reserved & ~reported_now(commit_slot) & ~blind_reported_now(commit_slot);
  assign insert_enable       = commit_fire;
  assign commit_event        = commit_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_state <= COMMIT_IDLE;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (ready_choice[7]) begin
            commit_state <= COMMIT_INFO;
          end
        end
        COMMIT_INFO: begin
          if (!commit_alive) begin
            commit_state <= COMMIT_IDLE;
          end else if (grant_commit) begin
            commit_state <= COMMIT_LOAD;
          end
        end
        COMMIT_LOAD: begin
          commit_state <= COMMIT_ARMED;
        end
        default: begin
          if (commit_fire || !commit_alive) begin
            commit_state <= COMMIT_IDLE;
          end
        end
      endcase
    end
    if (commit_state == COMMIT_IDLE) begin
      commit_slot <= ready_choice[6:0];
    end
    // Unreset registers that load a constant fold to it in synthesis, which the RTL comparison cannot match.
    if (!rst_n) begin
      commit_word <= '0;
    end else if (commit_state == COMMIT_LOAD) begin
      commit_word <= table_word(ENTRY_COMMITTED, info_old, info_new);
    end
  end

  assign insert_load   = commit_state == COMMIT_LOAD;
  assign insert_old    = info_old;
  assign insert_new    = info_new;
  assign insert_tag    = info_tag;
  assign insert_mask   = slot_mask[commit_slot];
  assign insert_rounds = slot_rounds[commit_slot];

  // CANCELLATION
  typedef enum logic [2:0] {
    CANCEL_IDLE,
    CANCEL_INFO,
    CANCEL_LOAD,
    CANCEL_TABLE,
    CANCEL_REPLY
  } cancel_state_t;

  cancel_state_t cancel_state;
  logic [7:0]    cancel_choice;
  logic [63:0]   cancel_completion;
  logic          cancel_taken;

  assign cancel_choice       = first_set(cancel_vector);
  assign info_cancel_request = cancel_state == CANCEL_INFO;
  assign cancel_table        = cancel_state == CANCEL_TABLE;
  assign cancel_event        = write_cancel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_state <= CANCEL_IDLE;
    end else begin
      case (cancel_state)
        CANCEL_IDLE: begin
          if (cancel_choice[7]) begin
            cancel_state <= CANCEL_INFO;
          end
        end
        CANCEL_INFO: begin
          if (grant_cancel) begin
            cancel_state <= CANCEL_LOAD;
          end
        end
        CANCEL_LOAD: begin
          cancel_state <= CANCEL_TABLE;
        end
        CANCEL_TABLE: begin
          if (load_cancel) begin
            cancel_state <= CANCEL_REPLY;
          end
        end
        default: begin
          if (cancel_taken) begin
            cancel_state <= CANCEL_IDLE;
          end
        end
      endcase
    end
    if (cancel_state == CANCEL_IDLE) begin
      cancel_slot <= cancel_choice[6:0];
    end
    if (!rst_n) begin
      cancel_completion <= '0;
    end else if (cancel_state == CANCEL_LOAD) begin
      cancel_completion <= {OP_MIGRATE,
                            info_tag,
                            slot_error[cancel_slot] ? STATUS_COPY_ERROR : STATUS_CANCELLED,
                            8'd0,
                            slot_rounds[cancel_slot],
                            6'd0,
                            slot_error[cancel_slot] ? slot_error_status[cancel_slot] : 2'd0,
                            4'd0,
                            info_old};
    end
  end

  // SLOT SELECTS
  logic [SLOTS-1:0] write_select;
  logic [SLOTS-1:0] wait_select;
  logic [SLOTS-1:0] page_select;
  logic [SLOTS-1:0] done_select;
  logic [SLOTS-1:0] round_select;
  logic [SLOTS-1:0] recopy_select;
  logic [SLOTS-1:0] commit_select;

  assign write_select  = SLOTS'(1) << write_slot;
  assign wait_select   = SLOTS'(1) << wait_slot;
  assign page_select   = SLOTS'(1) << page_slot;
  assign done_select   = SLOTS'(1) << done_slot;
  assign round_select  = SLOTS'(1) << round_slot;
  assign recopy_select = SLOTS'(1) << recopy_slot;
  assign commit_select = SLOTS'(1) << commit_slot;

  // SLOT STATES
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_state
    slot_state_t state;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= SLOT_FREE;
      end else begin
        case (state)
          SLOT_FREE: begin
            if (write_allocate && write_select[s]) begin
              state <= SLOT_WAIT;
            end
          end
          SLOT_WAIT: begin
            if (wait_done && wait_select[s]) begin
              state <= SLOT_COPY;
            end
          end
          SLOT_COPY: begin
            if (grant_page && page_select[s]) begin
              state <= SLOT_BUSY;
            end
          end
          SLOT_BUSY: begin
            if (done_transfer && done_last && done_select[s]) begin
              state <= slot_state_t'((slot_error[s] || done_error || slot_blind[s] || blind_now[s]) ? SLOT_CANCEL : SLOT_READ);
            end
          end
          SLOT_READ: begin
            if (round_decide && round_select[s]) begin
              state <= round_next;
            end
          end
          SLOT_RECOPY: begin
            if (load_recopy && recopy_last && recopy_select[s]) begin
              state <= SLOT_BUSY;
            end
          end
          SLOT_READY: begin
            if (commit_fire && commit_select[s]) begin
              state <= SLOT_FREE;
            end else if (blind_now[s]) begin
              state <= SLOT_CANCEL;
            end else if (written_now[s]) begin
              state <= slot_state_t'((slot_rounds[s] >= max_rounds) ? SLOT_CANCEL : SLOT_READ);
            end
          end
          default: begin
            if (write_cancel && write_select[s]) begin
              state <= SLOT_FREE;
            end
          end
        endcase
      end
    end

    assign slot_state[s] = state;

    always_ff @(posedge clk) begin
      if (!rst_n || state == SLOT_FREE) begin
        slot_blind[s] <= 1'b0;
      end else if (blind_now[s]) begin
        slot_blind[s] <= 1'b1;
      end
    end
  end

  // PAGES IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pages_in_flight <= '0;
    end else begin
      pages_in_flight <= pages_in_flight + 8'(write_allocate) - 8'(commit_fire) - 8'(write_cancel);
    end
  end

  // COMPLETION REGISTER
  // Retirement goes first, then cancellation, then the command's own reply.
  logic        completion_free;
  logic        cancel_waiting;
  logic        command_waiting;
  logic        take_retire;
  logic        take_cancel;
  logic [31:0] command_value;
  logic [3:0]  command_final;

  assign completion_free = ~cmd_cpl_valid | cmd_cpl_ready;
  assign cancel_waiting  = cancel_state == CANCEL_REPLY;
  assign command_waiting = command_state == CMD_REPLY;
  assign take_retire     = completion_free & retire_ready;
  assign take_cancel     = completion_free & ~retire_ready & cancel_waiting;
  assign command_taken   = completion_free & ~retire_ready & ~cancel_waiting & command_waiting;
  assign cancel_taken    = take_cancel;
  assign retire          = take_retire;

  assign cfg_access     = command_taken & (command_opcode == OP_CFG_WRITE || command_opcode == OP_CFG_READ);
  assign cfg_write      = command_opcode == OP_CFG_WRITE;
  assign cfg_address    = command[87:80];
  assign cfg_write_data = command[31:0];

  always_comb begin
    command_final = command_status;
    command_value = 32'd0;
    case (command_opcode)
      OP_MIGRATE: begin
        command_value = {4'd0, command_old};
      end
      OP_CFG_WRITE: begin
        command_final = cfg_bad ? STATUS_BAD_ADDRESS : STATUS_OK;
      end
      OP_CFG_READ: begin
        command_final = cfg_bad ? STATUS_BAD_ADDRESS : STATUS_OK;
        command_value = cfg_bad ? 32'd0 : cfg_read_data;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_cpl_valid <= 1'b0;
    end else if (completion_free) begin
      cmd_cpl_valid <= take_retire | take_cancel | command_taken;
    end
    if (take_retire) begin
      cmd_cpl_data <= {OP_MIGRATE, head_tag, STATUS_OK, head_sequence, head_rounds, 6'd0, 2'd0, 4'd0, head_old};
    end else if (take_cancel) begin
      cmd_cpl_data <= cancel_completion;
    end else if (command_taken) begin
      cmd_cpl_data <= {command_opcode, command_tag, command_final, 8'd0, 4'd0, 6'd0, 2'd0, command_value};
    end
  end

  // HAZARD CHECKS
  function automatic logic copy_outstanding(input logic [6:0] slot);
    logic found;
    found = (copy_req_valid && request_slot == slot) || (recopy_active && recopy_slot == slot);
    for (int i = 0; i < COPY_QUEUE; i++) begin
      if (6'(i) < queue_count && queue_slot[5'(queue_head + 5'(i))] == slot) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n) begin
      commit_with_copies: assert (!commit_fire || !copy_outstanding(commit_slot));
      one_slot_waits:     assert (!write_allocate || !wait_active);
      done_with_request:  assert (!copy_done_valid || queue_count != '0);
      queue_in_bounds:    assert (!copy_transfer || queue_count < 6'(COPY_QUEUE));
    end
  end

endmodule
