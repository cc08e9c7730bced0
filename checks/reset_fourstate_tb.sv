// ===========================================================================
// reset_fourstate_tb.sv : control outputs known after reset
// ===========================================================================
module reset_fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int LITE_RESET_CYCLES = 4;
  localparam int SWEEP_CYCLES      = 512;
  localparam int SETTLE_CYCLES     = 64;
  localparam int REPORT_LIMIT      = 10;
  localparam int TIMEOUT_CYCLES    = 5000;

  localparam logic [15:0] STATUS = 16'h0004;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk      = 1'b0;
  logic lite_clk = 1'b0;

  // the register clock is the core clock divided by two, rising with it
  initial begin
    forever begin
      #0.5;
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #0.5;
      clk      = 1'b0;
    end
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================
  // The resets are asserted from the start and every other input is
  // unknown. Valids and readies go low a few cycles later, and data stays
  // unknown unless a transfer needs it.
  logic         rst_n          = 1'b0;
  logic         lite_rst_n     = 1'b0;
  logic         leaf_valid     = 1'bx;
  logic [127:0] leaf_data      = 'x;
  logic         m_axi_arready  = 1'bx;
  logic [10:0]  m_axi_rid      = 'x;
  logic [255:0] m_axi_rdata    = 'x;
  logic [1:0]   m_axi_rresp    = 'x;
  logic         m_axi_rlast    = 1'bx;
  logic         m_axi_rvalid   = 1'bx;
  logic         m_axi_awready  = 1'bx;
  logic         m_axi_wready   = 1'bx;
  logic [1:0]   m_axi_bresp    = 'x;
  logic         m_axi_bvalid   = 1'bx;
  logic [15:0]  s_axil_awaddr  = 'x;
  logic         s_axil_awvalid = 1'bx;
  logic [31:0]  s_axil_wdata   = 'x;
  logic [3:0]   s_axil_wstrb   = 'x;
  logic         s_axil_wvalid  = 1'bx;
  logic         s_axil_bready  = 1'bx;
  logic [15:0]  s_axil_araddr  = 'x;
  logic         s_axil_arvalid = 1'bx;
  logic         s_axil_rready  = 1'bx;
  logic         scan_en        = 1'bx;
  logic [15:0]  scan_in        = 'x;

  logic         leaf_ready;
  logic         irq_done;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         m_axi_awvalid;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic         s_axil_rvalid;

  bvh_refit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lite_clk      (lite_clk),
    .lite_rst_n    (lite_rst_n),
    .leaf_valid    (leaf_valid),
    .leaf_ready    (leaf_ready),
    .leaf_data     (leaf_data),
    .irq_done      (irq_done),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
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
    .s_axil_bresp  (),
    .s_axil_bvalid (s_axil_bvalid),
    .s_axil_bready (s_axil_bready),
    .s_axil_araddr (s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (s_axil_rvalid),
    .s_axil_rready (s_axil_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  logic [11:0] controls;
  string       names [12] = '{"leaf_ready", "irq_done", "m_axi_arvalid", "m_axi_rready",
                              "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "s_axil_awready",
                              "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};

  assign controls = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                     s_axil_awready, m_axi_bready, m_axi_wvalid, m_axi_awvalid,
                     m_axi_rready, m_axi_arvalid, irq_done, leaf_ready};

  // Every core cycle is judged half a cycle after its edge, once the resets
  // have been held for their minimum length.
  bit checking = 1'b0;
  int checked  = 0;
  int unknown  = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      for (int i = 0; i < 12; i++) begin
        if ($isunknown(controls[11 - i])) begin
          unknown++;
          if (unknown <= REPORT_LIMIT) begin
            $display("cycle %0d: %s is %b", checked, names[11 - i], controls[11 - i]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // A reset is held for its minimum length, which is 8 core cycles for
  // either, the register clock running at half the rate.
  task automatic assert_resets(bit core, bit lite);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (lite) lite_rst_n = 1'b0;
    core_cycles(core ? CORE_RESET_CYCLES : 2 * LITE_RESET_CYCLES);
    release_resets();
  endtask

  task automatic release_resets();
    checking = 1'b1;
    @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
  endtask

  // one register read on the AXI4-Lite port
  task automatic read_register(logic [15:0] address);
    @(negedge clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do @(posedge lite_clk); while (!s_axil_arready);
    #0.25;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    s_axil_rready  = 1'b1;
    do @(posedge lite_clk); while (!s_axil_rvalid);
    #0.25;
    s_axil_rready  = 1'b0;
  endtask

  // a handshake that never ends fails the run
  initial begin
    core_cycles(TIMEOUT_CYCLES);
    $display("FOURSTATE FAIL: time-out after %0d cycles", TIMEOUT_CYCLES);
    $finish;
  end

  initial begin
    // both resets from an unknown state, inputs idle after 4 cycles
    core_cycles(4);
    @(negedge clk);
    leaf_valid     = 1'b0;
    m_axi_arready  = 1'b0;
    m_axi_rvalid   = 1'b0;
    m_axi_awready  = 1'b0;
    m_axi_wready   = 1'b0;
    m_axi_bvalid   = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b0;
    core_cycles(CORE_RESET_CYCLES - 4);
    release_resets();
    core_cycles(SWEEP_CYCLES + SETTLE_CYCLES);

    // a register read, then each reset alone
    read_register(STATUS);
    core_cycles(SETTLE_CYCLES);
    assert_resets(1'b1, 1'b0);
    core_cycles(SWEEP_CYCLES + SETTLE_CYCLES);
    assert_resets(1'b0, 1'b1);
    core_cycles(SETTLE_CYCLES);

    $display("%0d cycles checked, %0d unknown control outputs", checked, unknown);
    if (unknown) begin
      $display("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
