import random

import numpy as np
import pytest

from vrf_model import (DECODE_TO_CROSSBAR, FULL_MASK, LR_CREDITS, LR_DECISION_TO_WRITE, NO_SOURCE,
                       PAIR_CREDITS, SCALAR, SELECT_TO_CROSSBAR, STARVE_CYCLES, WAVES, LoadReturn, Pair, Source,
                       VrfModel, crossbar_plan, four_pair_case, is_legal, read_groups, sustained_stream, vreg)

# directed cases start once the reset credit grant (one per cycle) is over
BASE = 200


def run(programs, **options):
    model = VrfModel(programs, **options).run()
    assert model.errors == []
    assert model.register_mismatches() == []
    return model


def data(seed):
    return np.random.default_rng(seed).integers(0, 1 << 32, 32, dtype=np.uint32)


def producer(wave=0, xdst=5, ydst=10, xsrc=(SCALAR, NO_SOURCE, NO_SOURCE),
             ysrc=(SCALAR, NO_SOURCE, NO_SOURCE), mask=FULL_MASK):
    return Pair(wave, 3, 4, xdst, ydst, xsrc, ysrc, 0x1234, mask, not_before=BASE)


def reader(reg, offset, wave=0, mask=FULL_MASK, extra=NO_SOURCE):
    return Pair(wave, 7, 0, 23, 0, (vreg(reg), extra, SCALAR), (NO_SOURCE,) * 3, 0x55, mask,
                not_before=BASE + offset)


def load(reg, mask=0x00FF00FF, seed=1, wave=0):
    return LoadReturn(wave, reg, mask, data(seed), not_before=BASE)


# pair format

def test_pair_word_fields():
    pair = Pair(3, 0x2A, 0x15, 17, 6, (vreg(1), SCALAR, NO_SOURCE), (vreg(30), vreg(7), Source(3, 9)),
                0xDEADBEEF, 0x0F0F00FF)
    word = pair.encode()
    assert word & 0x3F == 0x2A
    assert (word >> 6) & 0x3F == 0x15
    assert (word >> 12) & 0x1F == 17
    assert (word >> 17) & 0x1F == 6
    assert (word >> 22) & 0x7F == 0b0100001
    assert (word >> 29) & 0x7F == 0b1000000
    assert (word >> 43) & 0x7F == 0b0111110
    assert (word >> 57) & 0x7F == 0b1101001
    assert (word >> 64) & 0xFFFFFFFF == 0xDEADBEEF
    assert word >> 96 == 0x0F0F00FF
    assert word < 1 << 128
    assert Pair.decode(word, 3) == pair


def test_kind_three_reads_nothing():
    assert read_groups([Source(3, 4), vreg(0)]) == [[0], [], [], []]


# legality and split

ILLEGAL = {
    "one bank across X and Y": ((vreg(0), vreg(1), SCALAR), (vreg(4), vreg(2), NO_SOURCE), [1, 1]),
    "two of one bank in X": ((vreg(0), vreg(4), vreg(1)), (vreg(2), NO_SOURCE, NO_SOURCE), [2, 1]),
    "three of one bank in X": ((vreg(0), vreg(4), vreg(8)), (vreg(1), NO_SOURCE, NO_SOURCE), [3, 1]),
    "two of one bank in Y": ((vreg(1), NO_SOURCE, NO_SOURCE), (vreg(2), vreg(6), SCALAR), [1, 2]),
    "three of one bank in Y": ((SCALAR, NO_SOURCE, NO_SOURCE), (vreg(3), vreg(7), vreg(11)), [1, 3]),
    "two banks doubled": ((vreg(0), vreg(5), NO_SOURCE), (vreg(4), vreg(1), NO_SOURCE), [1, 1]),
    "two of one bank in each": ((vreg(0), vreg(4), NO_SOURCE), (vreg(1), vreg(5), NO_SOURCE), [2, 2]),
}
LEGAL = {
    "one per bank": ((vreg(0), vreg(1), vreg(2)), (vreg(3), SCALAR, NO_SOURCE)),
    "register shared by X and Y": ((vreg(0), vreg(1), SCALAR), (vreg(0), vreg(2), vreg(3))),
    "register twice in X": ((vreg(4), vreg(4), vreg(1)), (vreg(2), NO_SOURCE, NO_SOURCE)),
    "scalar and none only": ((SCALAR, NO_SOURCE, SCALAR), (NO_SOURCE, SCALAR, NO_SOURCE)),
    "kind three is no read": ((vreg(0), Source(3, 4), NO_SOURCE), (Source(3, 8), vreg(1), NO_SOURCE)),
}


