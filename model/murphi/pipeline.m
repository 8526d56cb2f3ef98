const
  HOSTS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  REQUESTS_PER_HOST: 2;
  WRITES_PER_HOST: 2;
  WRITER: 1;

  -- pipeline rules, each broken by flipping its setting
  CLAIM_HOLDS_WRITES: true;
  FREE_AT_MATCH: false;
  BOOKING: 4;
  WRITE_WAIT_LIMIT: 11;
  FREE_WAIT_LIMIT: 12;
  OPEN_WAIT_LIMIT: 16;

type
  Host: 1 .. HOSTS;
  Slot: 0 .. SLOTS - 1;
  Entry: 0 .. ENTRIES - 1;
  Half: 0 .. 1;
  Enables: array [Half] of boolean;
  Ahead: 0 .. BOOKING;

  EntryState: enum { EntryFree, EntryOwned, EntryWaiting, EntryWoken, EntryRetry };
  TrackerEntry: record
    state: EntryState;
    slot: Slot;
    requester: Host;
  end;

  SlotState: record
    written: Enables;
    partial: boolean;
    complete: boolean;
    recall: boolean;
    retain: boolean;
    holder: Host;
  end;

  Request: record
    valid: boolean;
    requester: Host;
    slot: Slot;
    entry: Entry;
    woken: boolean;
    read: boolean;
    granted: boolean;
  end;

  Write: record
    valid: boolean;
    writer: Host;
    slot: Slot;
    enables: Enables;
    partial: boolean;
    merging: boolean;
    owned: boolean;
    entry: Entry;
    merged: Enables;
  end;

  DispatchRead: record
    valid: boolean;
    slot: Slot;
  end;

var
  slots: array [Slot] of SlotState;
  tracker: array [Entry] of TrackerEntry;
  poll: Entry;
  pollClaimed: boolean;

  requestBuffer: Request;
  request: array [2 .. 3] of Request;
  writeBuffer: Write;
  write: array [1 .. 5] of Write;
  dispatch: array [1 .. 2] of DispatchRead;
  booked: array [Ahead] of boolean;
  phase: 0 .. 3;
  grantWaiting: boolean;

  owner: array [Slot] of Host;
  requesting: array [Host] of array [Slot] of 0 .. REQUESTS_PER_HOST;
  writing: array [Host] of array [Slot] of 0 .. WRITES_PER_HOST;
  snooped: array [Slot] of boolean;
  writeWait: 0 .. WRITE_WAIT_LIMIT;
  freeWait: array [Slot] of 0 .. FREE_WAIT_LIMIT;
  openWait: array [Entry] of 0 .. OPEN_WAIT_LIMIT;

function Claims(): 0 .. (REQUESTS_PER_HOST + 1) * HOSTS * SLOTS;
var n: 0 .. (REQUESTS_PER_HOST + 1) * HOSTS * SLOTS;
begin
  n := 0;
  for h: Host do
    for s: Slot do
      n := n + requesting[h][s];
      if !isundefined(owner[s]) & owner[s] = h then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function WriteInPipeline(slot: Slot): boolean;
begin
  return exists k: 2 .. 5 do write[k].valid & write[k].slot = slot end;
end;

function DispatchInFlight(slot: Slot): boolean;
begin
  return exists k: 1 .. 2 do dispatch[k].valid & dispatch[k].slot = slot end;
end;

function OwnedEntry(slot: Slot): boolean;
begin
  return exists e: Entry do tracker[e].state = EntryOwned & tracker[e].slot = slot end;
end;

function FreeEntries(): 0 .. ENTRIES;
var n: 0 .. ENTRIES;
begin
  n := 0;
  for e: Entry do
    if tracker[e].state = EntryFree then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure Idle(var stage: Request);
begin
  undefine stage;
  stage.valid := false;
end;

procedure IdleWrite(var stage: Write);
begin
  undefine stage;
  stage.valid := false;
end;

procedure IdleDispatch(var stage: DispatchRead);
begin
  undefine stage;
  stage.valid := false;
end;

