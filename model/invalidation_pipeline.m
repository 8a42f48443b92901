-- Cycle-level model of the walk slots, one cache's fill pipeline with its choice register and the invalidation broadcast.

const
  SLOT_COUNT: 2;                 -- slot 0 is near the engine, slot 1 beyond the mid-height register
  WAY_COUNT: 2;

  -- Fault switches. run.sh clears one at a time and expects a failure.
  CASE1_MATCH: true;             -- nested and unknown slots match page-selective descriptors on DID alone
  CASE3_HOLD: true;              -- lookups held from launch to valid clear, stale mark kills lookup in flight
  CASE4_EVALUATE: true;          -- exclusive A/D read evaluated as a new walk read
  FLUSH_WINS: true;              -- valid clear beats a tag write in the same cycle
  SINGLE_BROADCAST: true;        -- next launch only after the previous descriptor's valid clear

type
  slot_index: 0..SLOT_COUNT-1;
  way_index: 0..WAY_COUNT-1;
  slot_mask_t: array[slot_index] of boolean;

  change_kind_t: enum { SecondLevelChange, FirstLevelChange };
  profile_t: enum { NestedLow, NestedHigh, SecondLow, SecondHigh };   -- translation type and IOVA
  key_t: enum { KeyChanged, KeyOther };
  descriptor_kind_t: enum { Invalidate, WaitDescriptor };

  slot_state_t: enum {
    SlotIdle, LookupWait, LookupBusy, TableRead, FillWait,
    LeafRead, FlagRead, FlagWrite, SlotFinished
  };

  line_t: record
    key: key_t;
    old: boolean;
  end;

  way_t: record
    valid: boolean;
    tag: line_t;
    entry: line_t;
  end;

  slot_t: record
    state: slot_state_t;
    profile: profile_t;
    known: boolean;              -- DID, PASID and translation type resolved
    old: boolean;                -- walk holds data from a removed table version
    stale: boolean;
    behind: boolean;             -- cache flushed since the slot latched the generation
    lookup: boolean;             -- tag read done, entry read in this cycle
    lookup_hit: boolean;
    lookup_way: way_index;
    lookup_tag: line_t;
    entry_changed: boolean;      -- leaf entry rewritten since the leaf read
    flag_present: boolean;
    monitor: boolean;            -- exclusive monitor still armed
    fault: boolean;
  end;

  fill_stage_t: enum { FillIdle, EntryDue, TagDue };

  fill_t: record
    stage: fill_stage_t;
    filler: slot_index;
    key: key_t;
    old: boolean;
    behind: boolean;
    way: way_index;
  end;

  broadcast_t: record
    valid: boolean;
    kind: descriptor_kind_t;
    covers: boolean;             -- posted after the latest table change
  end;

  forward_state_t: enum { ForwardNone, ForwardDraining, ForwardPresented };

  software_t: enum { SwClean, SwDirty, SwChanged, SwInvalidatePosted, SwWaitPosted };

  arrival_t: enum { NoArrival, ArriveNestedLow, ArriveNestedHigh, ArriveSecondLow, ArriveSecondHigh };
  response_t: 0..2*3;            -- 0 for none, else 1 + 3 * slot + detail
  detail_t: 0..2;                -- leaf read: 1 if a flag is needed. Exclusive read: 1 rewritten, 2 not present

var
  change_kind: change_kind_t;
  exclusive_supported: boolean;
  odd: boolean;                  -- tag port serves lookups in odd cycles, fills in even cycles
  slot: array[slot_index] of slot_t;
  way: array[way_index] of way_t;
  fill: fill_t;
  fill_chosen: boolean;          -- choice register of the fill port
  fill_choice: slot_index;
  launch_stage: broadcast_t;     -- broadcast register, seen by the near slot
  mid_stage: broadcast_t;        -- mid-height register, seen by the far slot
  engine: broadcast_t;           -- descriptor fetched and waiting to launch
  wait_active: boolean;
  wait_mask: slot_mask_t;
  forward_state: forward_state_t;
  forward_covers: boolean;
  drain_mask: slot_mask_t;
  completion_valid: boolean;
  completion_slot: slot_index;
  rc_tlb_valid: boolean;
  rc_tlb_old: boolean;
  rc_invalidated: boolean;
  change_flushed: boolean;       -- the cache has been flushed for the latest change
  software: software_t;
  skipped_wait: boolean;         -- one invalidation already posted without a wait

