// ===========================================================================
// scan_shift_top_tb.sv : pattern shift through every top scan chain
// ===========================================================================
module scan_shift_top_tb #(
  parameter int          CHAINS      = 16,
  parameter logic [31:0] LITE_CHAINS = 32'h8000,
  parameter int          MARGIN      = 64
);

  logic              clk      = 1'b0;
  logic              lite_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  int                length   [CHAINS];
  bit                inverted [CHAINS];
  int                divider  [CHAINS];
  bit                pattern  [CHAINS][$];
  bit                observed [CHAINS][$];
  bit                unknown  [CHAINS][$];
  int                flops;
  int                longest;
  int                cycles;
  int                total;
  int                failed;
  int                value;
  int                mismatches;
  int                first;
  int                blanks;
  int                source;
  int                delay;
  bit                flipped;
  bit                match;

  // shift clocks, 100 MHz and half of it
  always #5 clk = ~clk;

  // lite_clk rises with every second rising edge of clk
  initial begin
    #5;
    forever begin
      lite_clk = ~lite_clk;
      #10;
    end
  end

  // shift mode: scan enable high, both resets inactive, functional inputs idle
  bvh_refit dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .lite_clk      (lite_clk),
    .lite_rst_n    (1'b1),
    .leaf_valid    ('0),
    .leaf_ready    (),
    .leaf_data     ('0),
    .irq_done      (),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arvalid (),
    .m_axi_arready ('0),
    .m_axi_rid     ('0),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   ('0),
    .m_axi_rvalid  ('0),
    .m_axi_rready  (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awvalid (),
    .m_axi_awready ('0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  ('0),
    .m_axi_bresp   ('0),
    .m_axi_bvalid  ('0),
    .m_axi_bready  (),
    .s_axil_awaddr ('0),
    .s_axil_awvalid('0),
    .s_axil_awready(),
    .s_axil_wdata  ('0),
    .s_axil_wstrb  ('0),
    .s_axil_wvalid ('0),
    .s_axil_wready (),
    .s_axil_bresp  (),
    .s_axil_bvalid (),
    .s_axil_bready ('0),
    .s_axil_araddr ('0),
    .s_axil_arvalid('0),
    .s_axil_arready(),
    .s_axil_rdata  (),
    .s_axil_rresp  (),
    .s_axil_rvalid (),
    .s_axil_rready ('0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------------
  // Chain lengths and polarities traced in the netlist
  // ------------------------------------------------------------------------
  task automatic read_plan();
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("chains: no +flops=N given");
      failed++;
    end
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", k), value)) begin
        $display("chain %0d: no +length%0d=N or +inverted%0d=N given", k, k, k);
        failed++;
      end
      inverted[k] = value != 0;
      divider[k]  = LITE_CHAINS[k] ? 2 : 1;
      if (length[k] > longest) longest = length[k];
    end
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (divider[k] * (length[k] + longest + MARGIN) > cycles) begin
        cycles = divider[k] * (length[k] + longest + MARGIN);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------
  // Every chain takes a new random bit at each edge of its own clock. The
  // lite chains are driven and read on every second cycle of clk, so that
  // one rising edge of lite_clk falls between two of their samples.
  task automatic shift();
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t % divider[k] == 0) begin
          observed[k].push_back(scan_out[k] === 1'b1);
          unknown[k].push_back($isunknown(scan_out[k]));
          pattern[k].push_back(1'($urandom));
          scan_in[k] = pattern[k][$];
        end
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------------
  // Each bit must come out exactly the traced length later, inverted when
  // the chain holds an odd number of inversions. A chain with no traced
  // length is still read for unknown bits once the longest chain is flushed.
  task automatic check(int k);
    mismatches = 0;
    blanks     = 0;
    first      = -1;
    for (int s = length[k] > 0 ? length[k] : longest; s < observed[k].size(); s++) begin
      if (unknown[k][s]) begin
        blanks++;
      end else if (length[k] > 0 && observed[k][s] != (pattern[k][s - length[k]] ^ inverted[k])) begin
        mismatches++;
        if (first < 0) first = s - length[k];
      end
    end

    if (length[k] > 0 && mismatches == 0 && blanks == 0) begin
      $display("chain %0d: %0d flops, scan_out %0s, %0d bits checked", k, length[k],
               inverted[k] ? "inverted" : "not inverted", observed[k].size() - length[k]);
      return;
    end
    failed++;
    if (length[k] == 0) begin
      $display("chain %0d: no length traced in the netlist", k);
    end
    if (blanks > 0) begin
      $display("chain %0d: scan_out[%0d] unknown in %0d of %0d shifts", k, k, blanks,
               observed[k].size() - (length[k] > 0 ? length[k] : longest));
    end
    if (mismatches > 0) begin
      $display("chain %0d: %0d of %0d bits wrong after %0d shifts, first the bit shifted in at %0d", k,
               mismatches, observed[k].size() - length[k], length[k], first);
    end
    explain(k);
  endtask

  // what a failing output follows instead
  task automatic explain(int k);
    source = -1;
    for (int j = 0; j < CHAINS && source < 0; j++) begin
      if (divider[j] != divider[k]) continue;
      for (int d = 1; d + MARGIN <= observed[k].size() && source < 0; d++) begin
        for (int p = 0; p < 2 && source < 0; p++) begin
          match = 1'b1;
          for (int s = d; s < observed[k].size() && match; s++) begin
            if (unknown[k][s] || observed[k][s] != (pattern[j][s - d] ^ p[0])) match = 1'b0;
          end
          if (match) begin
            source  = j;
            delay   = d;
            flipped = p[0];
          end
        end
      end
    end
    if (source >= 0) begin
      $display("chain %0d: scan_out[%0d] carries scan_in[%0d] after %0d shifts, %0s", k, k, source, delay,
               flipped ? "inverted" : "not inverted");
    end else begin
      $display("chain %0d: scan_out[%0d] follows no scan input", k, k);
    end
  endtask

  initial begin
    failed = 0;
    read_plan();
    if (failed == 0) begin
      shift();
      total = 0;
      for (int k = 0; k < CHAINS; k++) begin
        check(k);
        total += length[k];
      end
      if (total != flops) begin
        $display("chains hold %0d flops, the netlists %0d scan flops", total, flops);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
