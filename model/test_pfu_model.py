import pytest

import pfu_model

from pfu_model import (
    PARKED, PENDING, INVALID, RELEASED, RESIDENT, RETRY, RELAY_PORT, CLIENT_BITS,
    Outcome, Pfu, home, miss_word, resolution_word, decode_fault, decode_replay,
    decode_invalidation,
)

DIE = 2
WINDOW = 0x15A5A


def home_page(entry_set, tag=0x1234, die=DIE, window=None):
    page = tag << 10 | entry_set << 2
    if window is not None:
        page = window << 19 | (page & (1 << 19) - 1)
    return page | (die ^ home(page))


def other_page(entry_set, tag=0x1234):
    return home_page(entry_set, tag) ^ 1


def new_pfu(**options):
    pfu = Pfu(**options)
    pfu.configure(die=DIE, window=WINDOW, epoch=1)
    pfu.credit(255)
    return pfu


def resolve_all(pfu, page, unmap=0, entry=None, beats=(CLIENT_BITS,)):
    assert pfu.resolve(resolution_word(page, unmap=unmap, entry=entry))
    index = pfu.slot_of(page)
    assert index is not None
    identifier = decode_invalidation(pfu.invalidations_sent[-1])["id"]
    for clients in beats:
        pfu.ack(identifier, clients)
    return index


def replays(pfu):
    return [decode_replay(word) for word in pfu.replays_sent]


# home hash and forwarding

def test_home_hash_folds_twenty_groups():
    assert home(0) == 0
    assert home(0b01) == 1
    assert home(0b01 << 38) == 1
    assert home(0b11 << 2 | 0b10) == 1
    assert home((1 << 40) - 1) == 0


def test_local_miss_not_home_is_forwarded_unchanged():
    pfu = new_pfu()
    word = miss_word(other_page(3), 5, request=0x2ABCD)
    assert pfu.miss(0, word).outcome is Outcome.FORWARD
    assert pfu.forwards_sent == [word]
    assert pfu.counters["FORWARDS"] == 1
    assert pfu.faults_made == []


def test_forward_queue_full_stalls_only_the_forwarding_port():
    pfu = new_pfu()
    pfu.set_ready(forward=False)
    for client in range(5):
        assert pfu.miss(1, miss_word(other_page(client), client)).outcome is Outcome.FORWARD
    assert pfu.miss(1, miss_word(other_page(9), 9)).outcome is Outcome.STALL
    assert pfu.miss(2, miss_word(home_page(9), 9)).outcome is Outcome.FAULT
    pfu.set_ready(forward=True)
    assert len(pfu.forwards_sent) == 5


def test_r29_relayed_miss_not_home_is_retried():
    pfu = new_pfu()
    page = other_page(7)
    result = pfu.miss(RELAY_PORT, miss_word(page, 33))
    assert result.outcome is Outcome.MISROUTED
    assert pfu.forwards_sent == []
    assert pfu.counters["RELAY_MISROUTED"] == 1
    assert pfu.counters["RETRIES"] == 0
    assert replays(pfu) == [{"page": page, "sharers": 1 << 1, "group": 4, "kind": RETRY}]


# allocation and merge

def test_fault_record_fields():
    pfu = new_pfu()
    page = home_page(0x3C)
    word = miss_word(page, 18, request=0x155)
    result = pfu.miss(3, word)
    assert result.outcome is Outcome.FAULT
    record = decode_fault(pfu.faults_sent[0])
    assert record["miss"] == word
    assert record["entry"] == result.entry == (0x3C, 0)
    assert record["source"] == 3
    assert record["sequence"] == 0
    assert pfu.faults_made[0] >> 77 & 7 == 0
    assert pfu.faults_made[0] >> 96 == 0


def test_r2_two_new_pages_of_one_set_take_different_ways():
    pfu = new_pfu()
    first = pfu.miss(0, miss_word(home_page(0x40, tag=1), 1))
    second = pfu.miss(1, miss_word(home_page(0x40, tag=2), 2))
    assert first.outcome is second.outcome is Outcome.FAULT
    assert first.entry != second.entry
    assert [decode_fault(word)["entry"] for word in pfu.faults_sent] == [first.entry, second.entry]
    assert pfu.entry(*first.entry)[:2] == (PENDING, home_page(0x40, tag=1) >> 10)
    assert pfu.entry(*second.entry)[:2] == (PENDING, home_page(0x40, tag=2) >> 10)