-- ATTRIBUTES

function depends(profile: profile_t): boolean;
begin
  if change_kind = SecondLevelChange then
    return profile != SecondHigh;
  else
    return profile = NestedLow;
  end;
end;

function slot_key(s: slot_index): key_t;
begin
  if depends(slot[s].profile) then
    return KeyChanged;
  else
    return KeyOther;
  end;
end;

-- The descriptor for a second-level change is page-selective within the
-- domain, for a first-level change it is PASID-based. Both carry the low IOVA.
function matches(s: slot_index; kind: descriptor_kind_t): boolean;
var
  nested: boolean;
  low: boolean;
begin
  if kind = WaitDescriptor then
    return false;
  end;
  if slot[s].state = SlotIdle | slot[s].state = SlotFinished then
    return false;
  end;
  if !slot[s].known then
    return true;
  end;

  nested := slot[s].profile = NestedLow | slot[s].profile = NestedHigh;
  low := slot[s].profile = NestedLow | slot[s].profile = SecondLow;
  if change_kind = SecondLevelChange & nested & CASE1_MATCH then
    return true;
  end;
  return low;
end;

function axi_outstanding(s: slot_index): boolean;
begin
  return slot[s].state = TableRead | slot[s].state = LeafRead
       | slot[s].state = FlagRead | slot[s].state = FlagWrite;
end;

function walking(s: slot_index): boolean;
begin
  return slot[s].state != SlotIdle & slot[s].state != SlotFinished;
end;

function mask_empty(mask: slot_mask_t): boolean;
begin
  return forall s: slot_index do !mask[s] end;
end;

-- SLOT HELPERS

procedure clear_slot(s: slot_index);
begin
  slot[s].state := SlotIdle;
  undefine slot[s].profile;
  undefine slot[s].known;
  undefine slot[s].old;
  undefine slot[s].stale;
  undefine slot[s].behind;
  slot[s].lookup := false;
  undefine slot[s].lookup_hit;
  undefine slot[s].lookup_way;
  undefine slot[s].lookup_tag;
  undefine slot[s].entry_changed;
  undefine slot[s].flag_present;
  undefine slot[s].monitor;
  undefine slot[s].fault;
end;

procedure restart_walk(s: slot_index);
begin
  slot[s].state := LookupWait;
  slot[s].known := false;
  slot[s].old := false;
  slot[s].stale := false;
  undefine slot[s].behind;
  if CASE3_HOLD then
    slot[s].lookup := false;
    undefine slot[s].lookup_hit;
    undefine slot[s].lookup_way;
    undefine slot[s].lookup_tag;
  end;
  undefine slot[s].entry_changed;
  undefine slot[s].flag_present;
  undefine slot[s].monitor;
end;

procedure finish_walk(s: slot_index; fault: boolean);
begin
  assert !(slot[s].old & change_flushed & !fault) "stale result reaches a completion after the broadcast";
  slot[s].state := SlotFinished;
  slot[s].fault := fault;
  undefine slot[s].behind;
  undefine slot[s].entry_changed;
  undefine slot[s].flag_present;
  undefine slot[s].monitor;
end;

-- TABLE CHANGE

procedure remove_old_version();
begin
  for w: way_index do
    if !isundefined(way[w].tag.key) then
      if way[w].tag.key = KeyChanged then
        way[w].tag.old := true;
      end;
    end;
    if !isundefined(way[w].entry.key) then
      if way[w].entry.key = KeyChanged then
        way[w].entry.old := true;
      end;
    end;
  end;

  if fill.stage != FillIdle & fill.key = KeyChanged then
    fill.old := true;
  end;
  if slot[0].lookup then
    if slot[0].lookup_hit & slot[0].lookup_tag.key = KeyChanged then
      slot[0].lookup_tag.old := true;
    end;
  end;
  if slot[1].lookup then
    if slot[1].lookup_hit & slot[1].lookup_tag.key = KeyChanged then
      slot[1].lookup_tag.old := true;
    end;
  end;

  for s: slot_index do
    if slot[s].state != SlotIdle then
      if depends(slot[s].profile) then
        switch slot[s].state
        case LookupWait, LookupBusy, TableRead:
        case FillWait, LeafRead, SlotFinished:
          slot[s].old := true;
        case FlagRead, FlagWrite:
          slot[s].old := true;
          slot[s].entry_changed := true;
        end;
      end;
      if slot[s].state = FlagWrite then
        slot[s].monitor := false;
      end;
    end;
  end;

  if rc_tlb_valid then
    rc_tlb_old := true;
  end;
  if engine.valid then
    engine.covers := false;
  end;
  if launch_stage.valid then
    launch_stage.covers := false;
  end;
  if mid_stage.valid then
    mid_stage.covers := false;
  end;
  if forward_state != ForwardNone then
    forward_covers := false;
  end;
  rc_invalidated := false;
  change_flushed := false;
