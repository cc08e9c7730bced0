// ===========================================================================
// throughput_account.sv : cycle account of record writes and leaf stream
// ===========================================================================
module throughput_account
  import refit_pkg::*;
(
  input  logic clk
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // States of a cycle
  // ==========================================================================
  // write data channel, checked in this order from the port inwards
  localparam byte unsigned W_BEAT          = 0;
  localparam byte unsigned W_PASS_START    = 1;
  localparam byte unsigned W_PASS_END      = 2;
  localparam byte unsigned W_NOT_READY     = 3;
  localparam byte unsigned W_STAGING       = 4;
  localparam byte unsigned W_OUTSTANDING   = 5;
  localparam byte unsigned W_PICK_LOAD     = 6;
  localparam byte unsigned W_PICK_WAIT     = 7;
  localparam byte unsigned W_LINK          = 8;
  localparam byte unsigned W_CREDIT        = 9;
  localparam byte unsigned W_COMPLETION    = 10;
  localparam byte unsigned W_NO_RECORD     = 11;
  localparam byte unsigned W_OTHER         = 12;
  localparam int           W_STATES        = 13;

  // leaf-work stream
  localparam byte unsigned L_BEAT          = 0;
  localparam byte unsigned L_NO_OFFER      = 1;
  localparam byte unsigned L_FULL_RECORDS  = 2;
  localparam byte unsigned L_FULL_READS    = 3;
  localparam byte unsigned L_FULL_NODE     = 4;
  localparam byte unsigned L_FULL_GATHER   = 5;
  localparam byte unsigned L_STEERING      = 6;
  localparam byte unsigned L_DISCARD       = 7;
  localparam byte unsigned L_OTHER         = 8;
  localparam int           L_STATES        = 9;

  // subsets, flagged in every cycle and counted only under some states
  localparam int           ONE_SLICE_HELD  = 0;
  localparam int           CREDIT_STARVED  = 1;
  localparam int           HEAD_STARVED    = 2;

  string write_names [W_STATES] = '{
    "w_beats",
    "w_idle_pass_start",
    "w_idle_pass_end",
    "w_idle_memory_not_ready",
    "w_idle_staging_held_by_aw",
    "w_idle_outstanding_limit",
    "w_idle_pick_loading",
    "w_idle_pick_waiting",
    "w_idle_link_transit",
    "w_idle_credit_return",
    "w_idle_completion_first",
    "w_idle_no_record",
    "w_idle_other"
  };

  string leaf_names [L_STATES] = '{
    "leaf_beats",
    "leaf_ready_no_offer",
    "leaf_low_queue_full_record_room",
    "leaf_low_queue_full_reads",
    "leaf_low_queue_full_node_update",
    "leaf_low_queue_full_gather",
    "leaf_low_steering",
    "leaf_low_discard",
    "leaf_low_other"
  };

  // ==========================================================================
  // Probes into the unit
  // ==========================================================================
  // hub and slice link
  logic [SLICES-1:0] hub_record_held;
  logic [SLICES-1:0] link_record;
  logic [SLICES-1:0] record_queued;
  logic [SLICES-1:0] record_sending;
  logic [SLICES-1:0] record_credit;
  logic [SLICES-1:0] completion_sending;

  // slice input side
  logic [SLICES-1:0] record_room;
  logic [SLICES-1:0] gather_full;
  logic [SLICES-1:0] gather_head_ready;
  logic [SLICES-1:0] gather_head_taken;
  logic [SLICES-1:0] request_room;

  for (genvar k = 0; k < SLICES; k++) begin : g_probe
    assign hub_record_held[k]    = !dut.u_update_hub.g_link[k].u_record.empty;
    assign link_record[k]        = dut.upd_out_valid[k] && !dut.upd_out_data[k][0];
    assign record_queued[k]      = !dut.g_slice[k].u_slice.u_outbound_link.record_empty;
    assign record_sending[k]     = dut.g_slice[k].u_slice.u_outbound_link.send_record;
    assign record_credit[k]      = dut.g_slice[k].u_slice.u_outbound_link.record_credits_q != '0;
    assign completion_sending[k] = dut.g_slice[k].u_slice.u_outbound_link.send_completion;
    assign record_room[k]        = dut.g_slice[k].u_slice.u_node_update.record_room;
    assign gather_full[k]        = dut.g_slice[k].u_slice.u_vertex_gather.queue_full;
    assign gather_head_ready[k]  = dut.g_slice[k].u_slice.u_vertex_gather.gathered_valid;
    assign gather_head_taken[k]  = dut.g_slice[k].u_slice.u_vertex_gather.gathered_ready;
    assign request_room[k]       = dut.g_slice[k].u_slice.u_vertex_gather.request_room;
  end

  // ==========================================================================
  // Per-cycle record
  // ==========================================================================
  // One entry a clock edge from time zero, as the testbench counts its
  // cycles, so that a cycle number of the bench indexes both queues.
  byte unsigned write_state [$];
  byte unsigned leaf_state [$];
  byte unsigned flags [$];

  function automatic byte unsigned write_state_now();
    logic [SLICES-1:0] grant   = dut.u_write_master.grant_q;
    logic              pointer = dut.u_write_master.load_pointer_q;
    if (dut.m_axi_wvalid === 1'b1 && dut.m_axi_wready === 1'b1) return W_BEAT;
    if (dut.m_axi_wvalid === 1'b1)                              return W_NOT_READY;
    if (grant != '0 && !dut.u_write_master.entry_free[pointer]) return W_STAGING;
    if (grant != '0 && !dut.u_write_master.room)                return W_OUTSTANDING;
    if (grant != '0)                                            return W_PICK_LOAD;
    if (hub_record_held != '0)                                  return W_PICK_WAIT;
    if ((link_record | record_sending) != '0)                   return W_LINK;
    if ((record_queued & ~record_credit) != '0)                 return W_CREDIT;
    if ((record_queued & completion_sending) != '0)             return W_COMPLETION;
    if (record_queued == '0)                                    return W_NO_RECORD;
    return W_OTHER;
  endfunction

  function automatic byte unsigned leaf_state_now();
    logic [2:0] slice = dut.u_leaf_steer.head_slice;
    if (dut.leaf_valid === 1'b1 && dut.leaf_ready === 1'b1) return L_BEAT;
    if (dut.leaf_ready === 1'b1)                            return L_NO_OFFER;
    if (dut.u_leaf_steer.stream_drop)                       return L_DISCARD;
    if (!dut.u_leaf_steer.stream_run)                       return L_OTHER;
    if (dut.u_leaf_steer.main_valid_q && !dut.u_leaf_steer.head_bad && !dut.u_leaf_steer.head_credit) begin
      if (!record_room[slice])                                   return L_FULL_RECORDS;
      if (!request_room[slice])                                  return L_FULL_READS;
      if (gather_full[slice] && !gather_head_ready[slice])       return L_FULL_READS;
      if (gather_head_ready[slice] && !gather_head_taken[slice]) return L_FULL_NODE;
      return L_FULL_GATHER;
    end
    if (dut.u_leaf_steer.skid_valid_q)                      return L_STEERING;
    return L_OTHER;
  endfunction

  function automatic byte unsigned flags_now();
    logic [2:0]   slice = dut.u_leaf_steer.head_slice;
    byte unsigned now   = '0;
    now[ONE_SLICE_HELD] = $countones(hub_record_held) == 1;
    now[CREDIT_STARVED] = (record_queued & ~record_credit) != '0;
    now[HEAD_STARVED]   = slice < 3'(SLICES) && record_queued[slice] && !record_credit[slice];
    return now;
  endfunction

  always @(posedge clk) begin
    write_state.push_back(write_state_now());
    leaf_state.push_back(leaf_state_now());
    flags.push_back(flags_now());
  end

  // ==========================================================================
  // Report over a window
  // ==========================================================================
  // Idle cycles ahead of the first W beat of the window, or after the last
  // beat taken so far, are booked to the pass edges whatever their state.
  // The result is zero when the counts do not add up to the window.
  function automatic bit report(longint first_cycle, longint last_cycle);
    longint write_count [W_STATES];
    longint leaf_count [L_STATES];
    longint idle_fifths [5];
    longint gather_fifths [5];
    longint room_fifths [5];
    int     recorded     = write_state.size();
    int     first        = int'(first_cycle);
    int     last         = int'(last_cycle);
    int     first_write  = -1;
    int     last_write   = -1;
    longint window       = last_cycle - first_cycle + 1;
    longint records      = 0;
    longint write_sum    = 0;
    longint leaf_sum     = 0;
    longint one_slice    = 0;
    longint starved      = 0;
    longint head_starved = 0;
    bit     ok           = 1'b1;

    if (first_cycle < 0 || last_cycle < first_cycle || last_cycle >= longint'(recorded)) begin
      $display("ACCOUNT error window %0d to %0d outside the %0d cycles recorded", first_cycle, last_cycle,
               recorded);
      return 1'b0;
    end

    // pass edges
    for (int c = first; c < recorded; c++) begin
      if (write_state[c] == W_BEAT) begin
        if (first_write < 0) first_write = c;
        last_write = c;
        records++;
      end
    end

    // counts
    foreach (write_count[s]) write_count[s] = 0;
    foreach (leaf_count[s]) leaf_count[s] = 0;
    foreach (idle_fifths[k]) begin
      idle_fifths[k]   = 0;
      gather_fifths[k] = 0;
      room_fifths[k]   = 0;
    end
    for (int c = first; c <= last; c++) begin
      byte unsigned state = write_state[c];
      int           fifth;
      if (state != W_BEAT && (first_write < 0 || c < first_write)) state = W_PASS_START;
      else if (state != W_BEAT && c > last_write)                 state = W_PASS_END;
      write_count[state]++;
      leaf_count[leaf_state[c]]++;
      if ((state == W_PICK_LOAD || state == W_PICK_WAIT) && flags[c][ONE_SLICE_HELD]) one_slice++;
      if (state > W_PASS_END && flags[c][CREDIT_STARVED])                             starved++;
      if (leaf_state[c] == L_FULL_RECORDS && flags[c][HEAD_STARVED])                  head_starved++;
      fifth = int'(5 * (longint'(c) - first_cycle) / window);
      if (state != W_BEAT)                                                  idle_fifths[fifth]++;
      if (leaf_state[c] == L_FULL_READS || leaf_state[c] == L_FULL_GATHER) gather_fifths[fifth]++;
      if (leaf_state[c] == L_FULL_RECORDS)                                  room_fifths[fifth]++;
    end

    // totals
    $display("ACCOUNT window_cycles %0d", window);
    $display("ACCOUNT triangles %0d", leaf_count[L_BEAT]);
    $display("ACCOUNT records_written %0d", records);
    foreach (write_count[s]) begin
      $display("ACCOUNT %s %0d", write_names[s], write_count[s]);
      write_sum += write_count[s];
    end
    foreach (leaf_count[s]) begin
      $display("ACCOUNT %s %0d", leaf_names[s], leaf_count[s]);
      leaf_sum += leaf_count[s];
    end

    // subsets, outside the sums
    $display("ACCOUNT subset_w_idle_pick_one_slice %0d", one_slice);
    $display("ACCOUNT subset_w_idle_credit_starved %0d", starved);
    $display("ACCOUNT subset_leaf_low_record_room_credit_starved %0d", head_starved);

    // profile over each fifth of the window
    foreach (idle_fifths[k]) $display("ACCOUNT profile_w_idle_fifth_%0d %0d", k + 1, idle_fifths[k]);
    foreach (gather_fifths[k]) $display("ACCOUNT profile_leaf_low_gather_fifth_%0d %0d", k + 1, gather_fifths[k]);
    foreach (room_fifths[k]) $display("ACCOUNT profile_leaf_low_record_room_fifth_%0d %0d", k + 1, room_fifths[k]);

    // checks
    if (write_sum != window) begin
      $display("ACCOUNT error W beats and idle cycles sum to %0d, window %0d", write_sum, window);
      ok = 1'b0;
    end
    if (idle_fifths.sum() != window - write_count[W_BEAT]) begin
      $display("ACCOUNT error W idle profile sums to %0d, idle cycles %0d", idle_fifths.sum(),
               window - write_count[W_BEAT]);
      ok = 1'b0;
    end
    if (gather_fifths.sum() != leaf_count[L_FULL_READS] + leaf_count[L_FULL_GATHER] ||
        room_fifths.sum() != leaf_count[L_FULL_RECORDS]) begin
      $display("ACCOUNT error the stream profile does not match its counts");
      ok = 1'b0;
    end
    if (leaf_sum != window) begin
      $display("ACCOUNT error leaf beats and idle cycles sum to %0d, window %0d", leaf_sum, window);
      ok = 1'b0;
    end
    if (leaf_state[first] != L_BEAT || leaf_state[last] != L_BEAT) begin
      $display("ACCOUNT error no leaf beat recorded at cycle %0d or %0d", first, last);
      ok = 1'b0;
    end
    return ok;
  endfunction

endmodule
