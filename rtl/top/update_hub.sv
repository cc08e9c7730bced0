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
  output logic [SLICES-1:0]                  record_second,
  input  logic [SLICES-1:0]                  record_pop,

  output logic                               root_valid,
  output logic [BOX_BITS-1:0]                root_box,
  output logic                               error_valid,
  output logic [31:0]                        error_node,
  output logic                               idle
);

  localparam int RECORD_DEPTH = 3;
  localparam int SPARE_BITS   = $clog2(RECORD_DEPTH - REC_CREDITS + 1);
  localparam int OWED_BITS    = $clog2(REC_CREDITS + 1);

  logic [SLICES-1:0][SLICES+1:0]          completion_target;
  logic [SLICES-1:0][COMPLETION_BITS-1:0] completion_data;
  logic [SLICES-1:0]                      completion_pop;
  logic [SLICES-1:0]                      record_empty;
  logic [SLICES-1:0]                      completion_empty;
  // the crossbar needs no second-entry flag
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICES-1:0]                      completion_second;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLICES-1:0]                      record_credit;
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
    credit_buffer #(
      .WIDTH       (RECORD_BITS),
      .LAND_IN_HEAD(1'b0),
      .TAIL_DEPTH  (RECORD_DEPTH - 1)
    ) u_record (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (record_write),
      .write_flags(1'b1),
      .write_data (upd_out_data[k][OUT_BITS-1:1]),
      .pop        (record_pop[k]),
      .head_flags (record_valid[k]),
      .head_data  (record_data[k]),
      .second     (record_second[k]),
      .empty      (record_empty[k])
    );

    // early record credits
    // The record buffer has RECORD_DEPTH places, and the slice's credits
    // stand for REC_CREDITS of them. A landed record is answered with a
    // credit in the next cycle while one of the other places is spare, and
    // otherwise when a record leaves. The landing is registered first, so
    // that the link ends in flip-flops as before. The record credit loop is
    // then 5 cycles long, and no longer runs through the write master.
    logic                  landed_q;
    logic [OWED_BITS-1:0]  owed_q;
    logic [SPARE_BITS-1:0] spare_q;

    assign record_credit[k] = (owed_q != '0 || landed_q) && (spare_q != '0 || record_pop[k]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landed_q <= 1'b0;
        owed_q   <= '0;
        spare_q  <= SPARE_BITS'(RECORD_DEPTH - REC_CREDITS);
      end else begin
        landed_q <= record_write;
        owed_q   <= owed_q + OWED_BITS'(landed_q) - OWED_BITS'(record_credit[k]);
        spare_q  <= spare_q + SPARE_BITS'(record_pop[k]) - SPARE_BITS'(record_credit[k]);
      end
    end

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
      .second     (completion_second[k]),
      .empty      (completion_empty[k])
    );
  end

  // credits back to the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        credit_q[k] <= {completion_pop[k], record_credit[k]};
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
