// ===========================================================================
// leaf_reducer.sv : triangle box from its three vertices
// ===========================================================================
module leaf_reducer
  import refit_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // gathered triangles
  input  logic                gathered_valid,
  output logic                gathered_ready,
  input  logic [287:0]        gathered_vertices,
  input  logic [7:0]          gathered_leaf,
  input  logic [31:0]         gathered_ref,

  // triangle boxes
  output logic                box_valid,
  input  logic                box_ready,
  output logic [BOX_BITS-1:0] box_data,
  output logic [7:0]          box_leaf,
  output logic [31:0]         box_ref,

  output logic                idle
);

  // stage control
  logic order_valid_q;
  logic order_load;
  logic box_load;

  assign box_load       = order_valid_q & (~box_valid | box_ready);
  assign gathered_ready = ~order_valid_q | box_load;
  assign order_load     = gathered_valid & gathered_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid_q <= 1'b0;
      box_valid     <= 1'b0;
    end else begin
      if (gathered_ready) begin
        order_valid_q <= gathered_valid;
      end
      if (~box_valid | box_ready) begin
        box_valid <= order_valid_q;
      end
    end
  end

  assign idle = ~order_valid_q & ~box_valid;

  // ---------------------------------------------------------------------
  // Stage 1: order the three vertices on each axis
  // ---------------------------------------------------------------------
  // below_ji: vertex j sorts below vertex i
  logic [2:0] below_10;
  logic [2:0] below_20;
  logic [2:0] below_21;

  for (genvar axis = 0; axis < 3; axis++) begin : g_order
    logic [31:0] vertex_0;
    logic [31:0] vertex_1;
    logic [31:0] vertex_2;

    assign vertex_0 = gathered_vertices[32*axis +: 32];
    assign vertex_1 = gathered_vertices[96 + 32*axis +: 32];
    assign vertex_2 = gathered_vertices[192 + 32*axis +: 32];

    assign below_10[axis] = order_key(vertex_1) < order_key(vertex_0);
    assign below_20[axis] = order_key(vertex_2) < order_key(vertex_0);
    assign below_21[axis] = order_key(vertex_2) < order_key(vertex_1);
  end

  logic         order_clk;
  logic [287:0] vertices_q;
  logic [2:0]   below_10_q;
  logic [2:0]   below_20_q;
  logic [2:0]   below_21_q;
  logic [7:0]   order_leaf_q;
  logic [31:0]  order_ref_q;

  clock_gate u_order_gate (
    .clk        (clk),
    .enable     (order_load),
    .test_enable(scan_en),
    .gated_clk  (order_clk)
  );

  always_ff @(posedge order_clk) begin
    vertices_q   <= gathered_vertices;
    below_10_q   <= below_10;
    below_20_q   <= below_20;
    below_21_q   <= below_21;
    order_leaf_q <= gathered_leaf;
    order_ref_q  <= gathered_ref;
  end

  // ---------------------------------------------------------------------
  // Stage 2: pick the minimum and maximum
  // ---------------------------------------------------------------------
  // Equal keys mean equal bit patterns, so ties may pick either vertex. The
  // result is that of fp_min and fp_max taken over the vertices in order.
  logic [BOX_BITS-1:0] box;

  for (genvar axis = 0; axis < 3; axis++) begin : g_box
    logic [31:0] vertex_0;
    logic [31:0] vertex_1;
    logic [31:0] vertex_2;

    assign vertex_0 = vertices_q[32*axis +: 32];
    assign vertex_1 = vertices_q[96 + 32*axis +: 32];
    assign vertex_2 = vertices_q[192 + 32*axis +: 32];

    assign box[32*axis +: 32] = below_10_q[axis] ? (below_21_q[axis] ? vertex_2 : vertex_1)
                                                 : (below_20_q[axis] ? vertex_2 : vertex_0);

    assign box[96 + 32*axis +: 32] = below_10_q[axis] ? (below_20_q[axis] ? vertex_0 : vertex_2)
                                                      : (below_21_q[axis] ? vertex_1 : vertex_2);
  end

  logic box_clk;

  clock_gate u_box_gate (
    .clk        (clk),
    .enable     (box_load),
    .test_enable(scan_en),
    .gated_clk  (box_clk)
  );

  always_ff @(posedge box_clk) begin
    box_data <= box;
    box_leaf <= order_leaf_q;
    box_ref  <= order_ref_q;
  end

endmodule
