from dataclasses import dataclass, field, replace

TRACKER_ENTRIES = 48
SLOTS = 512
QUEUES = 64
RING = 8
FULL_MASK = (1 << 64) - 1
COUNTER_MAX = 0xFFFF

# request channel
MEM_RD = 0x1

# request-with-data channel
MEM_WR = 0x1
MEM_WR_RETAIN = 0x2
BI_CONFLICT = 0x8

# back-invalidate response channel
BI_RSP_I = 0x1

# outbound opcodes
CMP = 0x1
BI_CONFLICT_ACK = 0x4
MEM_DATA = 0x1
BI_SNP_INV = 0x1

STATUS_WRITTEN = 0
STATUS_OUTSIDE = 1
STATUS_COMPLETE = 2

# register map
REG_ID = 0x0000
REG_WINDOW_BASE_LO = 0x0008
REG_WINDOW_BASE_HI = 0x000C
REG_QUEUE_ENABLE_LO = 0x0010
REG_QUEUE_ENABLE_HI = 0x0014
REG_STATUS = 0x0018
REG_WINDOW_ERRORS = 0x0020
REG_DISCARDED_WRITES = 0x0024
REG_PROTOCOL_ERRORS = 0x0028
REG_DISPATCH_COUNT = 0x002C
ID_VALUE = 0x5351_0001


def byte_mask(enables):
    """512-bit mask with 0xFF in every enabled byte."""
    mask = 0
    for i in range(64):
        if enables >> i & 1:
            mask |= 0xFF << (8 * i)
    return mask


def line_address(base, slot):
    """Header address field (address[45:6]) of a slot for a window base (address[45:15])."""
    return (base << 9) | slot


def header(opcode, tag, requester, address):
    return (opcode & 0xF) | (tag & 0xFFF) << 4 | (requester & 0xFF) << 16 | (address & (1 << 40) - 1) << 24


# messages into the block

@dataclass(frozen=True)
class Request:
    id: int
    opcode: int
    tag: int
    requester: int
    address: int

    def encode(self):
        return header(self.opcode, self.tag, self.requester, self.address)


@dataclass(frozen=True)
class Write:
    id: int
    opcode: int
    tag: int
    requester: int
    address: int
    byte_enable: int = 0
    data: int = 0

    def encode(self):
        head = header(self.opcode, self.tag, self.requester, self.address)
        return self.data | self.byte_enable << 512 | head << 576


@dataclass(frozen=True)
class BiResponse:
    id: int
    opcode: int
    tag: int
    requester: int

    def encode(self):
        return (self.opcode & 0xF) | (self.tag & 0xFFF) << 4 | (self.requester & 0xFF) << 16


@dataclass(frozen=True)
class RegisterWrite:
    id: int
    address: int
    value: int
    # a write cut by a management reset may or may not take effect
    uncertain: bool = False


@dataclass(frozen=True)
class RegisterRead:
    id: int
    address: int
    # a read cut by a management reset returns nothing
    aborted: bool = False


# messages out of the block

@dataclass(frozen=True)
class Grant:
    id: int
    tag: int
    requester: int
    data: int
    poison: int = 0
    slot: int = field(default=-1, compare=False)

    def head(self):
        return MEM_DATA | (self.tag & 0xFFF) << 4 | (self.requester & 0xFF) << 16 | self.poison << 24

    def encode(self):
        return self.data | self.head() << 512


@dataclass(frozen=True)
class NoData:
    id: int
    opcode: int
    tag: int
    requester: int
    status: int = 0
    slot: int = field(default=-1, compare=False)

    def encode(self):
        return self.opcode | (self.tag & 0xFFF) << 4 | (self.requester & 0xFF) << 16 | self.status << 24


@dataclass(frozen=True)
class Snoop:
    slot: int
    requester: int
    address: int

    def encode(self):
        return BI_SNP_INV | self.slot << 4 | (self.requester & 0xFF) << 16 | self.address << 24


@dataclass(frozen=True)
class Descriptor:
    queue: int
    data: int
    slot: int = field(default=-1, compare=False)