-- one rule is one core clock. Stages are evaluated from the last to the first, so a release in write stage 5
-- is seen by the tracker match of the same cycle. The poll reads the tracker before any stage moves, as the
-- RTL's poll reads its registers. Decode holds writes on the registered claim, so an entry is woken no earlier
-- than the claim's second cycle, in which the hold is already in place.

ruleset newRequest: 0 .. HOSTS * SLOTS;
        newWrite: 0 .. SLOTS * 2;
        response: 0 .. SLOTS do
rule "clock"
  (newRequest = 0 | (!requestBuffer.valid
     & requesting[(newRequest - 1) / SLOTS + 1][(newRequest - 1) % SLOTS] < REQUESTS_PER_HOST
     & (isundefined(owner[(newRequest - 1) % SLOTS]) | owner[(newRequest - 1) % SLOTS] != (newRequest - 1) / SLOTS + 1)
     & writing[(newRequest - 1) / SLOTS + 1][(newRequest - 1) % SLOTS] = 0
     & Claims() < ENTRIES))
  & (newWrite = 0 | (!writeBuffer.valid
     & writing[WRITER][((newWrite - 1) / 2) % SLOTS] < WRITES_PER_HOST
     & requesting[WRITER][((newWrite - 1) / 2) % SLOTS] = 0
))
  & (response = 0 | snooped[response - 1])
==>
var
  accesses: 0 .. 4;
  next: array [1 .. 3] of Request;
  nextWrite: array [2 .. 5] of Write;
  nextDispatch: array [1 .. 2] of DispatchRead;
  woken: Entry;
  found: boolean;
  reentry: boolean;
  claimed: boolean;
  claimedSlot: Slot;
  idle: boolean;
  wake: boolean;
  advance: boolean;
  busy: boolean;
  hit: boolean;
  ready: boolean;
  bankWait: boolean;
  picked: boolean;
  slot: Slot;
  host: Host;
  kind: 0 .. 1;
  full: boolean;
  pick: 0 .. SLOTS;