@pytest.mark.parametrize("name", ILLEGAL)
def test_illegal_pair_splits(name):
    xsrc, ysrc, steps = ILLEGAL[name]
    pair = Pair(0, 9, 10, 20, 21, xsrc, ysrc, 0x77, not_before=BASE)
    assert not is_legal(pair)
    assert [phase.steps for phase in crossbar_plan(pair)] == steps

    model = run({0: [pair]})
    record = model.pair_records[0]
    start = record.select + SELECT_TO_CROSSBAR
    assert record.crossbar == list(range(start, start + sum(steps)))
    assert model.counters["splits"] == 1
    assert [(e.xvalid, e.yvalid) for e in model.south] == [(True, False), (False, True)]
    assert record.south == {"x": start + steps[0], "y": start + sum(steps)}


@pytest.mark.parametrize("name", LEGAL)
def test_legal_pair_issues_whole(name):
    xsrc, ysrc = LEGAL[name]
    pair = Pair(0, 9, 10, 20, 21, xsrc, ysrc, 0x77, not_before=BASE)
    assert is_legal(pair)
    model = run({0: [pair]})
    record = model.pair_records[0]
    assert record.crossbar == [record.select + SELECT_TO_CROSSBAR]
    assert model.counters["splits"] == 0
    assert [(e.cycle, e.xvalid, e.yvalid) for e in model.south] == [(record.select + 5, True, True)]


def test_split_all_mode_splits_every_full_pair():
    pair = Pair(0, 9, 10, 20, 21, (vreg(0), NO_SOURCE, NO_SOURCE), (vreg(1), NO_SOURCE, NO_SOURCE))
    single = Pair(0, 9, 0, 20, 0, (vreg(0), vreg(1), NO_SOURCE), (vreg(4), vreg(8), NO_SOURCE))
    assert is_legal(pair) and not is_legal(pair, split_all=True)
    assert is_legal(single, split_all=True)
    programs = sustained_stream(list(range(WAVES)), 400, seed=3)
    model = run(programs, split_all=True)
    assert model.counters["splits"] == 400
    assert model.pair_rate() == pytest.approx(0.5, abs=0.01)


# legality with forwarded sources

FORWARD_CLASHES = {
    # X result v5 forwarded, v1 read from bank 1 by X
    "forward and read in X": ((vreg(5), vreg(1), SCALAR), (NO_SOURCE,) * 3, 1),
    # v5 forwarded to X, v9 read from bank 1 by Y
    "forward in X, read in Y": ((vreg(5), SCALAR, NO_SOURCE), (vreg(9), vreg(2), NO_SOURCE), 1),
    # v5 forwarded to both ops, v13 read by Y
    "forward in both, read in Y": ((vreg(5), SCALAR, NO_SOURCE), (vreg(13), vreg(5), NO_SOURCE), 2),
}


@pytest.mark.parametrize("name", FORWARD_CLASHES)
def test_clash_with_a_forwarded_source_issues_whole(name):
    xsrc, ysrc, forwards = FORWARD_CLASHES[name]
    second = Pair(0, 9, 10 if ysrc[0] != NO_SOURCE else 0, 20, 22, xsrc, ysrc, 0x77, not_before=BASE + 1)
    assert not is_legal(second)
    assert is_legal(second, forwarded={5})
    model = run({0: [producer(), second]})
    head, dependent = model.pair_records
    assert dependent.select - head.select == 6
    assert dependent.crossbar == [dependent.select + SELECT_TO_CROSSBAR]
    assert model.counters["splits"] == 0
    assert model.counters["forwards"] == forwards
    assert all(cycle == dependent.crossbar[0] for cycle in dependent.forwarded.values())


NOT_FORWARDED = {
    "no_forward": ({"no_forward": True}, FULL_MASK, FULL_MASK),
    "disjoint mask": ({}, 0x0000FFFF, 0xFFFF0000),
}


@pytest.mark.parametrize("name", NOT_FORWARDED)
def test_same_clash_splits_when_the_source_is_not_forwarded(name):
    options, producer_mask, mask = NOT_FORWARDED[name]
    second = Pair(0, 9, 10, 20, 22, (vreg(5), SCALAR, NO_SOURCE), (vreg(9), vreg(2), NO_SOURCE), 0x77, mask,
                  not_before=BASE + 1)
    model = run({0: [producer(mask=producer_mask), second]}, **options)
    head, dependent = model.pair_records
    assert dependent.select - head.select == 8
    assert len(dependent.crossbar) == 2
    assert model.counters["splits"] == 1
    assert model.counters["forwards"] == 0


