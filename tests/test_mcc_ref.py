# =============================================================================
# test_mcc_ref.py    Hand-worked cases for the reference model
# =============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

MODEL_DIR = Path(__file__).resolve().parent.parent / "model"
sys.path.insert(0, str(MODEL_DIR))

import mcc_ref as ref  # noqa: E402
from mcc_ref import Cache, Line, MemoryImage, encode_request  # noqa: E402

# =============================================================================
# Common functions
# =============================================================================


def make_cache(margin=0, chroma_vsub=1):
    cache = Cache(MemoryImage(seed=7))
    assert not cache.apb_write(ref.ADDRESS_CONTROL, (chroma_vsub << 8) | margin)
    assert not cache.apb_write(ref.ADDRESS_PITCH, 0x1_0000)
    for slot in range(ref.SLOTS):
        assert not cache.apb_write(ref.ADDRESS_SLOT_BASE + 8 * slot, slot * 0x100_0000)
    for slot in range(ref.SLOTS):
        cache.write_progress([(0, (slot << 12) | ref.PROGRESS_FINAL)])
    return cache


def fetch(cache, pipe, line, tag=0):
    word = encode_request(tag, line.slot, line.plane, line.line_y, line.line_x)
    return cache.accept(pipe, word)


def answers(cache):
    return {response.ident: response for response in cache.responses}


def reads_of(cache, line):
    return [read for read in cache.read_log if read.line == line]


def serve_reads(cache):
    for arid in sorted(cache.outstanding):
        cache.return_read(arid)
    cache.settle()


# Lines of bank 0, set 0 that differ only in their tag
SET_ZERO = [Line(1, 0, 0, 32 * i) for i in range(6)]

# =============================================================================
# Request word and mapping
# =============================================================================


def test_request_word_fields():
    word = encode_request(0xABC, 5, 1, 567, 1234)
    assert word == (0xABC << 28) | (5 << 24) | (1 << 22) | (567 << 11) | 1234
    request = ref.decode_request(word)
    assert request.tag == 0xABC
    assert request.line == Line(5, 1, 567, 1234)


def test_mapping_worked_example():
    # line_x 1234 = 0b100_1101_0010, line_y 567 = 0b010_0011_0111
    line = Line(5, 1, 567, 1234)
    assert ref.bank_of(line) == 0b10 ^ 0b11
    assert ref.set_of(line) == (0b111 << 3) | 0b100
    assert ref.set_of(line) == 60
    assert ref.stored_tag(line) == 0x1551A6
    assert ref.data_address(60, 3) == 243


def test_mapping_small_cases():
    assert (ref.bank_of(Line(0, 0, 0, 0)), ref.set_of(Line(0, 0, 0, 0))) == (0, 0)
    assert (ref.bank_of(Line(0, 0, 3, 5)), ref.set_of(Line(0, 0, 3, 5))) == (2, 25)
    assert (ref.bank_of(Line(0, 0, 0, 4)), ref.set_of(Line(0, 0, 0, 4))) == (0, 1)


def test_neighbours_fall_in_different_banks():
    for base_y in range(0, 16):
        for base_x in range(0, 16):
            row = {ref.bank_of(Line(0, 0, base_y, base_x + i)) for i in range(4)}
            column = {ref.bank_of(Line(0, 0, base_y + i, base_x)) for i in range(4)}
            assert row == column == {0, 1, 2, 3}


def test_stored_tag_uses_21_bits_and_inverts():
    largest = Line(15, 3, 2047, 2047)
    assert ref.stored_tag(largest) == (1 << 21) - 1
    for line in [largest, Line(5, 1, 567, 1234), Line(0, 2, 8, 33), Line(9, 0, 1079, 1919)]:
        assert ref.line_of(ref.bank_of(line), ref.set_of(line), ref.stored_tag(line)) == line


# =============================================================================
# Watermark rule
# =============================================================================


def test_need_luma_and_chroma():
    assert ref.needed_row(Line(0, 0, 10, 0), margin=3, chroma_vsub=1) == 13
    assert ref.needed_row(Line(0, 1, 10, 0), margin=3, chroma_vsub=1) == 24
    assert ref.needed_row(Line(0, 2, 10, 0), margin=3, chroma_vsub=0) == 13
    assert not ref.gate_passes(13, 13)
    assert ref.gate_passes(14, 13)
    assert not ref.gate_passes(24, 24)
    assert ref.gate_passes(25, 24)


