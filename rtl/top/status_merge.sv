// ===========================================================================
// status_merge.sv : slice and hub status gathered at the hub
// ===========================================================================
module status_merge
  import refit_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [SLICES-1:0]      stat_idle,
  input  logic [SLICES-1:0]      stat_ready,
  input  logic [SLICES-1:0]      stat_error_valid,
  input  logic [SLICES-1:0][2:0] stat_error_code,
  input  logic [SLICES-1:0][7:0] stat_error_node,

  input  logic                   hub_idle,
  input  logic                   steer_error_valid,
  input  logic [31:0]            steer_error_node,
  input  logic                   crossbar_error_valid,
  input  logic [31:0]            crossbar_error_node,
  input  logic                   read_error_valid,
  input  logic                   write_error_valid,

  output logic                   all_idle,
  output logic                   all_ready,
  output logic                   error_valid,
  output logic [2:0]             error_code,
  output logic [31:0]            error_node
);

  logic [SLICES-1:0]      idle_q;
  logic [SLICES-1:0]      ready_q;
  logic [SLICES-1:0]      error_valid_q;
  logic [SLICES-1:0][2:0] error_code_q;
  logic [SLICES-1:0][7:0] error_node_q;
  logic                   hub_idle_q;

  // hub input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q        <= '0;
      ready_q       <= '0;
      error_valid_q <= '0;
      hub_idle_q    <= 1'b0;
    end else begin
      idle_q        <= stat_idle;
      ready_q       <= stat_ready;
      error_valid_q <= stat_error_valid;
      hub_idle_q    <= hub_idle;
    end
  end

  always_ff @(posedge clk) begin
    error_code_q <= stat_error_code;
    error_node_q <= stat_error_node;
  end

  assign all_idle  = &idle_q && hub_idle_q;
  assign all_ready = &ready_q;

  // error select
  // Only the first error of a pass is kept, so errors of one cycle are taken
  // in a fixed order and the rest are dropped.
  always_comb begin
    error_valid = 1'b1;
    error_code  = 3'd0;
    error_node  = 32'd0;
    if (steer_error_valid) begin
      error_code = ERR_LEAF_ID;
      error_node = steer_error_node;
    end else if (crossbar_error_valid) begin
      error_code = ERR_PARENT_ID;
      error_node = crossbar_error_node;
    end else if (read_error_valid) begin
      error_code = ERR_AXI_READ;
    end else if (write_error_valid) begin
      error_code = ERR_AXI_WRITE;
    end else begin
      error_valid = 1'b0;
      for (int k = SLICES - 1; k >= 0; k--) begin
        if (error_valid_q[k]) begin
          error_valid = 1'b1;
          error_code  = error_code_q[k];
          error_node  = {21'd0, 3'(k), error_node_q[k]};
        end
      end
    end
  end

endmodule