@pytest.mark.parametrize("no_forward", [False, True], ids=["forwarding", "no_forward"])
def test_stream_of_forwarded_clashes(no_forward):
    programs = sustained_stream([0], 1000, seed=2, forward_distance=6, start=WAVES * PAIR_CREDITS)
    model = run(programs, no_forward=no_forward)
    clashes = sum(not is_legal(r.pair) for r in model.pair_records)
    assert clashes > 950
    if no_forward:
        assert model.counters["splits"] == clashes
        assert model.pair_rate() < 0.35
    else:
        assert model.counters["splits"] == 0
        assert model.counters["forwards"] >= clashes
        assert model.pair_rate() >= 0.95


def test_illegal_share_stream_splits_every_illegal_pair():
    programs = sustained_stream(list(range(WAVES)), 1200, seed=5, illegal_share=0.3)
    model = run(programs)
    illegal = sum(not is_legal(r.pair) for r in model.pair_records)
    assert 300 < illegal < 420
    assert model.counters["splits"] == illegal
    assert all(len(r.crossbar) == sum(p.steps for p in r.phases) for r in model.pair_records)


def test_sources_of_a_missing_op_are_ignored():
    # Y has op code 0, so its sources neither clash in bank 1 nor wait for the load return to v13
    writer = Pair(0, 3, 0, 13, 0, (SCALAR, NO_SOURCE, NO_SOURCE), (NO_SOURCE,) * 3, 0x31, not_before=BASE)
    pair = Pair(0, 9, 0, 20, 13, (vreg(1), SCALAR, NO_SOURCE), (vreg(5), vreg(9), vreg(13)), 0x77,
                not_before=BASE + 8)
    model = run({0: [writer, load(13), pair]})
    entry = model.load_records[0]
    _, record = model.pair_records
    assert record.arrival > entry.sent
    assert record.select <= entry.decided
    assert record.crossbar == [record.select + SELECT_TO_CROSSBAR]
    assert [(e.xvalid, e.yvalid) for e in model.south][-1] == (True, False)
    assert "y" not in record.writes


# select order

def scalar_pair(wave, xdst, ydst, sent, xsrc=(SCALAR, NO_SOURCE, NO_SOURCE)):
    return Pair(wave, 1, 2, xdst, ydst, xsrc, (SCALAR, NO_SOURCE, NO_SOURCE), xdst, not_before=sent)


def test_select_takes_the_pair_that_arrived_first():
    # six crossbar cycles of wave 3 hold the select while the other pairs queue. Wave 0's second pair
    # becomes a head only when its first is selected, long after wave 1's pair, and still goes first
    blocker = Pair(3, 1, 2, 2, 3, (vreg(0), vreg(4), vreg(8)), (vreg(1), vreg(5), vreg(9)), 0x11,
                   not_before=BASE - 2)
    first = scalar_pair(0, 16, 17, BASE)
    second = scalar_pair(0, 20, 21, BASE + 1)
    other = scalar_pair(1, 24, 25, BASE + 2)
    model = run({3: [blocker], 0: [first, second], 1: [other]})
    records = {r.pair.not_before: r for r in model.pair_records}
    assert records[BASE - 2].select == BASE
    assert records[BASE - 2].crossbar == list(range(BASE + 4, BASE + 10))
    assert [records[BASE + n].select for n in range(3)] == [BASE + 6, BASE + 7, BASE + 8]


def test_no_pair_passes_an_older_ready_pair():
    # every source is always ready and no hold can occur, so pairs leave in the order they arrived
    rng = random.Random(4)
    programs = {w: [] for w in range(WAVES)}
    for n in range(600):
        wave = rng.randrange(WAVES)
        xsrc = (vreg(0), vreg(4), vreg(8)) if rng.random() < 0.2 else (SCALAR, NO_SOURCE, NO_SOURCE)
        programs[wave].append(scalar_pair(wave, 16 + 4 * (n % 4), 17 + 4 * (n % 4), BASE + n, xsrc))
    model = run(programs)
    by_select = sorted(model.pair_records, key=lambda r: r.select)
    by_arrival = sorted(model.pair_records, key=lambda r: r.arrival)
    assert [r.ident for r in by_select] == [r.ident for r in by_arrival]
    assert model.counters["hold_wbuf"] == 0
    assert sum(r.select - r.arrival > 10 for r in model.pair_records) > 300


# write buffer