def test_back_to_back_misses_of_one_page_merge():
    pfu = new_pfu()
    page = home_page(0x11)
    first = pfu.miss(0, miss_word(page, 3))
    second = pfu.miss(4, miss_word(page, 50))
    assert second.outcome is Outcome.MERGE
    assert second.entry == first.entry
    assert pfu.entry(*first.entry)[2] == 1 << 3 | 1 << 50
    assert len(pfu.faults_made) == 1
    assert pfu.counters["MERGES"] == 1


def test_rotating_start_advances_at_every_allocation():
    pfu = new_pfu()
    ways = [pfu.miss(0, miss_word(home_page(entry_set), 0)).entry[1] for entry_set in range(6)]
    assert ways == [0, 1, 2, 3, 0, 1]


def test_full_set_is_retried_and_nothing_is_evicted():
    pfu = new_pfu()
    entries = [pfu.miss(0, miss_word(home_page(5, tag=tag), tag)).entry for tag in range(4)]
    result = pfu.miss(1, miss_word(home_page(5, tag=9), 9))
    assert result.outcome is Outcome.RETRY
    assert pfu.counters["RETRIES"] == 1
    for tag, entry in enumerate(entries):
        assert pfu.entry(*entry)[:2] == (PENDING, home_page(5, tag=tag) >> 10)


# release and replay

def test_release_replays_each_group_once_and_frees_the_entry():
    pfu = new_pfu()
    page = home_page(0x22, window=WINDOW)
    clients = [0, 7, 12, 40, 63]
    entry = None
    for client in clients:
        entry = pfu.miss(0, miss_word(page, client)).entry or entry
    resolve_all(pfu, page, entry=entry, beats=(0x00FF, 0xFF00))
    records = [r for r in replays(pfu) if r["kind"] == RELEASED]
    assert records == [
        {"page": page, "sharers": 0x81, "group": 0, "kind": RELEASED},
        {"page": page, "sharers": 0x10, "group": 1, "kind": RELEASED},
        {"page": page, "sharers": 0x01, "group": 5, "kind": RELEASED},
        {"page": page, "sharers": 0x80, "group": 7, "kind": RELEASED},
    ]
    assert pfu.entry(*entry)[0] == INVALID
    assert pfu.counters["RELEASES"] == 1
    assert pfu.resident(page)
    assert pfu.miss(2, miss_word(page, 7)).outcome is Outcome.RESIDENT
    assert replays(pfu)[-1] == {"page": page, "sharers": 0x80, "group": 0, "kind": RESIDENT}


def test_stale_and_repeated_acks():
    pfu = new_pfu()
    page = home_page(0x30)
    pfu.resolve(resolution_word(page))
    identifier = decode_invalidation(pfu.invalidations_sent[0])["id"]
    pfu.ack(identifier ^ 1 << 5, CLIENT_BITS)
    pfu.ack(identifier | 16, CLIENT_BITS)
    assert pfu.counters["STALE_ACKS"] == 2
    pfu.ack(identifier, 0x0003)
    pfu.ack(identifier, 0x0003)
    assert pfu.slot_of(page) is not None
    pfu.ack(identifier, 0xFFFC)
    assert pfu.slot_of(page) is None
    pfu.ack(identifier, 0x0001)
    assert pfu.counters["STALE_ACKS"] == 3
    assert pfu.counters["RELEASES"] == 0


def test_ack_before_the_invalidation_leaves_is_stale():
    pfu = new_pfu()
    pfu.set_ready(invalidate=False)
    page = home_page(0x31)
    pfu.resolve(resolution_word(page))
    pfu.ack(1 << 5 | pfu.slot_of(page), CLIENT_BITS)
    assert pfu.counters["STALE_ACKS"] == 1
    pfu.set_ready(invalidate=True)
    pfu.ack(1 << 5 | pfu.slot_of(page), CLIENT_BITS)
    assert pfu.slot_of(page) is None