@dataclass(frozen=True)
class RegisterValue:
    id: int
    value: int


# block state

@dataclass(frozen=True)
class Slot:
    data: int = 0
    mask: int = 0
    complete: bool = False
    # completion record: the requesters that may be named in the recall, or empty for none
    holders: frozenset = frozenset()
    recall: bool = False


FREE_SLOT = Slot()


@dataclass(frozen=True, order=True)
class Entry:
    id: int
    slot: int
    requester: int
    tag: int
    owned: bool


class HomeAgent:
    def __init__(self, tracker_entries=TRACKER_ENTRIES):
        self.tracker_entries = tracker_entries
        self.reset()

    def reset(self):
        self.slots = {}
        self.entries = ()
        self.heads = (0,) * QUEUES
        self.held = ()
        self.window_lo = 0
        self.window_hi = 0
        self.queue_enable = (1 << 64) - 1
        self.window_errors = 0
        self.discarded_writes = 0
        self.protocol_errors = 0
        self.dispatch_count = 0

    def copy(self):
        other = HomeAgent.__new__(HomeAgent)
        other.__dict__.update(self.__dict__)
        other.slots = dict(self.slots)
        return other

    def key(self):
        return (tuple(sorted(self.slots.items())), self.entries, self.heads, self.held, self.window_lo,
                self.window_hi, self.queue_enable, self.window_errors, self.discarded_writes,
                self.protocol_errors, self.dispatch_count)

    # lookups

    @property
    def window_base(self):
        return (self.window_hi & 0x3FFF) << 17 | self.window_lo >> 15

    def in_window(self, address):
        return address >> 9 == self.window_base

    def slot(self, s):
        return self.slots.get(s, FREE_SLOT)

    def set_slot(self, s, state):
        if state == FREE_SLOT:
            self.slots.pop(s, None)
        else:
            self.slots[s] = state

    def owner(self, s):
        for entry in self.entries:
            if entry.slot == s and entry.owned:
                return entry
        return None

    def slot_busy(self, s):
        state = self.slot(s)
        return state.complete or state.recall or any(e.slot == s for e in self.entries)

    def slot_free(self, s):
        state = self.slot(s)
        return not state.complete and not state.recall and self.owner(s) is None

    def tracker_full(self):
        return len(self.entries) >= self.tracker_entries

    def any_recall(self):
        return any(state.recall for state in self.slots.values())

    def _count(self, name):
        setattr(self, name, min(getattr(self, name) + 1, COUNTER_MAX))

    def _grant(self, message_id, tag, requester, s):
        state = self.slot(s)
        return Grant(message_id, tag, requester, state.data, slot=s)

    # request channel

    def needs_entry(self, message):
        return message.opcode == MEM_RD and self.in_window(message.address)

    def can_take(self, message):
        return not (self.needs_entry(message) and self.tracker_full())

    def request(self, message):
        """A request arrives; it waits in the request buffer behind earlier held ones."""
        if self.held or not self.can_take(message):
            self.held = self.held + (message,)
            return []
        return self._take_request(message)

    def can_release_held(self):
        return bool(self.held) and self.can_take(self.held[0])

    def release_held(self):
        message = self.held[0]
        self.held = self.held[1:]
        return self._take_request(message)

    def _take_request(self, m):
        if m.opcode != MEM_RD:
            self._count("protocol_errors")
            return []
        if not self.in_window(m.address):
            self._count("window_errors")
            return [Grant(m.id, m.tag, m.requester, 0, poison=1)]
        s = m.address & 0x1FF
        owner = self.owner(s)
        if owner is not None and owner.requester == m.requester:
            entries = [e for e in self.entries if e is not owner]
            entries.append(replace(owner, id=m.id, tag=m.tag))
            self.entries = tuple(sorted(entries))
            return [self._grant(m.id, m.tag, m.requester, s)]
        busy = self.slot_busy(s)
        self.entries = tuple(sorted(self.entries + (Entry(m.id, s, m.requester, m.tag, not busy),)))
        if busy:
            return []
        return [self._grant(m.id, m.tag, m.requester, s)]

    # waiting requests

    def wakeable(self):
        return [e for e in self.entries if not e.owned and (self.slot_free(e.slot) or self.owns(e.requester, e.slot))]

    def owns(self, requester, s):
        owner = self.owner(s)
        return owner is not None and owner.requester == requester

    def wake(self, entry):
        entries = [e for e in self.entries if e != entry]
        owner = self.owner(entry.slot)
        # a waiting request from the owner is granted again, and its own entry is freed
        if owner is not None:
            entries.remove(owner)
            entries.append(replace(owner, id=entry.id, tag=entry.tag))
        else:
            entries.append(replace(entry, owned=True))
        self.entries = tuple(sorted(entries))
        return [self._grant(entry.id, entry.tag, entry.requester, entry.slot)]

    # request-with-data channel

    def write(self, m):
        if m.opcode == BI_CONFLICT:
            return [NoData(m.id, BI_CONFLICT_ACK, m.tag, m.requester, 0, slot=m.address & 0x1FF)]
        if m.opcode not in (MEM_WR, MEM_WR_RETAIN):
            self._count("protocol_errors")
            return []
        if not self.in_window(m.address):
            self._count("window_errors")
            return [NoData(m.id, CMP, m.tag, m.requester, STATUS_OUTSIDE)]
        s = m.address & 0x1FF
        state = self.slot(s)
        if state.complete:
            self._count("discarded_writes")
            return [NoData(m.id, CMP, m.tag, m.requester, STATUS_COMPLETE, slot=s)]
        bytes_written = byte_mask(m.byte_enable)
        data = state.data & ~bytes_written | m.data & bytes_written
        mask = state.mask | m.byte_enable
        owner = self.owner(s)
        if mask == FULL_MASK:
            # only the owner keeps a copy: a MemWrRetain from anyone else is a MemWr
            holders = frozenset()
            if owner is not None and (owner.requester != m.requester or m.opcode == MEM_WR_RETAIN):
                holders = frozenset([owner.requester])
            self.set_slot(s, Slot(data, mask, True, holders, state.recall))
            if owner is not None:
                self.entries = tuple(e for e in self.entries if e != owner)
        else:
            self.set_slot(s, replace(state, data=data, mask=mask))
            if owner is not None and owner.requester == m.requester and m.opcode == MEM_WR:
                self.entries = tuple(e for e in self.entries if e != owner)
        return [NoData(m.id, CMP, m.tag, m.requester, STATUS_WRITTEN, slot=s)]

    # back-invalidate response channel

    def bi_response(self, m):
        if m.opcode != BI_RSP_I:
            self._count("protocol_errors")
            return []
        s = m.tag & 0x1FF
        state = self.slot(s)
        if not state.recall:
            self._count("protocol_errors")
            return []
        self.set_slot(s, replace(state, recall=False))
        return []

    # dispatch

    def queue_enabled(self, q):
        return bool(self.queue_enable >> q & 1)

    def head_slot(self, q):
        return q * RING + self.heads[q]

    def dispatchable(self):
        ready = []
        for q in range(QUEUES):
            state = self.slot(self.head_slot(q))
            if state.complete and not state.recall and self.queue_enabled(q):
                ready.append(q)
        return ready

    def dispatch(self, q):
        s = self.head_slot(q)
        state = self.slot(s)
        outputs = [Descriptor(q, state.data, slot=s)]
        recall = bool(state.holders)
        if recall:
            address = line_address(self.window_base, s)
            outputs.append(frozenset(Snoop(s, h, address) for h in state.holders))
        self.set_slot(s, Slot(recall=recall))
        heads = list(self.heads)
        heads[q] = (heads[q] + 1) % RING
        self.heads = tuple(heads)
        self.dispatch_count = (self.dispatch_count + 1) & 0xFFFF_FFFF
        return outputs

    # register port

    def register_read(self, address):
        a = address & 0xFFFC
        if a == REG_ID:
            return ID_VALUE
        if a == REG_WINDOW_BASE_LO:
            return self.window_lo
        if a == REG_WINDOW_BASE_HI:
            return self.window_hi
        if a == REG_QUEUE_ENABLE_LO:
            return self.queue_enable & 0xFFFF_FFFF
        if a == REG_QUEUE_ENABLE_HI:
            return self.queue_enable >> 32
        if a == REG_STATUS:
            return int(self.tracker_full()) | int(self.any_recall()) << 1
        if a == REG_WINDOW_ERRORS:
            return self.window_errors
        if a == REG_DISCARDED_WRITES:
            return self.discarded_writes
        if a == REG_PROTOCOL_ERRORS:
            return self.protocol_errors
        if a == REG_DISPATCH_COUNT:
            return self.dispatch_count
        return 0

    def register_write(self, address, value):
        a = address & 0xFFFC
        if a == REG_WINDOW_BASE_LO:
            self.window_lo = value & 0xFFFF_8000
        elif a == REG_WINDOW_BASE_HI:
            self.window_hi = value & 0x3FFF
        elif a == REG_QUEUE_ENABLE_LO:
            self.queue_enable = self.queue_enable & ~0xFFFF_FFFF | value & 0xFFFF_FFFF
        elif a == REG_QUEUE_ENABLE_HI:
            self.queue_enable = self.queue_enable & 0xFFFF_FFFF | (value & 0xFFFF_FFFF) << 32
        elif a == REG_WINDOW_ERRORS:
            self.window_errors = 0
        elif a == REG_DISCARDED_WRITES:
            self.discarded_writes = 0
        elif a == REG_PROTOCOL_ERRORS:
            self.protocol_errors = 0
        elif a == REG_DISPATCH_COUNT:
            self.dispatch_count = 0

    def set_window(self, base):
        self.register_write(REG_WINDOW_BASE_LO, (base & 0x1FFFF) << 15)
        self.register_write(REG_WINDOW_BASE_HI, base >> 17)


