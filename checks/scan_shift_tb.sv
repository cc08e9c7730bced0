// ===========================================================================
// scan_shift_tb.sv : pattern shift through every slice scan chain
// ===========================================================================
module scan_shift_tb #(
  parameter int CHAINS = 12,
  parameter int LIMIT  = 1000
);

  localparam int CYCLES = 2 * LIMIT + 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  bit                pattern  [CHAINS][CYCLES];
  bit                observed [CHAINS][CYCLES];
  int                flops;
  int                total;
  int                length;
  int                failed;
  bit                match;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // shift mode: scan enable high, reset inactive, functional inputs idle
  refit_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .leaf_valid      ('0),
    .leaf_data       ('0),
    .leaf_credit     (),
    .miss_valid      (),
    .miss_ready      ('0),
    .miss_index      (),
    .miss_tag        (),
    .fill_valid      ('0),
    .fill_tag        ('0),
    .fill_data       ('0),
    .upd_out_valid   (),
    .upd_out_data    (),
    .upd_out_credit  ('0),
    .upd_in_valid    ('0),
    .upd_in_data     ('0),
    .upd_in_credit   (),
    .meta_valid      ('0),
    .meta_entry      ('0),
    .meta_data       ('0),
    .cfg_pass_tag    ('0),
    .cfg_start       ('0),
    .cfg_sweep       ('0),
    .stat_idle       (),
    .stat_ready      (),
    .stat_error_valid(),
    .stat_error_code (),
    .stat_error_node ()
  );

  // shift random bits in, record both ends
  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $display("SCAN FAIL: no +flops=N given");
      $finish;
    end
    scan_in = '0;
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][t] = scan_out[k];
        pattern[k][t]  = 1'($urandom);
      end
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][t];
      end
    end

    // Each chain is a shift register of some length whose output is its
    // input delayed by that length and inverted once per flop, at the QN
    // of each SDFH. The shortest length that explains every bit seen after
    // it is the chain's.
    total  = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length = 0;
      for (int d = 1; d <= LIMIT && length == 0; d++) begin
        match = 1'b1;
        for (int t = d; t < CYCLES && match; t++) begin
          if (observed[k][t] != (pattern[k][t - d] ^ d[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          length = d;
        end
      end
      if (length == 0) begin
        $display("chain %0d: scan_out[%0d] never returns scan_in[%0d] within %0d flops", k, k, k, LIMIT);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, scan_out %0s", k, length, length % 2 ? "inverted" : "not inverted");
      end
      total += length;
    end

    if (total != flops) begin
      $display("chains hold %0d flops, the netlist %0d scan flops", total, flops);
      failed++;
    end
    if (failed) begin
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
