// ===========================================================================
// miss_queue.sv : vertex miss queue, one entry a triangle
// ===========================================================================
module miss_queue #(
  parameter int DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // allocation in stream order
  input  logic         allocate,
  input  logic [31:0]  allocate_ref,
  input  logic [7:0]   allocate_leaf,
  input  logic         advance,
  output logic [4:0]   tail_entry,
  output logic         full,

  // vertex slot writes
  input  logic         write_valid,
  input  logic [4:0]   write_entry,
  input  logic [1:0]   write_vertex,
  input  logic [95:0]  write_data,
  input  logic         write_present,

  // index held by a waiting slot
  input  logic [4:0]   fill_entry,
  input  logic [1:0]   fill_vertex,
  output logic [31:0]  fill_index,

  // release in stream order
  output logic         gathered_valid,
  input  logic         gathered_ready,
  output logic [287:0] gathered_vertices,
  output logic [7:0]   gathered_leaf,
  output logic [31:0]  gathered_ref,

  output logic         idle
);

  localparam int ENTRY_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]            head_q;
  logic [ENTRY_BITS-1:0]       tail_q;
  logic [4:0]                  count_q;
  logic [DEPTH-1:0]            complete;
  logic                        release_entry;
  logic [DEPTH-1:0][2:0][95:0] slot_data;
  logic [DEPTH-1:0][39:0]      triangle_data;

  assign release_entry = gathered_valid & gathered_ready;

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q  <= DEPTH'(1);
      tail_q  <= '0;
      count_q <= '0;
    end else begin
      if (release_entry) begin
        head_q <= {head_q[DEPTH-2:0], head_q[DEPTH-1]};
      end
      if (advance) begin
        tail_q <= (tail_q == ENTRY_BITS'(DEPTH - 1)) ? '0 : tail_q + 1'b1;
      end
      case ({allocate, release_entry})
        2'b10:   count_q <= count_q + 5'd1;
        2'b01:   count_q <= count_q - 5'd1;
        default: count_q <= count_q;
      endcase
    end
  end

  assign tail_entry = 5'(tail_q);
  assign full       = count_q == 5'(DEPTH);
  assign idle       = count_q == 5'd0;

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        triangle_clk;
    logic [39:0] triangle_q;
    logic [2:0]  present_q;

    // slots hold the vertex index until their vertex is present
    for (genvar v = 0; v < 3; v++) begin : g_slot
      logic        slot_clk;
      logic [95:0] slot_q;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (write_valid && write_entry == 5'(e) && write_vertex == 2'(v)),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= write_data;
      end

      assign slot_data[e][v] = slot_q;
    end

    // leaf and reference of the triangle
    clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate && tail_q == ENTRY_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk  (triangle_clk)
    );

    always_ff @(posedge triangle_clk) begin
      triangle_q <= {allocate_leaf, allocate_ref};
    end

    assign triangle_data[e] = triangle_q;

    // present vertices
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        present_q <= '0;
      end else if (release_entry && head_q[e]) begin
        present_q <= '0;
      end else begin
        for (int v = 0; v < 3; v++) begin
          if (write_valid && write_present && write_entry == 5'(e) && write_vertex == 2'(v)) begin
            present_q[v] <= 1'b1;
          end
        end
      end
    end

    assign complete[e] = &present_q;
  end

  // fill index read
  always_comb begin
    fill_index = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int v = 0; v < 3; v++) begin
        fill_index = fill_index | ({32{fill_entry == 5'(e) && fill_vertex == 2'(v)}} & slot_data[e][v][31:0]);
      end
    end
  end

  // head entry
  always_comb begin
    gathered_vertices = '0;
    gathered_leaf     = '0;
    gathered_ref      = '0;
    for (int e = 0; e < DEPTH; e++) begin
      gathered_vertices = gathered_vertices | ({288{head_q[e]}} & slot_data[e]);
      gathered_leaf     = gathered_leaf     | ({8{head_q[e]}} & triangle_data[e][39:32]);
      gathered_ref      = gathered_ref      | ({32{head_q[e]}} & triangle_data[e][31:0]);
    end
  end

  assign gathered_valid = |(head_q & complete);

  // allocation only into a free entry
  assert property (@(posedge clk) disable iff (!rst_n) allocate |-> !full);

endmodule
