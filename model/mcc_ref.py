#!/usr/bin/env python3
# =============================================================================
# mcc_ref.py    Reference model of the cache's observable behaviour
# =============================================================================

import argparse
import hashlib
import random
import sys
from collections import deque
from dataclasses import dataclass, field

# =============================================================================
# Sizes and figures
# =============================================================================

PIPES = 4
BANKS = 4
SETS = 64
WAYS = 4
SLOTS = 16
PLANES = 4
REQ_QUEUE_DEPTH = 12
MISS_QUEUE_DEPTH = 16
FILL_ENTRIES = 6

LINE_BYTES = 32
CLOCK_HZ = 900_000_000
HIT_LATENCY = 9
HIT_LATENCY_BOUND = 14
PROGRESS_FINAL = 0xFFF
ADDRESS_MASK = (1 << 40) - 1

# Edges from the grant register (edge 3) to the edge station (edge 9)
GRANT_TO_RESPONSE = 6

# =============================================================================
# Request word
# =============================================================================


@dataclass(frozen=True)
class Line:
    slot: int
    plane: int
    line_y: int
    line_x: int

    def packed(self):
        return (self.slot << 24) | (self.plane << 22) | (self.line_y << 11) | self.line_x

    @staticmethod
    def unpack(value):
        return Line((value >> 24) & 0xF, (value >> 22) & 0x3, (value >> 11) & 0x7FF, value & 0x7FF)


@dataclass(frozen=True)
class Request:
    tag: int
    line: Line


def encode_request(tag, slot, plane, line_y, line_x):
    return (tag << 28) | Line(slot, plane, line_y, line_x).packed()


def decode_request(word):
    return Request((word >> 28) & 0xFFF, Line.unpack(word & 0xFFF_FFFF))


# =============================================================================
# Bank, set and tag mapping
# =============================================================================


def bank_of(line):
    return (line.line_x ^ line.line_y) & 0x3


def set_of(line):
    return ((line.line_y & 0x7) << 3) | ((line.line_x >> 2) & 0x7)


def stored_tag(line, valid=1):
    return ((valid << 20) | (line.slot << 16) | (line.plane << 14)
            | ((line.line_y >> 3) << 6) | (line.line_x >> 5))


def tag_valid(tag):
    return (tag >> 20) & 0x1


def tag_slot(tag):
    return (tag >> 16) & 0xF


def line_of(bank, set_index, tag):
    line_y = (((tag >> 6) & 0xFF) << 3) | (set_index >> 3)
    low_x = (bank ^ line_y) & 0x3
    line_x = ((tag & 0x3F) << 5) | ((set_index & 0x7) << 2) | low_x
    return Line(tag_slot(tag), (tag >> 14) & 0x3, line_y, line_x)


def data_address(set_index, way):
    return (set_index << 2) | way


# =============================================================================
# Watermark rule
# =============================================================================


def needed_row(line, margin, chroma_vsub):
    if line.plane != 0 and chroma_vsub:
        row = 2 * line.line_y + 1
    else:
        row = line.line_y
    return row + margin


def gate_passes(progress, need):
    # need can reach 4110, so the compare is 13 bits wide and 0xFFF alone
    # releases the largest rows
    return progress == PROGRESS_FINAL or progress > need


# =============================================================================
# Figures
# =============================================================================


def hit_bandwidth_gbps(lines_per_cycle=BANKS, clock_hz=CLOCK_HZ):
    return lines_per_cycle * LINE_BYTES * clock_hz / 1e9


# =============================================================================
# Memory image
# =============================================================================


class MemoryImage:
    """Sparse 40-bit byte-addressed memory read one 32-byte line at a time.

    Lines never written hold a pattern derived from the address and the seed.
    """

    def __init__(self, seed=0):
        self.seed = seed
        self.lines = {}

    def pattern(self, address):
        digest = hashlib.sha256(f"{self.seed}:{address:010x}".encode()).digest()
        return int.from_bytes(digest, "little")

    def read_line(self, address):
        if address % LINE_BYTES:
            raise ValueError(f"line address 0x{address:x} is not 32-byte aligned")
        return self.lines.get(address, self.pattern(address))

    def write_line(self, address, data):
        if address % LINE_BYTES:
            raise ValueError(f"line address 0x{address:x} is not 32-byte aligned")
        self.lines[address] = data & ((1 << 256) - 1)