# exploration of concurrent messages

@dataclass(frozen=True)
class AfterGrant:
    id: int


@dataclass(frozen=True)
class AfterCmp:
    id: int


@dataclass(frozen=True)
class AfterSnoop:
    slot: int
    index: int


@dataclass(frozen=True)
class AfterDispatch:
    """Taken only once the slot no longer waits for dispatch.

    A write that queues behind the write completing its slot is decoded in the cycle after
    that line completes, which is the cycle in which an idle dispatcher picks the slot, so
    it belongs to the next line.  The bench sends it without waiting.

    With ahead_of_waiters, it is also taken before a request that waits for the slot is
    woken.  The bench times such a write to be decoded no later than the second cycle after
    the dispatch read of its slot has left.  The waiting poll takes the slot as free only
    once that read has left, and the woken request reaches decode a cycle later, where it
    meets the write at decode or in the write pipeline and goes back to waiting.
    """
    slot: int
    ahead_of_waiters: bool = False


@dataclass(frozen=True)
class BeforeDispatch:
    """Taken while the slot still waits for dispatch, which is held back until then.

    The bench sends such a write in the cycle after the BIRspI that ends the recall of a
    complete queue head, and the two are decoded one cycle apart.  The head is ready from
    the cycle in which the write is decoded, but an idle dispatcher opens its clock gate
    only a cycle later, so the write meets the complete line.
    """
    slot: int


