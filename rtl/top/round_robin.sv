// ===========================================================================
// round_robin.sv : round-robin arbiter with one-hot grant
// ===========================================================================
module round_robin #(
  parameter int REQUESTERS = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0]   first_q;
  logic [2*REQUESTERS-1:0] doubled;
  logic [2*REQUESTERS-1:0] below_first;
  logic [2*REQUESTERS-1:0] eligible;
  logic [2*REQUESTERS-1:0] pick;

  // first requester at or after the pointer
  assign doubled     = {request, request};
  assign below_first = {{REQUESTERS{1'b0}}, first_q} - 1'b1;
  assign eligible    = doubled & ~below_first;
  assign pick        = eligible & (~eligible + 1'b1);
  assign grant       = pick[REQUESTERS-1:0] | pick[2*REQUESTERS-1:REQUESTERS];

  // pointer moves past the winner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= REQUESTERS'(1);
    end else if (advance && |grant) begin
      first_q <= {grant[REQUESTERS-2:0], grant[REQUESTERS-1]};
    end
  end

endmodule