def r3_setup(unmap):
    pfu = new_pfu()
    pfu.hold_releases = True
    page = home_page(0x2E, window=WINDOW)
    entry = pfu.miss(0, miss_word(page, 1)).entry
    index = resolve_all(pfu, page, unmap=unmap, entry=entry)
    return pfu, page, entry, index


def test_r3_miss_before_release_parks_in_the_entry():
    pfu, page, entry, index = r3_setup(unmap=0)
    result = pfu.miss(1, miss_word(page, 9))
    assert result.outcome is Outcome.PARK and result.entry == entry
    pfu.release_read(index)
    pfu.release_write(index)
    assert replays(pfu) == [
        {"page": page, "sharers": 0x02, "group": 0, "kind": RELEASED},
        {"page": page, "sharers": 0x02, "group": 1, "kind": RELEASED},
    ]


def test_r3_miss_during_release_joins_the_released_set():
    pfu, page, entry, index = r3_setup(unmap=0)
    pfu.release_read(index)
    before = pfu.entry(*entry)
    result = pfu.miss(1, miss_word(page, 9))
    assert result.outcome is Outcome.PARK and result.entry is None
    assert pfu.entry(*entry) == before
    pfu.release_write(index)
    sharers = {record["group"]: record["sharers"] for record in replays(pfu)}
    assert sharers == {0: 0x02, 1: 0x02}
    assert pfu.counters["PARKED"] == 1


@pytest.mark.parametrize("unmap, outcome", [(0, Outcome.RESIDENT), (1, Outcome.FAULT)])
def test_r3_miss_after_release_sees_the_new_state(unmap, outcome):
    pfu, page, entry, index = r3_setup(unmap)
    pfu.release_read(index)
    pfu.release_write(index)
    assert pfu.miss(1, miss_word(page, 9)).outcome is outcome
    assert pfu.resident(page) == (not unmap)


def test_parked_miss_without_entry_allocates_without_fault_record():
    pfu = new_pfu()
    pfu.hold_releases = True
    page = home_page(0x51, window=WINDOW)
    pfu.resolve(resolution_word(page))
    result = pfu.miss(0, miss_word(page, 4))
    assert result.outcome is Outcome.PARK
    assert pfu.entry(*result.entry)[0] == PARKED
    assert pfu.faults_made == []
    index = pfu.slot_of(page)
    identifier = decode_invalidation(pfu.invalidations_sent[0])["id"]
    pfu.ack(identifier, CLIENT_BITS)
    pfu.run_releases()
    assert pfu.entry(*result.entry)[0] == INVALID
    assert replays(pfu) == [{"page": page, "sharers": 0x10, "group": 0, "kind": RELEASED}]
    assert pfu.slots[index] is None


def test_release_of_an_entry_that_holds_another_page_frees_nothing():
    pfu = new_pfu()
    page = home_page(0x52, tag=1)
    other = home_page(0x52, tag=2)
    entry = pfu.miss(0, miss_word(page, 3)).entry
    resolve_all(pfu, page, entry=entry)
    for _ in range(3):
        pfu.miss(0, miss_word(home_page(0x90 + _), 0))
    assert pfu.miss(1, miss_word(other, 11)).entry == entry
    resolve_all(pfu, page, entry=entry)
    assert pfu.entry(*entry)[:2] == (PENDING, other >> 10)
    assert [record["sharers"] for record in replays(pfu)] == [0x08]
    assert pfu.counters["RELEASES"] == 1


def test_r14_parked_miss_in_a_full_set_is_retried():
    pfu = new_pfu()
    page = home_page(0x61, tag=100, window=WINDOW)
    for tag in range(4):
        pfu.miss(0, miss_word(home_page(0x61, tag=tag), tag))
    pfu.resolve(resolution_word(page))
    result = pfu.miss(2, miss_word(page, 20))
    assert result.outcome is Outcome.RETRY
    assert pfu.counters["RETRIES"] == 1
    assert pfu.counters["PARKED"] == 0
    assert replays(pfu) == [{"page": page, "sharers": 0x10, "group": 2, "kind": RETRY}]


