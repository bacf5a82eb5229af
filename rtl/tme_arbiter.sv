// Match arbiter: any-tag list, window replay, tournament and decisions.
module tme_arbiter
  import tme_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bc_valid,
  input  logic [1:0]                bc_op,
  input  logic                      bc_any_src,
  input  logic                      bc_any_tag,
  input  logic [BIN_W-1:0]          bc_bin,
  input  logic [MATCH_W-1:0]        bc_match,
  input  logic [HANDLE_W-1:0]       bc_handle,
  input  logic [STAMP_W-1:0]        bc_now,

  input  logic [HITS-1:0]           cand0_hit,
  input  logic [HITS*WAY_W-1:0]     cand0_way,
  input  logic [HITS*STAMP_W-1:0]   cand0_age,
  input  logic [HITS*HANDLE_W-1:0]  cand0_handle,
  input  logic [WAYS-1:0]           cand0_bad,
  input  logic [WAYS-1:0]           cand0_corr,
  input  logic [WAYS-1:0]           cand0_free,
  output logic                      dec0_valid,
  output logic [1:0]                dec0_kind,
  output logic [WAY_W-1:0]          dec0_way,

  input  logic [HITS-1:0]           cand1_hit,
  input  logic [HITS*WAY_W-1:0]     cand1_way,
  input  logic [HITS*STAMP_W-1:0]   cand1_age,
  input  logic [HITS*HANDLE_W-1:0]  cand1_handle,
  input  logic [WAYS-1:0]           cand1_bad,
  input  logic [WAYS-1:0]           cand1_corr,
  input  logic [WAYS-1:0]           cand1_free,
  output logic                      dec1_valid,
  output logic [1:0]                dec1_kind,
  output logic [WAY_W-1:0]          dec1_way,

  input  logic [HITS-1:0]           cand2_hit,
  input  logic [HITS*WAY_W-1:0]     cand2_way,
  input  logic [HITS*STAMP_W-1:0]   cand2_age,
  input  logic [HITS*HANDLE_W-1:0]  cand2_handle,
  input  logic [WAYS-1:0]           cand2_bad,
  input  logic [WAYS-1:0]           cand2_corr,
  input  logic [WAYS-1:0]           cand2_free,
  output logic                      dec2_valid,
  output logic [1:0]                dec2_kind,
  output logic [WAY_W-1:0]          dec2_way,

  input  logic [HITS-1:0]           cand3_hit,
  input  logic [HITS*WAY_W-1:0]     cand3_way,
  input  logic [HITS*STAMP_W-1:0]   cand3_age,
  input  logic [HITS*HANDLE_W-1:0]  cand3_handle,
  input  logic [WAYS-1:0]           cand3_bad,
  input  logic [WAYS-1:0]           cand3_corr,
  input  logic [WAYS-1:0]           cand3_free,
  output logic                      dec3_valid,
  output logic [1:0]                dec3_kind,
  output logic [WAY_W-1:0]          dec3_way,

  output logic                      res_valid,
  output logic [2:0]                res_status,
  output logic                      res_hit,
  output logic                      res_list,
  output logic [HANDLE_W-1:0]       res_handle,
  output logic                      res_corr,

  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ARBITER_CHAINS-1:0] scan_in,    // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ARBITER_CHAINS-1:0] scan_out
);

  localparam int SLOTS     = BANKS * WAYS;
  localparam int CONTEXT_W = MATCH_W - CONTEXT_LSB;
  localparam int SOURCE_W  = CONTEXT_LSB - SOURCE_LSB;
  localparam int TAG_W     = SOURCE_LSB - TAG_LSB;

  typedef struct packed {
    logic                valid;
    logic [1:0]          op;
    logic                any_src;
    logic                any_tag;
    logic [BIN_W-1:0]    bin;
    logic [MATCH_W-1:0]  match;
    logic [HANDLE_W-1:0] handle;
    logic [STAMP_W-1:0]  now;
  } request_t;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           op;
    logic                 any_src;
    logic                 any_tag;
    logic [CONTEXT_W-1:0] match_context;
    logic [SOURCE_W-1:0]  source;
    logic [HANDLE_W-1:0]  handle;
    logic [STAMP_W-1:0]   now;
  } operation_t;

  // Near is the operation one slot ahead, far the one two slots ahead.
  typedef struct packed {
    logic same_bin_near;
    logic same_bin_far;
    logic post_match_near;
    logic post_match_far;
    logic list_match_near;
    logic aged_near;
    logic aged_far;
  } window_t;

  typedef struct packed {
    logic [SLOTS-1:0]    slot;       // bank slot consumed, dropped or allocated
    logic                allocate;
    logic                flush;
    logic [HANDLE_W-1:0] handle;
  } decision_t;

  assign scan_out = '0;

  // INPUT REGISTER, CYCLE 2
  request_t stage2;

  always_ff @(posedge clk) begin
    stage2.valid   <= rst_n & bc_valid;
    stage2.op      <= bc_op;
    stage2.any_src <= bc_any_src;
    stage2.any_tag <= bc_any_tag;
    stage2.bin     <= bc_bin;
    stage2.match   <= bc_match;
    stage2.handle  <= bc_handle;
    stage2.now     <= bc_now;
  end

  // WINDOW MATCHES, CYCLE 3
  // The posts one and two slots ahead are compared with this operation now,
  // while all three still hold their match fields.
  request_t           stage3;
  request_t           stage4;
  window_t            window;
  logic               context_equal_near;
  logic               source_equal_near;
  logic               tag_equal_near;
  logic               context_equal_far;
  logic               source_equal_far;
  logic               tag_equal_far;
  logic [STAMP_W-1:0] age_near;
  logic [STAMP_W-1:0] age_far;

  assign context_equal_near = stage2.match[CONTEXT_LSB +: CONTEXT_W] == stage3.match[CONTEXT_LSB +: CONTEXT_W];
  assign source_equal_near  = stage2.match[SOURCE_LSB +: SOURCE_W] == stage3.match[SOURCE_LSB +: SOURCE_W];
  assign tag_equal_near     = stage2.match[TAG_LSB +: TAG_W] == stage3.match[TAG_LSB +: TAG_W];
  assign context_equal_far  = stage2.match[CONTEXT_LSB +: CONTEXT_W] == stage4.match[CONTEXT_LSB +: CONTEXT_W];
  assign source_equal_far   = stage2.match[SOURCE_LSB +: SOURCE_W] == stage4.match[SOURCE_LSB +: SOURCE_W];
  assign tag_equal_far      = stage2.match[TAG_LSB +: TAG_W] == stage4.match[TAG_LSB +: TAG_W];
  assign age_near           = stage2.now - stage3.now;
  assign age_far            = stage2.now - stage4.now;

  assign window.same_bin_near   = stage2.bin == stage3.bin;
  assign window.same_bin_far    = stage2.bin == stage4.bin;
  assign window.list_match_near = context_equal_near & (source_equal_near | stage3.any_src);
  assign window.post_match_near = window.list_match_near & tag_equal_near;
  assign window.post_match_far  = context_equal_far & (source_equal_far | stage4.any_src) & tag_equal_far;
  assign window.aged_near       = age_near[STAMP_W-1];
  assign window.aged_far        = age_far[STAMP_W-1];

  // PIPELINE, CYCLES 3 TO 7
  operation_t stage5;
  operation_t stage6;
  operation_t stage7;
  window_t    window3;
  window_t    window4;
  window_t    window5;
  window_t    window6;
  window_t    window7;

  always_ff @(posedge clk) begin
    stage3               <= stage2;
    stage3.valid         <= rst_n & stage2.valid;
    stage4               <= stage3;
    stage4.valid         <= rst_n & stage3.valid;
    stage5.valid         <= rst_n & stage4.valid;
    stage5.op            <= stage4.op;
    stage5.any_src       <= stage4.any_src;
    stage5.any_tag       <= stage4.any_tag;
    stage5.match_context <= stage4.match[CONTEXT_LSB +: CONTEXT_W];
    stage5.source        <= stage4.match[SOURCE_LSB +: SOURCE_W];
    stage5.handle        <= stage4.handle;
    stage5.now           <= stage4.now;
    stage6               <= stage5;
    stage6.valid         <= rst_n & stage5.valid;
    stage7               <= stage6;
    stage7.valid         <= rst_n & stage6.valid;
    window3              <= window;
    window4              <= window3;
    window5              <= window4;
    window6              <= window5;
    window7              <= window6;
  end

  // OPERATION IN CYCLE 8
  logic is_arrival;
  logic is_flush;
  logic bin_post;
  logic list_post;

  assign is_arrival = stage7.valid & stage7.op == BC_ARRIVE;
  assign is_flush   = stage7.valid & stage7.op == BC_FLUSH;
  assign bin_post   = stage7.valid & stage7.op == BC_POST & ~stage7.any_tag;
  assign list_post  = stage7.valid & stage7.op == BC_POST & stage7.any_tag;

  // WINDOW MASKS
  // The decisions of the two operations ahead, oldest first, in this bin.
  decision_t             near;
  decision_t             far;
  logic [LIST_SLOTS-1:0] near_list_slot;
  logic [SLOTS-1:0]      touch_near;
  logic [SLOTS-1:0]      touch_far;
  logic [SLOTS-1:0]      window_touch;
  logic [SLOTS-1:0]      window_free;

  assign touch_near   = near.slot & {SLOTS{window7.same_bin_near}} | {SLOTS{near.flush}};
  assign touch_far    = far.slot & {SLOTS{window7.same_bin_far}} | {SLOTS{far.flush}};
  assign window_touch = touch_near | touch_far;
  assign window_free  = touch_near & {SLOTS{~near.allocate}} | ~touch_near & {SLOTS{~far.allocate}};

  // BANK CANDIDATES
  logic [HITS-1:0]          cand_hit    [BANKS];
  logic [HITS*WAY_W-1:0]    cand_way    [BANKS];
  logic [HITS*STAMP_W-1:0]  cand_age    [BANKS];
  logic [HITS*HANDLE_W-1:0] cand_handle [BANKS];
  logic [WAYS-1:0]          cand_bad    [BANKS];
  logic [WAYS-1:0]          cand_corr   [BANKS];
  logic [WAYS-1:0]          cand_free   [BANKS];

  assign cand_hit[0]    = cand0_hit;
  assign cand_way[0]    = cand0_way;
  assign cand_age[0]    = cand0_age;
  assign cand_handle[0] = cand0_handle;
  assign cand_bad[0]    = cand0_bad;
  assign cand_corr[0]   = cand0_corr;
  assign cand_free[0]   = cand0_free;

  assign cand_hit[1]    = cand1_hit;
  assign cand_way[1]    = cand1_way;
  assign cand_age[1]    = cand1_age;
  assign cand_handle[1] = cand1_handle;
  assign cand_bad[1]    = cand1_bad;
  assign cand_corr[1]   = cand1_corr;
  assign cand_free[1]   = cand1_free;

  assign cand_hit[2]    = cand2_hit;
  assign cand_way[2]    = cand2_way;
  assign cand_age[2]    = cand2_age;
  assign cand_handle[2] = cand2_handle;
  assign cand_bad[2]    = cand2_bad;
  assign cand_corr[2]   = cand2_corr;
  assign cand_free[2]   = cand2_free;

  assign cand_hit[3]    = cand3_hit;
  assign cand_way[3]    = cand3_way;
  assign cand_age[3]    = cand3_age;
  assign cand_handle[3] = cand3_handle;
  assign cand_bad[3]    = cand3_bad;
  assign cand_corr[3]   = cand3_corr;
  assign cand_free[3]   = cand3_free;

  // REPLAY
  logic [BANKS*HITS-1:0]         bank_pick;
  logic [BANKS*HITS*STAMP_W-1:0] bank_hit_age;
  logic [BANKS-1:0]              bank_valid;
  logic [WAY_W-1:0]              bank_way        [BANKS];
  logic [WAYS-1:0]               bank_way_select [BANKS];
  logic [BANKS-1:0]              bank_aged;
  logic [HANDLE_W-1:0]           bank_handle     [BANKS];
  logic [SLOTS-1:0]              bad_left;
  logic [SLOTS-1:0]              corr_left;
  logic [SLOTS-1:0]              free_left;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [HITS-1:0] hit_aged;

    for (genvar h = 0; h < HITS; h++) begin : g_hit
      assign hit_aged[h] = cand_age[b][h*STAMP_W+STAMP_W-1];
    end

    assign bank_hit_age[b*HITS*STAMP_W +: HITS*STAMP_W] = cand_age[b];

    tme_arbiter_replay u_replay (
      .arrival           (is_arrival),
      .hit               (cand_hit[b]),
      .way               (cand_way[b]),
      .aged              (hit_aged),
      .handle            (cand_handle[b]),
      .bad               (cand_bad[b]),
      .corr              (cand_corr[b]),
      .free              (cand_free[b]),
      .window_touch      (window_touch[b*WAYS +: WAYS]),
      .window_free       (window_free[b*WAYS +: WAYS]),
      .oldest_pick       (bank_pick[b*HITS +: HITS]),
      .oldest_valid      (bank_valid[b]),
      .oldest_way        (bank_way[b]),
      .oldest_way_select (bank_way_select[b]),
      .oldest_aged       (bank_aged[b]),
      .oldest_handle     (bank_handle[b]),
      .bad_left          (bad_left[b*WAYS +: WAYS]),
      .corr_left         (corr_left[b*WAYS +: WAYS]),
      .free_left         (free_left[b*WAYS +: WAYS])
    );
  end

  // LIST
  logic                  list_valid;
  logic [LIST_SLOTS-1:0] list_slot;
  logic [STAMP_W-1:0]    list_age;
  logic [HANDLE_W-1:0]   list_handle;
  logic [LIST_SLOTS-1:0] list_free_slot;
  logic                  list_full;
  logic [LIST_SLOTS-1:0] list_write;
  logic [LIST_SLOTS-1:0] list_consume;

  tme_arbiter_list u_list (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .query_context    (stage5.match_context),
    .query_source     (stage5.source),
    .query_now        (stage5.now),
    .rank_now         (stage6.now),
    .candidate_valid  (list_valid),
    .candidate_slot   (list_slot),
    .candidate_age    (list_age),
    .candidate_handle (list_handle),
    .free_slot        (list_free_slot),
    .write_slot       (list_write),
    .write_context    (stage7.match_context),
    .write_source     (stage7.source),
    .write_any_src    (stage7.any_src),
    .write_stamp      (stage7.now),
    .write_handle     (stage7.handle),
    .consume_slot     (list_consume),
    .flush            (is_flush)
  );

  assign list_full  = ~|list_free_slot;
  assign list_write = list_free_slot & {LIST_SLOTS{list_post}};

  // TOURNAMENT
  logic [BANKS:0] winner;
  logic           tournament_hit;

  tme_arbiter_tournament u_tournament (
    .pick       (bank_pick),
    .age        (bank_hit_age),
    .list_valid (list_valid & is_arrival),
    .list_age   (list_age),
    .winner     (winner)
  );

  // The ages are totally ordered, the lower entrant first on equal ages, so
  // every set of valid entrants has exactly one winner. The hit is therefore
  // known from the entrants alone, ahead of the compares.
  assign tournament_hit = |bank_pick | list_valid & is_arrival;

  // A missing winner would lose a hit, which the bench's result check shows.

  // HELD POSTS
  // Posts of the window are not yet in any bank, nor is the near list post in
  // the list. They are the youngest receives, so they take an arrival only
  // when nothing in the banks or the list matches it.
  logic                far_taken;
  logic                held_far;
  logic                held_near_bin;
  logic                held_near_list;
  logic                held_found;
  logic                held_list;
  logic                held_aged;
  logic [SLOTS-1:0]    held_slot;
  logic [HANDLE_W-1:0] held_handle;

  assign far_taken      = near.flush | window7.same_bin_near & ~near.allocate & |(near.slot & far.slot);
  assign held_far       = is_arrival & far.allocate & window7.same_bin_far & window7.post_match_far & ~far_taken;
  assign held_near_bin  = is_arrival & near.allocate & window7.same_bin_near & window7.post_match_near;
  assign held_near_list = is_arrival & |near_list_slot & window7.list_match_near;
  assign held_found     = held_far | held_near_bin | held_near_list;
  assign held_list      = ~held_far & ~held_near_bin & held_near_list;
  assign held_aged      = held_far ? window7.aged_far : window7.aged_near;
  assign held_slot      = held_far ? far.slot : near.slot & {SLOTS{held_near_bin}};
  assign held_handle    = held_far ? far.handle : near.handle;

  // OUTCOME
  // Everything below is arranged so that the tournament result, the latest
  // signal of the cycle, enters each term last.
  logic                bad_found;
  logic                bin_full;
  logic                drop;
  logic                arrival_clean;     // arrival with no uncorrectable entry left
  logic                consume;
  logic                take_held;
  logic                list_taken;
  logic                aged;
  logic [SLOTS-1:0]    drop_slot;
  logic [SLOTS-1:0]    allocate_slot;
  logic [SLOTS-1:0]    consume_slot;
  logic [SLOTS-1:0]    decision_slot;
  logic [HANDLE_W-1:0] hit_handle;

  // Lowest bad and lowest free slot
  always_comb begin
    logic lower_bad;
    logic lower_free;
    lower_bad  = 1'b0;
    lower_free = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      drop_slot[s]     = bad_left[s] & ~lower_bad;
      allocate_slot[s] = free_left[s] & ~lower_free;
      lower_bad        = lower_bad | bad_left[s];
      lower_free       = lower_free | free_left[s];
    end
  end

  assign bad_found     = |bad_left;
  assign bin_full      = ~|free_left;
  assign drop          = is_arrival & bad_found;
  assign arrival_clean = is_arrival & ~bad_found;
  assign take_held     = ~tournament_hit & held_found;
  assign consume       = arrival_clean & (tournament_hit | held_found);
  assign list_taken    = arrival_clean & (winner[BANKS] | ~tournament_hit & held_list);

  for (genvar b = 0; b < BANKS; b++) begin : g_consume
    assign consume_slot[b*WAYS +: WAYS] = bank_way_select[b] & {WAYS{winner[b]}}
                                        | held_slot[b*WAYS +: WAYS] & {WAYS{~tournament_hit}};
  end

  assign decision_slot = drop_slot & {SLOTS{drop}}
                       | allocate_slot & {SLOTS{bin_post}}
                       | consume_slot & {SLOTS{arrival_clean}};

  // The winner is the latest signal, so each entrant's handle and aged flag
  // are masked with the consume first and the winner selects them last.
  logic [HANDLE_W-1:0] entrant_handle [BANKS+1];
  logic [BANKS:0]      entrant_aged;
  logic [HANDLE_W-1:0] held_part;

  for (genvar b = 0; b < BANKS; b++) begin : g_entrant
    assign entrant_handle[b] = bank_handle[b] & {HANDLE_W{consume}};
    assign entrant_aged[b]   = bank_aged[b];
  end

  assign entrant_handle[BANKS] = list_handle & {HANDLE_W{consume}};
  assign entrant_aged[BANKS]   = list_age[STAMP_W-1];
  assign held_part             = held_handle & {HANDLE_W{take_held & consume}};

  assign aged       = take_held & held_aged | |(winner & entrant_aged);
  assign hit_handle = held_part
                    | (entrant_handle[0] & {HANDLE_W{winner[0]}} | entrant_handle[1] & {HANDLE_W{winner[1]}})
                    | (entrant_handle[2] & {HANDLE_W{winner[2]}} | entrant_handle[3] & {HANDLE_W{winner[3]}})
                    | entrant_handle[BANKS] & {HANDLE_W{winner[BANKS]}};

  assign list_consume = list_slot & {LIST_SLOTS{arrival_clean & winner[BANKS]}}
                      | near_list_slot & {LIST_SLOTS{list_taken & ~winner[BANKS]}};

  // DECISION REGISTER, CYCLE 8
  // The way sent to a bank never waits for the tournament. A consume in bank b
  // is either b's own oldest hit or, when nothing else hit, a held post.
  logic             dec_valid_next [BANKS];
  logic [1:0]       dec_kind_next  [BANKS];
  logic [WAY_W-1:0] dec_way_next   [BANKS];
  logic [2:0]       status_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_decision
    logic [WAYS-1:0] way_select;

    assign way_select = drop ? drop_slot[b*WAYS +: WAYS]
                      : bin_post ? allocate_slot[b*WAYS +: WAYS]
                      : held_slot[b*WAYS +: WAYS];

    always_comb begin
      dec_way_next[b] = '0;
      for (int w = 0; w < WAYS; w++) begin
        dec_way_next[b] = dec_way_next[b] | WAY_W'(w) & {WAY_W{way_select[w]}};
      end
      if (bank_valid[b] & ~drop) begin
        dec_way_next[b] = bank_way[b];
      end
    end

    // As decision_slot, with the bank's own tournament win entering last
    assign dec_valid_next[b] = is_flush
                             | drop & |drop_slot[b*WAYS +: WAYS]
                             | bin_post & |allocate_slot[b*WAYS +: WAYS]
                             | arrival_clean & ~tournament_hit & |held_slot[b*WAYS +: WAYS]
                             | arrival_clean & |bank_way_select[b] & winner[b];

    // Each bank's kind looks at its own slots, so synthesis keeps one register
    // beside each bank's pins. The kinds differ only where the decision is not
    // valid for that bank.
    assign dec_kind_next[b] = is_flush ? DEC_FLUSH
                            : drop & |drop_slot[b*WAYS +: WAYS] ? DEC_DROP
                            : bin_post & |allocate_slot[b*WAYS +: WAYS] ? DEC_ALLOCATE
                            : DEC_CONSUME;
  end


  assign status_next = drop ? ST_UNCORR
                     : consume & aged ? ST_AGED
                     : bin_post & bin_full ? ST_BFULL
                     : list_post & list_full ? ST_LFULL
                     : ST_OK;

  always_ff @(posedge clk) begin
    dec0_valid <= dec_valid_next[0];
    dec0_kind  <= dec_kind_next[0];
    dec0_way   <= dec_way_next[0];
    dec1_valid <= dec_valid_next[1];
    dec1_kind  <= dec_kind_next[1];
    dec1_way   <= dec_way_next[1];
    dec2_valid <= dec_valid_next[2];
    dec2_kind  <= dec_kind_next[2];
    dec2_way   <= dec_way_next[2];
    dec3_valid <= dec_valid_next[3];
    dec3_kind  <= dec_kind_next[3];
    dec3_way   <= dec_way_next[3];
    res_valid  <= stage7.valid;
    res_status <= status_next;
    res_hit    <= consume;
    res_list   <= list_post | list_taken;
    res_handle <= hit_handle;
    res_corr   <= |corr_left;
  end

  // DECISION HISTORY
  always_ff @(posedge clk) begin
    near.slot      <= decision_slot;
    near.allocate  <= bin_post & ~bin_full;
    near.flush     <= is_flush;
    near.handle    <= stage7.handle;
    near_list_slot <= list_write;
    far            <= near;
  end

endmodule
