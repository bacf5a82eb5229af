// Write buffer of committed posts, drained into the SRAM slots that arrivals leave free.
module tme_bank_wbuf import tme_pkg::*; (
  input  logic                            clk,
  input  logic                            scan_en,
  input  logic                            reset,

  // COMMIT
  input  logic                            push,
  input  logic [BIN_W-1:0]                push_bin,
  input  logic [WAYS-1:0]                 push_way,     // one-hot
  input  logic [ENTRY_W+CHECK_W-1:0]      push_word,

  // DRAIN
  input  logic                            read_next,    // an arrival takes the next SRAM slot
  output logic                            drain,
  output logic [BIN_W-1:0]                drain_bin,
  output logic [WAYS-1:0]                 drain_way,
  output logic [ENTRY_W+CHECK_W-1:0]      drain_word,

  // SEARCH
  input  logic                            search,
  input  logic [BIN_W-1:0]                search_bin,
  output logic [WAYS-1:0]                 forward,      // one cycle after the search
  output logic [ENTRY_W+CHECK_W-1:0]      forward_word [WAYS]
);

  localparam int STORED_W = ENTRY_W + CHECK_W;
  localparam int DEPTH    = 8;
  localparam int PTR_W    = 3;

  logic [STORED_W-1:0] slot_word [DEPTH];
  logic [BIN_W-1:0]    slot_bin [DEPTH];
  logic [WAYS-1:0]     slot_way [DEPTH];
  logic [DEPTH-1:0]    occupied;
  logic [DEPTH-1:0]    stale;             // a newer entry for the same bin and way follows
  logic [PTR_W-1:0]    head;
  logic [PTR_W-1:0]    tail;
  logic [DEPTH-1:0]    head_select;
  logic [DEPTH-1:0]    head_ready;        // the head slot, when it holds an entry
  logic [DEPTH-1:0]    tail_select;
  logic [DEPTH-1:0]    same_entry;
  logic                empty;
  logic                pop_head;
  logic                bypass;
  logic [DEPTH-1:0]    search_hit [WAYS];
  logic [DEPTH-1:0]    select_next [WAYS];
  logic [DEPTH-1:0]    select [WAYS];

  // POINTERS
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      head_select[i] = head == PTR_W'(i);
      tail_select[i] = tail == PTR_W'(i);
      head_ready[i]  = head_select[i] && occupied[i];
    end
  end

  // When the buffer is empty the drain takes the entry being pushed in the same cycle. Without
  // this the occupancy could reach nine, one more than the slots.
  assign empty    = !(|head_ready);
  assign drain    = !read_next && (!empty || push);
  assign pop_head = drain && !empty;
  assign bypass   = drain && empty;

  always_comb begin
    drain_bin  = empty ? push_bin : '0;
    drain_way  = empty ? push_way : '0;
    drain_word = empty ? push_word : '0;
    for (int i = 0; i < DEPTH; i++) begin
      drain_bin  = drain_bin | (head_ready[i] ? slot_bin[i] : '0);
      drain_way  = drain_way | (head_ready[i] ? slot_way[i] : '0);
      drain_word = drain_word | (head_ready[i] ? slot_word[i] : '0);
    end
  end

  // SLOTS
  // A pushed entry is written to its slot even when the drain takes it at once, because an
  // arrival that searched in the same cycle reads the slot in the next one.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_slot
    logic                slot_clk;
    logic [STORED_W-1:0] word;
    logic [BIN_W-1:0]    bin;
    logic [WAYS-1:0]     way;

    tme_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && tail_select[i]),
      .test_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= push_word;
      bin  <= push_bin;
      way  <= push_way;
    end

    assign slot_word[i] = word;
    assign slot_bin[i]  = bin;
    assign slot_way[i]  = way;
  end

  // OCCUPANCY
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_entry[i] = occupied[i] && slot_bin[i] == push_bin && slot_way[i] == push_way;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= '0;
      head     <= '0;
      tail     <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        occupied[i] <= (occupied[i] && !(pop_head && head_ready[i])) || (push && !bypass && tail_select[i]);
      end
      head <= head + PTR_W'(drain);
      tail <= tail + PTR_W'(push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      stale[i] <= push && tail_select[i] ? 1'b0 : stale[i] || (push && same_entry[i]);
    end
  end

  // SEARCH
  // The entry pushed in the search cycle is the newest of all and lands in the tail slot.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < DEPTH; i++) begin
        search_hit[w][i] = occupied[i] && !stale[i] && slot_bin[i] == search_bin && slot_way[i][w];
      end
      if (!search) begin
        select_next[w] = '0;
      end else if (push && push_bin == search_bin && push_way[w]) begin
        select_next[w] = tail_select;
      end else begin
        select_next[w] = search_hit[w];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      select[w] <= select_next[w];
    end
  end

  // FORWARD
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      forward[w]      = |select[w];
      forward_word[w] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        forward_word[w] = forward_word[w] | (select[w][i] ? slot_word[i] : '0);
      end
    end
  end

  // CHECKS
  // Push into a full buffer: the proof of the eight-entry bound no longer holds.
  a_no_overflow : assert property (@(posedge clk) disable iff (reset) !(push && occupied[tail]));

  // A write in an arrival's read slot would leave the buffer before the SRAM holds it. An entry
  // popped at the end of a search cycle is still read from its slot in the next cycle.
  a_no_drain_on_read : assert property (@(posedge clk) disable iff (reset) !(drain && read_next));

endmodule
