// ===========================================================================
// update_crossbar.sv : 6x6 completion crossbar with inbound credits
// ===========================================================================
module update_crossbar
  import refit_pkg::*;
#(
  parameter int COMPLETION_BITS = 210
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [SLICES-1:0][SLICES+1:0]          completion_target,
  input  logic [SLICES-1:0][COMPLETION_BITS-1:0] completion_data,
  output logic [SLICES-1:0]                      completion_pop,

  output logic [SLICES-1:0]                      upd_in_valid,
  output logic [SLICES-1:0][IN_BITS-1:0]         upd_in_data,
  input  logic [SLICES-1:0]                      upd_in_credit,

  output logic                                   root_valid,
  output logic [BOX_BITS-1:0]                    root_box,
  output logic                                   error_valid,
  output logic [31:0]                            error_node,
  output logic                                   idle
);

  localparam int CREDIT_BITS = $clog2(IN_CREDITS + 1);

  // completion fields as the hub stores them
  localparam int ROOT_TARGET    = SLICES;
  localparam int INVALID_TARGET = SLICES + 1;
  localparam int ENTRY          = 0;
  localparam int SLOT           = ENTRY + 8;
  localparam int PARENT_ENTRY   = SLOT + 2;
  localparam int BOX            = PARENT_ENTRY + 8;

  logic [SLICES-1:0]                 root;
  logic [SLICES-1:0]                 bad_parent;
  logic [SLICES-1:0]                 bad_now;
  logic [SLICES-1:0]                 pop;
  logic [SLICES-1:0][7:0]            entry;
  logic [SLICES-1:0][IN_BITS-1:0]    arrival;
  logic [SLICES-1:0][SLICES-1:0]     request;
  logic [SLICES-1:0][SLICES-1:0]     grant;
  logic [SLICES-1:0][SLICES-1:0]     grant_above;
  logic [SLICES-1:0][SLICES-1:0]     taken;
  logic [SLICES-1:0][SLICES-1:0]     taken_source;
  logic [SLICES-1:0][IN_BITS-1:0]    selected;
  logic [SLICES-1:0]                 send;
  logic [SLICES-1:0]                 load;
  logic [SLICES-1:0]                 out_clk;
  logic                              root_grant;
  logic                              root_clk;
  logic [2:0]                        bad_source;
  logic [7:0]                        bad_entry;
  logic [SLICES-1:0]                 credit_held;

  logic [SLICES-1:0][SLICES-1:0]     above_q;
  logic [SLICES-1:0]                 popped_q;
  logic [SLICES-1:0]                 out_valid_q;
  logic [SLICES-1:0]                 credit_return_q;
  logic [CREDIT_BITS-1:0]            credit_q [SLICES];
  logic                              root_pending_q;
  logic                              root_valid_q;
  logic [BOX_BITS-1:0]               root_box_q;
  logic                              error_valid_q;
  logic [31:0]                       error_node_q;

  // source heads
  // The hub adds the source slice: the child ID of an arrival is
  // {source slice, completed entry}.
  for (genvar s = 0; s < SLICES; s++) begin : g_source
    assign root[s]       = completion_target[s][ROOT_TARGET];
    assign bad_parent[s] = completion_target[s][INVALID_TARGET];
    assign entry[s]      = completion_data[s][ENTRY +: 8];
    assign arrival[s]    = {completion_data[s][BOX +: BOX_BITS], 3'(s), entry[s],
                            completion_data[s][SLOT +: 2], completion_data[s][PARENT_ENTRY +: 8]};

    for (genvar j = 0; j < SLICES; j++) begin : g_request
      assign request[j][s] = completion_target[s][j];
    end
  end

  // arbitration and select
  // The arbiters and the selects see only the buffers' target flags, so the
  // credits and pops below act on the grants afterwards.
  for (genvar j = 0; j < SLICES; j++) begin : g_output
    round_robin #(.REQUESTERS(SLICES)) u_arbiter (
      .request(request[j]),
      .above  (above_q[j]),
      .grant  (grant[j])
    );

    always_comb begin
      for (int i = 0; i < SLICES; i++) begin
        grant_above[j][i] = |(grant[j] & SLICES'((1 << i) - 1));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)       above_q[j] <= '0;
      else if (load[j]) above_q[j] <= grant_above[j];
    end

    always_comb begin
      selected[j] = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected[j] = selected[j] | ({IN_BITS{grant[j][s]}} & arrival[s]);
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_transpose
      assign taken_source[s][j] = taken[j][s];
    end
  end

  // grants taken
  // A grant takes effect only with an inbound credit, which keeps the credit
  // off the wide select. A root completion needs none, but it can wait
  // behind a slice 0 request that holds output 0 without one.
  always_comb begin
    for (int j = 0; j < SLICES; j++) begin
      taken[j] = grant[j] & ~popped_q & (credit_held[j] ? '1 : root);
      load[j]  = |taken[j];
      send[j]  = |(taken[j] & ~root);
    end
  end

  assign root_grant = |(taken[0] & root);

  // pops
  // A taken head leaves its buffer one cycle later, to keep the pop wires
  // off the arbiters. A grant of it in that cycle is dropped. It can only win
  // then when no other source asks for the output, as the order has just
  // moved past it.
  assign bad_now = bad_parent & ~popped_q;

  for (genvar s = 0; s < SLICES; s++) begin : g_pop
    assign pop[s] = |taken_source[s] || bad_now[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) popped_q <= '0;
    else        popped_q <= pop;
  end

  assign completion_pop = popped_q;

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) out_valid_q <= '0;
    else        out_valid_q <= send;
  end

  for (genvar j = 0; j < SLICES; j++) begin : g_out
    logic [IN_BITS-1:0] data_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load[j]),
      .test_enable(scan_en),
      .gated_clk  (out_clk[j])
    );

    always_ff @(posedge out_clk[j]) begin
      data_q <= selected[j];
    end

    assign upd_in_data[j] = data_q;
  end

  assign upd_in_valid = out_valid_q;

  // inbound credits
  // A send is counted from its output valid, one cycle late, to keep the
  // arbiters off the counters, so a credit is held when the count exceeds
  // the send still to be counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      for (int j = 0; j < SLICES; j++) begin
        credit_q[j] <= CREDIT_BITS'(IN_CREDITS);
      end
    end else begin
      credit_return_q <= upd_in_credit;
      for (int j = 0; j < SLICES; j++) begin
        credit_q[j] <= credit_q[j] - CREDIT_BITS'(out_valid_q[j]) + CREDIT_BITS'(credit_return_q[j]);
      end
    end
  end

  for (genvar j = 0; j < SLICES; j++) begin : g_credit
    assign credit_held[j] = credit_q[j] > CREDIT_BITS'(out_valid_q[j]);
  end

  // root completion
  // The box is taken from output 0's register one cycle after the grant, to
  // keep the register block's load off the select. Output 0's valid stays
  // low for it, so slice 0 ignores the data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_pending_q <= 1'b0;
      root_valid_q   <= 1'b0;
    end else begin
      root_pending_q <= root_grant;
      root_valid_q   <= root_pending_q;
    end
  end

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_pending_q),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_box_q <= upd_in_data[0][IN_BITS-1:IN_BITS-BOX_BITS];
  end

  assign root_valid = root_valid_q;
  assign root_box   = root_box_q;

  // invalid parent ID
  always_comb begin
    bad_source = '0;
    bad_entry  = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (bad_now[s]) begin
        bad_source = 3'(s);
        bad_entry  = entry[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) error_valid_q <= 1'b0;
    else        error_valid_q <= |bad_now;
  end

  always_ff @(posedge clk) begin
    if (|bad_now) error_node_q <= {21'd0, bad_source, bad_entry};
  end

  assign error_valid = error_valid_q;
  assign error_node  = error_node_q;
  assign idle        = out_valid_q == '0 && !root_pending_q && !root_valid_q;

  for (genvar j = 0; j < SLICES; j++) begin : g_credit_check
    credit_bound : assert property (@(posedge clk) disable iff (!rst_n)
                                    credit_q[j] <= CREDIT_BITS'(IN_CREDITS) &&
                                    credit_q[j] >= CREDIT_BITS'(out_valid_q[j]));
  end

endmodule