def test_need_beyond_twelve_bits():
    need = ref.needed_row(Line(0, 3, 2047, 0), margin=15, chroma_vsub=1)
    assert need == 4110
    assert not ref.gate_passes(0xFFE, need)
    assert ref.gate_passes(ref.PROGRESS_FINAL, need)


@pytest.mark.parametrize("plane", [0, 1, 2, 3])
def test_bottom_row_of_4320_row_picture(plane):
    # 4320 sample rows are 1080 luma line rows, 540 chroma line rows at 4:2:0
    margin = 2
    last_y = 1079 if plane == 0 else 539
    cache = make_cache(margin=margin, chroma_vsub=1)
    assert ref.needed_row(Line(4, plane, last_y, 0), margin, 1) == 1081

    cache.write_progress([(0, (4 << 12) | 1080)])
    bottom = fetch(cache, 0, Line(4, plane, last_y, 17))
    behind = fetch(cache, 0, Line(4, plane, 0, 17))
    other = fetch(cache, 1, Line(4, plane, 0, 18))
    cache.settle()
    serve_reads(cache)
    assert set(answers(cache)) == {other.ident}

    cache.write_progress([(2, (4 << 12) | ref.PROGRESS_FINAL)])
    cache.settle()
    serve_reads(cache)
    assert set(answers(cache)) == {bottom.ident, behind.ident, other.ident}


def test_bottom_row_of_444_chroma():
    assert ref.needed_row(Line(4, 1, 1079, 0), margin=2, chroma_vsub=0) == 1081


def test_control_reset_value():
    cache = Cache()
    assert ref.CONTROL_RESET == 0x0000_0102
    assert cache.apb_read(ref.ADDRESS_CONTROL) == (0x102, False)
    assert cache.registers.margin == 2
    assert cache.registers.chroma_vsub == 1


def reset_to_control_default(cache, kind):
    """Write CONTROL away from its reset value, then apply one kind of reset."""
    assert not cache.apb_write(ref.ADDRESS_CONTROL, 0x00F)
    if kind == "core":
        cache.set_core_reset(True)
        cache.set_core_reset(False)
    else:
        cache.apb_reset()
        cache.set_core_reset(True)
        cache.set_core_reset(False)
    assert not cache.apb_write(ref.ADDRESS_PITCH, 0x1_0000)
    for slot in range(ref.SLOTS):
        assert not cache.apb_write(ref.ADDRESS_SLOT_BASE + 8 * slot, slot * 0x100_0000)


# plane 0 needs line_y + 2, a chroma plane 2 * line_y + 1 + 2 with CHROMA_VSUB 1
@pytest.mark.parametrize("kind", ["core", "both"])
@pytest.mark.parametrize("plane, line_y, need", [(0, 38, 40), (1, 19, 41), (3, 20, 43)])
def test_fetch_before_control_write_waits_for_reset_margin(kind, plane, line_y, need):
    cache = Cache(MemoryImage(seed=3))
    reset_to_control_default(cache, kind)
    assert cache.apb_read(ref.ADDRESS_CONTROL) == (0x102, False)
    line = Line(5, plane, line_y, 6)
    slot_rows = 5 << 12

    waiting = fetch(cache, 0, line)
    for rows in (0, line_y + 1, need):
        cache.write_progress([(1, slot_rows | rows)])
        cache.settle()
        assert not cache.outstanding and not cache.responses

    cache.write_progress([(1, slot_rows | (need + 1))])
    cache.settle()
    assert [read.line for read in cache.outstanding.values()] == [line]
    serve_reads(cache)
    assert answers(cache)[waiting.ident].data == cache.expected_data(line)

    # the cached line waits at the gate as a hit does
    cache.write_progress([(1, slot_rows | need)])
    again = fetch(cache, 2, line)
    cache.settle()
    assert again.ident not in answers(cache)
    cache.write_progress([(2, slot_rows | (need + 1))])
    cache.settle()
    assert answers(cache)[again.ident].source == "hit"
    assert len(reads_of(cache, line)) == 1