# =============================================================================
# Registers
# =============================================================================

# The low byte is the layout revision (interface specification, section 4)
ID_VALUE = 0x4D43_4303

ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x004
ADDRESS_CONTROL = 0x008
ADDRESS_PITCH = 0x00C
ADDRESS_PLANE_OFFSET = {1: 0x010, 2: 0x014, 3: 0x018}
ADDRESS_RELEASE = 0x01C
ADDRESS_ERROR_LINE = 0x020
ADDRESS_ERROR_CLEAR = 0x024
ADDRESS_SLOT_BASE = 0x100

CONTROL_RESET = 0x0000_0102
CONTROL_MASK = 0x0000_010F
PITCH_MASK = 0x00FF_FFE0
OFFSET_MASK = 0xFFFF_FFE0
BASE_HIGH_MASK = 0x0000_00FF


class Registers:
    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.control = CONTROL_RESET
        self.pitch = 0
        self.plane_offset = [0, 0, 0, 0]
        self.base_low = [0] * SLOTS
        self.base_high = [0] * SLOTS
        self.fill_error = False
        self.error_line = 0

    @property
    def margin(self):
        return self.control & 0xF

    @property
    def chroma_vsub(self):
        return (self.control >> 8) & 0x1

    def base(self, slot):
        return (self.base_high[slot] << 32) | self.base_low[slot]

    def line_address(self, line):
        address = (self.base(line.slot) + self.plane_offset[line.plane]
                   + line.line_y * self.pitch + LINE_BYTES * line.line_x)
        return address & ADDRESS_MASK

    def set_base(self, slot, address):
        self.base_low[slot] = address & OFFSET_MASK
        self.base_high[slot] = (address >> 32) & BASE_HIGH_MASK


# =============================================================================
# Pseudo-LRU
# =============================================================================


class PseudoLru:
    """Tree pseudo-LRU over four ways, three bits per set.

    Bit 0 picks the half that holds the victim (0 ways 0 and 1, 1 ways 2 and
    3). Bit 1 picks within ways 0 and 1, bit 2 within ways 2 and 3 (0 the
    lower way). An access points every bit on its path away from its way.
    The reset state 0b000 names way 0.
    """

    def __init__(self, bits=0):
        self.bits = bits

    def victim(self):
        if self.bits & 0x1:
            return 3 if self.bits & 0x4 else 2
        return 1 if self.bits & 0x2 else 0

    def touch(self, way):
        if way < 2:
            self.bits |= 0x1
            self.bits = (self.bits & ~0x2) | (0x0 if way & 1 else 0x2)
        else:
            self.bits &= ~0x1
            self.bits = (self.bits & ~0x4) | (0x0 if way & 1 else 0x4)


def choose_victim(tags, lru):
    for way, tag in enumerate(tags):
        if not tag_valid(tag):
            return way
    return lru.victim()


# =============================================================================
# Bank
# =============================================================================


@dataclass
class Pending:
    ident: int
    pipe: int
    request: Request


@dataclass
class Waiter:
    pending: Pending
    entry: object = None
    reserved: object = None


@dataclass
class FillEntry:
    line: Line
    victim: int
    install: bool = True
    filled: bool = False
    error: bool = False
    installed: bool = False
    data: int = 0
    waiters: list = field(default_factory=list)


@dataclass
class Response:
    ident: int
    pipe: int
    tag: int
    data: int
    source: str