def test_r9_second_resolution_of_a_page_waits_for_the_first():
    pfu = new_pfu()
    pfu.hold_releases = True
    page = home_page(0x0F, window=WINDOW)
    assert pfu.resolve(resolution_word(page, unmap=0))
    assert pfu.resolve(resolution_word(page, unmap=1))
    assert pfu.held_resolution is not None
    assert not pfu.resolve(resolution_word(home_page(0x10)))
    assert len(pfu.invalidations_sent) == 1
    first = decode_invalidation(pfu.invalidations_sent[0])["id"]
    pfu.ack(first, CLIENT_BITS)
    pfu.run_releases()
    assert len(pfu.invalidations_sent) == 2
    second = decode_invalidation(pfu.invalidations_sent[1])["id"]
    pfu.ack(second, CLIENT_BITS)
    index = pfu.residency_index(page)
    assert pfu.residency_writes == [(index, 1), (index, 0)]
    assert not pfu.resident(page)


def test_r9_acks_in_reverse_order_do_not_reorder_the_residency_writes():
    pfu = new_pfu()
    page = home_page(0x0F, window=WINDOW)
    pfu.resolve(resolution_word(page, unmap=0))
    pfu.resolve(resolution_word(page, unmap=1))
    # acknowledge the slot the second resolution would take before the first
    pfu.ack(1 << 5 | 1, CLIENT_BITS)
    pfu.ack(1 << 5 | 0, CLIENT_BITS)
    second = decode_invalidation(pfu.invalidations_sent[1])["id"]
    pfu.ack(second, CLIENT_BITS)
    index = pfu.residency_index(page)
    assert pfu.residency_writes == [(index, 1), (index, 0)]
    assert pfu.counters["STALE_ACKS"] == 1


def test_r22_pages_outside_the_window_are_never_resident():
    pfu = new_pfu()
    inside = home_page(0x70, window=WINDOW)
    outside = home_page(0x70, window=WINDOW ^ 0b1010)
    assert inside & (1 << 19) - 1 == outside & (1 << 19) - 1
    resolve_all(pfu, inside)
    assert pfu.resident(inside)
    assert pfu.miss(0, miss_word(outside, 2)).outcome is Outcome.FAULT
    resolve_all(pfu, home_page(0x71, window=WINDOW ^ 0b1010))
    assert pfu.residency_writes == [(pfu.residency_index(inside), 1)]


def test_r27_allocation_writes_the_whole_sharer_word():
    pfu = new_pfu()
    page = home_page(0x12)
    fresh = pfu.miss(0, miss_word(page, 6)).entry
    assert pfu.entry(*fresh)[2] == 1 << 6
    for client in range(64):
        pfu.miss(0, miss_word(page, client))
    resolve_all(pfu, page, entry=fresh, beats=(0xF0F0, 0x0F0F))
    assert len(pfu.replays_sent) == 8
    start = pfu.allocation_start
    for _ in range(3):
        pfu.miss(0, miss_word(home_page(0x80 + _), 0))
    assert pfu.allocation_start == (start + 3) % 4
    again = pfu.miss(0, miss_word(home_page(0x12, tag=0x99), 2)).entry
    assert again == fresh
    assert pfu.entry(*again)[2] == 1 << 2
    resolve_all(pfu, home_page(0x12, tag=0x99), entry=again)
    assert replays(pfu)[-1] == {"page": home_page(0x12, tag=0x99), "sharers": 0x04,
                                "group": 0, "kind": RELEASED}


def test_r28_base_resolves_only_the_named_page_of_a_range():
    pfu = new_pfu()
    page = home_page(0x24, window=WINDOW)
    neighbour = home_page(0x25, window=WINDOW)
    assert pfu.apb_read(0x000) == (16 << 8, True)
    assert pfu.resolve(resolution_word(page, size=1))
    invalidation = decode_invalidation(pfu.invalidations_sent[0])
    assert invalidation["size"] == 1 and invalidation["page"] == page
    pfu.ack(invalidation["id"], CLIENT_BITS)
    assert pfu.counters["RANGE_UNSUPPORTED"] == 1
    assert pfu.resident(page) and not pfu.resident(neighbour)


