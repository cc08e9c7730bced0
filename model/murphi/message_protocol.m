-- ===========================================================================
-- message_protocol.m : node arrival messages over the update crossbar
-- ===========================================================================

-- Sizes are the smallest at which messages meet: one credit and one queue
-- entry for each class, so every second message of a kind finds the room
-- taken. The hub's record buffer has one place more than the record credits,
-- as in the RTL.

const
  SLICES                 : 2;
  NODES                  : 6;
  TRIANGLES              : 5;
  ITEMS                  : 11;
  IN_CREDITS             : 1;
  REC_CREDITS            : 1;
  CMP_CREDITS            : 1;
  RECORD_DEPTH           : REC_CREDITS + 1;
  RECORD_QUEUE_DEPTH     : 1;
  COMPLETION_QUEUE_DEPTH : 1;

  -- tree
  ROOT  : 0;
  INNER : 1;
  LEAF0 : 2;
  LEAF1 : 3;
  LEAF2 : 4;
  LEAF3 : 5;

type
  SliceId    : 0..SLICES-1;
  NodeId     : 0..NODES-1;
  TriangleId : 0..TRIANGLES-1;
  ItemId     : 0..ITEMS-1;
  SlotId     : 0..3;
  Count      : 0..4;
  ItemSet    : array [ItemId] of boolean;

  Arrival : record
    node  : NodeId;
    slot  : SlotId;
    child : NodeId;
    box   : ItemSet;
  end;

  RecordWrite : record
    node  : NodeId;
    slot  : SlotId;
    child : ItemId;
    order : SlotId;
  end;

  Completion : record
    node : NodeId;
    box  : ItemSet;
  end;

  MessageClass : enum { RECORD_CLASS, COMPLETION_CLASS };

  LinkMessage : record
    class      : MessageClass;
    write      : RecordWrite;
    completion : Completion;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  -- slices
  triangles_taken    : array [SliceId] of 0..3;
  inbound            : array [SliceId] of array [0..IN_CREDITS-1] of Arrival;
  inbound_count      : array [SliceId] of 0..IN_CREDITS;
  arrivals           : array [NodeId] of Count;
  boxes              : array [NodeId] of ItemSet;
  pending            : array [NodeId] of boolean;
  completions_sent   : array [NodeId] of 0..1;
  record_queue       : array [SliceId] of array [0..RECORD_QUEUE_DEPTH-1] of RecordWrite;
  record_count       : array [SliceId] of 0..RECORD_QUEUE_DEPTH;
  completion_queue   : array [SliceId] of array [0..COMPLETION_QUEUE_DEPTH-1] of Completion;
  completion_count   : array [SliceId] of 0..COMPLETION_QUEUE_DEPTH;
  record_credits     : array [SliceId] of 0..REC_CREDITS;
  completion_credits : array [SliceId] of 0..CMP_CREDITS;
  link_valid         : array [SliceId] of boolean;
  link               : array [SliceId] of LinkMessage;

  -- hub
  hub_records          : array [SliceId] of array [0..RECORD_DEPTH-1] of RecordWrite;
  hub_record_count     : array [SliceId] of 0..RECORD_DEPTH;
  record_landed        : array [SliceId] of boolean;
  record_owed          : array [SliceId] of 0..REC_CREDITS;
  record_spare         : array [SliceId] of 0..RECORD_DEPTH-REC_CREDITS;
  hub_completions      : array [SliceId] of array [0..CMP_CREDITS-1] of Completion;
  hub_completion_count : array [SliceId] of 0..CMP_CREDITS;
  inbound_credits      : array [SliceId] of 0..IN_CREDITS;
  record_returns       : array [SliceId] of 0..REC_CREDITS;
  completion_returns   : array [SliceId] of 0..CMP_CREDITS;
  inbound_returns      : array [SliceId] of 0..IN_CREDITS;
  root_done            : boolean;
  root_box             : ItemSet;
  done                 : boolean;

  -- write master and memory
  master_valid  : boolean;
  master_write  : RecordWrite;
  slots_written : array [NodeId] of Count;

-- ===========================================================================
-- Topology
-- ===========================================================================

function owner(node : NodeId) : SliceId;
begin
  if node = ROOT | node = LEAF0 | node = LEAF3 then
    return 0;
  end;
  return 1;
end;