class Bank:
    def __init__(self, cache, index):
        self.cache = cache
        self.index = index
        self.data = {}
        self.clear()

    def clear(self):
        self.tags = [[0] * WAYS for _ in range(SETS)]
        self.lru = [PseudoLru() for _ in range(SETS)]
        self.entries = [None] * FILL_ENTRIES
        self.reserved = set()
        self.miss_queue = []
        self.replays = deque()

    # Queries

    def find_entry(self, line):
        for number, entry in enumerate(self.entries):
            if entry is not None and entry.line == line:
                return number
        return None

    def free_entry(self):
        for number, entry in enumerate(self.entries):
            if entry is None and number not in self.reserved:
                return number
        return None

    def hit_way(self, line):
        wanted = stored_tag(line)
        for way, tag in enumerate(self.tags[set_of(line)]):
            if tag == wanted:
                return way
        return None

    def can_take_lookup(self):
        return len(self.miss_queue) < MISS_QUEUE_DEPTH

    def holds_slot(self, slot):
        if any(entry is not None and entry.line.slot == slot for entry in self.entries):
            return True
        return any(waiter.pending.request.line.slot == slot for waiter in self.miss_queue)

    def may_install(self, entry):
        return entry.install and not entry.error

    # Lookup

    def lookup(self, pending, waiter=None):
        line = pending.request.line
        set_index = set_of(line)

        # tag hit
        way = self.hit_way(line)
        if way is not None:
            self.lru[set_index].touch(way)
            self.finish(pending, self.data[data_address(set_index, way)], "hit", waiter)
            return "hit"

        # fill buffer
        number = self.find_entry(line)
        if number is not None and self.entries[number].filled:
            self.finish(pending, self.entries[number].data, "fill buffer", waiter)
            return "fill buffer hit"
        if number is not None:
            waiter = self.park(pending, waiter)
            waiter.entry = number
            self.entries[number].waiters.append(waiter)
            self.pass_reservation(waiter)
            return "merge"

        # miss
        waiter = self.park(pending, waiter)
        if waiter.reserved is not None:
            number = waiter.reserved
            self.reserved.discard(number)
            waiter.reserved = None
        else:
            number = self.free_entry()
        if number is None:
            return "miss without entry"
        victim = choose_victim(self.tags[set_index], self.lru[set_index])
        install = self.cache.release_slot != line.slot
        self.entries[number] = FillEntry(line, victim, install)
        self.entries[number].waiters.append(waiter)
        waiter.entry = number
        self.cache.issue_read(self.index, number, line)
        return "miss"

    def park(self, pending, waiter):
        if waiter is None:
            waiter = Waiter(pending)
            self.miss_queue.append(waiter)
        return waiter

    def finish(self, pending, data, source, waiter):
        if waiter is not None:
            self.miss_queue.remove(waiter)
            self.pass_reservation(waiter)
        self.cache.respond(pending, data, source)

    # Fill, replay and install

    def fill(self, number, data, error):
        entry = self.entries[number]
        entry.filled = True
        entry.error = error
        entry.data = data
        for waiter in entry.waiters:
            self.replays.append(waiter)

    def replay(self):
        waiter = self.replays.popleft()
        if waiter.entry is None:
            return self.lookup(waiter.pending, waiter)

        number = waiter.entry
        entry = self.entries[number]
        if not entry.installed and self.may_install(entry):
            set_index = set_of(entry.line)
            self.tags[set_index][entry.victim] = stored_tag(entry.line)
            self.data[data_address(set_index, entry.victim)] = entry.data
            self.lru[set_index].touch(entry.victim)
        entry.installed = True
        entry.waiters.remove(waiter)
        self.miss_queue.remove(waiter)
        self.cache.respond(waiter.pending, entry.data, "fill buffer")
        if not entry.waiters:
            self.entries[number] = None
            self.offer_entry(number)
        return "replay"

    # Waiters without an entry

    def offer_entry(self, number):
        for waiter in self.miss_queue:
            if waiter.entry is None and waiter.reserved is None:
                waiter.reserved = number
                self.reserved.add(number)
                self.replays.append(waiter)
                return

    def pass_reservation(self, waiter):
        if waiter.reserved is None:
            return
        number = waiter.reserved
        waiter.reserved = None
        self.reserved.discard(number)
        self.offer_entry(number)

    # Release

    def walk(self, slot):
        for set_index in range(SETS):
            for way in range(WAYS):
                tag = self.tags[set_index][way]
                if tag_valid(tag) and tag_slot(tag) == slot:
                    self.tags[set_index][way] = 0
        for entry in self.entries:
            if entry is not None and entry.line.slot == slot:
                entry.install = False


# =============================================================================
# Cache
# =============================================================================


@dataclass
class Read:
    arid: int
    address: int
    line: Line