def test_case6_replay_records_carry_pages_above_the_window():
    pfu = new_pfu()
    page = home_page(0xC3, tag=(1 << 29) | 0x155)
    assert page >> 32
    assert pfu.miss(RELAY_PORT, miss_word(page ^ 1, 61)).outcome is Outcome.MISROUTED
    result = pfu.miss(RELAY_PORT, miss_word(page, 61))
    assert result.outcome is Outcome.FAULT
    assert decode_fault(pfu.faults_sent[0])["page"] == page
    resolve_all(pfu, page, entry=result.entry)
    assert [(record["page"], record["kind"]) for record in replays(pfu)] == [
        (page ^ 1, RETRY), (page, RELEASED)]
    assert all(record["group"] == 7 and record["sharers"] == 0x20 for record in replays(pfu))


# queues, credits and registers

def test_r5_admission_holds_lookups_while_the_fault_queue_is_full():
    pfu = Pfu()
    pfu.configure(die=DIE, window=WINDOW, epoch=0)
    for index in range(128):
        entry_set, tag = index % 256, index // 256 + 1
        assert pfu.miss(0, miss_word(home_page(entry_set, tag), 0)).outcome is Outcome.FAULT
    assert pfu.miss(1, miss_word(home_page(0, 1), 1)).outcome is Outcome.STALL
    assert pfu.miss(1, miss_word(other_page(0), 1)).outcome is Outcome.FORWARD
    pfu.credit(1)
    assert len(pfu.faults_sent) == 1
    assert pfu.miss(1, miss_word(home_page(0, 1), 1)).outcome is Outcome.MERGE


def test_credits_saturate_and_drop_with_the_enable():
    pfu = new_pfu()
    pfu.credit(10)
    assert pfu.apb_read(0x014)[0] >> 8 & 0xFF == 255
    pfu.apb_write(0x004, 0)
    pfu.credit(3)
    assert pfu.credits == 0
    assert pfu.miss(0, miss_word(home_page(1), 1)).outcome is Outcome.STALL


def test_release_waits_for_eight_records_of_waiter_room():
    pfu = new_pfu()
    pfu.set_ready(replay=False)
    for client in range(249):
        pfu.miss(RELAY_PORT, miss_word(other_page(client), client & 63))
    page = home_page(0x44, window=WINDOW)
    resolve_all(pfu, page)
    assert pfu.slot_of(page) is not None
    pfu.set_ready(replay=True)
    assert pfu.slot_of(page) is None
    assert pfu.resident(page)


def test_admission_reserves_the_records_of_a_release_in_progress():
    pfu = new_pfu()
    pfu.hold_releases = True
    pfu.set_ready(replay=False)
    for client in range(247):
        pfu.miss(RELAY_PORT, miss_word(other_page(client), client & 63))
    page = home_page(0x45, window=WINDOW)
    index = resolve_all(pfu, page)
    pfu.release_read(index)
    assert pfu.miss(0, miss_word(home_page(0x46), 1)).outcome is Outcome.FAULT
    assert pfu.miss(0, miss_word(other_page(3), 1)).outcome is Outcome.FORWARD
    assert pfu.miss(RELAY_PORT, miss_word(other_page(4), 2)).outcome is Outcome.MISROUTED
    assert pfu.miss(RELAY_PORT, miss_word(other_page(5), 2)).outcome is Outcome.STALL
    pfu.release_write(index)
    assert len(pfu.waiter_queue) == 248
    pfu.set_ready(replay=True)
    assert len(pfu.replays_sent) == 248


def test_apb_errors_and_counter_writes():
    pfu = new_pfu()
    assert not pfu.apb_write(0x000, 5)
    assert not pfu.apb_write(0x200, 5)
    assert pfu.apb_read(0x018) == (0, False)
    pfu.miss(0, miss_word(home_page(1), 1))
    assert pfu.apb_read(0x100) == (1, True)
    assert pfu.apb_write(0x100, 0xFFFFFFFF)
    pfu.miss(0, miss_word(home_page(2), 1))
    assert pfu.apb_read(0x100) == (0, True)


def test_reset_keeps_sharer_words_but_clears_tags():
    pfu = new_pfu()
    entry = pfu.miss(0, miss_word(home_page(3), 1)).entry
    pfu.reset()
    assert pfu.entry(*entry) == (INVALID, 0, 1 << 1)
    assert pfu.miss(0, miss_word(home_page(3), 1)).outcome is Outcome.STALL


