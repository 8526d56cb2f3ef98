import itertools

import pytest

from sq_model import (
    BI_CONFLICT, BI_CONFLICT_ACK, BI_RSP_I, CMP, COUNT_NDR, FULL_MASK, ID_VALUE, MEM_RD, MEM_WR, MEM_WR_RETAIN,
    REG_DISCARDED_WRITES, REG_DISPATCH_COUNT, REG_ID, REG_PROTOCOL_ERRORS, REG_QUEUE_ENABLE_HI,
    REG_QUEUE_ENABLE_LO, REG_STATUS, REG_WINDOW_BASE_HI, REG_WINDOW_BASE_LO, REG_WINDOW_ERRORS,
    STATUS_COMPLETE, STATUS_OUTSIDE, STATUS_WRITTEN, TRACKER_ENTRIES, AfterCmp, AfterDispatch, AfterGrant, AfterSnoop,
    BeforeDispatch, BiResponse, Descriptor, Grant, HomeAgent, NoData, RegisterRead, RegisterWrite, Request, Step, World,
    Write, _suffixes, byte_mask, explore, line_address, run_in_order, settle,
)

BASE = 0x2A_5A5A
ids = itertools.count(1)


def pattern(seed):
    return int.from_bytes(bytes((seed * 37 + i * 11 + 5) & 0xFF for i in range(64)), "little")


def enables(first, last):
    return ((1 << (last - first + 1)) - 1) << first


def agent():
    block = HomeAgent()
    block.set_window(BASE)
    return block


def request(slot, requester, opcode=MEM_RD, base=BASE):
    return Request(next(ids), opcode, next(ids) & 0xFFF, requester, line_address(base, slot))


def write(slot, requester, byte_enable=FULL_MASK, data=None, opcode=MEM_WR, base=BASE):
    if data is None:
        data = pattern(next(ids))
    return Write(next(ids), opcode, next(ids) & 0xFFF, requester, line_address(base, slot), byte_enable, data)


def rsp(slot, requester=0, opcode=BI_RSP_I):
    return BiResponse(next(ids), opcode, slot, requester)


def grants(outputs):
    return {o.id: o for o in outputs if isinstance(o, Grant)}


def cmp_status(outputs, message):
    found = [o for o in outputs if isinstance(o, NoData) and o.id == message.id]
    assert len(found) == 1
    return found[0].status


def descriptors(outputs):
    return [o for o in outputs if isinstance(o, Descriptor)]


def snoops(outputs):
    found = []
    for o in outputs:
        if isinstance(o, frozenset):
            found.extend(o)
    return found


def merged(*writes):
    data = 0
    for w in writes:
        mask = byte_mask(w.byte_enable)
        data = data & ~mask | w.data & mask
    return data


def lanes(*sequences):
    steps = []
    for lane, sequence in enumerate(sequences):
        for item in sequence:
            message, after = item if isinstance(item, tuple) else (item, None)
            steps.append(Step(message, lane, after))
    return steps


def allowed(block, *sequences, auto_reply=False):
    result = explore([World(block)], lanes(*sequences), auto_reply=auto_reply)
    assert not result.unfinished
    return result


def grant_data(result, message):
    return {value & (1 << 512) - 1 for value in result.outcomes[("drs", message.id)]}


def fill_queue_except(block, queue, skip):
    outputs = []
    for position in range(8):
        if position != skip:
            outputs += run_in_order(block, [write(queue * 8 + position, 9)])
    return outputs


# grants

def test_free_slot_granted_with_zero_data():
    block = agent()
    r = request(5, 1)
    out = run_in_order(block, [r])
    assert grants(out)[r.id].data == 0
    assert block.owner(5).requester == 1


def test_request_outside_window_is_poisoned():
    block = agent()
    r = request(5, 1, base=BASE + 1)
    out = run_in_order(block, [r])
    g = grants(out)[r.id]
    assert g.poison == 1 and g.data == 0
    assert block.entries == () and block.window_errors == 1


def test_unexpected_request_opcode_is_counted():
    block = agent()
    out = run_in_order(block, [request(5, 1, opcode=0x3)])
    assert out == [] and block.protocol_errors == 1 and block.entries == ()


def test_request_and_write_together_hold_all_or_none_of_the_bytes():
    block = agent()
    r = request(7, 1)
    w = write(7, 2, enables(0, 15))
    result = allowed(block, [r], [w])
    assert grant_data(result, r) == {0, merged(w)}
    assert result.outcomes[("ndr", w.id)] == {NoData(w.id, CMP, w.tag, 2, STATUS_WRITTEN).encode()}


