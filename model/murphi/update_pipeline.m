-- ===========================================================================
-- update_pipeline.m : node update pipeline of one slice
-- ===========================================================================

-- Four node entries: a leaf of three triangles, a node of two children in
-- other slices, which come in over the crossbar, and two leaves of one
-- triangle each.

const
  NODES            : 4;
  ITEMS            : 7;
  LEAF             : 0;
  INNER            : 1;
  SMALL_LEAF_A     : 2;
  SMALL_LEAF_B     : 3;
  TRIANGLES        : 5;
  IN_DEPTH         : 2;
  RECORD_DEPTH     : 3;
  COMPLETION_DEPTH : 1;

  -- replays that can pass a waiting inbound arrival at these sizes
  OVERTAKE_LIMIT   : 2;

type
  NodeId  : 0..NODES-1;
  ItemId  : 0..ITEMS-1;
  SlotId  : 0..3;
  Count   : 0..3;
  ItemSet : array [ItemId] of boolean;
  Source  : enum { TRIANGLE, INBOUND, REPLAY };

  -- one node entry as held in the four macros
  Entry : record
    current : boolean;
    count   : Count;
    box     : ItemSet;
  end;

  Operation : record
    source : Source;
    node   : NodeId;
    item   : ItemId;
    slot   : SlotId;
  end;

  RecordWrite : record
    node  : NodeId;
    slot  : SlotId;
    item  : ItemId;
    order : SlotId;
  end;

  Completion : record
    node : NodeId;
    box  : ItemSet;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  odd_edge : boolean;

  -- sources
  position_a        : 0..TRIANGLES-1;
  position_b        : 0..TRIANGLES-1;
  triangles_offered : 0..TRIANGLES;
  box_valid         : boolean;
  box_item          : ItemId;
  inbound           : array [0..IN_DEPTH-1] of Operation;
  inbound_count     : 0..IN_DEPTH;
  inbound_offered   : array [0..1] of boolean;

  -- pipeline
  arrival_valid  : boolean;
  arrival_read   : boolean;
  arrival        : Operation;
  memory         : array [NodeId] of Entry;
  memory_out     : Entry;
  read_valid     : boolean;
  read_operation : Operation;
  read_entry     : Entry;
  result_valid   : boolean;
  result_node    : NodeId;
  result_entry   : Entry;
  result_write   : boolean;
  pending        : array [NodeId] of boolean;

  -- pending bits as the arbiter sees them, registered a cycle late
  pending_any_seen   : boolean;
  pending_entry_seen : NodeId;

  -- outbound queues
  record_queue     : array [0..RECORD_DEPTH-1] of RecordWrite;
  record_count     : 0..RECORD_DEPTH;
  record_reserved  : 0..RECORD_DEPTH;
  completion_queue : array [0..COMPLETION_DEPTH-1] of Completion;
  completion_count : 0..COMPLETION_DEPTH;

  -- reference
  taken        : array [NodeId] of ItemSet;
  merged       : array [NodeId] of ItemSet;
  records_seen : array [NodeId] of Count;
  completions  : array [NodeId] of 0..1;
  run_node     : NodeId;
  run_length   : 0..3;
  bypass_newer : boolean;
  overtaken    : 0..OVERTAKE_LIMIT;
  done         : boolean;

-- ===========================================================================
-- Topology and reference
-- ===========================================================================

-- items 0 to 2 are the leaf's triangles, 3 and 4 the inner node's children,
-- and 5 and 6 the triangles of the small leaves
function child_count(node : NodeId) : Count;
begin
  if node = LEAF then
    return 3;
  elsif node = INNER then
    return 2;
  end;
  return 1;
end;

function owner_of(item : ItemId) : NodeId;
begin
  if item <= 2 then
    return LEAF;
  elsif item <= 4 then
    return INNER;
  elsif item = 5 then
    return SMALL_LEAF_A;
  end;
  return SMALL_LEAF_B;
end;

function child_slot(item : ItemId) : SlotId;
begin
  if item <= 2 then
    return item;
  elsif item <= 4 then
    return item - 3;
  end;
  return 0;
end;

-- the small leaves' triangles take any two places in the stream
function stream_item(index : 0..TRIANGLES-1) : ItemId;
var before : 0..2;
begin
  if index = position_a then
    return 5;
  elsif index = position_b then
    return 6;
  end;
  before := 0;
  if position_a < index then
    before := before + 1;
  end;
  if position_b < index then
    before := before + 1;
  end;
  return index - before;
