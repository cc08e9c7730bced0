// ===========================================================================
// refit_control.sv : registers, pass state machine and done logic
// ===========================================================================
module refit_control
  import refit_pkg::*;
#(
  parameter int QUIET_CYCLES  = 16,
  parameter int SETTLE_CYCLES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                request,
  input  logic                request_write,
  input  logic [15:0]         request_address,
  input  logic [31:0]         request_data,
  input  logic                request_strobes_full,
  output logic                response_valid,
  output logic                response_error,
  output logic [31:0]         response_data,

  input  logic                all_idle,
  input  logic                all_ready,
  input  logic                error_valid,
  input  logic [2:0]          error_code,
  input  logic [31:0]         error_node,
  input  logic                root_arrived,
  input  logic                root_load,
  input  logic [BOX_BITS-1:0] root_box,

  output logic [TAG_BITS-1:0] cfg_pass_tag,
  output logic                cfg_start,
  output logic                cfg_sweep,
  output logic [SLICES-1:0]   meta_valid,
  output logic [7:0]          meta_entry,
  output logic [16:0]         meta_data,
  output logic                stream_run,
  output logic                stream_drop,
  output logic [39:4]         vbase,
  output logic [39:0]         rbase,
  output logic                irq
);

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_WAIT,
    PASS_RUN,
    PASS_DISCARD,
    PASS_DRAIN
  } pass_state_t;

  typedef enum logic [1:0] {
    SWEEP_OFF,
    SWEEP_SETTLE,
    SWEEP_FINISH
  } sweep_state_t;

  // register offsets
  localparam logic [15:0] ADDR_CTRL     = 16'h0000;
  localparam logic [15:0] ADDR_STATUS   = 16'h0004;
  localparam logic [15:0] ADDR_PASS_TAG = 16'h0008;
  localparam logic [15:0] ADDR_ERR_NODE = 16'h000C;
  localparam logic [15:0] ADDR_VBASE_LO = 16'h0010;
  localparam logic [15:0] ADDR_VBASE_HI = 16'h0014;
  localparam logic [15:0] ADDR_RBASE_LO = 16'h0018;
  localparam logic [15:0] ADDR_RBASE_HI = 16'h001C;
  localparam logic [15:0] ADDR_ROOT     = 16'h0040;

  localparam logic [TAG_BITS-1:0] TAG_LAST = '1;
  localparam int                  QUIET_BITS  = $clog2(QUIET_CYCLES + 1);
  localparam int                  SETTLE_BITS = $clog2(SETTLE_CYCLES);

  pass_state_t              pass_q;
  pass_state_t              pass_next;
  sweep_state_t             sweep_q;
  sweep_state_t             sweep_next;
  logic                     request_seen_q;
  logic                     done_q;
  logic                     done_next;
  logic                     error_q;
  logic                     error_next;
  logic [2:0]               error_code_q;
  logic [2:0]               error_code_next;
  logic [31:0]              error_node_q;
  logic [31:0]              error_node_next;
  logic [TAG_BITS-1:0]      pass_tag_q;
  logic [TAG_BITS-1:0]      pass_tag_next;
  logic                     root_seen_q;
  logic                     root_seen_next;
  logic [QUIET_BITS-1:0]    quiet_count_q;
  logic [SETTLE_BITS-1:0]   settle_count_q;
  logic                     start_pulse;
  logic                     sweep_pulse;
  logic                     start_q;
  logic                     sweep_issue_q;
  logic [39:0]              vbase_q;
  logic [39:0]              rbase_q;
  logic [BOX_BITS-1:0]      root_box_q;
  logic                     root_clk;

  logic                     take;
  logic                     write_take;
  logic                     read_take;
  logic                     is_topo;
  logic                     topo_slice_valid;
  logic                     busy;
  logic                     sweeping;
  logic                     discarding;
  logic                     quiet;
  logic                     error_event;
  logic                     write_allowed;
  logic                     ctrl_write;
  logic                     topo_write;
  logic                     base_write;
  logic                     base_clk;
  logic                     topo_clk;
  logic                     read_clk;
  logic                     read_allowed;
  logic [31:0]              read_value;

  // request edge
  always_ff @(posedge clk) begin
    if (!rst_n) request_seen_q <= 1'b0;
    else        request_seen_q <= request;
  end

  assign take       = request && !request_seen_q;
  assign write_take = take && request_write;
  assign read_take  = take && !request_write;

  // status
  assign busy       = pass_q != PASS_IDLE || sweep_q != SWEEP_OFF;
  assign sweeping   = sweep_q != SWEEP_OFF;
  assign discarding = pass_q == PASS_DISCARD;
  assign quiet      = quiet_count_q == QUIET_BITS'(QUIET_CYCLES);

  // write decode
  assign is_topo          = request_address[15:13] == 3'b001 && request_address[1:0] == 2'b00;
  assign topo_slice_valid = request_address[12:10] < 3'(SLICES);

  always_comb begin
    write_allowed = 1'b0;
    if (is_topo) begin
      write_allowed = !busy && topo_slice_valid;
    end else begin
      case (request_address)
        ADDR_CTRL:     write_allowed = 1'b1;
        ADDR_VBASE_LO,
        ADDR_VBASE_HI,
        ADDR_RBASE_LO,
        ADDR_RBASE_HI: write_allowed = !busy;
        default:       write_allowed = 1'b0;
      endcase
    end
    write_allowed = write_allowed && request_strobes_full;
  end

  assign ctrl_write = write_take && write_allowed && request_address == ADDR_CTRL;
  assign base_write = write_take && write_allowed && !is_topo && request_address != ADDR_CTRL;
  assign topo_write = write_take && write_allowed && is_topo;

  // read decode
  always_comb begin
    read_allowed = 1'b1;
    read_value   = 32'd0;
    case (request_address)
      ADDR_STATUS:     read_value = {21'd0, error_code_q, 3'd0, sweeping, discarding, error_q, done_q, busy};
      ADDR_PASS_TAG:   read_value = {20'd0, pass_tag_q};
      ADDR_ERR_NODE:   read_value = error_node_q;
      ADDR_VBASE_LO:   read_value = vbase_q[31:0];
      ADDR_VBASE_HI:   read_value = {24'd0, vbase_q[39:32]};
      ADDR_RBASE_LO:   read_value = rbase_q[31:0];
      ADDR_RBASE_HI:   read_value = {24'd0, rbase_q[39:32]};
      ADDR_ROOT:       read_value = root_box_q[31:0];
      ADDR_ROOT + 4:   read_value = root_box_q[63:32];
      ADDR_ROOT + 8:   read_value = root_box_q[95:64];
      ADDR_ROOT + 12:  read_value = root_box_q[127:96];
      ADDR_ROOT + 16:  read_value = root_box_q[159:128];
      ADDR_ROOT + 20:  read_value = root_box_q[191:160];
      default:         read_allowed = 1'b0;
    endcase
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) response_valid <= 1'b0;
    else        response_valid <= take;
  end

  always_ff @(posedge clk) begin
    if (take) response_error <= request_write ? !write_allowed : !read_allowed;
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_take),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    response_data <= read_value;
  end

  // pass state
  assign error_event = error_valid && busy && !error_q;

  always_comb begin
    pass_next       = pass_q;
    sweep_next      = sweep_q;
    done_next       = done_q;
    error_next      = error_q;
    error_code_next = error_code_q;
    error_node_next = error_node_q;
    pass_tag_next   = pass_tag_q;
    root_seen_next  = root_seen_q || root_arrived;
    start_pulse     = 1'b0;
    sweep_pulse     = 1'b0;

    // sweep sequence
    // The slices sweep by themselves after a core reset, with stat_ready low
    // from reset on, so the reset state only waits for them. cfg_sweep is sent
    // for the tag wrap alone, and stat_ready is then read only after
    // SETTLE_CYCLES, once the slices' answer to it has come back.
    case (sweep_q)
      SWEEP_SETTLE: begin
        if (settle_count_q == SETTLE_BITS'(SETTLE_CYCLES - 1)) sweep_next = SWEEP_FINISH;
      end
      SWEEP_FINISH: begin
        if (all_ready) sweep_next = SWEEP_OFF;
      end
      default: ;
    endcase

    // pass held behind the wrap sweep
    if (pass_q == PASS_WAIT && sweep_q == SWEEP_FINISH && all_ready && !error_event) begin
      pass_tag_next = TAG_BITS'(1);
      start_pulse   = 1'b1;
      pass_next     = PASS_RUN;
    end

    // errors
    if (error_event) begin
      error_next      = 1'b1;
      error_code_next = error_code;
      error_node_next = error_node;
      pass_next       = PASS_DISCARD;
    end

    // normal end
    if (pass_q == PASS_RUN && root_seen_q && quiet && !error_event) begin
      done_next      = 1'b1;
      root_seen_next = 1'b0;
      pass_next      = PASS_IDLE;
    end

    // end of drain
    if (pass_q == PASS_DRAIN && quiet && sweep_q == SWEEP_OFF && all_ready) begin
      pass_next = PASS_IDLE;
    end

    // CTRL: START, STOP and ACK act in that order
    if (ctrl_write) begin
      if (request_data[0] && !busy) begin
        done_next       = 1'b0;
        error_next      = 1'b0;
        error_code_next = 3'd0;
        root_seen_next  = 1'b0;
        if (pass_tag_q == TAG_LAST) begin
          sweep_pulse = 1'b1;
          sweep_next  = SWEEP_SETTLE;
          pass_next   = PASS_WAIT;
        end else begin
          pass_tag_next = pass_tag_q + 1'b1;
          start_pulse   = 1'b1;
          pass_next     = PASS_RUN;
        end
      end
      if (request_data[1] && (pass_next == PASS_RUN || pass_next == PASS_WAIT ||
                              (pass_next == PASS_IDLE && sweep_next != SWEEP_OFF))) begin
        error_next      = 1'b1;
        error_code_next = ERR_STOPPED;
        error_node_next = 32'd0;
        pass_next       = PASS_DISCARD;
      end
      if (request_data[2]) begin
        done_next = 1'b0;
        if (pass_next == PASS_DISCARD) pass_next = PASS_DRAIN;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_q        <= PASS_IDLE;
      sweep_q       <= SWEEP_FINISH;
      done_q        <= 1'b0;
      error_q       <= 1'b0;
      error_code_q  <= 3'd0;
      error_node_q  <= 32'd0;
      pass_tag_q    <= TAG_EMPTY;
      root_seen_q   <= 1'b0;
      start_q       <= 1'b0;
      sweep_issue_q <= 1'b0;
    end else begin
      pass_q        <= pass_next;
      sweep_q       <= sweep_next;
      done_q        <= done_next;
      error_q       <= error_next;
      error_code_q  <= error_code_next;
      error_node_q  <= error_node_next;
      pass_tag_q    <= pass_tag_next;
      root_seen_q   <= root_seen_next;
      start_q       <= start_pulse;
      sweep_issue_q <= sweep_pulse;
    end
  end

  // idle run and sweep settling
  // The idle flags arrive here with different delays: a hub flag two cycles
  // after its register, a slice flag at least three. A message moving from a
  // hub register into a slice can therefore be seen by neither for a cycle or
  // more, so the pass ends only after QUIET_CYCLES idle cycles in a row, which
  // leaves room for a slice whose flag lags its input registers by ten cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count_q  <= '0;
      settle_count_q <= '0;
    end else begin
      if (!all_idle || root_arrived) begin
        quiet_count_q <= '0;
      end else if (!quiet) begin
        quiet_count_q <= quiet_count_q + 1'b1;
      end
      if (sweep_pulse) begin
        settle_count_q <= '0;
      end else if (sweep_q == SWEEP_SETTLE) begin
        settle_count_q <= settle_count_q + 1'b1;
      end
    end
  end

  // bases
  clock_gate u_base_gate (
    .clk        (clk),
    .enable     (base_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (!rst_n) begin
      vbase_q <= 40'd0;
      rbase_q <= 40'd0;
    end else begin
      case (request_address)
        ADDR_VBASE_LO: vbase_q[31:0]  <= request_data;
        ADDR_VBASE_HI: vbase_q[39:32] <= request_data[7:0];
        ADDR_RBASE_LO: rbase_q[31:0]  <= request_data;
        ADDR_RBASE_HI: rbase_q[39:32] <= request_data[7:0];
        default: ;
      endcase
    end
  end

  // topology writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta_valid <= '0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        meta_valid[k] <= topo_write && request_address[12:10] == 3'(k);
      end
    end
  end

  clock_gate u_topo_gate (
    .clk        (clk),
    .enable     (topo_write),
    .test_enable(scan_en),
    .gated_clk  (topo_clk)
  );

  always_ff @(posedge topo_clk) begin
    meta_entry <= request_address[9:2];
    meta_data  <= request_data[16:0];
  end

  // root box
  // These registers are placed midway to the hub: they load from the hub's
  // root register and feed the read select here, each within one cycle.
  clock_gate u_root_gate (
    .clk        (clk),
    .enable     (root_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (root_clk)
  );

  always_ff @(posedge root_clk) begin
    if (!rst_n) root_box_q <= '0;
    else        root_box_q <= root_box;
  end

  // outputs
  assign cfg_pass_tag = pass_tag_q;
  assign cfg_start    = start_q;
  assign cfg_sweep    = sweep_issue_q;
  assign stream_run   = pass_q == PASS_RUN;
  assign stream_drop  = pass_q == PASS_DISCARD;
  assign vbase        = vbase_q[39:4];
  assign rbase        = rbase_q;
  assign irq          = done_q || error_q;

endmodule
