// ===========================================================================
// latency_tb.sv : completion latency from child slice to parent slice
// ===========================================================================
module refit_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLICES = 6;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns  = 1.0;
  logic clk        = 1'b0;
  logic lite_clk   = 1'b0;
  logic rst_n      = 1'b1;
  logic lite_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  logic         leaf_valid = 1'b0;
  logic         leaf_ready;
  logic [127:0] leaf_data  = '0;
  logic         irq_done;

  logic [10:0]  m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [10:0]  m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic [15:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [15:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [15:0]  scan_out;

  bvh_refit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lite_clk      (lite_clk),
    .lite_rst_n    (lite_rst_n),
    .leaf_valid    (leaf_valid),
    .leaf_ready    (leaf_ready),
    .leaf_data     (leaf_data),
    .irq_done      (irq_done),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .s_axil_awaddr (s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata  (s_axil_wdata),
    .s_axil_wstrb  (s_axil_wstrb),
    .s_axil_wvalid (s_axil_wvalid),
    .s_axil_wready (s_axil_wready),
    .s_axil_bresp  (s_axil_bresp),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (s_axil_rdata),
    .s_axil_rresp  (s_axil_rresp),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  axi_memory u_memory (
    .clk    (clk),
    .rst_n  (rst_n),
    .arid   (m_axi_arid),
    .araddr (m_axi_araddr),
    .arlen  (m_axi_arlen),
    .arsize (m_axi_arsize),
    .arburst(m_axi_arburst),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .rid    (m_axi_rid),
    .rdata  (m_axi_rdata),
    .rresp  (m_axi_rresp),
    .rlast  (m_axi_rlast),
    .rvalid (m_axi_rvalid),
    .rready (m_axi_rready),
    .awaddr (m_axi_awaddr),
    .awlen  (m_axi_awlen),
    .awsize (m_axi_awsize),
    .awburst(m_axi_awburst),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .wdata  (m_axi_wdata),
    .wstrb  (m_axi_wstrb),
    .wlast  (m_axi_wlast),
    .wvalid (m_axi_wvalid),
    .wready (m_axi_wready),
    .bresp  (m_axi_bresp),
    .bvalid (m_axi_bvalid),
    .bready (m_axi_bready)
  );

  axil_master u_lite (
    .clk       (clk),
    .rst_n     (rst_n),
    .lite_clk  (lite_clk),
    .lite_rst_n(lite_rst_n),
    .awaddr    (s_axil_awaddr),
    .awvalid   (s_axil_awvalid),
    .awready   (s_axil_awready),
    .wdata     (s_axil_wdata),
    .wstrb     (s_axil_wstrb),
    .wvalid    (s_axil_wvalid),
    .wready    (s_axil_wready),
    .bresp     (s_axil_bresp),
    .bvalid    (s_axil_bvalid),
    .bready    (s_axil_bready),
    .araddr    (s_axil_araddr),
    .arvalid   (s_axil_arvalid),
    .arready   (s_axil_arready),
    .rdata     (s_axil_rdata),
    .rresp     (s_axil_rresp),
    .rvalid    (s_axil_rvalid),
    .rready    (s_axil_rready)
  );

  // ==========================================================================
  // Probes on the node update registers
  // ==========================================================================
  longint cycle       = 0;
  int     child_slice = -1;
  int     child_entry = -1;
  int     parent_slice = -1;
  int     parent_entry = -1;
  longint completed_at = -1;
  longint arrived_at   = -1;

  always @(posedge clk) cycle <= cycle + 1;

  for (genvar k = 0; k < SLICES; k++) begin : g_probe
    always @(posedge clk) begin
      if (k == child_slice && completed_at < 0 &&
          dut.g_slice[k].u_slice.u_node_update.result_valid_q &&
          dut.g_slice[k].u_slice.u_node_update.result_complete_q &&
          int'(dut.g_slice[k].u_slice.u_node_update.result_node_q) == child_entry)
        completed_at = cycle;
      if (k == parent_slice && completed_at >= 0 && arrived_at < 0 &&
          dut.g_slice[k].u_slice.u_node_update.arrival_valid_q &&
          int'(dut.g_slice[k].u_slice.u_node_update.arrival_node_q) == parent_entry)
        arrived_at = cycle;
    end
  end

  // ==========================================================================
  // Passes of one triangle, one pair of slices at a time
  // ==========================================================================
  int failures = 0;

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit         done;
    u_lite.write(address, data, 4'hF, response, done);
    if (!done || response !== 2'b00) begin
      failures++;
      $display("ERROR write of %h to %h: done %b response %b", data, address, done, response);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    logic [1:0]  response;
    bit          done;
    repeat (200) begin
      u_lite.read(16'h0004, status, response, done);
      if (done && status[0] === 1'b0) return;
    end
    failures++;
    $display("ERROR unit still busy");
  endtask

  task automatic measure(int source, int target, int limit);
    int   leaf   = source * 256 + 16 + target;
    int   parent = target * 256 + 64 + source;
    bit   seen   = 1'b0;
    // parent: root, one child; leaf: one triangle, slot 0 of the parent
    reg_write(16'h2000 + 16'(4 * parent), {15'd0, 3'd1, 1'b1, 2'd0, 11'd0});
    reg_write(16'h2000 + 16'(4 * leaf), {15'd0, 3'd1, 1'b0, 2'd0, 11'(parent)});
    child_slice  = source;
    child_entry  = leaf % 256;
    parent_slice = target;
    parent_entry = parent % 256;
    completed_at = -1;
    arrived_at   = -1;
    reg_write(16'h0000, 32'h1);
    @(negedge clk);
    leaf_data  = {32'(leaf), 32'd3, 32'd2, 32'd1};
    leaf_valid = 1'b1;
    do @(posedge clk); while (leaf_ready !== 1'b1);
    @(negedge clk);
    leaf_valid = 1'b0;
    repeat (2000) begin
      @(posedge clk);
      if (irq_done === 1'b1) begin
        seen = 1'b1;
        break;
      end
    end
    if (!seen || completed_at < 0 || arrived_at < 0) begin
      failures++;
      $display("ERROR slice %0d to slice %0d: pass end %b, completion %0d, arrival %0d", source, target, seen,
               completed_at, arrived_at);
    end else begin
      $display("LATENCY slice %0d to slice %0d: %0d cycles", source, target, arrived_at - completed_at);
      if (arrived_at - completed_at > limit) begin
        failures++;
        $display("ERROR slice %0d to slice %0d takes %0d cycles, limit %0d", source, target,
                 arrived_at - completed_at, limit);
      end
    end
  endtask

  initial begin
    int limit;
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    limit      = 6;
    void'($value$plusargs("limit=%d", limit));
    u_memory.read_latency = 2;
    for (int k = 1; k <= 3; k++) u_memory.poke_vertex(40'(16 * k), {32'(k), 32'(2 * k), 32'(3 * k)});
    repeat (12) @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    wait_idle();
    reg_write(16'h0018, 32'h0010_0000);

    // uncontended, from every slice to every slice
    for (int source = 0; source < SLICES; source++)
      for (int target = 0; target < SLICES; target++)
        measure(source, target, limit);
    if (failures == 0) $display("LATENCY PASS");
    else $display("LATENCY FAIL");
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > 200_000) begin
      $display("ERROR watchdog");
      $display("LATENCY FAIL");
      $finish;
    end
  end

endmodule