class Cache:
    """Transaction model of the cache.

    A grant and its lookup are one step here, and the caller chooses the
    interleaving of grants, replays, read responses and register writes.
    """

    def __init__(self, memory=None):
        self.memory = memory if memory is not None else MemoryImage()
        self.registers = Registers()
        self.banks = [Bank(self, index) for index in range(BANKS)]
        self.next_ident = 0
        self.responses = []
        self.read_log = []
        self.in_reset = False
        self.reset_core_state()

    def reset_core_state(self):
        self.registers.reset_core()
        self.progress = [0] * SLOTS
        self.queues = [deque() for _ in range(PIPES)]
        self.outstanding = {}
        self.release_slot = None
        for bank in self.banks:
            bank.clear()

    # Pipe ports

    def can_accept(self, pipe):
        return not self.in_reset and len(self.queues[pipe]) < REQ_QUEUE_DEPTH

    def accept(self, pipe, word):
        if not self.can_accept(pipe):
            raise RuntimeError(f"pipe {pipe} has no credit")
        pending = Pending(self.next_ident, pipe, decode_request(word))
        self.next_ident += 1
        self.queues[pipe].append(pending)
        return pending

    def respond(self, pending, data, source):
        self.responses.append(Response(pending.ident, pending.pipe, pending.request.tag, data, source))

    def expected_data(self, line):
        return self.memory.read_line(self.registers.line_address(line))

    # Watermark gate

    def write_progress(self, writes):
        """Apply one cycle of progress writes, given as (port, word) pairs."""
        if self.in_reset:
            return
        for _, word in sorted(writes):
            slot = (word >> 12) & 0xF
            # A write to a slot under release is dropped (interface
            # specification, section 4)
            if slot == self.release_slot:
                continue
            self.progress[slot] = word & 0xFFF

    def gate_progress(self, slot):
        if slot == self.release_slot:
            return 0
        return self.progress[slot]

    def head_passes(self, pipe):
        if not self.queues[pipe]:
            return False
        line = self.queues[pipe][0].request.line
        need = needed_row(line, self.registers.margin, self.registers.chroma_vsub)
        return gate_passes(self.gate_progress(line.slot), need)

    # Allocator

    def grant(self, pipe):
        if not self.head_passes(pipe):
            return None
        line = self.queues[pipe][0].request.line
        bank = self.banks[bank_of(line)]
        if not bank.can_take_lookup():
            return None
        pending = self.queues[pipe].popleft()
        outcome = bank.lookup(pending)
        self.end_release_if_clear()
        return outcome

    def replay(self, bank_index):
        bank = self.banks[bank_index]
        if not bank.replays:
            return None
        outcome = bank.replay()
        self.end_release_if_clear()
        return outcome

    def settle(self):
        """Grant replays and gate heads until nothing can move."""
        moved = 0
        progress = True
        while progress:
            progress = False
            for bank_index in range(BANKS):
                while self.replay(bank_index):
                    moved += 1
                    progress = True
            for pipe in range(PIPES):
                while self.grant(pipe):
                    moved += 1
                    progress = True
        return moved

    # AXI read master

    def issue_read(self, bank_index, entry, line):
        arid = (bank_index << 3) | entry
        if arid in self.outstanding:
            raise RuntimeError(f"arid {arid} already outstanding")
        read = Read(arid, self.registers.line_address(line), line)
        self.outstanding[arid] = read
        self.read_log.append(read)

    def return_read(self, arid, data=None, resp=0, last=1):
        read = self.outstanding.pop(arid)
        if data is None:
            data = self.memory.read_line(read.address)
        # Every read is one beat, so a beat without rlast is an error
        # response whatever its rresp
        error = resp != 0 or not last
        if error and not self.registers.fill_error:
            self.registers.fill_error = True
            self.registers.error_line = read.line.packed()
        self.banks[arid >> 3].fill(arid & 0x7, data, error)
        return read

    # Slot release

    @property
    def release_busy(self):
        return self.release_slot is not None

    def start_release(self, slot):
        self.progress[slot] = 0
        self.release_slot = slot
        for bank in self.banks:
            bank.walk(slot)
        self.end_release_if_clear()

    def end_release_if_clear(self):
        if self.release_slot is None:
            return
        if any(bank.holds_slot(self.release_slot) for bank in self.banks):
            return
        self.release_slot = None

    # APB slave

    def apb_read(self, address):
        """Return (prdata, pslverr)."""
        address &= 0xFFC
        if address == ADDRESS_ID:
            return ID_VALUE, False
        if not self.is_core_register(address):
            return 0, True
        if self.in_reset:
            return 0, True
        registers = self.registers
        if address == ADDRESS_STATUS:
            return int(self.release_busy) | (int(registers.fill_error) << 1), False
        if address == ADDRESS_CONTROL:
            return registers.control, False
        if address == ADDRESS_PITCH:
            return registers.pitch, False
        for plane, plane_address in ADDRESS_PLANE_OFFSET.items():
            if address == plane_address:
                return registers.plane_offset[plane], False
        if address == ADDRESS_ERROR_LINE:
            return registers.error_line, False
        if address >= ADDRESS_SLOT_BASE:
            slot = (address - ADDRESS_SLOT_BASE) >> 3
            if address & 0x4:
                return registers.base_high[slot], False
            return registers.base_low[slot], False
        return 0, False

    def apb_write(self, address, value):
        """Return pslverr."""
        address &= 0xFFC
        value &= 0xFFFF_FFFF
        if address == ADDRESS_ID:
            return False
        if not self.is_core_register(address):
            return True
        if self.in_reset:
            return True
        registers = self.registers
        if address == ADDRESS_CONTROL:
            registers.control = value & CONTROL_MASK
        elif address == ADDRESS_PITCH:
            registers.pitch = value & PITCH_MASK
        elif address in ADDRESS_PLANE_OFFSET.values():
            plane = 1 + (address - ADDRESS_PLANE_OFFSET[1]) // 4
            registers.plane_offset[plane] = value & OFFSET_MASK
        elif address == ADDRESS_RELEASE:
            if self.release_busy:
                return True
            self.start_release(value & 0xF)
        elif address == ADDRESS_ERROR_CLEAR:
            if value & 0x1:
                registers.fill_error = False
                registers.error_line = 0
        elif address >= ADDRESS_SLOT_BASE:
            slot = (address - ADDRESS_SLOT_BASE) >> 3
            if address & 0x4:
                registers.base_high[slot] = value & BASE_HIGH_MASK
            else:
                registers.base_low[slot] = value & OFFSET_MASK
        return False

    @staticmethod
    def is_core_register(address):
        if ADDRESS_STATUS <= address <= ADDRESS_ERROR_CLEAR:
            return True
        return ADDRESS_SLOT_BASE <= address < ADDRESS_SLOT_BASE + 8 * SLOTS

    # Resets

    def set_core_reset(self, asserted):
        """Assert or release rst_n. Requests without a response are dropped."""
        if asserted:
            self.reset_core_state()
        self.in_reset = asserted

    def apb_reset(self):
        """An APB reset alone leaves every core-domain register as it is."""


