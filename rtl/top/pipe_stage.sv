// ===========================================================================
// pipe_stage.sv : core clock pipeline register
// ===========================================================================
module pipe_stage #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // unused when RESET is 0
  input  logic             rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) out_data <= '0;
      else        out_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      out_data <= in_data;
    end
  end

endmodule
