// ===========================================================================
// refit_slice_tb.sv : self-checking testbench of one refit slice
// ===========================================================================
module refit_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import refit_model_pkg::*;
  import refit_scene_pkg::*;

  // the slice stands in place 2 of the unit
  localparam int OWN          = 2;
  localparam int SWEEP_CYCLES = 512;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  real  period_ns = 1.0;
  logic clk       = 1'b0;
  logic rst_n     = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Slice under test
  // ==========================================================================
  logic         leaf_valid     = 1'b0;
  logic [127:0] leaf_data      = '0;
  logic         leaf_credit;
  logic         miss_valid;
  logic         miss_ready     = 1'b0;
  logic [31:0]  miss_index;
  logic [6:0]   miss_tag;
  logic         fill_valid     = 1'b0;
  logic [6:0]   fill_tag       = '0;
  logic [95:0]  fill_data      = '0;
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
  logic         cfg_start      = 1'b0;
  logic         cfg_sweep      = 1'b0;
  logic         stat_idle;
  logic         stat_ready;
  logic         stat_error_valid;
  logic [2:0]   stat_error_code;
  logic [7:0]   stat_error_node;
  logic [11:0]  scan_out;

  refit_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .leaf_valid      (leaf_valid),
    .leaf_data       (leaf_data),
    .leaf_credit     (leaf_credit),
    .miss_valid      (miss_valid),
    .miss_ready      (miss_ready),
    .miss_index      (miss_index),
    .miss_tag        (miss_tag),
    .fill_valid      (fill_valid),
    .fill_tag        (fill_tag),
    .fill_data       (fill_data),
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
    .cfg_start       (cfg_start),
    .cfg_sweep       (cfg_sweep),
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
  // Bookkeeping and reporting
  // ==========================================================================
  longint      cycle        = 0;
  longint      cycle_limit  = 2_000_000;
  int          failures     = 0;
  string       case_name    = "setup";
  int          case_base    = 0;
  int          case_count   = 0;
  int          cases_failed = 0;
  int unsigned seed         = 1;
  refit_scene  scene;

  function automatic void fail(string text);
    failures++;
    if (failures <= 300) $display("ERROR cycle %0d [%s] %s", cycle, case_name, text);
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    case_base = failures;
    $display("CASE %s begins at cycle %0d", name, cycle);
  endfunction

  function automatic void end_case();
    bit passed = (failures == case_base);
    case_count++;
    if (!passed) cases_failed++;
    $display("CASE %s %s at cycle %0d", case_name, passed ? "PASS" : "FAIL", cycle);
  endfunction

  function automatic bit own(int node);
    return node / 256 == OWN;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail("watchdog: the run took too long");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Hub stand-in: leaf credits and triangles
  // ==========================================================================
  logic [127:0] leaf_queue [$];
  int           leaf_gaps [$];
  int           leaf_credits     = 4;
  int           leaf_wait        = 0;
  longint       first_leaf_cycle = -1;
  longint       last_leaf_cycle  = -1;
  int           credits_returned = 0;

  always @(posedge clk) begin
    leaf_valid <= 1'b0;
    if (!rst_n) begin
      leaf_credits = 4;
      leaf_wait    = 0;
    end else begin
      if (leaf_credit === 1'b1) begin
        leaf_credits++;
        credits_returned++;
        if (leaf_credits > 4) fail("leaf credit returned that was never taken");
      end
      if (leaf_wait > 0) begin
        leaf_wait--;
      end else if (leaf_queue.size() > 0 && leaf_gaps[0] > 0) begin
        leaf_wait = leaf_gaps[0] - 1;
        leaf_gaps[0] = 0;
      end else if (leaf_queue.size() > 0 && leaf_credits > 0) begin
        leaf_valid <= 1'b1;
        leaf_data  <= leaf_queue.pop_front();
        void'(leaf_gaps.pop_front());
        leaf_credits--;
        if (first_leaf_cycle < 0) first_leaf_cycle = cycle;
        last_leaf_cycle = cycle;
      end
    end
  end

  // ==========================================================================
  // Hub stand-in: outbound messages, credits and inbound arrivals
  // ==========================================================================
  typedef struct {
    longint       due;
    logic [235:0] data;
  } held_t;

  // knobs
  int  record_delay_min      = 1;
  int  record_delay_max      = 1;
  int  completion_delay_min  = 1;
  int  completion_delay_max  = 1;
  bit  hold_records          = 1'b0;
  bit  hold_completions      = 1'b0;
  int  completions_released  = 0;
  int  inbound_gap_percent   = 0;

  held_t        record_held [$];
  held_t        completion_held [$];
  logic [212:0] inbound_queue [$];
  int           out_credits [2];
  int           in_credits  = 4;
  scene_random  hub_random  = new(32'h0000_5EED);

  // expectations of the pass
  record_write_t wanted_records [logic [9:0]];
  bit            seen_records [logic [9:0]];
  completion_t   wanted_completions [logic [7:0]];
  bit            seen_completions [logic [7:0]];
  int            wanted_errors [logic [10:0]];
  int            seen_errors [logic [10:0]];
  int            messages_seen = 0;

  function automatic logic [212:0] arrival_of(completion_t completion);
    return {completion.box, completion.node, completion.slot, completion.parent[7:0]};
  endfunction

  function automatic void check_message(logic [235:0] data);
    logic [7:0]   entry = data[9:2];
    logic [1:0]   slot  = data[11:10];
    logic [31:0]  child = data[43:12];
    logic [191:0] box   = data[235:44];
    messages_seen++;
    if (data[0] == 1'b0) begin
      logic [9:0] key = {entry, slot};
      if (!wanted_records.exists(key)) begin
        fail($sformatf("record write for entry %h slot %0d not expected", entry, slot));
      end else if (seen_records.exists(key)) begin
        fail($sformatf("second record write for entry %h slot %0d", entry, slot));
      end else begin
        record_write_t wanted = wanted_records[key];
        if (data[1] !== wanted.triangle || child !== wanted.child || box !== wanted.box)
          fail($sformatf("record for entry %h slot %0d: tri %b child %h box %h, expected tri %b child %h box %h",
                         entry, slot, data[1], child, box, wanted.triangle, wanted.child, wanted.box));
        seen_records[key] = 1'b1;
      end
    end else begin
      if (!wanted_completions.exists(entry)) begin
        fail($sformatf("completion of entry %h not expected", entry));
      end else if (seen_completions.exists(entry)) begin
        fail($sformatf("second completion of entry %h", entry));
      end else begin
        completion_t wanted = wanted_completions[entry];
        if (data[1] !== wanted.root || slot !== wanted.slot || child !== {21'd0, wanted.parent} || box !== wanted.box)
          fail($sformatf("completion of entry %h: root %b slot %0d parent %h box %h, expected root %b slot %0d parent %h box %h",
                         entry, data[1], slot, child, box, wanted.root, wanted.slot, wanted.parent, wanted.box));
        seen_completions[entry] = 1'b1;
      end
    end
  endfunction

  always @(posedge clk) begin
    upd_out_credit <= 2'b00;
    upd_in_valid   <= 1'b0;
    if (!rst_n) begin
      record_held.delete();
      completion_held.delete();
      inbound_queue.delete();
      out_credits[0] = 2;
      out_credits[1] = 2;
      in_credits     = 4;
    end else begin
      if (upd_out_valid === 1'b1) begin
        held_t held;
        automatic int    kind = int'(upd_out_data[0]);
        if (out_credits[kind] == 0) fail($sformatf("class %0d message sent without a credit", kind));
        else out_credits[kind]--;
        check_message(upd_out_data);
        held.data = upd_out_data;
        if (kind == 0) begin
          held.due = cycle + hub_random.range(record_delay_min, record_delay_max) - 1;
          record_held.push_back(held);
        end else begin
          held.due = cycle + hub_random.range(completion_delay_min, completion_delay_max) - 1;
          completion_held.push_back(held);
        end
      end

      // the write master drains record writes
      if (!hold_records && record_held.size() > 0 && record_held[0].due <= cycle) begin
        void'(record_held.pop_front());
        upd_out_credit[0] <= 1'b1;
        out_credits[0]++;
      end

      // the crossbar forwards completions, those for this slice come back;
      // while they are held, completions_released lets that many through
      if ((!hold_completions || completions_released > 0) && completion_held.size() > 0 &&
          completion_held[0].due <= cycle) begin
        automatic held_t        held = completion_held.pop_front();
        automatic logic [10:0]  parent = held.data[22:12];
        if (hold_completions) completions_released--;
        upd_out_credit[1] <= 1'b1;
        out_credits[1]++;
        if (held.data[1] == 1'b0 && own(int'(parent)))
          inbound_queue.push_back({held.data[235:44], 3'(OWN), held.data[9:2], held.data[11:10], parent[7:0]});
      end

      if (upd_in_credit === 1'b1) begin
        in_credits++;
        if (in_credits > 4) fail("inbound credit returned that was never taken");
      end
      if (in_credits > 0 && inbound_queue.size() > 0 &&
          !(inbound_gap_percent > 0 && hub_random.chance(inbound_gap_percent))) begin
        upd_in_valid <= 1'b1;
        upd_in_data  <= inbound_queue.pop_front();
        in_credits--;
      end
    end
  end

  // reset asserts at once, so the slice is out of service by the second edge
  int reset_edges = 0;

  always @(posedge clk) begin
    if (rst_n) reset_edges <= 0;
    else if (reset_edges < 8) reset_edges <= reset_edges + 1;
    if (!rst_n && reset_edges >= 1 && stat_ready === 1'b1) fail("stat_ready high in reset");
  end

  // errors
  always @(posedge clk) begin
    if (rst_n && stat_error_valid === 1'b1) begin
      automatic logic [10:0] key = {stat_error_code, stat_error_node};
      if (!seen_errors.exists(key)) seen_errors[key] = 0;
      seen_errors[key]++;
    end
  end

  // ==========================================================================
  // Wait of crossbar arrivals behind replays
  // ==========================================================================
  // An arrival sent at edge E is in the input register from E + 1, and its
  // credit, seen at edge C, says that the node update took it at C - 1. It
  // stands at the head from the later of its load and the take of the one
  // before. While replays_watched is set, every arrival must be taken within
  // one cycle for the operation ahead of it, the replay wait of
  // replay_wait_limit cycles, and 2 more for each completion sent while it
  // stands (Specification, section 4.6). The case that sets it keeps record
  // writes flowing and sends no triangle, so nothing else can hold an
  // arrival back. Completions are counted from the arrival's head cycle on,
  // which can only widen the limit, because the ports do not show when the
  // first replay ahead of it entered.
  int     replay_wait_limit = 8;
  bit     replays_watched   = 1'b0;
  longint arrivals_sent [$];
  longint completions_sent [$];
  longint last_take         = 0;
  int     longest_stand     = -1;
  int     longest_sent      = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      arrivals_sent.delete();
      completions_sent.delete();
    end else begin
      if (upd_in_credit === 1'b1 && arrivals_sent.size() > 0) begin
        automatic longint taken  = cycle - 1;
        automatic longint loaded = arrivals_sent.pop_front() + 1;
        automatic longint head   = (loaded > last_take) ? loaded : last_take;
        automatic int     stand  = int'(taken - head - 1);
        automatic int     sent   = 0;
        foreach (completions_sent[i]) if (completions_sent[i] >= head && completions_sent[i] <= taken) sent++;
        if (replays_watched) begin
          if (stand > longest_stand) begin
            longest_stand = stand;
            longest_sent  = sent;
          end
          if (stand > replay_wait_limit + 1 + 2 * sent)
            fail($sformatf("crossbar arrival stood %0d cycles at the head with %0d completions sent, limit %0d + 1 + 2 x %0d",
                           stand, sent, replay_wait_limit, sent));
        end
        last_take = taken;
        while (completions_sent.size() > 0 && completions_sent[0] <= taken) void'(completions_sent.pop_front());
      end
      if (upd_out_valid === 1'b1 && upd_out_data[0] === 1'b1 && arrivals_sent.size() > 0)
        completions_sent.push_back(cycle - 1);
      if (upd_in_valid === 1'b1) arrivals_sent.push_back(cycle - 1);
    end
  end

  // ==========================================================================
  // Vertex memory
  // ==========================================================================
  typedef struct {
    logic [6:0]  tag;
    logic [31:0] index;
    longint      due;
  } miss_t;

  int          fill_latency    = 40;
  int          fill_jitter     = 0;
  int          miss_stall      = 0;
  bit          hold_fills      = 1'b0;
  longint      last_miss_cycle = 0;
  miss_t       misses_open [$];
  miss_t       miss_log [$];
  scene_random memory_random   = new(32'h0000_F111);

  always @(posedge clk) begin
    fill_valid <= 1'b0;
    if (!rst_n) begin
      misses_open.delete();
      miss_ready <= 1'b0;
    end else begin
      if (miss_valid === 1'b1 && miss_ready) begin
        miss_t miss;
        foreach (misses_open[i])
          if (misses_open[i].tag == miss_tag) fail($sformatf("miss tag %h reused while open", miss_tag));
        if (miss_tag[1:0] == 2'd3) fail($sformatf("miss tag %h names no vertex", miss_tag));
        miss.tag   = miss_tag;
        miss.index = miss_index;
        miss.due   = cycle + fill_latency - 1 + (fill_jitter > 0 ? memory_random.below(fill_jitter + 1) : 0);
        misses_open.push_back(miss);
        miss_log.push_back(miss);
        last_miss_cycle = cycle;
      end
      miss_ready <= !(miss_stall > 0 && memory_random.chance(miss_stall));
      if (!hold_fills) begin
        automatic int pick = -1;
        foreach (misses_open[i])
          if (misses_open[i].due <= cycle && (pick < 0 || misses_open[i].due < misses_open[pick].due)) pick = i;
        if (pick >= 0) begin
          fill_valid <= 1'b1;
          fill_tag   <= misses_open[pick].tag;
          fill_data  <= scene.model.vertex(misses_open[pick].index);
          misses_open.delete(pick);
        end
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  task automatic reset_slice(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    leaf_queue.delete();
    leaf_gaps.delete();
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit, string what);
    int waited = 0;
    while (stat_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: stat_ready stayed low", what));
        return;
      end
    end
    $display("%s: stat_ready high %0d cycles after the reset", what, waited);
  endtask

  // the tag sweep holds stat_ready low for its 512 cycles
  task automatic sweep();
    int low = 0;
    @(negedge clk);
    cfg_sweep = 1'b1;
    @(negedge clk);
    cfg_sweep = 1'b0;
    repeat (4) begin
      if (stat_ready === 1'b0) break;
      @(negedge clk);
    end
    while (stat_ready !== 1'b1 && low < 8 * SWEEP_CYCLES) begin
      @(negedge clk);
      low++;
    end
    $display("sweep: stat_ready low for %0d cycles", low);
    if (low < SWEEP_CYCLES - 8 || low > SWEEP_CYCLES + 16)
      fail($sformatf("stat_ready low for %0d cycles of sweep, expected %0d", low, SWEEP_CYCLES));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    wait_ready(8 * SWEEP_CYCLES, "power-up");
    sweep();
  endtask

  // topology writes at the top's best rate: one register write every two
  // register cycles, so one every four core cycles
  task automatic load_meta(refit_scene source);
    foreach (source.used[node]) begin
      if (!source.used[node] || !own(node)) continue;
      @(negedge clk);
      meta_valid = 1'b1;
      meta_entry = node[7:0];
      meta_data  = source.model.topology[node];
      @(negedge clk);
      meta_valid = 1'b0;
      repeat (2) @(negedge clk);
    end
  endtask

  // expected messages, misses and errors of this slice
  function automatic void expect_pass();
    wanted_records.delete();
    seen_records.delete();
    wanted_completions.delete();
    seen_completions.delete();
    wanted_errors.delete();
    seen_errors.delete();
    foreach (scene.model.records[i])
      if (own(int'(scene.model.records[i].node)))
        wanted_records[{scene.model.records[i].node[7:0], scene.model.records[i].slot}] = scene.model.records[i];
    foreach (scene.model.completions[i])
      if (own(int'(scene.model.completions[i].node)))
        wanted_completions[scene.model.completions[i].node[7:0]] = scene.model.completions[i];
    foreach (scene.model.errors[i]) begin
      logic [10:0] key = {scene.model.errors[i].code, scene.model.errors[i].node[7:0]};
      if (scene.model.errors[i].code == 3'd3 || !own(int'(scene.model.errors[i].node))) continue;
      if (!wanted_errors.exists(key)) wanted_errors[key] = 0;
      wanted_errors[key]++;
    end
  endfunction

  int pass_misses_from;

  task automatic start_pass(logic [11:0] tag);
    scene.model.run(tag);
    expect_pass();
    pass_misses_from = miss_log.size();
    first_leaf_cycle = -1;
    last_leaf_cycle  = -1;
    @(negedge clk);
    cfg_pass_tag = tag;
    cfg_start    = 1'b1;
    @(negedge clk);
    cfg_start    = 1'b0;
    foreach (scene.model.triangles[i]) begin
      if (!valid_node(scene.model.triangles[i].leaf) || !own(int'(scene.model.triangles[i].leaf[10:0]))) continue;
      leaf_queue.push_back(scene.model.triangles[i]);
      leaf_gaps.push_back(scene.gaps[i]);
    end
  endtask

  // arrivals from children in other slices, spread over the pass
  int foreign_pending = 0;

  task automatic send_foreign(int spread);
    completion_t foreign [$];
    foreach (scene.model.completions[i]) begin
      completion_t completion = scene.model.completions[i];
      if (own(int'(completion.node)) || completion.root || !own(int'(completion.parent))) continue;
      foreign.push_back(completion);
    end
    foreign_pending += foreign.size();
    foreach (foreign[i]) begin
      if (spread > 0) repeat (hub_random.below(spread)) @(posedge clk);
      inbound_queue.push_back(arrival_of(foreign[i]));
      foreign_pending--;
    end
  endtask

  function automatic bit all_seen();
    return seen_records.size() == wanted_records.size() && seen_completions.size() == wanted_completions.size();
  endfunction

  task automatic finish_pass(bit exact_misses, int limit = 200_000);
    int waited = 0;
    int quiet  = 0;
    while (quiet < 16) begin
      @(posedge clk);
      waited++;
      if (all_seen() && leaf_queue.size() == 0 && inbound_queue.size() == 0 && foreign_pending == 0 &&
          stat_idle === 1'b1) quiet++;
      else quiet = 0;
      if (waited > limit) begin
        fail($sformatf("pass did not end: %0d of %0d records, %0d of %0d completions, %0d triangles left, idle %b",
                       seen_records.size(), wanted_records.size(), seen_completions.size(),
                       wanted_completions.size(), leaf_queue.size(), stat_idle));
        break;
      end
    end
    foreach (wanted_records[key])
      if (!seen_records.exists(key)) fail($sformatf("record write for entry %h slot %0d missing", key[9:2], key[1:0]));
    foreach (wanted_completions[entry])
      if (!seen_completions.exists(entry)) fail($sformatf("completion of entry %h missing", entry));
    foreach (wanted_errors[key])
      if (!seen_errors.exists(key) || seen_errors[key] != wanted_errors[key])
        fail($sformatf("error %0d at entry %h reported %0d times, expected %0d", key[10:8], key[7:0],
                       seen_errors.exists(key) ? seen_errors[key] : 0, wanted_errors[key]));
    foreach (seen_errors[key])
      if (!wanted_errors.exists(key))
        fail($sformatf("error %0d at entry %h not expected", key[10:8], key[7:0]));
    check_misses(exact_misses);
    repeat (8) @(posedge clk);
    if (leaf_credits != 4) fail($sformatf("%0d leaf credits held at the end", leaf_credits));
    if (in_credits != 4) fail($sformatf("%0d inbound credits held at the end", in_credits));
  endtask

  function automatic void check_misses(bit exact);
    int wanted [logic [33:0]];
    int seen   [logic [33:0]];
    bit looked [logic [33:0]];
    foreach (scene.model.reads[i])
      if (scene.model.reads[i].slice == OWN) begin
        logic [33:0] key = {2'(scene.model.reads[i].vertex), scene.model.reads[i].index};
        if (!wanted.exists(key)) wanted[key] = 0;
        wanted[key]++;
      end
    foreach (scene.model.looked_up[i])
      if (scene.model.looked_up[i].slice == OWN)
        looked[{2'(scene.model.looked_up[i].vertex), scene.model.looked_up[i].index}] = 1'b1;
    for (int i = pass_misses_from; i < miss_log.size(); i++) begin
      logic [33:0] key = {miss_log[i].tag[1:0], miss_log[i].index};
      if (!seen.exists(key)) seen[key] = 0;
      seen[key]++;
      if (!looked.exists(key)) fail($sformatf("miss for vertex %h matches no lookup", miss_log[i].index));
    end
    if (!exact) return;
    foreach (wanted[key])
      if (!seen.exists(key) || seen[key] != wanted[key])
        fail($sformatf("vertex %h as vertex %0d: %0d misses, expected %0d", key[31:0], key[33:32],
                       seen.exists(key) ? seen[key] : 0, wanted[key]));
    foreach (seen[key])
      if (!wanted.exists(key))
        fail($sformatf("vertex %h as vertex %0d: %0d misses, expected none", key[31:0], key[33:32], seen[key]));
  endfunction

  function automatic int pass_misses();
    return miss_log.size() - pass_misses_from;
  endfunction

  task automatic run_pass(logic [11:0] tag, bit exact_misses = 1'b1, int spread = 0);
    start_pass(tag);
    fork
      send_foreign(spread);
    join_none
    finish_pass(exact_misses);
  endtask

  // ==========================================================================
  // Scenes
  // ==========================================================================
  // own leaves in groups of six, some parents elsewhere, some children elsewhere
  function automatic refit_scene build_slice_scene(int unsigned scene_seed, int leaf_count, int triangles_per_leaf,
                                                   int hit_percent, int away, int foreign, bit random_shape);
    refit_scene result = new(scene_seed, 1'b1);
    int         leaves [$];
    int         top [$];
    int         lookups = 0;
    for (int k = 0; k < leaf_count; k++) begin
      int leaf = result.allocate(OWN);
      result.count_of[leaf] = random_shape ? result.random.range(1, 4) : triangles_per_leaf;
      leaves.push_back(leaf);
      lookups += 3 * result.count_of[leaf];
    end

    // completions that leave the slice
    for (int k = 0; k < away; k++) begin
      int sink = result.allocate((OWN + 1 + k % 5) % SLICE_COUNT);
      result.count_of[sink] = 4;
      result.link(leaves[k], sink, k % 4);
    end

    // arrivals from other slices
    for (int k = 0; k < foreign; k++) begin
      int parent = result.allocate(OWN);
      result.count_of[parent] = 4;
      for (int c = 0; c < 4; c++) begin
        int leaf = result.allocate((OWN + 1 + (k + c) % 5) % SLICE_COUNT);
        result.count_of[leaf] = 1;
        result.link(leaf, parent, c);
        result.add_triangle(leaf, WANT_MISS, WANT_MISS, WANT_MISS, 0);
      end
      top.push_back(parent);
    end
    for (int k = away; k < leaf_count; k++) top.push_back(leaves[k]);
    void'(result.build_tree(top, PLACE_FIXED, OWN, random_shape));
    result.commit_all();

    result.plan(OWN, lookups, (lookups * (100 - hit_percent) + 50) / 100);
    if (random_shape) begin
      result.leaves = leaves;
      result.gap_percent = result.random.range(0, 30);
      result.add_shuffled_stream();
    end else begin
      for (int group = 0; group < leaf_count; group += 6)
        for (int j = 0; j < triangles_per_leaf; j++)
          for (int k = group; k < group + 6 && k < leaf_count; k++)
            result.add_triangle(leaves[k], WANT_ANY, WANT_ANY, WANT_ANY, 0);
    end
    return result;
  endfunction

  // Twenty leaves of two point triangles, the first of which misses and the
  // second hits on a line that a warm-up triangle filled. Each axis of the
  // second point follows one of twenty cases against the first: the sixteen
  // of group_pattern (both signs, every decisive group, larger and smaller),
  // a sign change, and the two zeros. Both the minimum and the maximum of the
  // axis take that compare, and nothing after it can hide its outcome.
  // Forwarded: the second triangle waits behind the first one's misses and
  // follows it into the node update at once, so its compare takes the union
  // from the result register. Otherwise it comes later and takes it from the
  // node memory.
  function automatic refit_scene build_group_scene(int unsigned scene_seed, bit forwarded);
    refit_scene  result = new(scene_seed, 1'b1);
    logic [31:0] index [20][2][3];
    int          leaves [20];
    int          warm [5];
    int          top [$];
    int          line = 0;

    for (int k = 0; k < 20; k++) begin
      logic [95:0] point [2];
      for (int axis = 0; axis < 3; axis++) begin
        int          number = (k + 7 * axis) % 20;
        logic [31:0] base;
        logic [31:0] value;
        base[31]    = (number >= 8 && number < 16) || number == 17;
        base[30:24] = 7'(result.random.range(8'h30, 8'h4F));
        for (int group = 0; group < 3; group++) base[8*group +: 8] = 8'(result.random.range(8'h40, 8'hBF));
        if (number < 16) begin
          value = result.group_pattern(base, (number / 2) % 4, number % 2);
        end else if (number < 18) begin
          value = base ^ 32'h8000_0000;
        end else begin
          base  = (number == 18) ? 32'h0000_0000 : 32'h8000_0000;
          value = base ^ 32'h8000_0000;
        end
        point[0][32*axis +: 32] = base;
        point[1][32*axis +: 32] = value;
      end
      for (int j = 0; j < 2; j++)
        for (int v = 0; v < 3; v++) begin
          index[k][j][v] = 32'h00A5_0000 + line;
          result.model.vertices[index[k][j][v]] = point[j];
          line++;
        end
      leaves[k] = result.allocate(OWN);
      result.count_of[leaves[k]] = 2;
      top.push_back(leaves[k]);
    end

    // warm-up of the second triangles' lines
    foreach (warm[w]) begin
      warm[w] = result.allocate(OWN);
      result.count_of[warm[w]] = 4;
      top.push_back(warm[w]);
    end
    for (int k = 0; k < 20; k++) result.add_raw(warm[k / 4], index[k][1][0], index[k][1][1], index[k][1][2], 0);
    void'(result.build_tree(top, PLACE_FIXED, OWN, 1'b0));
    result.commit_all();

    for (int k = 0; k < 20; k++) begin
      result.add_raw(leaves[k], index[k][0][0], index[k][0][1], index[k][0][2], (k == 0) ? 150 : 30);
      result.add_raw(leaves[k], index[k][1][0], index[k][1][1], index[k][1][2], forwarded ? 0 : 60);
    end
    return result;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic test_workload();
    int triangles = 0;
    begin_case("slice_workload");
    power_up();
    scene = build_slice_scene(32'd1, 128, 4, 85, 8, 2, 1'b0);
    load_meta(scene);
    run_pass(12'd1, 1'b1, 40);
    foreach (scene.model.triangles[i]) if (own(int'(scene.model.triangles[i].leaf[10:0]))) triangles++;
    $display("slice workload: %0d triangles, %0d misses (model %0d), %0d messages, leaf stream %0d cycles",
             triangles, pass_misses(), scene.model.reads_of_slice(OWN), messages_seen,
             last_leaf_cycle - first_leaf_cycle + 1);
    $display("FIGURE cycles_per_triangle %0.3f", real'(last_leaf_cycle - first_leaf_cycle + 1) / real'(triangles));
    $display("FIGURE gather_hit_pct %0.2f", 100.0 * (1.0 - real'(pass_misses()) / real'(3 * triangles)));
    end_case();
  endtask

  task automatic test_forwarding();
    int warm [$];
    int top [$];
    power_up();

    // values near two others, so that compared keys often agree in their upper bytes
    begin_case("back_to_back_arrivals");
    scene = new(32'd21, 1'b1);
    scene.cluster_span = 2;
    for (int w = 0; w < 12; w++) begin
      int leaf = scene.allocate(OWN);
      scene.count_of[leaf] = 4;
      warm.push_back(leaf);
      top.push_back(leaf);
    end
    foreach (warm[w]) for (int j = 0; j < 4; j++) scene.add_triangle(warm[w], WANT_ANY, WANT_ANY, WANT_ANY, 0);

    // four triangles of one leaf back to back, all hits
    for (int k = 0; k < 24; k++) begin
      int leaf = scene.allocate(OWN);
      scene.count_of[leaf] = 4;
      top.push_back(leaf);
      for (int j = 0; j < 4; j++) scene.add_triangle(leaf, WANT_HIT, WANT_HIT, WANT_HIT, (j == 0) ? 30 : 0);
    end

    // one-triangle leaves completing into one parent in consecutive cycles
    for (int k = 0; k < 12; k++) begin
      int parent = scene.allocate(OWN);
      scene.count_of[parent] = 4;
      top.push_back(parent);
      for (int c = 0; c < 4; c++) begin
        int leaf = scene.allocate(OWN);
        scene.count_of[leaf] = 1;
        scene.link(leaf, parent, c);
        scene.add_triangle(leaf, WANT_HIT, WANT_HIT, WANT_HIT, (c == 0) ? 30 : k % 3);
      end
    end

    // four children from other slices under one parent, sent back to back
    for (int k = 0; k < 4; k++) begin
      int parent = scene.allocate(OWN);
      scene.count_of[parent] = 4;
      top.push_back(parent);
      for (int c = 0; c < 4; c++) begin
        int leaf = scene.allocate((OWN + 1 + c) % SLICE_COUNT);
        scene.count_of[leaf] = 1;
        scene.link(leaf, parent, c);
        scene.add_triangle(leaf, WANT_MISS, WANT_MISS, WANT_MISS, 0);
      end
    end
    void'(scene.build_tree(top, PLACE_FIXED, OWN, 1'b0));
    scene.commit_all();
    load_meta(scene);
    run_pass(12'd7);
    end_case();

    begin_case("arrivals_among_triangles");
    inbound_gap_percent = 50;
    record_delay_max = 4;
    scene = build_slice_scene(32'd22, 60, 4, 90, 4, 6, 1'b1);
    load_meta(scene);
    run_pass(12'd8, 1'b1, 20);
    inbound_gap_percent = 0;
    record_delay_max = 1;
    end_case();

    begin_case("byte_groups_forwarded");
    scene = build_group_scene(32'd24, 1'b1);
    load_meta(scene);
    run_pass(12'd11);
    end_case();

    begin_case("byte_groups_stored");
    scene = build_group_scene(32'd25, 1'b0);
    load_meta(scene);
    run_pass(12'd12);
    end_case();
  endtask

  task automatic test_pending();
    power_up();

    begin_case("pending_completions_credit_withheld");
    scene = build_slice_scene(32'd31, 80, 1, 85, 10, 4, 1'b1);
    load_meta(scene);
    hold_completions = 1'b1;
    start_pass(12'd3);
    fork
      send_foreign(0);
    join_none
    repeat (3000) @(posedge clk);
    if (seen_completions.size() > 2) fail($sformatf("%0d completions sent on two credits", seen_completions.size()));
    hold_completions = 1'b0;
    finish_pass(1'b1);
    end_case();

    // nearly every entry completes while the completion credit is held
    for (int round = 0; round < 2; round++) begin
      int leaves [$];
      begin_case($sformatf("pending_completions_many_entries_%0d", round));
      scene = new(32'd34 + round, 1'b1);
      for (int k = 0; k < 200; k++) begin
        int leaf = scene.allocate(OWN);
        scene.count_of[leaf] = 1;
        scene.link(leaf, sink((OWN + 1 + k % 5) % SLICE_COUNT), k % 4);
        leaves.push_back(leaf);
      end
      scene.commit_all();
      scene.plan(OWN, 600, 90);
      foreach (leaves[k]) scene.add_triangle(leaves[k], WANT_ANY, WANT_ANY, WANT_ANY, 0);
      load_meta(scene);
      hold_completions = 1'b1;
      start_pass(12'd20 + 12'(round));
      repeat (4000) @(posedge clk);
      if (seen_completions.size() > 2) fail($sformatf("%0d completions sent on two credits", seen_completions.size()));
      hold_completions = 1'b0;
      finish_pass(1'b1);
      end_case();
    end

    // With every fill held the miss queue fills up. A triangle takes its queue
    // entry at its first lookup, so its other two go on, and every triangle
    // that has left the leaf queue has issued all three of its reads.
    begin_case("fills_held_miss_queue_full");
    scene = build_slice_scene(32'd36, 30, 1, 0, 3, 0, 1'b1);
    load_meta(scene);
    hold_fills = 1'b1;
    begin
      int     credits_from = credits_returned;
      longint held_from    = cycle;
      start_pass(12'd23);
      while (cycle - last_miss_cycle < 200 || last_miss_cycle < held_from) begin
        @(posedge clk);
        if (cycle - held_from > 20_000) break;
      end
      $display("fills held: %0d triangles left the leaf queue, %0d reads issued",
               credits_returned - credits_from, pass_misses());
      if (credits_returned == credits_from || pass_misses() != 3 * (credits_returned - credits_from))
        fail($sformatf("fills held: %0d reads for %0d triangles out of the leaf queue, all lookups missing",
                       pass_misses(), credits_returned - credits_from));
    end
    hold_fills = 1'b0;
    finish_pass(1'b1);
    end_case();

    begin_case("pending_completions_slow_credits");
    completion_delay_min = 20;
    completion_delay_max = 200;
    scene = build_slice_scene(32'd32, 100, 2, 80, 12, 4, 1'b1);
    load_meta(scene);
    run_pass(12'd4, 1'b1, 50);
    completion_delay_min = 1;
    completion_delay_max = 1;
    end_case();

    begin_case("record_credit_withheld");
    scene = build_slice_scene(32'd33, 60, 3, 85, 6, 4, 1'b1);
    load_meta(scene);
    hold_records = 1'b1;
    start_pass(12'd5);
    fork
      send_foreign(0);
    join_none
    repeat (2000) @(posedge clk);
    if (seen_records.size() > 2) fail($sformatf("%0d record writes sent on two credits", seen_records.size()));
    hold_records = 1'b0;
    record_delay_min = 1;
    record_delay_max = 12;
    finish_pass(1'b1);
    record_delay_max = 1;
    end_case();

    // Fourteen entries complete while the completion credits are held, so
    // ten of them set pending bits. A stream of arrivals at entries that
    // never complete then keeps the inbound side busy. Two credits are given
    // back, and later all of them, so that replays go ahead of waiting
    // arrivals first with few completions sent and then with many.
    begin_case("pending_replays_ahead_of_arrivals");
    begin
      int held [$];
      int stream [$];
      scene = new(32'd38, 1'b1);
      for (int k = 0; k < 14; k++) begin
        int entry = scene.allocate(OWN);
        int child = scene.allocate((OWN + 1 + k % 5) % SLICE_COUNT);
        scene.count_of[entry] = 1;
        scene.count_of[child] = 1;
        scene.link(entry, sink((OWN + 1 + k % 5) % SLICE_COUNT), k % 4);
        scene.link(child, entry, 0);
        scene.add_triangle(child, WANT_ANY, WANT_ANY, WANT_ANY, 0);
        held.push_back(entry);
      end
      for (int k = 0; k < 14; k++) begin
        int entry = scene.allocate(OWN);
        scene.count_of[entry] = 4;
        scene.link(entry, sink((OWN + 1 + k % 5) % SLICE_COUNT), k % 4);
        for (int c = 0; c < 3; c++) begin
          int child = scene.allocate((OWN + 1 + c) % SLICE_COUNT);
          scene.count_of[child] = 1;
          scene.link(child, entry, c);
          scene.add_triangle(child, WANT_ANY, WANT_ANY, WANT_ANY, 0);
        end
        stream.push_back(entry);
      end
      scene.commit_all();
      load_meta(scene);
      hold_completions = 1'b1;
      start_pass(12'd24);
      foreach (scene.model.completions[i])
        if (scene.model.completions[i].parent inside {held}) inbound_queue.push_back(arrival_of(scene.model.completions[i]));
      repeat (300) @(posedge clk);
      if (seen_completions.size() != 2)
        fail($sformatf("%0d completions sent on two credits, expected 2", seen_completions.size()));
      longest_stand   = -1;
      replays_watched = 1'b1;
      foreach (scene.model.completions[i])
        if (scene.model.completions[i].parent inside {stream}) inbound_queue.push_back(arrival_of(scene.model.completions[i]));
      repeat (20) @(posedge clk);
      completions_released = 2;
      repeat (40) @(posedge clk);
      $display("replays ahead of arrivals, two credits back: longest stand %0d cycles with %0d completions sent",
               longest_stand, longest_sent);
      hold_completions = 1'b0;
      finish_pass(1'b1);
      replays_watched = 1'b0;
      $display("replays ahead of arrivals: longest stand %0d cycles with %0d completions sent, limit %0d + 1 + 2 x %0d",
               longest_stand, longest_sent, replay_wait_limit, longest_sent);
      if (longest_stand < 4) fail($sformatf("no crossbar arrival waited behind replays (longest stand %0d cycles)",
                                            longest_stand));
    end
    end_case();
  endtask

  // a node of four children in another slice, never completed
  function automatic int sink(int slice);
    int node = scene.allocate(slice);
    scene.count_of[node] = 4;
    scene.commit(node);
    return node;
  endfunction

  task automatic test_errors();
    int leaf;
    int parent;
    power_up();

    begin_case("errors_1_2_4");
    scene = build_slice_scene(32'd41, 30, 2, 85, 2, 2, 1'b1);

    // 1: a triangle and a foreign arrival at nodes with no children
    leaf = scene.allocate(OWN);
    scene.count_of[leaf] = 0;
    scene.commit(leaf);
    scene.add_triangle(leaf, WANT_MISS, WANT_MISS, WANT_MISS, 3);
    parent = scene.allocate(OWN);
    scene.count_of[parent] = 0;
    scene.commit(parent);
    begin
      int child = scene.allocate(0);
      scene.count_of[child] = 1;
      scene.link(child, parent, 2);
      scene.commit(child);
      scene.add_triangle(child, WANT_MISS, WANT_MISS, WANT_MISS, 0);
    end

    // 2: an extra triangle, and a third child completing into a node of two
    leaf = scene.allocate(OWN);
    scene.count_of[leaf] = 2;
    scene.link(leaf, sink(4), 0);
    scene.commit(leaf);
    for (int j = 0; j < 3; j++) scene.add_triangle(leaf, WANT_MISS, WANT_MISS, WANT_MISS, 5);
    parent = scene.allocate(OWN);
    scene.count_of[parent] = 2;
    scene.link(parent, sink(1), 1);
    scene.commit(parent);
    for (int c = 0; c < 3; c++) begin
      int child = scene.allocate(OWN);
      scene.count_of[child] = 1;
      scene.link(child, parent, c);
      scene.commit(child);
      scene.add_triangle(child, WANT_MISS, WANT_MISS, WANT_MISS, 40);
    end

    // 4: a completing node whose parent names slices 6 and 7
    for (int k = 0; k < 2; k++) begin
      leaf = scene.allocate(OWN);
      scene.count_of[leaf]  = 1;
      scene.parent_of[leaf] = (k == 0) ? 32'h6FF : 32'h700;
      scene.commit(leaf);
      scene.add_triangle(leaf, WANT_MISS, WANT_MISS, WANT_MISS, 7);
    end
    load_meta(scene);
    run_pass(12'd9, 1'b1, 30);
    if (scene.model.errors.size() != 6) fail($sformatf("model holds %0d errors, expected 6", scene.model.errors.size()));

    // the same nodes work once loaded correctly
    scene = build_slice_scene(32'd42, 30, 3, 85, 3, 2, 1'b1);
    load_meta(scene);
    run_pass(12'd10, 1'b1, 30);
    end_case();
  endtask

  task automatic test_sweep();
    power_up();

    begin_case("sweep_keeps_topology");
    scene = build_slice_scene(32'd51, 40, 4, 85, 4, 2, 1'b1);
    load_meta(scene);
    run_pass(12'd5);
    run_pass(12'd6);
    sweep();
    run_pass(12'd5);
    end_case();

    begin_case("reset_mid_traffic_then_sweep");
    start_pass(12'd6);
    repeat (200) @(posedge clk);
    reset_slice(8);
    if (stat_ready === 1'b1) fail("stat_ready high in the first cycle after the reset");
    wait_ready(8 * SWEEP_CYCLES, "reset");
    sweep();
    run_pass(12'd6);
    end_case();
  endtask

  task automatic test_random();
    scene_random random = new(seed * 32'h0303_0303);
    int          first_tag = random.range(1, 4000);
    power_up();
    for (int pass = 0; pass < 5; pass++) begin
      begin_case($sformatf("slice_random_seed_%0d_pass_%0d", seed, pass));
      fill_latency         = random.range(20, 60);
      fill_jitter          = random.chance(50) ? random.range(1, 50) : 0;
      miss_stall           = random.chance(50) ? random.range(5, 50) : 0;
      record_delay_min     = random.range(1, 3);
      record_delay_max     = record_delay_min + random.range(0, 20);
      completion_delay_min = random.range(1, 3);
      completion_delay_max = completion_delay_min + random.range(0, 40);
      inbound_gap_percent  = random.range(0, 40);
      scene = build_slice_scene(seed * 32'd7717 + pass, random.range(20, 160), 4, random.range(50, 95),
                                random.range(0, 12), random.range(0, 6), 1'b1);
      if (random.chance(50)) begin
        scene.special_percent = random.range(1, 10);
        scene.move_vertices();
      end
      load_meta(scene);
      run_pass(12'(first_tag + pass), 1'b1, random.range(0, 300));
      end_case();
    end
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  initial begin
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("replay_wait_limit=%d", replay_wait_limit));
    hub_random    = new(seed * 32'h1F1F_0001);
    memory_random = new(seed * 32'h2E2E_0003);
    $display("bench: test %s seed %0d clock period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":   test_workload();
      "forwarding": test_forwarding();
      "pending":    test_pending();
      "errors":     test_errors();
      "sweep":      test_sweep();
      "random":     test_random();
      default:      fail($sformatf("no test named %s", test));
    endcase
    repeat (20) @(posedge clk);
    $display("bench: %0d cases, %0d failed, %0d mismatches, %0d cycles", case_count, cases_failed, failures, cycle);
    if (failures == 0 && case_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