def test_four_pairs_into_bank_zero_hold_one_cycle():
    model = run(four_pair_case(BASE))
    selects = [r.select for r in model.pair_records]
    assert selects == [BASE + 2, BASE + 3, BASE + 4, BASE + 6]
    assert model.counters["hold_wbuf"] == 1
    assert model.max_write_buffer == 2
    writes = [(cycle, bank) for cycle, bank, *_ in model.write_log]
    assert writes == [(BASE + 12 + n, 0) for n in range(8)]


def test_four_pairs_lose_a_result_when_the_hold_ignores_decode():
    model = VrfModel(four_pair_case(BASE), hold_counts_decode=False).run()
    selects = [r.select for r in model.pair_records]
    assert selects == [BASE + 2, BASE + 3, BASE + 4, BASE + 5]
    assert model.counters["hold_wbuf"] == 0
    assert [(item.wave, item.reg) for item in model.lost] == [(3, 28)]
    assert any("write buffer full" in message for message in model.errors)
    assert model.register_mismatches() == [(3, 28)]


def test_same_bank_destinations_keep_every_result():
    programs = sustained_stream(list(range(WAVES)), 1500, seed=7, same_bank_destinations=True)
    model = run(programs)
    assert model.max_write_buffer <= 2
    assert model.counters["hold_wbuf"] > 0
    assert model.pair_rate() >= 0.95


def test_one_bank_only_runs_at_half_rate():
    programs = {}
    for n in range(200):
        wave = n % WAVES
        programs.setdefault(wave, []).append(
            Pair(wave, 1, 2, 4 * (n % 4), 4 * (n % 4) + 16, (SCALAR,) + (NO_SOURCE,) * 2,
                 (SCALAR,) + (NO_SOURCE,) * 2, n))
    model = run(programs)
    assert model.pair_rate() == pytest.approx(0.5, abs=0.02)
    assert model.max_write_buffer == 2


# dependents at every offset from a producer
# value: select cycle of the dependent minus that of the producer, by offset of its first head cycle

OFFSETS = range(1, 13)
EXPECTED_SELECT = {
    # forwarded in W and W+1, then read from the bank written in W
    "x result": {k: max(k, 6) for k in OFFSETS},
    # Y shares a bank with X, so its write moves to W+1 and the bank read one cycle later
    "y result written late": {**{k: 6 for k in range(1, 7)}, 7: 7, 8: 9, **{k: k for k in range(9, 13)}},
    # both results of a split producer, which arrive one cycle apart
    "split producer": {k: max(k, 7) for k in OFFSETS},
}


@pytest.mark.parametrize("case", EXPECTED_SELECT)
@pytest.mark.parametrize("offset", OFFSETS)
def test_dependent_issue_cycle(case, offset):
    if case == "x result":
        first = producer()
        second = reader(5, offset)
    elif case == "y result written late":
        first = producer(ydst=9)
        second = reader(9, offset)
    else:
        first = producer(xsrc=(vreg(0), NO_SOURCE, NO_SOURCE), ysrc=(vreg(4), NO_SOURCE, NO_SOURCE))
        second = reader(5, offset, extra=vreg(10))
    model = run({0: [first, second]})
    head, dependent = model.pair_records
    assert head.select == BASE + 2
    assert dependent.select - head.select == EXPECTED_SELECT[case][offset]


def test_split_y_reads_old_destination_and_forward():
    first = producer(xdst=9, ydst=18)
    split = Pair(0, 11, 12, 14, 19, (vreg(0), SCALAR, NO_SOURCE), (vreg(4), vreg(14), vreg(9)), 0x99,
                 not_before=BASE + 3)
    model = run({0: [first, split]})
    head, second = model.pair_records
    assert second.select == head.select + 6
    assert second.crossbar == [head.select + 10, head.select + 11]
    assert model.counters["forwards"] == 1


def test_split_y_stalls_in_decode_when_its_forward_has_passed():
    first = producer(xdst=5, ydst=9)
    split = Pair(0, 11, 12, 14, 19, (vreg(0), SCALAR, NO_SOURCE), (vreg(4), vreg(9), NO_SOURCE), 0x99,
                 not_before=BASE + 7)
    model = run({0: [first, split]})
    head, second = model.pair_records
    assert second.select == head.select + 7
    assert second.crossbar == [head.select + 11, head.select + 13]
    assert model.counters["decode_stalls"] == 1