def test_request_waits_on_owned_slot_until_line_completes_and_dispatches():
    block = agent()
    a, b = request(0, 1), request(0, 2)
    out = run_in_order(block, [a, b])
    assert set(grants(out)) == {a.id}
    w = write(0, 1)
    out = run_in_order(block, [w])
    assert descriptors(out) == [Descriptor(0, w.data)]
    assert grants(out)[b.id].data == 0


def test_request_waits_on_complete_slot():
    block = agent()
    block.register_write(REG_QUEUE_ENABLE_LO, 0xFFFF_FFFE)
    w = write(3, 1)
    r = request(3, 2)
    out = run_in_order(block, [w, r])
    assert not grants(out)
    out = run_in_order(block, [RegisterWrite(next(ids), REG_QUEUE_ENABLE_LO, 0xFFFF_FFFF)])
    assert not grants(out)
    out = fill_queue_except(block, 0, 3)
    assert descriptors(out)[3].data == w.data
    assert grants(out)[r.id].data == 0


def test_several_waiters_are_granted_one_at_a_time_in_any_order():
    block = agent()
    a = request(8, 1)
    run_in_order(block, [a])
    b, c = request(8, 2), request(8, 3)
    wa = write(8, 1)
    wb = write(8, 2, enables(0, 31))
    wc = write(8, 3, enables(32, 63))
    result = allowed(block, [b, c, wa], [(wb, AfterGrant(b.id))], [(wc, AfterGrant(c.id))])
    assert grant_data(result, b) == {0, merged(wc)}
    assert grant_data(result, c) == {0, merged(wb)}
    assert result.outcomes[("desc", 0, 1, 0)] == {wa.data}
    for world in result.worlds:
        assert world.agent.entries == ()
        assert world.agent.slot(8).data == merged(wb, wc) and world.agent.slot(8).complete


def test_owner_dropping_the_line_clean_is_granted_again():
    block = agent()
    a = request(12, 1)
    w = write(12, 1, enables(0, 31), opcode=MEM_WR_RETAIN)
    again = request(12, 1)
    out = run_in_order(block, [a, w, again])
    assert grants(out)[again.id].data == merged(w)
    assert block.owner(12).tag == again.tag
    assert len(block.entries) == 1


def test_request_from_owner_does_not_wait_behind_others():
    block = agent()
    a, b = request(12, 1), request(12, 2)
    again = request(12, 1)
    out = run_in_order(block, [a, b, again])
    assert set(grants(out)) == {a.id, again.id}


def test_waiting_request_of_the_owner_is_granted_again_with_merged_bytes():
    block = agent()
    run_in_order(block, [request(14, 1)])
    first, second = request(14, 2), request(14, 2)
    assert run_in_order(block, [first, second]) == []
    kept = write(14, 1, enables(0, 15), opcode=MEM_WR_RETAIN)
    last = write(14, 1, enables(16, 31))
    out = run_in_order(block, [kept, last])
    assert grants(out)[first.id].data == merged(kept, last)
    assert grants(out)[second.id].data == merged(kept, last)
    assert len(block.entries) == 1
    assert block.owner(14).requester == 2 and block.owner(14).tag == second.tag


def test_owner_granted_again_keeps_the_grant_until_its_own_memwr():
    block = agent()
    run_in_order(block, [request(24, 1)])
    first, second = request(24, 2), request(24, 2)
    run_in_order(block, [first, second, write(24, 1, enables(0, 7))])
    assert block.owner(24).requester == 2 and len(block.entries) == 1
    other = write(24, 3, enables(8, 63) & ~enables(48, 55))
    run_in_order(block, [other])
    assert block.owner(24).requester == 2
    out = run_in_order(block, [write(24, 3, enables(48, 55))])
    assert [s.requester for s in snoops(out)] == [2]


def test_waiting_request_of_the_owner_needs_no_memwr_to_be_granted():
    block = agent()
    run_in_order(block, [request(16, 1)])
    first, second = request(16, 2), request(16, 2)
    run_in_order(block, [first, second])
    kept = write(16, 1, enables(0, 15), opcode=MEM_WR_RETAIN)
    last = write(16, 1, enables(16, 31))
    retained = write(16, 2, enables(32, 47), opcode=MEM_WR_RETAIN)
    done = write(16, 2, enables(48, 63))
    result = allowed(block, [kept, last], [(retained, AfterGrant(first.id))], [(done, AfterGrant(second.id))])
    # either waiter may take the grant first, and the other is then granted again
    assert grant_data(result, first) == {merged(kept, last), merged(kept, last, done)}
    assert grant_data(result, second) == {merged(kept, last), merged(kept, last, retained)}
    assert result.outcomes[("desc", 0, 2, 0)] == {merged(kept, last, retained, done)}
    for world in result.worlds:
        assert world.agent.entries == ()