begin
  pick := 0;
  for s: Slot do
    if pick = 0 & slots[s].complete & !slots[s].recall then
      pick := s + 1;
    end;
  end;

  -- the woken request and the waiting poll, read before any stage moves
  reentry := false;
  for e: Entry do
    if !reentry & tracker[e].state = EntryWoken then
      reentry := true;
      woken := e;
    end;
  end;
  alias polled: tracker[poll] do
    claimed := polled.state = EntryWaiting
             & !slots[polled.slot].complete & !slots[polled.slot].recall
             & !(exists e: Entry do
                   tracker[e].state = EntryOwned & tracker[e].slot = polled.slot
                   & tracker[e].requester != polled.requester
                 end);
    idle := false;
    if claimed then
      idle := !WriteInPipeline(polled.slot) & !DispatchInFlight(polled.slot);
    end;
    if pollClaimed then
      claimedSlot := polled.slot;
    end;
  end;
  wake := claimed & pollClaimed & idle & !reentry;
  advance := !(claimed & (reentry | !idle | !pollClaimed));

  accesses := 0;
  for k: 1 .. 3 do
    Idle(next[k]);
  end;
  for k: 2 .. 5 do
    IdleWrite(nextWrite[k]);
  end;
  for k: 1 .. 2 do
    IdleDispatch(nextDispatch[k]);
  end;

  -- write stage 5: merge and write back, flags, entry freed by index
  alias stage: write[5] do
    if stage.valid then
      if stage.merging then
        accesses := accesses + 1;
      end;
      alias line: slots[stage.slot] do
        assert line.partial = stage.partial & !line.complete "slot flags changed after write decode";
        line.written := stage.merged;
        full := stage.merged[0] & stage.merged[1];
        line.partial := !full;
        if full then
          line.complete := true;
          if stage.owned & tracker[stage.entry].requester != stage.writer then
            line.retain := true;
            line.holder := tracker[stage.entry].requester;
          else
            line.retain := false;
          end;
        end;
        if full | (stage.owned & tracker[stage.entry].requester = stage.writer)
           | (FREE_AT_MATCH & !isundefined(owner[stage.slot]) & owner[stage.slot] = stage.writer) then
          if stage.owned then
            assert tracker[stage.entry].state = EntryOwned & tracker[stage.entry].slot = stage.slot
              "entry freed by index no longer holds the slot";
            tracker[stage.entry].state := EntryFree;
            undefine tracker[stage.entry].slot;
            undefine tracker[stage.entry].requester;
          end;
          undefine owner[stage.slot];
        end;
      end;
      writing[stage.writer][stage.slot] := writing[stage.writer][stage.slot] - 1;
    end;
  end;

  -- write stage 4: full or first partial write, or the read of a merge
  alias stage: write[4] do
    if stage.valid then
      accesses := accesses + 1;
      nextWrite[5] := stage;
      for h: Half do
        nextWrite[5].merged[h] := stage.enables[h] | (stage.merging & slots[stage.slot].written[h]);
      end;
    end;
  end;

  -- write stages 2 and 3: tracker match carrying the entry index, transport
  nextWrite[4] := write[3];
  alias stage: write[2] do
    if stage.valid then
      nextWrite[3] := stage;
      nextWrite[3].owned := false;
      for e: Entry do
        if tracker[e].state = EntryOwned & tracker[e].slot = stage.slot then
          nextWrite[3].owned := true;
          nextWrite[3].entry := e;
          if FREE_AT_MATCH & tracker[e].requester = stage.writer then
            tracker[e].state := EntryFree;
            undefine tracker[e].slot;
            undefine tracker[e].requester;
            nextWrite[3].owned := false;
          end;
        end;
      end;
    end;
  end;

  -- dispatch read and capture
  alias stage: dispatch[2] do
    if stage.valid then
      if slots[stage.slot].retain then
        slots[stage.slot].recall := true;
        snooped[stage.slot] := true;
      end;
      undefine slots[stage.slot].retain;
      undefine slots[stage.slot].holder;
    end;
  end;
  if dispatch[1].valid then
    accesses := accesses + 1;
    nextDispatch[2] := dispatch[1];
  end;

  -- request stage 3: grant
  alias stage: request[3] do
    if stage.valid then
      requesting[stage.requester][stage.slot] := requesting[stage.requester][stage.slot] - 1;
    end;
  end;

  -- request stage 2: tracker match and allocation, bank read of a partial slot
  alias stage: request[2] do
    if stage.valid then
      alias line: slots[stage.slot] do
        assert stage.read = line.partial "partial flag changed after request decode";
        if stage.read then
          accesses := accesses + 1;
        end;
        next[3] := stage;
        if stage.woken then
          if exists e: Entry do
               tracker[e].state = EntryOwned & tracker[e].slot = stage.slot & tracker[e].requester = stage.requester
             end then
            tracker[stage.entry].state := EntryFree;
            undefine tracker[stage.entry].slot;
            undefine tracker[stage.entry].requester;
            next[3].granted := true;
          elsif line.complete | line.recall
             | exists e: Entry do e != stage.entry & tracker[e].state = EntryOwned & tracker[e].slot = stage.slot end then
            tracker[stage.entry].state := EntryWaiting;
            next[3].granted := false;
          else
            tracker[stage.entry].state := EntryOwned;
            next[3].granted := true;
          end;
        elsif exists e: Entry do
                tracker[e].state = EntryOwned & tracker[e].slot = stage.slot & tracker[e].requester = stage.requester
              end then
          next[3].granted := true;
        else
          found := false;
          for e: Entry do
            if !found & tracker[e].state = EntryFree then
              found := true;
              tracker[e].slot := stage.slot;
              tracker[e].requester := stage.requester;
              if line.complete | line.recall
                 | exists f: Entry do tracker[f].state != EntryFree & tracker[f].slot = stage.slot end then
                tracker[e].state := EntryWaiting;
                next[3].granted := false;
              else
                tracker[e].state := EntryOwned;
                next[3].granted := true;
              end;
            end;
          end;
          assert found "request passed decode with the tracker full";
        end;
        if next[3].granted then
          assert isundefined(owner[stage.slot]) | owner[stage.slot] = stage.requester
            "slot granted while another requester holds it";
          owner[stage.slot] := stage.requester;
        else
          Idle(next[3]);
        end;
      end;
    end;
  end;

  -- back-invalidate response, decoded and applied in this cycle
  if response > 0 then
    slots[response - 1].recall := false;
    snooped[response - 1] := false;
  end;

  -- request decode, the woken request ahead of the buffer
  bankWait := false;
  if reentry then
    next[1].valid := true;
    next[1].requester := tracker[woken].requester;
    next[1].slot := tracker[woken].slot;
    next[1].entry := woken;
    next[1].woken := true;
  elsif requestBuffer.valid then
    next[1] := requestBuffer;
    next[1].woken := false;
  end;
  if next[1].valid then
    alias stage: next[1] do
      -- a woken request goes ahead of a write to its slot, a new one waits behind it
      hit := pick > 0 & pick - 1 = stage.slot;
      busy := WriteInPipeline(stage.slot) | DispatchInFlight(stage.slot) | hit
            | (!stage.woken & writeBuffer.valid & writeBuffer.slot = stage.slot);
      ready := !busy & (stage.woken | FreeEntries() > 0);
      bankWait := ready & slots[stage.slot].partial & booked[1];
      if !ready | bankWait then
        Idle(next[1]);
        -- a woken request waits out writes and reads of its slot, and goes back only when its slot is picked
        if reentry & hit then
          tracker[woken].state := EntryWaiting;
        end;
      else
        stage.read := slots[stage.slot].partial;
        if stage.read then
          booked[1] := true;
        end;
        if reentry then
          tracker[woken].state := EntryRetry;
        else
          Idle(requestBuffer);
        end;
      end;
    end;
  end;

  -- dispatch pick, after the grant read has booked
  picked := false;
  if pick > 0 & !booked[1] then
    picked := true;
    booked[1] := true;
    nextDispatch[1].valid := true;
    nextDispatch[1].slot := pick - 1;
    slots[pick - 1].complete := false;
    undefine slots[pick - 1].written;
  end;

  -- write decode
  if writeBuffer.valid then
    alias stage: writeBuffer do
      if (picked & pick - 1 = stage.slot) | WriteInPipeline(stage.slot)
         | (CLAIM_HOLDS_WRITES & pollClaimed & !reentry & claimedSlot = stage.slot)
         | (reentry & tracker[woken].slot = stage.slot) then
        writeWait := writeWait + 1;
      elsif slots[stage.slot].complete then
        writing[stage.writer][stage.slot] := writing[stage.writer][stage.slot] - 1;
        IdleWrite(writeBuffer);
        writeWait := 0;
      else
        stage.merging := slots[stage.slot].partial & !(stage.enables[0] & stage.enables[1]);
        if booked[3] | grantWaiting | (stage.merging & (booked[4] | (phase + 3) % 4 = 3 | phase = 3)) then
          writeWait := writeWait + 1;
        else
          booked[3] := true;
          if stage.merging then
            booked[4] := true;
          end;
          stage.partial := slots[stage.slot].partial;
          nextWrite[2] := stage;
          IdleWrite(writeBuffer);
          writeWait := 0;
        end;
      end;
    end;
  else
    writeWait := 0;
  end;

  -- waiting poll, one entry a cycle, stopping at a claim until it is registered, its slot idle and the register free
  if wake then
    tracker[poll].state := EntryWoken;
  end;
  if advance then
    poll := (poll + 1) % ENTRIES;
  end;

  -- bank: at most one access a cycle, and only a booked one
  assert accesses <= 1 "two accesses of the bank in one cycle";
  assert accesses = 0 | booked[0] "bank access without a booking";

  -- progress
  for s: Slot do
    if (exists e: Entry do
          tracker[e].state != EntryFree & tracker[e].state != EntryOwned & tracker[e].slot = s
          & (isundefined(owner[s]) | owner[s] = tracker[e].requester)
        end)
       & !slots[s].complete & !slots[s].recall
       & !WriteInPipeline(s) & !(writeBuffer.valid & writeBuffer.slot = s) then
      assert freeWait[s] < FREE_WAIT_LIMIT "waiting request not granted on a free slot";
      freeWait[s] := freeWait[s] + 1;
    else
      freeWait[s] := 0;
    end;
  end;
  for e: Entry do
    alias entry: tracker[e] do
      if entry.state != EntryFree & entry.state != EntryOwned
         & (isundefined(owner[entry.slot]) | owner[entry.slot] = entry.requester)
         & !slots[entry.slot].complete & !slots[entry.slot].recall then
        assert openWait[e] < OPEN_WAIT_LIMIT "waiting request not granted on an open slot";
        openWait[e] := openWait[e] + 1;
      else
        openWait[e] := 0;
      end;
    end;
  end;
  assert writeWait < WRITE_WAIT_LIMIT "write held at decode too long";

  -- arrivals
  if newRequest > 0 then
    host := (newRequest - 1) / SLOTS + 1;
    slot := (newRequest - 1) % SLOTS;
    requestBuffer.valid := true;
    requestBuffer.requester := host;
    requestBuffer.slot := slot;
    requesting[host][slot] := requesting[host][slot] + 1;
  end;
  if newWrite > 0 then
    host := WRITER;
    slot := ((newWrite - 1) / 2) % SLOTS;
    kind := (newWrite - 1) % 2;
    writeBuffer.valid := true;
    writeBuffer.writer := host;
    writeBuffer.slot := slot;
    writeBuffer.enables[0] := true;
    writeBuffer.enables[1] := kind = 1;
    writing[host][slot] := writing[host][slot] + 1;
  end;

  -- clock edge
  request[3] := next[3];
  request[2] := next[1];
  for k: 2 .. 5 do
    write[k] := nextWrite[k];
  end;
  dispatch := nextDispatch;
  for a: Ahead do
    if a < BOOKING then
      booked[a] := booked[a + 1];
    else
      booked[a] := false;
    end;
  end;
  phase := (phase + 1) % 4;
  grantWaiting := bankWait;
  pollClaimed := claimed & !advance;