@dataclass(frozen=True)
class Step:
    """One scripted message: its lane keeps its order, and it waits for its precondition.

    A message with several copies is sent that many times back to back.  The copies are
    taken as one action, which holds only for messages that change nothing but the event
    counters, so copies that change more are refused.
    """
    message: object
    lane: int
    after: object = None
    copies: int = 1


@dataclass
class World:
    agent: HomeAgent
    positions: tuple = ()
    done: frozenset = frozenset()
    snoops: tuple = ()
    descriptors: tuple = (0,) * QUEUES
    counts: tuple = (0, 0, 0, 0)
    replies: tuple = ()
    epoch: int = 0
    # outcome of the latest branch write of each slot, as (slot, id, status)
    observed: tuple = ()

    def copy(self):
        return replace(self, agent=self.agent.copy())

    def key(self):
        return (self.agent.key(), self.positions, self.done, self.snoops, self.descriptors, self.counts,
                self.replies, self.epoch, self.observed)

    def condition(self, s):
        for slot, message_id, status in self.observed:
            if slot == s:
                return message_id, status
        return None

    def snoop_count(self, s):
        for slot, count in self.snoops:
            if slot == s:
                return count
        return 0


COUNT_GRANT, COUNT_NDR, COUNT_DESCRIPTOR, COUNT_SNOOP = range(4)


