from collections import deque
from dataclasses import dataclass
from enum import Enum

SETS = 256
WAYS = 4
CLIENT_BITS = 0xFFFF
FAULT_QUEUE_DEPTH = 128
WAITER_QUEUE_DEPTH = 256
FORWARD_QUEUE_DEPTH = 4
RELEASE_RECORDS = 8
CREDIT_LIMIT = 255
RELAY_PORT = 4
RANGE_PAGES = 8
RANGE_STEPS = RANGE_PAGES * WAYS
REVISIONS = {"base": 0, "range": 1}

INVALID = 0
PENDING = 1
PARKED = 2

RELEASED = 0
RESIDENT = 1
RETRY = 2

REGISTERS = {
    0x000: "REVISION",
    0x004: "CONTROL",
    0x008: "DIE",
    0x00C: "WINDOW",
    0x010: "EPOCH",
    0x014: "STATUS",
    0x100: "MISSES",
    0x104: "FORWARDS",
    0x108: "FAULTS",
    0x10C: "MERGES",
    0x110: "RESIDENT",
    0x114: "RETRIES",
    0x118: "RELAY_MISROUTED",
    0x11C: "RESOLUTIONS",
    0x120: "RANGE_UNSUPPORTED",
    0x124: "RELEASES",
    0x128: "REPLAYS",
    0x12C: "STALE_ACKS",
    0x130: "INVALIDATIONS",
    0x134: "PARKED",
}
READ_ONLY = {"REVISION", "STATUS"}
CONFIG_MASKS = {"CONTROL": 0x1, "DIE": 0x3, "WINDOW": 0x1FFFFF, "EPOCH": 0x3}
COUNTERS = [name for address, name in sorted(REGISTERS.items()) if address >= 0x100]

# the sharer macros come up with whatever they hold, and no reset clears them
UNSWEPT_SHARERS = (1 << 64) - 1


class Outcome(Enum):
    FORWARD = "forward"
    FAULT = "fault"
    MERGE = "merge"
    PARK = "park"
    RESIDENT = "resident"
    RETRY = "retry"
    MISROUTED = "misrouted"
    STALL = "stall"


@dataclass
class MissResult:
    outcome: Outcome
    entry: tuple = None


@dataclass
class Slot:
    page: int
    size: int
    unmap: int
    entry_valid: bool
    entry: tuple
    acks: int = 0
    state: str = "installed"
    waited: int = 0
    released: int = 0
    holds_page: bool = False
    is_range: bool = False
    steps: int = 0
    sharers: int = 0
    progress: int = None


def home(page):
    result = 0
    for group in range(20):
        result ^= (page >> (2 * group)) & 3
    return result


def miss_word(page, client, request=0):
    return (page & (1 << 40) - 1) | (client & 63) << 40 | (request & 0x3FFFF) << 46


def resolution_word(page, size=0, unmap=0, entry=None):
    word = (page & (1 << 40) - 1) | (size & 1) << 40 | (unmap & 1) << 41
    if entry is not None:
        entry_set, entry_way = entry
        word |= 1 << 42 | (entry_set & 0xFF) << 43 | (entry_way & 3) << 51
    return word


def range_of(page):
    return page >> 5


def range_set(page, index):
    return (page >> 5 & 0x1F) << 3 | index


def replay_word(kind, group, sharers, page):
    return page | sharers << 40 | group << 48 | kind << 51


def decode_replay(word):
    return {
        "page": word & (1 << 40) - 1,
        "sharers": word >> 40 & 0xFF,
        "group": word >> 48 & 7,
        "kind": word >> 51 & 3,
    }


def decode_fault(word):
    return {
        "miss": word & (1 << 64) - 1,
        "page": word & (1 << 40) - 1,
        "client": word >> 40 & 63,
        "entry": (word >> 64 & 0xFF, word >> 72 & 3),
        "source": word >> 74 & 7,
        "sequence": word >> 80 & 0xFFFF,
    }


def decode_invalidation(word):
    return {
        "page": word & (1 << 40) - 1,
        "size": word >> 40 & 1,
        "id": word >> 41 & 0x7F,
        "epoch": word >> 46 & 3,
        "slot": word >> 41 & 31,
    }