# the directed cases must catch a wrong model

def test_a_wrong_hash_fails_the_directed_cases(monkeypatch):
    # a hash that leaves out the top group of page bits
    monkeypatch.setattr(Pfu, "home_hash", staticmethod(lambda page: home(page & (1 << 38) - 1)))
    with pytest.raises(AssertionError):
        test_case6_replay_records_carry_pages_above_the_window()


# range revision, on die 1 with WINDOW.base 0, where the range of pages 0x20 to 0x3F
# has its home pages in sets 8 to 15 and bits 8 to 15 of residency word 0

RANGE_DIE = 1
RANGE_HOME = [0x23, 0x26, 0x29, 0x2C, 0x32, 0x37, 0x38, 0x3D]


def range_pfu(**options):
    pfu = Pfu(revision="range", **options)
    pfu.configure(die=RANGE_DIE, window=0, epoch=1)
    pfu.credit(255)
    return pfu


def offer_range(pfu, page, unmap=0, entry=None):
    assert pfu.resolve(resolution_word(page, size=1, unmap=unmap, entry=entry))
    return pfu.slot_of(page)


def ack_last(pfu):
    pfu.ack(decode_invalidation(pfu.invalidations_sent[-1])["id"], CLIENT_BITS)


def test_range_home_pages_follow_the_hash():
    pfu = range_pfu()
    pages = [pfu.range_page(0x20, index) for index in range(8)]
    assert pages == RANGE_HOME
    assert [home(page) for page in pages] == [RANGE_DIE] * 8
    assert [page >> 2 & 0xFF for page in pages] == list(range(8, 16))
    assert [pfu.residency_index(page) for page in pages] == list(range(8, 16))
    assert pfu.range_residency(0x3F) == list(range(8, 16))
    assert home(0x20) == 2


def test_range_revision_reads_one_and_counts_no_unsupported_range():
    pfu = range_pfu()
    assert pfu.apb_read(0x000) == (16 << 8 | 1, True)
    offer_range(pfu, 0x23)
    invalidation = decode_invalidation(pfu.invalidations_sent[0])
    assert invalidation["page"] == 0x23 and invalidation["size"] == 1
    assert pfu.apb_read(0x014)[0] >> 16 & 31 == 1
    ack_last(pfu)
    assert pfu.apb_read(0x014)[0] >> 16 & 31 == 0
    assert pfu.counters["RESOLUTIONS"] == pfu.counters["INVALIDATIONS"] == 1
    assert pfu.counters["RANGE_UNSUPPORTED"] == 0
    assert all(pfu.resident(page) for page in RANGE_HOME)


def test_range_miss_while_the_range_waits_is_replayed_for_its_own_page():
    pfu = range_pfu()
    pfu.hold_releases = True
    # the entry fields of a range are ignored
    index = offer_range(pfu, 0x23, entry=(10, 3))
    result = pfu.miss(0, miss_word(0x29, 5))
    assert result.outcome is Outcome.PARK and result.entry == (10, 0)
    assert pfu.entry(10, 0)[:2] == (PARKED, 0)
    assert pfu.faults_made == []
    assert pfu.slots[index].entry_valid is False
    ack_last(pfu)
    pfu.run_releases()
    assert replays(pfu) == [{"page": 0x29, "sharers": 0x20, "group": 0, "kind": RELEASED}]
    assert pfu.entry(10, 0)[0] == INVALID
    assert pfu.slots[index] is None
    assert pfu.counters["RELEASES"] == 1
    assert pfu.counters["PARKED"] == 1
    assert pfu.miss(0, miss_word(0x29, 5)).outcome is Outcome.RESIDENT


def test_range_unmap_named_by_a_page_of_another_die_clears_the_eight_bits():
    pfu = range_pfu()
    neighbour = pfu.range_page(0x40, 0)
    resolve_all(pfu, neighbour)
    offer_range(pfu, 0x23)
    ack_last(pfu)
    assert all(pfu.resident(page) for page in RANGE_HOME)
    offer_range(pfu, 0x20, unmap=1)
    ack_last(pfu)
    assert not any(pfu.resident(page) for page in RANGE_HOME)
    assert pfu.resident(neighbour)
    assert pfu.residency_writes[-8:] == [(bit, 0) for bit in range(8, 16)]
    assert pfu.miss(1, miss_word(0x37, 2)).outcome is Outcome.FAULT