end;

function size(items : ItemSet) : 0..ITEMS;
var total : 0..ITEMS;
begin
  total := 0;
  for item : ItemId do
    if items[item] then
      total := total + 1;
    end;
  end;
  return total;
end;

function all_children(node : NodeId) : ItemSet;
var result : ItemSet;
begin
  for item : ItemId do
    result[item] := owner_of(item) = node;
  end;
  return result;
end;

-- ===========================================================================
-- Arbitration, at even edges only
-- ===========================================================================

function record_room() : boolean;
begin
  return record_count + record_reserved < RECORD_DEPTH;
end;

function replay_eligible() : boolean;
begin
  return pending_any_seen & completion_count < COMPLETION_DEPTH;
end;

function inbound_eligible() : boolean;
begin
  return inbound_count > 0 & record_room();
end;

function lowest_pending() : NodeId;
begin
  for node : NodeId do
    if pending[node] then
      return node;
    end;
  end;
  error "no pending bit";
end;

-- A waiting inbound arrival holds the triangle back, with or without its
-- record room.
function triangle_eligible() : boolean;
begin
  return inbound_count = 0 & box_valid & record_room();
end;

-- ===========================================================================
-- Merge stage
-- ===========================================================================

procedure push_completion(node : NodeId; box : ItemSet);
begin
  if completion_count < COMPLETION_DEPTH then
    assert box = taken[node] "completion box differs from arrivals taken";
    assert box = all_children(node) "completion box is not the union of children";
    completion_queue[completion_count].node := node;
    completion_queue[completion_count].box := box;
    completion_count := completion_count + 1;
    completions[node] := completions[node] + 1;
  else
    assert !pending[node] "pending bit set twice";
    pending[node] := true;
  end;
end;

procedure merge();
var base      : Entry;
    operation : Operation;
    node      : NodeId;
begin
  operation := read_operation;
  node := operation.node;

  -- bypass from the last computed entry, for arrivals only
  if operation.source != REPLAY & result_valid & result_node = node then
    if result_entry != read_entry then
      bypass_newer := true;
    end;
    base := result_entry;
  else
    base := read_entry;
  end;
  if !base.current then
    base.current := true;
    base.count := 0;
    for item : ItemId do
      base.box[item] := false;
    end;
  end;

  if operation.source = REPLAY then
    assert base.count = child_count(node) "replay of an incomplete node";
    result_valid := true;
    result_node := node;
    result_entry := base;
    result_write := false;
    push_completion(node, base.box);
    return;
  end;

  assert base.count < child_count(node) "arrival at a complete node";
  assert !base.box[operation.item] "child merged twice";

  -- record write
  if operation.source = TRIANGLE then
    operation.slot := base.count;
  end;
  assert record_count < RECORD_DEPTH "record queue overflow";
  record_queue[record_count].node := node;
  record_queue[record_count].slot := operation.slot;
  record_queue[record_count].item := operation.item;
  record_queue[record_count].order := size(merged[node]);
  record_count := record_count + 1;
  record_reserved := record_reserved - 1;

  base.count := base.count + 1;
  base.box[operation.item] := true;
  merged[node][operation.item] := true;
  assert base.box = merged[node] "merged box differs from arrivals taken";
  assert base.count = size(merged[node]) "arrival count differs from arrivals taken";

  result_valid := true;
  result_node := node;
  result_entry := base;
  result_write := true;
  if base.count = child_count(node) then
    push_completion(node, base.box);
  end;
end;

-- ===========================================================================
-- Clock edge
-- ===========================================================================