def test_waiting_request_of_the_owner_may_also_wait_for_the_grant_to_end():
    block = agent()
    run_in_order(block, [request(17, 1)])
    first, second = request(17, 2), request(17, 2)
    run_in_order(block, [first, second])
    last = write(17, 1, enables(0, 15))
    given_back = write(17, 2, enables(16, 31))
    result = allowed(block, [last], [(given_back, AfterGrant(first.id))])
    assert grant_data(result, second) == {merged(last), merged(last, given_back)}
    assert {len(world.agent.entries) for world in result.worlds} == {0, 1}


# tracker capacity, review case 1

def test_64_granted_lines_fill_the_tracker_and_everything_drains():
    block = agent()
    reqs = [request(s, 1) for s in range(TRACKER_ENTRIES)]
    out = run_in_order(block, reqs)
    assert len(grants(out)) == TRACKER_ENTRIES
    assert block.register_read(REG_STATUS) & 1
    late = request(100, 2)
    out = run_in_order(block, [late])
    assert out == [] and block.held == (late,)
    uncached = write(101, 3)
    out = run_in_order(block, [uncached])
    assert cmp_status(out, uncached) == STATUS_WRITTEN
    writebacks = [write(s, 1) for s in range(TRACKER_ENTRIES)]
    out = run_in_order(block, writebacks)
    assert all(cmp_status(out, w) == STATUS_WRITTEN for w in writebacks)
    assert [d.data for d in descriptors(out)] == [w.data for w in writebacks]
    assert grants(out)[late.id].data == 0
    assert block.held == () and block.register_read(REG_STATUS) & 1 == 0


def test_64_half_written_slots_and_a_65th():
    block = agent()
    reqs = [request(s, 1) for s in range(TRACKER_ENTRIES)]
    halves = [write(s, 1, enables(0, 31), opcode=MEM_WR_RETAIN) for s in range(TRACKER_ENTRIES)]
    run_in_order(block, reqs + halves)
    assert block.tracker_full()
    late = request(TRACKER_ENTRIES, 2)
    assert run_in_order(block, [late]) == []
    uncached = [write(s, 3, enables(0, 31)) for s in range(TRACKER_ENTRIES + 1, 2 * TRACKER_ENTRIES + 2)]
    out = run_in_order(block, uncached)
    assert all(cmp_status(out, w) == STATUS_WRITTEN for w in uncached)
    rest = [write(s, 1, enables(32, 63)) for s in range(TRACKER_ENTRIES)]
    out = run_in_order(block, rest)
    assert len(descriptors(out)) == TRACKER_ENTRIES
    assert snoops(out) == []
    assert grants(out)[late.id].data == 0
    assert not block.tracker_full()


def test_half_written_uncached_slots_need_no_entry():
    block = agent()
    halves = [write(s, 1, enables(0, 31)) for s in range(2 * TRACKER_ENTRIES)]
    out = run_in_order(block, halves)
    assert all(cmp_status(out, w) == STATUS_WRITTEN for w in halves)
    assert block.entries == ()


def test_held_request_releases_in_any_order_with_writes():
    block = agent()
    run_in_order(block, [request(s, 1) for s in range(TRACKER_ENTRIES)])
    late = request(200, 2)
    early_write = write(200, 3, enables(0, 7))
    free_entry = write(0, 1)
    result = allowed(block, [late], [early_write, free_entry])
    assert grant_data(result, late) == {merged(early_write)}


# writes

def test_write_to_complete_line_is_discarded():
    block = agent()
    block.register_write(REG_QUEUE_ENABLE_LO, 0)
    first = write(2, 1)
    second = write(2, 1, enables(0, 7))
    out = run_in_order(block, [first, second])
    assert cmp_status(out, second) == STATUS_COMPLETE
    assert block.slot(2).data == first.data and block.discarded_writes == 1


def test_write_from_non_owner_is_merged_and_grant_stays():
    block = agent()
    a = request(4, 1)
    other = write(4, 2, enables(8, 15))
    again = request(4, 1)
    out = run_in_order(block, [a, other, again])
    assert cmp_status(out, other) == STATUS_WRITTEN
    assert block.owner(4).requester == 1
    assert grants(out)[again.id].data == merged(other)