@dataclass
class Exploration:
    worlds: list
    outcomes: dict = field(default_factory=dict)
    unfinished: list = field(default_factory=list)
    # allowed values with the outcome of the slot's latest branch write they go with
    conditional: dict = field(default_factory=dict)
    # slots changed by actions that the host did not send: dispatch, waking, releases, replies
    settled: set = field(default_factory=set)
    # watched grants made before each BIConflictAck in every order
    preceded: dict = field(default_factory=dict)


def _satisfied(world, after):
    if after is None:
        return True
    if isinstance(after, (AfterGrant, AfterCmp)):
        return (type(after).__name__, after.id) in world.done
    if isinstance(after, AfterDispatch):
        agent = world.agent
        return all(agent.head_slot(q) != after.slot for q in agent.dispatchable())
    if isinstance(after, BeforeDispatch):
        return True
    return world.snoop_count(after.slot) > after.index


def _bump(counts, which):
    counts = list(counts)
    counts[which] += 1
    return tuple(counts)


def _record(world, outputs, result, watched, auto_reply, branches):
    """Files the outputs of one action under their keys and updates the world's bookkeeping."""
    outcomes = result.outcomes
    for out in outputs:
        if isinstance(out, frozenset):
            any_snoop = next(iter(out))
            s = any_snoop.slot
            n = world.snoop_count(s)
            key = ("snp", world.epoch, s, n)
            values = {snoop.encode() for snoop in out}
            world.snoops = _set_count(world.snoops, s, n + 1)
            world.counts = _bump(world.counts, COUNT_SNOOP)
            if auto_reply:
                world.replies = world.replies + (s,)
        elif isinstance(out, Grant):
            s = out.slot
            key = ("drs", out.id)
            values = {out.encode()}
            world.counts = _bump(world.counts, COUNT_GRANT)
            if ("AfterGrant", out.id) in watched:
                world.done = world.done | {("AfterGrant", out.id)}
        elif isinstance(out, NoData):
            s = out.slot
            key = ("ndr", out.id)
            values = {out.encode()}
            world.counts = _bump(world.counts, COUNT_NDR)
            if ("AfterCmp", out.id) in watched:
                world.done = world.done | {("AfterCmp", out.id)}
            if out.opcode == BI_CONFLICT_ACK:
                granted = {done[1] for done in world.done if done[0] == "AfterGrant"}
                earlier = result.preceded.get(out.id)
                result.preceded[out.id] = granted if earlier is None else earlier & granted
        elif isinstance(out, Descriptor):
            s = out.slot
            n = world.descriptors[out.queue]
            key = ("desc", world.epoch, out.queue, n)
            values = {out.data}
            descriptors = list(world.descriptors)
            descriptors[out.queue] += 1
            world.descriptors = tuple(descriptors)
            world.counts = _bump(world.counts, COUNT_DESCRIPTOR)
        elif isinstance(out, RegisterValue):
            s = -1
            key = ("reg", out.id)
            values = {out.value}
        else:
            raise TypeError(out)
        outcomes.setdefault(key, set()).update(values)
        condition = world.condition(s)
        result.conditional.setdefault(key, set()).update((value, condition) for value in values)
        if isinstance(out, NoData) and out.id in branches:
            kept = tuple(entry for entry in world.observed if entry[0] != s)
            world.observed = tuple(sorted(kept + ((s, out.id, out.status),)))


def _set_count(pairs, s, n):
    table = dict(pairs)
    table[s] = n
    return tuple(sorted(table.items()))