# =============================================================================
# Hit pipeline
# =============================================================================


def schedule_hits(trace):
    """Response edges of hits that pass the gate on arrival.

    trace holds (accept_edge, pipe, bank) in acceptance order per pipe. The
    allocator grants each bank the gate stage loaded earliest, ties in
    round-robin order from a pointer that moves past the last pipe granted.
    """
    per_pipe = [[] for _ in range(PIPES)]
    for position, (accept_edge, pipe, bank) in enumerate(trace):
        per_pipe[pipe].append((accept_edge, bank, position))

    responses = [None] * len(trace)
    head = [0] * PIPES
    loaded = [None] * PIPES
    earliest = [None] * PIPES
    last_grant = [None] * PIPES
    pointer = 0

    def load(pipe):
        if head[pipe] >= len(per_pipe[pipe]):
            loaded[pipe] = None
            return
        accept_edge = per_pipe[pipe][head[pipe]][0]
        if last_grant[pipe] is None:
            loaded[pipe] = accept_edge + 1
            earliest[pipe] = accept_edge + 3
        else:
            loaded[pipe] = max(accept_edge + 1, last_grant[pipe])
            earliest[pipe] = max(accept_edge + 3, last_grant[pipe] + 1)

    for pipe in range(PIPES):
        load(pipe)

    edge = min((e for e in earliest if e is not None), default=0)
    while any(value is not None for value in loaded):
        granted = []
        for bank in range(BANKS):
            candidates = [pipe for pipe in range(PIPES)
                          if loaded[pipe] is not None
                          and earliest[pipe] <= edge
                          and per_pipe[pipe][head[pipe]][1] == bank]
            if not candidates:
                continue
            winner = min(candidates, key=lambda p: (loaded[p], (p - pointer) % PIPES))
            granted.append(winner)

        for pipe in granted:
            responses[per_pipe[pipe][head[pipe]][2]] = edge + GRANT_TO_RESPONSE
            last_grant[pipe] = edge
            head[pipe] += 1
            load(pipe)
        if granted:
            pointer = (pointer + 1 + max((p - pointer) % PIPES for p in granted)) % PIPES
        edge += 1
    return responses