def test_completing_write_from_non_owner_recalls_the_owner():
    block = agent()
    a = request(0, 1)
    w = write(0, 2)
    out = run_in_order(block, [a, w])
    assert descriptors(out) == [Descriptor(0, w.data)]
    assert [(s.slot, s.requester) for s in snoops(out)] == [(0, 1)]
    assert block.slot(0).recall and block.entries == ()


def test_owner_retaining_write_recalls_the_owner():
    block = agent()
    w = write(0, 5, opcode=MEM_WR_RETAIN)
    out = run_in_order(block, [request(0, 5), w])
    snoop = snoops(out)[0]
    assert (snoop.slot, snoop.requester, snoop.address) == (0, 5, line_address(BASE, 0))


def test_uncached_retaining_write_is_a_plain_write():
    block = agent()
    w = write(0, 5, opcode=MEM_WR_RETAIN)
    out = run_in_order(block, [w])
    assert descriptors(out) == [Descriptor(0, w.data)] and snoops(out) == []
    assert not block.any_recall()


def test_retaining_write_from_non_owner_recalls_only_the_owner():
    block = agent()
    run_in_order(block, [request(0, 1)])
    out = run_in_order(block, [write(0, 2, opcode=MEM_WR_RETAIN)])
    assert [s.requester for s in snoops(out)] == [1]


def test_owner_memwr_ends_grant_without_recall():
    block = agent()
    a = request(0, 1)
    half = write(0, 1, enables(0, 31))
    out = run_in_order(block, [a, half])
    assert block.owner(0) is None
    rest = write(0, 2, enables(32, 63))
    out = run_in_order(block, [rest])
    assert snoops(out) == [] and descriptors(out)[0].data == merged(half, rest)


def test_owner_retaining_partial_keeps_grant():
    block = agent()
    run_in_order(block, [request(0, 1), write(0, 1, enables(0, 31), opcode=MEM_WR_RETAIN)])
    assert block.owner(0).requester == 1


def test_write_with_no_byte_enabled():
    block = agent()
    a = request(6, 1)
    nothing = write(6, 1, 0)
    out = run_in_order(block, [a, nothing])
    assert cmp_status(out, nothing) == STATUS_WRITTEN
    assert block.owner(6) is None and block.slot(6).mask == 0
    b = request(6, 2)
    retain_nothing = write(6, 2, 0, opcode=MEM_WR_RETAIN)
    run_in_order(block, [b, retain_nothing])
    assert block.owner(6).requester == 2


def test_write_outside_window():
    block = agent()
    w = write(6, 1, base=BASE ^ 0x100)
    out = run_in_order(block, [w])
    assert cmp_status(out, w) == STATUS_OUTSIDE
    assert block.window_errors == 1 and block.slots == {}


def test_unexpected_write_opcode_gets_no_response():
    block = agent()
    out = run_in_order(block, [write(6, 1, opcode=0x5)])
    assert out == [] and block.protocol_errors == 1


def test_full_write_replaces_whatever_the_slot_holds():
    block = agent()
    part = write(10, 1, enables(0, 31))
    full = write(10, 1)
    out = run_in_order(block, [part] + [write(8 + p, 1) for p in (0, 1)] + [full])
    assert descriptors(out)[-1].data == full.data


# review case 2

def test_waiter_granted_with_bytes_of_owner_half_writeback():
    block = agent()
    a, b = request(21, 1), request(21, 2)
    half = write(21, 1, enables(0, 31))
    out = run_in_order(block, [a, b, half])
    assert grants(out)[b.id].data == merged(half)


def test_request_meets_partial_write_in_flight():
    block = agent()
    r = request(22, 1)
    w = write(22, 2, enables(40, 47))
    rest = write(22, 1, FULL_MASK & ~enables(40, 47))
    result = allowed(block, [r, (rest, AfterGrant(r.id))], [w])
    assert grant_data(result, r) == {0, merged(w)}
    for world in result.worlds:
        state = world.agent.slot(22)
        assert state.complete and state.data == merged(w, rest) and not state.holders


# review case 3

def test_consecutive_partials_keep_earlier_bytes():
    block = agent()
    p0 = write(30, 1, enables(16, 23))
    p1 = write(30, 1, enables(0, 7))
    p2 = write(30, 1, enables(24, 31))
    r = request(30, 2)
    out = run_in_order(block, [p0, p1, p2, r])
    assert grants(out)[r.id].data == merged(p0, p1, p2)
    assert block.slot(30).mask == enables(0, 7) | enables(16, 31)


# review case 4