def _without_counters(agent):
    other = agent.copy()
    other.window_errors = other.discarded_writes = other.protocol_errors = 0
    return other.key()


def _counted_copies(agent, message, copies):
    handler = {Request: agent.request, Write: agent.write, BiResponse: agent.bi_response}[type(message)]
    if copies == 1:
        return handler(message)
    before = _without_counters(agent)
    outputs = []
    for _ in range(copies):
        outputs += handler(message)
    if _without_counters(agent) != before:
        raise RuntimeError("copies of message %d change more than the event counters" % message.id)
    return outputs


def _deliver(world, message, copies=1):
    """Applies one message and returns the list of (world, outputs) that may follow."""
    agent = world.agent
    if isinstance(message, (Request, Write, BiResponse)):
        return [(world, _counted_copies(agent, message, copies))]
    if isinstance(message, RegisterRead):
        if message.aborted:
            return [(world, [])]
        return [(world, [RegisterValue(message.id, agent.register_read(message.address))])]
    if isinstance(message, RegisterWrite):
        if message.uncertain:
            skipped = world.copy()
            agent.register_write(message.address, message.value)
            return [(world, []), (skipped, [])]
        agent.register_write(message.address, message.value)
        return [(world, [])]
    raise TypeError(message)


NEUTRAL_REGISTERS = {REG_ID, REG_WINDOW_BASE_LO, REG_WINDOW_BASE_HI, REG_QUEUE_ENABLE_LO, REG_QUEUE_ENABLE_HI}
MAPPED_REGISTERS = NEUTRAL_REGISTERS | {REG_STATUS, REG_WINDOW_ERRORS, REG_DISCARDED_WRITES, REG_PROTOCOL_ERRORS,
                                        REG_DISPATCH_COUNT}


def _touches(step):
    message = step.message
    if isinstance(message, (Request, Write)):
        return {message.address & 0x1FF}
    if isinstance(message, BiResponse):
        return {message.tag & 0x1FF}
    return set()


def _sensitive(step):
    """Register accesses whose result or effect depends on the order of traffic."""
    message = step.message
    if isinstance(message, RegisterRead):
        a = message.address & 0xFFFC
        return a in MAPPED_REGISTERS and a not in NEUTRAL_REGISTERS
    if isinstance(message, RegisterWrite):
        return (message.address & 0xFFFC) in MAPPED_REGISTERS
    return False


@dataclass(frozen=True)
class Suffix:
    slots: frozenset
    sensitive: bool
    requests: int
    conflicts: bool = False
    # slots whose waiting requests are woken only after a step of the suffix
    waiters_held: frozenset = frozenset()
    # slots that are dispatched only after a step of the suffix
    dispatch_held: frozenset = frozenset()


def _is_conflict(step):
    return isinstance(step.message, Write) and step.message.opcode == BI_CONFLICT


def _renewed_grants(steps):
    """Requests that their lane sends only after the Cmp of the MemWr that ended the lane's earlier grant of the
    same requester and slot, each with that grant's position. Such a request can take an entry only once the
    earlier one is freed, so the two count as one against the tracker's size.
    """
    position = {step.message.id: n for n, step in enumerate(steps) if isinstance(step.message, (Request, Write))}
    renewed = {}
    taken = set()
    for n, step in enumerate(steps):
        if not isinstance(step.message, Request) or not isinstance(step.after, AfterCmp):
            continue
        end = steps[position[step.after.id]].message if step.after.id in position else None
        if not isinstance(end, Write) or end.opcode != MEM_WR:
            continue
        after = steps[position[end.id]].after
        if not isinstance(after, AfterGrant) or after.id not in position:
            continue
        grant = position[after.id]
        request = steps[grant].message
        if isinstance(request, Request) and grant not in taken and request.requester == end.requester \
                and request.address == end.address:
            renewed[n] = grant
            taken.add(grant)
    return renewed