def test_id_reads_layout_revision():
    cache = Cache()
    assert ref.ID_VALUE == 0x4D43_4303
    assert cache.apb_read(ref.ADDRESS_ID) == (0x4D43_4303, False)
    assert not cache.apb_write(ref.ADDRESS_ID, 0xFFFF_FFFF)
    assert cache.apb_read(ref.ADDRESS_ID) == (0x4D43_4303, False)
    cache.set_core_reset(True)
    assert cache.apb_read(ref.ADDRESS_ID) == (0x4D43_4303, False)
    cache.set_core_reset(False)
    cache.apb_reset()
    assert cache.apb_read(ref.ADDRESS_ID)[0] & 0xFF == 0x03


def test_apb_reset_alone_keeps_written_control():
    cache = Cache()
    assert not cache.apb_write(ref.ADDRESS_CONTROL, 0x00F)
    cache.apb_reset()
    assert cache.apb_read(ref.ADDRESS_CONTROL) == (0x00F, False)


def test_progress_same_cycle_higher_port_wins():
    cache = make_cache()
    cache.write_progress([(3, (2 << 12) | 40), (1, (2 << 12) | 90)])
    assert cache.progress[2] == 40


# =============================================================================
# Address formula and registers
# =============================================================================


def test_address_formula_worked_example():
    cache = Cache()
    assert not cache.apb_write(ref.ADDRESS_SLOT_BASE + 8 * 3, 0x3456_7800)
    assert not cache.apb_write(ref.ADDRESS_SLOT_BASE + 8 * 3 + 4, 0x12)
    assert not cache.apb_write(ref.ADDRESS_PLANE_OFFSET[2], 0x0100_0000)
    assert not cache.apb_write(ref.ADDRESS_PITCH, 0x1_0000)
    cache.write_progress([(0, (3 << 12) | ref.PROGRESS_FINAL)])

    fetch(cache, 0, Line(3, 2, 100, 7))
    cache.settle()
    (read,) = cache.outstanding.values()
    assert read.address == 0x12_35BA_78E0
    assert read.arid == (3 << 3) | 0


def test_address_wraps_at_40_bits():
    registers = ref.Registers()
    registers.set_base(0, 0xFF_FFFF_FFE0)
    assert registers.line_address(Line(0, 0, 0, 1)) == 0


def test_register_masks_and_map():
    cache = Cache()
    assert not cache.apb_write(ref.ADDRESS_PITCH, 0xFFFF_FFFF)
    assert cache.apb_read(ref.ADDRESS_PITCH) == (0x00FF_FFE0, False)
    assert not cache.apb_write(ref.ADDRESS_PLANE_OFFSET[1], 0xFFFF_FFFF)
    assert cache.apb_read(ref.ADDRESS_PLANE_OFFSET[1]) == (0xFFFF_FFE0, False)
    assert not cache.apb_write(ref.ADDRESS_SLOT_BASE + 4, 0xFFFF_FFFF)
    assert cache.apb_read(ref.ADDRESS_SLOT_BASE + 4) == (0xFF, False)
    assert cache.apb_read(ref.ADDRESS_ID) == (0x4D43_4303, False)
    assert cache.apb_read(ref.ADDRESS_RELEASE) == (0, False)
    assert cache.apb_read(0x028)[1]
    assert cache.apb_write(0x180, 1)


# =============================================================================
# Figures
# =============================================================================


def test_hit_bandwidth_arithmetic():
    assert ref.hit_bandwidth_gbps() == pytest.approx(4 * 32 * 0.9)
    assert ref.hit_bandwidth_gbps() == pytest.approx(115.2)


def test_conflict_free_hits_return_after_nine_cycles():
    trace = [(edge, pipe, (pipe + edge) % 4) for edge in range(32) for pipe in range(4)]
    edges = ref.schedule_hits(trace)
    assert [edge - trace[i][0] for i, edge in enumerate(edges)] == [ref.HIT_LATENCY] * len(trace)
    per_edge = {}
    for edge in edges:
        per_edge[edge] = per_edge.get(edge, 0) + 1
    assert set(per_edge.values()) == {4}
    assert ref.HIT_LATENCY <= ref.HIT_LATENCY_BOUND