def test_partial_after_dispatch_shows_zeros_elsewhere():
    block = agent()
    old = write(32, 1, data=int.from_bytes(b"\xAA" * 64, "little"))
    out = run_in_order(block, [old])
    assert descriptors(out)[0].data == old.data
    part = write(32, 2, enables(0, 7))
    r = request(32, 3)
    out = run_in_order(block, [part, r])
    g = grants(out)[r.id].data
    assert g == merged(part) and g >> 64 == 0


# recall, review cases 5 and 6

def test_write_to_recalled_slot_counts_toward_next_line():
    block = agent()
    out = run_in_order(block, [request(40, 1), write(40, 1, opcode=MEM_WR_RETAIN)])
    assert block.slot(40).recall
    waiter = request(40, 2)
    during = write(40, 3, enables(0, 15))
    out = run_in_order(block, [waiter, during])
    assert cmp_status(out, during) == STATUS_WRITTEN and not grants(out)
    assert block.register_read(REG_STATUS) == 2
    out = run_in_order(block, [rsp(40, 1)])
    assert grants(out)[waiter.id].data == merged(during)
    assert not block.slot(40).recall and not block.slot(40).complete
    assert descriptors(out) == []


def test_full_write_to_recalled_slot_waits_for_birspi_and_ring():
    block = agent()
    first = write(40, 1, opcode=MEM_WR_RETAIN)
    run_in_order(block, [request(40, 1), first])
    second = write(40, 3)
    out = run_in_order(block, [second])
    assert cmp_status(out, second) == STATUS_WRITTEN
    out = fill_queue_except(block, 5, 0)
    assert len(descriptors(out)) == 7
    assert not block.dispatchable()
    out = run_in_order(block, [rsp(40)])
    assert descriptors(out) == [Descriptor(5, second.data)]


@pytest.mark.parametrize("state", ["free", "partial", "owned", "complete", "recall"])
def test_biconflict_answered_in_every_slot_state(state):
    block = agent()
    block.register_write(REG_QUEUE_ENABLE_LO, 0xFFFF_FFFF & ~(1 << 6))
    s = 48
    setup = {
        "free": [],
        "partial": [write(s, 1, enables(0, 7))],
        "owned": [request(s, 1)],
        "complete": [write(s, 1)],
        "recall": [write(s - 16, 1, opcode=MEM_WR_RETAIN)],
    }[state]
    if state == "recall":
        s -= 16
    run_in_order(block, setup)
    before = block.key()
    conflict = write(s, 1, 0, opcode=BI_CONFLICT)
    out = run_in_order(block, [conflict])
    assert out == [NoData(conflict.id, BI_CONFLICT_ACK, conflict.tag, 1, 0)]
    assert block.key() == before


def test_biconflict_ack_follows_only_grants_made_before_it_in_every_order():
    block = agent()
    block.register_write(REG_QUEUE_ENABLE_LO, 0xFFFF_FFFF & ~(1 << 7))
    early = request(56, 1)
    late = request(57, 2)
    conflict = write(56, 1, 0, opcode=BI_CONFLICT)
    watched = {("AfterGrant", early.id), ("AfterGrant", late.id)}
    steps = [Step(early, 0), Step(conflict, 1, AfterGrant(early.id)), Step(late, 2)]
    result = explore([World(block)], steps, watched=watched)
    assert result.preceded == {conflict.id: {early.id}}


def test_birspi_without_recall_is_counted():
    block = agent()
    out = run_in_order(block, [rsp(3)])
    assert out == [] and block.protocol_errors == 1
    run_in_order(block, [rsp(3, opcode=0x2)])
    assert block.protocol_errors == 2


def test_birspi_and_write_to_recalled_slot_together():
    block = agent()
    run_in_order(block, [write(40, 1, opcode=MEM_WR_RETAIN)])
    w = write(40, 2, enables(0, 7))
    result = allowed(block, [rsp(40)], [w])
    assert result.outcomes[("ndr", w.id)] == {NoData(w.id, CMP, w.tag, 2, STATUS_WRITTEN).encode()}
    for world in result.worlds:
        state = world.agent.slot(40)
        assert not state.recall and state.data == merged(w)


def test_auto_reply_ends_recall():
    block = agent()
    w = write(0, 1, opcode=MEM_WR_RETAIN)
    waiter = request(0, 2)
    result = allowed(block, [w, waiter], auto_reply=True)
    assert grant_data(result, waiter) == {0}
    assert all(not world.agent.any_recall() for world in result.worlds)


# dispatch