end;
end;

startstate
begin
  undefine slots;
  for s: Slot do
    slots[s].partial := false;
    slots[s].complete := false;
    slots[s].recall := false;
    undefine owner[s];
    snooped[s] := false;
    freeWait[s] := 0;
  end;
  undefine tracker;
  for e: Entry do
    tracker[e].state := EntryFree;
    openWait[e] := 0;
  end;
  poll := 0;
  pollClaimed := false;
  Idle(requestBuffer);
  for k: 2 .. 3 do
    Idle(request[k]);
  end;
  IdleWrite(writeBuffer);
  for k: 1 .. 5 do
    IdleWrite(write[k]);
  end;
  for k: 1 .. 2 do
    IdleDispatch(dispatch[k]);
  end;
  for a: Ahead do
    booked[a] := false;
  end;
  phase := 0;
  grantWaiting := false;
  for h: Host do
    for s: Slot do
      requesting[h][s] := 0;
      writing[h][s] := 0;
    end;
  end;
  writeWait := 0;
end;

invariant "one owned entry per slot"
  forall e: Entry do
    forall f: Entry do
      (e != f & tracker[e].state = EntryOwned & tracker[f].state = EntryOwned)
        -> tracker[e].slot != tracker[f].slot
    end
  end;

invariant "owned entry matches the holder"
  forall s: Slot do
    OwnedEntry(s) = !isundefined(owner[s])
  end;

invariant "one write of a slot in the pipeline"
  forall j: 2 .. 5 do
    forall k: 2 .. 5 do
      (j != k & write[j].valid & write[k].valid) -> write[j].slot != write[k].slot
    end
  end;

cover "both entries owned while a write is in the pipeline"
  (forall e: Entry do tracker[e].state = EntryOwned end) & exists k: 2 .. 5 do write[k].valid end;

cover "grant of a partial slot"
  request[2].valid & request[2].read & request[2].woken;

cover "merging write in stage 5"
  write[5].valid & write[5].merging;

cover "woken request of the owner granted again"
  request[2].valid & request[2].woken
  & exists e: Entry do
      tracker[e].state = EntryOwned & tracker[e].slot = request[2].slot & tracker[e].requester = request[2].requester
    end;
