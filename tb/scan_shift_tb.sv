// Shifts a random stream through every scan chain of a netlist at once and checks each scan_out bit.
`timescale 1ns/10ps

`ifndef DUT
`define DUT tme_bank
`endif

module scan_shift_tb;

  parameter int CHAINS = 30;
  localparam int MAX_CYCLES = 1024;
  localparam real PERIOD = 10.0;   // any period serves, the netlist has no delays

  // CHAIN TABLE
  // One line per chain from the chain report: index, length, inverted.
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  int longest = 0;

  // PORTS
  // Every functional input floats, so an unknown on a D pin that reached a
  // chain would show at scan_out.
  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef TOP
  tme_top dut (
    .clk       (clk),
    .tck       (1'b0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // RESULTS
  logic [CHAINS-1:0] stream [MAX_CYCLES];
  int checked [CHAINS];
  int misses [CHAINS];
  int unknowns [CHAINS];
  bit gate_open [CHAINS];
  int first_miss [CHAINS];

  task automatic check_gate();
    for (int i = 0; i < CHAINS; i++)
      if (scan_out[i] !== 1'b0)
        gate_open[i] = 1'b1;
  endtask

  initial begin
    string path;
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    int seed;
    int cycles;
    int failed;

    // CHAIN TABLE
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot read %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, chain_length, chain_inverted) == 3) begin
      if (index < 0 || index >= CHAINS) begin
        $display("FAIL chain %0d in %s is outside 0 to %0d", index, path, CHAINS - 1);
        $finish;
      end
      length[index] = chain_length;
      inverted[index] = chain_inverted != 0;
      listed[index] = 1'b1;
      if (chain_length > longest)
        longest = chain_length;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++)
      if (!listed[i] || length[i] < 1) begin
        $display("FAIL chain %0d has no length in %s", i, path);
        $finish;
      end
    cycles = 2 * longest + 10;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;

    // GATE, FLOPS UNKNOWN
    #(PERIOD);
    check_gate();

    // SHIFT
    // After edge t the last flop of a chain of length L holds bit t - L + 1,
    // inverted once per flop. L + 10 bits of every chain are checked.
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int i = 0; i < CHAINS; i++)
      first_miss[i] = -1;
    for (int t = 0; t < cycles; t++) begin
      for (int i = 0; i < CHAINS; i++)
        stream[t][i] = $random(seed);
      scan_in = stream[t];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
      for (int i = 0; i < CHAINS; i++) begin
        int k;
        k = t - length[i] + 1;
        if (k >= 0 && k < length[i] + 10) begin
          checked[i]++;
          if (scan_out[i] === 1'bx || scan_out[i] === 1'bz)
            unknowns[i]++;
          else if (scan_out[i] !== (stream[k][i] ^ inverted[i])) begin
            misses[i]++;
            if (first_miss[i] < 0)
              first_miss[i] = k;
          end
        end
      end
    end

    // GATE, FLOPS KNOWN
    scan_en = 1'b0;
    test_mode = 1'b0;
    #(PERIOD);
    check_gate();

    // REPORT
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      bit pass;
      pass = misses[i] == 0 && unknowns[i] == 0 && !gate_open[i] && checked[i] == length[i] + 10;
      if (!pass)
        failed++;
      $display("chain %3d  length %3d  checked %3d  misses %3d  unknown %3d  first miss %4d  gate %s  %s",
               i, length[i], checked[i], misses[i], unknowns[i], first_miss[i],
               gate_open[i] ? "open" : "shut", pass ? "PASS" : "FAIL");
    end
    $display("scan shift: %0d chains, %0d cycles, %0d failed", CHAINS, cycles, failed);
    $display("%s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