-- Each firing is one clock edge. The parameters are what the environment does
-- in that cycle: the hub sends a child, the reducer offers the next triangle,
-- the outbound link takes a record write or a completion.
ruleset hub_sends : 0..2; reducer_offers : boolean;
        link_takes_record : boolean; link_takes_completion : boolean do
  rule "clock edge"
    !done
    & (hub_sends = 0 | (inbound_count < IN_DEPTH & !inbound_offered[hub_sends - 1]))
    & (!reducer_offers | (!box_valid & triangles_offered < TRIANGLES))
    & (!link_takes_record | record_count > 0)
    & (!link_takes_completion | completion_count > 0)
  ==>
  var choice        : Source;
      chosen        : boolean;
      replay_node   : NodeId;
      read_out      : Entry;
      write         : RecordWrite;
      any_pending   : boolean;
      first_pending : NodeId;
  begin
    -- pending bits before this edge, for the registered copy
    any_pending := exists node : NodeId do pending[node] end;
    if any_pending then
      first_pending := lowest_pending();
    end;

    -- arbitration on registered state, even edges only
    chosen := false;
    if !odd_edge & (!arrival_valid | arrival_read) then
      if replay_eligible() then
        choice := REPLAY;
        chosen := true;
        replay_node := pending_entry_seen;
        assert pending[replay_node] "replay of an entry with no pending bit";

        -- replays ahead of a waiting inbound arrival
        if inbound_eligible() then
          assert overtaken < OVERTAKE_LIMIT "inbound arrival overtaken by too many replays";
          overtaken := overtaken + 1;
        end;
      elsif inbound_eligible() then
        choice := INBOUND;
        chosen := true;
        overtaken := 0;
      elsif triangle_eligible() then
        choice := TRIANGLE;
        chosen := true;
      end;
    end;
    read_out := memory_out;

    -- macros
    assert !(result_write & arrival_valid & !arrival_read)
      "read and write on one edge of a single-port macro";
    undefine memory_out;
    if result_write then
      memory[result_node] := result_entry;
      result_write := false;
    elsif arrival_valid & !arrival_read then
      memory_out := memory[arrival.node];
    end;

    -- merge into the result register
    if read_valid then
      merge();
      read_valid := false;
      undefine read_operation;
      undefine read_entry;
    end;

    -- read data register
    if arrival_valid & arrival_read then
      read_valid := true;
      read_operation := arrival;
      read_entry := read_out;
      arrival_valid := false;
      undefine arrival_read;
      undefine arrival;
    elsif arrival_valid then
      arrival_read := true;
    end;

    -- arrival register
    if chosen then
      arrival_valid := true;
      arrival_read := false;
      arrival.source := choice;
      if choice = INBOUND then
        arrival := inbound[0];
        for i : 0..IN_DEPTH-1 do
          if i < IN_DEPTH - 1 then
            inbound[i] := inbound[i + 1];
          end;
        end;
        undefine inbound[IN_DEPTH - 1];
        inbound_count := inbound_count - 1;
        record_reserved := record_reserved + 1;
      elsif choice = TRIANGLE then
        arrival.node := owner_of(box_item);
        arrival.item := box_item;
        undefine arrival.slot;
        box_valid := false;
        undefine box_item;
        record_reserved := record_reserved + 1;
      else
        -- Clear the bit as the replay enters. A bit still set at the next
        -- arrival slot would start a second replay of the same node.
        arrival.node := replay_node;
        undefine arrival.item;
        undefine arrival.slot;
        pending[replay_node] := false;
      end;
      if choice != REPLAY then
        taken[arrival.node][arrival.item] := true;
      end;
    end;

    -- arrival slots in a row for one node
    if !odd_edge then
      if chosen & choice != REPLAY then
        if run_length > 0 & run_node = arrival.node then
          if run_length < 3 then
            run_length := run_length + 1;
          end;
        else
          run_node := arrival.node;
          run_length := 1;
        end;
      else
        undefine run_node;
        run_length := 0;
      end;
    end;

    -- outbound link
    if link_takes_record then
      write := record_queue[0];
      assert write.order = records_seen[write.node] "record writes out of arrival order";
      assert write.slot = child_slot(write.item) "record write in the wrong slot";
      records_seen[write.node] := records_seen[write.node] + 1;
      for i : 0..RECORD_DEPTH-1 do
        if i < RECORD_DEPTH - 1 then
          record_queue[i] := record_queue[i + 1];
        end;
      end;
      undefine record_queue[RECORD_DEPTH - 1];
      record_count := record_count - 1;
    end;
    if link_takes_completion then
      for i : 0..COMPLETION_DEPTH-1 do
        if i < COMPLETION_DEPTH - 1 then
          completion_queue[i] := completion_queue[i + 1];
        end;
      end;
      undefine completion_queue[COMPLETION_DEPTH - 1];
      completion_count := completion_count - 1;
    end;

    -- sources
    if hub_sends > 0 then
      inbound[inbound_count].source := INBOUND;
      inbound[inbound_count].node := INNER;
      inbound[inbound_count].item := 2 + hub_sends;
      inbound[inbound_count].slot := hub_sends - 1;
      inbound_count := inbound_count + 1;
      inbound_offered[hub_sends - 1] := true;
    end;
    if reducer_offers then
      box_valid := true;
      box_item := stream_item(triangles_offered);
      triangles_offered := triangles_offered + 1;
    end;

    -- registered copy of the pending bits
    pending_any_seen := any_pending;
    if any_pending then
      pending_entry_seen := first_pending;
    else
      undefine pending_entry_seen;
    end;

    odd_edge := !odd_edge;
  end;
