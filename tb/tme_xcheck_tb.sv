// Four-state check of tme_top's control state after both resets and a few idle cycles.
module tme_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int  SCAN_CHAINS  = 145;
  localparam int  RESET_CYCLES = 64;
  localparam int  TRST_CYCLES  = 4;
  localparam int  IDLE_CYCLES  = 16;      // after req_ready must have risen
  localparam int  CHECK_CYCLES = 40;
  localparam real CLK_PERIOD   = 1.0;
  localparam real TCK_PERIOD   = 20.0;
  localparam real TCK_PHASE    = 7.3;

  // CLOCKS
  logic clk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(TCK_PHASE) tck = 1'b1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // PORTS
  logic                   rst_n = 1'b0;
  logic                   trst_n = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   req_ready;
  logic                   res_valid;
  logic [39:0]            res_data;
  logic                   tap_tdo;

  tme_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tck         (tck),
    .trst_n      (trst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out),
    .req_valid   (1'b0),
    .req_ready   (req_ready),
    .req_data    (96'h0),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .tap_sel     (1'b0),
    .tap_capture (1'b0),
    .tap_shift   (1'b0),
    .tap_update  (1'b0),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo)
  );

  // VALID BITS OF EVERY BIN
  logic [1023:0] rows0;
  logic [1023:0] rows1;
  logic [1023:0] rows2;
  logic [1023:0] rows3;

  for (genvar r = 0; r < 256; r++) begin : g_rows
    assign rows0[r*4 +: 4] = dut.u_bank0.u_valid.gen_row[r].row;
    assign rows1[r*4 +: 4] = dut.u_bank1.u_valid.gen_row[r].row;
    assign rows2[r*4 +: 4] = dut.u_bank2.u_valid.gen_row[r].row;
    assign rows3[r*4 +: 4] = dut.u_bank3.u_valid.gen_row[r].row;
  end

  // PROBES
  int pass_number = 0;
  int probes = 0;
  int probe_bits = 0;
  int unknowns = 0;

  function automatic void probe(string name, int width, logic [1023:0] value);
    int    unknown_bits;
    string bits;
    unknown_bits = 0;
    bits = "";
    for (int i = width - 1; i >= 0; i--) begin
      unknown_bits += $isunknown(value[i]);
      if (i < 64)
        bits = {bits, value[i] === 1'b1 ? "1" : value[i] === 1'b0 ? "0" : value[i] === 1'bz ? "z" : "x"};
    end
    if (pass_number == 1) begin
      probes++;
      probe_bits += width;
      $display("XCHECK probe %s, %0d bits", name, width);
    end
    if (unknown_bits != 0) begin
      unknowns++;
      if (unknowns <= 40)
        $display("XCHECK UNKNOWN %0.1f ns %s: %0d of %0d bits, low bits %s", $realtime, name,
                 unknown_bits, width, bits);
    end
  endfunction

  `define PROBE(path) probe(`"path`", $bits(dut.path), dut.path)
  `define PROBE_BANK(bank, rows) \
    `PROBE(bank.arrive); \
    `PROBE(bank.post); \
    `PROBE(bank.dec_valid_r); \
    `PROBE(bank.mem_ce); \
    `PROBE(bank.mem_we); \
    `PROBE(bank.bist_en_r); \
    `PROBE(bank.bist_ce_r); \
    `PROBE(bank.bist_cmp_d); \
    `PROBE(bank.bist_fail); \
    `PROBE(bank.cand_hit); \
    `PROBE(bank.cand_bad); \
    `PROBE(bank.cand_corr); \
    `PROBE(bank.cand_free); \
    `PROBE(bank.u_wbuf.occupied); \
    `PROBE(bank.u_wbuf.head); \
    `PROBE(bank.u_wbuf.tail); \
    probe(`"bank.u_valid.gen_row[*].row`", 1024, rows)

  task automatic check_all();
    pass_number++;

    // Ports
    probe("req_ready", 1, req_ready);
    probe("res_valid", 1, res_valid);
    probe("tap_tdo", 1, tap_tdo);
    probe("scan_out", SCAN_CHAINS, scan_out);

    // Resets
    `PROBE(u_reset.core_rst_n);
    `PROBE(u_reset.bank_rst_n);
    `PROBE(u_reset.arbiter_rst_n);

    // Ingress
    `PROBE(u_ingress.in_valid);
    `PROBE(u_ingress.g_copy[0].copy_valid);
    `PROBE(u_ingress.g_copy[1].copy_valid);
    `PROBE(u_ingress.g_copy[2].copy_valid);
    `PROBE(u_ingress.g_copy[3].copy_valid);
    `PROBE(u_ingress.g_copy[4].copy_valid);
    `PROBE(u_ingress.seed);
    `PROBE(u_ingress.stamp);

    // Banks
    `PROBE_BANK(u_bank0, rows0);
    `PROBE_BANK(u_bank1, rows1);
    `PROBE_BANK(u_bank2, rows2);
    `PROBE_BANK(u_bank3, rows3);

    // Arbiter
    `PROBE(u_arbiter.stage2.valid);
    `PROBE(u_arbiter.stage3.valid);
    `PROBE(u_arbiter.stage4.valid);
    `PROBE(u_arbiter.stage5.valid);
    `PROBE(u_arbiter.stage6.valid);
    `PROBE(u_arbiter.stage7.valid);
    `PROBE(u_arbiter.dec0_valid);
    `PROBE(u_arbiter.dec1_valid);
    `PROBE(u_arbiter.dec2_valid);
    `PROBE(u_arbiter.dec3_valid);
    `PROBE(u_arbiter.res_valid);
    `PROBE(u_arbiter.near.slot);
    `PROBE(u_arbiter.near.allocate);
    `PROBE(u_arbiter.near.flush);
    `PROBE(u_arbiter.far.slot);
    `PROBE(u_arbiter.far.allocate);
    `PROBE(u_arbiter.far.flush);
    `PROBE(u_arbiter.near_list_slot);
    `PROBE(u_arbiter.u_list.entry_kept);
    `PROBE(u_arbiter.u_list.consume_q);
    `PROBE(u_arbiter.u_list.entry_valid);
    `PROBE(u_arbiter.u_list.candidate_valid);

    // Memory test and ready
    `PROBE(u_mbist.state);
    `PROBE(u_mbist.wait_count);
    `PROBE(u_mbist.second);
    `PROBE(u_mbist.element);
    `PROBE(u_mbist.address);
    `PROBE(u_mbist.run_last);
    `PROBE(u_mbist.run_held);
    `PROBE(u_mbist.done);
    `PROBE(u_mbist.fail);
    `PROBE(u_mbist.req_ready);
    `PROBE(u_mbist.flush_slot);
    `PROBE(u_mbist.ready);
    `PROBE(u_mbist.bist_en);
    `PROBE(u_mbist.bist_ce);
    `PROBE(u_mbist.bist_we);
    `PROBE(u_mbist.bist_cmp);

    // Results
    `PROBE(u_result.line_valid);
    `PROBE(u_result.res_valid);
    `PROBE(u_result.g_counter[0].count);
    `PROBE(u_result.g_counter[1].count);
    `PROBE(u_result.g_counter[2].count);

    // Test data register
    `PROBE(u_bist_tdr.test_rst_n);
    `PROBE(u_bist_tdr.ready_sync);
    `PROBE(u_bist_tdr.done_sync);
    `PROBE(u_bist_tdr.data);
    `PROBE(u_bist_tdr.run);
  endtask

  `undef PROBE_BANK
  `undef PROBE

  // SEQUENCE
  initial begin
    fork
      begin
        repeat (TRST_CYCLES) @(negedge tck);
        trst_n = 1'b1;
        repeat (4) @(posedge tck);
      end
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (9 + IDLE_CYCLES) @(posedge clk);
      end
    join
    $display("XCHECK rst_n low %0d clk cycles, trst_n low %0d tck cycles, checks from %0.1f ns",
             RESET_CYCLES, TRST_CYCLES, $realtime);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_all();
    end
    $display("XCHECK %0d probes, %0d bits, each read at %0d falling edges of clk; req_ready=%b",
             probes, probe_bits, CHECK_CYCLES, req_ready);
    if (req_ready !== 1'b1)
      $display("XCHECK FAIL req_ready is %b after the clear", req_ready);
    else if (unknowns != 0 || probes == 0)
      $display("XCHECK FAIL %0d unknown readings", unknowns);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
