// ===========================================================================
// credit_buffer.sv : message buffer behind the credits of one class
// ===========================================================================
module credit_buffer #(
  parameter int WIDTH        = 8,
  parameter int FLAG_BITS    = 1,
  parameter bit LAND_IN_HEAD = 1'b1,
  parameter int TAIL_DEPTH   = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 write,
  input  logic [FLAG_BITS-1:0] write_flags,
  input  logic [WIDTH-1:0]     write_data,
  input  logic                 pop,
  output logic [FLAG_BITS-1:0] head_flags,
  output logic [WIDTH-1:0]     head_data,
  output logic                 second,
  output logic                 empty
);

  logic                 head_valid;
  logic                 tail_valid;
  logic [FLAG_BITS-1:0] head_flags_q;
  logic [WIDTH-1:0]     head_q;
  logic                 head_load;
  logic                 head_clk;

  // entry control
  // The head is a fixed register, so that readers see no pointer select, and
  // its flags are reset registers that read zero while it is empty. Every
  // message carries a set flag. A write never meets a full buffer: the
  // sender holds a credit for it.
  assign head_valid = head_flags_q != '0;

  if (LAND_IN_HEAD) begin : g_land_head
    // A message lands in the head when that is free or leaving and the tail
    // is empty, at the cost of a select in front of the head. The pop comes
    // over a long wire from the crossbar, so it selects last.
    logic                 tail_valid_q;
    logic [FLAG_BITS-1:0] tail_flags_q;
    logic [WIDTH-1:0]     tail_q;
    logic                 tail_load;
    logic                 tail_clk;
    logic [FLAG_BITS-1:0] landing_flags;
    logic [FLAG_BITS-1:0] flags_after_pop;
    logic [FLAG_BITS-1:0] flags_kept;

    assign head_load       = tail_valid_q ? pop : write && (!head_valid || pop);
    assign tail_load       = write && head_valid;
    assign landing_flags   = write ? write_flags : '0;
    assign flags_after_pop = tail_valid_q ? tail_flags_q : landing_flags;
    assign flags_kept      = head_valid ? head_flags_q : landing_flags;
    assign tail_valid      = tail_valid_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_flags_q <= '0;
        tail_valid_q <= 1'b0;
      end else begin
        head_flags_q <= pop ? flags_after_pop : flags_kept;
        tail_valid_q <= pop ? 1'b0 : tail_valid_q || tail_load;
      end
    end

    always_ff @(posedge head_clk) begin
      head_q <= tail_valid_q ? tail_q : write_data;
    end

    clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (tail_load),
      .test_enable(scan_en),
      .gated_clk  (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_flags_q <= write_flags;
      tail_q       <= write_data;
    end

    overflow : assert property (@(posedge clk) disable iff (!rst_n)
                                write |-> !tail_valid_q);
  end else begin : g_land_tail
    // Every message lands in a queue of TAIL_DEPTH places behind the head
    // and moves up one cycle later, so the head needs no select.
    logic [FLAG_BITS-1:0]              tail_flags;
    logic [WIDTH-1:0]                  tail_data;
    logic                              tail_empty;
    // the queue's fill level goes unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic                              tail_full;
    logic [$clog2(TAIL_DEPTH + 1)-1:0] tail_count;
    /* verilator lint_on UNUSEDSIGNAL */

    fifo #(
      .WIDTH(FLAG_BITS + WIDTH),
      .DEPTH(TAIL_DEPTH)
    ) u_tail (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .push     (write),
      .push_data({write_flags, write_data}),
      .pop      (head_load),
      .head     ({tail_flags, tail_data}),
      .empty    (tail_empty),
      .full     (tail_full),
      .count    (tail_count)
    );

    assign tail_valid = !tail_empty;
    assign head_load  = tail_valid && (!head_valid || pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_flags_q <= '0;
      end else begin
        if (head_load) begin
          head_flags_q <= tail_flags;
        end else if (pop) begin
          head_flags_q <= '0;
        end
      end
    end

    always_ff @(posedge head_clk) begin
      head_q <= tail_data;
    end
  end

  // head storage
  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  assign head_flags = head_flags_q;
  assign head_data  = head_q;
  assign second     = head_valid && tail_valid;
  assign empty      = !head_valid && !tail_valid;

  underflow : assert property (@(posedge clk) disable iff (!rst_n)
                               pop |-> head_valid);
  flagged : assert property (@(posedge clk) disable iff (!rst_n)
                             write |-> write_flags != '0);

endmodule
