// ===========================================================================
// vertex_gather.sv : vertex cache, lookups, fills and in-order release
// ===========================================================================
module vertex_gather
  import refit_pkg::*;
#(
  parameter int MISS_QUEUE_DEPTH = 16  // 8 to 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_start,

  // triangles from the leaf queue; of the leaf ID only the entry, bits
  // [103:96], is used in the slice
  input  logic                 tri_valid,
  output logic                 tri_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]         tri_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // vertex reads
  output logic                 miss_valid,
  input  logic                 miss_ready,
  output logic [31:0]          miss_index,
  output logic [MISS_TAG-1:0]  miss_tag,

  // vertex fills
  input  logic                 fill_valid,
  input  logic [MISS_TAG-1:0]  fill_tag,
  input  logic [FILL_BITS-1:0] fill_data,

  // gathered triangles
  output logic                 gathered_valid,
  input  logic                 gathered_ready,
  output logic [287:0]         gathered_vertices,
  output logic [7:0]           gathered_leaf,
  output logic [31:0]          gathered_ref,

  output logic                 idle
);

  localparam int REQUEST_DEPTH = 4;

  // ---------------------------------------------------------------------
  // Fill input register
  // ---------------------------------------------------------------------
  logic                 fill_clk;
  logic                 fill_pending_q;
  logic [MISS_TAG-1:0]  fill_tag_q;
  logic [FILL_BITS-1:0] fill_data_q;

  clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (fill_valid),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_tag_q  <= fill_tag;
    fill_data_q <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending_q <= 1'b0;
    end else begin
      fill_pending_q <= fill_valid;
    end
  end

  // ---------------------------------------------------------------------
  // Port cycle: a fill write, else one lookup
  // ---------------------------------------------------------------------
  logic [1:0]   lookup_vertex_q;
  logic [31:0]  lookup_index;
  logic         lookup_go;
  logic         allocate;
  logic         queue_full;
  logic [4:0]   tail_entry;
  logic         request_room;
  logic         room_one;
  logic         room_two;
  logic [31:0]  fill_index;
  logic         compare_lookup_q;

  assign lookup_index = lookup_vertex_q[1] ? tri_data[95:64]
                      : lookup_vertex_q[0] ? tri_data[63:32]
                      : tri_data[31:0];
  assign request_room = compare_lookup_q ? room_two : room_one;

  assign lookup_go = tri_valid
                   & ~fill_pending_q
                   & (lookup_vertex_q != 2'd0 | ~queue_full)
                   & request_room;
  assign allocate  = lookup_go & (lookup_vertex_q == 2'd0);
  assign tri_ready = lookup_go & (lookup_vertex_q == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_vertex_q <= 2'd0;
    end else if (lookup_go) begin
      lookup_vertex_q <= (lookup_vertex_q == 2'd2) ? 2'd0 : lookup_vertex_q + 2'd1;
    end
  end

  // cache line {tag, z, y, x}
  logic         cache_enable;
  logic [7:0]   cache_address;
  logic [127:0] cache_write_data;

  // tag bits [127:120] are written as zero, so the compare leaves them out
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] cache_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cache_enable     = fill_pending_q | lookup_go;
  assign cache_address    = fill_pending_q ? fill_index[7:0] : lookup_index[7:0];
  assign cache_write_data = {8'd0, fill_index[31:8], fill_data_q};

  sram_256x128 u_cache (
    .clk       (clk),
    .enable    (cache_enable),
    .write     (fill_pending_q),
    .address   (cache_address),
    .write_data(cache_write_data),
    .read_data (cache_read_data)
  );

  // line valid bits
  logic [255:0] line_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_start) begin
      line_valid_q <= '0;
    end else if (fill_pending_q) begin
      line_valid_q[fill_index[7:0]] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Compare cycle
  // ---------------------------------------------------------------------
  logic        compare_fill_q;
  logic [4:0]  compare_entry_q;
  logic [1:0]  compare_vertex_q;
  logic        compare_line_valid_q;
  logic [95:0] compare_payload_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_lookup_q <= 1'b0;
      compare_fill_q   <= 1'b0;
    end else begin
      compare_lookup_q <= lookup_go;
      compare_fill_q   <= fill_pending_q;
    end
  end

  // a lookup carries its index in the low word of the payload
  always_ff @(posedge clk) begin
    compare_entry_q      <= fill_pending_q ? fill_tag_q[6:2] : tail_entry;
    compare_vertex_q     <= fill_pending_q ? fill_tag_q[1:0] : lookup_vertex_q;
    compare_line_valid_q <= line_valid_q[lookup_index[7:0]];
    compare_payload_q    <= {fill_data_q[95:32], fill_pending_q ? fill_data_q[31:0] : lookup_index};
  end

  logic        tag_match;
  logic        hit;
  logic [95:0] slot_write_data;

  assign tag_match = cache_read_data[119:96] == compare_payload_q[31:8];
  assign hit       = compare_lookup_q & compare_line_valid_q & tag_match;

  // A missing vertex keeps its index in the x word until the fill. Its y and z
  // words take the read data, which the fill overwrites, so only the x word
  // waits for the compare.
  assign slot_write_data[95:32] = compare_fill_q ? compare_payload_q[95:32] : cache_read_data[95:32];
  assign slot_write_data[31:0]  = hit ? cache_read_data[31:0] : compare_payload_q[31:0];

  // ---------------------------------------------------------------------
  // Miss queue
  // ---------------------------------------------------------------------
  miss_queue #(
    .DEPTH(MISS_QUEUE_DEPTH)
  ) u_miss_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .allocate         (allocate),
    .allocate_ref     (tri_data[31:0]),
    .allocate_leaf    (tri_data[103:96]),
    .advance          (tri_ready),
    .tail_entry       (tail_entry),
    .full             (queue_full),
    .write_valid      (compare_lookup_q | compare_fill_q),
    .write_entry      (compare_entry_q),
    .write_vertex     (compare_vertex_q),
    .write_data       (slot_write_data),
    .write_present    (compare_fill_q | hit),
    .fill_entry       (fill_tag_q[6:2]),
    .fill_vertex      (fill_tag_q[1:0]),
    .fill_index       (fill_index),
    .gathered_valid   (gathered_valid),
    .gathered_ready   (gathered_ready),
    .gathered_vertices(gathered_vertices),
    .gathered_leaf    (gathered_leaf),
    .gathered_ref     (gathered_ref),
    .idle             (idle)
  );

  // ---------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------
  gather_request_queue #(
    .DEPTH(REQUEST_DEPTH),
    .WIDTH(32 + MISS_TAG)
  ) u_request_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (compare_lookup_q),
    .push_valid(compare_lookup_q & ~hit),
    .push_data ({compare_payload_q[31:0], compare_entry_q, compare_vertex_q}),
    .out_valid (miss_valid),
    .out_ready (miss_ready),
    .out_data  ({miss_index, miss_tag}),
    .room_one  (room_one),
    .room_two  (room_two)
  );

  // a pass starts only with the gather empty
  assert property (@(posedge clk) disable iff (!rst_n) cfg_start |-> idle);

endmodule