def test_bank_conflict_oldest_first():
    # pipe 0 wins the tie at edge 3, so pipe 1 has waited longest at edge 4
    trace = [(0, 0, 2), (0, 1, 2), (1, 0, 2)]
    assert ref.schedule_hits(trace) == [9, 10, 11]


def test_bank_conflict_round_robin_ties():
    # after pipes 0 and 1 the pointer stands at pipe 2, so pipe 3 wins the next tie
    trace = [(0, 0, 1), (0, 1, 1), (5, 0, 3), (5, 3, 3)]
    assert ref.schedule_hits(trace) == [9, 10, 15, 14]


# =============================================================================
# Hit, miss and victim choice
# =============================================================================


def test_pseudo_lru_sequence():
    lru = ref.PseudoLru()
    assert lru.victim() == 0
    lru.touch(0)
    assert lru.victim() == 2
    lru.touch(2)
    assert lru.victim() == 1
    lru.touch(1)
    assert lru.victim() == 3
    lru.touch(3)
    assert lru.victim() == 0


def test_invalid_way_first_then_pseudo_lru():
    cache = make_cache()
    for line in SET_ZERO[:4]:
        fetch(cache, 0, line)
        cache.settle()
        serve_reads(cache)
    assert [ref.tag_valid(tag) for tag in cache.banks[0].tags[0]] == [1, 1, 1, 1]
    assert cache.banks[0].tags[0] == [ref.stored_tag(line) for line in SET_ZERO[:4]]

    fetch(cache, 0, SET_ZERO[0])
    cache.settle()
    assert cache.responses[-1].source == "hit"

    fetch(cache, 0, SET_ZERO[4])
    cache.settle()
    serve_reads(cache)
    assert cache.banks[0].tags[0][2] == ref.stored_tag(SET_ZERO[4])

    before = len(cache.read_log)
    for line in (SET_ZERO[0], SET_ZERO[1], SET_ZERO[3]):
        fetch(cache, 0, line)
    cache.settle()
    assert len(cache.read_log) == before
    fetch(cache, 0, SET_ZERO[2])
    cache.settle()
    assert len(cache.read_log) == before + 1


def test_victim_is_chosen_at_allocation():
    cache = make_cache()
    for line in SET_ZERO[:4]:
        fetch(cache, 0, line)
        cache.settle()
        serve_reads(cache)

    fetch(cache, 0, SET_ZERO[4])
    cache.settle()
    assert cache.banks[0].entries[0].victim == 0

    # a hit on the victim before the fill moves the pseudo-LRU away from it
    fetch(cache, 1, SET_ZERO[0])
    cache.settle()
    assert cache.responses[-1].source == "hit"
    serve_reads(cache)
    assert cache.banks[0].tags[0][0] == ref.stored_tag(SET_ZERO[4])


def test_release_frees_ways_before_live_lines_are_evicted():
    cache = make_cache()
    lines = [Line(1, 0, 0, 0), Line(1, 0, 0, 32), Line(2, 0, 0, 64), Line(2, 0, 0, 96)]
    for line in lines:
        fetch(cache, 0, line)
        cache.settle()
        serve_reads(cache)
    assert not cache.apb_write(ref.ADDRESS_RELEASE, 1)
    assert not cache.release_busy
    assert [ref.tag_valid(tag) for tag in cache.banks[0].tags[0]] == [0, 0, 1, 1]

    fetch(cache, 0, Line(2, 0, 0, 128))
    cache.settle()
    serve_reads(cache)
    assert cache.banks[0].tags[0][0] == ref.stored_tag(Line(2, 0, 0, 128))

    before = len(cache.read_log)
    fetch(cache, 0, lines[2])
    fetch(cache, 0, lines[3])
    cache.settle()
    assert len(cache.read_log) == before


# =============================================================================
# Fill buffer
# =============================================================================


