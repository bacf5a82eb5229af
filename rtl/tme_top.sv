// Top level of the tag-matching engine.
module tme_top
  import tme_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req_valid,
  output logic              req_ready,
  input  logic [REQ_W-1:0]  req_data,

  output logic              res_valid,
  output logic [RES_W-1:0]  res_data,

  input  logic              tck,
  input  logic              trst_n,
  input  logic              tap_sel,
  input  logic              tap_capture,
  input  logic              tap_shift,
  input  logic              tap_update,
  input  logic              tap_tdi,
  output logic              tap_tdo,

  input  logic              test_mode,
  input  logic              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAINS-1:0] scan_in,  // top chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CHAINS-1:0] scan_out
);

  localparam int ARBITER_CHAIN_LSB = BANKS * BANK_CHAINS;
  localparam int TOP_CHAIN_LSB     = ARBITER_CHAIN_LSB + ARBITER_CHAINS;

  // RESET
  logic             core_rst_n;
  logic [BANKS-1:0] bank_rst_n;
  logic             arbiter_rst_n;

  tme_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .core_rst_n    (core_rst_n),
    .bank_rst_n    (bank_rst_n),
    .arbiter_rst_n (arbiter_rst_n)
  );

  // INGRESS
  logic                             flush_slot;
  logic [BANKS:0]                   bc_valid;
  logic [BANKS:0][1:0]              bc_op;
  logic [BANKS:0]                   bc_any_src;
  logic [BANKS:0]                   bc_any_tag;
  logic [BANKS:0][BIN_W-1:0]        bc_bin;
  logic [BANKS:0][MATCH_W-1:0]      bc_match;
  logic [BANKS:0][HANDLE_W-1:0]     bc_handle;
  logic [BANKS:0][STAMP_W-1:0]      bc_now;
  logic [BANKS-1:0][CHECK_W-1:0]    bc_check;
  logic                             rec_valid;
  logic [1:0]                       rec_op;
  logic                             rec_list;
  logic                             rec_bad;
  logic [2:0]                       rec_counter;
  logic                             rec_write;
  logic [31:0]                      rec_data;

  tme_ingress u_ingress (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .flush_slot  (flush_slot),
    .bc_valid    (bc_valid),
    .bc_op       (bc_op),
    .bc_any_src  (bc_any_src),
    .bc_any_tag  (bc_any_tag),
    .bc_bin      (bc_bin),
    .bc_match    (bc_match),
    .bc_handle   (bc_handle),
    .bc_now      (bc_now),
    .bc_check    (bc_check),
    .rec_valid   (rec_valid),
    .rec_op      (rec_op),
    .rec_list    (rec_list),
    .rec_bad     (rec_bad),
    .rec_counter (rec_counter),
    .rec_write   (rec_write),
    .rec_data    (rec_data)
  );

  // BANKS
  logic [BANKS-1:0][HITS-1:0]            cand_hit;
  logic [BANKS-1:0][HITS*WAY_W-1:0]      cand_way;
  logic [BANKS-1:0][HITS*STAMP_W-1:0]    cand_age;
  logic [BANKS-1:0][HITS*HANDLE_W-1:0]   cand_handle;
  logic [BANKS-1:0][WAYS-1:0]            cand_bad;
  logic [BANKS-1:0][WAYS-1:0]            cand_corr;
  logic [BANKS-1:0][WAYS-1:0]            cand_free;
  logic [BANKS-1:0]                      dec_valid;
  logic [BANKS-1:0][1:0]                 dec_kind;
  logic [BANKS-1:0][WAY_W-1:0]           dec_way;
  logic                                  bist_en;
  logic                                  bist_ce;
  logic                                  bist_we;
  logic [BIN_W-1:0]                      bist_addr;
  logic                                  bist_wbit;
  logic                                  bist_cmp;
  logic                                  bist_xbit;
  logic [BANKS*WAYS-1:0]                 bist_fail;

  tme_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[0*BANK_CHAINS +: BANK_CHAINS]),
    .bc_valid    (bc_valid[0]),
    .bc_op       (bc_op[0]),
    .bc_any_src  (bc_any_src[0]),
    .bc_any_tag  (bc_any_tag[0]),
    .bc_bin      (bc_bin[0]),
    .bc_match    (bc_match[0]),
    .bc_handle   (bc_handle[0]),
    .bc_now      (bc_now[0]),
    .bc_check    (bc_check[0]),
    .cand_hit    (cand_hit[0]),
    .cand_way    (cand_way[0]),
    .cand_age    (cand_age[0]),
    .cand_handle (cand_handle[0]),
    .cand_bad    (cand_bad[0]),
    .cand_corr   (cand_corr[0]),
    .cand_free   (cand_free[0]),
    .dec_valid   (dec_valid[0]),
    .dec_kind    (dec_kind[0]),
    .dec_way     (dec_way[0]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp),
    .bist_xbit   (bist_xbit),
    .bist_fail   (bist_fail[0*WAYS +: WAYS])
  );

  tme_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[1*BANK_CHAINS +: BANK_CHAINS]),
    .bc_valid    (bc_valid[1]),
    .bc_op       (bc_op[1]),
    .bc_any_src  (bc_any_src[1]),
    .bc_any_tag  (bc_any_tag[1]),
    .bc_bin      (bc_bin[1]),
    .bc_match    (bc_match[1]),
    .bc_handle   (bc_handle[1]),
    .bc_now      (bc_now[1]),
    .bc_check    (bc_check[1]),
    .cand_hit    (cand_hit[1]),
    .cand_way    (cand_way[1]),
    .cand_age    (cand_age[1]),
    .cand_handle (cand_handle[1]),
    .cand_bad    (cand_bad[1]),
    .cand_corr   (cand_corr[1]),
    .cand_free   (cand_free[1]),
    .dec_valid   (dec_valid[1]),
    .dec_kind    (dec_kind[1]),
    .dec_way     (dec_way[1]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp),
    .bist_xbit   (bist_xbit),
    .bist_fail   (bist_fail[1*WAYS +: WAYS])
  );

  tme_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[2*BANK_CHAINS +: BANK_CHAINS]),
    .bc_valid    (bc_valid[2]),
    .bc_op       (bc_op[2]),
    .bc_any_src  (bc_any_src[2]),
    .bc_any_tag  (bc_any_tag[2]),
    .bc_bin      (bc_bin[2]),
    .bc_match    (bc_match[2]),
    .bc_handle   (bc_handle[2]),
    .bc_now      (bc_now[2]),
    .bc_check    (bc_check[2]),
    .cand_hit    (cand_hit[2]),
    .cand_way    (cand_way[2]),
    .cand_age    (cand_age[2]),
    .cand_handle (cand_handle[2]),
    .cand_bad    (cand_bad[2]),
    .cand_corr   (cand_corr[2]),
    .cand_free   (cand_free[2]),
    .dec_valid   (dec_valid[2]),
    .dec_kind    (dec_kind[2]),
    .dec_way     (dec_way[2]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp),
    .bist_xbit   (bist_xbit),
    .bist_fail   (bist_fail[2*WAYS +: WAYS])
  );

  tme_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out    (scan_out[3*BANK_CHAINS +: BANK_CHAINS]),
    .bc_valid    (bc_valid[3]),
    .bc_op       (bc_op[3]),
    .bc_any_src  (bc_any_src[3]),
    .bc_any_tag  (bc_any_tag[3]),
    .bc_bin      (bc_bin[3]),
    .bc_match    (bc_match[3]),
    .bc_handle   (bc_handle[3]),
    .bc_now      (bc_now[3]),
    .bc_check    (bc_check[3]),
    .cand_hit    (cand_hit[3]),
    .cand_way    (cand_way[3]),
    .cand_age    (cand_age[3]),
    .cand_handle (cand_handle[3]),
    .cand_bad    (cand_bad[3]),
    .cand_corr   (cand_corr[3]),
    .cand_free   (cand_free[3]),
    .dec_valid   (dec_valid[3]),
    .dec_kind    (dec_kind[3]),
    .dec_way     (dec_way[3]),
    .bist_en     (bist_en),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_cmp    (bist_cmp),
    .bist_xbit   (bist_xbit),
    .bist_fail   (bist_fail[3*WAYS +: WAYS])
  );

  // ARBITER
  logic                arb_valid;
  logic [2:0]          arb_status;
  logic                arb_hit;
  logic                arb_list;
  logic [HANDLE_W-1:0] arb_handle;
  logic                arb_corr;

  tme_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (arbiter_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[ARBITER_CHAIN_LSB +: ARBITER_CHAINS]),
    .scan_out      (scan_out[ARBITER_CHAIN_LSB +: ARBITER_CHAINS]),
    .bc_valid      (bc_valid[BANKS]),
    .bc_op         (bc_op[BANKS]),
    .bc_any_src    (bc_any_src[BANKS]),
    .bc_any_tag    (bc_any_tag[BANKS]),
    .bc_bin        (bc_bin[BANKS]),
    .bc_match      (bc_match[BANKS]),
    .bc_handle     (bc_handle[BANKS]),
    .bc_now        (bc_now[BANKS]),
    .cand0_hit     (cand_hit[0]),
    .cand0_way     (cand_way[0]),
    .cand0_age     (cand_age[0]),
    .cand0_handle  (cand_handle[0]),
    .cand0_bad     (cand_bad[0]),
    .cand0_corr    (cand_corr[0]),
    .cand0_free    (cand_free[0]),
    .cand1_hit     (cand_hit[1]),
    .cand1_way     (cand_way[1]),
    .cand1_age     (cand_age[1]),
    .cand1_handle  (cand_handle[1]),
    .cand1_bad     (cand_bad[1]),
    .cand1_corr    (cand_corr[1]),
    .cand1_free    (cand_free[1]),
    .cand2_hit     (cand_hit[2]),
    .cand2_way     (cand_way[2]),
    .cand2_age     (cand_age[2]),
    .cand2_handle  (cand_handle[2]),
    .cand2_bad     (cand_bad[2]),
    .cand2_corr    (cand_corr[2]),
    .cand2_free    (cand_free[2]),
    .cand3_hit     (cand_hit[3]),
    .cand3_way     (cand_way[3]),
    .cand3_age     (cand_age[3]),
    .cand3_handle  (cand_handle[3]),
    .cand3_bad     (cand_bad[3]),
    .cand3_corr    (cand_corr[3]),
    .cand3_free    (cand_free[3]),
    .dec0_valid    (dec_valid[0]),
    .dec0_kind     (dec_kind[0]),
    .dec0_way      (dec_way[0]),
    .dec1_valid    (dec_valid[1]),
    .dec1_kind     (dec_kind[1]),
    .dec1_way      (dec_way[1]),
    .dec2_valid    (dec_valid[2]),
    .dec2_kind     (dec_kind[2]),
    .dec2_way      (dec_way[2]),
    .dec3_valid    (dec_valid[3]),
    .dec3_kind     (dec_kind[3]),
    .dec3_way      (dec_way[3]),
    .res_valid     (arb_valid),
    .res_status    (arb_status),
    .res_hit       (arb_hit),
    .res_list      (arb_list),
    .res_handle    (arb_handle),
    .res_corr      (arb_corr)
  );

  // RESULT
  tme_result u_result (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rec_valid   (rec_valid),
    .rec_op      (rec_op),
    .rec_list    (rec_list),
    .rec_bad     (rec_bad),
    .rec_counter (rec_counter),
    .rec_write   (rec_write),
    .rec_data    (rec_data),
    .arb_valid   (arb_valid),
    .arb_status  (arb_status),
    .arb_hit     (arb_hit),
    .arb_list    (arb_list),
    .arb_handle  (arb_handle),
    .arb_corr    (arb_corr),
    .res_valid   (res_valid),
    .res_data    (res_data)
  );

  // MEMORY TEST
  logic                  run;
  logic                  ready;
  logic                  done;
  logic [BANKS*WAYS-1:0] fail;

  tme_mbist u_mbist (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .run        (run),
    .bist_fail  (bist_fail),
    .req_ready  (req_ready),
    .flush_slot (flush_slot),
    .ready      (ready),
    .done       (done),
    .fail       (fail),
    .bist_en    (bist_en),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_cmp   (bist_cmp),
    .bist_xbit  (bist_xbit)
  );

  // In scan test the tck flops shift on clk with every other chain.
  logic test_clk;

  tme_clock_mux u_tck_mux (
    .func_clk  (tck),
    .test_clk  (clk),
    .test_mode (test_mode),
    .clk_out   (test_clk)
  );

  tme_bist_tdr u_bist_tdr (
    .tck         (test_clk),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .tap_sel     (tap_sel),
    .tap_capture (tap_capture),
    .tap_shift   (tap_shift),
    .tap_update  (tap_update),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .ready       (ready),
    .done        (done),
    .fail        (fail),
    .run         (run)
  );

  // SCAN
  assign scan_out[TOP_CHAIN_LSB +: TOP_CHAINS] = '0;

endmodule