def _suffixes(steps):
    table = [Suffix(frozenset(), False, 0)]
    renewed = _renewed_grants(steps)
    freed_at = [0] * len(steps)
    for grant in renewed.values():
        freed_at[grant] += 1
    for n in range(len(steps) - 1, -1, -1):
        step = steps[n]
        after = table[0]
        held = after.waiters_held
        if isinstance(step.after, AfterDispatch) and step.after.ahead_of_waiters:
            held = held | {step.after.slot}
        kept = after.dispatch_held
        if isinstance(step.after, BeforeDispatch):
            kept = kept | {step.after.slot}
        table.insert(0, Suffix(after.slots | _touches(step), after.sensitive or _sensitive(step),
                               after.requests + isinstance(step.message, Request) - freed_at[n],
                               after.conflicts or _is_conflict(step), held, kept))
    return table


def _conflict_pending(world, suffixes, skip=None):
    """A BIConflict still to come, whose acknowledge must be ordered after every earlier grant."""
    return any(suffixes[lane][position].conflicts for lane, position in enumerate(world.positions) if lane != skip)


def _slot_pending(world, s):
    agent = world.agent
    if s in world.replies:
        return True
    if any(e.slot == s and not e.owned for e in agent.entries):
        return True
    if any(m.address & 0x1FF == s for m in agent.held):
        return True
    return any(agent.head_slot(q) == s for q in agent.dispatchable())


def _quiet_slot(world, s, suffixes, skip=None):
    """True when no other lane can observe the order of an action on slot s."""
    for lane, position in enumerate(world.positions):
        if lane == skip:
            continue
        rest = suffixes[lane][position]
        if s in rest.slots or rest.sensitive:
            return False
    return True


def _independent(world, lane, step, suffixes):
    """A send that commutes with everything else left in the group."""
    if isinstance(step.message, (RegisterRead, RegisterWrite)):
        return not _sensitive(step)
    if isinstance(step.message, Request) and _conflict_pending(world, suffixes, skip=lane):
        return False
    s = next(iter(_touches(step)))
    if not _quiet_slot(world, s, suffixes, skip=lane) or _slot_pending(world, s):
        return False
    agent = world.agent
    # a complete line may be dispatched later, and the message then meets the next line
    if agent.held or agent.slot(s).complete:
        return False
    # a write that ends a grant frees an entry, which matters once the tracker can fill
    requests = sum(suffixes[l][p].requests for l, p in enumerate(world.positions))
    return len(agent.entries) + requests < agent.tracker_entries


def _actions(world, lanes, auto_reply, suffixes, reduce=True):
    agent = world.agent
    held = set()
    kept = set()
    for lane, position in enumerate(world.positions):
        held |= suffixes[lane][position].waiters_held
        kept |= suffixes[lane][position].dispatch_held
    wakeable = [e for e in agent.wakeable() if e.slot not in held]
    dispatchable = [q for q in agent.dispatchable() if agent.head_slot(q) not in kept]
    # an action that nothing else in the group can see is taken at once, since its
    # place among the other actions changes no outcome
    for q in dispatchable if reduce else ():
        s = agent.head_slot(q)
        if _quiet_slot(world, s, suffixes) and not any(e.slot == s for e in agent.entries) \
                and not any(m.address & 0x1FF == s for m in agent.held):
            return [("dispatch", q)]
    for entry in wakeable if reduce and not _conflict_pending(world, suffixes) else ():
        s = entry.slot
        if _quiet_slot(world, s, suffixes) and sum(e.slot == s for e in agent.entries) == 1 \
                and not any(m.address & 0x1FF == s for m in agent.held):
            return [("wake", entry)]
    if world.replies and reduce:
        s = world.replies[0]
        if _quiet_slot(world, s, suffixes) and not any(e.slot == s for e in agent.entries) \
                and not any(m.address & 0x1FF == s for m in agent.held):
            return [("reply",)]
    actions = []
    for lane, steps in enumerate(lanes):
        position = world.positions[lane]
        if position < len(steps) and _satisfied(world, steps[position].after):
            if reduce and _independent(world, lane, steps[position], suffixes):
                return [("send", lane)]
            actions.append(("send", lane))
    if agent.can_release_held():
        actions.append(("release",))
    for entry in wakeable:
        actions.append(("wake", entry))
    for q in dispatchable:
        actions.append(("dispatch", q))
    if world.replies:
        actions.append(("reply",))
    return actions