function child_count(node : NodeId) : Count;
begin
  if node = ROOT then
    return 3;
  elsif node = INNER | node = LEAF0 then
    return 2;
  end;
  return 1;
end;

function parent(node : NodeId) : NodeId;
begin
  if node = INNER | node = LEAF2 | node = LEAF3 then
    return ROOT;
  end;
  return INNER;
end;

function slot_in_parent(node : NodeId) : SlotId;
begin
  if node = LEAF1 | node = LEAF2 then
    return 1;
  elsif node = LEAF3 then
    return 2;
  end;
  return 0;
end;

function leaf_of(triangle : TriangleId) : NodeId;
begin
  if triangle <= 1 then
    return LEAF0;
  elsif triangle = 2 then
    return LEAF1;
  elsif triangle = 3 then
    return LEAF2;
  end;
  return LEAF3;
end;

function stream_length(slice : SliceId) : 0..3;
begin
  return 3 - slice;
end;

-- slice 0 streams triangles 0, 1 and 4, slice 1 streams 2 and 3
function stream_triangle(slice : SliceId; index : 0..2) : TriangleId;
begin
  if slice = 0 & index = 2 then
    return 4;
  end;
  return slice * 2 + index;
end;

function triangle_item(triangle : TriangleId) : ItemId;
begin
  return NODES + triangle;
end;

function is_child(node : NodeId; item : ItemId) : boolean;
begin
  if item < NODES then
    return item != ROOT & parent(item) = node;
  end;
  return leaf_of(item - NODES) = node;
end;

function full_union(node : NodeId) : ItemSet;
var result : ItemSet;
begin
  for item : ItemId do
    result[item] := is_child(node, item);
  end;
  return result;
end;

-- ===========================================================================
-- Node update, taken as one step per arrival
-- ===========================================================================

procedure complete(node : NodeId);
var slice : SliceId;
begin
  slice := owner(node);
  if completion_count[slice] < COMPLETION_QUEUE_DEPTH then
    completion_queue[slice][completion_count[slice]].node := node;
    completion_queue[slice][completion_count[slice]].box := boxes[node];
    completion_count[slice] := completion_count[slice] + 1;
    completions_sent[node] := completions_sent[node] + 1;
  else
    assert !pending[node] "pending bit set twice";
    pending[node] := true;
  end;
end;

procedure arrive(node : NodeId; item : ItemId; slot : SlotId);
var slice : SliceId;
    position : 0..RECORD_QUEUE_DEPTH-1;
begin
  slice := owner(node);
  assert child_count(node) > 0 "arrival at a node without children";
  assert arrivals[node] < child_count(node) "arrival at a complete node";
  assert is_child(node, item) "arrival from a node that is no child";
  assert !boxes[node][item] "child arrives twice";
  assert record_count[slice] < RECORD_QUEUE_DEPTH "record queue overflow";

  position := record_count[slice];
  record_queue[slice][position].node := node;
  record_queue[slice][position].slot := slot;
  record_queue[slice][position].child := item;
  record_queue[slice][position].order := arrivals[node];
  record_count[slice] := record_count[slice] + 1;

  boxes[node][item] := true;
  arrivals[node] := arrivals[node] + 1;
  if arrivals[node] = child_count(node) then
    complete(node);
  end;
end;

function inbound_eligible(slice : SliceId) : boolean;
begin
  return inbound_count[slice] > 0 & record_count[slice] < RECORD_QUEUE_DEPTH;
end;

function replay_eligible(slice : SliceId) : boolean;
begin
  return completion_count[slice] < COMPLETION_QUEUE_DEPTH
       & exists node : NodeId do owner(node) = slice & pending[node] end;
end;

-- ===========================================================================
-- Hub record credits
-- ===========================================================================

-- One cycle of the hub's record credit logic. Every registered landing owes
-- a credit, which is answered while a place is spare, or else with the
-- record that leaves in the same cycle.
procedure record_credit_cycle(slice : SliceId; pop : boolean);
var credit : boolean;
begin
  credit := (record_owed[slice] > 0 | record_landed[slice])
          & (record_spare[slice] > 0 | pop);
  record_owed[slice] := record_owed[slice] + (record_landed[slice] ? 1 : 0)
                      - (credit ? 1 : 0);
  record_landed[slice] := false;
  record_spare[slice] := record_spare[slice] + (pop ? 1 : 0) - (credit ? 1 : 0);
  if credit then
    record_returns[slice] := record_returns[slice] + 1;
  end;