def test_dispatch_and_write_in_the_same_cycle():
    block = agent()
    for p in range(7):
        run_in_order(block, [write(p, 1)])
    last = write(7, 1)
    late = write(7, 2, enables(0, 7))
    result = allowed(block, [last, late])
    statuses = {v >> 24 & 3 for v in result.outcomes[("ndr", late.id)]}
    assert statuses == {STATUS_WRITTEN, STATUS_COMPLETE}
    assert result.outcomes[("desc", 0, 0, 0)] == {last.data}
    masks = {world.agent.slot(7).mask for world in result.worlds}
    assert masks == {0, enables(0, 7)}


def test_write_behind_the_completing_write_belongs_to_the_next_line():
    block = agent()
    last = write(0, 1)
    behind = write(0, 2, 0)
    result = allowed(block, [last, (behind, AfterDispatch(0))])
    assert {v >> 24 & 3 for v in result.outcomes[("ndr", behind.id)]} == {STATUS_WRITTEN}
    assert result.outcomes[("desc", 0, 0, 0)] == {last.data}


def test_write_behind_a_line_that_waits_for_its_ring_is_discarded():
    block = agent()
    last = write(1, 1)
    behind = write(1, 2, 0)
    result = allowed(block, [last, (behind, AfterDispatch(1))])
    assert {v >> 24 & 3 for v in result.outcomes[("ndr", behind.id)]} == {STATUS_COMPLETE}


def test_write_ahead_of_waiters_is_merged_before_the_waiter_is_granted():
    def waiter_grants(after):
        block = agent()
        waiter = request(1, 2)
        assert not grants(run_in_order(block, [write(1, 1), waiter]))
        late = write(1, 3, enables(0, 15))
        result = allowed(block, [write(0, 1), (late, after)])
        return grant_data(result, waiter), merged(late)

    data, late = waiter_grants(AfterDispatch(1, ahead_of_waiters=True))
    assert data == {late}
    data, late = waiter_grants(AfterDispatch(1))
    assert data == {0, late}


def test_write_before_dispatch_meets_the_complete_line():
    def statuses(after):
        block = agent()
        run_in_order(block, [write(1, 1)])
        last = write(0, 1)
        late = write(1, 2, enables(0, 7))
        result = allowed(block, [last], [(late, after)])
        return {v >> 24 & 3 for v in result.outcomes[("ndr", late.id)]}

    assert statuses(BeforeDispatch(1)) == {STATUS_COMPLETE}
    assert statuses(None) == {STATUS_WRITTEN, STATUS_COMPLETE}


def test_ring_order_within_a_queue():
    block = agent()
    out = run_in_order(block, [write(s, 1, data=pattern(s)) for s in (3, 1, 2, 0)])
    assert [d.data for d in descriptors(out)] == [pattern(s) for s in (0, 1, 2, 3)]


def test_queues_dispatch_in_any_order_between_them():
    block = agent()
    block.register_write(REG_QUEUE_ENABLE_LO, 0)
    writes = [write(q * 8, 1) for q in range(3)]
    run_in_order(block, writes)
    result = allowed(block, [RegisterWrite(next(ids), REG_QUEUE_ENABLE_LO, 0xFFFF_FFFF)])
    for q in range(3):
        assert result.outcomes[("desc", 0, q, 0)] == {writes[q].data}
    assert len(result.worlds) == 1


def test_queue_disable_holds_dispatch_and_reenable_resumes_in_ring_order():
    block = agent()
    writes = [write(16 + p, 1) for p in range(8)]
    disable = RegisterWrite(next(ids), REG_QUEUE_ENABLE_LO, 0xFFFF_FFFB)
    result = allowed(block, writes, [disable])
    counts = {world.descriptors[2] for world in result.worlds}
    assert counts == set(range(9))
    for p, w in enumerate(writes):
        assert result.outcomes[("desc", 0, 2, p)] == {w.data}
    enable = RegisterWrite(next(ids), REG_QUEUE_ENABLE_LO, 0xFFFF_FFFF)
    again = explore(result.worlds, lanes([enable]))
    assert {world.descriptors[2] for world in again.worlds} == {8}


# registers

def test_register_reset_values():
    block = HomeAgent()
    values = {a: block.register_read(a) for a in range(0, 0x40, 4)}
    assert values[REG_ID] == ID_VALUE
    assert values[REG_QUEUE_ENABLE_LO] == values[REG_QUEUE_ENABLE_HI] == 0xFFFF_FFFF
    others = {a: v for a, v in values.items() if a not in (REG_ID, REG_QUEUE_ENABLE_LO, REG_QUEUE_ENABLE_HI)}
    assert set(others.values()) == {0}


