// Window replay on one bank's candidates and its oldest remaining hit.
module tme_arbiter_replay
  import tme_pkg::*;
(
  input  logic                       arrival,
  input  logic [HITS-1:0]            hit,
  input  logic [HITS*WAY_W-1:0]      way,
  input  logic [HITS-1:0]            aged,           // age bit 31 of each hit
  input  logic [HITS*HANDLE_W-1:0]   handle,
  input  logic [WAYS-1:0]            bad,
  input  logic [WAYS-1:0]            corr,
  input  logic [WAYS-1:0]            free,

  input  logic [WAYS-1:0]            window_touch,   // ways a window decision changed
  input  logic [WAYS-1:0]            window_free,    // their state after the window

  output logic [HITS-1:0]            oldest_pick,    // one-hot
  output logic                       oldest_valid,
  output logic [WAY_W-1:0]           oldest_way,
  output logic [WAYS-1:0]            oldest_way_select,
  output logic                       oldest_aged,
  output logic [HANDLE_W-1:0]        oldest_handle,
  output logic [WAYS-1:0]            bad_left,
  output logic [WAYS-1:0]            corr_left,
  output logic [WAYS-1:0]            free_left
);

  // FLAGS AND FREE WAYS
  assign bad_left  = bad & ~window_touch & {WAYS{arrival}};
  assign corr_left = corr & ~window_touch & {WAYS{arrival}};
  assign free_left = window_touch & window_free | ~window_touch & free;

  // HITS LEFT
  logic [WAYS-1:0] hit_way [HITS];
  logic [HITS-1:0] live;
  logic [HITS-1:0] pick;

  for (genvar h = 0; h < HITS; h++) begin : g_hit
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign hit_way[h][w] = way[h*WAY_W +: WAY_W] == WAY_W'(w);
    end

    assign live[h] = arrival & hit[h] & ~|(hit_way[h] & window_touch);
  end

  // Oldest first
  always_comb begin
    logic older_live;
    older_live = 1'b0;
    for (int h = 0; h < HITS; h++) begin
      pick[h] = live[h] & ~older_live;
      older_live = older_live | live[h];
    end
  end

  always_comb begin
    oldest_way        = '0;
    oldest_way_select = '0;
    oldest_aged       = 1'b0;
    oldest_handle     = '0;
    for (int h = 0; h < HITS; h++) begin
      oldest_way        = oldest_way | {WAY_W{pick[h]}} & way[h*WAY_W +: WAY_W];
      oldest_way_select = oldest_way_select | {WAYS{pick[h]}} & hit_way[h];
      oldest_aged       = oldest_aged | pick[h] & aged[h];
      oldest_handle     = oldest_handle | {HANDLE_W{pick[h]}} & handle[h*HANDLE_W +: HANDLE_W];
    end
  end

  assign oldest_pick  = pick;
  assign oldest_valid = |live;

endmodule
