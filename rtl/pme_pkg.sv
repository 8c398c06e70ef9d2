// Shared sizes, encodings and the table check-bit code of the page-migration engine.
package pme_pkg;

  // SIZES
  localparam int FRAME_BITS = 28;
  localparam int TAG_BITS   = 22;
  localparam int SLOTS      = 128;
  localparam int LANES      = 4;
  localparam int AGENTS     = 32;
  localparam int COPY_QUEUE = 32;

  // TABLE ENTRY STATES
  localparam logic [1:0] ENTRY_FREE      = 2'b00;
  localparam logic [1:0] ENTRY_COPYING   = 2'b01;
  localparam logic [1:0] ENTRY_COMMITTED = 2'b10;

  // SLOT STATES
  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_WAIT,
    SLOT_COPY,
    SLOT_BUSY,
    SLOT_READ,
    SLOT_RECOPY,
    SLOT_READY,
    SLOT_CANCEL
  } slot_state_t;

  // OPCODES
  localparam logic [1:0] OP_RESERVED  = 2'b00;
  localparam logic [1:0] OP_MIGRATE   = 2'b01;
  localparam logic [1:0] OP_CFG_WRITE = 2'b10;
  localparam logic [1:0] OP_CFG_READ  = 2'b11;

  // COMPLETION STATUS
  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_CONFLICT    = 4'd1;
  localparam logic [3:0] STATUS_BUSY        = 4'd2;
  localparam logic [3:0] STATUS_CANCELLED   = 4'd3;
  localparam logic [3:0] STATUS_COPY_ERROR  = 4'd4;
  localparam logic [3:0] STATUS_BAD_OPCODE  = 4'd5;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd6;
  localparam logic [3:0] STATUS_DISABLED    = 4'd7;

  // CHECK-BIT CODE
  // Data bit i owns the i-th 7-bit column of weight two or three in increasing
  // order, which uses all 21 + 35 such columns and spreads the data evenly over
  // the seven Hamming bits. Bit 7 is the parity of the other 63 bits.
  function automatic logic [56*7-1:0] ecc_columns();
    logic [56*7-1:0] columns;
    int              count;
    columns = '0;
    count   = 0;
    for (int weight = 2; weight <= 3; weight++) begin
      for (int value = 0; value < 128; value++) begin
        if ($countones(value) == weight) begin
          columns[count*7 +: 7] = value[6:0];
          count++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [56*7-1:0] ECC_COLUMNS = ecc_columns();

  function automatic logic [6:0] ecc_hamming(input logic [55:0] data);
    logic [6:0] hamming;
    hamming = '0;
    for (int i = 0; i < 56; i++) begin
      if (data[i]) begin
        hamming = hamming ^ ECC_COLUMNS[i*7 +: 7];
      end
    end
    return hamming;
  endfunction

  function automatic logic [7:0] ecc_check(input logic [55:0] data);
    logic [6:0] hamming;
    hamming = ecc_hamming(data);
    return {(^data) ^ (^hamming), hamming};
  endfunction

  // Table word with its check bits
  function automatic logic [63:0] table_word(input logic [1:0] state,
                                             input logic [FRAME_BITS-1:0] old_frame,
                                             input logic [FRAME_BITS-1:0] new_frame);
    logic [55:0] data;
    data = {4'b0000, new_frame, state, old_frame[FRAME_BITS-1:6]};
    return {ecc_check(data), data};
  endfunction

  // LOWEST SET BIT
  // A tree of pairwise merges keeps the encoder seven levels deep.
  function automatic logic [7:0] first_set(input logic [SLOTS-1:0] vector);
    logic [SLOTS-1:0] any;
    logic [6:0]       index [SLOTS];
    for (int i = 0; i < SLOTS; i++) begin
      any[i]   = vector[i];
      index[i] = '0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int i = 0; i < (SLOTS >> (level + 1)); i++) begin
        index[i] = any[2*i] ? index[2*i] : (index[2*i+1] | 7'(1 << level));
        any[i]   = any[2*i] | any[2*i+1];
      end
    end
    return {any[0], index[0]};
  endfunction

endpackage
