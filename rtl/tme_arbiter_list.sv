// Any-tag list of the match arbiter, with its age order and two oldest hits.
module tme_arbiter_list
  import tme_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [MATCH_W-CONTEXT_LSB-1:0]    query_context,     // cycle 6
  input  logic [CONTEXT_LSB-SOURCE_LSB-1:0] query_source,
  input  logic [STAMP_W-1:0]                query_now,
  input  logic [STAMP_W-1:0]                rank_now,          // cycle 7

  output logic                              candidate_valid,   // cycle 8
  output logic [LIST_SLOTS-1:0]             candidate_slot,
  output logic [STAMP_W-1:0]                candidate_age,
  output logic [HANDLE_W-1:0]               candidate_handle,

  output logic [LIST_SLOTS-1:0]             free_slot,         // lowest free, one-hot
  input  logic [LIST_SLOTS-1:0]             write_slot,
  input  logic [MATCH_W-CONTEXT_LSB-1:0]    write_context,
  input  logic [CONTEXT_LSB-SOURCE_LSB-1:0] write_source,
  input  logic                              write_any_src,
  input  logic [STAMP_W-1:0]                write_stamp,
  input  logic [HANDLE_W-1:0]               write_handle,
  input  logic [LIST_SLOTS-1:0]             consume_slot,
  input  logic                              flush
);

  localparam int CONTEXT_W = MATCH_W - CONTEXT_LSB;
  localparam int SOURCE_W  = CONTEXT_LSB - SOURCE_LSB;
  localparam int PAIRS     = LIST_SLOTS * (LIST_SLOTS - 1) / 2;

  function automatic int pair_index(input int i, input int j);
    return i * (2 * LIST_SLOTS - i - 1) / 2 + (j - i - 1);
  endfunction

  // ENTRIES
  logic [LIST_SLOTS-1:0] entry_valid;
  logic [LIST_SLOTS-1:0] entry_kept;            // valid bits before the last consume
  logic [LIST_SLOTS-1:0] consume_q;
  logic [CONTEXT_W-1:0]  entry_context [LIST_SLOTS];
  logic [SOURCE_W-1:0]   entry_source  [LIST_SLOTS];
  logic [LIST_SLOTS-1:0] entry_any_src;
  logic [STAMP_W-1:0]    entry_stamp   [LIST_SLOTS];
  logic [HANDLE_W-1:0]   entry_handle  [LIST_SLOTS];

  for (genvar slot = 0; slot < LIST_SLOTS; slot++) begin : g_entry
    logic                 entry_clk;
    logic [CONTEXT_W-1:0] context_q;
    logic [SOURCE_W-1:0]  source_q;
    logic                 any_src_q;
    logic [STAMP_W-1:0]   stamp_q;
    logic [HANDLE_W-1:0]  handle_q;

    tme_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_slot[slot]),
      .test_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      context_q <= write_context;
      source_q  <= write_source;
      any_src_q <= write_any_src;
      stamp_q   <= write_stamp;
      handle_q  <= write_handle;
    end

    assign entry_context[slot] = context_q;
    assign entry_source[slot]  = source_q;
    assign entry_any_src[slot] = any_src_q;
    assign entry_stamp[slot]   = stamp_q;
    assign entry_handle[slot]  = handle_q;
  end

  // The consume comes from the tournament late in the cycle, so it is
  // registered and applied as a mask in the next one. A slot is never
  // written and consumed by the same operation.
  always_ff @(posedge clk) begin
    entry_kept <= (entry_valid | write_slot) & {LIST_SLOTS{rst_n & ~flush}};
    consume_q  <= consume_slot & {LIST_SLOTS{rst_n}};
  end

  assign entry_valid = entry_kept & ~consume_q;

  // Lowest free slot
  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int slot = 0; slot < LIST_SLOTS; slot++) begin
      free_slot[slot] = ~entry_valid[slot] & ~lower_free;
      lower_free = lower_free | ~entry_valid[slot];
    end
  end

  // STAMP ORDER
  // Bit p of stamp_order says that slot i sorts before slot j (i < j), by stamp
  // and then by slot number. A write of either slot rewrites the bit, so the
  // whole triangle sits behind one gate and keeps the other bits through a mux.
  logic [PAIRS-1:0]      stamp_order;
  logic [LIST_SLOTS-1:0] write_below;           // new stamp below the slot's
  logic [LIST_SLOTS-1:0] write_not_above;
  logic                  order_clk;

  for (genvar slot = 0; slot < LIST_SLOTS; slot++) begin : g_write_compare
    assign write_below[slot]     = write_stamp < entry_stamp[slot];
    assign write_not_above[slot] = write_stamp <= entry_stamp[slot];
  end

  tme_clock_gate u_order_gate (
    .clk       (clk),
    .enable    (|write_slot),
    .test_en   (scan_en),
    .gated_clk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < LIST_SLOTS; i++) begin
      for (int j = 0; j < LIST_SLOTS; j++) begin
        if (j > i && write_slot[i]) begin
          stamp_order[pair_index(i, j)] <= write_not_above[j];
        end else if (j > i && write_slot[j]) begin
          stamp_order[pair_index(i, j)] <= ~write_below[i];
        end
      end
    end
  end

  // QUERY, CYCLE 6
  // The entries seen here miss the decision of the operation two slots ahead,
  // which is made in this cycle. Its post is compared now as well and takes
  // the place of its slot's result in cycle 7.
  logic [LIST_SLOTS-1:0] early_hit;
  logic [LIST_SLOTS-1:0] early_wrapped;
  logic [LIST_SLOTS-1:0] early_hit_q;
  logic [LIST_SLOTS-1:0] early_wrapped_q;
  logic [LIST_SLOTS-1:0] written_q;
  logic                  write_hit;
  logic                  write_wrapped;
  logic                  write_hit_q;
  logic                  write_wrapped_q;

  for (genvar slot = 0; slot < LIST_SLOTS; slot++) begin : g_query
    logic context_equal;
    logic source_equal;

    assign context_equal       = entry_context[slot] == query_context;
    assign source_equal        = entry_source[slot] == query_source;
    assign early_hit[slot]     = entry_valid[slot] & context_equal & (source_equal | entry_any_src[slot]);
    assign early_wrapped[slot] = entry_stamp[slot] > query_now;
  end

  assign write_hit     = (write_context == query_context) & ((write_source == query_source) | write_any_src);
  assign write_wrapped = write_stamp > query_now;

  always_ff @(posedge clk) begin
    early_hit_q     <= early_hit;
    early_wrapped_q <= early_wrapped;
    written_q       <= write_slot;
    write_hit_q     <= write_hit;
    write_wrapped_q <= write_wrapped;
  end

  // RANK, CYCLE 7
  logic [LIST_SLOTS-1:0] hit;
  logic [LIST_SLOTS-1:0] wrapped;               // stamp ahead of now, so oldest
  logic [LIST_SLOTS-1:0] older [LIST_SLOTS];    // older[i][j]: i is older than j
  logic [LIST_SLOTS-1:0] beaten [LIST_SLOTS];   // beaten[i][j]: hit j is older than i
  logic [LIST_SLOTS-1:0] first;
  logic [LIST_SLOTS-1:0] second;
  logic [STAMP_W-1:0]    age [LIST_SLOTS];
  logic [STAMP_W-1:0]    first_age;
  logic [STAMP_W-1:0]    second_age;
  logic [LIST_SLOTS-1:0] first_q;
  logic [LIST_SLOTS-1:0] second_q;
  logic [STAMP_W-1:0]    first_age_q;
  logic [STAMP_W-1:0]    second_age_q;

  assign hit     = (written_q & {LIST_SLOTS{write_hit_q}} | ~written_q & early_hit_q) & entry_valid;
  assign wrapped = written_q & {LIST_SLOTS{write_wrapped_q}} | ~written_q & early_wrapped_q;

  for (genvar i = 0; i < LIST_SLOTS; i++) begin : g_older_row
    for (genvar j = 0; j < LIST_SLOTS; j++) begin : g_older_column
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_pair
        logic stamp_before;

        if (i < j) begin : g_upper
          assign stamp_before = stamp_order[pair_index(i, j)];
        end else begin : g_lower
          assign stamp_before = ~stamp_order[pair_index(j, i)];
        end

        assign older[i][j] = wrapped[i] & ~wrapped[j] | ~(wrapped[i] ^ wrapped[j]) & stamp_before;
      end
    end
  end

  for (genvar i = 0; i < LIST_SLOTS; i++) begin : g_rank
    for (genvar j = 0; j < LIST_SLOTS; j++) begin : g_beaten
      assign beaten[i][j] = hit[j] & older[j][i];
    end

    assign first[i]  = hit[i] & ~|beaten[i];
    assign second[i] = hit[i] & ~first[i] & ~|(beaten[i] & ~first);
    assign age[i]    = rank_now - entry_stamp[i];
  end

  always_comb begin
    first_age  = '0;
    second_age = '0;
    for (int slot = 0; slot < LIST_SLOTS; slot++) begin
      first_age  = first_age | {STAMP_W{first[slot]}} & age[slot];
      second_age = second_age | {STAMP_W{second[slot]}} & age[slot];
    end
  end

  always_ff @(posedge clk) begin
    first_q      <= first;
    second_q     <= second;
    first_age_q  <= first_age;
    second_age_q <= second_age;
  end

  // CANDIDATE, CYCLE 8
  // The slots in first_q and second_q were live hits before the last decision,
  // so that decision can have cleared them but never rewritten them.
  logic                first_live;
  logic                second_live;
  logic [HANDLE_W-1:0] first_handle;
  logic [HANDLE_W-1:0] second_handle;

  always_comb begin
    first_handle  = '0;
    second_handle = '0;
    for (int slot = 0; slot < LIST_SLOTS; slot++) begin
      first_handle  = first_handle | {HANDLE_W{first_q[slot]}} & entry_handle[slot];
      second_handle = second_handle | {HANDLE_W{second_q[slot]}} & entry_handle[slot];
    end
  end

  assign first_live  = |(first_q & entry_valid);
  assign second_live = |(second_q & entry_valid);

  assign candidate_valid  = first_live | second_live;
  assign candidate_slot   = first_live ? first_q : second_q & {LIST_SLOTS{second_live}};
  assign candidate_age    = first_live ? first_age_q : second_age_q;
  assign candidate_handle = first_live ? first_handle : second_handle;

endmodule
