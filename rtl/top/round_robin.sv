// ===========================================================================
// round_robin.sv : round-robin pick with one-hot grant
// ===========================================================================
module round_robin #(
  parameter int REQUESTERS = 6
) (
  input  logic [REQUESTERS-1:0] request,
  input  logic [REQUESTERS-1:0] above,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0][REQUESTERS-1:0] ahead;
  logic [REQUESTERS-1:0]                 blocked;

  // order after the last winner
  // The caller holds the mask of positions above the last winner (zero
  // before the first). Those come first and the rest follow, each group in
  // ascending order. The order is known from the mask alone, so a request
  // passes only an AND-OR and one gate to its grant.
  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int k = 0; k < REQUESTERS; k++) begin
        if (k < i)      ahead[i][k] = above[k] || !above[i];
        else if (k > i) ahead[i][k] = above[k] && !above[i];
        else            ahead[i][k] = 1'b0;
      end
    end
  end

  // first requester in that order
  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      blocked[i] = |(request & ahead[i]);
      grant[i]   = request[i] && !blocked[i];
    end
  end

endmodule