def test_forwarded_source_loads_in_its_own_read_group_cycle():
    # v1 and v9 are read from bank 1, so X reads over three cycles and v5 is forwarded in the second
    reads = Pair(0, 7, 0, 23, 0, (vreg(1), vreg(5), vreg(9)), (NO_SOURCE,) * 3, 0x55, not_before=BASE + 6)
    model = run({0: [producer(), reads]})
    head, dependent = model.pair_records
    first = dependent.select + SELECT_TO_CROSSBAR
    assert first == head.crossbar[0] + 6
    assert dependent.crossbar == [first, first + 1, first + 2]
    assert dependent.slot_cycle == {("x", 0): first, ("x", 1): first + 1, ("x", 2): first + 2}
    assert dependent.forwarded == {("x", 1): first + 1}
    assert dependent.south == {"x": first + 3}


def test_scalar_loads_with_the_last_read_of_its_op():
    # the clash of v1 and v9 splits the pair, and X then reads v1 and v5 in two cycles
    split = Pair(0, 7, 8, 23, 26, (vreg(1), vreg(5), SCALAR), (vreg(9), NO_SOURCE, NO_SOURCE), 0x55,
                 not_before=BASE + 6)
    model = run({0: [producer(), split]})
    _, dependent = model.pair_records
    first = dependent.select + SELECT_TO_CROSSBAR
    assert dependent.crossbar == [first, first + 1, first + 2]
    assert dependent.slot_cycle == {("x", 0): first, ("x", 1): first + 1, ("x", 2): first + 1,
                                    ("y", 0): first + 2}
    assert dependent.forwarded == {("x", 1): first + 1}
    assert dependent.south == {"x": first + 2, "y": first + 3}


def test_later_read_group_stalls_when_its_forward_has_passed():
    # Y's result v5 shares bank 1 with X's, so it is written in W+1 and readable from W+3
    reads = Pair(0, 7, 0, 23, 0, (vreg(1), vreg(5), vreg(13)), (NO_SOURCE,) * 3, 0x55, not_before=BASE + 7)
    model = run({0: [producer(xdst=9, ydst=5), reads]})
    head, dependent = model.pair_records
    arrival = head.crossbar[0] + 6
    first = dependent.select + SELECT_TO_CROSSBAR
    assert first == arrival + 1
    assert dependent.crossbar == [first, first + 2, first + 3]
    assert model.counters["decode_stalls"] == 1
    assert dependent.forwarded == {}
    assert dependent.slot_cycle[("x", 1)] == arrival + 3


def test_split_y_reads_before_its_x_result_lands():
    model = run(mixed_programs(3, [0, 1, 2, 3], 800, 12), seed=3, split_all=True)
    split = [r for r in model.pair_records if len(r.south) == 2 and len(r.crossbar) > 1]
    assert len(split) > 300
    for record in split:
        x_write = record.writes["x"].write_cycle
        assert x_write >= record.south["x"] - 1 + 6
        assert record.south["y"] - 2 <= x_write


def test_no_forward_mode_waits_for_the_bank():
    model = run({0: [producer(), reader(5, 1)]}, no_forward=True)
    head, dependent = model.pair_records
    assert dependent.select - head.select == 8
    assert model.counters["forwards"] == 0


# partial exec masks

MASKS = {
    "equal": (0x0000FFFF, 6, 1),
    "nested": (0x000000FF, 6, 1),
    "wider": (FULL_MASK, 8, 0),
    "disjoint": (0xFFFF0000, 8, 0),
}


@pytest.mark.parametrize("name", MASKS)
def test_forward_needs_mask_within_producer(name):
    mask, distance, forwards = MASKS[name]
    model = run({0: [producer(mask=0x0000FFFF), reader(5, 1, mask=mask)]})
    head, dependent = model.pair_records
    assert dependent.select - head.select == distance
    assert model.counters["forwards"] == forwards


def test_forwards_are_counted_per_operand_slot():
    second = Pair(0, 9, 10, 20, 22, (vreg(5), vreg(5), SCALAR), (vreg(5), vreg(10), NO_SOURCE), 0x77,
                  not_before=BASE + 1)
    model = run({0: [producer(), second]})
    assert model.counters["forwards"] == 4
    assert set(model.pair_records[1].forwarded) == {("x", 0), ("x", 1), ("y", 0), ("y", 1)}


def test_divergent_chain_forwards_at_every_link():
    chain = [producer(mask=0x00FF00FF)]
    for index, mask in enumerate((0x00FF00FF, 0x000F000F, 0x00000003)):
        chain.append(Pair(0, 5 + index, 0, 6 + index, 0, (vreg(5 + index), SCALAR, NO_SOURCE),
                          (NO_SOURCE,) * 3, index, mask, not_before=BASE + 1 + index))
    model = run({0: chain})
    selects = [r.select for r in model.pair_records]
    assert [b - a for a, b in zip(selects, selects[1:])] == [6, 6, 6]


