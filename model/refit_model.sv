// ===========================================================================
// refit_model.sv : reference model of the refit unit's results
// ===========================================================================
package refit_model_pkg;

  localparam int SLICE_COUNT = 6;
  localparam int NODE_IDS    = 2048;
  localparam int CACHE_LINES = 256;

  typedef logic [191:0] box_t;

  // leaf-work beat layout
  typedef struct packed {
    logic [31:0] leaf;
    logic [31:0] index2;
    logic [31:0] index1;
    logic [31:0] index0;
  } triangle_t;

  typedef struct {
    logic [10:0]  node;
    logic [1:0]   slot;
    bit           triangle;
    logic [31:0]  child;
    box_t         box;
    logic [255:0] beat;
  } record_write_t;

  typedef struct {
    logic [10:0] node;
    logic [10:0] parent;
    logic [1:0]  slot;
    bit          root;
    box_t        box;
  } completion_t;

  typedef struct {
    logic [2:0]  code;
    logic [31:0] node;
  } error_t;

  typedef struct {
    int          slice;
    int          vertex;
    logic [31:0] index;
  } vertex_read_t;

  // ordered comparison
  function automatic logic signed [31:0] order_key(logic [31:0] value);
    return value[31] ? signed'(value ^ 32'h7FFF_FFFF) : signed'(value);
  endfunction

  function automatic logic [31:0] ordered_min(logic [31:0] a, logic [31:0] b);
    return (order_key(a) <= order_key(b)) ? a : b;
  endfunction

  function automatic logic [31:0] ordered_max(logic [31:0] a, logic [31:0] b);
    return (order_key(a) >= order_key(b)) ? a : b;
  endfunction

  function automatic box_t union_of(box_t a, box_t b);
    box_t result;
    for (int axis = 0; axis < 3; axis++) begin
      result[32*axis +: 32]      = ordered_min(a[32*axis +: 32], b[32*axis +: 32]);
      result[96 + 32*axis +: 32] = ordered_max(a[96 + 32*axis +: 32], b[96 + 32*axis +: 32]);
    end
    return result;
  endfunction

  // a vertex is {z, y, x}
  function automatic box_t box_of_vertex(logic [95:0] position);
    return {position, position};
  endfunction

  function automatic bit valid_node(logic [31:0] node);
    return (node[31:11] == '0) && (node[10:8] < SLICE_COUNT);
  endfunction

  function automatic logic [255:0] record_beat(logic [11:0] pass_tag, bit triangle,
                                               logic [31:0] child, box_t box);
    return {triangle, 19'd0, pass_tag, child, box};
  endfunction

  class refit_model;

    // inputs
    logic [16:0] topology [NODE_IDS];
    logic [95:0] vertices [logic [31:0]];
    triangle_t   triangles [$];

    // results of the last run
    record_write_t records [$];
    completion_t   completions [$];
    error_t        errors [$];
    vertex_read_t  reads [$];
    vertex_read_t  looked_up [$];
    bit            root_done;
    box_t          root_box;
    box_t          node_union [NODE_IDS];
    int            node_arrivals [NODE_IDS];

    logic [11:0]   pass_tag;
    bit            cache_valid [SLICE_COUNT][CACHE_LINES];
    logic [23:0]   cache_tag [SLICE_COUNT][CACHE_LINES];

    function new();
      foreach (topology[i]) topology[i] = '0;
    endfunction

    function void set_topology(int node, logic [10:0] parent, int slot, bit root, int child_count);
      topology[node] = {child_count[2:0], root, slot[1:0], parent};
    endfunction

    function int child_count(int node);
      return int'(topology[node][16:14]);
    endfunction

    function logic [95:0] vertex(logic [31:0] index);
      if (!vertices.exists(index)) return '0;
      return vertices[index];
    endfunction

    function box_t triangle_box(triangle_t triangle);
      box_t box;
      box = box_of_vertex(vertex(triangle.index0));
      box = union_of(box, box_of_vertex(vertex(triangle.index1)));
      box = union_of(box, box_of_vertex(vertex(triangle.index2)));
      return box;
    endfunction

    // direct-mapped vertex cache, fills taken as immediate
    function void lookup(int slice, int vertex_number, logic [31:0] index);
      vertex_read_t read;
      read.slice  = slice;
      read.vertex = vertex_number;
      read.index  = index;
      looked_up.push_back(read);
      if (cache_valid[slice][index[7:0]] && cache_tag[slice][index[7:0]] == index[31:8]) return;
      cache_valid[slice][index[7:0]] = 1'b1;
      cache_tag[slice][index[7:0]]   = index[31:8];
      reads.push_back(read);
    endfunction

    function void flag(logic [2:0] code, logic [31:0] node);
      error_t error;
      error.code = code;
      error.node = node;
      errors.push_back(error);
    endfunction

    function void arrive(int node, int child_slot, bit triangle, logic [31:0] child, box_t box);
      record_write_t record;
      if (child_count(node) == 0) begin
        flag(3'd1, node);
        return;
      end
      if (node_arrivals[node] >= child_count(node)) begin
        flag(3'd2, node);
        return;
      end
      record.node     = node[10:0];
      record.slot     = triangle ? node_arrivals[node][1:0] : child_slot[1:0];
      record.triangle = triangle;
      record.child    = child;
      record.box      = box;
      record.beat     = record_beat(pass_tag, triangle, child, box);
      records.push_back(record);
      node_union[node] = (node_arrivals[node] == 0) ? box : union_of(node_union[node], box);
      node_arrivals[node]++;
      if (node_arrivals[node] == child_count(node)) complete(node);
    endfunction

    function void complete(int node);
      completion_t completion;
      completion.node   = node[10:0];
      completion.parent = topology[node][10:0];
      completion.slot   = topology[node][12:11];
      completion.root   = topology[node][13];
      completion.box    = node_union[node];
      if (completion.root) begin
        completions.push_back(completion);
        if (!root_done) root_box = completion.box;
        root_done = 1'b1;
        return;
      end
      if (!valid_node({21'd0, completion.parent})) begin
        flag(3'd4, node);
        return;
      end
      completions.push_back(completion);
      arrive(int'(completion.parent), int'(completion.slot), 1'b0, {21'd0, completion.node},
             completion.box);
    endfunction

    // one pass over the triangle stream, in stream order
    function void run(logic [11:0] tag);
      pass_tag = tag;
      records.delete();
      completions.delete();
      errors.delete();
      reads.delete();
      looked_up.delete();
      root_done = 1'b0;
      root_box  = '0;
      foreach (node_arrivals[i]) node_arrivals[i] = 0;
      foreach (node_union[i]) node_union[i] = '0;
      foreach (cache_valid[s, l]) cache_valid[s][l] = 1'b0;
      foreach (triangles[i]) begin
        triangle_t triangle = triangles[i];
        int        slice;
        if (!valid_node(triangle.leaf)) begin
          flag(3'd3, triangle.leaf);
          continue;
        end
        slice = int'(triangle.leaf[10:8]);
        lookup(slice, 0, triangle.index0);
        lookup(slice, 1, triangle.index1);
        lookup(slice, 2, triangle.index2);
        arrive(int'(triangle.leaf[10:0]), 0, 1'b1, triangle.index0, triangle_box(triangle));
      end
    endfunction

    // expected outcome of the pass
    function bit passed();
      return root_done && (errors.size() == 0);
    endfunction

    function int reads_of_slice(int slice);
      int count = 0;
      foreach (reads[i]) if (reads[i].slice == slice) count++;
      return count;
    endfunction

  endclass

endpackage
