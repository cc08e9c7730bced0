// ===========================================================================
// ack_error_tb.sv : ACK clearing ERROR in revision B's metal change
// ===========================================================================
module ack_error_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map and fields
  localparam logic [15:0] CTRL     = 16'h0000;
  localparam logic [15:0] STATUS   = 16'h0004;
  localparam logic [15:0] PASS_TAG = 16'h0008;
  localparam logic [15:0] ERR_NODE = 16'h000C;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP  = 32'h2;
  localparam logic [31:0] ACK   = 32'h4;

  localparam int BUSY    = 0;
  localparam int ERROR   = 2;
  localparam int DISCARD = 3;
  localparam int SWEEP   = 4;

  // leaf IDs that end a pass with error 3
  localparam logic [31:0] LEAF_SLICE_6  = 32'h0000_06A0;
  localparam logic [31:0] LEAF_HIGH_BIT = 32'h0010_0105;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int HELD_RUN_CYCLES   = 12;
  localparam int IRQ_LATENCY       = 2;

  // ==========================================================================
  // Clocks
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

  // No pass of the test takes a triangle, so the AXI4 port stays quiet and
  // is answered by nothing.
  assign m_axi_arready = 1'b0;
  assign m_axi_rid     = '0;
  assign m_axi_rdata   = '0;
  assign m_axi_rresp   = 2'b00;
  assign m_axi_rlast   = 1'b0;
  assign m_axi_rvalid  = 1'b0;
  assign m_axi_awready = 1'b0;
  assign m_axi_wready  = 1'b0;
  assign m_axi_bresp   = 2'b00;
  assign m_axi_bvalid  = 1'b0;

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
  // Port watch
  // ==========================================================================
  // Every output comes from a register, so the ports are read at the falling
  // edge. A write is taken at the register-clock edge that follows a falling
  // core edge with both handshakes offered and ready.
  longint cycle         = 0;
  bit     irq_seen      = 1'b0;
  bit     bvalid_seen   = 1'b0;
  longint irq_rises [$];
  longint irq_falls [$];
  longint write_taken   = -1;
  longint response_rise = -1;
  longint release_cycle = -1;
  bit     axi_seen      = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (irq_done === 1'b1 && !irq_seen) irq_rises.push_back(cycle);
    if (irq_done !== 1'b1 && irq_seen) irq_falls.push_back(cycle);
    irq_seen = irq_done === 1'b1;
    if (lite_clk === 1'b0 && s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid &&
        s_axil_wready === 1'b1)
      write_taken = cycle;
    if (s_axil_bvalid === 1'b1 && !bvalid_seen) response_rise = cycle;
    bvalid_seen = s_axil_bvalid === 1'b1;
    if (m_axi_arvalid === 1'b1 || m_axi_awvalid === 1'b1 || m_axi_wvalid === 1'b1) axi_seen = 1'b1;
  end

  // ==========================================================================
  // Checks and register access
  // ==========================================================================
  int    failures  = 0;
  int    idle_acks = 0;
  string case_name = "";

  function automatic void fail(string text);
    failures++;
    $display("ERROR cycle %0d [%s] %s", cycle, case_name, text);
  endfunction

  function automatic string status_text(logic [31:0] status);
    return $sformatf("%h (BUSY %b DONE %b ERROR %b DISCARD %b SWEEP %b ERR_CODE %0d)", status, status[0],
                     status[1], status[2], status[3], status[4], status[10:8]);
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    bit         done;
    u_lite.write(address, data, 4'hF, response, done);
    if (!done || response !== 2'b00)
      fail($sformatf("write of %h to %h: done %b response %b", data, address, done, response));
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         done;
    u_lite.read(address, data, response, done);
    if (!done || response !== 2'b00)
      fail($sformatf("read of %h: done %b response %b", address, done, response));
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

  task automatic expect_status(logic [31:0] expected, string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status !== expected)
      fail($sformatf("%s: STATUS %s, expected %s", what, status_text(status), status_text(expected)));
  endtask

  task automatic wait_idle(int limit, string what);
    logic [31:0] status;
    longint      begin_cycle = cycle;
    forever begin
      reg_read(STATUS, status);
      if (status[BUSY] === 1'b0) return;
      if (cycle - begin_cycle > limit) begin
        fail($sformatf("%s: still busy after %0d cycles, STATUS %s", what, limit, status_text(status)));
        return;
      end
    end
  endtask

  task automatic wait_irq(int limit, string what);
    repeat (limit) begin
      if (irq_done === 1'b1) return;
      @(negedge clk);
    end
    fail($sformatf("%s: irq_done did not rise within %0d cycles", what, limit));
  endtask

  // one beat on the leaf-work stream; leaf_ready is read at the falling
  // edge, where it holds for the rising edge that takes the beat
  task automatic send_beat(logic [31:0] leaf);
    bit ready;
    int waited = 0;
    @(negedge clk);
    leaf_data  = {leaf, 32'd3, 32'd2, 32'd1};
    leaf_valid = 1'b1;
    do begin
      ready = leaf_ready === 1'b1;
      @(negedge clk);
      waited++;
    end while (!ready && waited < 200);
    leaf_valid = 1'b0;
    if (!ready) fail($sformatf("beat for leaf %h not taken", leaf));
  endtask

  // the number of irq_done edges since a mark
  function automatic int rises_since(int mark);
    return irq_rises.size() - mark;
  endfunction

  function automatic int falls_since(int mark);
    return irq_falls.size() - mark;
  endfunction

  // A write with ACK that finds the unit idle clears ERROR and keeps
  // ERR_CODE and ERR_NODE. irq_done stays high until the write is taken and
  // falls at most two cycles after its response rises.
  task automatic ack_while_idle(logic [31:0] command, logic [2:0] code, logic [31:0] node, string what);
    int falls = irq_falls.size();
    idle_acks++;
    if (irq_done !== 1'b1) fail($sformatf("%s: irq_done low before the write", what));
    reg_write(CTRL, command);
    repeat (IRQ_LATENCY + 1) @(negedge clk);
    expect_status({21'd0, code, 8'h00}, $sformatf("%s, ERROR cleared by ACK while idle", what));
    expect_reg(ERR_NODE, node, {what, ", ERR_NODE"});
    if (falls_since(falls) != 1 || irq_done !== 1'b0) begin
      fail($sformatf("%s: irq_done %b with %0d falls after ACK while idle, expected low after one fall", what,
                     irq_done, falls_since(falls)));
    end else begin
      $display("%s: write taken at %0d, response at %0d, irq_done low from %0d", what, write_taken,
               response_rise, irq_falls[falls]);
      if (irq_falls[falls] <= write_taken || irq_falls[falls] > response_rise + IRQ_LATENCY)
        fail($sformatf("%s: irq_done fell at %0d, outside %0d to %0d after ACK while idle", what,
                       irq_falls[falls], write_taken + 1, response_rise + IRQ_LATENCY));
    end
  endtask

  // An error of the stream: DISCARD, then ACK while busy starts the drain
  // and leaves ERROR set, with irq_done high throughout.
  task automatic error_pass(logic [31:0] leaf, string what);
    int          rises;
    int          falls;
    logic [31:0] status;
    reg_write(CTRL, START);
    repeat (IRQ_LATENCY + 1) @(negedge clk);
    if (irq_done !== 1'b0) fail($sformatf("%s: irq_done high after START", what));
    rises = irq_rises.size();
    falls = irq_falls.size();
    send_beat(leaf);
    wait_irq(200, what);
    expect_status(32'h30D, {what, ", in DISCARD"});
    expect_reg(ERR_NODE, leaf, {what, ", ERR_NODE"});
    reg_write(CTRL, ACK);
    wait_idle(2000, {what, ", drain"});
    expect_status(32'h304, {what, ", ACK in DISCARD and the drain"});
    expect_reg(ERR_NODE, leaf, {what, ", ERR_NODE after the drain"});
    if (rises_since(rises) != 1 || falls_since(falls) != 0 || irq_done !== 1'b1)
      fail($sformatf("%s: irq_done %b with %0d rises and %0d falls from the error to the end of the drain", what,
                     irq_done, rises_since(rises), falls_since(falls)));
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // Both resets fall before the first clock edge, so that their
  // synchronisers are cleared at once and no register starts unknown.
  task automatic power_up();
    case_name = "power_up";
    #(period_ns / 4.0);
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    wait_idle(4000, "sweep after power-up");
    expect_status(32'h0, "after the sweep");
    if (irq_done !== 1'b0) fail("irq_done high after power-up");
  endtask

  // error pass with ACK in DISCARD, then ACK while idle
  task automatic case_error_then_ack();
    case_name = "error_ack_in_discard_then_idle";
    error_pass(LEAF_SLICE_6, "error 3");
    ack_while_idle(ACK, 3'd3, LEAF_SLICE_6, "second ACK");
  endtask

  // STOP and ACK in one write while idle: STOP does nothing, ACK clears
  task automatic case_stop_ack_idle();
    case_name = "stop_with_ack_while_idle";
    error_pass(LEAF_HIGH_BIT, "error 3");
    ack_while_idle(STOP | ACK, 3'd3, LEAF_HIGH_BIT, "STOP with ACK");
    expect_reg(PASS_TAG, 32'd2, "PASS_TAG");
  endtask

  // STOP and ACK in one write during a pass: DISCARD and the drain at once
  task automatic case_stop_ack_running();
    int rises;
    int falls;
    case_name = "stop_with_ack_during_a_pass";
    reg_write(CTRL, START);
    repeat (IRQ_LATENCY + 1) @(negedge clk);
    if (irq_done !== 1'b0) fail("irq_done high after START");
    expect_status(32'h001, "pass running");
    repeat (40) @(negedge clk);
    rises = irq_rises.size();
    falls = irq_falls.size();
    reg_write(CTRL, STOP | ACK);
    wait_idle(2000, "drain");
    expect_status(32'h704, "after the drain");
    expect_reg(ERR_NODE, 32'd0, "ERR_NODE");
    if (rises_since(rises) != 1 || falls_since(falls) != 0 || irq_done !== 1'b1)
      fail($sformatf("irq_done %b with %0d rises and %0d falls from the STOP to the end of the drain", irq_done,
                     rises_since(rises), falls_since(falls)));
    ack_while_idle(ACK, 3'd7, 32'd0, "ACK after the drain");
  endtask

  // START, STOP and ACK in one write while idle: the pass starts, stops and
  // drains, and ERROR stays set, whatever STATUS was before
  task automatic case_start_stop_ack();
    logic [31:0] tag;
    int          falls;
    case_name = "start_stop_ack_while_idle";
    for (int round = 0; round < 2; round++) begin
      string what = round == 0 ? "from ERROR clear" : "from ERROR set";
      reg_read(PASS_TAG, tag);
      falls = irq_falls.size();
      reg_write(CTRL, START | STOP | ACK);
      wait_idle(2000, {what, ", drain"});
      expect_status(32'h704, {what, ", after the drain"});
      expect_reg(PASS_TAG, tag + 1, {what, ", PASS_TAG"});
      if (falls_since(falls) != 0 || irq_done !== 1'b1)
        fail($sformatf("%s: irq_done %b with %0d falls from the write to the end of the drain", what, irq_done,
                       falls_since(falls)));
    end
    ack_while_idle(ACK, 3'd7, 32'd0, "ACK after the drain");
  endtask

  // An error reported in the cycles around an ACK of a running pass. ACK
  // while busy never clears ERROR, whichever comes first. An ACK taken
  // before the error leaves the unit in DISCARD, which then needs a second
  // ACK. That ACK is written only while DISCARD is set, because one that
  // found the drain over would clear ERROR. On the RTL the offsets put the
  // error from two cycles before the ACK's core cycle to nine after it.
  task automatic case_ack_meets_error(int offsets);
    logic [31:0] status;
    int          falls;
    case_name = "ack_meets_error";
    for (int offset = 0; offset < offsets; offset++) begin
      string what = $sformatf("beat %0d cycles after the ACK is offered", offset);
      reg_write(CTRL, START);
      repeat (IRQ_LATENCY + 1) @(negedge clk);
      falls = irq_falls.size();
      fork
        reg_write(CTRL, ACK);
        begin
          repeat (offset) @(negedge clk);
          send_beat(LEAF_SLICE_6);
        end
      join
      wait_irq(200, what);
      reg_read(STATUS, status);
      if (status[ERROR] !== 1'b1 || status[10:8] !== 3'd3)
        fail($sformatf("%s: STATUS %s, expected ERROR with ERR_CODE 3", what, status_text(status)));
      if (status[DISCARD] === 1'b1) reg_write(CTRL, ACK);
      wait_idle(2000, {what, ", drain"});
      expect_status(32'h304, {what, ", after the drain"});
      if (falls_since(falls) != 0 || irq_done !== 1'b1)
        fail($sformatf("%s: irq_done %b with %0d falls after the ACK", what, irq_done, falls_since(falls)));
    end
    ack_while_idle(ACK, 3'd3, LEAF_SLICE_6, "ACK after the last drain");
  endtask

  // A STOP taken on the register side just before rst_n falls is held and
  // acts in the sweep after the reset.
  task automatic case_held_stop();
    logic [1:0]  response;
    bit          done;
    logic [31:0] status;
    int          rises;
    int          falls;
    case_name = "stop_held_across_core_reset";
    fork
      u_lite.write(CTRL, STOP, 4'hF, response, done);
      begin
        write_taken = -1;
        wait (write_taken >= 0);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    if (!done || response !== 2'b00) fail($sformatf("held STOP: done %b response %b", done, response));
    expect_status(32'h71D, "in the sweep");
    forever begin
      reg_read(STATUS, status);
      if (status[SWEEP] !== 1'b1 || cycle - release_cycle > 4000) break;
    end
    if (status !== 32'h70D) fail($sformatf("after the sweep: STATUS %s, expected %s", status_text(status),
                                           status_text(32'h70D)));
    if (irq_rises.size() == 0 || irq_rises[$] <= release_cycle || irq_rises[$] > release_cycle + HELD_RUN_CYCLES)
      fail($sformatf("irq_done did not rise within %0d cycles of the release at %0d", HELD_RUN_CYCLES,
                     release_cycle));
    rises = irq_rises.size();
    falls = irq_falls.size();
    reg_write(CTRL, ACK);
    wait_idle(2000, "drain");
    expect_status(32'h704, "ACK, after the drain");
    if (rises_since(rises) != 0 || falls_since(falls) != 0 || irq_done !== 1'b1)
      fail($sformatf("irq_done %b with %0d rises and %0d falls from the ACK to the end of the drain", irq_done,
                     rises_since(rises), falls_since(falls)));
    ack_while_idle(ACK, 3'd7, 32'd0, "second ACK");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    automatic int offsets = 12;
    void'($value$plusargs("offsets=%d", offsets));
    power_up();
    case_error_then_ack();
    case_stop_ack_idle();
    case_stop_ack_running();
    case_start_stop_ack();
    case_ack_meets_error(offsets);
    case_held_stop();
    case_name = "end";
    if (axi_seen) fail("AXI4 request seen, where no pass takes a triangle");
    if (u_lite.violations != 0) fail($sformatf("%0d AXI4-Lite protocol errors", u_lite.violations));
    $display("ack error test: %0d ACK writes while idle, %0d failures, %0d cycles", idle_acks, failures, cycle);
    if (failures == 0) begin
      $display("ERRATUM PASS");
      $finish;
    end
    $display("ERRATUM FAIL");
    $fatal(1, "ACK error test failed");
  end

  initial begin
    #(200_000.0 * period_ns);
    $display("ERROR watchdog at cycle %0d", cycle);
    $display("ERRATUM FAIL");
    $fatal(1, "ACK error test did not finish");
  end

endmodule
