// ===========================================================================
// axil_master.sv : AXI4-Lite master for the register block
// ===========================================================================
module axil_master (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESPONSE_TIMEOUT = 400;

  logic [1:0]  write_responses [$];
  logic [33:0] read_responses [$];
  int          writes_open = 0;
  int          reads_open  = 0;
  int          violations  = 0;
  int          lite_age    = 0;
  int          core_age    = 0;
  longint      lite_cycle  = 0;

  initial begin
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b1;
  end

  function automatic void flag(string text);
    violations++;
    $display("ERROR axil_master lite cycle %0d: %s", lite_cycle, text);
  endfunction

  // core reset release, counted on the core clock
  always @(posedge clk) begin
    if (!rst_n) core_age <= 0;
    else if (core_age < 8) core_age <= core_age + 1;
  end

  // register-clock age, counted on its own edges
  always @(posedge lite_clk) begin
    if (!lite_rst_n) lite_age <= 0;
    else if (lite_age < 8) lite_age <= lite_age + 1;
  end

  // The block's outputs change only on rising edges, and the bench drives its
  // inputs and resets on the falling core edge. The handshakes of the next
  // register-clock edge are therefore judged a quarter core cycle ahead of it:
  // read at the edge itself, a flop output may already hold its new value in
  // one simulator and not in another.
  realtime rise_time   = 0.0;
  realtime half_period = 0.5;
  bit      awready_seen = 1'b0;
  bit      wready_seen  = 1'b0;
  bit      arready_seen = 1'b0;

  always @(posedge clk) rise_time = $realtime;

  always @(negedge clk) begin
    half_period = $realtime - rise_time;
    if (lite_clk === 1'b0) begin
      #(half_period / 2.0);
      sample_handshakes();
    end
  end

  task automatic sample_handshakes();
    lite_cycle++;
    awready_seen = awready === 1'b1;
    wready_seen  = wready === 1'b1;
    arready_seen = arready === 1'b1;
    if (!lite_rst_n || !rst_n || lite_age < 2 || core_age < 2) begin
      if (awready_seen || wready_seen || arready_seen)
        flag($sformatf("ready during %s: awready %b wready %b arready %b",
                       !lite_rst_n ? "lite_rst_n low" : !rst_n ? "rst_n low" :
                       lite_age < 2 ? "the lite reset release" : "the core reset release", awready, wready, arready));
    end
    if (!lite_rst_n) begin
      writes_open = 0;
      reads_open  = 0;
      write_responses.delete();
      read_responses.delete();
    end else begin
      if (awvalid && awready_seen) writes_open++;
      if (arvalid && arready_seen) reads_open++;
      if (bvalid === 1'b1 && bready) begin
        if (writes_open == 0) flag("write response with no write open");
        else writes_open--;
        write_responses.push_back(bresp);
      end
      if (rvalid === 1'b1 && rready) begin
        if (reads_open == 0) flag("read response with no read open");
        else reads_open--;
        read_responses.push_back({rresp, rdata});
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // one write: address and data together, then its response
  // ------------------------------------------------------------------------
  // signals change on the falling core edge, away from both clocks' rising edges
  task automatic issue_write(input logic [15:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output bit taken);
    bit address_taken = 1'b0;
    bit data_taken    = 1'b0;
    int waited        = 0;
    taken = 1'b0;
    @(negedge clk);
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        @(negedge clk);
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
      if (!address_taken && awready_seen) address_taken = 1'b1;
      if (!data_taken && wready_seen) data_taken = 1'b1;
      waited++;
      @(negedge clk);
      if (address_taken) awvalid = 1'b0;
      if (data_taken) wvalid = 1'b0;
      if (waited > RESPONSE_TIMEOUT) begin
        flag($sformatf("write to %h not taken", address));
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
    end
    taken = 1'b1;
  endtask

  task automatic await_write_response(output logic [1:0] response, output bit done);
    int waited = 0;
    done = 1'b0;
    while (write_responses.size() == 0) begin
      @(posedge lite_clk);
      if (!lite_rst_n) return;
      waited++;
      if (waited > RESPONSE_TIMEOUT) return;
    end
    response = write_responses.pop_front();
    done     = 1'b1;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit done);
    bit taken;
    response = 2'bxx;
    done     = 1'b0;
    issue_write(address, data, strobe, taken);
    if (!taken) return;
    await_write_response(response, done);
  endtask

  // writes without waiting for responses, each presented the given number of
  // register cycles after the last was taken (none: the full rate)
  task automatic write_burst(input logic [15:0] addresses [$], input logic [31:0] data [$],
                             input int spacing, output logic [1:0] responses [$], output bit done);
    bit taken;
    responses.delete();
    done = 1'b0;
    foreach (addresses[i]) begin
      if (i > 0) repeat (spacing) @(posedge lite_clk);
      issue_write(addresses[i], data[i], 4'hF, taken);
      if (!taken) return;
    end
    foreach (addresses[i]) begin
      logic [1:0] response;
      bit         answered;
      await_write_response(response, answered);
      if (!answered) return;
      responses.push_back(response);
    end
    done = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // one read
  // ------------------------------------------------------------------------
  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response, output bit done);
    int waited = 0;
    done     = 1'b0;
    data     = 'x;
    response = 2'bxx;
    @(negedge clk);
    araddr  = address;
    arvalid = 1'b1;
    forever begin
      @(posedge lite_clk);
      if (!lite_rst_n) begin
        @(negedge clk);
        arvalid = 1'b0;
        return;
      end
      if (arready_seen) break;
      waited++;
      if (waited > RESPONSE_TIMEOUT) begin
        flag($sformatf("read of %h not taken", address));
        @(negedge clk);
        arvalid = 1'b0;
        return;
      end
    end
    @(negedge clk);
    arvalid = 1'b0;
    waited  = 0;
    while (read_responses.size() == 0) begin
      @(posedge lite_clk);
      if (!lite_rst_n) return;
      waited++;
      if (waited > RESPONSE_TIMEOUT) return;
    end
    {response, data} = read_responses.pop_front();
    done = 1'b1;
  endtask

endmodule