def test_one_read_serves_every_waiter():
    cache = make_cache()
    line = Line(0, 0, 5, 9)
    first = fetch(cache, 0, line, tag=1)
    second = fetch(cache, 2, line, tag=2)
    cache.settle()
    assert len(cache.outstanding) == 1

    (arid,) = cache.outstanding
    cache.return_read(arid)
    third = fetch(cache, 3, line, tag=3)
    cache.grant(3)
    assert cache.responses[-1].source == "fill buffer"
    cache.settle()

    expected = cache.expected_data(line)
    got = answers(cache)
    assert {got[p.ident].data for p in (first, second, third)} == {expected}
    assert len(reads_of(cache, line)) == 1

    fetch(cache, 1, line, tag=4)
    cache.settle()
    assert cache.responses[-1].source == "hit"
    assert len(reads_of(cache, line)) == 1


def test_seventh_miss_waits_and_keeps_its_reservation():
    cache = make_cache()
    lines = [Line(0, 0, 8 * i, 0) for i in range(8)]
    for line in lines[:7]:
        fetch(cache, 0, line)
    cache.settle()
    bank = cache.banks[0]
    assert len(cache.outstanding) == 6
    assert [waiter.entry for waiter in bank.miss_queue][6] is None

    cache.return_read(0)
    assert cache.replay(0) == "replay"
    assert bank.reserved == {0}

    # a new lookup may not take the entry reserved for the seventh miss
    fetch(cache, 1, lines[7])
    assert cache.grant(1) == "miss without entry"
    assert cache.replay(0) == "miss"
    assert cache.outstanding[0].line == lines[6]

    for _ in range(3):
        serve_reads(cache)
    assert len(cache.responses) == 8
    assert [read.line for read in cache.read_log] == lines


# =============================================================================
# Release and errors
# =============================================================================


def test_fill_in_flight_during_release_is_not_installed():
    cache = make_cache()
    line = Line(4, 0, 3, 3)
    old = cache.expected_data(line)
    first = fetch(cache, 0, line)
    cache.settle()

    assert not cache.apb_write(ref.ADDRESS_RELEASE, 4)
    assert cache.apb_read(ref.ADDRESS_STATUS) == (0x1, False)
    assert cache.apb_write(ref.ADDRESS_RELEASE, 5)
    assert cache.progress[4] == 0

    serve_reads(cache)
    assert answers(cache)[first.ident].data == old
    assert cache.apb_read(ref.ADDRESS_STATUS) == (0x0, False)
    assert all(not ref.tag_valid(tag) for tag in cache.banks[ref.bank_of(line)].tags[ref.set_of(line)])

    new = old ^ ((1 << 256) - 1)
    cache.memory.write_line(cache.registers.line_address(line), new)
    second = fetch(cache, 1, line)
    cache.settle()
    assert second.ident not in answers(cache)
    cache.write_progress([(0, (4 << 12) | 10)])
    cache.settle()
    serve_reads(cache)
    assert answers(cache)[second.ident].data == new
    assert len(reads_of(cache, line)) == 2


def test_stale_install_is_seen_without_the_release_mark():
    class CarelessBank(ref.Bank):
        def may_install(self, entry):
            return not entry.error

    cache = make_cache()
    cache.banks = [CarelessBank(cache, index) for index in range(ref.BANKS)]
    line = Line(4, 0, 3, 3)
    old = cache.expected_data(line)
    fetch(cache, 0, line)
    cache.settle()
    cache.apb_write(ref.ADDRESS_RELEASE, 4)
    serve_reads(cache)
    cache.memory.write_line(cache.registers.line_address(line), ~old & ((1 << 256) - 1))
    cache.write_progress([(0, (4 << 12) | 10)])
    stale = fetch(cache, 1, line)
    cache.settle()
    assert answers(cache)[stale.ident].data == old


def test_progress_during_release_is_dropped():
    cache = make_cache()
    fetch(cache, 0, Line(6, 0, 0, 0))
    cache.settle()
    cache.apb_write(ref.ADDRESS_RELEASE, 6)
    cache.write_progress([(0, (6 << 12) | 50)])
    assert cache.progress[6] == 0
    waiting = fetch(cache, 1, Line(6, 0, 1, 0))
    cache.settle()
    assert waiting.ident not in answers(cache)
    serve_reads(cache)
    assert not cache.release_busy
    serve_reads(cache)
    # the slot stays closed until progress is written after the release
    assert waiting.ident not in answers(cache)
    cache.write_progress([(0, (6 << 12) | 50)])
    cache.settle()
    serve_reads(cache)
    serve_reads(cache)
    assert waiting.ident in answers(cache)