end;

-- ===========================================================================
-- Slice rules
-- ===========================================================================

ruleset slice : SliceId do

  -- replays first, then inbound arrivals, then triangles
  rule "node update takes inbound arrival"
    inbound_eligible(slice) & !replay_eligible(slice)
  ==>
  var head : Arrival;
  begin
    head := inbound[slice][0];
    assert owner(head.node) = slice "arrival at another slice";
    assert head.slot = slot_in_parent(head.child) "arrival in the wrong slot";
    assert head.box = full_union(head.child) "child union incomplete";
    arrive(head.node, head.child, head.slot);

    for i : 0..IN_CREDITS-1 do
      if i < IN_CREDITS - 1 then
        inbound[slice][i] := inbound[slice][i + 1];
      end;
    end;
    undefine inbound[slice][IN_CREDITS - 1];
    inbound_count[slice] := inbound_count[slice] - 1;
    inbound_returns[slice] := inbound_returns[slice] + 1;
  end;

  rule "node update takes triangle"
    !inbound_eligible(slice) & !replay_eligible(slice)
    & triangles_taken[slice] < stream_length(slice)
    & record_count[slice] < RECORD_QUEUE_DEPTH
    & inbound_count[slice] = 0
  ==>
  var triangle : TriangleId;
      leaf : NodeId;
  begin
    triangle := stream_triangle(slice, triangles_taken[slice]);
    leaf := leaf_of(triangle);
    arrive(leaf, triangle_item(triangle), arrivals[leaf]);
    triangles_taken[slice] := triangles_taken[slice] + 1;
  end;

  ruleset node : NodeId do
    rule "node update replays pending completion"
      owner(node) = slice & pending[node]
      & completion_count[slice] < COMPLETION_QUEUE_DEPTH
    ==>
    begin
      assert arrivals[node] = child_count(node) "replay of an incomplete node";
      pending[node] := false;
      complete(node);
    end;
  end;

  -- outbound link, completions first, each class on its own credits
  rule "link sends record write"
    !link_valid[slice] & record_count[slice] > 0 & record_credits[slice] > 0
    & !(completion_count[slice] > 0 & completion_credits[slice] > 0)
  ==>
  begin
    link_valid[slice] := true;
    link[slice].class := RECORD_CLASS;
    link[slice].write := record_queue[slice][0];
    for i : 0..RECORD_QUEUE_DEPTH-1 do
      if i < RECORD_QUEUE_DEPTH - 1 then
        record_queue[slice][i] := record_queue[slice][i + 1];
      end;
    end;
    undefine record_queue[slice][RECORD_QUEUE_DEPTH - 1];
    record_count[slice] := record_count[slice] - 1;
    record_credits[slice] := record_credits[slice] - 1;
  end;

  rule "link sends completion"
    !link_valid[slice] & completion_count[slice] > 0 & completion_credits[slice] > 0
  ==>
  begin
    link_valid[slice] := true;
    link[slice].class := COMPLETION_CLASS;
    link[slice].completion := completion_queue[slice][0];
    for i : 0..COMPLETION_QUEUE_DEPTH-1 do
      if i < COMPLETION_QUEUE_DEPTH - 1 then
        completion_queue[slice][i] := completion_queue[slice][i + 1];
      end;
    end;
    undefine completion_queue[slice][COMPLETION_QUEUE_DEPTH - 1];
    completion_count[slice] := completion_count[slice] - 1;
    completion_credits[slice] := completion_credits[slice] - 1;
  end;

  -- credit returns
  rule "slice takes record credit"
    record_returns[slice] > 0
  ==>
  begin
    assert record_credits[slice] < REC_CREDITS "record credit with none outstanding";
    record_credits[slice] := record_credits[slice] + 1;
    record_returns[slice] := record_returns[slice] - 1;
  end;

  rule "slice takes completion credit"
    completion_returns[slice] > 0
  ==>
  begin
    assert completion_credits[slice] < CMP_CREDITS "completion credit with none outstanding";
    completion_credits[slice] := completion_credits[slice] + 1;
    completion_returns[slice] := completion_returns[slice] - 1;
  end;

  rule "hub takes inbound credit"
    inbound_returns[slice] > 0
  ==>
  begin
    assert inbound_credits[slice] < IN_CREDITS "inbound credit with none outstanding";
    inbound_credits[slice] := inbound_credits[slice] + 1;
    inbound_returns[slice] := inbound_returns[slice] - 1;
  end;

