// ===========================================================================
// update_hub.sv : slice link buffers, credits and crossbar
// ===========================================================================
module update_hub
  import refit_pkg::*;
#(
  parameter int RECORD_BITS     = 235,
  parameter int COMPLETION_BITS = 210
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [SLICES-1:0]                  upd_out_valid,
  input  logic [SLICES-1:0][OUT_BITS-1:0]    upd_out_data,
  output logic [SLICES-1:0][1:0]             upd_out_credit,
  output logic [SLICES-1:0]                  upd_in_valid,
  output logic [SLICES-1:0][IN_BITS-1:0]     upd_in_data,
  input  logic [SLICES-1:0]                  upd_in_credit,

  output logic [SLICES-1:0]                  record_valid,
  output logic [SLICES-1:0][RECORD_BITS-1:0] record_data,
  input  logic [SLICES-1:0]                  record_pop,

  output logic                               root_valid,
  output logic [BOX_BITS-1:0]                root_box,
  output logic                               error_valid,
  output logic [31:0]                        error_node,
  output logic                               idle
);

  logic [SLICES-1:0][SLICES+1:0]          completion_target;
  logic [SLICES-1:0][COMPLETION_BITS-1:0] completion_data;
  logic [SLICES-1:0]                      completion_pop;
  logic [SLICES-1:0]                      record_empty;
  logic [SLICES-1:0]                      completion_empty;
  logic [SLICES-1:0][1:0]                 credit_q;
  logic                                   crossbar_idle;

  // link buffers
  // A message lands straight in its class's buffer, the hub input register of
  // the completion path. A completion's target is decoded as it lands and
  // kept in the buffer's flags, so that the crossbar arbitrates on registers:
  // bits 5:0 request the crossbar outputs, bit 6 marks a root completion and
  // bit 7 an invalid parent ID. A root completion also requests output 0,
  // whose arbiter and register it borrows.
  for (genvar k = 0; k < SLICES; k++) begin : g_link
    logic              record_write;
    logic              completion_write;
    logic              root;
    logic              invalid;
    logic [2:0]        parent_slice;
    logic [SLICES+1:0] target;

    assign record_write     = upd_out_valid[k] && !upd_out_data[k][0];
    assign completion_write = upd_out_valid[k] && upd_out_data[k][0];
    assign root             = upd_out_data[k][1];
    assign parent_slice     = upd_out_data[k][22:20];
    assign invalid          = !root && parent_slice >= 3'(SLICES);

    always_comb begin
      for (int j = 0; j < SLICES; j++) begin
        target[j] = !root && parent_slice == 3'(j);
      end
      target[0]        = target[0] || root;
      target[SLICES]   = root;
      target[SLICES+1] = invalid;
    end

    // Record writes are not latency-critical, so they land in the tail.
    credit_buffer #(.WIDTH(RECORD_BITS), .LAND_IN_HEAD(1'b0)) u_record (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (record_write),
      .write_flags(1'b1),
      .write_data (upd_out_data[k][OUT_BITS-1:1]),
      .pop        (record_pop[k]),
      .head_flags (record_valid[k]),
      .head_data  (record_data[k]),
      .empty      (record_empty[k])
    );

    credit_buffer #(.WIDTH(COMPLETION_BITS), .FLAG_BITS(SLICES + 2)) u_completion (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (completion_write),
      .write_flags(target),
      .write_data ({upd_out_data[k][OUT_BITS-1:44], upd_out_data[k][19:2]}),
      .pop        (completion_pop[k]),
      .head_flags (completion_target[k]),
      .head_data  (completion_data[k]),
      .empty      (completion_empty[k])
    );
  end

  // credits back to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        credit_q[k] <= {completion_pop[k], record_pop[k]};
      end
    end
  end

  assign upd_out_credit = credit_q;

  // completions
  update_crossbar #(.COMPLETION_BITS(COMPLETION_BITS)) u_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .completion_target(completion_target),
    .completion_data  (completion_data),
    .completion_pop   (completion_pop),
    .upd_in_valid     (upd_in_valid),
    .upd_in_data      (upd_in_data),
    .upd_in_credit    (upd_in_credit),
    .root_valid       (root_valid),
    .root_box         (root_box),
    .error_valid      (error_valid),
    .error_node       (error_node),
    .idle             (crossbar_idle)
  );

  assign idle = &record_empty && &completion_empty && crossbar_idle;

endmodule