def test_error_response_is_returned_and_not_cached():
    cache = make_cache()
    line = Line(2, 1, 7, 9)
    first = fetch(cache, 0, line)
    cache.settle()
    (arid,) = cache.outstanding
    cache.return_read(arid, data=0x5A5A, resp=2)
    cache.settle()
    assert answers(cache)[first.ident].data == 0x5A5A
    assert cache.apb_read(ref.ADDRESS_STATUS) == (0x2, False)
    assert cache.apb_read(ref.ADDRESS_ERROR_LINE) == (line.packed(), False)

    # only the first error is recorded
    other = Line(2, 1, 7, 10)
    fetch(cache, 0, other)
    second = fetch(cache, 0, line)
    cache.settle()
    assert len(reads_of(cache, line)) == 2
    order = sorted(cache.outstanding, key=lambda arid: cache.outstanding[arid].line == other)
    for arid in order:
        cache.return_read(arid, resp=3)
    cache.settle()
    assert cache.apb_read(ref.ADDRESS_ERROR_LINE) == (line.packed(), False)
    assert second.ident in answers(cache)

    assert not cache.apb_write(ref.ADDRESS_ERROR_CLEAR, 1)
    assert cache.apb_read(ref.ADDRESS_STATUS) == (0x0, False)
    assert cache.apb_read(ref.ADDRESS_ERROR_LINE) == (0, False)


# rresp 0 is OKAY, 2 SLVERR
@pytest.mark.parametrize("resp", [0, 2])
def test_beat_without_rlast_is_an_error_response(resp):
    cache = make_cache()
    line = Line(1, 0, 5, 9)
    good = Line(1, 0, 5, 41)
    assert (ref.bank_of(good), ref.set_of(good)) == (ref.bank_of(line), ref.set_of(line))
    waiters = [fetch(cache, pipe, line, tag=pipe) for pipe in range(3)]
    beside = fetch(cache, 3, good, tag=3)
    cache.settle()
    assert len(cache.outstanding) == 2

    arid = next(arid for arid, read in cache.outstanding.items() if read.line == line)
    cache.return_read(arid, data=0x5A5A, resp=resp, last=0)
    serve_reads(cache)
    got = answers(cache)
    assert [got[pending.ident].data for pending in waiters] == [0x5A5A] * 3
    assert got[beside.ident].data == cache.expected_data(good)
    assert cache.apb_read(ref.ADDRESS_STATUS) == (0x2, False)
    assert cache.apb_read(ref.ADDRESS_ERROR_LINE) == (line.packed(), False)

    # the good line of the same set is cached, the other one misses again
    tags = cache.banks[ref.bank_of(line)].tags[ref.set_of(line)]
    assert ref.stored_tag(good) in tags
    assert ref.stored_tag(line) not in tags
    fetch(cache, 3, good, tag=4)
    cache.settle()
    assert cache.responses[-1].source == "hit"
    again = fetch(cache, 0, line, tag=5)
    cache.settle()
    assert len(reads_of(cache, line)) == 2
    serve_reads(cache)
    assert answers(cache)[again.ident].data == cache.expected_data(line)
    fetch(cache, 1, line, tag=6)
    cache.settle()
    assert cache.responses[-1].source == "hit"
    assert len(reads_of(cache, line)) == 2


