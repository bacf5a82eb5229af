// Shared widths, field positions and codes of the tag-matching engine.
package tme_pkg;

  // SIZES
  localparam int BANKS       = 4;
  localparam int WAYS        = 4;    // one SRAM per way, in every bank
  localparam int BINS        = 256;
  localparam int BIN_W       = 8;
  localparam int LIST_SLOTS  = 16;
  localparam int MATCH_W     = 64;
  localparam int HANDLE_W    = 20;
  localparam int STAMP_W     = 32;
  localparam int RTAG_W      = 8;
  localparam int CHECK_W     = 8;
  localparam int ENTRY_W     = 117;  // match, any-source, stamp, handle
  localparam int WORD_W      = 128;
  localparam int WAY_W       = 3;    // enough for WAYS up to 6
  localparam int HITS        = 3;    // candidates sent by each bank
  localparam int REQ_W       = 96;
  localparam int RES_W       = 40;

  // SCAN CHAINS
  localparam int BANK_CHAINS    = 30;
  localparam int ARBITER_CHAINS = 16;
  localparam int TOP_CHAINS     = 9;
  localparam int CHAINS         = BANKS * BANK_CHAINS + ARBITER_CHAINS + TOP_CHAINS;

  // REQUEST FIELDS
  localparam int REQ_OP_LSB      = 94;  // [95:94]
  localparam int REQ_ANY_SRC     = 93;
  localparam int REQ_ANY_TAG     = 92;
  localparam int REQ_HANDLE_LSB  = 72;  // [91:72]
  localparam int REQ_RTAG_LSB    = 64;  // [71:64]
  localparam int REQ_MATCH_LSB   = 0;   // [63:0]
  localparam int CFG_WRITE       = 80;
  localparam int CFG_ADDR_LSB    = 72;  // [79:72]
  localparam int CFG_DATA_LSB    = 0;   // [31:0]

  // MATCH FIELD
  localparam int CONTEXT_LSB = 48;  // [63:48]
  localparam int SOURCE_LSB  = 24;  // [47:24]
  localparam int TAG_LSB     = 0;   // [23:0]

  // REQUEST OPERATIONS
  localparam logic [1:0] OP_ARRIVE = 2'd0;
  localparam logic [1:0] OP_POST   = 2'd1;
  localparam logic [1:0] OP_CONFIG = 2'd2;
  localparam logic [1:0] OP_BAD    = 2'd3;

  // RESULT FIELDS
  localparam int RES_OP_LSB     = 38;  // [39:38]
  localparam int RES_STATUS_LSB = 35;  // [37:35]
  localparam int RES_HIT        = 34;
  localparam int RES_LIST       = 33;
  localparam int RES_RTAG_LSB   = 20;  // [27:20]
  localparam int RES_HANDLE_LSB = 0;   // [19:0]
  localparam int RES_DATA_LSB   = 0;   // [31:0], config results

  // RESULT STATUS
  localparam logic [2:0] ST_OK     = 3'd0;
  localparam logic [2:0] ST_BFULL  = 3'd1;
  localparam logic [2:0] ST_LFULL  = 3'd2;
  localparam logic [2:0] ST_UNCORR = 3'd3;
  localparam logic [2:0] ST_AGED   = 3'd4;
  localparam logic [2:0] ST_BADREQ = 3'd5;

  // CONFIG REGISTERS
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CONTROL   = 8'h01;
  localparam logic [7:0] REG_SEED      = 8'h02;
  localparam logic [7:0] REG_STAMP     = 8'h03;
  localparam logic [7:0] REG_CORRECTED = 8'h04;
  localparam logic [7:0] REG_UNCORR    = 8'h05;
  localparam logic [7:0] REG_AGED      = 8'h06;
  localparam logic [7:0] REG_PARAMS    = 8'h07;
  localparam logic [31:0] ID_VALUE     = 32'h544D_4501;

  // BROADCAST OPERATIONS (top to partitions)
  localparam logic [1:0] BC_ARRIVE = 2'd0;
  localparam logic [1:0] BC_POST   = 2'd1;
  localparam logic [1:0] BC_FLUSH  = 2'd2;
  localparam logic [1:0] BC_NONE   = 2'd3;

  // DECISION KINDS (arbiter to banks)
  localparam logic [1:0] DEC_CONSUME  = 2'd0;
  localparam logic [1:0] DEC_ALLOCATE = 2'd1;
  localparam logic [1:0] DEC_DROP     = 2'd2;
  localparam logic [1:0] DEC_FLUSH    = 2'd3;

  // SRAM WORD FIELDS
  localparam int WORD_MATCH_LSB  = 0;    // [63:0]
  localparam int WORD_ANY_SRC    = 64;
  localparam int WORD_STAMP_LSB  = 65;   // [96:65]
  localparam int WORD_HANDLE_LSB = 97;   // [116:97]
  localparam int WORD_CHECK_LSB  = 117;  // [124:117]

  // MBIST
  localparam int MARCH_ELEMENTS = 6;

  typedef logic [CHECK_W*ENTRY_W-1:0] ecc_rows_t;  // row i at [i*ENTRY_W +: ENTRY_W]

  // Row i of the parity-check matrix over the data bits. Data column j takes the
  // weight-3 bytes in increasing order, then the weight-5 bytes, then the first
  // five weight-7 bytes; check bit i has the single column bit i.
  function automatic ecc_rows_t ecc_matrix();
    ecc_rows_t rows;
    int column;
    int count;
    column = 0;
    rows = '0;
    for (int weight = 3; weight <= 7; weight = weight + 2) begin
      for (int value = 0; value < 256; value = value + 1) begin
        count = 0;
        for (int i = 0; i < CHECK_W; i = i + 1) begin
          count = count + ((value >> i) & 1);
        end
        if (count == weight && column < ENTRY_W) begin
          for (int i = 0; i < CHECK_W; i = i + 1) begin
            rows[i*ENTRY_W+column] = ((value >> i) & 1) == 1;
          end
          column = column + 1;
        end
      end
    end
    return rows;
  endfunction

  localparam ecc_rows_t ECC_ROWS = ecc_matrix();

  function automatic logic [CHECK_W-1:0] ecc_encode(input logic [ENTRY_W-1:0] entry);
    logic [CHECK_W-1:0] check;
    for (int i = 0; i < CHECK_W; i = i + 1) begin
      check[i] = ^(entry & ECC_ROWS[i*ENTRY_W +: ENTRY_W]);
    end
    return check;
  endfunction

endpackage
