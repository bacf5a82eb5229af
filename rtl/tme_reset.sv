// Core reset synchronizer and the reset register of each partition.
module tme_reset
  import tme_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             core_rst_n,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             arbiter_rst_n
);

  tme_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (core_rst_n)
  );

  // PARTITION RESETS
  // Every partition gets its own register so that each can be placed at its
  // partition's pin. The keep attribute stops synthesis from merging them.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= core_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    arbiter_rst_n <= core_rst_n;
  end

endmodule
