// Testbench model of the fakeram_256x128 macro with plain writes and fault hooks.
module fakeram_256x128 #(
  parameter int BITS               = 128,          // kept for the platform model's parameter list
  parameter int WORD_DEPTH         = 256,
  parameter int ADDR_WIDTH         = 8,
  parameter int corrupt_mem_on_X_p = 1
) (
  output logic [BITS-1:0]       rd_out,
  input  logic [ADDR_WIDTH-1:0] addr_in,
  input  logic                  we_in,
  input  logic [BITS-1:0]       wd_in,
  input  logic                  clk,
  input  logic                  ce_in
);

  import tme_tb_pkg::*;

  int id;

  initial begin
    id = attach($sformatf("%m"));
  end

  // The read returns the old word, also during a write, as the platform model does. An idle
  // macro gives random data in place of the unknown value that the macro drives then.
  always @(posedge clk) begin
    if (ce_in) begin
      record(id, we_in, addr_in, we_in ? wd_in : memory[id][addr_in]);
      rd_out <= read_word(id, addr_in);
      if (we_in)
        memory[id][addr_in] = wd_in;
    end else begin
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

endmodule
