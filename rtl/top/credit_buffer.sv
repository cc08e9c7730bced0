// ===========================================================================
// credit_buffer.sv : two-entry message buffer behind a credit
// ===========================================================================
module credit_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  logic [1:0]            entry_valid_q;
  logic                  write_pointer_q;
  logic                  read_pointer_q;
  logic [1:0]            entry_load;
  logic [1:0]            entry_clk;
  logic [1:0][WIDTH-1:0] entry_data;

  // entry control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q   <= 2'b00;
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (entry_load[i]) begin
          entry_valid_q[i] <= 1'b1;
        end else if (pop && read_pointer_q == 1'(i)) begin
          entry_valid_q[i] <= 1'b0;
        end
      end
      if (write) write_pointer_q <= !write_pointer_q;
      if (pop)   read_pointer_q  <= !read_pointer_q;
    end
  end

  // entry storage
  for (genvar i = 0; i < 2; i++) begin : g_entry
    assign entry_load[i] = write && write_pointer_q == 1'(i);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[i]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [WIDTH-1:0] data_q;

    always_ff @(posedge entry_clk[i]) begin
      data_q <= write_data;
    end

    assign entry_data[i] = data_q;
  end

  // head
  assign head_valid = entry_valid_q[read_pointer_q];
  assign head_data  = entry_data[read_pointer_q];
  assign empty      = entry_valid_q == 2'b00;

  // the sender holds a credit for every write
  overflow : assert property (@(posedge clk) disable iff (!rst_n)
                              write |-> !entry_valid_q[write_pointer_q]);
  underflow : assert property (@(posedge clk) disable iff (!rst_n)
                               pop |-> head_valid);

endmodule
