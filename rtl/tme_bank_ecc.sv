// SEC-DED check and correction of one stored word.
module tme_bank_ecc import tme_pkg::*; (
  input  logic [WORD_W-1:0]  word,
  output logic [ENTRY_W-1:0] entry,
  output logic               corrected,
  output logic               uncorrectable
);

  logic [CHECK_W-1:0] syndrome;
  logic [ENTRY_W-1:0] data_flip;
  logic [CHECK_W-1:0] check_flip;

  // SYNDROME
  always_comb begin
    for (int i = 0; i < CHECK_W; i++) begin
      syndrome[i] = ^(word[ENTRY_W-1:0] & ECC_ROWS[i*ENTRY_W +: ENTRY_W]) ^ word[WORD_CHECK_LSB+i];
    end
  end

  // SINGLE-BIT DECODE
  always_comb begin
    logic [CHECK_W-1:0] column;
    for (int j = 0; j < ENTRY_W; j++) begin
      for (int i = 0; i < CHECK_W; i++) begin
        column[i] = ECC_ROWS[i*ENTRY_W+j];
      end
      data_flip[j] = syndrome == column;
    end
  end

  always_comb begin
    for (int i = 0; i < CHECK_W; i++) begin
      check_flip[i] = syndrome == CHECK_W'(1 << i);
    end
  end

  // CORRECTION AND FLAGS
  assign entry         = word[ENTRY_W-1:0] ^ data_flip;
  assign corrected     = |data_flip || |check_flip;
  assign uncorrectable = |syndrome && !corrected;

endmodule