# =============================================================================
# Random traffic check
# =============================================================================


class TrafficCheck:
    """Random traffic against the model with the interface's invariants.

    Requests use a small window of lines so that sets fill, entries run out
    and lines are shared between pipes.
    """

    WINDOW_SLOTS = 3
    WINDOW_X = 16
    WINDOW_Y = 8

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cache = Cache(MemoryImage(seed))
        self.accepted = {}
        self.answered = set()
        self.produced = [0] * SLOTS
        self.picture = [0] * SLOTS
        self.released = None
        self.recent = []
        self.steps = 0
        self.failures = []
        self.checked = 0
        self.setup_registers()

    def setup_registers(self):
        cache = self.cache
        cache.apb_write(ADDRESS_CONTROL, 0x100 | 2)
        cache.apb_write(ADDRESS_PITCH, 0x1_0000)
        for plane, address in ADDRESS_PLANE_OFFSET.items():
            cache.apb_write(address, plane * 0x80_0000)
        for slot in range(SLOTS):
            cache.apb_write(ADDRESS_SLOT_BASE + 8 * slot, slot * 0x400_0000)
            cache.apb_write(ADDRESS_SLOT_BASE + 8 * slot + 4, 0x12)

    def fail(self, text):
        self.failures.append(text)

    # Stimulus

    def random_word(self):
        choose = self.random.randrange
        if self.recent and self.random.random() < 0.5:
            line = self.random.choice(self.recent)
        else:
            line = Line(choose(self.WINDOW_SLOTS), choose(2), choose(self.WINDOW_Y), choose(self.WINDOW_X))
            self.recent = (self.recent + [line])[-12:]
        return encode_request(choose(4096), line.slot, line.plane, line.line_y, line.line_x)

    def new_picture(self, slot):
        self.picture[slot] += 1
        registers = self.cache.registers
        for plane in range(2):
            for line_y in range(self.WINDOW_Y):
                for line_x in range(self.WINDOW_X):
                    address = registers.line_address(Line(slot, plane, line_y, line_x))
                    data = self.random.getrandbits(256)
                    self.cache.memory.write_line(address, data)

    def step(self):
        cache = self.cache
        action = self.random.random()
        if action < 0.35:
            pipe = self.random.randrange(PIPES)
            if cache.can_accept(pipe):
                pending = cache.accept(pipe, self.random_word())
                self.accepted[pending.ident] = pending
        elif action < 0.45:
            slot = self.random.randrange(self.WINDOW_SLOTS)
            if slot != cache.release_slot:
                self.produced[slot] = min(self.produced[slot] + self.random.randrange(1, 8), 40)
                rows = PROGRESS_FINAL if self.produced[slot] >= 40 else self.produced[slot]
                cache.write_progress([(self.random.randrange(4), (slot << 12) | rows)])
        elif action < 0.65:
            cache.grant(self.random.randrange(PIPES))
        elif action < 0.80:
            cache.replay(self.random.randrange(BANKS))
        elif action < 0.97:
            if cache.outstanding:
                arid = self.random.choice(sorted(cache.outstanding))
                draw = self.random.random()
                resp = 2 if draw < 0.03 else 0
                last = 0 if 0.02 <= draw < 0.05 else 1
                cache.return_read(arid, resp=resp, last=last)
        elif not cache.release_busy and self.random.random() < 0.1:
            self.released = self.random.randrange(self.WINDOW_SLOTS)
            cache.apb_write(ADDRESS_RELEASE, self.released)
            self.produced[self.released] = 0
        self.after_step()

    # Checks

    def after_step(self):
        cache = self.cache
        for response in cache.responses:
            self.check_response(response)
        cache.responses.clear()

        if self.released is not None and not cache.release_busy:
            slot = self.released
            self.released = None
            for bank in cache.banks:
                for tags in bank.tags:
                    if any(tag_valid(tag) and tag_slot(tag) == slot for tag in tags):
                        self.fail(f"slot {slot} still cached after its release")
            self.new_picture(slot)

        lines_in_flight = set()
        for read in cache.outstanding.values():
            key = (read.arid >> 3, read.line)
            if key in lines_in_flight:
                self.fail(f"second read of {read.line} while one is outstanding")
            lines_in_flight.add(key)
        self.steps += 1
        if self.steps % 64:
            return
        for bank in cache.banks:
            if len(bank.miss_queue) > MISS_QUEUE_DEPTH:
                self.fail(f"bank {bank.index} miss queue overflow")
            for set_index, tags in enumerate(bank.tags):
                valid = [tag for tag in tags if tag_valid(tag)]
                if len(valid) != len(set(valid)):
                    self.fail(f"bank {bank.index} set {set_index} holds one line twice")

    def check_response(self, response):
        pending = self.accepted.get(response.ident)
        if pending is None:
            self.fail(f"response to no request {response.ident}")
            return
        if response.ident in self.answered:
            self.fail(f"second response to request {response.ident}")
            return
        self.answered.add(response.ident)
        if response.tag != pending.request.tag or response.pipe != pending.pipe:
            self.fail(f"request {response.ident} answered with the wrong tag or pipe")
        if response.data != self.cache.expected_data(pending.request.line):
            self.fail(f"request {response.ident} {pending.request.line} returned the wrong line")
        self.checked += 1

    def run(self, steps):
        for _ in range(steps):
            self.step()
        self.drain()
        return self.failures

    def drain(self):
        cache = self.cache
        for _ in range(10_000):
            for slot in range(self.WINDOW_SLOTS):
                if slot != cache.release_slot:
                    cache.write_progress([(0, (slot << 12) | PROGRESS_FINAL)])
            cache.settle()
            for arid in sorted(cache.outstanding):
                cache.return_read(arid)
            cache.settle()
            self.after_step()
            if not cache.outstanding and not any(cache.queues) and not cache.release_busy:
                break
        missing = set(self.accepted) - self.answered
        if missing:
            self.fail(f"{len(missing)} requests never answered")


