// BIST test data register on tck, with the run bit and the status synchronizers.
module tme_bist_tdr
  import tme_pkg::*;
(
  input  logic                  tck,
  input  logic                  trst_n,
  input  logic                  scan_en,

  input  logic                  tap_sel,
  input  logic                  tap_capture,
  input  logic                  tap_shift,
  input  logic                  tap_update,
  input  logic                  tap_tdi,
  output logic                  tap_tdo,

  input  logic                  ready,  // from the core clock domain
  input  logic                  done,   // from the core clock domain
  input  logic [BANKS*WAYS-1:0] fail,   // stable while done is high
  output logic                  run
);

  localparam int TDR_W = 3 + BANKS * WAYS;

  // SYNCHRONIZERS
  logic test_rst_n;
  logic ready_sync;
  logic done_sync;

  tme_sync #(
    .WIDTH (1)
  ) u_trst_sync (
    .clk      (tck),
    .async_in (trst_n),
    .sync_out (test_rst_n)
  );

  tme_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (tck),
    .async_in ({done, ready}),
    .sync_out ({done_sync, ready_sync})
  );

  // DATA REGISTER
  logic                  capture;
  logic                  shift;
  logic                  update;
  logic                  done_view;
  logic [BANKS*WAYS-1:0] fail_view;
  logic [TDR_W-1:0]      data;
  logic                  data_clk;

  assign capture = tap_sel & tap_capture;
  assign shift   = tap_sel & tap_shift;
  assign update  = tap_sel & tap_update;

  // Done is shown only with the run bit that it belongs to, so clearing run
  // clears done at once. The fail flags are sampled only while the synchronized
  // done is high, when they are stable, and otherwise every flag reads as failed.
  assign done_view = done_sync & run;
  assign fail_view = fail | {(BANKS * WAYS){~done_sync}};

  tme_clock_gate u_data_gate (
    .clk       (tck),
    .enable    (capture | shift | ~test_rst_n),
    .test_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!test_rst_n) begin
      data <= '0;
    end else if (capture) begin
      data <= {fail_view, ready_sync, done_view, run};
    end else begin
      data <= {tap_tdi, data[TDR_W-1:1]};
    end
  end

  assign tap_tdo = data[0];

  // RUN BIT
  always_ff @(posedge tck) begin
    run <= test_rst_n & ready_sync & (update ? data[0] : run);
  end

endmodule