def test_range_outside_the_window_leaves_the_residency_map():
    pfu = range_pfu()
    offer_range(pfu, 0x23 | 1 << 19)
    ack_last(pfu)
    assert pfu.residency_writes == []


def test_range_offered_over_a_busy_page_slot_waits():
    pfu = range_pfu()
    pfu.hold_releases = True
    resolve_all(pfu, 0x29)
    assert pfu.resolve(resolution_word(0x23, size=1, unmap=1))
    assert pfu.held_resolution is not None
    assert not pfu.resolve(resolution_word(pfu.range_page(0x40, 0)))
    assert len(pfu.invalidations_sent) == 1
    pfu.run_releases()
    assert pfu.held_resolution is None
    assert decode_invalidation(pfu.invalidations_sent[-1])["size"] == 1
    ack_last(pfu)
    assert pfu.residency_writes == [(10, 1)] + [(bit, 0) for bit in range(8, 16)]
    assert not pfu.resident(0x29)


def test_page_offered_over_a_range_slot_waits_even_after_its_steps():
    pfu = range_pfu()
    pfu.hold_releases = True
    index = offer_range(pfu, 0x3D)
    ack_last(pfu)
    pfu.release_steps(index, 8)
    assert pfu.resolve(resolution_word(0x23, unmap=1))
    assert pfu.held_resolution is not None
    assert pfu.miss(0, miss_word(0x23, 4)).outcome is Outcome.RESIDENT
    pfu.run_releases()
    ack_last(pfu)
    assert not pfu.resident(0x23) and pfu.resident(0x26)


def test_range_frees_pending_entries_in_every_way_and_retries_a_full_set():
    pfu = range_pfu()
    pfu.hold_releases = True
    opened = [pfu.miss(0, miss_word(page, client)) for client, page in enumerate(RANGE_HOME[:4])]
    assert [result.entry for result in opened] == [(8, 0), (9, 1), (10, 2), (11, 3)]
    # these tags fold to zero, so the pages stay home in set 12
    tags = (0x5, 0xA, 0xF, 0x11)
    others = [0x32 | tag << 10 for tag in tags]
    assert [pfu.miss(1, miss_word(page, 9)).outcome for page in others] == [Outcome.FAULT] * 4
    assert pfu.miss(1, miss_word(0x32, 10)).outcome is Outcome.RETRY
    index = offer_range(pfu, 0x2C)
    assert pfu.miss(2, miss_word(0x32, 11)).outcome is Outcome.RETRY
    assert pfu.miss(2, miss_word(0x23, 12)).outcome is Outcome.PARK
    ack_last(pfu)
    pfu.run_releases()
    assert pfu.slots[index] is None
    released = [record for record in replays(pfu) if record["kind"] == RELEASED]
    assert released == [
        {"page": 0x23, "sharers": 0x01, "group": 0, "kind": RELEASED},
        {"page": 0x23, "sharers": 0x10, "group": 1, "kind": RELEASED},
        {"page": 0x26, "sharers": 0x02, "group": 0, "kind": RELEASED},
        {"page": 0x29, "sharers": 0x04, "group": 0, "kind": RELEASED},
        {"page": 0x2C, "sharers": 0x08, "group": 0, "kind": RELEASED},
    ]
    assert all(pfu.entry(*result.entry)[0] == INVALID for result in opened)
    assert [pfu.entry(12, way)[:2] for way in range(4)] == [(PENDING, tag) for tag in tags]
    assert pfu.counters["RELEASES"] == 4
    assert pfu.counters["RETRIES"] == 2
    assert pfu.counters["PARKED"] == 1


def test_range_page_with_no_entry_replays_nothing():
    pfu = range_pfu()
    offer_range(pfu, 0x38, unmap=1)
    ack_last(pfu)
    assert pfu.replays_sent == []
    assert pfu.counters["RELEASES"] == 0
    assert pfu.residency_writes == [(bit, 0) for bit in range(8, 16)]
    assert all(slot is None for slot in pfu.slots)