end;

-- ===========================================================================
-- Done
-- ===========================================================================

rule "pass drained"
  !done
  & triangles_offered = TRIANGLES & !box_valid
  & inbound_offered[0] & inbound_offered[1] & inbound_count = 0
  & !arrival_valid & !read_valid & !result_write
  & record_count = 0 & completion_count = 0
  & forall node : NodeId do !pending[node] end
==>
begin
  for node : NodeId do
    assert completions[node] = 1 "node not completed exactly once";
    assert records_seen[node] = child_count(node) "record write missing";
    assert memory[node].current & memory[node].box = all_children(node)
      "stored entry differs from its children";
  end;
  done := true;
end;

rule "stay done"
  done
==>
begin
end;

-- ===========================================================================
-- Start
-- ===========================================================================

-- Entries start with a stale pass tag and any count, and a full box, so a
-- missed tag check shows as a wrong union or an early completion.
ruleset leaf_stale_count : 0..3; inner_stale_count : 0..2;
        small_a_stale_count : 0..1; small_b_stale_count : 0..1;
        place_a : 0..TRIANGLES-1; place_b : 0..TRIANGLES-2 do
  startstate "pass start"
  begin
    odd_edge := false;
    position_a := place_a;
    if place_b >= place_a then
      position_b := place_b + 1;
    else
      position_b := place_b;
    end;
    triangles_offered := 0;
    box_valid := false;
    undefine box_item;
    undefine inbound;
    inbound_count := 0;
    arrival_valid := false;
    undefine arrival_read;
    undefine arrival;
    undefine memory_out;
    read_valid := false;
    undefine read_operation;
    undefine read_entry;
    result_valid := false;
    undefine result_node;
    undefine result_entry;
    result_write := false;
    undefine record_queue;
    record_count := 0;
    record_reserved := 0;
    undefine completion_queue;
    completion_count := 0;
    undefine run_node;
    run_length := 0;
    bypass_newer := false;
    overtaken := 0;
    pending_any_seen := false;
    undefine pending_entry_seen;
    done := false;
    for i : 0..1 do
      inbound_offered[i] := false;
    end;
    for node : NodeId do
      memory[node].current := false;
      if node = LEAF then
        memory[node].count := leaf_stale_count;
      elsif node = INNER then
        memory[node].count := inner_stale_count;
      elsif node = SMALL_LEAF_A then
        memory[node].count := small_a_stale_count;
      else
        memory[node].count := small_b_stale_count;
      end;
      for item : ItemId do
        memory[node].box[item] := true;
        taken[node][item] := false;
        merged[node][item] := false;
      end;
      pending[node] := false;
      records_seen[node] := 0;
      completions[node] := 0;
    end;
  end;
end;

invariant "record room never overbooked"
  record_count + record_reserved <= RECORD_DEPTH;

-- cases that must be reached
cover "three triangles of one leaf in consecutive slots"
  run_length = 3 & run_node = LEAF;
cover "both children of the inner node in consecutive slots"
  run_length >= 2 & run_node = INNER;
cover "bypass supplies an entry newer than the read"
  bypass_newer;
cover "pending bit set"
  exists node : NodeId do pending[node] end;
cover "replay in the arrival register"
  arrival_valid & arrival.source = REPLAY;
cover "replay ahead of a waiting inbound arrival"
  overtaken >= 1;
cover "inbound arrival waits behind the most replays"
  overtaken = OVERTAKE_LIMIT;
cover "replay finds the completion queue full"
  read_valid & read_operation.source = REPLAY & completion_count = COMPLETION_DEPTH;

liveness "pass reaches done" done;