end;

-- INPUT LEGALITY

function response_slot(response: response_t): slot_index;
begin
  return (response - 1) / 3;
end;

function response_detail(response: response_t): detail_t;
begin
  return (response - 1) % 3;
end;

function inputs_legal(arrival: arrival_t; response: response_t): boolean;
var
  s: slot_index;
  detail: detail_t;
begin
  -- one request every two cycles, into a free slot
  if arrival != NoArrival then
    if odd then
      return false;
    end;
    -- drop the profile that behaves exactly like another for this change
    if change_kind = SecondLevelChange & arrival = ArriveNestedLow then
      return false;
    end;
    if change_kind = FirstLevelChange & arrival = ArriveSecondHigh then
      return false;
    end;
    if !exists t: slot_index do slot[t].state = SlotIdle end then
      return false;
    end;
  end;

  -- one R or B beat per cycle
  if response != 0 then
    s := response_slot(response);
    detail := response_detail(response);
    if !axi_outstanding(s) then
      return false;
    end;
    switch slot[s].state
    case TableRead, FlagWrite:
      return detail = 0;
    case LeafRead:
      return detail = 0 | (detail = 1 & s = 0);
    case FlagRead:
      if !exclusive_supported then
        return detail = 0;
      end;
      return detail = 0 | slot[s].entry_changed;
    end;
  end;

  return true;
end;

-- The contents of an invalid way cannot be observed unless a lookup in flight
-- or the fill points at it, so they are dropped to keep the state space small.
procedure canonicalize_ways();
var
  observed: boolean;
begin
  for w: way_index do
    observed := way[w].valid | (fill.stage != FillIdle & fill.way = w);
    for s: slot_index do
      if slot[s].lookup then
        if slot[s].lookup_hit & slot[s].lookup_way = w then
          observed := true;
        end;
      end;
    end;
    if !observed then
      undefine way[w].tag;
      undefine way[w].entry;
    end;
  end;
end;

ruleset kind: change_kind_t; supported: boolean do
  startstate
  begin
    change_kind := kind;
    exclusive_supported := supported;
    odd := false;
    for s: slot_index do
      clear_slot(s);
    end;
    for w: way_index do
      way[w].valid := false;
      undefine way[w].tag;
      undefine way[w].entry;
    end;
    fill.stage := FillIdle;
    undefine fill.filler;
    undefine fill.key;
    undefine fill.old;
    undefine fill.behind;
    undefine fill.way;
    fill_chosen := false;
    undefine fill_choice;
    launch_stage.valid := false;
    undefine launch_stage.kind;
    undefine launch_stage.covers;
    mid_stage.valid := false;
    undefine mid_stage.kind;
    undefine mid_stage.covers;
    engine.valid := false;
    undefine engine.kind;
    undefine engine.covers;
    wait_active := false;
    undefine wait_mask;
    forward_state := ForwardNone;
    undefine forward_covers;
    undefine drain_mask;
    completion_valid := false;
    undefine completion_slot;
    rc_tlb_valid := false;
    undefine rc_tlb_old;
    rc_invalidated := false;
    change_flushed := false;
    software := SwClean;
    skipped_wait := false;
  end;
end;

-- ONE CLOCK CYCLE

ruleset arrival: arrival_t; response: response_t do
rule "clock"
  inputs_legal(arrival, response)
