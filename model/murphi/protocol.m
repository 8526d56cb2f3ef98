const
  HOSTS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  REQUESTS: HOSTS * SLOTS;
  WRITES: 1;
  DRAIN_WRITES: 2 * SLOTS;

  -- host and link rules, each broken by setting it false
  HOST_WAITS_FOR_CMP: true;
  HOSTS_COUNT_ENTRIES: true;
  OWNER_ENDS_GRANT: true;
  ACK_AFTER_GRANT: true;
  RETAIN_ONLY_OWNER: true;

type
  Host: scalarset(HOSTS);
  Entry: scalarset(ENTRIES);
  Slot: 0 .. SLOTS - 1;
  Half: 0 .. 1;
  Enables: array [Half] of boolean;

  EntryState: enum { EntryFree, EntryOwned, EntryWaiting };
  TrackerEntry: record
    state: EntryState;
    slot: Slot;
    requester: Host;
  end;

  -- a byte half that is undefined was not written in this lap
  SlotState: record
    data: array [Half] of Host;
    enables: Enables;
    partial: boolean;
    complete: boolean;
    recall: boolean;
    retain: boolean;
    holder: Host;
    recallHolder: Host;
  end;

  WriteKind: enum { MemWr, MemWrRetain, BIConflict };

  SlotMessage: record
    host: Host;
    slot: Slot;
  end;
  WriteMessage: record
    kind: WriteKind;
    host: Host;
    slot: Slot;
    enables: Enables;
  end;

  SlotChannel: record
    count: 0 .. REQUESTS;
    entry: array [0 .. REQUESTS - 1] of SlotMessage;
  end;
  WriteChannel: record
    count: 0 .. WRITES;
    entry: array [0 .. WRITES - 1] of WriteMessage;
  end;

  Copy: enum { NoCopy, Owner, Retained };
  Snoop: enum { Quiet, Snooped, Conflicting, Acked };
  HostLine: record
    copy: Copy;
    requesting: boolean;
    writing: boolean;
    snoop: Snoop;
  end;

var
  slots: array [Slot] of SlotState;
  tracker: array [Entry] of TrackerEntry;
  head: Slot;
  laps: array [Slot] of boolean;

  requestChannel: SlotChannel;
  writeChannel: WriteChannel;
  dataResponse: SlotChannel;

  hosts: array [Host] of array [Slot] of HostLine;
  hostWriting: array [Host] of boolean;
  draining: boolean;
  drainWrites: 0 .. DRAIN_WRITES;

-- channels

procedure SendSlot(var channel: SlotChannel; host: Host; slot: Slot);
begin
  assert channel.count < REQUESTS "slot channel overflow";
  channel.entry[channel.count].host := host;
  channel.entry[channel.count].slot := slot;
  channel.count := channel.count + 1;
end;

procedure PopSlot(var channel: SlotChannel);
begin
  for i: 0 .. REQUESTS - 2 do
    if i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.entry[channel.count];
end;

procedure SendWrite(kind: WriteKind; host: Host; slot: Slot; low: boolean; high: boolean);
begin
  assert writeChannel.count < WRITES "write channel overflow";
  alias message: writeChannel.entry[writeChannel.count] do
    message.kind := kind;
    message.host := host;
    message.slot := slot;
    if kind != BIConflict then
      message.enables[0] := low;
      message.enables[1] := high;
    end;
  end;
  writeChannel.count := writeChannel.count + 1;
end;

procedure PopWrite();
begin
  for i: 0 .. WRITES - 1 do
    if i + 1 < writeChannel.count then
      writeChannel.entry[i] := writeChannel.entry[i + 1];
    end;
  end;
  writeChannel.count := writeChannel.count - 1;
  undefine writeChannel.entry[writeChannel.count];
end;

-- tracker

function HeldBy(slot: Slot; state: EntryState): boolean;
begin
  return exists e: Entry do tracker[e].state = state & tracker[e].slot = slot end;
end;

function OwnedBy(slot: Slot; host: Host): boolean;
begin
  return exists e: Entry do
    tracker[e].state = EntryOwned & tracker[e].slot = slot & tracker[e].requester = host
  end;
end;

procedure Release(e: Entry);
begin
  tracker[e].state := EntryFree;
  undefine tracker[e].slot;
  undefine tracker[e].requester;
end;

-- grant

procedure Grant(slot: Slot; host: Host);
begin
  alias line: slots[slot] do
    for h: Half do
      if line.partial & line.enables[h] then
        assert !isundefined(line.data[h]) "grant returns a byte not written in this lap";
      else
        assert isundefined(line.data[h]) "grant returns zero for a byte written in this lap";
      end;
    end;
  end;
  SendSlot(dataResponse, host, slot);
end;

-- home: request channel

