// Age tournament over the oldest remaining hit of each bank and the list.
module tme_arbiter_tournament
  import tme_pkg::*;
(
  input  logic [BANKS*HITS-1:0]         pick,         // remaining hit taken by each bank, one-hot
  input  logic [BANKS*HITS*STAMP_W-1:0] age,          // hit h of bank b at (b*HITS+h)*STAMP_W
  input  logic                          list_valid,
  input  logic [STAMP_W-1:0]            list_age,
  output logic [BANKS:0]                winner        // banks 0 to 3, then the list
);

  localparam int ENTRANTS = BANKS + 1;

  // The ages are compared before the replay has picked each bank's hit, and
  // the pick then selects the result. The window holds two decisions, so the
  // banks pass over at most HITS-1 hits between them, and only pairs of hits
  // with h + g < HITS can meet.
  logic [ENTRANTS-1:0] valid;
  logic [ENTRANTS-1:0] beats [ENTRANTS];   // x beats y, the lower entrant on equal ages

  for (genvar b = 0; b < BANKS; b++) begin : g_valid
    assign valid[b] = |pick[b*HITS +: HITS];
  end

  assign valid[BANKS] = list_valid;

  // BANK AGAINST BANK
  for (genvar x = 0; x < BANKS; x++) begin : g_row
    for (genvar y = x + 1; y < BANKS; y++) begin : g_column
      logic [HITS*HITS-1:0] meet;

      for (genvar h = 0; h < HITS; h++) begin : g_hit
        for (genvar g = 0; g < HITS; g++) begin : g_other
          if (h + g < HITS) begin : g_reachable
            logic not_below;

            tme_arbiter_compare u_compare (
              .left           (age[(x*HITS+h)*STAMP_W +: STAMP_W]),
              .right          (age[(y*HITS+g)*STAMP_W +: STAMP_W]),
              .left_not_below (not_below)
            );

            assign meet[h*HITS+g] = pick[x*HITS+h] & pick[y*HITS+g] & not_below;
          end else begin : g_unreachable
            assign meet[h*HITS+g] = 1'b0;
          end
        end
      end

      assign beats[x][y] = |meet;
      assign beats[y][x] = ~beats[x][y];
    end
  end

  // BANK AGAINST LIST
  for (genvar x = 0; x < BANKS; x++) begin : g_list
    logic [HITS-1:0] meet;

    for (genvar h = 0; h < HITS; h++) begin : g_hit
      logic not_below;

      tme_arbiter_compare u_compare (
        .left           (age[(x*HITS+h)*STAMP_W +: STAMP_W]),
        .right          (list_age),
        .left_not_below (not_below)
      );

      assign meet[h] = pick[x*HITS+h] & not_below;
    end

    assign beats[x][BANKS] = |meet;
    assign beats[BANKS][x] = ~beats[x][BANKS];
  end

  // WINNER
  for (genvar x = 0; x < ENTRANTS; x++) begin : g_winner
    assign beats[x][x] = 1'b1;
    assign winner[x]   = valid[x] & &(beats[x] | ~valid);
  end

endmodule