==>
var
  detail: detail_t;
  match: slot_mask_t;
  returned: slot_mask_t;
  clear_edge: boolean;
  held: boolean;
  lookup_granted: boolean;
  fill_granted: boolean;
  set_valid: boolean;
  set_way: way_index;
  any_free: boolean;
  new_slot: slot_index;
  was_stale: boolean;
  pipeline_busy: boolean;
  fill_request: slot_mask_t;
  fill_taken: slot_mask_t;
begin
  -- Fill requests as the slots present them in this cycle
  for s: slot_index do
    fill_request[s] := slot[s].state = FillWait;
    fill_taken[s] := false;
  end;

  -- BROADCAST COMPARE
  match[0] := launch_stage.valid & matches(0, launch_stage.kind);
  match[1] := mid_stage.valid & matches(1, mid_stage.kind);
  clear_edge := mid_stage.valid;
  pipeline_busy := launch_stage.valid | mid_stage.valid;
  held := CASE3_HOLD
        & ((launch_stage.valid & launch_stage.kind = Invalidate)
         | (mid_stage.valid & mid_stage.kind = Invalidate));

  for s: slot_index do
    returned[s] := response != 0 & response_slot(response) = s;
  end;
  detail := 0;
  if response != 0 then
    detail := response_detail(response);
  end;

  -- LOOKUP ENTRY READ (even cycles)
  -- The entry read pairs with the tag read of the cycle before.
  for s: slot_index do
    if slot[s].lookup then
      if slot[s].lookup_hit then
        assert way[slot[s].lookup_way].entry = slot[s].lookup_tag "lookup pairs a tag with another fill's entry";
      end;
      if slot[s].state = LookupWait | slot[s].state = LookupBusy then
        slot[s].state := LookupBusy;
        slot[s].known := true;
        if slot[s].lookup_hit then
          slot[s].old := slot[s].old | slot[s].lookup_tag.old;
          slot[s].state := LeafRead;
        else
          slot[s].state := TableRead;
        end;
      end;
      slot[s].lookup := false;
      undefine slot[s].lookup_hit;
      undefine slot[s].lookup_way;
      undefine slot[s].lookup_tag;
    end;
  end;

  -- SLOT STEPS
  lookup_granted := false;
  for s: slot_index do
    was_stale := false;
    if walking(s) then
      was_stale := slot[s].stale;
      if match[s] then
        slot[s].stale := true;
      end;
    end;

    switch slot[s].state
    case SlotIdle, SlotFinished:

    case LookupWait, LookupBusy, FillWait:
      if slot[s].stale then
        restart_walk(s);
      elsif slot[s].state = LookupWait & odd & !held & !lookup_granted & !slot[s].lookup & !was_stale then
        -- tag read, 2-way compare and generation latch
        lookup_granted := true;
        slot[s].state := LookupBusy;
        slot[s].behind := false;
        slot[s].lookup := true;
        slot[s].lookup_hit := false;
        for w: way_index do
          if way[w].valid & way[w].tag.key = slot_key(s) then
            slot[s].lookup_hit := true;
            slot[s].lookup_way := w;
            slot[s].lookup_tag := way[w].tag;
          end;
        end;
      end;

    case TableRead:
      if returned[s] then
        if slot[s].stale then
          restart_walk(s);
        else
          slot[s].state := FillWait;
        end;
      end;

    case LeafRead:
      if returned[s] then
        if slot[s].stale then
          restart_walk(s);
        elsif detail = 0 then
          finish_walk(s, false);
        else
          slot[s].state := FlagRead;
          slot[s].entry_changed := false;
        end;
      end;

    case FlagRead:
      if returned[s] then
        if slot[s].stale then
          restart_walk(s);
        elsif !exclusive_supported then
          if CASE4_EVALUATE then
            finish_walk(s, true);
          else
            slot[s].state := FlagWrite;
            slot[s].monitor := false;
            slot[s].flag_present := true;
          end;
        elsif detail = 2 & CASE4_EVALUATE then
          finish_walk(s, true);
        else
          slot[s].state := FlagWrite;
          slot[s].monitor := true;
          slot[s].flag_present := detail != 2;
          slot[s].entry_changed := false;
        end;
      end;

    case FlagWrite:
      if returned[s] then
        if slot[s].stale then
          restart_walk(s);
        elsif exclusive_supported & slot[s].monitor then
          assert slot[s].flag_present "A/D flag written into a not-present entry";
          finish_walk(s, false);
        else
          slot[s].state := FlagRead;
          slot[s].entry_changed := false;
          undefine slot[s].monitor;
          undefine slot[s].flag_present;
        end;
      end;
    end;
  end;

  -- FILL PIPELINE
  -- Tag read and victim valid clear in even cycles, entry write in odd cycles,
  -- tag write and valid set in the next even cycle. Only the slot in the
  -- choice register can be taken.
  set_valid := false;
  switch fill.stage
  case FillIdle:
    fill_granted := false;
    if !odd & fill_chosen then
      for s: slot_index do
        if !fill_granted & fill_choice = s & slot[s].state = FillWait & !match[s] then
          fill_granted := true;
          fill_taken[s] := true;
          slot[s].state := LeafRead;
          if exists w: way_index do way[w].valid & way[w].tag.key = slot_key(s) end then
            -- key already present, second fill dropped
          else
            fill.stage := EntryDue;
            fill.filler := s;
            fill.key := slot_key(s);
            fill.old := slot[s].old;
            fill.behind := slot[s].behind;
            if !way[0].valid then
              fill.way := 0;
            elsif !way[1].valid then
              fill.way := 1;
            else
              fill.way := 0;
            end;
            way[fill.way].valid := false;
          end;
        end;
      end;
    end;

  case EntryDue:
    if fill.behind then
      fill.stage := FillIdle;
    else
      assert !(fill.old & change_flushed) "fill older than a flush writes its entry";
      way[fill.way].entry.key := fill.key;
      way[fill.way].entry.old := fill.old;
      fill.stage := TagDue;
    end;

  case TagDue:
    if !fill.behind then
      assert !(fill.old & change_flushed) "fill older than a flush writes its tag";
      assert !way[fill.way].valid "two fills own one way";
      way[fill.way].tag.key := fill.key;
      way[fill.way].tag.old := fill.old;
      set_valid := true;
      set_way := fill.way;
    end;
    fill.stage := FillIdle;
  end;
  if fill.stage = FillIdle then
    undefine fill.filler;
    undefine fill.key;
    undefine fill.old;
    undefine fill.behind;
    undefine fill.way;
  end;

  -- FILL CHOICE
  -- The choice for the next cycle, among this cycle's requests that were
  -- not taken.
  fill_chosen := false;
  undefine fill_choice;
  for s: slot_index do
    if !fill_chosen & fill_request[s] & !fill_taken[s] then
      fill_chosen := true;
      fill_choice := s;
    end;
  end;

  -- FLUSH AT THE FAR SLOT
  if clear_edge then
    if mid_stage.kind = Invalidate then
      for w: way_index do
        way[w].valid := false;
      end;
      for s: slot_index do
        if walking(s) & !isundefined(slot[s].behind) then
          slot[s].behind := true;
        end;
      end;
      if fill.stage != FillIdle then
        fill.behind := true;
      end;
      if mid_stage.covers then
        change_flushed := true;
      end;
      assert forward_state = ForwardNone "forward stage overwritten by the next invalidation";
      forward_state := ForwardDraining;
      forward_covers := mid_stage.covers;
      for s: slot_index do
        drain_mask[s] := slot[s].state = SlotFinished;
      end;
    else
      wait_active := true;
      for s: slot_index do
        wait_mask[s] := slot[s].state != SlotIdle;
      end;
    end;
  end;

  if set_valid & !(FLUSH_WINS & clear_edge & mid_stage.kind = Invalidate) then
    way[set_way].valid := true;
  end;

  -- BROADCAST PIPELINE
  -- One descriptor from launch to the valid clear. A second one behind it
  -- would pass the restart hold and overwrite the forward stage.
  mid_stage := launch_stage;
  launch_stage.valid := false;
  undefine launch_stage.kind;
  undefine launch_stage.covers;
  if engine.valid & !(SINGLE_BROADCAST & pipeline_busy)
     & (engine.kind = WaitDescriptor | forward_state = ForwardNone) then
    launch_stage := engine;
    engine.valid := false;
    undefine engine.kind;
    undefine engine.covers;
  end;

  -- COMPLETION QUEUE
  if !completion_valid then
    for s: slot_index do
      if !completion_valid & slot[s].state = SlotFinished then
        completion_valid := true;
        completion_slot := s;
      end;
    end;
  end;

  if forward_state = ForwardDraining & mask_empty(drain_mask) then
    forward_state := ForwardPresented;
    undefine drain_mask;
  end;

  if wait_active & mask_empty(wait_mask) & forward_state = ForwardNone then
    switch software
    case SwWaitPosted:
      software := SwClean;
    else
      error "wait status written while software is not waiting";
    end;
    wait_active := false;
    undefine wait_mask;
  end;

  -- INTAKE
  if arrival != NoArrival then
    any_free := false;
    for s: slot_index do
      if !any_free & slot[s].state = SlotIdle then
        any_free := true;
        new_slot := s;
      end;
    end;
    slot[new_slot].state := LookupWait;
    switch arrival
    case ArriveNestedLow:
      slot[new_slot].profile := NestedLow;
    case ArriveNestedHigh:
      slot[new_slot].profile := NestedHigh;
    case ArriveSecondLow:
      slot[new_slot].profile := SecondLow;
    case ArriveSecondHigh:
      slot[new_slot].profile := SecondHigh;
    end;
    slot[new_slot].known := false;
    slot[new_slot].old := false;
    slot[new_slot].stale := false;
    undefine slot[new_slot].fault;
  end;

  canonicalize_ways();
  odd := !odd;