def test_register_fields_and_ignored_bits():
    block = HomeAgent()
    block.register_write(REG_WINDOW_BASE_LO, 0xFFFF_FFFF)
    block.register_write(REG_WINDOW_BASE_HI | 2, 0xFFFF_FFFF)
    block.register_write(REG_ID, 0)
    block.register_write(REG_STATUS, 3)
    block.register_write(0x0030, 1)
    assert block.register_read(REG_WINDOW_BASE_LO) == 0xFFFF_8000
    assert block.register_read(REG_WINDOW_BASE_HI) == 0x3FFF
    assert block.register_read(REG_ID | 3) == ID_VALUE
    assert block.register_read(REG_STATUS) == 0
    assert block.register_read(0x0030) == 0 and block.register_read(0x0004) == 0
    assert block.window_base == (1 << 31) - 1


def test_counters_clear_on_write_and_saturate():
    block = agent()
    run_in_order(block, [request(1, 1, base=0), write(1, 1, base=0), rsp(1), request(1, 1, opcode=0)])
    block.register_write(REG_QUEUE_ENABLE_LO, 0)
    run_in_order(block, [write(1, 1), write(1, 1)])
    assert block.register_read(REG_WINDOW_ERRORS) == 2
    assert block.register_read(REG_PROTOCOL_ERRORS) == 2
    assert block.register_read(REG_DISCARDED_WRITES) == 1
    assert block.register_read(REG_WINDOW_ERRORS) == 2
    for a in (REG_WINDOW_ERRORS, REG_PROTOCOL_ERRORS, REG_DISCARDED_WRITES):
        block.register_write(a, 0x1234)
        assert block.register_read(a) == 0
    block.window_errors = 0xFFFF
    run_in_order(block, [write(1, 1, base=0)])
    assert block.register_read(REG_WINDOW_ERRORS) == 0xFFFF


def test_copies_of_a_message_count_each_and_stop_at_the_limit():
    block = agent()
    block.protocol_errors = 0xFFF0
    unexpected = request(1, 1, opcode=0x0)
    outside = write(2, 1, enables(0, 7), base=BASE ^ 0x100)
    result = explore([World(block)], [Step(unexpected, 0, None, 0x20), Step(outside, 1, None, 3)])
    world, = result.worlds
    assert world.agent.protocol_errors == 0xFFFF and world.agent.window_errors == 3
    assert result.outcomes[("ndr", outside.id)] == {NoData(outside.id, CMP, outside.tag, 1, STATUS_OUTSIDE).encode()}
    assert world.counts[COUNT_NDR] == 3


def test_copies_that_change_a_slot_are_refused():
    block = agent()
    with pytest.raises(RuntimeError, match="change more than the event counters"):
        explore([World(block)], [Step(write(3, 1, enables(0, 7)), 0, None, 2)])


def test_dispatch_count():
    block = agent()
    run_in_order(block, [write(s, 1) for s in range(16)])
    assert block.register_read(REG_DISPATCH_COUNT) == 16
    block.register_write(REG_DISPATCH_COUNT, 0)
    assert block.register_read(REG_DISPATCH_COUNT) == 0


def test_uncertain_write_leaves_either_value():
    block = HomeAgent()
    cut = RegisterWrite(next(ids), REG_QUEUE_ENABLE_HI, 0x7FFF_FFFF, uncertain=True)
    read = RegisterRead(next(ids), REG_QUEUE_ENABLE_HI)
    result = allowed(block, [cut, read])
    assert result.outcomes[("reg", read.id)] == {0xFFFF_FFFF, 0x7FFF_FFFF}


def test_core_reset_forgets_everything():
    block = agent()
    block.register_write(REG_QUEUE_ENABLE_LO, 0)
    run_in_order(block, [write(0, 1), request(9, 1), write(10, 1, enables(0, 7))])
    run_in_order(block, [RegisterWrite(next(ids), REG_QUEUE_ENABLE_LO, 1 << 5), request(40, 1),
                         write(40, 1, opcode=MEM_WR_RETAIN)])
    assert block.any_recall()
    block.reset()
    assert block.slots == {} and block.entries == () and block.register_read(REG_WINDOW_BASE_LO) == 0
    block.set_window(BASE)
    r = request(10, 2)
    out = run_in_order(block, [r])
    assert grants(out)[r.id].data == 0
    assert descriptors(settle(block)) == []


# the reductions of explore() against the full interleaving

