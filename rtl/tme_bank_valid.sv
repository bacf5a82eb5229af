// Valid bits of every bin and way, one clock gate per bin.
module tme_bank_valid import tme_pkg::*; (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             clear,        // core reset or flush
  input  logic [BIN_W-1:0] write_bin,
  input  logic [WAYS-1:0]  write_way,    // one-hot, zero when nothing is written
  input  logic             write_value,
  input  logic [BIN_W-1:0] read_bin,
  output logic [WAYS-1:0]  read_valid
);

  logic [WAYS-1:0] rows [BINS];

  // ROWS
  for (genvar b = 0; b < BINS; b++) begin : gen_row
    logic            row_clk;
    logic            row_enable;
    logic [WAYS-1:0] row;

    assign row_enable = clear || (|write_way && write_bin == BIN_W'(b));

    tme_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_enable),
      .test_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int w = 0; w < WAYS; w++) begin
        row[w] <= !clear && (write_way[w] ? write_value : row[w]);
      end
    end

    assign rows[b] = row;
  end

  // READ
  assign read_valid = rows[read_bin];

endmodule