# counters

def test_events_are_counted_when_decided():
    model = VrfModel({0: [load(9), producer(), reader(5, 1)]})
    counted = {}
    while not model.drained():
        model.step()
        for key in ("pairs", "forwards", "lr_writes"):
            counted.setdefault((key, model.counters[key]), model.cycle - 1)
    model.run()
    assert model.errors == []
    head, dependent = model.pair_records
    entry = model.load_records[0]
    assert counted[("pairs", 2)] == dependent.crossbar[-1] - DECODE_TO_CROSSBAR
    assert counted[("forwards", 1)] == dependent.crossbar[0] - DECODE_TO_CROSSBAR
    assert counted[("lr_writes", 1)] == entry.decided == entry.written - LR_DECISION_TO_WRITE


# load-return ordering

def test_read_after_load_return():
    model = run({0: [load(5), reader(5, 0)]})
    entry = model.load_records[0]
    pair = model.pair_records[0]
    assert entry.sent == BASE
    assert entry.loaded == BASE + 1
    assert entry.decided == BASE + 2
    assert entry.written == entry.decided + LR_DECISION_TO_WRITE
    assert entry.credit == entry.written
    assert pair.arrival == entry.sent + 1

    # pending ends with the decision, and the bank read comes after the write
    assert pair.select == entry.decided + 1
    assert pair.crossbar[0] - 1 > entry.written


def test_load_return_after_read():
    model = run({0: [reader(5, 0), load(5)]})
    pair = model.pair_records[0]
    entry = model.load_records[0]
    assert pair.credit == pair.crossbar[-1]
    assert entry.sent == pair.credit + 1
    assert entry.written == entry.sent + 2 + LR_DECISION_TO_WRITE


@pytest.mark.parametrize("use", ["read", "write"])
def test_load_return_after_write_waits_for_the_result(use):
    writer = producer(xdst=5)
    if use == "read":
        follower = reader(5, 0)
    else:
        follower = Pair(0, 6, 0, 5, 0, (SCALAR, NO_SOURCE, NO_SOURCE), (NO_SOURCE,) * 3, 0x66, 0xF0F0F0F0,
                        not_before=BASE)
    model = run({0: [writer, load(5), follower]})
    head, dependent = model.pair_records
    entry = model.load_records[0]
    result_write = head.writes["x"].write_cycle
    assert entry.sent == head.credit + 1
    assert entry.loaded + 1 < result_write
    assert entry.written == result_write + 1
    assert dependent.arrival == entry.sent + 1
    assert dependent.select == entry.decided + 1
    assert model.counters["decode_stalls"] == 0


def test_write_after_load_return():
    writer = Pair(0, 3, 0, 6, 0, (SCALAR, NO_SOURCE, NO_SOURCE), (NO_SOURCE,) * 3, 0x4321, 0x0000FFFF,
                  not_before=BASE)
    model = run({0: [load(6, mask=FULL_MASK), writer]})
    entry = model.load_records[0]
    pair = model.pair_records[0]
    assert pair.select == entry.decided + 1
    assert pair.writes["x"].write_cycle > entry.written
    expected = np.where(np.arange(32) < 16, model.final_state[0, 6], entry.load.data)
    assert np.array_equal(model.register_file[0, 6], expected)


def test_two_load_returns_to_one_register_in_arrival_order():
    first = load(7, mask=0x0000FFFF, seed=2)
    second = load(7, mask=0x00FFFF00, seed=3)
    model = run({0: [first, second, reader(7, 0)]})
    older, younger = model.load_records
    assert younger.sent == older.sent + 1
    assert younger.written == older.written + 1
    lanes = np.arange(32)
    expected = np.where((lanes >= 8) & (lanes < 24), younger.load.data,
                        np.where(lanes < 16, older.load.data, model.final_state[0, 7]))
    assert np.array_equal(model.register_file[0, 7], expected)


def pumped_banks_zero_and_one(pairs=210, start=150, gap=None):
    # waves 1 to 15 send a pair in every cycle but the gap, each writing banks 0 and 1
    programs = {}
    for n in range(pairs):
        wave = 1 + n % 15
        sent = start + n + (gap is not None and start + n >= gap)
        programs.setdefault(wave, []).append(
            Pair(wave, 1, 2, 4 * (n % 8), 4 * (n % 8) + 1, (SCALAR,) + (NO_SOURCE,) * 2,
                 (SCALAR,) + (NO_SOURCE,) * 2, n, not_before=sent))
    return programs


