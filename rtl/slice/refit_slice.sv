// ===========================================================================
// refit_slice.sv : hardened refit slice
// ===========================================================================
module refit_slice
  import refit_pkg::*;
#(
  parameter int MISS_QUEUE_DEPTH = 17
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // leaf work
  input  logic                    leaf_valid,
  input  logic [127:0]            leaf_data,
  output logic                    leaf_credit,

  // vertex reads
  output logic                    miss_valid,
  input  logic                    miss_ready,
  output logic [31:0]             miss_index,
  output logic [MISS_TAG-1:0]     miss_tag,

  // vertex fills
  input  logic                    fill_valid,
  input  logic [MISS_TAG-1:0]     fill_tag,
  input  logic [FILL_BITS-1:0]    fill_data,

  // outbound link
  output logic                    upd_out_valid,
  output logic [OUT_BITS-1:0]     upd_out_data,
  input  logic [1:0]              upd_out_credit,

  // inbound link
  input  logic                    upd_in_valid,
  input  logic [IN_BITS-1:0]      upd_in_data,
  output logic                    upd_in_credit,

  // topology
  input  logic                    meta_valid,
  input  logic [7:0]              meta_entry,
  input  logic [META_BITS-1:0]    meta_data,

  // pass control and status
  input  logic [TAG_BITS-1:0]     cfg_pass_tag,
  input  logic                    cfg_start,
  input  logic                    cfg_sweep,
  output logic                    stat_idle,
  output logic                    stat_ready,
  output logic                    stat_error_valid,
  output logic [2:0]              stat_error_code,
  output logic [7:0]              stat_error_node,

  // scan
  input  logic                    scan_en,
  // chains are stitched in the layout, so the input reaches nothing here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  localparam int RECORD_BITS     = BOX_BITS + 32 + 2 + 8 + 1;
  localparam int COMPLETION_BITS = BOX_BITS + 11 + 2 + 8 + 1;

  logic                       reset_n;

  logic [TAG_BITS-1:0]        pass_tag_q;
  logic                       start_q;
  logic                       sweep_q;
  logic                       meta_valid_q;
  logic [7:0]                 meta_entry_q;
  logic [META_BITS-1:0]       meta_data_q;

  logic                       tri_valid;
  logic                       tri_ready;
  logic [127:0]               tri_data;
  logic                       gathered_valid;
  logic                       gathered_ready;
  logic [287:0]               gathered_vertices;
  logic [7:0]                 gathered_leaf;
  logic [31:0]                gathered_ref;
  logic                       box_valid;
  logic                       box_ready;
  logic [BOX_BITS-1:0]        box_data;
  logic [7:0]                 box_leaf;
  logic [31:0]                box_ref;
  logic                       arrival_in_valid;
  logic                       arrival_in_ready;
  logic [IN_BITS-1:0]         arrival_in_data;
  logic                       record_valid;
  logic [RECORD_BITS-1:0]     record_data;
  logic [2:0]                 record_free;
  logic                       completion_valid;
  logic                       completion_ready;
  logic                       completion_room;
  logic [COMPLETION_BITS-1:0] completion_data;

  logic                       leaf_queue_idle;
  logic                       gather_idle;
  logic                       reducer_idle;
  logic                       node_idle;
  logic                       outbound_idle;
  logic                       inbound_idle;
  logic                       sweeping;
  logic                       stat_idle_q;
  logic                       stat_ready_q;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_out_n(reset_n)
  );

  // ---------------------------------------------------------------------------
  // Control inputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_q      <= 1'b0;
      sweep_q      <= 1'b0;
      meta_valid_q <= 1'b0;
    end else begin
      start_q      <= cfg_start;
      sweep_q      <= cfg_sweep;
      meta_valid_q <= meta_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_tag_q   <= cfg_pass_tag;
    meta_entry_q <= meta_entry;
    meta_data_q  <= meta_data;
  end

  // ---------------------------------------------------------------------------
  // Vertex gather and reducer
  // ---------------------------------------------------------------------------
  leaf_queue u_leaf_queue (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .leaf_valid (leaf_valid),
    .leaf_data  (leaf_data),
    .leaf_credit(leaf_credit),
    .tri_valid  (tri_valid),
    .tri_ready  (tri_ready),
    .tri_data   (tri_data),
    .idle       (leaf_queue_idle)
  );

  vertex_gather #(
    .MISS_QUEUE_DEPTH(MISS_QUEUE_DEPTH)
  ) u_vertex_gather (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .cfg_start        (start_q),
    .tri_valid        (tri_valid),
    .tri_ready        (tri_ready),
    .tri_data         (tri_data),
    .miss_valid       (miss_valid),
    .miss_ready       (miss_ready),
    .miss_index       (miss_index),
    .miss_tag         (miss_tag),
    .fill_valid       (fill_valid),
    .fill_tag         (fill_tag),
    .fill_data        (fill_data),
    .gathered_valid   (gathered_valid),
    .gathered_ready   (gathered_ready),
    .gathered_vertices(gathered_vertices),
    .gathered_leaf    (gathered_leaf),
    .gathered_ref     (gathered_ref),
    .idle             (gather_idle)
  );

  leaf_reducer u_leaf_reducer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .gathered_valid   (gathered_valid),
    .gathered_ready   (gathered_ready),
    .gathered_vertices(gathered_vertices),
    .gathered_leaf    (gathered_leaf),
    .gathered_ref     (gathered_ref),
    .box_valid        (box_valid),
    .box_ready        (box_ready),
    .box_data         (box_data),
    .box_leaf         (box_leaf),
    .box_ref          (box_ref),
    .idle             (reducer_idle)
  );

  // ---------------------------------------------------------------------------
  // Node update and links
  // ---------------------------------------------------------------------------
  inbound_queue u_inbound_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .upd_in_valid    (upd_in_valid),
    .upd_in_data     (upd_in_data),
    .upd_in_credit   (upd_in_credit),
    .arrival_in_valid(arrival_in_valid),
    .arrival_in_ready(arrival_in_ready),
    .arrival_in_data (arrival_in_data),
    .idle            (inbound_idle)
  );

  node_update u_node_update (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .box_valid       (box_valid),
    .box_ready       (box_ready),
    .box_data        (box_data),
    .box_leaf        (box_leaf),
    .box_ref         (box_ref),
    .arrival_in_valid(arrival_in_valid),
    .arrival_in_ready(arrival_in_ready),
    .arrival_in_data (arrival_in_data),
    .topology_valid  (meta_valid_q),
    .topology_entry  (meta_entry_q),
    .topology_data   (meta_data_q),
    .pass_tag        (pass_tag_q),
    .sweep_start     (sweep_q),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_free     (record_free),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion_room (completion_room),
    .completion_data (completion_data),
    .sweeping        (sweeping),
    .idle            (node_idle),
    .error_valid     (stat_error_valid),
    .error_code      (stat_error_code),
    .error_node      (stat_error_node)
  );

  outbound_link u_outbound_link (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_free     (record_free),
    .completion_valid(completion_valid),
    .completion_ready(completion_ready),
    .completion_room (completion_room),
    .completion_data (completion_data),
    .upd_out_valid   (upd_out_valid),
    .upd_out_data    (upd_out_data),
    .upd_out_credit  (upd_out_credit),
    .idle            (outbound_idle)
  );

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_idle_q  <= 1'b0;
      stat_ready_q <= 1'b0;
    end else begin
      stat_idle_q  <= leaf_queue_idle && gather_idle && reducer_idle
                   && node_idle && outbound_idle && inbound_idle;
      stat_ready_q <= !sweeping;
    end
  end

  assign stat_idle  = stat_idle_q;
  assign stat_ready = stat_ready_q;
  assign scan_out   = '0;

endmodule
