// One way's SRAM behind its memory-test collar.
module tme_sram import tme_pkg::*; (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              func_ce,
  input  logic              func_we,
  input  logic [BIN_W-1:0]  func_addr,
  input  logic [WORD_W-1:0] func_wd,
  input  logic              bist_en,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [BIN_W-1:0]  bist_addr,
  input  logic              bist_wbit,
  output logic [WORD_W-1:0] rd_data
);

  logic              chip_enable;
  logic              write_enable;
  logic [BIN_W-1:0]  address;
  logic [WORD_W-1:0] write_data;

  // COLLAR
  // Scan shift holds the chip enable low, so that no shift pattern can write the array.
  assign chip_enable  = !scan_en && (bist_en ? bist_ce : func_ce);
  assign write_enable = bist_en ? bist_we : func_we;
  assign address      = bist_en ? bist_addr : func_addr;
  assign write_data   = bist_en ? {WORD_W{bist_wbit}} : func_wd;

  // MACRO
  fakeram_256x128 u_macro (
    .rd_out  (rd_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