ruleset e: Entry do
  rule "home takes a request"
    requestChannel.count > 0 & tracker[e].state = EntryFree
  ==>
  var slot: Slot; host: Host;
  begin
    slot := requestChannel.entry[0].slot;
    host := requestChannel.entry[0].host;
    PopSlot(requestChannel);

    if OwnedBy(slot, host) then
      Grant(slot, host);
    else
      tracker[e].slot := slot;
      tracker[e].requester := host;
      if slots[slot].complete | slots[slot].recall | HeldBy(slot, EntryOwned) | HeldBy(slot, EntryWaiting) then
        tracker[e].state := EntryWaiting;
      else
        tracker[e].state := EntryOwned;
        Grant(slot, host);
      end;
    end;
  end;

  rule "home wakes a waiting request"
    tracker[e].state = EntryWaiting
    & !slots[tracker[e].slot].complete
    & !slots[tracker[e].slot].recall
    & !(exists f: Entry do
          tracker[f].state = EntryOwned & tracker[f].slot = tracker[e].slot
          & tracker[f].requester != tracker[e].requester
        end)
  ==>
  begin
    Grant(tracker[e].slot, tracker[e].requester);
    if OwnedBy(tracker[e].slot, tracker[e].requester) then
      Release(e);
    else
      tracker[e].state := EntryOwned;
    end;
  end;
end;

-- home: request-with-data channel

-- the no-data response is taken by the host as it is sent, which is its earliest arrival

procedure Acknowledge(host: Host; slot: Slot);
begin
  assert hosts[host][slot].writing "Cmp without a write";
  hosts[host][slot].writing := false;
  hostWriting[host] := false;
end;

function GrantInFlight(host: Host; slot: Slot): boolean;
begin
  return exists i: 0 .. REQUESTS - 1 do
    i < dataResponse.count & dataResponse.entry[i].host = host & dataResponse.entry[i].slot = slot
  end;
end;

rule "home takes a write"
  writeChannel.count > 0
  & !(ACK_AFTER_GRANT & writeChannel.entry[0].kind = BIConflict
      & GrantInFlight(writeChannel.entry[0].host, writeChannel.entry[0].slot))
==>
var message: WriteMessage; owned: boolean; owner: Host; full: boolean;
begin
  message := writeChannel.entry[0];
  PopWrite();

  if message.kind = BIConflict then
    alias state: hosts[message.host][message.slot] do
      assert state.snoop = Conflicting "BIConflictAck without BIConflict";
      state.snoop := Acked;
    end;
    hostWriting[message.host] := false;
  else
    alias line: slots[message.slot] do
      if !line.complete then
        owned := false;
        for e: Entry do
          if tracker[e].state = EntryOwned & tracker[e].slot = message.slot then
            owned := true;
            owner := tracker[e].requester;
          end;
        end;

        -- merge
        full := false;
        if message.enables[0] | message.enables[1] then
          for h: Half do
            if line.partial then
              line.enables[h] := line.enables[h] | message.enables[h];
            else
              line.enables[h] := message.enables[h];
            end;
            if message.enables[h] then
              line.data[h] := message.host;
            end;
          end;
          full := line.enables[0] & line.enables[1];
          line.partial := !full;
          if full then
            undefine line.enables;
          end;
        end;

        -- completion record and end of grant
        if full then
          line.complete := true;
          if owned & owner != message.host then
            assert message.kind != MemWrRetain "completing write leaves two copies to recall";
            line.retain := true;
            line.holder := owner;
          elsif message.kind = MemWrRetain then
            line.retain := true;
            line.holder := message.host;
          else
            line.retain := false;
          end;
        end;
        if full | (message.kind = MemWr & owned & owner = message.host) then
          for e: Entry do
            if tracker[e].state = EntryOwned & tracker[e].slot = message.slot then
              Release(e);
            end;
          end;
        end;
      end;
    end;
    Acknowledge(message.host, message.slot);
  end;
end;

-- home: dispatch

rule "home dispatches the queue head"
  slots[head].complete & !slots[head].recall
==>
begin
  alias line: slots[head] do
    for h: Half do
      assert !isundefined(line.data[h]) "descriptor holds a byte not written in its lap";
    end;
    for s: Slot do
      if s < head then
        assert laps[s] != laps[head] "dispatch ahead of an earlier slot of its lap";
      elsif s > head then
        assert laps[s] = laps[head] "slot dispatched twice in one lap";
      end;
    end;
    laps[head] := !laps[head];
    line.complete := false;
    if line.retain then
      line.recall := true;
      line.recallHolder := line.holder;
      assert hosts[line.holder][head].snoop = Quiet "second snoop before the first was answered";
      hosts[line.holder][head].snoop := Snooped;
    end;
    undefine line.retain;
    undefine line.holder;
    undefine line.data;
  end;
  head := (head + 1) % SLOTS;
end;

-- hosts

function Claims(): 0 .. 2 * REQUESTS;
var n: 0 .. 2 * REQUESTS;
begin
  n := 0;
  for h: Host do
    for s: Slot do
      if hosts[h][s].requesting then
        n := n + 1;
      end;
      if hosts[h][s].copy = Owner then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

