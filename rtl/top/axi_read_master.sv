// ===========================================================================
// axi_read_master.sv : AXI4 vertex read master and fill bus
// ===========================================================================
module axi_read_master
  import refit_pkg::*;
#(
  parameter int COUNT_BITS = 9
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,
  input  logic [39:4]                     vbase,

  input  logic [SLICES-1:0]               miss_valid,
  output logic [SLICES-1:0]               miss_ready,
  input  logic [SLICES-1:0][31:0]         miss_index,
  input  logic [SLICES-1:0][MISS_TAG-1:0] miss_tag,

  output logic [SLICES-1:0]               fill_valid,
  output logic [MISS_TAG-1:0]             fill_tag,
  output logic [FILL_BITS-1:0]            fill_data,

  output logic [10:0]                     m_axi_arid,
  output logic [39:0]                     m_axi_araddr,
  output logic [7:0]                      m_axi_arlen,
  output logic [2:0]                      m_axi_arsize,
  output logic [1:0]                      m_axi_arburst,
  output logic                            m_axi_arvalid,
  input  logic                            m_axi_arready,
  input  logic [10:0]                     m_axi_rid,
  // each vertex half carries 32 unused bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]                    m_axi_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                      m_axi_rresp,
  input  logic                            m_axi_rlast,
  input  logic                            m_axi_rvalid,
  output logic                            m_axi_rready,

  output logic                            error_valid,
  output logic                            idle
);

  logic [SLICES-1:0]               take;
  logic [SLICES-1:0]               grant;
  logic [SLICES-1:0]               full_next;
  logic [SLICES-1:0]               last_winner;
  logic [SLICES-1:0]               above;
  logic                            pick_open;
  logic                            ar_load;
  logic                            request_open;
  logic                            request_load;
  logic [31:0]                     selected_index;
  logic [9:0]                      selected_id;
  logic [35:0]                     address_sum;
  logic                            ar_take;
  logic                            r_take;
  logic                            request_clk;
  logic                            address_clk;
  logic                            fill_clk;

  logic [SLICES-1:0]               full_q;
  logic [SLICES-1:0]               ready_q;
  logic [SLICES-1:0][31:0]         held_index;
  logic [SLICES-1:0][MISS_TAG-1:0] held_tag;
  logic [SLICES-1:0]               grant_q;
  logic [SLICES-1:0]               last_q;
  logic                            request_valid_q;
  logic [31:0]                     request_index_q;
  logic [9:0]                      request_id_q;
  logic                            arvalid_q;
  logic [39:5]                     araddr_q;
  logic [10:0]                     arid_q;
  logic                            rready_q;
  logic                            issued_q;
  logic                            returned_q;
  logic [COUNT_BITS-1:0]           outstanding_q;
  logic [SLICES-1:0]               fill_valid_q;
  logic [MISS_TAG-1:0]             fill_tag_q;
  logic [FILL_BITS-1:0]            fill_data_q;
  logic                            error_valid_q;

  // miss request registers
  // miss_ready is low in the cycle after every take, so a slice may act on a
  // registered copy of it.
  assign take         = miss_valid & ready_q;
  assign ar_load      = request_valid_q && (!arvalid_q || m_axi_arready);
  assign request_open = !request_valid_q || ar_load;
  assign request_load = request_open && grant_q != '0;
  assign full_next    = take | (full_q & ~(request_load ? grant_q : '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q  <= '0;
      ready_q <= '0;
    end else begin
      full_q  <= full_next;
      ready_q <= ~full_next;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_miss
    logic                miss_clk;
    logic [31:0]         miss_index_q;
    logic [MISS_TAG-1:0] miss_tag_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (take[k]),
      .test_enable(scan_en),
      .gated_clk  (miss_clk)
    );

    always_ff @(posedge miss_clk) begin
      miss_index_q <= miss_index[k];
      miss_tag_q   <= miss_tag[k];
    end

    assign held_index[k] = miss_index_q;
    assign held_tag[k]   = miss_tag_q;
  end

  assign miss_ready = ready_q;

  // request pick
  // As in the write master, the winner is registered and selected from in
  // the next cycle. A miss register stays out of the pick while it holds the
  // winner.
  assign pick_open   = grant_q == '0 || request_load;
  assign last_winner = (grant_q != '0) ? grant_q : last_q;

  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      above[i] = |(last_winner & SLICES'((1 << i) - 1));
    end
  end

  round_robin #(.REQUESTERS(SLICES)) u_arbiter (
    .request(full_q & ~grant_q),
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

  // request select
  always_comb begin
    selected_index = '0;
    selected_id    = '0;
    for (int k = 0; k < SLICES; k++) begin
      selected_index = selected_index | ({32{grant_q[k]}} & held_index[k]);
      selected_id    = selected_id | ({10{grant_q[k]}} & {3'(k), held_tag[k]});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) request_valid_q <= 1'b0;
    else        request_valid_q <= request_load || !request_open;
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_load),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_index_q <= selected_index;
    request_id_q    <= selected_id;
  end

  // read address
  // The vertex sits at VBASE + 16 x index. The low four bits of VBASE never
  // carry, and bit 4 of the sum picks the half of the 32-byte beat.
  assign address_sum = vbase + {4'd0, request_index_q};

  always_ff @(posedge clk) begin
    if (!rst_n) arvalid_q <= 1'b0;
    else        arvalid_q <= ar_load || (arvalid_q && !m_axi_arready);
  end

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (ar_load),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    araddr_q <= address_sum[35:1];
    arid_q   <= {request_id_q, address_sum[0]};
  end

  assign m_axi_arid    = arid_q;
  assign m_axi_araddr  = {araddr_q, 5'd0};
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arvalid = arvalid_q && port_rst_n;

  // read data to the fill bus
  // Handshakes are taken from the registers ahead of the port gate. The two
  // differ only while rst_n is low, when every register is being reset or,
  // in the first cycle, about to be, and in the first cycle after release,
  // when the memory side, reset with rst_n, has nothing to send. Reads are counted from registered copies of the
  // handshakes, to keep the port inputs off the counter.
  assign m_axi_rready = rready_q && port_rst_n;
  assign ar_take      = arvalid_q && m_axi_arready;
  assign r_take       = m_axi_rvalid && rready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rready_q      <= 1'b0;
      issued_q      <= 1'b0;
      returned_q    <= 1'b0;
      outstanding_q <= '0;
      fill_valid_q  <= '0;
      error_valid_q <= 1'b0;
    end else begin
      rready_q      <= 1'b1;
      issued_q      <= ar_take;
      returned_q    <= r_take;
      outstanding_q <= outstanding_q + COUNT_BITS'(issued_q) - COUNT_BITS'(returned_q);
      for (int k = 0; k < SLICES; k++) begin
        fill_valid_q[k] <= r_take && m_axi_rid[10:8] == 3'(k);
      end
      error_valid_q <= r_take && (m_axi_rresp != 2'b00 || !m_axi_rlast);
    end
  end

  clock_gate u_fill_gate (
    .clk        (clk),
    .enable     (r_take),
    .test_enable(scan_en),
    .gated_clk  (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_tag_q  <= m_axi_rid[7:1];
    fill_data_q <= m_axi_rid[0] ? m_axi_rdata[223:128] : m_axi_rdata[95:0];
  end

  assign fill_valid  = fill_valid_q;
  assign fill_tag    = fill_tag_q;
  assign fill_data   = fill_data_q;
  assign error_valid = error_valid_q;
  // A read taken in the last cycle is not counted yet.
  assign idle        = full_q == '0 && !request_valid_q && !arvalid_q && !issued_q && outstanding_q == '0 &&
                       fill_valid_q == '0;

  no_stray_read : assert property (@(posedge clk) disable iff (!rst_n)
                                   returned_q |-> outstanding_q != '0);
  no_wrap : assert property (@(posedge clk) disable iff (!rst_n)
                             issued_q |-> outstanding_q != '1);

endmodule