def random_steps(rng, slots):
    steps = []
    for lane in range(3):
        granted = None
        for _ in range(rng.randrange(1, 4)):
            slot = rng.choice(slots)
            requester = lane + 1
            kind = rng.random()
            after = None
            if kind < 0.3:
                message = request(slot, requester)
                granted = message
            elif kind < 0.8:
                first = rng.randrange(64)
                enables = FULL_MASK if rng.random() < 0.4 else enables_between(first, min(63, first + 20))
                opcode = MEM_WR_RETAIN if rng.random() < 0.3 else MEM_WR
                if granted is not None and rng.random() < 0.5:
                    slot = granted.address & 0x1FF
                    after = AfterGrant(granted.id)
                message = write(slot, requester, enables, opcode=opcode)
            elif kind < 0.85:
                message = rsp(slot, requester)
            elif kind < 0.9:
                message = write(slot, requester, 0, data=0, opcode=BI_CONFLICT)
            elif kind < 0.95:
                message = RegisterRead(next(ids), rng.choice([REG_STATUS, REG_DISPATCH_COUNT, REG_ID]))
            else:
                message = RegisterWrite(next(ids), REG_QUEUE_ENABLE_LO, rng.choice([0, 0xFFFF_FFFF]))
            register = isinstance(message, (RegisterRead, RegisterWrite))
            steps.append(Step(message, 15 if register else lane, None if register else after))
    return steps


def enables_between(first, last):
    return enables(first, last)


@pytest.mark.parametrize("seed", range(40))
def test_reduced_exploration_keeps_every_outcome(seed):
    import random
    rng = random.Random(seed)
    block = HomeAgent(tracker_entries=2)
    block.set_window(BASE)
    slots = [0, 1, 8]
    run_in_order(block, [write(s, 9, enables(0, 7)) for s in rng.sample(slots, 1)])
    steps = random_steps(rng, slots)
    auto = rng.random() < 0.5
    full = explore([World(block)], steps, auto_reply=auto, reduce=False)
    reduced = explore([World(block)], steps, auto_reply=auto)
    assert reduced.outcomes == full.outcomes
    assert {w.key() for w in reduced.worlds} == {w.key() for w in full.worlds}
    assert len(reduced.unfinished) == 0 or len(full.unfinished) > 0


def test_renewed_grants_count_once_against_the_tracker():
    first = request(0, 1)
    end = write(0, 1, 0)
    again = request(0, 1)
    chain = [Step(first, 0, None), Step(end, 0, AfterGrant(first.id)), Step(again, 0, AfterCmp(end.id)),
             Step(write(0, 1, 0), 0, AfterGrant(again.id))]
    assert [suffix.requests for suffix in _suffixes(chain)] == [1, 1, 1, 0, 0]

    # two requests after one Cmp can both take entries, and a MemWrRetain keeps its grant
    twice = chain[:3] + [Step(request(0, 1), 0, AfterCmp(end.id))]
    assert _suffixes(twice)[0].requests == 2
    kept = write(0, 1, 0, opcode=MEM_WR_RETAIN)
    retained = [Step(first, 0, None), Step(kept, 0, AfterGrant(first.id)), Step(again, 0, AfterCmp(kept.id))]
    assert _suffixes(retained)[0].requests == 2


def renewing_steps(rng, lane, slots, requester):
    """Requests that each give their grant back with a write, most of them sent after the Cmp of an earlier one."""
    steps = []
    ends = []
    for _ in range(rng.randrange(2, 5)):
        ask = request(rng.choice(slots), requester)
        after = AfterCmp(rng.choice(ends[-2:]).id) if ends and rng.random() < 0.7 else None
        steps.append(Step(ask, lane, after))
        byte_enable = 0 if rng.random() < 0.6 else enables(8 * lane, 8 * lane + 7)
        opcode = MEM_WR if rng.random() < 0.8 else MEM_WR_RETAIN
        ends.append(write(ask.address & 0x1FF, requester, byte_enable, opcode=opcode))
        steps.append(Step(ends[-1], lane, AfterGrant(ask.id)))
    return steps


@pytest.mark.parametrize("seed", range(40))
def test_reduced_exploration_with_renewed_grants_keeps_every_outcome(seed):
    import random
    rng = random.Random(seed)
    block = HomeAgent(tracker_entries=2)
    block.set_window(BASE)
    slots = [0, 1, 8]
    steps = renewing_steps(rng, 0, [0], 1) + renewing_steps(rng, 1, [1, 8], 2)
    late = request(rng.choice(slots), 3)
    steps += [Step(late, 2, None), Step(write(late.address & 0x1FF, 3, enables(40, 47)), 2, AfterGrant(late.id))]
    steps.append(Step(write(rng.choice(slots), 4, enables(48, 55)), 3, None))
    full = explore([World(block)], steps, reduce=False)
    reduced = explore([World(block)], steps)
    assert reduced.outcomes == full.outcomes
    assert {w.key() for w in reduced.worlds} == {w.key() for w in full.worlds}
