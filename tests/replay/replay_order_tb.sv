// ===========================================================================
// replay_order_tb.sv : pending replays against crossbar arrivals
// ===========================================================================
module replay_order_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // operation codes in the node update's arrival register
  localparam logic [2:0] REPLAY   = 3'd2;
  localparam logic [2:0] TOPOLOGY = 3'd4;

  // error code of an arrival at a completed node
  localparam logic [2:0] COMPLETE = 3'd2;

  // Single-child nodes whose completions meet a held completion credit, and
  // four-child nodes that never complete and take the crossbar stream.
  localparam int          HELD_NODES   = 14;
  localparam int          HELD_BASE    = 'h10;
  localparam int          STREAM_NODES = 64;
  localparam int          STREAM_BASE  = 'h40;
  localparam int          STREAM_SLOTS = 3;
  localparam int          GAP_DELAYS   = 5;
  localparam int          GAP_NODES    = 4 + GAP_DELAYS;
  localparam int          GAP_BASE     = 'h20;
  localparam logic [11:0] PASS_TAG     = 12'd1;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      #0.5;
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Slice under test
  // ==========================================================================
  logic         miss_valid;
  logic [31:0]  miss_index;
  logic [6:0]   miss_tag;
  logic         leaf_credit;
  logic         upd_out_valid;
  logic [235:0] upd_out_data;
  logic [1:0]   upd_out_credit = 2'b00;
  logic         upd_in_valid   = 1'b0;
  logic [212:0] upd_in_data    = '0;
  logic         upd_in_credit;
  logic         meta_valid     = 1'b0;
  logic [7:0]   meta_entry     = '0;
  logic [16:0]  meta_data      = '0;
  logic [11:0]  cfg_pass_tag   = '0;
  logic         stat_idle;
  logic         stat_ready;
  logic         stat_error_valid;
  logic [2:0]   stat_error_code;
  logic [7:0]   stat_error_node;
  logic [11:0]  scan_out;

  refit_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .leaf_valid      (1'b0),
    .leaf_data       (128'd0),
    .leaf_credit     (leaf_credit),
    .miss_valid      (miss_valid),
    .miss_ready      (1'b0),
    .miss_index      (miss_index),
    .miss_tag        (miss_tag),
    .fill_valid      (1'b0),
    .fill_tag        (7'd0),
    .fill_data       (96'd0),
    .upd_out_valid   (upd_out_valid),
    .upd_out_data    (upd_out_data),
    .upd_out_credit  (upd_out_credit),
    .upd_in_valid    (upd_in_valid),
    .upd_in_data     (upd_in_data),
    .upd_in_credit   (upd_in_credit),
    .meta_valid      (meta_valid),
    .meta_entry      (meta_entry),
    .meta_data       (meta_data),
    .cfg_pass_tag    (cfg_pass_tag),
    .cfg_start       (1'b0),
    .cfg_sweep       (1'b0),
    .stat_idle       (stat_idle),
    .stat_ready      (stat_ready),
    .stat_error_valid(stat_error_valid),
    .stat_error_code (stat_error_code),
    .stat_error_node (stat_error_node),
    .scan_en         (1'b0),
    .scan_in         (12'd0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================
  longint cycle      = 0;
  int     failures   = 0;
  int     wait_limit = 8;
  int     errors_wanted [int];

  function automatic void fail(string text);
    failures++;
    $display("ERROR cycle %0d %s", cycle, text);
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > 20_000) begin
      fail("watchdog");
      $display("REPLAY FAIL");
      $fatal(1, "replay order test did not finish");
    end
    if (rst_n && stat_error_valid === 1'b1) begin
      if (stat_error_code == COMPLETE && errors_wanted.exists(int'(stat_error_node)) &&
          errors_wanted[int'(stat_error_node)] > 0)
        errors_wanted[int'(stat_error_node)]--;
      else
        fail($sformatf("error %0d at entry %h not expected", stat_error_code, stat_error_node));
    end
  end

  // ==========================================================================
  // Hub stand-in
  // ==========================================================================
  // Record credits come back at once. Completion credits are held and given
  // back one at a time on request, or at once while flowing is set.
  logic [212:0] inbound_queue [$];
  int           inbound_credits    = 4;
  int           record_owed        = 0;
  int           completion_held    = 0;
  int           completion_release = 0;
  bit           completion_flowing = 1'b0;
  int           completions_of [int];

  always @(posedge clk) begin
    upd_out_credit <= 2'b00;
    upd_in_valid   <= 1'b0;
    if (rst_n) begin
      if (upd_out_valid === 1'b1) begin
        if (upd_out_data[0] === 1'b0) begin
          record_owed++;
        end else begin
          automatic int node = int'(upd_out_data[9:2]);
          completion_held++;
          if (!completions_of.exists(node)) completions_of[node] = 0;
          completions_of[node]++;
        end
      end
      if (record_owed > 0) begin
        upd_out_credit[0] <= 1'b1;
        record_owed--;
      end
      if (completion_held > 0 && (completion_flowing || completion_release > 0)) begin
        upd_out_credit[1] <= 1'b1;
        completion_held--;
        if (completion_release > 0) completion_release--;
      end
      if (upd_in_credit === 1'b1) inbound_credits++;
      if (inbound_credits > 0 && inbound_queue.size() > 0) begin
        upd_in_valid <= 1'b1;
        upd_in_data  <= inbound_queue.pop_front();
        inbound_credits--;
      end
    end
  end

  // arrival of a child from slice 4 at an entry of this slice
  function automatic logic [212:0] arrival(int entry, int slot);
    logic [191:0] box = {{3{32'h3F80_0000}}, {3{32'h0000_0000}}};
    return {box, 11'h400 + 11'(entry), 2'(slot), 8'(entry)};
  endfunction

  // ==========================================================================
  // Monitor of the node update's arrival register
  // ==========================================================================
  // For each crossbar arrival at the head of the inbound side: the cycles it
  // waited there, the replays that entered the arrival register ahead of
  // it, those of them taken while it had record-write room, the cycles in
  // which a replay held or was loading the arrival register, and the
  // completions sent from the first such replay on.
  typedef struct {
    logic [9:0] key;
    longint     head;
    longint     taken;
    int         replays;
    int         eligible;
    int         replay_cycles;
    int         sent;
  } wait_t;

  wait_t  waits [$];
  wait_t  current;
  longint held_load      = -8;
  bit     waiting        = 1'b0;
  bit     waiting_before = 1'b0;
  bit     room_before    = 1'b0;
  bit     replay_before  = 1'b0;
  bit     counting       = 1'b0;
  int     replays_seen   = 0;
  longint replay_at      = -8;

  always @(posedge clk) begin
    automatic bit replay_now = rst_n && dut.u_node_update.arrival_valid_q === 1'b1
                            && dut.u_node_update.arrival_op_q == REPLAY;
    if (replay_now) begin
      replays_seen++;
      replay_at = cycle;
    end

    // Every operation but a replay or a topology write holds the merge
    // stage against a load three cycles behind it.
    if (rst_n && dut.u_node_update.arrival_valid_q === 1'b1) begin
      if (cycle == held_load + 3)
        fail($sformatf("operation %0d entered three cycles behind one in the merge stage",
                       dut.u_node_update.arrival_op_q));
      if (dut.u_node_update.arrival_op_q != REPLAY && dut.u_node_update.arrival_op_q != TOPOLOGY)
        held_load = cycle;
    end

    // the cycle before, in which the head arrival waited
    if (waiting_before) begin
      if (replay_now) begin
        current.replays++;
        if (room_before) current.eligible++;
        counting = 1'b1;
      end
      if (replay_now || replay_before) current.replay_cycles++;
    end
    if (counting && upd_out_valid === 1'b1 && upd_out_data[0] === 1'b1) current.sent++;

    // head of the inbound side
    if (rst_n && dut.u_node_update.arrival_in_valid === 1'b1) begin
      if (!waiting || current.key != dut.u_node_update.arrival_in_data[9:0]) begin
        current = '{key: dut.u_node_update.arrival_in_data[9:0], head: cycle, taken: -1, replays: 0,
                    eligible: 0, replay_cycles: 0, sent: 0};
        waiting  = 1'b1;
        counting = 1'b0;
      end
      if (dut.u_node_update.arrival_in_ready === 1'b1) begin
        current.taken = cycle;
        waits.push_back(current);
        waiting  = 1'b0;
        counting = 1'b0;
      end
    end
    waiting_before = waiting;
    room_before    = dut.u_node_update.record_free >= 3'd2;
    replay_before  = replay_now;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  function automatic int pending_count();
    return $countones(dut.u_node_update.pending_q);
  endfunction

  task automatic load_topology(int entry, int children, int parent);
    @(negedge clk);
    meta_valid = 1'b1;
    meta_entry = 8'(entry);
    meta_data  = {3'(children), 1'b0, 2'd0, 11'(parent)};
    @(negedge clk);
    meta_valid = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic settle();
    int quiet = 0;
    while (quiet < 32) begin
      @(posedge clk);
      if (inbound_queue.size() == 0 && dut.u_node_update.arrival_valid_q === 1'b0 &&
          dut.u_node_update.read_valid_q === 1'b0 && dut.u_node_update.merge_valid_q === 1'b0 &&
          dut.u_node_update.result_valid_q === 1'b0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // A stream of crossbar arrivals that keeps the inbound side busy. The
  // completion credits are given back once the stream runs steadily, so
  // the replays that then start meet an arrival at the head. The phase
  // shifts the return by a cycle against the stream's two-cycle rhythm.
  int next_stream = 0;

  task automatic run_round(int round, int credits, bit flowing, int phase);
    int     first = waits.size();
    int     longest = 0;
    int     contended = 0;
    wait_t  worst;
    longint start = cycle;
    if (pending_count() == 0) fail($sformatf("round %0d: no pending completion to replay", round));
    if (!flowing && dut.u_node_update.completion_room !== 1'b0)
      fail($sformatf("round %0d: completion queue not full at the start", round));
    for (int k = 0; k < 40; k++) begin
      inbound_queue.push_back(arrival(STREAM_BASE + next_stream / STREAM_SLOTS, next_stream % STREAM_SLOTS));
      next_stream++;
    end
    repeat (16) @(negedge clk);
    do @(posedge clk);
    while (!(dut.u_node_update.arrival_in_valid === 1'b1 && dut.u_node_update.arrival_in_ready === 1'b1));
    repeat (phase) @(posedge clk);
    @(negedge clk);
    completion_release = credits;
    completion_flowing = flowing;
    settle();
    worst = '{key: '0, head: 0, taken: 0, replays: 0, eligible: 0, replay_cycles: 0, sent: 0};
    for (int i = first; i < waits.size(); i++) begin
      if (waits[i].eligible > 0) contended++;
      if (waits[i].replay_cycles > wait_limit + 2 * waits[i].sent)
        fail($sformatf("round %0d: arrival at entry %h slot %0d waited %0d cycles for %0d replays, limit %0d + 2 x %0d",
                       round, waits[i].key[7:0], waits[i].key[9:8], waits[i].replay_cycles, waits[i].replays,
                       wait_limit, waits[i].sent));
      if (waits[i].replay_cycles > longest) begin
        longest = waits[i].replay_cycles;
        worst   = waits[i];
      end
    end
    $display("ROUND %0d: credits %s, phase %0d, %0d arrivals, %0d passed by a replay with record-write room",
             round, flowing ? "flowing" : $sformatf("%0d back", credits), phase, waits.size() - first, contended);
    $display("ROUND %0d: longest wait %0d cycles behind %0d replays, %0d completions sent meanwhile, limit %0d",
             round, longest, worst.replays, worst.sent, wait_limit + 2 * worst.sent);
    if (longest > 0) $display("ROUND %0d: that arrival stood %0d cycles at the head", round, worst.taken - worst.head);
    if (contended == 0) fail($sformatf("round %0d: no replay entered ahead of a waiting crossbar arrival", round));
    if (longest == 0) fail($sformatf("round %0d: no arrival waited for a replay", round));
    if (cycle - start > 2_000) fail($sformatf("round %0d took %0d cycles", round, cycle - start));
  endtask

  function automatic wait_t wait_of(logic [212:0] data);
    for (int i = waits.size() - 1; i >= 0; i--)
      if (waits[i].key == data[9:0]) return waits[i];
    fail($sformatf("arrival at entry %h slot %0d never taken", data[7:0], data[9:8]));
    return '{key: '0, head: 0, taken: 0, replays: 0, eligible: 0, replay_cycles: 0, sent: 0};
  endfunction

  // An arrival that reaches the head three cycles after another entered
  // meets that one in the merge stage and waits a cycle, also when the one
  // ahead has error 2 and writes nothing.
  task automatic stall_case(bit erroneous);
    int    found = 0;
    string kind  = erroneous ? "an arrival with error 2" : "an accepted arrival";
    for (int gap = 1; gap <= 5; gap++) begin
      logic [212:0] ahead;
      logic [212:0] behind;
      wait_t        ahead_wait;
      wait_t        behind_wait;
      if (erroneous) begin
        ahead = arrival(HELD_BASE + gap, 1);
        errors_wanted[HELD_BASE + gap] = 1;
      end else begin
        ahead = arrival(STREAM_BASE + next_stream / STREAM_SLOTS, next_stream % STREAM_SLOTS);
        next_stream++;
      end
      behind = arrival(STREAM_BASE + next_stream / STREAM_SLOTS, next_stream % STREAM_SLOTS);
      next_stream++;
      inbound_queue.push_back(ahead);
      repeat (gap) @(negedge clk);
      inbound_queue.push_back(behind);
      settle();
      ahead_wait  = wait_of(ahead);
      behind_wait = wait_of(behind);
      if (behind_wait.head != ahead_wait.taken + 3) continue;
      found++;
      $display("STALL behind %s: the next one at the head 3 cycles after it entered waited %0d of 1 cycle",
               kind, behind_wait.taken - behind_wait.head);
      if (behind_wait.taken != behind_wait.head + 1)
        fail($sformatf("arrival waited %0d cycles behind %s in the merge stage, expected 1",
                       behind_wait.taken - behind_wait.head, kind));
    end
    if (found == 0) fail("no arrival reached the head three cycles behind another");
  endtask

  // A replay in the merge stage holds back nothing, so an arrival that
  // reaches the head three cycles after a replay entered is taken at once.
  // Each replay here is the only pending one and gets its completion room
  // from a single credit given back, and the arrival follows that credit
  // after a delay that moves its head across the replay.
  task automatic replay_gap_case();
    int found = 0;
    int node  = 4;

    // two completions leave on the credits and two fill the completion queue
    completion_flowing = 1'b0;
    for (int k = 0; k < node; k++) inbound_queue.push_back(arrival(GAP_BASE + k, 0));
    settle();

    for (int delay = 2; delay < 2 + GAP_DELAYS; delay++) begin
      logic [212:0] behind;
      wait_t        behind_wait;
      int           replays_before;
      inbound_queue.push_back(arrival(GAP_BASE + node, 0));
      node++;
      settle();
      if (pending_count() != 1 || dut.u_node_update.completion_room !== 1'b0)
        fail($sformatf("delay %0d: %0d pending completions and completion queue room %b, expected 1 and 0",
                       delay, pending_count(), dut.u_node_update.completion_room));
      behind = arrival(STREAM_BASE + next_stream / STREAM_SLOTS, next_stream % STREAM_SLOTS);
      next_stream++;
      replays_before = replays_seen;
      @(negedge clk);
      completion_release = 1;
      repeat (delay) @(negedge clk);
      inbound_queue.push_back(behind);
      settle();
      if (replays_seen != replays_before + 1)
        fail($sformatf("delay %0d: %0d replays of one pending completion", delay, replays_seen - replays_before));
      behind_wait = wait_of(behind);
      if (behind_wait.head != replay_at + 2) continue;
      found++;
      $display("STALL behind a replay: the next one at the head 3 cycles after it entered waited %0d of 0 cycles",
               behind_wait.taken - behind_wait.head);
      if (behind_wait.taken != behind_wait.head)
        fail($sformatf("arrival waited %0d cycles behind a replay in the merge stage, expected 0",
                       behind_wait.taken - behind_wait.head));
    end
    if (found == 0) fail("no arrival reached the head three cycles behind a replay");
    completion_flowing = 1'b1;
    settle();
  endtask

  initial begin
    void'($value$plusargs("wait_limit=%d", wait_limit));
    $display("replay order: wait limit %0d cycles and 2 a completion sent", wait_limit);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    while (stat_ready !== 1'b1) @(negedge clk);

    for (int k = 0; k < HELD_NODES; k++) load_topology(HELD_BASE + k, 1, 'h300 + k);
    for (int k = 0; k < STREAM_NODES; k++) load_topology(STREAM_BASE + k, 4, 'h340 + k);
    for (int k = 0; k < GAP_NODES; k++) load_topology(GAP_BASE + k, 1, 'h380 + k);
    @(negedge clk);
    cfg_pass_tag = PASS_TAG;
    repeat (4) @(negedge clk);

    // Two completions leave on the two credits and two fill the completion
    // queue, and the rest set pending bits.
    for (int k = 0; k < HELD_NODES; k++) inbound_queue.push_back(arrival(HELD_BASE + k, 0));
    settle();
    $display("setup: %0d completions sent, %0d pending, completion queue room %b", completion_held,
             pending_count(), dut.u_node_update.completion_room);
    if (pending_count() != HELD_NODES - 4)
      fail($sformatf("setup: %0d pending completions, expected %0d", pending_count(), HELD_NODES - 4));

    run_round(1, 1, 1'b0, 0);
    run_round(2, 2, 1'b0, 0);
    run_round(3, 2, 1'b0, 1);
    run_round(4, 0, 1'b1, 0);
    stall_case(1'b0);
    stall_case(1'b1);
    replay_gap_case();

    // every completion sent once, with nothing left pending
    repeat (64) @(posedge clk);
    for (int k = 0; k < HELD_NODES + GAP_NODES; k++) begin
      automatic int entry = k < HELD_NODES ? HELD_BASE + k : GAP_BASE + k - HELD_NODES;
      if (!completions_of.exists(entry) || completions_of[entry] != 1)
        fail($sformatf("entry %h: %0d completions sent", entry,
                       completions_of.exists(entry) ? completions_of[entry] : 0));
    end
    if (completions_of.size() != HELD_NODES + GAP_NODES)
      fail($sformatf("%0d entries completed, expected %0d", completions_of.size(), HELD_NODES + GAP_NODES));
    foreach (errors_wanted[entry])
      if (errors_wanted[entry] != 0) fail($sformatf("error 2 at entry %h not reported", entry));
    if (pending_count() != 0 || stat_idle !== 1'b1)
      fail($sformatf("%0d pending completions and idle %b at the end", pending_count(), stat_idle));
    $display("replay order: %0d replays in %0d cycles", replays_seen, cycle);

    if (failures == 0) begin
      $display("REPLAY PASS");
      $finish;
    end else begin
      $display("REPLAY FAIL");
      $fatal(1, "replay order test failed");
    end
  end

endmodule