class Pfu:
    home_hash = staticmethod(home)

    def __init__(self, tracker_depth=16, revision="base"):
        self.tracker_depth = tracker_depth
        self.revision = REVISIONS[revision]
        self.sharers = [[UNSWEPT_SHARERS] * WAYS for _ in range(SETS)]
        self.forward_ready = True
        self.replay_ready = True
        self.invalidate_ready = True
        self.hold_releases = False
        self.reset()

    # core reset and sweep

    def reset(self):
        self.tags = [[(INVALID, 0)] * WAYS for _ in range(SETS)]
        self.residency = {}
        self.allocation_start = 0
        self.slots = [None] * self.tracker_depth
        self.held_resolution = None
        self.release_queue = []
        self.fault_queue = deque()
        self.waiter_queue = deque()
        self.forward_queue = deque()
        self.invalidate_queue = deque()
        self.credits = 0
        self.fault_sequence = 0
        self.config = {name: 0 for name in CONFIG_MASKS}
        self.counters = {name: 0 for name in COUNTERS}
        self.faults_made = []
        self.faults_sent = []
        self.forwards_sent = []
        self.replays_sent = []
        self.invalidations_sent = []
        self.residency_writes = []

    # configuration

    @property
    def enabled(self):
        return bool(self.config["CONTROL"] & 1)

    @property
    def fault_active(self):
        return self.enabled

    def apb_write(self, address, value):
        name = REGISTERS.get(address)
        if name is None or name in READ_ONLY:
            return False
        if name in CONFIG_MASKS:
            was_active = self.fault_active
            self.config[name] = value & CONFIG_MASKS[name]
            if was_active and not self.fault_active:
                self.credits = 0
        else:
            self.counters[name] = value & 0xFFFFFFFF
        self._advance()
        return True

    def apb_read(self, address):
        name = REGISTERS.get(address)
        if name is None:
            return 0, False
        if name == "REVISION":
            return self.tracker_depth << 8 | self.revision, True
        if name == "STATUS":
            busy = sum(slot is not None for slot in self.slots)
            value = 1 | int(self.fault_active) << 1 | self.credits << 8 | busy << 16
            return value, True
        if name in CONFIG_MASKS:
            return self.config[name], True
        return self.counters[name], True

    def configure(self, die=0, window=0, epoch=0):
        self.apb_write(0x008, die)
        self.apb_write(0x00C, window)
        self.apb_write(0x010, epoch)
        self.apb_write(0x004, 1)

    def _count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # residency map

    def is_home(self, page):
        return self.home_hash(page) == self.config["DIE"]

    def residency_index(self, page):
        if not self.is_home(page) or page >> 19 != self.config["WINDOW"]:
            return None
        return page >> 2 & 0x1FFFF

    def resident(self, page):
        index = self.residency_index(page)
        return index is not None and self.residency.get(index, 0) == 1

    def range_page(self, page, index):
        base = page & ~0x1F | index << 2
        return base | (self.home_hash(base) ^ self.config["DIE"])

    def range_residency(self, page):
        if page >> 19 != self.config["WINDOW"]:
            return []
        return [(page >> 5 & 0x3FFF) << 3 | index for index in range(RANGE_PAGES)]

    # queues

    def fault_room(self):
        return len(self.fault_queue) < FAULT_QUEUE_DEPTH

    def waiter_room(self):
        # a release in progress keeps eight records reserved until it hands them over
        releasing = sum(slot is not None and slot.state == "releasing" for slot in self.slots)
        return WAITER_QUEUE_DEPTH - len(self.waiter_queue) - RELEASE_RECORDS * releasing

    def credit(self, count=1):
        if self.fault_active:
            self.credits = min(CREDIT_LIMIT, self.credits + count)
        self._advance()

    def set_ready(self, forward=None, replay=None, invalidate=None):
        if forward is not None:
            self.forward_ready = forward
        if replay is not None:
            self.replay_ready = replay
        if invalidate is not None:
            self.invalidate_ready = invalidate
        self._advance()

    def _replay(self, kind, client, page):
        group = client >> 3
        self.waiter_queue.append(replay_word(kind, group, 1 << (client & 7), page))

    def _advance(self):
        # drain east ports, then start queued work that now fits
        progress = True
        while progress:
            progress = False
            while self.credits > 0 and self.fault_queue:
                self.faults_sent.append(self.fault_queue.popleft())
                self.credits -= 1
            while self.forward_ready and self.forward_queue:
                self.forwards_sent.append(self.forward_queue.popleft())
            while self.replay_ready and self.waiter_queue:
                self.replays_sent.append(self.waiter_queue.popleft())
                self._count("REPLAYS")
            while self.invalidate_ready and self.invalidate_queue:
                index, word = self.invalidate_queue.popleft()
                self.slots[index].state = "waiting"
                self.invalidations_sent.append(word)
                self._count("INVALIDATIONS")
            if not self.hold_releases and self.release_queue:
                if self.waiter_room() >= RELEASE_RECORDS:
                    index = next((index for index in self.release_queue if self.can_start(index)), None)
                    if index is not None:
                        self.release_read(index)
                        self.release_write(index)
                        progress = True
            if self._install():
                progress = True

    # misses

    def miss(self, port, word):
        if not self.enabled:
            return MissResult(Outcome.STALL)
        page = word & (1 << 40) - 1
        client = word >> 40 & 63

        if not self.is_home(page):
            if port == RELAY_PORT:
                if self.waiter_room() < 1:
                    return MissResult(Outcome.STALL)
                self._count("MISSES")
                self._count("RELAY_MISROUTED")
                self._replay(RETRY, client, page)
                self._advance()
                return MissResult(Outcome.MISROUTED)
            if len(self.forward_queue) >= FORWARD_QUEUE_DEPTH + 1:
                return MissResult(Outcome.STALL)
            self._count("MISSES")
            self._count("FORWARDS")
            self.forward_queue.append(word)
            self._advance()
            return MissResult(Outcome.FORWARD)

        # admission
        if not self.fault_room() or self.waiter_room() < 1:
            return MissResult(Outcome.STALL)
        self._count("MISSES")
        result = self._decide(port, word, page, client)
        self._advance()
        return result

    def _find(self, page):
        entry_set = page >> 2 & 0xFF
        for way in range(WAYS):
            state, tag = self.tags[entry_set][way]
            if state != INVALID and tag == page >> 10:
                return entry_set, way
        return None

    def _free_way(self, entry_set):
        for step in range(WAYS):
            way = (self.allocation_start + step) % WAYS
            if self.tags[entry_set][way][0] == INVALID:
                return way
        return None

    def _allocate(self, page, client, state):
        entry_set = page >> 2 & 0xFF
        way = self._free_way(entry_set)
        if way is None:
            return None
        self.tags[entry_set][way] = (state, page >> 10)
        self.sharers[entry_set][way] = 1 << client
        self.allocation_start = (self.allocation_start + 1) % WAYS
        return entry_set, way

    def _merge(self, entry, client):
        entry_set, way = entry
        self.sharers[entry_set][way] |= 1 << client

    # a range matches a page of its own until that page's four steps have written
    def _tracking_slot(self, page):
        for slot in self.slots:
            if slot is None:
                continue
            if slot.is_range:
                if range_of(slot.page) == range_of(page) and (page >> 2 & 7) >= slot.steps // WAYS:
                    return slot
            elif slot.page == page:
                return slot
        return None

    def _covering_slot(self, page, is_range):
        for slot in self.slots:
            if slot is None:
                continue
            if is_range or slot.is_range:
                if range_of(slot.page) == range_of(page):
                    return slot
            elif slot.page == page:
                return slot
        return None

    def _decide(self, port, word, page, client):
        slot = self._tracking_slot(page)
        entry = self._find(page)

        # parked behind a shootdown
        if slot is not None:
            if slot.is_range and slot.progress == page >> 2 & 7:
                slot.released |= 1 << client
                self._count("PARKED")
                return MissResult(Outcome.PARK)
            if not slot.is_range and slot.state == "releasing":
                slot.released |= 1 << client
                self._count("PARKED")
                return MissResult(Outcome.PARK)
            if entry is not None:
                self._merge(entry, client)
                self._count("PARKED")
                return MissResult(Outcome.PARK, entry)
            entry = self._allocate(page, client, PARKED)
            if entry is None:
                self._count("RETRIES")
                self._replay(RETRY, client, page)
                return MissResult(Outcome.RETRY)
            if not slot.is_range:
                slot.entry_valid = True
                slot.entry = entry
            self._count("PARKED")
            return MissResult(Outcome.PARK, entry)

        if self.resident(page):
            self._count("RESIDENT")
            self._replay(RESIDENT, client, page)
            return MissResult(Outcome.RESIDENT)

        if entry is not None:
            self._merge(entry, client)
            self._count("MERGES")
            return MissResult(Outcome.MERGE, entry)

        entry = self._allocate(page, client, PENDING)
        if entry is None:
            self._count("RETRIES")
            self._replay(RETRY, client, page)
            return MissResult(Outcome.RETRY)
        entry_set, way = entry
        record = word | entry_set << 64 | way << 72 | port << 74 | self.fault_sequence << 80
        self.fault_sequence = (self.fault_sequence + 1) & 0xFFFF
        self._count("FAULTS")
        self.faults_made.append(record)
        self.fault_queue.append(record)
        return MissResult(Outcome.FAULT, entry)

    # resolutions and acknowledgements

    def resolve(self, word):
        if not self.enabled or self.held_resolution is not None:
            return False
        self.held_resolution = word
        self._advance()
        return True

    def _install(self):
        word = self.held_resolution
        if word is None:
            return False
        page = word & (1 << 40) - 1
        size = word >> 40 & 1
        is_range = bool(size and self.revision)
        if self._covering_slot(page, is_range) is not None or None not in self.slots:
            return False
        index = self.slots.index(None)
        if is_range:
            slot = Slot(page, size, word >> 41 & 1, False, None, is_range=True)
        else:
            entry = (word >> 43 & 0xFF, word >> 51 & 3)
            slot = Slot(page, size, word >> 41 & 1, bool(word >> 42 & 1), entry)
        self.slots[index] = slot
        self.held_resolution = None
        self._count("RESOLUTIONS")
        if size and not is_range:
            self._count("RANGE_UNSUPPORTED")
        identifier = self.config["EPOCH"] << 5 | index
        self.invalidate_queue.append((index, page | size << 40 | identifier << 41))
        return True

    def ack(self, identifier, clients):
        if not self.enabled:
            return False
        epoch = identifier >> 5 & 3
        index = identifier & 31
        slot = self.slots[index] if index < self.tracker_depth else None
        if epoch != self.config["EPOCH"] or slot is None or slot.state != "waiting":
            self._count("STALE_ACKS")
            return True
        slot.acks |= clients & CLIENT_BITS
        if slot.acks == CLIENT_BITS:
            slot.state = "queued"
            self.release_queue.append(index)
            self._advance()
        return True

    # release, split in two so that a test can place a miss between read and write

    def range_in_progress(self):
        for index, slot in enumerate(self.slots):
            if slot is not None and slot.is_range and slot.progress is not None:
                return index
        return None

    def can_start(self, index):
        slot = self.slots[index]
        if slot.state != "queued":
            return False
        if slot.is_range and slot.steps % WAYS == 0:
            return self.range_in_progress() is None
        return True

    def release_read(self, index):
        slot = self.slots[index]
        assert self.can_start(index)
        assert self.waiter_room() >= RELEASE_RECORDS
        slot.state = "releasing"
        if slot.is_range:
            self._step_read(slot)
            return
        slot.holds_page = False
        if slot.entry_valid and self.is_home(slot.page):
            entry_set, way = slot.entry
            state, tag = self.tags[entry_set][way]
            if state != INVALID and tag == slot.page >> 10 and entry_set == slot.page >> 2 & 0xFF:
                slot.holds_page = True
                slot.released |= self.sharers[entry_set][way]

    def release_write(self, index):
        slot = self.slots[index]
        assert slot.state == "releasing"
        if slot.is_range:
            self._step_write(index, slot)
            return
        slot.state = "writing"
        if slot.holds_page:
            entry_set, way = slot.entry
            self.tags[entry_set][way] = (INVALID, 0)
            self._count("RELEASES")
        residency = self.residency_index(slot.page)
        if residency is not None:
            value = 0 if slot.unmap else 1
            self.residency[residency] = value
            self.residency_writes.append((residency, value))
        for group in range(8):
            sharers = slot.released >> (8 * group) & 0xFF
            if sharers:
                self.waiter_queue.append(replay_word(RELEASED, group, sharers, slot.page))
        self.release_queue.remove(index)
        self.slots[index] = None
        self._advance()

    # range steps, step 4k + w for way w of home page k

    def _step_read(self, slot):
        index, way = divmod(slot.steps, WAYS)
        if way == 0:
            slot.progress = index
        entry_set = range_set(slot.page, index)
        state, tag = self.tags[entry_set][way]
        slot.holds_page = state != INVALID and tag == slot.page >> 10
        slot.sharers = self.sharers[entry_set][way] if slot.holds_page else 0

    def _step_write(self, index, slot):
        page_index, way = divmod(slot.steps, WAYS)
        entry_set = range_set(slot.page, page_index)
        page = self.range_page(slot.page, page_index)
        if slot.steps == 0:
            value = 0 if slot.unmap else 1
            for residency in self.range_residency(slot.page):
                self.residency[residency] = value
                self.residency_writes.append((residency, value))
        # the page's sharers wait for its last step, so each client is replayed once
        slot.released |= slot.sharers
        handed = 0
        if slot.holds_page:
            self.tags[entry_set][way] = (INVALID, 0)
            self._count("RELEASES")
        if way == WAYS - 1:
            handed = slot.released
            slot.released = 0
            slot.progress = None
        for group in range(8):
            sharers = handed >> (8 * group) & 0xFF
            if sharers:
                self.waiter_queue.append(replay_word(RELEASED, group, sharers, page))
        slot.steps += 1
        slot.state = "queued"
        if slot.steps == RANGE_STEPS:
            self.release_queue.remove(index)
            self.slots[index] = None
        self._advance()

    def release_steps(self, index, count):
        for _ in range(count):
            self.release_read(index)
            self.release_write(index)

    def run_releases(self):
        self.hold_releases = False
        self._advance()

    # inspection

    def entry(self, entry_set, way):
        state, tag = self.tags[entry_set][way]
        return state, tag, self.sharers[entry_set][way]

    def slot_of(self, page):
        for index, slot in enumerate(self.slots):
            if slot is not None and slot.page == page:
                return index
        return None