def explore(worlds, steps, auto_reply=False, watched=frozenset(), limit=400_000, reduce=True, branches=frozenset()):
    """Runs steps from every world in every allowed order.

    Lanes keep their own order, and a step waits for its precondition.  Held requests,
    waiting requests, dispatch and (with auto_reply) the host's BIRspI to each snoop
    interleave freely.  Returns the worlds in which nothing more can happen and the
    allowed values of every output key.  With reduce, an action that commutes with all
    that is left is taken alone, which keeps long streams linear.  The status of each
    write in branches is kept, and later outputs of its slot are filed with it.
    """
    lane_ids = sorted({step.lane for step in steps})
    lanes = [[step for step in steps if step.lane == lane] for lane in lane_ids]
    suffixes = [_suffixes(lane) for lane in lanes]
    watched = set(watched)
    for step in steps:
        if isinstance(step.after, (AfterGrant, AfterCmp)):
            watched.add((type(step.after).__name__, step.after.id))
    result = Exploration([])
    pending = {}
    for world in worlds:
        start = world.copy()
        start.positions = (0,) * len(lanes)
        pending[start.key()] = start
    seen = set(pending)
    final = {}
    while pending:
        _, world = pending.popitem()
        actions = _actions(world, lanes, auto_reply, suffixes, reduce)
        if not actions:
            if any(p < len(lane) for p, lane in zip(world.positions, lanes)):
                result.unfinished.append(world)
            final[world.key()] = world
            continue
        for action in actions:
            successor = world.copy()
            kind = action[0]
            if kind == "send":
                lane = action[1]
                positions = list(successor.positions)
                step = lanes[lane][positions[lane]]
                positions[lane] += 1
                successor.positions = tuple(positions)
                branches = _deliver(successor, step.message, step.copies)
            elif kind == "release":
                result.settled.add(successor.agent.held[0].address & 0x1FF)
                branches = [(successor, successor.agent.release_held())]
            elif kind == "wake":
                result.settled.add(action[1].slot)
                branches = [(successor, successor.agent.wake(action[1]))]
            elif kind == "dispatch":
                result.settled.add(successor.agent.head_slot(action[1]))
                branches = [(successor, successor.agent.dispatch(action[1]))]
            else:
                s = successor.replies[0]
                result.settled.add(s)
                successor.replies = successor.replies[1:]
                reply = BiResponse(-1, BI_RSP_I, s, 0)
                branches = [(successor, successor.agent.bi_response(reply))]
            for branch, outputs in branches:
                _record(branch, outputs, result, watched, auto_reply, branches)
                key = branch.key()
                if key not in seen:
                    seen.add(key)
                    pending[key] = branch
                    if len(seen) > limit:
                        raise RuntimeError("exploration exceeds %d states" % limit)
    result.worlds = list(final.values())
    return result


def run_in_order(agent, messages):
    """Applies messages one after another, dispatching and waking greedily; for small checks."""
    outputs = []
    for message in messages:
        if isinstance(message, Request):
            outputs += agent.request(message)
        elif isinstance(message, Write):
            outputs += agent.write(message)
        elif isinstance(message, BiResponse):
            outputs += agent.bi_response(message)
        elif isinstance(message, RegisterWrite):
            agent.register_write(message.address, message.value)
        elif isinstance(message, RegisterRead):
            outputs.append(RegisterValue(message.id, agent.register_read(message.address)))
        outputs += settle(agent)
    return outputs


def settle(agent):
    outputs = []
    while True:
        if agent.can_release_held():
            outputs += agent.release_held()
            continue
        woken = agent.wakeable()
        if woken:
            outputs += agent.wake(woken[0])
            continue
        ready = agent.dispatchable()
        if ready:
            outputs += agent.dispatch(ready[0])
            continue
        return outputs
