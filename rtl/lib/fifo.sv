// ===========================================================================
// fifo.sv : small first-in first-out register queue
// ===========================================================================
module fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,
  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]      entry_data [DEPTH];
  logic [INDEX_BITS-1:0] write_index_q;
  logic [INDEX_BITS-1:0] read_index_q;
  logic [COUNT_BITS-1:0] count_q;

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
      read_index_q  <= '0;
      count_q       <= '0;
    end else begin
      if (push) begin
        write_index_q <= (write_index_q == LAST) ? '0 : write_index_q + 1'b1;
      end
      if (pop) begin
        read_index_q <= (read_index_q == LAST) ? '0 : read_index_q + 1'b1;
      end
      count_q <= count_q + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (push && write_index_q == INDEX_BITS'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry_data[i] = entry_q;
  end

  // a select over the entries, so that no index passes the end of a queue
  // whose depth is no power of two
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_index_q == INDEX_BITS'(i)) begin
        head = entry_data[i];
      end
    end
  end

  assign empty = (count_q == '0);
  assign full  = (count_q == COUNT_BITS'(DEPTH));
  assign count = count_q;

  // overflow and underflow
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && empty));

endmodule
