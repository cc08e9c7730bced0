// ===========================================================================
// refit_pkg.sv : shared widths, message layouts and box ordering
// ===========================================================================
package refit_pkg;

  // unit size
  localparam int SLICES       = 6;
  localparam int SLICE_CHAINS = 12;
  localparam int TOP_CHAINS   = 16;

  // pass tags
  localparam int          TAG_BITS  = 12;
  localparam logic [11:0] TAG_EMPTY = 12'd0;

  // message widths
  localparam int BOX_BITS    = 192;
  localparam int OUT_BITS    = 236;
  localparam int IN_BITS     = 213;
  localparam int META_BITS   = 17;
  localparam int MISS_TAG    = 7;
  localparam int FILL_BITS   = 96;

  // credits held after reset
  localparam int LEAF_CREDITS = 4;
  localparam int REC_CREDITS  = 2;
  localparam int CMP_CREDITS  = 2;
  localparam int IN_CREDITS   = 4;

  // error codes
  localparam logic [2:0] ERR_NO_CHILDREN = 3'd1;
  localparam logic [2:0] ERR_COMPLETE    = 3'd2;
  localparam logic [2:0] ERR_LEAF_ID     = 3'd3;
  localparam logic [2:0] ERR_PARENT_ID   = 3'd4;
  localparam logic [2:0] ERR_AXI_READ    = 3'd5;
  localparam logic [2:0] ERR_AXI_WRITE   = 3'd6;
  localparam logic [2:0] ERR_STOPPED     = 3'd7;

  // ordered key: minus zero below plus zero, NaN ordered by its bits
  function automatic logic signed [31:0] order_key(input logic [31:0] value);
    return value[31] ? signed'(value ^ 32'h7FFF_FFFF) : signed'(value);
  endfunction

  function automatic logic [31:0] fp_min(input logic [31:0] a, input logic [31:0] b);
    return (order_key(b) < order_key(a)) ? b : a;
  endfunction

  function automatic logic [31:0] fp_max(input logic [31:0] a, input logic [31:0] b);
    return (order_key(b) > order_key(a)) ? b : a;
  endfunction

  // box layout: {max_z, max_y, max_x, min_z, min_y, min_x}, 32 bits each
  function automatic logic [BOX_BITS-1:0] box_union(input logic [BOX_BITS-1:0] a,
                                                    input logic [BOX_BITS-1:0] b);
    logic [BOX_BITS-1:0] result;
    for (int axis = 0; axis < 3; axis++) begin
      result[32*axis +: 32]     = fp_min(a[32*axis +: 32], b[32*axis +: 32]);
      result[32*axis + 96 +: 32] = fp_max(a[32*axis + 96 +: 32], b[32*axis + 96 +: 32]);
    end
    return result;
  endfunction

endpackage
