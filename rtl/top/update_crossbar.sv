// ===========================================================================
// update_crossbar.sv : 6x6 completion crossbar with inbound credits
// ===========================================================================
module update_crossbar
  import refit_pkg::*;
#(
  parameter int COMPLETION_BITS = 217
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic [SLICES-1:0]                      completion_valid,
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

  logic [SLICES-1:0]                 root;
  logic [SLICES-1:0]                 bad_parent;
  logic [SLICES-1:0][SLICES:0]       target;
  logic [SLICES-1:0][7:0]            entry;
  logic [SLICES-1:0][IN_BITS-1:0]    arrival;
  logic [SLICES-1:0][SLICES-1:0]     request;
  logic [SLICES-1:0][SLICES-1:0]     grant;
  logic [SLICES-1:0][SLICES-1:0]     granted_source;
  logic [SLICES-1:0][IN_BITS-1:0]    selected;
  logic [SLICES-1:0]                 credit_held;
  logic [SLICES-1:0]                 load;
  logic [SLICES-1:0]                 out_clk;
  logic                              root_grant;
  logic                              root_clk;
  logic [2:0]                        bad_source;
  logic [7:0]                        bad_entry;

  logic [SLICES-1:0]                 out_valid_q;
  logic [SLICES-1:0]                 credit_return_q;
  logic [CREDIT_BITS-1:0]            credit_q [SLICES];
  logic                              root_valid_q;
  logic [BOX_BITS-1:0]               root_box_q;
  logic                              error_valid_q;
  logic [31:0]                       error_node_q;

  // source heads
  // The hub adds the source slice: the child ID of an arrival is
  // {source slice, completed entry}.
  for (genvar s = 0; s < SLICES; s++) begin : g_source
    assign target[s]     = completion_data[s][SLICES:0];
    assign root[s]       = target[s][SLICES];
    assign entry[s]      = completion_data[s][14:7];
    assign bad_parent[s] = completion_valid[s] && target[s] == '0;
    assign arrival[s]    = {completion_data[s][216:25], 3'(s), entry[s],
                            completion_data[s][16:15], completion_data[s][24:17]};
  end

  // requests per output
  // A root completion goes to the register block, not to a slice. It borrows
  // output 0's arbiter and select and needs no inbound credit.
  for (genvar j = 0; j < SLICES; j++) begin : g_request
    assign credit_held[j] = credit_q[j] != '0;
    for (genvar s = 0; s < SLICES; s++) begin : g_source
      if (j == 0) begin : g_root
        assign request[j][s] = completion_valid[s] && (root[s] || (target[s][j] && credit_held[j]));
      end else begin : g_slice
        assign request[j][s] = completion_valid[s] && target[s][j] && credit_held[j];
      end
    end
  end

  // arbitration and select
  for (genvar j = 0; j < SLICES; j++) begin : g_output
    round_robin #(.REQUESTERS(SLICES)) u_arbiter (
      .clk    (clk),
      .rst_n  (rst_n),
      .request(request[j]),
      .advance(1'b1),
      .grant  (grant[j])
    );

    always_comb begin
      selected[j] = '0;
      for (int s = 0; s < SLICES; s++) begin
        selected[j] = selected[j] | ({IN_BITS{grant[j][s]}} & arrival[s]);
      end
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_transpose
      assign granted_source[s][j] = grant[j][s];
    end
  end

  assign root_grant = |(grant[0] & root);

  always_comb begin
    load = '0;
    for (int j = 0; j < SLICES; j++) begin
      load[j] = |grant[j];
    end
    load[0] = load[0] && !root_grant;
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_pop
    assign completion_pop[s] = |granted_source[s] || bad_parent[s];
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) out_valid_q <= '0;
    else        out_valid_q <= load;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= '0;
      for (int j = 0; j < SLICES; j++) begin
        credit_q[j] <= CREDIT_BITS'(IN_CREDITS);
      end
    end else begin
      credit_return_q <= upd_in_credit;
      for (int j = 0; j < SLICES; j++) begin
        credit_q[j] <= credit_q[j] - CREDIT_BITS'(load[j]) + CREDIT_BITS'(credit_return_q[j]);
      end
    end
  end

  // root completion
  always_ff @(posedge clk) begin
    if (!rst_n) root_valid_q <= 1'b0;
    else        root_valid_q <= root_grant;
  end

  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_grant),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_box_q <= selected[0][IN_BITS-1:IN_BITS-BOX_BITS];
  end

  assign root_valid = root_valid_q;
  assign root_box   = root_box_q;

  // invalid parent ID
  always_comb begin
    bad_source = '0;
    bad_entry  = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (bad_parent[s]) begin
        bad_source = 3'(s);
        bad_entry  = entry[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) error_valid_q <= 1'b0;
    else        error_valid_q <= |bad_parent;
  end

  always_ff @(posedge clk) begin
    if (|bad_parent) error_node_q <= {21'd0, bad_source, bad_entry};
  end

  assign error_valid = error_valid_q;
  assign error_node  = error_node_q;
  assign idle        = out_valid_q == '0 && !root_valid_q;

  for (genvar j = 0; j < SLICES; j++) begin : g_credit_check
    credit_bound : assert property (@(posedge clk) disable iff (!rst_n)
                                    credit_q[j] <= CREDIT_BITS'(IN_CREDITS));
  end

endmodule