def test_starving_load_return_holds_its_bank():
    programs = pumped_banks_zero_and_one()
    programs[0] = [LoadReturn(0, 8, FULL_MASK, data(4), not_before=250)]
    model = run(programs)
    entry = model.load_records[0]

    # the hold starts eight cycles after the entry is loaded and ends with the write decision
    held = sorted({cycle for cycle, _, reason in model.hold_log if reason == "load_return"})
    assert held == list(range(entry.loaded + STARVE_CYCLES, entry.decided + 1))
    assert model.counters["hold_wbuf"] == len(held)

    # the results of the pairs selected before the hold still take bank 0 until the cycle before the write
    last_result = max(e.cycle for e in model.write_log if e.bank == 0 and e.cycle < entry.written)
    assert last_result == held[0] - 1 + SELECT_TO_CROSSBAR + 6
    assert entry.written == last_result + 1


def test_one_load_return_write_per_cycle_oldest_first():
    programs = pumped_banks_zero_and_one()
    programs[0] = [LoadReturn(0, 8, FULL_MASK, data(4), not_before=250)]
    programs[15].insert(0, LoadReturn(15, 13, FULL_MASK, data(5), not_before=251))
    model = run(programs)
    older, younger = sorted(model.load_records, key=lambda e: e.sent)
    assert (older.bank, younger.bank) == (0, 1)
    assert younger.sent == older.sent + 1
    assert younger.decided == older.decided + 1
    assert younger.written == older.written + 1
    lr_cycles = [e.cycle for e in model.write_log if e.source == "load_return"]
    assert len(lr_cycles) == len(set(lr_cycles))


def test_load_return_hold_passes_the_select_to_a_younger_head():
    # wave 0's pair writes banks 2 and 3 and arrives in the pump's gap, younger than the held pumped pairs
    programs = pumped_banks_zero_and_one(gap=260)
    programs[0] = [LoadReturn(0, 8, FULL_MASK, data(4), not_before=250),
                   Pair(0, 5, 6, 2, 3, (SCALAR,) + (NO_SOURCE,) * 2, (SCALAR,) + (NO_SOURCE,) * 2, 0x99,
                        not_before=260)]
    model = run(programs)
    entry = model.load_records[0]
    younger = model.wave_pairs[0][0]
    held = list(range(entry.loaded + STARVE_CYCLES, entry.decided + 1))
    assert younger.arrival == 260
    assert younger.select == younger.arrival + 2
    assert younger.select in held[:-1]
    assert sorted({cycle for cycle, _, _ in model.hold_log}) == held
    assert {reason for _, _, reason in model.hold_log} == {"load_return"}
    assert model.counters["hold_wbuf"] == len(held)
    assert [r for r in model.pair_records if r.select in held] == [younger]


def test_write_buffer_hold_passes_the_select_to_a_younger_head():
    # six crossbar cycles of wave 5 let A0 to A3 and the younger pair of wave 4, which writes banks 2 and 3,
    # become heads. A3 is held in the cycle after A2, and wave 4's pair goes in that cycle
    programs = four_pair_case(BASE)
    programs[5] = [Pair(5, 1, 2, 2, 3, (vreg(0), vreg(4), vreg(8)), (vreg(1), vreg(5), vreg(9)), 0x11,
                        not_before=BASE - 2)]
    programs[4] = [scalar_pair(4, 18, 19, BASE + 4)]
    model = run(programs)
    selects = {r.wave: r.select for r in model.pair_records}
    assert selects[5] == BASE
    assert [selects[wave] for wave in range(5)] == [BASE + 6, BASE + 7, BASE + 8, BASE + 10, BASE + 9]
    assert model.hold_log == [(BASE + 9, 3, "write_buffer")]
    assert model.counters["hold_wbuf"] == 1
    assert model.max_write_buffer == 2


def test_held_head_younger_than_the_selected_one_is_counted():
    # wave 4's pair arrives ahead of A3 and goes in the cycle after A2. A3 is held in that cycle although
    # it would not have been selected, and the cycle counts
    programs = four_pair_case(BASE)
    programs[5] = [Pair(5, 1, 2, 2, 3, (vreg(0), vreg(4), vreg(8)), (vreg(1), vreg(5), vreg(9)), 0x11,
                        not_before=BASE - 2)]
    programs[4] = [scalar_pair(4, 18, 19, BASE + 2)]
    model = run(programs)
    arrivals = {r.wave: r.arrival for r in model.pair_records}
    selects = {r.wave: r.select for r in model.pair_records}
    assert arrivals[2] < arrivals[4] < arrivals[3]
    assert [selects[wave] for wave in range(5)] == [BASE + 6, BASE + 7, BASE + 8, BASE + 10, BASE + 9]
    assert model.hold_log == [(BASE + 9, 3, "write_buffer")]
    assert model.counters["hold_wbuf"] == 1


