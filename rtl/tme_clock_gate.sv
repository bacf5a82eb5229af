// Latch-based clock gate with a scan test enable.
module tme_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gated_clk)
  );

endmodule