# =============================================================================
# Self-test
# =============================================================================


def self_test(seeds, steps):
    failures = []

    # figures
    if abs(hit_bandwidth_gbps() - 115.2) > 1e-9:
        failures.append("hit bandwidth is not 115.2 GB/s")
    trace = [(edge, pipe, (pipe + edge) % BANKS) for edge in range(64) for pipe in range(PIPES)]
    latency = max(response - trace[i][0] for i, response in enumerate(schedule_hits(trace)))
    if latency != HIT_LATENCY:
        failures.append(f"conflict-free hit latency {latency}, not {HIT_LATENCY}")

    # mapping round trip
    for line_y in range(0, 2048, 7):
        for line_x in range(0, 2048, 13):
            line = Line(line_y & 0xF, line_y & 0x3, line_y, line_x)
            back = line_of(bank_of(line), set_of(line), stored_tag(line))
            if back != line:
                failures.append(f"mapping of {line} does not invert")

    # random traffic
    checked = 0
    for seed in seeds:
        check = TrafficCheck(seed)
        failures += [f"seed {seed}: {text}" for text in check.run(steps)]
        checked += check.checked
    return failures, checked


def main():
    parser = argparse.ArgumentParser(description="Tarnow-MCC reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--seed", type=int, action="append", help="random traffic seed (repeatable)")
    parser.add_argument("--steps", type=int, default=20_000, help="random steps per seed")
    parser.add_argument("--figures", action="store_true", help="print the hit latency and bandwidth")
    arguments = parser.parse_args()

    if arguments.figures:
        print(f"FIGURE hit_latency {HIT_LATENCY}")
        print(f"FIGURE hit_gbps {hit_bandwidth_gbps():.1f}")

    if arguments.selftest or arguments.seed:
        seeds = arguments.seed or [1, 2, 3]
        failures, checked = self_test(seeds, arguments.steps)
        for text in failures[:20]:
            print(f"FAIL {text}")
        print(f"{checked} responses checked over seeds {seeds}")
        print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
        return 1 if failures else 0

    if not arguments.figures:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