# credits

def test_credits_granted_once_and_full_when_idle():
    model = run({0: [producer()]})
    grants = [entry for entry in model.credit_log if entry[1] == "pair"][:WAVES * PAIR_CREDITS]
    assert [cycle for cycle, *_ in grants] == list(range(WAVES * PAIR_CREDITS))
    assert sorted(wave for *_, wave in grants) == sorted(list(range(WAVES)) * PAIR_CREDITS)
    loads = [cycle for cycle, kind, _ in model.credit_log if kind == "lr"]
    assert loads == list(range(LR_CREDITS))
    assert model.pair_credits == [PAIR_CREDITS] * WAVES
    assert model.lr_credits == LR_CREDITS


def test_empty_pair_returns_its_credit():
    empty = Pair(2, not_before=BASE)
    model = run({2: [empty]})
    record = model.pair_records[0]
    assert record.crossbar == []
    assert model.south == []
    assert model.counters["pairs"] == 1
    assert record.credit == record.select + 1 + DECODE_TO_CROSSBAR


# sustained rate

@pytest.mark.parametrize("waves", [list(range(WAVES)), [0]], ids=["16 waves", "one wave"])
def test_sustained_rate(waves):
    model = run(sustained_stream(waves, 2000, seed=11))
    assert model.counters["splits"] == 0
    assert model.pair_rate() >= 0.95
    starts = {record.select + 5 for record in model.pair_records}
    assert {event.cycle for event in model.south} == starts


def test_south_edge_partition_view():
    model = run({0: [producer(mask=0x12345678)]})
    event = model.south[0]
    assert [event.partition(k)["mask"] for k in range(4)] == [0x78, 0x56, 0x34, 0x12]
    assert len(event.partition(3)["x0"]) == 8
    assert event.partition(1)["x0"][0] == 0x1234


# mixed traffic with dependences, masks and load returns

def mixed_programs(seed, waves, items, registers=32):
    rng = random.Random(seed)
    masks = [FULL_MASK, 0x0000FFFF, 0xFFFF0000, 0x00FF00FF, 0x0000000F, 0x80000001]
    programs = {w: [] for w in waves}

    def source():
        return Source(rng.choice([0, 1, 1, 1, 1, 2, 3]), rng.randrange(registers))

    for n in range(items):
        wave = rng.choice(waves)
        if rng.random() < 0.08:
            programs[wave].append(LoadReturn(wave, rng.randrange(registers), rng.choice(masks), data(n)))
            continue
        xdst, ydst = rng.sample(range(registers), 2)
        xop = 0 if rng.random() < 0.05 else rng.randrange(1, 64)
        yop = 0 if rng.random() < 0.05 else rng.randrange(1, 64)
        sources = [source() for _ in range(6)]

        # most pairs read one register per bank, so that dependences rather than splits set the pace
        if rng.random() < 0.7:
            seen = {}
            for index, s in enumerate(sources):
                if s.is_vector:
                    sources[index] = vreg(seen.setdefault(s.reg & 3, s.reg))
        programs[wave].append(Pair(wave, xop, yop, xdst, ydst, tuple(sources[:3]), tuple(sources[3:]),
                                   rng.getrandbits(32), rng.choice(masks)))
    return programs


MIXED = {
    "two waves, eight registers": ([0, 1], 8),
    "four waves, twelve registers": ([0, 1, 2, 3], 12),
    "16 waves, all registers": (list(range(WAVES)), 32),
}


@pytest.mark.parametrize("mode", [{}, {"split_all": True}, {"no_forward": True}],
                         ids=["normal", "split_all", "no_forward"])
@pytest.mark.parametrize("seed", [1, 2])
@pytest.mark.parametrize("traffic", MIXED)
def test_mixed_traffic_matches_program_order(traffic, seed, mode):
    waves, registers = MIXED[traffic]
    model = run(mixed_programs(seed, waves, 800, registers), seed=seed, **mode)
    assert model.counters["pairs"] == len(model.pair_records)
    assert model.max_write_buffer <= 2
