// ===========================================================================
// leaf_queue.sv : triangle queue at the slice input
// ===========================================================================
module leaf_queue
  import refit_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // triangles from the top
  input  logic         leaf_valid,
  input  logic [127:0] leaf_data,
  output logic         leaf_credit,

  // triangles to the gather
  output logic         tri_valid,
  input  logic         tri_ready,
  output logic [127:0] tri_data,

  output logic         idle
);

  localparam int ENTRIES = LEAF_CREDITS;

  logic [ENTRIES-1:0] head_q;
  logic [1:0]         tail_q;
  logic [2:0]         count_q;
  logic [127:0]       entry_data [ENTRIES];
  logic               take;

  assign take = tri_valid & tri_ready;

  // pointers and credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q      <= ENTRIES'(1);
      tail_q      <= '0;
      count_q     <= '0;
      leaf_credit <= 1'b0;
    end else begin
      if (leaf_valid) begin
        tail_q <= tail_q + 2'd1;
      end
      if (take) begin
        head_q <= {head_q[ENTRIES-2:0], head_q[ENTRIES-1]};
      end
      count_q     <= count_q + 3'(leaf_valid) - 3'(take);
      leaf_credit <= take;
    end
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (leaf_valid && tail_q == 2'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= leaf_data;
    end

    assign entry_data[i] = entry_q;
  end

  // head of queue
  always_comb begin
    tri_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      tri_data = tri_data | ({128{head_q[i]}} & entry_data[i]);
    end
  end

  assign tri_valid = count_q != 3'd0;
  assign idle      = count_q == 3'd0;

  // the top sends only while it holds a credit
  assert property (@(posedge clk) disable iff (!rst_n) leaf_valid |-> count_q != 3'(ENTRIES));

endmodule