end;
end;

-- ROOT COMPLEX
-- The root complex acts between clock edges, on registered outputs only.

rule "root complex takes rc_cpl"
  completion_valid
==>
begin
  if !slot[completion_slot].fault then
    assert !(slot[completion_slot].old & rc_invalidated) "stale completion after the forwarded invalidation";
    rc_tlb_valid := true;
    rc_tlb_old := slot[completion_slot].old;
  end;
  if forward_state = ForwardDraining then
    drain_mask[completion_slot] := false;
  end;
  if wait_active then
    wait_mask[completion_slot] := false;
  end;
  clear_slot(completion_slot);
  completion_valid := false;
  undefine completion_slot;
end;

-- The rc_inv_done latency is left to the message-level model, so the
-- descriptor is taken and acknowledged in one step here.
rule "root complex takes rc_inv and pulses rc_inv_done"
  forward_state = ForwardPresented
==>
begin
  forward_state := ForwardNone;
  rc_tlb_valid := false;
  undefine rc_tlb_old;
  if forward_covers then
    rc_invalidated := true;
  end;
  undefine forward_covers;
end;

-- SOFTWARE

rule "software changes a table"
  software = SwClean | software = SwDirty
==>
begin
  remove_old_version();
  software := SwChanged;
end;

rule "software posts invalidation"
  software = SwChanged & !engine.valid
