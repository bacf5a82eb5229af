// Bin bank: one way of every bin per SRAM, matched against each arrival, updated by the arbiter's decisions.
module tme_bank import tme_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,

  // BROADCAST
  input  logic                       bc_valid,
  input  logic [1:0]                 bc_op,
  input  logic                       bc_any_src,
  input  logic                       bc_any_tag,
  input  logic [BIN_W-1:0]           bc_bin,
  input  logic [MATCH_W-1:0]         bc_match,
  input  logic [HANDLE_W-1:0]        bc_handle,
  input  logic [STAMP_W-1:0]         bc_now,
  input  logic [CHECK_W-1:0]         bc_check,

  // CANDIDATES
  output logic [HITS-1:0]            cand_hit,
  output logic [HITS*WAY_W-1:0]      cand_way,
  output logic [HITS*STAMP_W-1:0]    cand_age,
  output logic [HITS*HANDLE_W-1:0]   cand_handle,
  output logic [WAYS-1:0]            cand_bad,
  output logic [WAYS-1:0]            cand_corr,
  output logic [WAYS-1:0]            cand_free,

  // DECISION
  input  logic                       dec_valid,
  input  logic [1:0]                 dec_kind,
  input  logic [WAY_W-1:0]           dec_way,

  // MEMORY TEST
  input  logic                       bist_en,
  input  logic                       bist_ce,
  input  logic                       bist_we,
  input  logic [BIN_W-1:0]           bist_addr,
  input  logic                       bist_wbit,
  input  logic                       bist_cmp,
  input  logic                       bist_xbit,
  output logic [WAYS-1:0]            bist_fail,

  // SCAN
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANK_CHAINS-1:0]     scan_in,   // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BANK_CHAINS-1:0]     scan_out
);

  localparam int STORED_W = ENTRY_W + CHECK_W;

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [STAMP_W-1:0]  stamp;
    logic                any_src;
    logic [MATCH_W-1:0]  match;
  } receive_t;                      // SRAM word bits [116:0]

  typedef struct packed {
    logic [CHECK_W-1:0]  check;
    logic [HANDLE_W-1:0] handle;
    logic [STAMP_W-1:0]  stamp;     // bc_now, which is an arrival's now
    logic                any_src;
    logic [MATCH_W-1:0]  match;
  } entry_t;                        // SRAM word bits [124:0]

  // Way source while decisions are applied: bit 0 the word read in cycle 3, bit 1 to 3 the
  // in-flight post six, five or four places earlier.
  typedef logic [3:0] source_t;

  // RESET
  // The valid bits and the memory test fail flags take a registered copy of the reset, because
  // every row gate hangs on it and the flags sit by the far SRAMs. The copy ends one cycle late,
  // which is harmless because the decision register is still empty and no memory test can start
  // that soon.
  logic reset;
  logic clear_reset;

  assign reset = !rst_n;

  always_ff @(posedge clk) begin
    clear_reset <= !rst_n;
  end

  assign scan_out = '0;

  // INPUT REGISTERS
  logic [8:2]       arrive;         // arrive[s]: an arrival in the stage loaded at edge s
  logic [10:2]      post;           // a post to a bin
  logic [BIN_W-1:0] bin [2:9];
  entry_t           payload [2:11];
  logic [BIN_W-1:0] bin_in;
  entry_t           payload_in;
  logic             read_next;

  assign read_next = bc_valid && bc_op == BC_ARRIVE;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrive <= '0;
      post   <= '0;
    end else begin
      arrive <= {arrive[7:2], read_next};
      post   <= {post[9:2], bc_valid && bc_op == BC_POST && !bc_any_tag};
    end
  end

  always_ff @(posedge clk) begin
    bin_in     <= bc_bin;
    payload_in <= {bc_check, bc_handle, bc_now, bc_any_src, bc_match};
  end

  assign bin[2]     = bin_in;
  assign payload[2] = payload_in;

  // PIPELINE
  // Every operation keeps its bin until its decision arrives. A post keeps its payload until it
  // has been compared with the arrival six places later.
  for (genvar s = 3; s <= 11; s++) begin : gen_stage
    entry_t payload_q;

    assign payload[s] = payload_q;

    if (s <= 9) begin : gen_bin
      logic             bin_clk;
      logic [BIN_W-1:0] bin_q;

      assign bin[s] = bin_q;

      tme_clock_gate u_gate (
        .clk       (clk),
        .enable    (arrive[s-1] || post[s-1]),
        .test_en   (scan_en),
        .gated_clk (bin_clk)
      );

      always_ff @(posedge bin_clk) begin
        bin_q <= bin[s-1];
      end

      if (s <= 5) begin : gen_key
        always_ff @(posedge bin_clk) begin
          payload_q <= payload[s-1];
        end
      end
    end

    if (s >= 6) begin : gen_post
      logic post_clk;

      tme_clock_gate u_gate (
        .clk       (clk),
        .enable    (post[s-1]),
        .test_en   (scan_en),
        .gated_clk (post_clk)
      );

      always_ff @(posedge post_clk) begin
        payload_q <= payload[s-1];
      end
    end
  end

  // DECISION REGISTER
  logic             dec_valid_r;
  logic [1:0]       dec_kind_r;
  logic [WAY_W-1:0] dec_way_r;
  logic             flush_now;
  logic [WAYS-1:0]  release_way;    // consume or drop
  logic [WAYS-1:0]  allocate_way;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid_r <= 1'b0;
    end else begin
      dec_valid_r <= dec_valid;
    end
    dec_kind_r <= dec_kind;
    dec_way_r  <= dec_way;
  end

  // The register holds the decision of the operation whose bin is in bin[9].
  assign flush_now = dec_valid_r && dec_kind_r == DEC_FLUSH;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      release_way[w]  = dec_valid_r && (dec_kind_r == DEC_CONSUME || dec_kind_r == DEC_DROP) && dec_way_r == WAY_W'(w);
      allocate_way[w] = dec_valid_r && dec_kind_r == DEC_ALLOCATE && dec_way_r == WAY_W'(w);
    end
  end

  // DECISION EFFECT ON OPERATIONS IN FLIGHT
  // In cycle s+1 the decision register holds the decision of the operation 9-s places before
  // the one in stage s: seven places in cycle 3, three in cycle 7.
  logic [WAYS-1:0] kill [2:6];
  logic [WAYS-1:0] fill [2:6];
  logic [6:2]      same_bin;
  logic [6:3]      same_bin_ahead;

  // From cycle 4 on the bin compare is made a cycle ahead, against bin[8], to keep it out of
  // the ranking path. bin[9] differs from that only after an inactive operation, whose decision
  // is a flush or nothing.
  assign same_bin = {same_bin_ahead, bin[2] == bin[9]};

  always_ff @(posedge clk) begin
    for (int s = 3; s <= 6; s++) begin
      same_bin_ahead[s] <= bin[s-1] == bin[8];
    end
  end

  for (genvar s = 2; s <= 6; s++) begin : gen_effect
    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        kill[s][w] = flush_now || (same_bin[s] && release_way[w]);
        fill[s][w] = same_bin[s] && allocate_way[w];
      end
    end
  end

  // VALID BITS
  logic [WAYS-1:0] stored_valid;

  tme_bank_valid u_valid (
    .clk         (clk),
    .scan_en     (scan_en),
    .clear       (clear_reset || flush_now),
    .write_bin   (bin[9]),
    .write_way   (release_way | allocate_way),
    .write_value (|allocate_way),
    .read_bin    (bin[2]),
    .read_valid  (stored_valid)
  );

  // WRITE BUFFER
  logic                drain;
  logic [BIN_W-1:0]    drain_bin;
  logic [WAYS-1:0]     drain_way;
  logic [STORED_W-1:0] drain_word;
  logic [WAYS-1:0]     forward;
  logic [STORED_W-1:0] forward_word [WAYS];

  tme_bank_wbuf u_wbuf (
    .clk          (clk),
    .scan_en      (scan_en),
    .reset        (reset),
    .push         (|allocate_way),
    .push_bin     (bin[9]),
    .push_way     (allocate_way),
    .push_word    (payload[9]),
    .read_next    (read_next),
    .drain        (drain),
    .drain_bin    (drain_bin),
    .drain_way    (drain_way),
    .drain_word   (drain_word),
    .search       (arrive[2]),
    .search_bin   (bin[2]),
    .forward      (forward),
    .forward_word (forward_word)
  );

  // SRAM PORT REGISTERS
  // An arrival reads all ways in its cycle 3. Every other slot drains one buffered write.
  logic [BIN_W-1:0]    mem_addr;
  logic [WAYS-1:0]     mem_ce;
  logic [WAYS-1:0]     mem_we;
  logic [STORED_W-1:0] mem_wd;

  always_ff @(posedge clk) begin
    mem_addr <= read_next ? bc_bin : drain_bin;
    for (int w = 0; w < WAYS; w++) begin
      mem_ce[w] <= !reset && (read_next || (drain && drain_way[w]));
      mem_we[w] <= drain && drain_way[w];
    end
  end

  // The write data loads in every cycle, because its enable would come from
  // the broadcast input in the same cycle. It is used only with mem_we.
  always_ff @(posedge clk) begin
    mem_wd <= drain_word;
  end

  // MEMORY TEST REGISTERS
  logic             bist_en_r;
  logic             bist_en_d;
  logic             bist_ce_r;
  logic             bist_we_r;
  logic [BIN_W-1:0] bist_addr_r;
  logic             bist_wbit_r;
  logic [2:0]       bist_cmp_d;     // [0] registered input, [2] meets the read data in raw
  logic [2:0]       bist_xbit_d;
  logic             fail_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      bist_en_r  <= 1'b0;
      bist_ce_r  <= 1'b0;
      bist_cmp_d <= '0;
    end else begin
      bist_en_r  <= bist_en;
      bist_ce_r  <= bist_ce;
      bist_cmp_d <= {bist_cmp_d[1:0], bist_cmp};
    end
    bist_en_d   <= bist_en_r;
    bist_we_r   <= bist_we;
    bist_addr_r <= bist_addr;
    bist_wbit_r <= bist_wbit;
    bist_xbit_d <= {bist_xbit_d[1:0], bist_xbit};
  end

  assign fail_clear = bist_en_r && !bist_en_d;

  // CYCLE 3: VALID BITS OF THE BIN
  // The decision in the register commits at the end of this cycle, so it is applied here to
  // the word that the read returns. An allocate in this bin is forwarded by the buffer search.
  source_t source [3:5][WAYS];

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      source[3][w] <= {3'b000, !kill[2][w] && (stored_valid[w] || fill[2][w])};
    end
  end

  // CYCLES 4 AND 5: POSTS COMMITTED AFTER THE READ
  for (genvar s = 3; s <= 4; s++) begin : gen_source
    always_ff @(posedge clk) begin
      for (int w = 0; w < WAYS; w++) begin
        source[s+1][w] <= (source[s][w] & {4{!kill[s][w] && !fill[s][w]}}) | (fill[s][w] ? source_t'(1 << (s - 2)) : '0);
      end
    end
  end

  // PER WAY: RAW REGISTER, CORRECTION, COMPARE
  logic [MATCH_W-1:0]  arrival_match;
  logic [STAMP_W-1:0]  now;
  logic [HANDLE_W-1:0] way_handle [WAYS];
  logic [WAYS-1:0]     stored_bad;
  logic [WAYS-1:0]     stored_corr;
  logic [WAYS-1:0]     way_hit;
  logic [STAMP_W-1:0]  way_age [WAYS];

  assign arrival_match = payload[5][WORD_MATCH_LSB +: MATCH_W];
  assign now           = payload[5][WORD_STAMP_LSB +: STAMP_W];

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    logic [WORD_W-1:0]  rd_data;
    logic               raw_clk;
    logic [WORD_W-1:0]  raw;
    logic               raw_forwarded;
    logic [ENTRY_W-1:0] entry;
    logic               corrected;
    logic               uncorrectable;
    logic               fix_clk;
    logic               mismatch;
    receive_t           fixed;
    logic               fixed_bad;
    logic               fixed_corr;

    tme_sram u_sram (
      .clk       (clk),
      .scan_en   (scan_en),
      .func_ce   (mem_ce[w]),
      .func_we   (mem_we[w]),
      .func_addr (mem_addr),
      .func_wd   ({{(WORD_W - STORED_W){1'b0}}, mem_wd}),
      .bist_en   (bist_en_r),
      .bist_ce   (bist_ce_r),
      .bist_we   (bist_we_r),
      .bist_addr (bist_addr_r),
      .bist_wbit (bist_wbit_r),
      .rd_data   (rd_data)
    );

    // Cycle 4: raw word, or the buffered entry in its place
    tme_clock_gate u_raw_gate (
      .clk       (clk),
      .enable    (arrive[3] || bist_cmp_d[1]),
      .test_en   (scan_en),
      .gated_clk (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw           <= forward[w] ? {{(WORD_W - STORED_W){1'b0}}, forward_word[w]} : rd_data;
      raw_forwarded <= forward[w];
    end

    // Memory test compare
    assign mismatch = bist_xbit_d[2] ? !(&raw) : |raw;

    always_ff @(posedge clk) begin
      if (clear_reset || fail_clear) begin
        bist_fail[w] <= 1'b0;
      end else begin
        bist_fail[w] <= bist_fail[w] || (bist_cmp_d[2] && mismatch);
      end
    end

    // Cycle 5: correction. A forwarded entry never went through the SRAM, so its flags are cleared.
    tme_bank_ecc u_ecc (
      .word          (raw),
      .entry         (entry),
      .corrected     (corrected),
      .uncorrectable (uncorrectable)
    );

    tme_clock_gate u_fix_gate (
      .clk       (clk),
      .enable    (arrive[4]),
      .test_en   (scan_en),
      .gated_clk (fix_clk)
    );

    always_ff @(posedge fix_clk) begin
      fixed      <= receive_t'(entry);
      fixed_bad  <= uncorrectable && !raw_forwarded;
      fixed_corr <= corrected && !raw_forwarded;
    end

    assign way_handle[w]  = fixed.handle;
    assign stored_bad[w]  = fixed_bad;
    assign stored_corr[w] = fixed_corr;

    // Cycle 6: compare and age. A word with an uncorrectable error may still hit, because the
    // arbiter drops every such way before it uses any hit of the bin.
    tme_bank_match u_match (
      .arrival_match (arrival_match),
      .now           (now),
      .entry_match   (fixed.match),
      .entry_any_src (fixed.any_src),
      .entry_stamp   (fixed.stamp),
      .hit           (way_hit[w]),
      .age           (way_age[w])
    );
  end

  // CYCLE 6: IN-FLIGHT POSTS
  // The post three places earlier sits in payload[8], six places earlier in payload[11].
  logic [6:3]          post_hit;
  logic [STAMP_W-1:0]  post_age [3:6];
  logic [HANDLE_W-1:0] post_handle [3:6];

  for (genvar d = 3; d <= 6; d++) begin : gen_inflight
    receive_t held;

    assign held           = receive_t'(payload[d+5][ENTRY_W-1:0]);
    assign post_handle[d] = held.handle;

    tme_bank_match u_match (
      .arrival_match (arrival_match),
      .now           (now),
      .entry_match   (held.match),
      .entry_any_src (held.any_src),
      .entry_stamp   (held.stamp),
      .hit           (post_hit[d]),
      .age           (post_age[d])
    );
  end

  // CYCLE 6: ONE CANDIDATE PER WAY
  source_t             final_source [WAYS];
  logic [WAYS-1:0]     near_hit;
  logic [STAMP_W-1:0]  near_age [WAYS];
  logic [HANDLE_W-1:0] near_handle [WAYS];
  logic [WAYS-1:0]     near_bad;
  logic [WAYS-1:0]     near_corr;
  logic [WAYS-1:0]     near_free;
  logic                last_hit;          // post three places earlier
  logic [STAMP_W-1:0]  last_age;
  logic [HANDLE_W-1:0] last_handle;
  logic                near_clk;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      final_source[w] = (source[5][w] & {4{!kill[5][w] && !fill[5][w]}}) | (fill[5][w] ? source_t'(4'b1000) : '0);
    end
  end

  tme_clock_gate u_near_gate (
    .clk       (clk),
    .enable    (arrive[5]),
    .test_en   (scan_en),
    .gated_clk (near_clk)
  );

  always_ff @(posedge near_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      near_age[w] <= (final_source[w][0] ? way_age[w] : '0)
                   | (final_source[w][1] ? post_age[6] : '0)
                   | (final_source[w][2] ? post_age[5] : '0)
                   | (final_source[w][3] ? post_age[4] : '0);
      near_handle[w] <= (final_source[w][0] ? way_handle[w] : '0)
                      | (final_source[w][1] ? post_handle[6] : '0)
                      | (final_source[w][2] ? post_handle[5] : '0)
                      | (final_source[w][3] ? post_handle[4] : '0);
    end
    last_age    <= post_age[3];
    last_handle <= post_handle[3];
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      near_hit[w]  <= |(final_source[w] & {post_hit[4], post_hit[5], post_hit[6], way_hit[w]});
      near_bad[w]  <= final_source[w][0] && stored_bad[w];
      near_corr[w] <= final_source[w][0] && stored_corr[w];
      near_free[w] <= final_source[w] == '0;
    end
    last_hit <= post_hit[3];
  end

  // CYCLE 7: LAST DECISION, RANKING, CANDIDATE REGISTER
  // The post three places earlier can only take a free way, so it joins as one extra candidate.
  logic [WAYS:0]         live;
  logic [STAMP_W-1:0]    rank_age [WAYS+1];
  logic [HANDLE_W-1:0]   rank_handle [WAYS+1];
  logic [WAY_W-1:0]      rank_way [WAYS+1];
  logic [HITS-1:0]       best_hit;
  logic [HITS*WAY_W-1:0] best_way;
  logic [HITS*STAMP_W-1:0]  best_age;
  logic [HITS*HANDLE_W-1:0] best_handle;
  logic                  cand_clk;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      live[w]        = near_hit[w] && !kill[6][w] && !fill[6][w];
      rank_age[w]    = near_age[w];
      rank_handle[w] = near_handle[w];
      rank_way[w]    = WAY_W'(w);
    end
    live[WAYS]        = last_hit && |fill[6];
    rank_age[WAYS]    = last_age;
    rank_handle[WAYS] = last_handle;
    rank_way[WAYS]    = dec_way_r;
  end

  tme_bank_rank u_rank (
    .live       (live),
    .age        (rank_age),
    .handle     (rank_handle),
    .way        (rank_way),
    .hit        (best_hit),
    .hit_way    (best_way),
    .hit_age    (best_age),
    .hit_handle (best_handle)
  );

  always_ff @(posedge clk) begin
    cand_hit  <= arrive[6] ? best_hit : '0;
    cand_bad  <= arrive[6] ? near_bad & ~kill[6] & ~fill[6] : '0;
    cand_corr <= arrive[6] ? near_corr & ~kill[6] & ~fill[6] : '0;
    cand_free <= (arrive[6] || post[6]) ? (near_free | kill[6]) & ~fill[6] : '0;
  end

  tme_clock_gate u_cand_gate (
    .clk       (clk),
    .enable    (arrive[6]),
    .test_en   (scan_en),
    .gated_clk (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_way    <= best_way;
    cand_age    <= best_age;
    cand_handle <= best_handle;
  end

endmodule
