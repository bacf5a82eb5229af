// Picks the three oldest live candidates of one bin, oldest first.
module tme_bank_rank import tme_pkg::*; (
  input  logic [WAYS:0]             live,
  input  logic [STAMP_W-1:0]        age [WAYS+1],
  input  logic [HANDLE_W-1:0]       handle [WAYS+1],
  input  logic [WAY_W-1:0]          way [WAYS+1],
  output logic [HITS-1:0]           hit,
  output logic [HITS*WAY_W-1:0]     hit_way,
  output logic [HITS*STAMP_W-1:0]   hit_age,
  output logic [HITS*HANDLE_W-1:0]  hit_handle
);

  localparam int CANDIDATES = WAYS + 1;
  localparam int COUNT_W    = 3;

  logic [CANDIDATES-1:0] ahead [CANDIDATES];   // ahead[a][b]: a ranks before b
  logic [COUNT_W-1:0]    place [CANDIDATES];
  logic [CANDIDATES-1:0] chosen [HITS];

  // PAIRWISE ORDER
  // One comparator per pair. Equal ages go to the lower index, so the in-flight post in the
  // last place loses every tie.
  always_comb begin
    for (int a = 0; a < CANDIDATES; a++) begin
      for (int b = 0; b < CANDIDATES; b++) begin
        if (b > a) begin
          ahead[a][b] = age[a] >= age[b];
          ahead[b][a] = !ahead[a][b];
        end else if (b == a) begin
          ahead[a][b] = 1'b0;
        end
      end
    end
  end

  // PLACE AMONG LIVE CANDIDATES
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      place[c] = '0;
      for (int other = 0; other < CANDIDATES; other++) begin
        place[c] = place[c] + COUNT_W'(live[other] && ahead[other][c]);
      end
    end
  end

  always_comb begin
    for (int h = 0; h < HITS; h++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        chosen[h][c] = live[c] && place[c] == COUNT_W'(h);
      end
    end
  end

  // OUTPUT SELECT
  always_comb begin
    for (int h = 0; h < HITS; h++) begin
      hit[h]                             = |chosen[h];
      hit_way[h*WAY_W +: WAY_W]          = '0;
      hit_age[h*STAMP_W +: STAMP_W]      = '0;
      hit_handle[h*HANDLE_W +: HANDLE_W] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        hit_way[h*WAY_W +: WAY_W]          = hit_way[h*WAY_W +: WAY_W] | (chosen[h][c] ? way[c] : '0);
        hit_age[h*STAMP_W +: STAMP_W]      = hit_age[h*STAMP_W +: STAMP_W] | (chosen[h][c] ? age[c] : '0);
        hit_handle[h*HANDLE_W +: HANDLE_W] = hit_handle[h*HANDLE_W +: HANDLE_W] | (chosen[h][c] ? handle[c] : '0);
      end
    end
  end

endmodule