-- ===========================================================================
-- Hub rules
-- ===========================================================================

  -- A landing is registered and answered from the next cycle on, so the
  -- previous landing must have been counted before the next one lands.
  rule "hub takes link message"
    link_valid[slice]
    & (link[slice].class = COMPLETION_CLASS | !record_landed[slice])
  ==>
  begin
    if link[slice].class = RECORD_CLASS then
      assert hub_record_count[slice] < RECORD_DEPTH "hub record buffer overflow";
      hub_records[slice][hub_record_count[slice]] := link[slice].write;
      hub_record_count[slice] := hub_record_count[slice] + 1;
      record_landed[slice] := true;
    else
      assert hub_completion_count[slice] < CMP_CREDITS "hub completion room overflow";
      hub_completions[slice][hub_completion_count[slice]] := link[slice].completion;
      hub_completion_count[slice] := hub_completion_count[slice] + 1;
    end;
    link_valid[slice] := false;
    undefine link[slice];
  end;

  -- a cycle of the credit logic in which no record leaves
  rule "hub answers record landing"
    record_landed[slice] | (record_owed[slice] > 0 & record_spare[slice] > 0)
  ==>
  begin
    record_credit_cycle(slice, false);
  end;

  -- the record leaves its buffer in the cycle that the write master takes it
  rule "write master takes record write"
    !master_valid & hub_record_count[slice] > 0
  ==>
  begin
    master_valid := true;
    master_write := hub_records[slice][0];
    for i : 0..RECORD_DEPTH-1 do
      if i < RECORD_DEPTH - 1 then
        hub_records[slice][i] := hub_records[slice][i + 1];
      end;
    end;
    undefine hub_records[slice][RECORD_DEPTH - 1];
    hub_record_count[slice] := hub_record_count[slice] - 1;
    record_credit_cycle(slice, true);
  end;

  rule "crossbar forwards completion"
    hub_completion_count[slice] > 0
    & (hub_completions[slice][0].node = ROOT
       | inbound_credits[owner(parent(hub_completions[slice][0].node))] > 0)
  ==>
  var head     : Completion;
      target   : SliceId;
      position : 0..IN_CREDITS-1;
  begin
    head := hub_completions[slice][0];
    assert owner(head.node) = slice "completion from another slice";
    if head.node = ROOT then
      assert !root_done "root completes twice";
      root_done := true;
      root_box := head.box;
    else
      target := owner(parent(head.node));
      assert inbound_count[target] < IN_CREDITS "inbound queue overflow";
      position := inbound_count[target];
      inbound[target][position].node := parent(head.node);
      inbound[target][position].slot := slot_in_parent(head.node);
      inbound[target][position].child := head.node;
      inbound[target][position].box := head.box;
      inbound_count[target] := inbound_count[target] + 1;
      inbound_credits[target] := inbound_credits[target] - 1;
    end;

    for i : 0..CMP_CREDITS-1 do
      if i < CMP_CREDITS - 1 then
        hub_completions[slice][i] := hub_completions[slice][i + 1];
      end;
    end;
    undefine hub_completions[slice][CMP_CREDITS - 1];
    hub_completion_count[slice] := hub_completion_count[slice] - 1;
    completion_returns[slice] := completion_returns[slice] + 1;
  end;

end;

-- ===========================================================================
-- AXI4 write channel
-- ===========================================================================

-- AWREADY and WREADY may stay low for any time, so acceptance is a free
-- choice. It stands in for a full count of B responses owed as well.
rule "memory accepts write"
  master_valid
==>
var write : RecordWrite;
begin
  write := master_write;
  assert write.order = slots_written[write.node] "record writes out of arrival order";
  if write.child >= NODES then
    assert write.slot = write.order "triangle slot differs from stream position";
  else
    assert write.slot = slot_in_parent(write.child) "node arrival in the wrong slot";
  end;
  slots_written[write.node] := slots_written[write.node] + 1;
  master_valid := false;
  undefine master_write;
end;

-- ===========================================================================
-- Done
-- ===========================================================================

