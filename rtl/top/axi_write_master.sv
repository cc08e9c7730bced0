// ===========================================================================
// axi_write_master.sv : AXI4 record write master
// ===========================================================================
module axi_write_master
  import refit_pkg::*;
#(
  parameter int RECORD_BITS = 235,
  parameter int COUNT_BITS  = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               port_rst_n,
  input  logic                               scan_en,
  input  logic [39:0]                        rbase,
  input  logic [TAG_BITS-1:0]                pass_tag,

  input  logic [SLICES-1:0]                  record_valid,
  input  logic [SLICES-1:0][RECORD_BITS-1:0] record_data,
  input  logic [SLICES-1:0]                  record_second,
  output logic [SLICES-1:0]                  record_pop,

  output logic [39:0]                        m_axi_awaddr,
  output logic [7:0]                         m_axi_awlen,
  output logic [2:0]                         m_axi_awsize,
  output logic [1:0]                         m_axi_awburst,
  output logic                               m_axi_awvalid,
  input  logic                               m_axi_awready,
  output logic [255:0]                       m_axi_wdata,
  output logic [31:0]                        m_axi_wstrb,
  output logic                               m_axi_wlast,
  output logic                               m_axi_wvalid,
  input  logic                               m_axi_wready,
  input  logic [1:0]                         m_axi_bresp,
  input  logic                               m_axi_bvalid,
  output logic                               m_axi_bready,

  output logic                               error_valid,
  output logic                               idle
);

  localparam logic [COUNT_BITS-1:0] COUNT_FULL = '1;

  logic [SLICES-1:0]            request;
  logic [SLICES-1:0]            grant;
  logic [SLICES-1:0]            last_winner;
  logic [SLICES-1:0]            above;
  logic                         pick_open;
  logic [RECORD_BITS-1:0]       selected;
  logic [2:0]                   selected_slice;
  logic [1:0]                   entry_free;
  logic                         room;
  logic                         load;
  logic                         w_take;
  logic                         aw_open;
  logic                         aw_load;
  logic                         b_take;
  logic [1:0]                   stage_triangle;
  logic [1:0][10:0]             stage_node;
  logic [1:0][1:0]              stage_slot;
  logic [1:0][31:0]             stage_reference;
  logic [1:0][BOX_BITS-1:0]     stage_box;
  logic [13:0]                  slot_sum;
  logic                         address_clk;

  logic [SLICES-1:0]            grant_q;
  logic [SLICES-1:0]            last_q;
  logic [1:0]                   w_pending_q;
  logic [1:0]                   a_pending_q;
  logic                         load_pointer_q;
  logic                         w_pointer_q;
  logic                         a_pointer_q;
  logic [39:18]                 base_high_next_q;
  logic                         awvalid_q;
  logic [39:0]                  awaddr_q;
  logic                         bready_q;
  logic                         issued_q;
  logic                         answered_q;
  logic [COUNT_BITS-1:0]        outstanding_q;
  logic                         error_valid_q;

  // record pick
  // The winner is registered and selected from in the next cycle, and the
  // taken record leaves its buffer at the end of that cycle. The held winner
  // asks again only with a second record behind its head, which is the head
  // in the next cycle if this one is taken. The request therefore reads only
  // the buffers' flag registers. The order runs on from the held winner, or
  // from the last one once it is taken.
  assign pick_open   = grant_q == '0 || load;
  assign last_winner = (grant_q != '0) ? grant_q : last_q;
  assign request     = (record_valid & ~grant_q) | (record_second & grant_q);

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      above[i] = |(last_winner & SLICES'((1 << i) - 1));
    end
  end

  round_robin #(.REQUESTERS(SLICES)) u_arbiter (
    .request(request),
    .above  (above),
    .grant  (grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      last_q  <= '0;
    end else begin
      if (pick_open)     grant_q <= grant;
      if (grant_q != '0) last_q  <= grant_q;
    end
  end

  // The pop is decoded from registers alone, the grant and the staging and
  // count state behind load.
  assign record_pop = load ? grant_q : '0;

  // record select
  always_comb begin
    selected       = '0;
    selected_slice = '0;
    for (int k = 0; k < SLICES; k++) begin
      selected       = selected | ({RECORD_BITS{grant_q[k]}} & record_data[k]);
      selected_slice = selected_slice | ({3{grant_q[k]}} & 3'(k));
    end
  end

  // staging entries
  // Two entries take records in turn, and each is free again once both its
  // W beat and its address have left. A take waits only on a free entry, so
  // no port ready reaches the pick, the select or the buffers. W and AW leave
  // in the order of the takes, W up to one cycle ahead of its AW. A write is
  // counted one cycle after its take, so room keeps a place for a take that
  // is not counted yet.
  assign entry_free = ~w_pending_q & ~a_pending_q;
  assign room       = outstanding_q != COUNT_FULL && !(issued_q && outstanding_q == COUNT_FULL - 1'b1);
  assign load       = grant_q != '0 && room && entry_free[load_pointer_q];
  assign w_take     = w_pending_q[w_pointer_q] && m_axi_wready;
  assign aw_open    = !awvalid_q || m_axi_awready;
  assign aw_load    = a_pending_q[a_pointer_q] && aw_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_pending_q    <= '0;
      a_pending_q    <= '0;
      load_pointer_q <= 1'b0;
      w_pointer_q    <= 1'b0;
      a_pointer_q    <= 1'b0;
      awvalid_q      <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (load && load_pointer_q == 1'(e)) begin
          w_pending_q[e] <= 1'b1;
          a_pending_q[e] <= 1'b1;
        end else begin
          if (w_take && w_pointer_q == 1'(e))  w_pending_q[e] <= 1'b0;
          if (aw_load && a_pointer_q == 1'(e)) a_pending_q[e] <= 1'b0;
        end
      end
      if (load)    load_pointer_q <= !load_pointer_q;
      if (w_take)  w_pointer_q    <= !w_pointer_q;
      if (aw_load) a_pointer_q    <= !a_pointer_q;
      awvalid_q <= aw_load || !aw_open;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic                entry_clk;
    logic                triangle_q;
    logic [10:0]         node_q;
    logic [1:0]          slot_q;
    logic [31:0]         reference_q;
    logic [BOX_BITS-1:0] box_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load && load_pointer_q == 1'(e)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      triangle_q  <= selected[0];
      node_q      <= {selected_slice, selected[8:1]};
      slot_q      <= selected[10:9];
      reference_q <= selected[42:11];
      box_q       <= selected[234:43];
    end

    assign stage_triangle[e]  = triangle_q;
    assign stage_node[e]      = node_q;
    assign stage_slot[e]      = slot_q;
    assign stage_reference[e] = reference_q;
    assign stage_box[e]       = box_q;
  end

  // write address
  // The slot offset spans bits 17:5 only, so the upper bits take the base or
  // its registered successor by the carry. The base changes only while the
  // unit is idle, long before any record.
  assign slot_sum = {1'b0, rbase[17:5]} + {1'b0, stage_node[a_pointer_q], stage_slot[a_pointer_q]};

  always_ff @(posedge clk) begin
    base_high_next_q <= rbase[39:18] + 1'b1;
  end

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (aw_load),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    awaddr_q <= {slot_sum[13] ? base_high_next_q : rbase[39:18], slot_sum[12:0], rbase[4:0]};
  end

  assign m_axi_awaddr  = awaddr_q;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awvalid = awvalid_q && port_rst_n;

  // write data
  assign m_axi_wdata  = {stage_triangle[w_pointer_q], 19'd0, pass_tag, stage_reference[w_pointer_q],
                         stage_box[w_pointer_q]};
  assign m_axi_wstrb  = '1;
  assign m_axi_wlast  = 1'b1;
  assign m_axi_wvalid = w_pending_q[w_pointer_q] && port_rst_n;

  // responses
  // The handshake is taken ahead of the port gate, as in the read master.
  // Takes and answers are counted from registered copies, to keep the port
  // inputs off the counter. The count runs one cycle late, which only holds
  // idle low a little longer, because a taken write holds its W pending in
  // the cycle before it is counted.
  assign m_axi_bready = bready_q && port_rst_n;
  assign b_take       = m_axi_bvalid && bready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q      <= 1'b0;
      issued_q      <= 1'b0;
      answered_q    <= 1'b0;
      outstanding_q <= '0;
      error_valid_q <= 1'b0;
    end else begin
      bready_q      <= 1'b1;
      issued_q      <= load;
      answered_q    <= b_take;
      outstanding_q <= outstanding_q + COUNT_BITS'(issued_q) - COUNT_BITS'(answered_q);
      error_valid_q <= b_take && m_axi_bresp != 2'b00;
    end
  end

  assign error_valid = error_valid_q;
  assign idle        = w_pending_q == '0 && a_pending_q == '0 && !awvalid_q && outstanding_q == '0;

  no_stray_response : assert property (@(posedge clk) disable iff (!rst_n)
                                       answered_q |-> outstanding_q != '0);
  uncounted_write_held : assert property (@(posedge clk) disable iff (!rst_n)
                                          issued_q |-> w_pending_q != '0);

endmodule
