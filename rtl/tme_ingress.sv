// Request register, decode, bin hash, stamp, check bits and the broadcast registers.
module tme_ingress
  import tme_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               req_valid,
  input  logic                               req_ready,
  input  logic [REQ_W-1:0]                   req_data,
  input  logic                               flush_slot,  // internal flush, no result

  // broadcast copies, index BANKS feeds the arbiter
  output logic [BANKS:0]                     bc_valid,
  output logic [BANKS:0][1:0]                bc_op,
  output logic [BANKS:0]                     bc_any_src,
  output logic [BANKS:0]                     bc_any_tag,
  output logic [BANKS:0][BIN_W-1:0]          bc_bin,
  output logic [BANKS:0][MATCH_W-1:0]        bc_match,
  output logic [BANKS:0][HANDLE_W-1:0]       bc_handle,
  output logic [BANKS:0][STAMP_W-1:0]        bc_now,
  output logic [BANKS-1:0][CHECK_W-1:0]      bc_check,

  // record for the result delay line
  output logic                               rec_valid,
  output logic [1:0]                         rec_op,
  output logic                               rec_list,
  output logic                               rec_bad,
  output logic [2:0]                         rec_counter,  // one-hot: corrected, uncorrectable, aged
  output logic                               rec_write,
  output logic [31:0]                        rec_data
);

  localparam int CONTEXT_W = MATCH_W - CONTEXT_LSB;
  localparam int TAG_W     = SOURCE_LSB - TAG_LSB;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(LIST_SLOTS), 8'(BANKS), 8'(WAYS)};

  // INPUT REGISTER
  logic             accept;
  logic             in_clk;
  logic             in_valid;
  logic [REQ_W-1:0] in_data;

  assign accept = req_valid & req_ready;

  tme_clock_gate u_in_gate (
    .clk       (clk),
    .enable    (accept),
    .test_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= req_data;
  end

  // DECODE
  logic [1:0]          op;
  logic                is_arrive;
  logic                is_post;
  logic                is_config;
  logic [MATCH_W-1:0]  match;
  logic [HANDLE_W-1:0] handle;
  logic [RTAG_W-1:0]   rtag;
  logic                any_src;
  logic                any_tag;
  logic                cfg_write;
  logic [7:0]          cfg_address;
  logic [31:0]         cfg_data;
  logic                seed_write;
  logic                stamp_write;
  logic                control_flush;

  assign op          = in_data[REQ_OP_LSB +: 2];
  assign is_arrive   = in_valid & (op == OP_ARRIVE);
  assign is_post     = in_valid & (op == OP_POST);
  assign is_config   = in_valid & (op == OP_CONFIG);
  assign match       = in_data[REQ_MATCH_LSB +: MATCH_W];
  assign handle      = in_data[REQ_HANDLE_LSB +: HANDLE_W];
  assign rtag        = in_data[REQ_RTAG_LSB +: RTAG_W];
  assign any_src     = is_post & in_data[REQ_ANY_SRC];
  assign any_tag     = is_post & in_data[REQ_ANY_TAG];
  assign cfg_write   = in_data[CFG_WRITE];
  assign cfg_address = in_data[CFG_ADDR_LSB +: 8];
  assign cfg_data    = in_data[CFG_DATA_LSB +: 32];

  assign seed_write    = is_config & cfg_write & (cfg_address == REG_SEED);
  assign stamp_write   = is_config & cfg_write & (cfg_address == REG_STAMP);
  assign control_flush = is_config & cfg_write & (cfg_address == REG_CONTROL) & cfg_data[0];

  // HASH SEED
  logic        seed_clk;
  logic [31:0] seed;

  tme_clock_gate u_seed_gate (
    .clk       (clk),
    .enable    (seed_write | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (!rst_n) begin
      seed <= '0;
    end else begin
      seed <= cfg_data;
    end
  end

  // STAMP COUNTER
  logic               stamp_clk;
  logic [STAMP_W-1:0] stamp;

  tme_clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (stamp_write | is_post | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (stamp_clk)
  );

  always_ff @(posedge stamp_clk) begin
    if (!rst_n) begin
      stamp <= '0;
    end else if (stamp_write) begin
      stamp <= cfg_data;
    end else begin
      stamp <= stamp + 1'b1;
    end
  end

  // BIN HASH
  logic [CONTEXT_W+TAG_W-1:0] hash_key;
  logic [BIN_W-1:0]           bin;

  assign hash_key = {match[CONTEXT_LSB +: CONTEXT_W], match[TAG_LSB +: TAG_W]} ^ {seed[7:0], seed};
  assign bin      = hash_key[7:0] ^ hash_key[15:8] ^ hash_key[23:16] ^ hash_key[31:24] ^ hash_key[39:32];

  // CHECK BITS
  logic [ENTRY_W-1:0] entry;
  logic [CHECK_W-1:0] check;

  assign entry = {handle, stamp, any_src, match};
  assign check = ecc_encode(entry);

  // BROADCAST
  logic       slot_valid;
  logic [1:0] slot_op;

  assign slot_valid = in_valid | flush_slot;

  always_comb begin
    if (flush_slot | seed_write | control_flush) begin
      slot_op = BC_FLUSH;
    end else if (is_arrive) begin
      slot_op = BC_ARRIVE;
    end else if (is_post) begin
      slot_op = BC_POST;
    end else begin
      slot_op = BC_NONE;
    end
  end

  // One copy per partition, each placed near its partition's pins, so that the
  // long wires sit in the slack of cycle 1 rather than on the broadcast nets.
  // The keep attribute stops synthesis from merging the copies.
  for (genvar d = 0; d <= BANKS; d++) begin : g_copy
    logic                copy_clk;
    logic                copy_valid;
    logic [1:0]          copy_op;
    logic                copy_any_src;
    logic                copy_any_tag;
    logic [BIN_W-1:0]    copy_bin;
    logic [MATCH_W-1:0]  copy_match;
    logic [HANDLE_W-1:0] copy_handle;
    logic [STAMP_W-1:0]  copy_now;

    tme_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_valid),
      .test_en   (scan_en),
      .gated_clk (copy_clk)
    );

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        copy_valid <= 1'b0;
      end else begin
        copy_valid <= slot_valid;
      end
    end

    (* keep *)
    always_ff @(posedge copy_clk) begin
      copy_op      <= slot_op;
      copy_any_src <= any_src;
      copy_any_tag <= any_tag;
      copy_bin     <= bin;
      copy_match   <= match;
      copy_handle  <= handle;
      copy_now     <= stamp;
    end

    assign bc_valid[d]   = copy_valid;
    assign bc_op[d]      = copy_op;
    assign bc_any_src[d] = copy_any_src;
    assign bc_any_tag[d] = copy_any_tag;
    assign bc_bin[d]     = copy_bin;
    assign bc_match[d]   = copy_match;
    assign bc_handle[d]  = copy_handle;
    assign bc_now[d]     = copy_now;

    if (d < BANKS) begin : g_check
      logic [CHECK_W-1:0] copy_check;

      (* keep *)
      always_ff @(posedge copy_clk) begin
        copy_check <= check;
      end

      assign bc_check[d] = copy_check;
    end
  end

  // RESULT RECORD
  logic [31:0] read_value;

  always_comb begin
    read_value  = '0;
    rec_counter = '0;
    if (op == OP_CONFIG) begin
      case (cfg_address)
        REG_ID:        read_value = ID_VALUE;
        REG_SEED:      read_value = seed;
        REG_STAMP:     read_value = stamp;
        REG_PARAMS:    read_value = PARAMS_VALUE;
        REG_CORRECTED: rec_counter = 3'b001;
        REG_UNCORR:    rec_counter = 3'b010;
        REG_AGED:      rec_counter = 3'b100;
        default:       read_value = '0;
      endcase
    end
  end

  assign rec_valid = in_valid;
  assign rec_op    = op;
  assign rec_list  = any_tag;
  assign rec_bad   = (op == OP_BAD) | ((op == OP_CONFIG) & (cfg_address > REG_PARAMS));
  assign rec_write = cfg_write;

  always_comb begin
    if (op == OP_CONFIG) begin
      rec_data = cfg_write ? 32'd0 : read_value;
    end else if (op == OP_POST) begin
      rec_data = {4'd0, rtag, handle};
    end else begin
      rec_data = {4'd0, rtag, 20'd0};
    end
  end

endmodule