function drained() : boolean;
begin
  return !master_valid
       & forall slice : SliceId do
           inbound_count[slice] = 0 & record_count[slice] = 0
           & completion_count[slice] = 0 & !link_valid[slice]
           & hub_record_count[slice] = 0 & hub_completion_count[slice] = 0
         end
       & forall node : NodeId do !pending[node] end;
end;

rule "unit raises done"
  !done & root_done & drained()
==>
begin
  assert root_box = full_union(ROOT) "root box is not the union of its children";
  for node : NodeId do
    assert arrivals[node] = child_count(node) "node incomplete at done";
    assert completions_sent[node] = 1 "node completion not sent exactly once";
    assert slots_written[node] = child_count(node) "record slot unwritten at done";
  end;
  done := true;
end;

rule "unit stays done"
  done
==>
begin
end;

-- ===========================================================================
-- Start and properties
-- ===========================================================================

startstate "pass start"
begin
  for slice : SliceId do
    triangles_taken[slice] := 0;
    undefine inbound[slice];
    inbound_count[slice] := 0;
    undefine record_queue[slice];
    record_count[slice] := 0;
    undefine completion_queue[slice];
    completion_count[slice] := 0;
    record_credits[slice] := REC_CREDITS;
    completion_credits[slice] := CMP_CREDITS;
    link_valid[slice] := false;
    undefine link[slice];
    undefine hub_records[slice];
    hub_record_count[slice] := 0;
    record_landed[slice] := false;
    record_owed[slice] := 0;
    record_spare[slice] := RECORD_DEPTH - REC_CREDITS;
    undefine hub_completions[slice];
    hub_completion_count[slice] := 0;
    inbound_credits[slice] := IN_CREDITS;
    record_returns[slice] := 0;
    completion_returns[slice] := 0;
    inbound_returns[slice] := 0;
  end;
  for node : NodeId do
    arrivals[node] := 0;
    for item : ItemId do
      boxes[node][item] := false;
    end;
    pending[node] := false;
    completions_sent[node] := 0;
    slots_written[node] := 0;
  end;
  root_done := false;
  undefine root_box;
  done := false;
  master_valid := false;
  undefine master_write;
end;

-- a record credit is held by the slice, a return, the link or the hub
invariant "record credits conserved"
  forall slice : SliceId do
    record_credits[slice] + record_returns[slice]
    + (link_valid[slice] & link[slice].class = RECORD_CLASS ? 1 : 0)
    + record_owed[slice] + (record_landed[slice] ? 1 : 0)
    = REC_CREDITS
  end;

-- a hub record place holds a record, is spare, or stands for a credit out
invariant "record places conserved"
  forall slice : SliceId do
    hub_record_count[slice] + record_credits[slice] + record_returns[slice]
    + (link_valid[slice] & link[slice].class = RECORD_CLASS ? 1 : 0)
    + record_spare[slice]
    = RECORD_DEPTH
  end;

invariant "completion credits conserved"
  forall slice : SliceId do
    completion_credits[slice] + hub_completion_count[slice] + completion_returns[slice]
    + (link_valid[slice] & link[slice].class = COMPLETION_CLASS ? 1 : 0)
    = CMP_CREDITS
  end;

invariant "inbound credits conserved"
  forall slice : SliceId do
    inbound_credits[slice] + inbound_count[slice] + inbound_returns[slice]
    = IN_CREDITS
  end;

invariant "completion sent at most once"
  forall node : NodeId do
    completions_sent[node] = 1 -> !pending[node]
  end;

-- cases that must be reached
cover "completions cross the hub both ways at once"
  forall slice : SliceId do
    hub_completion_count[slice] > 0 & hub_completions[slice][0].node != ROOT
    & owner(parent(hub_completions[slice][0].node)) != slice
  end;
cover "write master held with both record buffers full"
  master_valid
  & forall slice : SliceId do hub_record_count[slice] = RECORD_DEPTH end;
cover "record sent on an early credit"
  exists slice : SliceId do
    hub_record_count[slice] > 0
    & link_valid[slice] & link[slice].class = RECORD_CLASS
  end;
cover "record credit owed with no spare place"
  exists slice : SliceId do
    record_owed[slice] > 0 & record_spare[slice] = 0
  end;
cover "pending bit set"
  exists node : NodeId do pending[node] end;

liveness "pass reaches done" done;