def test_later_beat_without_rlast_keeps_the_first_error_line():
    cache = make_cache()
    first = Line(2, 1, 7, 9)
    second = Line(2, 1, 11, 6)
    fetch(cache, 0, first)
    cache.settle()
    (arid,) = cache.outstanding
    cache.return_read(arid, resp=0, last=0)
    cache.settle()
    fetch(cache, 1, second)
    cache.settle()
    (arid,) = cache.outstanding
    cache.return_read(arid, resp=2, last=0)
    cache.settle()
    assert cache.apb_read(ref.ADDRESS_ERROR_LINE) == (first.packed(), False)

    # ERROR_CLEAR acts on bit 0 only, and the next error is recorded anew
    assert not cache.apb_write(ref.ADDRESS_ERROR_CLEAR, 0xFFFF_FFFE)
    assert cache.apb_read(ref.ADDRESS_STATUS) == (0x2, False)
    assert not cache.apb_write(ref.ADDRESS_ERROR_CLEAR, 1)
    assert cache.apb_read(ref.ADDRESS_STATUS) == (0x0, False)
    fetch(cache, 2, second)
    cache.settle()
    (arid,) = cache.outstanding
    cache.return_read(arid, resp=0, last=0)
    cache.settle()
    assert cache.apb_read(ref.ADDRESS_STATUS) == (0x2, False)
    assert cache.apb_read(ref.ADDRESS_ERROR_LINE) == (second.packed(), False)


def test_beat_with_rlast_and_okay_sets_no_error():
    cache = make_cache()
    line = Line(3, 2, 4, 4)
    fetch(cache, 0, line)
    cache.settle()
    (arid,) = cache.outstanding
    cache.return_read(arid, resp=0, last=1)
    cache.settle()
    assert cache.apb_read(ref.ADDRESS_STATUS) == (0x0, False)
    fetch(cache, 1, line)
    cache.settle()
    assert cache.responses[-1].source == "hit"


# =============================================================================
# Resets
# =============================================================================


def test_core_reset_clears_tags_registers_and_requests():
    cache = make_cache(margin=5)
    line = Line(0, 0, 1, 1)
    fetch(cache, 0, line)
    cache.settle()
    serve_reads(cache)
    dropped = fetch(cache, 0, Line(0, 0, 2, 2))
    cache.settle()

    cache.set_core_reset(True)
    assert cache.apb_read(ref.ADDRESS_CONTROL) == (0, True)
    assert cache.apb_write(ref.ADDRESS_PITCH, 0x40)
    assert cache.apb_read(ref.ADDRESS_ID) == (0x4D43_4303, False)
    assert not cache.can_accept(0)
    cache.set_core_reset(False)

    assert cache.apb_read(ref.ADDRESS_CONTROL) == (0x102, False)
    assert not cache.outstanding
    assert cache.progress == [0] * ref.SLOTS
    cache.responses.clear()
    cache.write_progress([(0, ref.PROGRESS_FINAL)])
    fetch(cache, 0, line)
    cache.settle()
    assert len(cache.outstanding) == 1
    serve_reads(cache)
    assert all(response.ident != dropped.ident for response in cache.responses)


def test_apb_reset_alone_keeps_core_state():
    cache = make_cache(margin=3)
    line = Line(0, 0, 4, 4)
    pending = fetch(cache, 2, line)
    cache.settle()
    cache.apb_reset()
    assert cache.apb_read(ref.ADDRESS_CONTROL) == (0x103, False)
    assert cache.apb_read(ref.ADDRESS_PITCH) == (0x1_0000, False)
    serve_reads(cache)
    assert answers(cache)[pending.ident].data == cache.expected_data(line)


# =============================================================================
# Ordering under random traffic
# =============================================================================


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_random_traffic_answers_every_request_once(seed):
    check = ref.TrafficCheck(seed)
    assert check.run(6000) == []
    assert check.checked == len(check.accepted) > 0


def test_hits_of_one_pipe_return_in_order():
    cache = make_cache()
    lines = [Line(0, 0, 0, x) for x in range(8)]
    for line in lines:
        fetch(cache, 0, line)
    cache.settle()
    serve_reads(cache)
    cache.responses.clear()
    pendings = [fetch(cache, 0, line, tag=i) for i, line in enumerate(lines)]
    cache.settle()
    assert [response.ident for response in cache.responses] == [p.ident for p in pendings]
    assert {response.source for response in cache.responses} == {"hit"}


def test_command_line_selftest():
    result = subprocess.run(
        [sys.executable, str(MODEL_DIR / "mcc_ref.py"), "--selftest", "--steps", "2000", "--figures"],
        capture_output=True, text=True, check=False)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "FIGURE hit_gbps 115.2" in result.stdout