ruleset host: Host; slot: Slot do
  alias state: hosts[host][slot] do

    rule "host requests ownership"
      !draining & !state.requesting & state.copy != Owner & state.snoop != Acked
      & (!HOST_WAITS_FOR_CMP | !state.writing)
      & (!HOSTS_COUNT_ENTRIES | Claims() < ENTRIES)
    ==>
    begin
      state.requesting := true;
      SendSlot(requestChannel, host, slot);
    end;

    rule "host drops its copy"
      !draining & state.copy = Retained | (state.copy = Owner & !OWNER_ENDS_GRANT)
    ==>
    begin
      state.copy := NoCopy;
    end;

    ruleset retain: boolean; low: boolean; high: boolean do
      rule "host writes"
        !draining & !hostWriting[host] & writeChannel.count < WRITES
        & (state.copy = Owner
           | (state.copy = NoCopy & !state.requesting & (low | high) & (!retain | !RETAIN_ONLY_OWNER)))
      ==>
      begin
        if !retain then
          state.copy := NoCopy;
          SendWrite(MemWr, host, slot, low, high);
        else
          if (low & high) | state.copy = NoCopy then
            state.copy := Retained;
          end;
          SendWrite(MemWrRetain, host, slot, low, high);
        end;
        state.writing := true;
        hostWriting[host] := true;
      end;
    end;

    rule "host writes back while draining"
      draining & state.copy = Owner & !hostWriting[host] & writeChannel.count < WRITES
    ==>
    begin
      state.copy := NoCopy;
      state.writing := true;
      hostWriting[host] := true;
      SendWrite(MemWr, host, slot, true, true);
    end;

    rule "host fills the ring head while draining"
      draining & drainWrites > 0 & slot = head & !slots[slot].complete
      & state.copy = NoCopy & !state.requesting & !hostWriting[host] & writeChannel.count < WRITES
      & exists h: Host do exists s: Slot do hosts[h][s].requesting end end
    ==>
    begin
      drainWrites := drainWrites - 1;
      state.writing := true;
      hostWriting[host] := true;
      SendWrite(MemWr, host, slot, true, true);
    end;

    rule "host sends BIConflict"
      state.snoop = Snooped & state.requesting & !hostWriting[host] & writeChannel.count < WRITES
    ==>
    begin
      state.snoop := Conflicting;
      hostWriting[host] := true;
      SendWrite(BIConflict, host, slot, false, false);
    end;

    rule "host answers the snoop"
      ((state.snoop = Snooped & !state.requesting) | state.snoop = Acked) & !state.writing
    ==>
    begin
      state.copy := NoCopy;
      state.snoop := Quiet;
      assert slots[slot].recall "BIRspI for a slot not in recall";
      assert slots[slot].recallHolder = host "BIRspI from a host that was not snooped";
      slots[slot].recall := false;
      undefine slots[slot].recallHolder;
    end;

  end;
end;

-- progress: hosts that stop asking and finish their work must see every request answered

rule "hosts start draining"
  !draining
==>
begin
  draining := true;
  drainWrites := DRAIN_WRITES;
end;

rule "hosts finish draining"
  draining & forall h: Host do forall s: Slot do !hosts[h][s].requesting end end
==>
begin
  draining := false;
  undefine drainWrites;
end;

-- hosts: grants, taken in order whatever the host state

rule "host takes a data response"
  dataResponse.count > 0
==>
begin
  alias state: hosts[dataResponse.entry[0].host][dataResponse.entry[0].slot] do
    assert state.requesting "grant without a request";
    state.requesting := false;
    state.copy := Owner;
  end;
  PopSlot(dataResponse);
end;

startstate
begin
  undefine slots;
  for s: Slot do
    slots[s].partial := false;
    slots[s].complete := false;
    slots[s].recall := false;
    laps[s] := false;
  end;
  undefine tracker;
  for e: Entry do
    tracker[e].state := EntryFree;
  end;
  head := 0;

  undefine requestChannel;
  requestChannel.count := 0;
  undefine writeChannel;
  writeChannel.count := 0;
  undefine dataResponse;
  dataResponse.count := 0;

  for h: Host do
    for s: Slot do
      hosts[h][s].copy := NoCopy;
      hosts[h][s].requesting := false;
      hosts[h][s].writing := false;
      hosts[h][s].snoop := Quiet;
    end;
    hostWriting[h] := false;
  end;
  draining := false;
  undefine drainWrites;
end;

-- ownership

invariant "one owned entry per slot"
  forall e: Entry do
    forall f: Entry do
      (e != f & tracker[e].state = EntryOwned & tracker[f].state = EntryOwned)
        -> tracker[e].slot != tracker[f].slot
    end
  end;

invariant "one host holds a grant per slot"
  forall s: Slot do
    forall g: Host do
      forall h: Host do
        (g != h & hosts[g][s].copy = Owner) -> hosts[h][s].copy != Owner
      end
    end
  end;

invariant "complete and owned never combine"
  forall s: Slot do
    slots[s].complete -> !HeldBy(s, EntryOwned)
  end;

invariant "every copy is owned or will be recalled"
  forall h: Host do
    forall s: Slot do
      hosts[h][s].copy != NoCopy ->
        (OwnedBy(s, h)
         | (slots[s].complete & slots[s].retain & slots[s].holder = h)
         | (slots[s].recall & slots[s].recallHolder = h))
    end
  end;
