// Result delay line, event counters and the result register.
module tme_result
  import tme_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                rec_valid,
  input  logic [1:0]          rec_op,
  input  logic                rec_list,
  input  logic                rec_bad,
  input  logic [2:0]          rec_counter,
  input  logic                rec_write,
  input  logic [31:0]         rec_data,

  input  logic                arb_valid,
  input  logic [2:0]          arb_status,
  input  logic                arb_hit,
  input  logic                arb_list,
  input  logic [HANDLE_W-1:0] arb_handle,
  input  logic                arb_corr,

  output logic                res_valid,
  output logic [RES_W-1:0]    res_data
);

  localparam int STAGES   = 8;  // loaded at E1 to E8
  localparam int COUNTERS = 3;
  localparam int LINE_W   = 2 + 1 + 1 + COUNTERS + 1 + 32;

  // DELAY LINE
  logic [STAGES-1:0]             line_valid;
  logic [STAGES-1:0][LINE_W-1:0] line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[STAGES-2:0], rec_valid};
    end
  end

  always_ff @(posedge clk) begin
    line <= {line[STAGES-2:0], {rec_op, rec_list, rec_bad, rec_counter, rec_write, rec_data}};
  end

  logic                slot_valid;
  logic [1:0]          slot_op;
  logic                slot_list;
  logic                slot_bad;
  logic [COUNTERS-1:0] slot_counter;
  logic                slot_write;
  logic [31:0]         slot_data;

  assign slot_valid = line_valid[STAGES-1];
  assign {slot_op, slot_list, slot_bad, slot_counter, slot_write, slot_data} = line[STAGES-1];

  // EVENT COUNTERS
  logic                      arrival;
  logic [COUNTERS-1:0]       counter_event;
  logic [COUNTERS-1:0]       counter_clear;
  logic [COUNTERS-1:0][31:0] counter;
  logic [31:0]               counter_value;

  assign arrival          = slot_valid & (slot_op == OP_ARRIVE) & arb_valid;
  assign counter_event[0] = arrival & arb_corr;
  assign counter_event[1] = arrival & (arb_status == ST_UNCORR);
  assign counter_event[2] = arrival & (arb_status == ST_AGED);
  assign counter_clear    = {COUNTERS{slot_valid & slot_write}} & slot_counter;

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    tme_clock_gate u_gate (
      .clk       (clk),
      .enable    (counter_event[c] | counter_clear[c] | ~rst_n),
      .test_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n | counter_clear[c]) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign counter[c] = count;
  end

  always_comb begin
    counter_value = '0;
    for (int c = 0; c < COUNTERS; c++) begin
      if (slot_counter[c] & ~slot_write) begin
        counter_value = counter_value | counter[c];
      end
    end
  end

  // RESULT REGISTER
  logic                is_arrive;
  logic [2:0]          status;
  logic                hit;
  logic                list;
  logic [HANDLE_W-1:0] hit_handle;
  logic                result_clk;

  assign is_arrive  = slot_op == OP_ARRIVE;
  assign hit        = is_arrive & arb_hit;
  assign list       = is_arrive ? arb_list : slot_list;
  assign hit_handle = hit ? arb_handle : '0;

  always_comb begin
    if (is_arrive | (slot_op == OP_POST)) begin
      status = arb_status;
    end else if (slot_bad) begin
      status = ST_BADREQ;
    end else begin
      status = ST_OK;
    end
  end

  tme_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (slot_valid),
    .test_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= slot_valid;
    end
  end

  // Bit 32 is zero in every result format.
  always_ff @(posedge result_clk) begin
    res_data[RES_OP_LSB +: 2]     <= slot_op;
    res_data[RES_STATUS_LSB +: 3] <= status;
    res_data[RES_HIT]             <= hit;
    res_data[RES_LIST]            <= list;
    res_data[32]                  <= 1'b0;
    res_data[31:0]                <= slot_data | counter_value | {12'd0, hit_handle};
  end

endmodule
