// Self-checking testbench of one tme_bank at its partition ports, with the bench as its arbiter.
module tme_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tme_ref_pkg::*;
  import tme_pkg::WAYS, tme_pkg::HITS, tme_pkg::BANK_CHAINS;
  import tme_pkg::BC_ARRIVE, tme_pkg::BC_POST, tme_pkg::BC_FLUSH, tme_pkg::BC_NONE;
  import tme_pkg::DEC_CONSUME, tme_pkg::DEC_ALLOCATE, tme_pkg::DEC_DROP, tme_pkg::DEC_FLUSH;

  // TIMES
  localparam int CAND_EDGES   = 5;       // bc_ sampled at E2, candidates loaded at E7
  localparam int DEC_EDGES    = 7;       // bc_ sampled at E2, decision sampled at E9
  localparam int LAG          = 3;       // candidates show the decisions up to this many slots back
  localparam int RESET_CYCLES = 20;
  localparam int QUIET_CYCLES = 12;      // idle slots after a reset, as the top keeps req_ready low
  localparam int TIME_LIMIT_US = 30;

  // How the bench decides a slot
  localparam int CHOOSE_ARBITER = 0;     // consume the oldest hit, allocate the lowest free way
  localparam int CHOOSE_NONE    = 1;
  localparam int CHOOSE_FORCED  = 2;
  localparam int CHOOSE_RANDOM  = 3;

  // CLOCK
  real  clk_period = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // PORTS
  logic                 rst_n = 1'b0;
  logic                 bc_valid = 1'b0;
  logic [1:0]           bc_op = '0;
  logic                 bc_any_src = 1'b0;
  logic                 bc_any_tag = 1'b0;
  logic [7:0]           bc_bin = '0;
  logic [63:0]          bc_match = '0;
  logic [19:0]          bc_handle = '0;
  logic [31:0]          bc_now = '0;
  logic [7:0]           bc_check = '0;
  logic [HITS-1:0]      cand_hit;
  logic [HITS*3-1:0]    cand_way;
  logic [HITS*32-1:0]   cand_age;
  logic [HITS*20-1:0]   cand_handle;
  logic [WAYS-1:0]      cand_bad;
  logic [WAYS-1:0]      cand_corr;
  logic [WAYS-1:0]      cand_free;
  logic                 dec_valid = 1'b0;
  logic [1:0]           dec_kind = '0;
  logic [2:0]           dec_way = '0;
  logic [WAYS-1:0]      bist_fail;
  logic [BANK_CHAINS-1:0]    scan_out;

  // DESIGN
  tme_bank dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bc_valid    (bc_valid),
    .bc_op       (bc_op),
    .bc_any_src  (bc_any_src),
    .bc_any_tag  (bc_any_tag),
    .bc_bin      (bc_bin),
    .bc_match    (bc_match),
    .bc_handle   (bc_handle),
    .bc_now      (bc_now),
    .bc_check    (bc_check),
    .cand_hit    (cand_hit),
    .cand_way    (cand_way),
    .cand_age    (cand_age),
    .cand_handle (cand_handle),
    .cand_bad    (cand_bad),
    .cand_corr   (cand_corr),
    .cand_free   (cand_free),
    .dec_valid   (dec_valid),
    .dec_kind    (dec_kind),
    .dec_way     (dec_way),
    .bist_en     (1'b0),
    .bist_ce     (1'b0),
    .bist_we     (1'b0),
    .bist_addr   (8'h00),
    .bist_wbit   (1'b0),
    .bist_cmp    (1'b0),
    .bist_xbit   (1'b0),
    .bist_fail   (bist_fail),
    .scan_en     (1'b0),
    .scan_in     ({BANK_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  // MISSES
  int    misses = 0;
  string test_name = "random";

  function automatic void miss(string text);
    misses++;
    if (misses <= 40)
      $display("BENCH MISS %0.1f ns %s: %s", $realtime, test_name, text);
    else if (misses == 41)
      $display("BENCH NOTE further misses are counted and not printed");
  endfunction

  function automatic void intent(bit condition, string what);
    if (!condition)
      miss($sformatf("bench case does not do what it says: %s", what));
  endfunction

  // STIMULUS
  typedef struct packed {
    logic       valid;
    logic [1:0] op;
    logic       any_src;
    logic       any_tag;
    logic [7:0] bin;
    match_t     key;
  } operation_t;

  typedef struct {
    bit         reset;             // a core reset of the given length in place of an operation
    int         length;
    operation_t operation;
    int         choice;
    logic [1:0] kind;
    int         way;
    int         want_live;         // forced decision: the way live (1) or free (0) before it, or -1
    int         want_hits;         // arrival: hits in its candidates, or -1
    string      label;
  } item_t;

  typedef struct {
    operation_t   operation;
    logic [19:0]  handle;
    logic [31:0]  now;
    bit           decided;
    logic [1:0]   kind;
    logic [2:0]   way;
    bit           judged;
    logic [2:0]   want_hit;
    logic [8:0]   want_way;
    logic [95:0]  want_age;
    logic [59:0]  want_handle;
    logic [3:0]   want_free;
    string        label;
  } slot_t;

  item_t  items [$];
  slot_t  issued [longint];        // by the edge at which the bank samples the slot's bc_
  longint lagging [$];             // decided slots not yet in the lagged view

  // REFERENCE STATE
  // The full view holds every decision sent, the lagged one those of slots up to LAG back, which
  // is the state that a slot's candidates report.
  localparam int FULL   = 0;
  localparam int LAGGED = 1;

  bit     live [2][BINS][WAYS];
  entry_t held [2][BINS][WAYS];

  tme_ref code;

  function automatic void clear_view(int view);
    for (int b = 0; b < BINS; b++)
      for (int w = 0; w < WAYS; w++)
        live[view][b][w] = 0;
  endfunction

  function automatic entry_t entry_of(slot_t slot);
    entry_t entry;
    entry.handle     = slot.handle;
    entry.stamp      = slot.now;
    entry.any_source = slot.operation.any_src;
    entry.match      = slot.operation.key;
    return entry;
  endfunction

  function automatic void apply(int view, slot_t slot);
    if (!slot.decided)
      return;
    case (slot.kind)
      DEC_FLUSH:
        clear_view(view);
      DEC_ALLOCATE: begin
        live[view][slot.operation.bin][slot.way] = 1;
        held[view][slot.operation.bin][slot.way] = entry_of(slot);
      end
      default:
        live[view][slot.operation.bin][slot.way] = 0;
    endcase
  endfunction

  function automatic bit key_matches(entry_t entry, match_t key);
    return entry.match.context_id == key.context_id && entry.match.tag == key.tag &&
           (entry.match.source == key.source || entry.any_source);
  endfunction

  // Matching live ways of a bin in one view, oldest first
  function automatic int oldest_hits(int view, slot_t slot, output int ways [WAYS],
                                     output logic [31:0] ages [WAYS]);
    int          count;
    int          way;
    logic [31:0] age;
    entry_t      entry;
    count = 0;
    for (int w = 0; w < WAYS; w++) begin
      entry = held[view][slot.operation.bin][w];
      if (live[view][slot.operation.bin][w] && key_matches(entry, slot.operation.key)) begin
        ways[count] = w;
        ages[count] = slot.now - entry.stamp;
        for (int i = count; i > 0 && ages[i] > ages[i-1]; i--) begin
          way = ways[i];
          age = ages[i];
          ways[i] = ways[i-1];
          ages[i] = ages[i-1];
          ways[i-1] = way;
          ages[i-1] = age;
        end
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit is_bin_post(slot_t slot);
    operation_t operation;
    operation = slot.operation;
    return operation.valid && operation.op == BC_POST && !operation.any_tag;
  endfunction

  function automatic bit is_arrival(slot_t slot);
    return slot.operation.valid && slot.operation.op == BC_ARRIVE;
  endfunction

  // Candidates come only from arrivals and bin posts. Every other slot leaves them all at zero.
  function automatic void expect_candidates(inout slot_t slot, output int hits);
    int          ways [WAYS];
    logic [31:0] ages [WAYS];
    slot.want_hit    = '0;
    slot.want_way    = '0;
    slot.want_age    = '0;
    slot.want_handle = '0;
    slot.want_free   = '0;
    hits = 0;
    if (!is_arrival(slot) && !is_bin_post(slot))
      return;
    for (int w = 0; w < WAYS; w++)
      slot.want_free[w] = !live[LAGGED][slot.operation.bin][w];
    if (!is_arrival(slot))
      return;
    hits = oldest_hits(LAGGED, slot, ways, ages);
    if (hits > HITS)
      hits = HITS;
    for (int h = 0; h < hits; h++) begin
      slot.want_hit[h]           = 1'b1;
      slot.want_way[3*h +: 3]    = 3'(ways[h]);
      slot.want_age[32*h +: 32]  = ages[h];
      slot.want_handle[20*h +: 20] = held[LAGGED][slot.operation.bin][ways[h]].handle;
    end
  endfunction

  // DECISIONS
  int decided_kinds [4];
  int replaced = 0;

  function automatic int random_way(bit want_live, int view, logic [7:0] bin);
    int pool [$];
    for (int w = 0; w < WAYS; w++)
      if (live[view][bin][w] == want_live)
        pool.push_back(w);
    if (pool.size() == 0)
      return -1;
    return pool[$urandom_range(0, pool.size() - 1)];
  endfunction

  function automatic void decide(item_t item, inout slot_t slot);
    int          ways [WAYS];
    logic [31:0] ages [WAYS];
    int          hits;
    int          way;
    int          pick;
    slot.decided = 0;
    slot.kind    = 2'($urandom);
    slot.way     = 3'($urandom);
    if (!slot.operation.valid || item.choice == CHOOSE_NONE)
      return;
    if (item.choice == CHOOSE_FORCED) begin
      slot.decided = 1;
      slot.kind    = item.kind;
      slot.way     = 3'(item.way);
      if (item.want_live >= 0 && live[FULL][slot.operation.bin][item.way] != item.want_live[0])
        intent(0, $sformatf("%s: way %0d of bin %0d is %s before the decision", item.label,
                            item.way, slot.operation.bin, item.want_live ? "free" : "live"));
      if (item.kind == DEC_ALLOCATE && live[FULL][slot.operation.bin][item.way])
        replaced++;
      return;
    end
    if (slot.operation.op == BC_FLUSH) begin
      slot.decided = 1;
      slot.kind    = DEC_FLUSH;
      return;
    end
    pick = item.choice == CHOOSE_RANDOM ? $urandom_range(0, 99) : 0;
    if (is_arrival(slot)) begin
      hits = oldest_hits(FULL, slot, ways, ages);
      way  = random_way(1, FULL, slot.operation.bin);
      if (pick < 60 && hits > 0) begin
        slot.decided = 1;
        slot.kind    = DEC_CONSUME;
        slot.way     = 3'(ways[0]);
      end else if (pick < 75 && hits > 1) begin
        slot.decided = 1;
        slot.kind    = DEC_CONSUME;
        slot.way     = 3'(ways[$urandom_range(1, hits - 1)]);
      end else if (pick >= 85 && way >= 0) begin
        slot.decided = 1;
        slot.kind    = DEC_DROP;
        slot.way     = 3'(way);
      end
    end else if (is_bin_post(slot)) begin
      way = -1;
      for (int w = WAYS - 1; w >= 0; w--)
        if (!live[FULL][slot.operation.bin][w])
          way = w;
      if (pick >= 70 && pick < 80)
        way = random_way(0, FULL, slot.operation.bin);
      else if (pick >= 80 && pick < 90)
        way = -1;
      else if (pick >= 90) begin
        way = random_way(1, FULL, slot.operation.bin);
        replaced += way >= 0;
      end
      if (way >= 0) begin
        slot.decided = 1;
        slot.kind    = DEC_ALLOCATE;
        slot.way     = 3'(way);
      end
    end
  endfunction

  // ISSUE
  logic [31:0] stamp = 32'h0;
  logic [19:0] handle_next = 20'h0;
  bit          judging = 0;
  int          judged = 0;
  int          arrivals_with_hits = 0;

  function automatic void issue(item_t item, longint edge_number);
    slot_t slot;
    int    hits;

    while (lagging.size() != 0 && lagging[0] <= edge_number - LAG) begin
      if (issued.exists(lagging[0]))
        apply(LAGGED, issued[lagging[0]]);
      void'(lagging.pop_front());
    end

    slot.operation = item.operation;
    slot.label     = item.label;
    handle_next    = handle_next + 20'h1;
    slot.handle    = {handle_next[9:0], ~handle_next[9:0]};
    slot.now       = stamp;
    if (slot.operation.valid && slot.operation.op == BC_POST)
      stamp++;

    expect_candidates(slot, hits);
    slot.judged = judging;
    if (is_arrival(slot) && item.want_hits >= 0 && hits != item.want_hits)
      intent(0, $sformatf("%s: %0d hits in the candidates, not %0d", item.label, hits,
                          item.want_hits));
    arrivals_with_hits += hits > 0;

    decide(item, slot);
    apply(FULL, slot);
    if (slot.decided) begin
      lagging.push_back(edge_number);
      decided_kinds[slot.kind]++;
    end
    issued[edge_number] = slot;

    // Fields that the bank must ignore carry random values
    {bc_valid, bc_op, bc_any_src, bc_any_tag, bc_bin, bc_match} =
        slot.operation.valid ? slot.operation : {1'b0, 76'({$urandom, $urandom, $urandom})};
    bc_handle  = is_bin_post(slot) ? slot.handle : 20'($urandom);
    bc_now     = slot.operation.valid ? slot.now : $urandom;
    bc_check   = is_bin_post(slot) ? code.check_bits(entry_of(slot)) : 8'($urandom);
  endfunction

  // CHECK
  function automatic string slot_kind(slot_t slot);
    if (!slot.operation.valid)
      return "bubble";
    case (slot.operation.op)
      BC_ARRIVE: return "arrival";
      BC_POST: begin
        if (slot.operation.any_tag)
          return "any-tag post";
        return "post";
      end
      BC_FLUSH:  return "flush";
      default:   return "none";
    endcase
  endfunction

  function automatic void check_slot(slot_t slot, longint edge_number);
    string differences;
    differences = "";
    if (cand_hit !== slot.want_hit)
      differences = {differences, $sformatf(" hit %b/%b", slot.want_hit, cand_hit)};
    for (int h = 0; h < HITS; h++)
      if (slot.want_hit[h] && cand_hit[h] === 1'b1 &&
          (cand_way[3*h +: 3] !== slot.want_way[3*h +: 3] ||
           cand_age[32*h +: 32] !== slot.want_age[32*h +: 32] ||
           cand_handle[20*h +: 20] !== slot.want_handle[20*h +: 20]))
        differences = {differences, $sformatf(" hit %0d way/age/handle %0d/%0d %h/%h %h/%h", h,
                                              slot.want_way[3*h +: 3], cand_way[3*h +: 3],
                                              slot.want_age[32*h +: 32], cand_age[32*h +: 32],
                                              slot.want_handle[20*h +: 20], cand_handle[20*h +: 20])};
    if (cand_free !== slot.want_free)
      differences = {differences, $sformatf(" free %b/%b", slot.want_free, cand_free)};
    if (cand_bad !== '0)
      differences = {differences, $sformatf(" bad %b", cand_bad)};
    if (cand_corr !== '0)
      differences = {differences, $sformatf(" corrected %b", cand_corr)};
    if (bist_fail !== '0)
      differences = {differences, $sformatf(" bist_fail %b", bist_fail)};
    judged++;
    if (differences != "")
      miss($sformatf("slot %0d %s (%s, bin %0d): expected/got%s", edge_number, slot.label,
                     slot_kind(slot), slot.operation.bin, differences));
  endfunction

  // RESET
  // At the first edge of a reset the bank drops every slot in flight, and the arbiter, reset at
  // the same edge, sends no further decision. The candidate register loaded at that edge still
  // holds the slot before it, which nobody reads.
  int reset_left = 0;
  int resets = 0;

  function automatic void start_reset(int length, longint edge_number);
    foreach (issued[number]) begin
      if (number + CAND_EDGES == edge_number)
        issued[number].judged = 0;
      else if (number + CAND_EDGES > edge_number) begin
        issued[number].want_hit  = '0;
        issued[number].want_free = '0;
      end
      if (number + DEC_EDGES >= edge_number)
        issued[number].decided = 0;
    end
    lagging.delete();
    clear_view(FULL);
    clear_view(LAGGED);
    reset_left = length;
    resets++;
  endfunction

  // DRIVER
  // At each falling edge: judge the slot whose candidates were loaded at the last rising edge,
  // present the decision that the next rising edge samples, and present the next slot's bc_.
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic item_t bubble(string label);
    item_t item;
    item.reset     = 0;
    item.length    = 0;
    item.operation = '0;
    item.choice    = CHOOSE_NONE;
    item.kind      = DEC_CONSUME;
    item.way       = 0;
    item.want_live = -1;
    item.want_hits = -1;
    item.label     = label;
    return item;
  endfunction

  always @(negedge clk) begin
    longint next_edge;
    item_t  item;
    next_edge = cycle + 1;

    if (issued.exists(cycle - CAND_EDGES) && issued[cycle - CAND_EDGES].judged)
      check_slot(issued[cycle - CAND_EDGES], cycle - CAND_EDGES);

    if (issued.exists(next_edge - DEC_EDGES) && issued[next_edge - DEC_EDGES].decided) begin
      dec_valid = 1'b1;
      dec_kind  = issued[next_edge - DEC_EDGES].kind;
      dec_way   = issued[next_edge - DEC_EDGES].way;
    end else begin
      dec_valid = 1'b0;
      dec_kind  = 2'($urandom);
      dec_way   = 3'($urandom);
    end
    if (issued.exists(next_edge - DEC_EDGES - 1))
      issued.delete(next_edge - DEC_EDGES - 1);

    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        for (int i = 0; i < QUIET_CYCLES; i++)
          items.push_front(bubble("idle after reset"));
      end
      issue(bubble("idle in reset"), next_edge);
    end else if (items.size() != 0) begin
      item = items.pop_front();
      if (item.reset) begin
        rst_n = 1'b0;
        start_reset(item.length, next_edge);
        issue(bubble("idle in reset"), next_edge);
      end else
        issue(item, next_edge);
    end else
      issue(bubble("idle"), next_edge);
  end

  // CASE HELPERS
  function automatic item_t make_item(logic [1:0] op, logic [7:0] bin, match_t key, string label);
    item_t item;
    item           = bubble(label);
    item.operation = '{valid: 1'b1, op: op, any_src: 1'b0, any_tag: 1'b0, bin: bin, key: key};
    item.choice    = CHOOSE_ARBITER;
    return item;
  endfunction

  function automatic void post(logic [7:0] bin, match_t key, string label, bit any_src = 0);
    item_t item;
    item = make_item(BC_POST, bin, key, label);
    item.operation.any_src = any_src;
    items.push_back(item);
  endfunction

  function automatic void forced(logic [1:0] op, logic [7:0] bin, match_t key, logic [1:0] kind,
                                 int way, int want_live, string label);
    item_t item;
    item = make_item(op, bin, key, label);
    item.choice    = CHOOSE_FORCED;
    item.kind      = kind;
    item.way       = way;
    item.want_live = want_live;
    items.push_back(item);
  endfunction

  function automatic void arrival(logic [7:0] bin, match_t key, string label, int want_hits = -1);
    item_t item;
    item = make_item(BC_ARRIVE, bin, key, label);
    item.operation.any_src = 1'($urandom);
    item.operation.any_tag = 1'($urandom);
    item.want_hits         = want_hits;
    items.push_back(item);
  endfunction

  function automatic void other(logic [1:0] op, bit any_tag, logic [7:0] bin, string label);
    item_t item;
    item = make_item(op, bin, {$urandom, $urandom}, label);
    item.operation.any_src = 1'($urandom);
    item.operation.any_tag = any_tag;
    items.push_back(item);
  endfunction

  function automatic void idle(int count);
    repeat (count) items.push_back(bubble("idle"));
  endfunction

  function automatic void core_reset(int length);
    item_t item;
    item        = bubble("reset");
    item.reset  = 1;
    item.length = length;
    items.push_back(item);
  endfunction

  function automatic match_t key_of(int index);
    match_t key;
    key.context_id = 16'h3C00 ^ 16'(index * 5);
    key.source     = 24'h5A_0000 ^ 24'(index * 7);
    key.tag        = 24'h00_1000 ^ 24'(index * 13);
    return key;
  endfunction

  task automatic run_out();
    while (items.size() != 0 || reset_left != 0)
      @(posedge clk);
    repeat (DEC_EDGES + 2) @(posedge clk);
  endtask

  // SLOT KINDS
  // Bubbles, none slots (configuration requests), any-tag posts and flushes between the posts
  // and arrivals of a bin with live and free ways. Only arrivals and bin posts give candidates,
  // and the others change nothing in the bin.
  task automatic test_slots();
    string  name;
    match_t keys [3];

    for (int kind = 0; kind < 5; kind++) begin
      name = $sformatf("slot kind %0d", kind);
      for (int i = 0; i < 3; i++) begin
        keys[i] = key_of(kind * 8 + i);
        post(8'(40 + kind), keys[i], {name, " settled receive"});
      end
      idle(24);
      for (int gap = 0; gap < 4; gap++)
        for (int round = 0; round < 3; round++) begin
          case (round)
            0: post(8'(40 + kind), key_of(kind * 8 + 4 + gap), {name, " post"});
            1: arrival(8'(40 + kind), keys[gap % 3], {name, " arrival"});
            default: arrival(8'(40 + kind), key_of(kind * 8 + 4 + gap),
                             {name, " arrival for the post"});
          endcase
          for (int i = 0; i < gap; i++)
            case (kind)
              0: idle(1);
              1: other(BC_NONE, 0, 8'(40 + kind), {name, " none slot"});
              2: other(BC_NONE, 1, 8'($urandom), {name, " none slot, any-tag bit set"});
              3: other(BC_POST, 1, 8'(40 + kind), {name, " any-tag post"});
              default: other(BC_NONE, 0, 8'($urandom), {name, " none slot to another bin"});
            endcase
        end
      idle(24);
      arrival(8'(40 + kind), keys[0], {name, " arrival after the slots"});
      arrival(8'(40 + kind), keys[1], {name, " arrival after the slots"});
      arrival(8'(40 + kind), keys[2], {name, " arrival after the slots"});
      idle(8);
    end

    // Flush among the operations of a bin
    for (int gap = 1; gap <= 8; gap++) begin
      post(8'(60 + gap), key_of(100 + gap), "receive before the flush");
      idle(gap % 3);
      other(BC_FLUSH, 0, 8'($urandom), "flush");
      idle(gap - 1);
      arrival(8'(60 + gap), key_of(100 + gap), "arrival after the flush", gap >= LAG ? 0 : 1);
      post(8'(60 + gap), key_of(200 + gap), "post after the flush");
      idle(4);
      arrival(8'(60 + gap), key_of(200 + gap), "arrival for the post after the flush", 1);
      idle(10);
    end
    run_out();
  endtask

  // DECISIONS AT EVERY DISTANCE
  // An arrival 1 to 10 slots behind a decision in its bin. The decision replaces a live way
  // with a new post, drops a way or consumes one. A way holds one receive, so a post allocated
  // to a live way takes the way's place and the earlier receive is gone from then on. The
  // arrival carries the key of the earlier or of the new receive.
  task automatic test_window();
    string      name;
    int         index;
    logic [7:0] bin;
    match_t     earlier;
    match_t     newer;
    bit         replayed;

    index = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int settled = 0; settled < 2; settled++)
        for (int take_new = 0; take_new < 2; take_new++)
          for (int distance = 1; distance <= 10; distance++) begin
            if (kind != 0 && take_new)
              continue;
            case (kind)
              0: name = "post to a live way";
              1: name = "drop";
              default: name = "consume";
            endcase
            if (settled)
              name = {name, ", settled"};
            else
              name = {name, ", in flight"};
            name = {name, $sformatf(", distance %0d", distance)};
            if (kind == 0 && take_new)
              name = {name, ", new key"};
            else if (kind == 0)
              name = {name, ", earlier key"};
            bin     = 8'(index);
            earlier = key_of(300 + 2 * index);
            newer   = key_of(301 + 2 * index);
            index++;

            post(bin, key_of(700 + index), {name, ", way 0"});
            post(bin, earlier, {name, ", earlier receive"});
            post(bin, key_of(800 + index), {name, ", way 2"});
            if (settled)
              idle(24);
            case (kind)
              0: forced(BC_POST, bin, newer, DEC_ALLOCATE, 1, 1, {name, ", new post"});
              1: forced(BC_ARRIVE, bin, key_of(900 + index), DEC_DROP, 1, 1, {name, ", drop"});
              default: forced(BC_ARRIVE, bin, earlier, DEC_CONSUME, 1, 1, {name, ", consume"});
            endcase

            // Arrivals elsewhere keep the SRAM port busy, so the write buffer holds the post
            for (int i = 1; i < distance; i++)
              if ((i + distance + settled) % 2)
                arrival(8'(index + 128), key_of(1000 + i), {name, ", filler arrival"}, 0);
              else
                idle(1);

            // The decisions of the two slots just before are not in the candidates yet
            replayed = distance < LAG;
            arrival(bin, take_new ? newer : earlier, {name, ", arrival"},
                    take_new ? !replayed : replayed);
            idle(6);
            arrival(bin, take_new ? earlier : newer, {name, ", other key"}, kind == 0 && !take_new);
            idle(10);
          end
    run_out();
    intent(replaced == 40, $sformatf("40 posts to a live way, %0d made", replaced));
  endtask

  // RESET WITH SLOTS IN FLIGHT
  // Posts and arrivals in every slot up to the reset. The bank must drop them all, present no
  // candidate for them, and come out with every bin empty.
  task automatic test_reset();
    int lengths [4] = '{1, 2, 5, 64};
    string name;

    foreach (lengths[l]) begin
      name = $sformatf("reset of %0d cycles", lengths[l]);
      for (int i = 0; i < 12; i++) begin
        post(8'(100 + i % 4), key_of(1100 + 16 * l + i), {name, ", post before"});
        if (i % 3 == 2)
          arrival(8'(100 + i % 4), key_of(1100 + 16 * l + i - 2), {name, ", arrival before"});
      end
      core_reset(lengths[l]);
      for (int i = 0; i < 12; i++)
        arrival(8'(100 + i % 4), key_of(1100 + 16 * l + i), {name, ", arrival after"}, 0);
      for (int i = 0; i < 4; i++)
        post(8'(100 + i), key_of(1200 + 16 * l + i), {name, ", post after"});
      idle(24);
      for (int i = 0; i < 4; i++)
        arrival(8'(100 + i), key_of(1200 + 16 * l + i), {name, ", arrival for the post after"}, 1);
      idle(8);
      run_out();
    end
    intent(resets == 4, "four resets");
  endtask

  // RANDOM SLOTS
  // Few bins and keys, so that bins fill and decisions meet arrivals at every distance. The
  // bench decides as the arbiter would, and now and then drops a live way or puts a post on one.
  task automatic test_random(int count);
    match_t keys [12];
    item_t  item;
    int     pick;

    stamp = 32'hFFFF_F800;
    foreach (keys[i])
      keys[i] = key_of(2000 + i);
    for (int i = 0; i < count; i++) begin
      pick = $urandom_range(0, 99);
      if (pick < 12) begin
        idle($urandom_range(1, 3));
        continue;
      end
      item = make_item(pick < 50 ? BC_ARRIVE : pick < 88 ? BC_POST : pick < 99 ? BC_NONE : BC_FLUSH,
                       8'($urandom_range(0, 5) * 37), keys[$urandom_range(0, 11)], "random");
      item.operation.any_src = $urandom_range(0, 4) == 0;
      if (item.operation.op == BC_POST)
        item.operation.any_tag = $urandom_range(0, 9) == 0;
      else
        item.operation.any_tag = 1'($urandom);
      item.choice = CHOOSE_RANDOM;
      items.push_back(item);
      if ($urandom_range(0, 199) == 0)
        idle(20);
    end
    run_out();
    intent(replaced > 10 && decided_kinds[DEC_DROP] > 10 && decided_kinds[DEC_FLUSH] > 5,
           $sformatf("random decisions of every kind: %0d posts to a live way, %0d drops, %0d flushes",
                     replaced, decided_kinds[DEC_DROP], decided_kinds[DEC_FLUSH]));
  endtask

  // RUN CONTROL
  task automatic finish_run();
    $display("BENCH NOTE %s: %0d slots judged, %0d arrivals with hits; decisions: %0d consume, %0d allocate (%0d to a live way), %0d drop, %0d flush; %0d resets",
             test_name, judged, arrivals_with_hits, decided_kinds[DEC_CONSUME],
             decided_kinds[DEC_ALLOCATE], replaced, decided_kinds[DEC_DROP],
             decided_kinds[DEC_FLUSH], resets);
    if (judged == 0)
      miss("no slot was judged");
    if (misses == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d misses", misses);
    $finish;
  endtask

  initial begin
    int seed;
    code = new(WAYS);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    foreach (decided_kinds[k])
      decided_kinds[k] = 0;
    fork
      begin
        #(TIME_LIMIT_US * 1000.0);
        miss($sformatf("watchdog: %s still running after %0d us", test_name, TIME_LIMIT_US));
        finish_run();
      end
    join_none

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    judging = 1;
    idle(QUIET_CYCLES);

    case (test_name)
      "slots":  test_slots();
      "window": test_window();
      "reset":  test_reset();
      "random": test_random(4000);
      default:  miss($sformatf("unknown test %s", test_name));
    endcase
    run_out();
    finish_run();
  end

endmodule