def test_range_steps_free_only_the_entry_that_holds_the_page():
    pfu = range_pfu()
    pfu.hold_releases = True
    stranger = 0x29 | 0x5 << 10
    assert pfu.miss(0, miss_word(stranger, 3)).entry == (10, 0)
    index = offer_range(pfu, 0x23)
    assert pfu.miss(0, miss_word(0x29, 4)).entry == (10, 1)
    ack_last(pfu)
    pfu.run_releases()
    assert pfu.slots[index] is None
    assert pfu.entry(10, 0)[:2] == (PENDING, 0x5)
    assert pfu.entry(10, 1)[0] == INVALID
    assert replays(pfu) == [{"page": 0x29, "sharers": 0x10, "group": 0, "kind": RELEASED}]


def test_range_miss_of_the_page_in_progress_joins_its_released_set():
    pfu = range_pfu()
    pfu.hold_releases = True
    for page in (0x23, 0x26, 0x29):
        pfu.miss(0, miss_word(page, 1))
    index = offer_range(pfu, 0x29)
    ack_last(pfu)
    pfu.release_steps(index, 8)
    assert pfu.miss(1, miss_word(0x23, 2)).outcome is Outcome.RESIDENT
    assert pfu.miss(1, miss_word(0x3D, 3)).outcome is Outcome.PARK
    pfu.release_read(index)
    before = pfu.entry(10, 2)
    result = pfu.miss(1, miss_word(0x29, 9))
    assert result.outcome is Outcome.PARK and result.entry is None
    assert pfu.entry(10, 2) == before
    pfu.release_write(index)
    pfu.release_steps(index, 1)
    assert [record["page"] for record in replays(pfu)] == [0x23, 0x26, 0x23]
    pfu.release_steps(index, 2)
    assert replays(pfu)[3:] == [
        {"page": 0x29, "sharers": 0x02, "group": 0, "kind": RELEASED},
        {"page": 0x29, "sharers": 0x02, "group": 1, "kind": RELEASED},
    ]
    pfu.run_releases()
    assert replays(pfu)[-1] == {"page": 0x3D, "sharers": 0x08, "group": 0, "kind": RELEASED}
    assert pfu.counters["PARKED"] == 2


def test_range_pages_are_in_progress_one_at_a_time():
    pfu = range_pfu()
    pfu.hold_releases = True
    first = offer_range(pfu, 0x23)
    ack_last(pfu)
    second = offer_range(pfu, 0x43)
    ack_last(pfu)
    pfu.release_read(first)
    assert not pfu.can_start(second)
    pfu.release_write(first)
    pfu.release_steps(first, 2)
    assert not pfu.can_start(second)
    pfu.release_steps(first, 1)
    assert pfu.can_start(second)
    pfu.release_steps(second, 1)
    assert not pfu.can_start(first)


def test_range_relayed_miss_of_a_page_of_another_die_is_misrouted():
    pfu = range_pfu()
    pfu.hold_releases = True
    offer_range(pfu, 0x23)
    assert pfu.miss(RELAY_PORT, miss_word(0x20, 40)).outcome is Outcome.MISROUTED
    assert pfu.counters["RELAY_MISROUTED"] == 1 and pfu.counters["PARKED"] == 0


def test_a_full_compare_of_a_range_fails_the_range_cases(monkeypatch):
    monkeypatch.setattr(pfu_model, "range_of", lambda page: page)
    with pytest.raises(AssertionError):
        test_range_miss_while_the_range_waits_is_replayed_for_its_own_page()


def test_range_client_that_misses_again_while_its_page_is_in_progress_is_replayed_once():
    pfu = range_pfu()
    pfu.hold_releases = True
    pfu.miss(0, miss_word(0x23, 5))
    index = offer_range(pfu, 0x23)
    ack_last(pfu)
    pfu.release_steps(index, 1)
    assert replays(pfu) == []
    assert pfu.miss(0, miss_word(0x23, 5)).outcome is Outcome.PARK
    pfu.release_steps(index, 3)
    assert replays(pfu) == [{"page": 0x23, "sharers": 0x20, "group": 0, "kind": RELEASED}]
