// Request gating, post-reset clear and the March C- controller on the core clock.
module tme_mbist
  import tme_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        run,          // from the tck domain
  input  logic [BANKS*WAYS-1:0]       bist_fail,    // bank b way w at b*WAYS+w

  output logic                        req_ready,
  output logic                        flush_slot,
  output logic                        ready,
  output logic                        done,
  output logic [BANKS*WAYS-1:0]       fail,

  output logic                        bist_en,
  output logic                        bist_ce,
  output logic                        bist_we,
  output logic [BIN_W-1:0]            bist_addr,
  output logic                        bist_wbit,
  output logic                        bist_cmp,
  output logic                        bist_xbit
);

  localparam int CLEAR_CYCLES = 6;
  localparam int TAIL_CYCLES  = 10;

  // The last request can be accepted at the edge that enters DRAIN. Its
  // result and decision take 10 cycles and the write buffers need at most 8
  // more, and the banks register bist_en once before it reaches the collars.
  localparam int DRAIN_CYCLES = 19;

  typedef enum logic [2:0] {
    CLEAR,
    FLUSH,
    SERVE,
    DRAIN,
    MARCH,
    TAIL
  } state_t;

  // RUN EDGE
  logic run_sync;
  logic run_last;
  logic start;

  tme_sync #(
    .WIDTH (1)
  ) u_run_sync (
    .clk      (clk),
    .async_in (run),
    .sync_out (run_sync)
  );

  // The detector resets to one, so a run bit that is high at reset starts nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_last <= 1'b1;
    end else begin
      run_last <= run_sync;
    end
  end

  // SEQUENCE
  state_t     state;
  state_t     state_next;
  logic [4:0] wait_count;
  logic       counting;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       two_ops;
  logic       march_last;

  assign counting   = (state == CLEAR) | (state == DRAIN) | (state == TAIL);
  assign two_ops    = (element != 3'd0) & (element != 3'(MARCH_ELEMENTS - 1));
  assign march_last = (element == 3'(MARCH_ELEMENTS - 1)) & (address == 8'hFF);
  assign start      = (state == SERVE) & run_sync & ~run_last;

  always_comb begin
    state_next = state;
    case (state)
      CLEAR: if (wait_count == 5'(CLEAR_CYCLES - 1)) state_next = FLUSH;
      FLUSH: state_next = SERVE;
      SERVE: if (start) state_next = DRAIN;
      DRAIN: if (wait_count == 5'(DRAIN_CYCLES - 1)) state_next = MARCH;
      MARCH: if (march_last) state_next = TAIL;
      TAIL:  if (wait_count == 5'(TAIL_CYCLES - 1)) state_next = FLUSH;
      default: state_next = CLEAR;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | !counting | (state_next != state)) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 1'b1;
    end
  end

  // MARCH COUNTERS
  // Elements in order: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
  // The middle four take a read and then a write at each address.
  logic step;
  logic step_clk;

  assign step = (state != MARCH) | ~two_ops | second;

  always_ff @(posedge clk) begin
    second <= (state == MARCH) & two_ops & ~second;
  end

  tme_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step),
    .test_en   (scan_en),
    .gated_clk (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (state != MARCH) begin
      address <= '0;
      element <= '0;
    end else begin
      address <= address + 1'b1;
      element <= element + 3'(address == 8'hFF);
    end
  end

  // MEMORY PORT
  logic march_write;
  logic march_down;

  assign march_write = (element == 3'd0) | second;
  assign march_down  = (element == 3'd3) | (element == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en  <= 1'b0;
      bist_ce  <= 1'b0;
      bist_we  <= 1'b0;
      bist_cmp <= 1'b0;
    end else begin
      bist_en  <= (state == MARCH) | (state == TAIL);
      bist_ce  <= state == MARCH;
      bist_we  <= (state == MARCH) & march_write;
      bist_cmp <= (state == MARCH) & ~march_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= march_down ? ~address : address;
    bist_wbit <= element[0];
    bist_xbit <= ~element[0];
  end

  // STATUS
  logic                  test_end;
  logic                  run_held;
  logic [BANKS*WAYS-1:0] fail_in;
  logic                  fail_clk;

  assign test_end = (state == TAIL) & (state_next == FLUSH);

  // run_held falls when run is cleared during a test, so that test ends without done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_held <= 1'b0;
      done     <= 1'b0;
    end else begin
      run_held <= start | (run_held & run_sync);
      done     <= run_sync & (done | (test_end & run_held));
    end
  end

  always_ff @(posedge clk) begin
    fail_in <= bist_fail;
  end

  tme_clock_gate u_fail_gate (
    .clk       (clk),
    .enable    (test_end | ~rst_n),
    .test_en   (scan_en),
    .gated_clk (fail_clk)
  );

  // Reset sets every flag, so a done cut short by a core reset reads as a failure.
  always_ff @(posedge fail_clk) begin
    if (!rst_n) begin
      fail <= '1;
    end else begin
      fail <= fail_in;
    end
  end

  // REQUEST GATING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready  <= 1'b0;
      flush_slot <= 1'b0;
      ready      <= 1'b0;
    end else begin
      req_ready  <= state_next == SERVE;
      flush_slot <= state_next == FLUSH;
      ready      <= ready | (state_next == SERVE);
    end
  end

endmodule
