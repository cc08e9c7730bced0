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

  logic [SLICES-1:0]      grant;
  logic [RECORD_BITS-1:0] selected;
  logic [2:0]             selected_slice;
  logic                   aw_open;
  logic                   aw_load;
  logic                   w_done;
  logic                   a_done;
  logic                   stage_open;
  logic                   room;
  logic                   load;
  logic                   b_take;
  logic                   stage_clk;
  logic                   address_clk;

  logic                   w_pending_q;
  logic                   a_pending_q;
  logic                   stage_triangle_q;
  logic [10:0]            stage_node_q;
  logic [1:0]             stage_slot_q;
  logic [31:0]            stage_reference_q;
  logic [BOX_BITS-1:0]    stage_box_q;
  logic                   awvalid_q;
  logic [39:0]            awaddr_q;
  logic                   bready_q;
  logic [COUNT_BITS-1:0]  outstanding_q;
  logic                   error_valid_q;

  // record select
  round_robin #(.REQUESTERS(SLICES)) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(record_valid),
    .advance(load),
    .grant  (grant)
  );

  always_comb begin
    selected       = '0;
    selected_slice = '0;
    for (int k = 0; k < SLICES; k++) begin
      selected       = selected | ({RECORD_BITS{grant[k]}} & record_data[k]);
      selected_slice = selected_slice | ({3{grant[k]}} & 3'(k));
    end
  end

  // staging register
  // W leaves straight from the staging register, one cycle ahead of its AW,
  // so that a record can be taken every cycle without a second data register.
  assign aw_open    = !awvalid_q || m_axi_awready;
  assign aw_load    = a_pending_q && aw_open;
  assign w_done     = !w_pending_q || m_axi_wready;
  assign a_done     = !a_pending_q || aw_load;
  assign stage_open = w_done && a_done;
  assign room       = outstanding_q != '1;
  assign load       = stage_open && room && |record_valid;
  assign record_pop = load ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_pending_q <= 1'b0;
      a_pending_q <= 1'b0;
      awvalid_q   <= 1'b0;
    end else begin
      w_pending_q <= load || !w_done;
      a_pending_q <= load || !a_done;
      awvalid_q   <= aw_load || !aw_open;
    end
  end

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_triangle_q  <= selected[0];
    stage_node_q      <= {selected_slice, selected[8:1]};
    stage_slot_q      <= selected[10:9];
    stage_reference_q <= selected[42:11];
    stage_box_q       <= selected[234:43];
  end

  // write address
  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (aw_load),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    awaddr_q <= rbase + {22'd0, stage_node_q, stage_slot_q, 5'd0};
  end

  assign m_axi_awaddr  = awaddr_q;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awvalid = awvalid_q && port_rst_n;

  // write data
  assign m_axi_wdata  = {stage_triangle_q, 19'd0, pass_tag, stage_reference_q, stage_box_q};
  assign m_axi_wstrb  = '1;
  assign m_axi_wlast  = 1'b1;
  assign m_axi_wvalid = w_pending_q && port_rst_n;

  // responses
  // The handshake is taken ahead of the port gate, as in the read master.
  assign m_axi_bready = bready_q && port_rst_n;
  assign b_take       = m_axi_bvalid && bready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q      <= 1'b0;
      outstanding_q <= '0;
      error_valid_q <= 1'b0;
    end else begin
      bready_q      <= 1'b1;
      outstanding_q <= outstanding_q + COUNT_BITS'(load) - COUNT_BITS'(b_take);
      error_valid_q <= b_take && m_axi_bresp != 2'b00;
    end
  end

  assign error_valid = error_valid_q;
  assign idle        = !w_pending_q && !a_pending_q && !awvalid_q && outstanding_q == '0;

  no_stray_response : assert property (@(posedge clk) disable iff (!rst_n)
                                       b_take |-> outstanding_q != '0);

endmodule