==>
begin
  engine.valid := true;
  engine.kind := Invalidate;
  engine.covers := true;
  software := SwInvalidatePosted;
end;

rule "software posts wait"
  software = SwInvalidatePosted & !engine.valid
==>
begin
  engine.valid := true;
  engine.kind := WaitDescriptor;
  engine.covers := true;
  software := SwWaitPosted;
  skipped_wait := false;
end;

-- Two invalidations per wait at most, to bound the state space.
rule "software goes on without a wait"
  software = SwInvalidatePosted & !skipped_wait
==>
begin
  software := SwDirty;
  skipped_wait := true;
end;

-- PROPERTIES

invariant "one key in one way"
  !(way[0].valid & way[1].valid & way[0].tag.key = way[1].tag.key);

invariant "no old entry valid after the flush"
  change_flushed -> forall w: way_index do way[w].valid -> (!way[w].tag.old & !way[w].entry.old) end;

invariant "no removed version survives a completed wait"
  software = SwClean ->
    (rc_tlb_valid -> !rc_tlb_old)
    & forall w: way_index do way[w].valid -> !way[w].entry.old end
    & forall s: slot_index do (walking(s) & !slot[s].stale) -> !slot[s].old end;

ruleset s: slot_index do
  liveness "every walk can retire" slot[s].state = SlotIdle;
end;

liveness "every wait can complete" software != SwWaitPosted;
