// ===========================================================================
// gather_request_queue.sv : vertex read requests towards the top
// ===========================================================================
module gather_request_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 39
) (
  input  logic             clk,
  input  logic             rst_n,

  // load writes the first free slot, and push_valid, which may come late in
  // the cycle, keeps it
  input  logic             load,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,

  // slot 0 drives the outputs straight from its flip-flops
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             room_one,
  output logic             room_two
);

  logic [DEPTH-1:0] occupied_q;
  logic [DEPTH-1:0] occupied_kept;
  logic [WIDTH-1:0] slot_q [DEPTH];
  logic             pop;

  assign pop = occupied_q[0] & out_ready;

  // occupancy, kept as a thermometer code
  assign occupied_kept = pop ? (occupied_q >> 1) : occupied_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
    end else begin
      occupied_q <= push_valid ? {occupied_kept[DEPTH-2:0], 1'b1} : occupied_kept;
    end
  end

  // shift towards slot 0 and load the first free slot; the pop, which comes
  // from a port, only picks between two prepared values
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic             load_if_kept;
    logic [WIDTH-1:0] next_if_kept;
    logic [WIDTH-1:0] next_if_popped;

    if (i == 0) begin : g_first
      assign load_if_kept = load & ~occupied_q[0];
    end else begin : g_rest
      assign load_if_kept = load & ~occupied_q[i] & occupied_q[i-1];
    end

    // a load never meets a full queue, so the last slot only empties on a pop
    if (i == DEPTH - 1) begin : g_last
      assign next_if_popped = slot_q[i];
    end else begin : g_inner
      logic load_if_popped;

      assign load_if_popped = load & ~occupied_q[i+1] & occupied_q[i];
      assign next_if_popped = load_if_popped ? push_data : slot_q[i+1];
    end

    assign next_if_kept = load_if_kept ? push_data : slot_q[i];

    always_ff @(posedge clk) begin
      slot_q[i] <= pop ? next_if_popped : next_if_kept;
    end
  end

  assign out_valid = occupied_q[0];
  assign out_data  = slot_q[0];
  assign room_one  = ~occupied_q[DEPTH-1];
  assign room_two  = ~occupied_q[DEPTH-2];

  assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> load);
  assert property (@(posedge clk) disable iff (!rst_n) load |-> ~occupied_q[DEPTH-1]);

endmodule
