// ===========================================================================
// inbound_queue.sv : crossbar arrival register, queue and credits
// ===========================================================================
module inbound_queue
  import refit_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // link from the hub
  input  logic               upd_in_valid,
  input  logic [IN_BITS-1:0] upd_in_data,
  output logic               upd_in_credit,

  // to the node update unit
  output logic               arrival_in_valid,
  input  logic               arrival_in_ready,
  output logic [IN_BITS-1:0] arrival_in_data,

  output logic               idle
);

  // the input register is the last of the IN_CREDITS places
  localparam int QUEUE_DEPTH = IN_CREDITS - 1;

  logic               input_clk;
  logic               input_valid_q;
  logic [IN_BITS-1:0] input_data_q;
  logic               input_taken;
  logic               input_hold;
  logic               take;

  logic               queue_push;
  logic               queue_pop;
  logic [IN_BITS-1:0] queue_head;
  logic               queue_empty;
  logic               queue_full;
  // the flags are enough here, the fill level goes unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]         queue_count;
  /* verilator lint_on UNUSEDSIGNAL */

  logic               credit_q;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // While the register holds an arrival that found the queue full, every
  // credit is out, so the hub sends nothing that could overwrite it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= upd_in_valid || input_hold;
    end
  end

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (upd_in_valid),
    .test_enable(scan_en),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data_q <= upd_in_data;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(upd_in_valid && input_hold));

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  fifo #(
    .WIDTH(IN_BITS),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (queue_push),
    .push_data(input_data_q),
    .pop      (queue_pop),
    .head     (queue_head),
    .empty    (queue_empty),
    .full     (queue_full),
    .count    (queue_count)
  );

  // an empty queue is passed by
  assign arrival_in_valid = !queue_empty || input_valid_q;
  assign arrival_in_data  = queue_empty ? input_data_q : queue_head;

  assign take        = arrival_in_valid && arrival_in_ready;
  assign queue_pop   = take && !queue_empty;
  assign input_taken = take && queue_empty;
  assign queue_push  = input_valid_q && !input_taken && (!queue_full || queue_pop);
  assign input_hold  = input_valid_q && !input_taken && queue_full && !queue_pop;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= take;
    end
  end

  assign upd_in_credit = credit_q;

  assign idle = !input_valid_q && queue_empty;

endmodule
