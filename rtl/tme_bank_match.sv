// Match and age of one stored receive against an arrival.
module tme_bank_match import tme_pkg::*; (
  input  logic [MATCH_W-1:0] arrival_match,
  input  logic [STAMP_W-1:0] now,
  input  logic [MATCH_W-1:0] entry_match,
  input  logic               entry_any_src,
  input  logic [STAMP_W-1:0] entry_stamp,
  output logic               hit,
  output logic [STAMP_W-1:0] age
);

  logic context_equal;
  logic source_equal;
  logic tag_equal;

  assign context_equal = arrival_match[MATCH_W-1:CONTEXT_LSB] == entry_match[MATCH_W-1:CONTEXT_LSB];
  assign source_equal  = arrival_match[CONTEXT_LSB-1:SOURCE_LSB] == entry_match[CONTEXT_LSB-1:SOURCE_LSB];
  assign tag_equal     = arrival_match[SOURCE_LSB-1:TAG_LSB] == entry_match[SOURCE_LSB-1:TAG_LSB];

  assign hit = context_equal && tag_equal && (source_equal || entry_any_src);
  assign age = now - entry_stamp;

endmodule
