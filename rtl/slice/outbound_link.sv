// ===========================================================================
// outbound_link.sv : class queues, credits and outbound link register
// ===========================================================================
module outbound_link
  import refit_pkg::*;
#(
  localparam int RECORD_BITS     = BOX_BITS + 32 + 2 + 8 + 1,
  localparam int COMPLETION_BITS = BOX_BITS + 11 + 2 + 8 + 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // record writes
  input  logic                       record_valid,
  input  logic [RECORD_BITS-1:0]     record_data,
  output logic [2:0]                 record_free,

  // completions
  input  logic                       completion_valid,
  output logic                       completion_ready,
  output logic                       completion_room,
  input  logic [COMPLETION_BITS-1:0] completion_data,

  // link to the hub
  output logic                       upd_out_valid,
  output logic [OUT_BITS-1:0]        upd_out_data,
  input  logic [1:0]                 upd_out_credit,

  output logic                       idle
);

  localparam int RECORD_DEPTH     = 4;
  localparam int COMPLETION_DEPTH = 2;
  localparam int CREDIT_BITS      = $clog2((REC_CREDITS > CMP_CREDITS ? REC_CREDITS : CMP_CREDITS) + 1);

  logic                       record_credit_return_q;
  logic                       completion_credit_return_q;
  logic [CREDIT_BITS-1:0]     record_credits_q;
  logic [CREDIT_BITS-1:0]     completion_credits_q;

  logic                       record_pop;
  logic [RECORD_BITS-1:0]     record_head;
  logic                       record_empty;
  // the flags or the fill level are enough, the other goes unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic                       record_full;
  logic [1:0]                 completion_count;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]                 record_count;

  logic                       completion_push;
  logic                       completion_pop;
  logic [COMPLETION_BITS-1:0] completion_head;
  logic [COMPLETION_BITS-1:0] completion_queue_head;
  logic                       completion_empty;
  logic                       completion_full;
  logic                       completion_waiting;

  logic                       send_completion;
  logic                       send_record;
  logic [OUT_BITS-1:0]        completion_message;
  logic [OUT_BITS-1:0]        record_message;
  logic                       link_clk;
  logic                       link_valid_q;
  logic [OUT_BITS-1:0]        link_data_q;

  // ---------------------------------------------------------------------------
  // Record-write queue
  // ---------------------------------------------------------------------------
  fifo #(
    .WIDTH(RECORD_BITS),
    .DEPTH(RECORD_DEPTH)
  ) u_record_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (record_valid),
    .push_data(record_data),
    .pop      (record_pop),
    .head     (record_head),
    .empty    (record_empty),
    .full     (record_full),
    .count    (record_count)
  );

  assign record_free = 3'(RECORD_DEPTH) - record_count;

  // ---------------------------------------------------------------------------
  // Completion queue
  // ---------------------------------------------------------------------------
  fifo #(
    .WIDTH(COMPLETION_BITS),
    .DEPTH(COMPLETION_DEPTH)
  ) u_completion_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (completion_push),
    .push_data(completion_data),
    .pop      (completion_pop),
    .head     (completion_queue_head),
    .empty    (completion_empty),
    .full     (completion_full),
    .count    (completion_count)
  );

  // A completion passes an empty queue straight to the link register.
  assign completion_waiting = !completion_empty || completion_valid;
  assign completion_head    = completion_empty ? completion_data : completion_queue_head;

  // completions first, each class on its own credits
  assign send_completion = completion_waiting && completion_credits_q != '0;
  assign send_record     = !send_completion && !record_empty && record_credits_q != '0;

  assign completion_pop   = send_completion && !completion_empty;
  assign completion_ready = !completion_full || completion_pop;
  assign completion_room  = !completion_full;
  assign completion_push  = completion_valid && completion_ready
                         && !(send_completion && completion_empty);
  assign record_pop       = send_record;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_credit_return_q     <= 1'b0;
      completion_credit_return_q <= 1'b0;
      record_credits_q           <= CREDIT_BITS'(REC_CREDITS);
      completion_credits_q       <= CREDIT_BITS'(CMP_CREDITS);
    end else begin
      record_credit_return_q     <= upd_out_credit[0];
      completion_credit_return_q <= upd_out_credit[1];
      record_credits_q           <= record_credits_q + CREDIT_BITS'(record_credit_return_q)
                                  - CREDIT_BITS'(send_record);
      completion_credits_q       <= completion_credits_q + CREDIT_BITS'(completion_credit_return_q)
                                  - CREDIT_BITS'(send_completion);
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(record_credit_return_q && record_credits_q == CREDIT_BITS'(REC_CREDITS)));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(completion_credit_return_q
                     && completion_credits_q == CREDIT_BITS'(CMP_CREDITS)));

  // ---------------------------------------------------------------------------
  // Link register
  // ---------------------------------------------------------------------------
  assign completion_message = {completion_head[COMPLETION_BITS-1 -: BOX_BITS], 21'd0,
                               completion_head[21:0], 1'b1};
  assign record_message     = {record_head, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= send_completion || send_record;
    end
  end

  clock_gate u_link_gate (
    .clk        (clk),
    .enable     (send_completion || send_record),
    .test_enable(scan_en),
    .gated_clk  (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data_q <= send_completion ? completion_message : record_message;
  end

  assign upd_out_valid = link_valid_q;
  assign upd_out_data  = link_data_q;

  assign idle = record_empty && completion_empty && !link_valid_q;

endmodule
