// ===========================================================================
// node_update.sv : node union read-modify-write pipeline
// ===========================================================================
module node_update
  import refit_pkg::*;
#(
  localparam int RECORD_BITS     = BOX_BITS + 32 + 2 + 8 + 1,
  localparam int COMPLETION_BITS = BOX_BITS + 11 + 2 + 8 + 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // triangle boxes
  input  logic                       box_valid,
  output logic                       box_ready,
  input  logic [BOX_BITS-1:0]        box_data,
  input  logic [7:0]                 box_leaf,
  input  logic [31:0]                box_ref,

  // crossbar arrivals
  input  logic                       arrival_in_valid,
  output logic                       arrival_in_ready,
  input  logic [IN_BITS-1:0]         arrival_in_data,

  // topology writes
  input  logic                       topology_valid,
  input  logic [7:0]                 topology_entry,
  input  logic [META_BITS-1:0]       topology_data,

  // pass control
  input  logic [TAG_BITS-1:0]        pass_tag,
  input  logic                       sweep_start,

  // record writes
  output logic                       record_valid,
  output logic [RECORD_BITS-1:0]     record_data,
  input  logic [2:0]                 record_free,

  // completions
  output logic                       completion_valid,
  input  logic                       completion_ready,
  input  logic                       completion_room,
  output logic [COMPLETION_BITS-1:0] completion_data,

  // status
  output logic                       sweeping,
  output logic                       idle,
  output logic                       error_valid,
  output logic [2:0]                 error_code,
  output logic [7:0]                 error_node
);

  // ---------------------------------------------------------------------------
  // Formats
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    OP_TRIANGLE,
    OP_NODE,
    OP_REPLAY,
    OP_SWEEP,
    OP_TOPOLOGY
  } operation_t;

  typedef struct packed {
    logic [2:0]  children;
    logic        root;
    logic [1:0]  slot;
    logic [10:0] parent;
  } topology_t;

  // meta macro word, the union macros hold {max, min} of one axis each
  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [2:0]          arrivals;
    topology_t           topology;
  } meta_t;

  // Ordered-key compare, written as a magnitude compare with the signs applied
  // last. The sign bits then join at the end of the compare instead of
  // fanning out to every bit in front of it. The magnitude is compared in
  // byte groups that are combined afterwards, to keep the compare shallow.
  function automatic logic beats(input logic [31:0] candidate,
                                 input logic [31:0] held,
                                 input logic        maximum);
    logic [3:0] group_below;
    logic [3:0] group_above;
    logic       magnitude_below;
    logic       magnitude_above;
    for (int group = 0; group < 3; group++) begin
      group_below[group] = candidate[8*group +: 8] < held[8*group +: 8];
      group_above[group] = candidate[8*group +: 8] > held[8*group +: 8];
    end
    group_below[3] = candidate[30:24] < held[30:24];
    group_above[3] = candidate[30:24] > held[30:24];
    magnitude_below = 1'b0;
    magnitude_above = 1'b0;
    for (int group = 0; group < 4; group++) begin
      magnitude_below = group_below[group] || (!group_above[group] && magnitude_below);
      magnitude_above = group_above[group] || (!group_below[group] && magnitude_above);
    end
    if (maximum) begin
      return candidate[31] ? (held[31] && magnitude_below) : (held[31] || magnitude_above);
    end
    return candidate[31] ? (!held[31] || magnitude_above) : (!held[31] && magnitude_below);
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                slot_free;
  logic                open_slot;
  logic                record_busy;
  logic                record_room;
  logic                work_slot;
  logic                take_sweep;
  logic                take_replay;
  logic                take_inbound;
  logic                take_box;
  logic                take_any;

  operation_t          next_op;
  logic [7:0]          next_node;
  logic [31:0]         next_ref;
  logic [BOX_BITS-1:0] next_box;

  logic                arrival_clk;
  logic                arrival_valid_q;
  operation_t          arrival_op_q;
  logic [7:0]          arrival_node_q;
  logic [BOX_BITS-1:0] arrival_box_q;
  logic [31:0]         arrival_ref_q;
  logic [1:0]          arrival_slot_q;
  logic                arrival_is_child;

  logic                read_valid_q;
  logic                read_request;
  logic                topology_write;
  logic [BOX_BITS-1:0] union_read;
  meta_t               meta_read;
  logic                union_enable;
  logic [7:0]          union_address;
  logic                meta_enable;
  logic                meta_write;
  logic [7:0]          meta_address;
  meta_t               meta_write_data;

  logic                merge_clk;
  logic                merge_valid_q;
  operation_t          merge_op_q;
  logic [7:0]          merge_node_q;
  logic [BOX_BITS-1:0] merge_box_q;
  logic [31:0]         merge_ref_q;
  logic [1:0]          merge_slot_q;
  logic                bypass_q;
  logic [5:0]          box_beats_latest;
  logic [5:0]          latest_beats_q;
  logic                stale_q;
  logic [BOX_BITS-1:0] stored_union_q;
  logic [2:0]          stored_arrivals_q;
  topology_t           stored_topology_q;

  logic                merge_is_child;
  logic [2:0]          base_arrivals;
  logic [2:0]          new_arrivals;
  logic                no_children;
  logic                already_complete;
  logic                arrival_error;
  logic                accepted;
  logic                completes;
  logic                parent_invalid;
  logic                completion_dropped;
  logic [BOX_BITS-1:0] merged_union;
  meta_t               merged_meta;
  logic [1:0]          record_slot;

  logic                result_clk;
  logic                result_valid_q;
  logic                result_union_write_q;
  logic                result_meta_write_q;
  logic                result_complete_q;
  logic [7:0]          result_node_q;
  logic [BOX_BITS-1:0] result_union_q;
  meta_t               result_meta_q;
  logic [10:0]         completion_parent;
  logic [1:0]          completion_slot;

  logic                sweep_active_q;
  logic                sweep_reading_q;
  logic [7:0]          sweep_entry_q;
  logic                pipeline_empty;

  logic [255:0]        pending_q;
  logic                pending_set;
  logic                pending_any_q;
  logic [7:0]          pending_entry_q;
  logic [7:0]          pending_first;
  logic [15:0]         pending_group_any;
  logic [3:0]          pending_group_first [16];

  logic                error_valid_q;
  logic [2:0]          error_code_q;

  // ---------------------------------------------------------------------------
  // Operation select
  // ---------------------------------------------------------------------------
  // Operations enter at least two cycles apart and never in the cycle before a
  // result write, so reads and writes of the macros never meet and only the
  // latest result can be missing from a read.
  assign slot_free = !arrival_valid_q && !(merge_valid_q && merge_op_q != OP_REPLAY);
  assign open_slot = slot_free && !topology_valid;

  // record queue room, counting the arrival already on its way
  assign record_busy = (read_valid_q && arrival_is_child)
                    || (merge_valid_q && merge_is_child);
  assign record_room = record_busy ? (record_free >= 3'd2) : (record_free != 3'd0);

  // topology, sweep, replay, crossbar, triangle
  assign take_sweep       = open_slot && sweep_reading_q;
  assign take_replay      = open_slot && !sweep_active_q && pending_any_q && completion_room;
  assign work_slot        = open_slot && !sweep_active_q && !take_replay && record_room;
  assign arrival_in_ready = work_slot;
  assign box_ready        = work_slot && !arrival_in_valid;
  assign take_inbound     = work_slot && arrival_in_valid;
  assign take_box         = box_ready && box_valid;
  assign take_any         = topology_valid || take_sweep || take_replay || take_inbound || take_box;

  always_comb begin
    next_box = arrival_in_valid ? arrival_in_data[212:21] : box_data;
    if (topology_valid) begin
      next_op   = OP_TOPOLOGY;
      next_node = topology_entry;
      next_ref  = 32'(topology_data);
    end else if (sweep_reading_q) begin
      next_op   = OP_SWEEP;
      next_node = sweep_entry_q;
      next_ref  = box_ref;
    end else if (take_replay) begin
      next_op   = OP_REPLAY;
      next_node = pending_entry_q;
      next_ref  = box_ref;
    end else if (arrival_in_valid) begin
      next_op   = OP_NODE;
      next_node = arrival_in_data[7:0];
      next_ref  = 32'(arrival_in_data[20:10]);
    end else begin
      next_op   = OP_TRIANGLE;
      next_node = box_leaf;
      next_ref  = box_ref;
    end
  end

  // ---------------------------------------------------------------------------
  // Arrival register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid_q <= 1'b0;
    end else begin
      arrival_valid_q <= take_any;
    end
  end

  // held through the read cycle, where the merge registers copy it
  clock_gate u_arrival_gate (
    .clk        (clk),
    .enable     (take_any),
    .test_enable(scan_en),
    .gated_clk  (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_op_q   <= next_op;
    arrival_node_q <= next_node;
    arrival_box_q  <= next_box;
    arrival_ref_q  <= next_ref;
    arrival_slot_q <= arrival_in_data[9:8];
  end

  assign arrival_is_child = (arrival_op_q == OP_TRIANGLE) || (arrival_op_q == OP_NODE);

  // ---------------------------------------------------------------------------
  // Node memories
  // ---------------------------------------------------------------------------
  assign read_request   = arrival_valid_q && arrival_op_q != OP_TOPOLOGY;
  assign topology_write = arrival_valid_q && arrival_op_q == OP_TOPOLOGY;

  assign union_enable  = (read_request && arrival_op_q != OP_SWEEP) || result_union_write_q;
  assign union_address = result_union_write_q ? result_node_q : arrival_node_q;

  assign meta_enable  = read_request || topology_write || result_meta_write_q;
  assign meta_write   = topology_write || result_meta_write_q;
  assign meta_address = result_meta_write_q ? result_node_q : arrival_node_q;

  always_comb begin
    if (result_meta_write_q) begin
      meta_write_data = result_meta_q;
    end else begin
      meta_write_data          = '0;
      meta_write_data.topology = arrival_ref_q[META_BITS-1:0];
    end
  end

  for (genvar axis = 0; axis < 3; axis++) begin : g_union_memory
    sram_256x64 u_union_memory (
      .clk       (clk),
      .enable    (union_enable),
      .write     (result_union_write_q),
      .address   (union_address),
      .write_data({result_union_q[96 + 32*axis +: 32], result_union_q[32*axis +: 32]}),
      .read_data ({union_read[96 + 32*axis +: 32], union_read[32*axis +: 32]})
    );
  end

  sram_256x32 u_meta_memory (
    .clk       (clk),
    .enable    (meta_enable),
    .write     (meta_write),
    .address   (meta_address),
    .write_data(meta_write_data),
    .read_data (meta_read)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !(topology_valid && !slot_free));
  assert property (@(posedge clk) disable iff (!rst_n) !(read_request && result_meta_write_q));

  // ---------------------------------------------------------------------------
  // Read cycle
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_request;
    end
  end

  // The bypass match and its compares are taken here, a cycle ahead of the
  // merge, so that only selects sit in the merge loop. The result register
  // cannot change between the two cycles, because the merge stage is empty
  // during a read.
  for (genvar part = 0; part < 6; part++) begin : g_latest
    assign box_beats_latest[part] = beats(arrival_box_q[32*part +: 32], result_union_q[32*part +: 32],
                                          part >= 3);
  end

  clock_gate u_merge_gate (
    .clk        (clk),
    .enable     (read_valid_q),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_op_q        <= arrival_op_q;
    merge_node_q      <= arrival_node_q;
    merge_box_q       <= arrival_box_q;
    merge_ref_q       <= arrival_ref_q;
    merge_slot_q      <= arrival_slot_q;
    bypass_q          <= result_union_write_q && result_node_q == arrival_node_q && arrival_is_child;
    latest_beats_q    <= box_beats_latest;
    stale_q           <= meta_read.tag != pass_tag;
    stored_union_q    <= union_read;
    stored_arrivals_q <= meta_read.arrivals;
    stored_topology_q <= meta_read.topology;
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= read_valid_q;
    end
  end

  assign merge_is_child = (merge_op_q == OP_TRIANGLE) || (merge_op_q == OP_NODE);

  // A stored tag other than the current one is an empty node.
  assign base_arrivals    = bypass_q ? result_meta_q.arrivals
                                     : (stale_q ? 3'd0 : stored_arrivals_q);
  assign new_arrivals     = base_arrivals + 3'd1;
  assign no_children      = stored_topology_q.children == 3'd0;
  assign already_complete = base_arrivals == stored_topology_q.children;
  assign arrival_error    = merge_is_child && (no_children || already_complete);
  assign accepted         = merge_is_child && !no_children && !already_complete;
  assign completes        = (accepted && new_arrivals == stored_topology_q.children)
                         || merge_op_q == OP_REPLAY;
  assign parent_invalid   = !stored_topology_q.root && stored_topology_q.parent[10:9] == 2'b11;

  assign completion_dropped = completes && parent_invalid;

  // minima in parts 0 to 2, maxima in parts 3 to 5
  for (genvar part = 0; part < 6; part++) begin : g_merge
    logic [31:0] box_value;
    logic [31:0] stored_value;
    logic [31:0] latest_value;
    logic        box_beats_stored;
    logic        take_new;

    assign box_value    = merge_box_q[32*part +: 32];
    assign stored_value = stored_union_q[32*part +: 32];
    assign latest_value = result_union_q[32*part +: 32];

    assign box_beats_stored = beats(box_value, stored_value, part >= 3);

    assign take_new = bypass_q ? latest_beats_q[part]
                               : (merge_is_child && (stale_q || box_beats_stored));

    assign merged_union[32*part +: 32] = take_new ? box_value
                                                  : (bypass_q ? latest_value : stored_value);
  end

  always_comb begin
    merged_meta.tag      = (merge_op_q == OP_SWEEP) ? TAG_EMPTY : pass_tag;
    merged_meta.arrivals = (merge_op_q == OP_SWEEP) ? 3'd0 : new_arrivals;
    merged_meta.topology = stored_topology_q;
  end

  // ---------------------------------------------------------------------------
  // Record write
  // ---------------------------------------------------------------------------
  // A triangle takes the slot of its leaf's arrival count before the increment.
  assign record_slot  = (merge_op_q == OP_TRIANGLE) ? base_arrivals[1:0] : merge_slot_q;
  assign record_valid = merge_valid_q && accepted;
  assign record_data  = {merge_box_q, merge_ref_q, record_slot, merge_node_q, merge_op_q == OP_TRIANGLE};

  // ---------------------------------------------------------------------------
  // Result register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q       <= 1'b0;
      result_union_write_q <= 1'b0;
      result_meta_write_q  <= 1'b0;
      result_complete_q    <= 1'b0;
    end else begin
      result_valid_q       <= merge_valid_q && !arrival_error;
      result_union_write_q <= merge_valid_q && accepted;
      result_meta_write_q  <= merge_valid_q && (accepted || merge_op_q == OP_SWEEP);
      result_complete_q    <= merge_valid_q && completes && !parent_invalid;
    end
  end

  // holds for the arrival after it, which may have read the node before its write
  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (merge_valid_q),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_node_q  <= merge_node_q;
    result_union_q <= merged_union;
    result_meta_q  <= merged_meta;
    error_code_q   <= no_children      ? ERR_NO_CHILDREN
                    : already_complete ? ERR_COMPLETE
                    :                    ERR_PARENT_ID;
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  assign completion_parent = result_meta_q.topology.root ? 11'd0 : result_meta_q.topology.parent;
  assign completion_slot   = result_meta_q.topology.root ? 2'd0 : result_meta_q.topology.slot;
  assign completion_valid  = result_valid_q && result_complete_q;
  assign completion_data   = {result_union_q, completion_parent, completion_slot, result_node_q,
                              result_meta_q.topology.root};

  // ---------------------------------------------------------------------------
  // Pending completions
  // ---------------------------------------------------------------------------
  assign pending_set = completion_valid && !completion_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int entry = 0; entry < 256; entry++) begin
        if (pending_set && result_node_q == 8'(entry)) begin
          pending_q[entry] <= 1'b1;
        end else if (take_replay && pending_entry_q == 8'(entry)) begin
          pending_q[entry] <= 1'b0;
        end
      end
    end
  end

  // lowest pending entry, in sixteen groups of sixteen that resolve side by side
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      pending_group_any[group]   = |pending_q[16*group +: 16];
      pending_group_first[group] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (pending_q[16*group + bit_index]) begin
          pending_group_first[group] = 4'(bit_index);
        end
      end
    end
    pending_first = 8'd0;
    for (int group = 15; group >= 0; group--) begin
      if (pending_group_any[group]) begin
        pending_first = {4'(group), pending_group_first[group]};
      end
    end
  end

  // The registered choice lags the bits by a cycle. That is safe because a
  // replay keeps the next operation out for a cycle, by which time the
  // cleared bit shows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_any_q <= 1'b0;
    end else begin
      pending_any_q <= |pending_q;
    end
  end

  always_ff @(posedge clk) begin
    pending_entry_q <= pending_first;
  end

  // ---------------------------------------------------------------------------
  // Tag sweep
  // ---------------------------------------------------------------------------
  assign pipeline_empty = !arrival_valid_q && !read_valid_q && !merge_valid_q && !result_valid_q;

  // starts by itself after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_reading_q  <= 1'b1;
      sweep_entry_q  <= 8'd0;
    end else if (sweep_start) begin
      sweep_active_q <= 1'b1;
      sweep_reading_q  <= 1'b1;
      sweep_entry_q  <= 8'd0;
    end else begin
      if (take_sweep) begin
        sweep_entry_q <= sweep_entry_q + 8'd1;
        if (sweep_entry_q == 8'd255) begin
          sweep_reading_q <= 1'b0;
        end
      end
      if (!sweep_reading_q && pipeline_empty) begin
        sweep_active_q <= 1'b0;
      end
    end
  end

  assign sweeping = sweep_active_q;

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= merge_valid_q && (arrival_error || completion_dropped);
    end
  end

  assign error_valid = error_valid_q;
  assign error_code  = error_code_q;
  assign error_node  = result_node_q;

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  assign idle = pipeline_empty && !sweep_active_q && !(|pending_q);

endmodule
