# ---------------------------------------------------------------------------
# test_model.py
# Self-tests of the reference model
# ---------------------------------------------------------------------------

import filecmp
import functools
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_cases as mc  # noqa: E402
import rrc_model as m  # noqa: E402

COEFS = mc.COEFS
BANKS = np.stack([COEFS] * m.LANES)

# The save keeps the upper 16 bits of the fraction, so a later dwell of the
# beam continues the uninterrupted stream exactly only while every fraction
# has its low 8 bits at 0.  These steps keep them there: 1.0 GBd exactly and
# the 3.2 GBd step rounded down to a multiple of 256.
STEP_1G0 = 1 << 21
STEP_3G2_ALIGNED = m.STEP_MAX & ~0xFF


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

def beam_sequence(seed: int, count: int) -> dict:
    rng = np.random.default_rng(seed)
    points = m.apsk_points(32)
    return {n: points[i] for n, i in zip(range(-m.HISTORY, count),
                                         rng.integers(0, 32, count + m.HISTORY))}


def first_entry(sequence: dict, phase: int) -> m.Entry:
    """Entry whose symbols 9 to 14 are the history symbols -6 to -1."""
    syms = [(0, 0)] * m.FRESH + [sequence[n] for n in range(-m.HISTORY, 0)]
    return m.Entry(syms, phase)


def two_dwells(step: int, lengths=(200, 150), phase=0x3A00, restore=None):
    """Two dwells of one beam, the second restoring the first's save."""
    sequence = beam_sequence(7, 4000)
    entry = first_entry(sequence, phase)
    n1 = m.symbols_per_dwell(entry.phase, step, lengths[0])
    first = m.run_dwell(entry, step, lengths[0],
                        [sequence[n] for n in range(n1)], BANKS)
    saved = first.saved if restore is None else restore(first)
    n2 = m.symbols_per_dwell(saved.phase, step, lengths[1])
    second = m.run_dwell(saved, step, lengths[1],
                         [sequence[n] for n in range(n1, n1 + n2)], BANKS)
    return sequence, entry, (first, n1), (second, n2)


def beam_times(start: int, step: int, cycles: int) -> np.ndarray:
    """Beam time of lane k in sample cycle i."""
    i = np.arange(cycles)[:, None]
    k = np.arange(m.LANES)[None, :]
    return start + i * 8 * step + k * step


def stream_mismatches(result, start, step, sequence, cycles) -> int:
    times = beam_times(start, step, cycles)
    wrong = 0
    for i in range(cycles):
        for k in range(m.LANES):
            want = m.stream_output(sequence, int(times[i, k]), BANKS, k)
            if tuple(result.samples[i, k]) != want:
                wrong += 1
    return wrong


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def test_flush_cycles():
    assert m.flush_cycles(STEP_1G0) == 15
    assert m.flush_cycles(m.STEP_MAX) == 5
    rng = np.random.default_rng(1)
    for step in rng.integers(m.STEP_MIN, m.STEP_MAX + 1, 200):
        f = m.flush_cycles(int(step))
        assert f * step >= 15 << 21 > (f - 1) * step


def test_round_and_saturate():
    for k in range(-40, 40):
        assert m.round_sample(64 * k - 32) == max(-2048, min(2047, k))
        assert m.round_sample(64 * k - 33) == max(-2048, min(2047, k - 1))
        assert m.round_sample(64 * k + 31) == max(-2048, min(2047, k))
    assert m.round_sample(2047 * 64 + 31) == 2047
    assert m.round_sample(2047 * 64 + 32) == 2047
    assert m.round_sample(10 ** 6) == 2047
    assert m.round_sample(-2048 * 64 - 32) == -2048
    assert m.round_sample(-2048 * 64 - 33) == -2048
    assert m.round_sample(-10 ** 6) == -2048


def test_time_difference_wraps():
    assert m.time_diff(5, (1 << 48) - 5) == 10
    assert m.time_diff((1 << 48) - 5, 5) == -10
    assert m.time_diff(100, 100) == 0


def test_lane_offsets_and_phases():
    for frac in (0, 0xFFFFFF, 0x800000):
        for step in (m.STEP_MIN, m.STEP_MAX):
            for k, (offset, phase) in enumerate(m.lane_offsets_phases(frac, step)):
                v = frac + k * step
                assert offset == v >> 24 and 0 <= offset <= 3
                assert phase == (v >> 16) & 0xFF


def test_moves_are_bounded():
    for step in (m.STEP_MIN, 3_000_001, m.STEP_MAX):
        _, moves = m.dwell_timeline(0xFFFF, step, 500)
        assert min(moves) >= 0 and max(moves) <= 4


def test_vector_and_scalar_sums_agree():
    rng = np.random.default_rng(2)
    banks = rng.integers(-512, 512, (m.LANES, m.PHASES, m.TAPS))
    windows = rng.integers(-128, 128, (20, m.WINDOW, 2))
    fracs = [int(f) for f in rng.integers(0, m.ONE, 20)]
    step = 5_123_457
    samples = m.window_samples(windows, fracs, step, banks)
    for i in range(20):
        window = [tuple(s) for s in windows[i]]
        for k, (offset, phase) in enumerate(m.lane_offsets_phases(fracs[i], step)):
            assert tuple(samples[i, k]) == m.lane_sum(banks[k, phase], window,
                                                      offset)


# ---------------------------------------------------------------------------
# Coefficients, symbols and packets
# ---------------------------------------------------------------------------

def test_coefficients_fit_and_never_saturate():
    assert COEFS.shape == (m.PHASES, m.TAPS)
    assert COEFS.min() >= -512 and COEFS.max() <= 511
    assert np.abs(COEFS).sum(axis=1).max() * 128 < 2048 * 64 - 32
    assert np.argmax(COEFS[128]) == 6
    assert (COEFS[128, 1:] == COEFS[128, :0:-1]).all()


def test_apsk_points():
    for order in (16, 32):
        points = m.apsk_points(order)
        assert len(set(points)) == order
        assert all(-128 <= v <= 127 for p in points for v in p)


def test_descriptor_fields():
    desc = m.Descriptor(45, 9, 0xABCD_1234_5678, 0x123456, 0x456789)
    data = m.descriptor_packet(desc, reserved=0x3FFF)[0].data
    assert data >> 126 == m.KIND_DESC and (data >> 120) & 0x3F == 1
    assert (data >> 114) & 0x3F == 45 and (data >> 110) & 0xF == 9
    assert (data >> 62) & m.TIME_MASK == 0xABCD_1234_5678
    assert (data >> 38) & 0xFFFFFF == 0x123456
    assert (data >> 14) & 0xFFFFFF == 0x456789
    back = m.decode_descriptor(data)
    assert (back.beam, back.dwell, back.start, back.length, back.step) == (
        45, 9, 0xABCD_1234_5678, 0x123456, 0x456789)


def test_symbol_beat_fields():
    syms = [(1, -1), (-128, 127), (5, 6)]
    data = m.symbol_packet(33, 4, syms, filler=(1 << 96) - 1)[0].data
    assert (data >> 114) & 0x3F == 33 and (data >> 110) & 0xF == 4
    assert (data >> 107) & 7 == 3
    assert data & 0xFFFF == 0x01FF
    assert (data >> 16) & 0xFFFF == 0x807F
    assert (data >> 48) & 0xFFFF == 0xFFFF


def test_entry_packet_round_trip():
    entry = m.Entry([(p, -p) for p in range(m.WINDOW)], 0xBEEF)
    beats = m.entry_packet(17, entry, reserved=(1 << 113) - 1)
    assert [b.last for b in beats] == [False, False, False, True]
    word = beats[1].data | (beats[2].data << 120) | (
        (beats[3].data & 0xFFFF) << 240)
    back = m.Entry.unpack(word)
    assert back.symbols == entry.symbols and back.phase == 0xBEEF


def test_coefficient_packet_rows():
    rows = [[j - 6 for j in range(m.TAPS)], [-512] * m.TAPS]
    beats = m.coef_packet(0x81, 255, rows)
    assert (beats[0].data >> 120) & 0x3F == 3
    assert (beats[0].data >> 112) & 0xFF == 0x81
    assert (beats[0].data >> 104) & 0xFF == 255
    assert [m.signed(beats[1].data >> (10 * j), 10) for j in range(m.TAPS)] == rows[0]
    assert beats[2].data >> 120 == 0 and beats[2].last


# ---------------------------------------------------------------------------
# Dwells
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("step", [STEP_1G0, 3_000_000, m.STEP_MAX])
def test_dwell_takes_exactly_n_symbols(step):
    sequence = beam_sequence(3, 3000)
    entry = first_entry(sequence, 0x1234)
    need = m.symbols_per_dwell(entry.phase, step, 300)
    result = m.run_dwell(entry, step, 300, [sequence[n] for n in range(need + 50)],
                         None)
    assert result.taken == need
    assert result.saved.symbols[-1] == sequence[need - 1]


def test_restore_uses_entry_symbols_9_to_14():
    entry = m.Entry([(p, p) for p in range(m.WINDOW)], 0)
    fresh = [(100 + n, 0) for n in range(40)]
    result = m.run_dwell(entry, STEP_1G0, 40, fresh, None)
    assert [tuple(s) for s in result.windows[0]] == (
        [(p, p) for p in range(9, 15)] + fresh[:9])


@pytest.mark.parametrize("step", [STEP_1G0, STEP_3G2_ALIGNED])
def test_intake_matches_uninterrupted_stream(step):
    sequence, entry, (first, n1), (second, n2) = two_dwells(step)
    start1 = -m.HISTORY * m.ONE + (entry.phase << 8)
    assert stream_mismatches(first, start1, step, sequence,
                             first.intake_last + 1) == 0
    saved_time = start1 + first.intake_last * 8 * step
    start2 = saved_time + m.FRESH * m.ONE
    assert second.fracs[0] == start2 & (m.ONE - 1)
    assert stream_mismatches(second, start2, step, sequence,
                             second.intake_last + 1) == 0


@pytest.mark.parametrize("step", [STEP_1G0, STEP_3G2_ALIGNED])
def test_flush_sends_the_zero_padded_tail(step):
    sequence, entry, (first, n1), _ = two_dwells(step)
    start1 = -m.HISTORY * m.ONE + (entry.phase << 8)
    tail = {n: s for n, s in sequence.items() if n < n1}
    times = beam_times(start1, step, len(first.fracs))
    for i in range(first.intake_last + 1, len(first.fracs)):
        for k in range(m.LANES):
            want = m.stream_output(tail, int(times[i, k]), BANKS, k)
            assert tuple(first.samples[i, k]) == want


def test_uninterrupted_check_catches_a_wrong_restore():
    def shifted(first):
        syms = [(0, 0)] + first.saved.symbols[:-1]
        return m.Entry(syms, first.saved.phase)
    sequence, entry, (first, n1), (second, n2) = two_dwells(STEP_1G0,
                                                           restore=shifted)
    start1 = -m.HISTORY * m.ONE + (entry.phase << 8)
    start2 = start1 + first.intake_last * 8 * STEP_1G0 + m.FRESH * m.ONE
    assert stream_mismatches(second, start2, STEP_1G0, sequence,
                             second.intake_last + 1) > 0


def test_unaligned_step_loses_fraction_bits():
    step = m.STEP_MAX
    sequence, entry, (first, n1), (second, n2) = two_dwells(step)
    start1 = -m.HISTORY * m.ONE + (entry.phase << 8)
    start2 = start1 + first.intake_last * 8 * step + m.FRESH * m.ONE
    lost = (start2 & (m.ONE - 1)) - second.fracs[0]
    assert 0 < lost < 256


@pytest.mark.parametrize("step", [STEP_1G0, STEP_3G2_ALIGNED, 4_444_444])
def test_no_symbol_centre_in_two_dwells(step):
    """Tap 6 lies within half a symbol of the pulse centre (coefficient
    design), so a symbol's centre is sent where it meets tap 6."""
    sequence, entry, (first, n1), (second, n2) = two_dwells(step)

    def centred(result, base):
        seen = set()
        for i, frac in enumerate(result.fracs):
            window_base = base + sum(result.moves[:i])
            for offset, _ in m.lane_offsets_phases(frac, step):
                seen.add(window_base + offset + 6)
        return seen

    first_set = {n for n in centred(first, -m.HISTORY) if n < n1}
    second_set = centred(second, n1 - m.HISTORY)
    assert not first_set & second_set
    assert first_set | second_set == set(range(min(first_set),
                                               max(second_set) + 1))


# ---------------------------------------------------------------------------
# Port-level behaviour
# ---------------------------------------------------------------------------

def simulate(case):
    return case.simulate(mc.VARIANTS[0])


def pulses_between(shaper, flag, first, last=None):
    return [n for n in shaper.pulses[flag]
            if n >= first and (last is None or n < last)]


@functools.lru_cache(maxsize=1)
def hops_run():
    """The hops run under the first timing, shared by the tests that leave
    the model unpatched."""
    case = mc.case_hops()
    return case, simulate(case)


def hops_underruns_ahead_of_head_beats():
    case, shaper = hops_run()
    return case, shaper, pulses_between(shaper, "underrun", 0,
                                        case.marks["head beats"])


def test_descriptor_drops():
    shaper = simulate(mc.case_descriptors())
    reasons = [line.split(", ")[-1] for line in shaper.log if "dropped" in line]
    assert reasons.count("start too close") == 2
    assert reasons.count("step out of range") == 2
    assert reasons.count("length out of range") == 1
    assert reasons.count("queue full") == 1
    assert reasons.count("overlaps the active dwell") == 2
    assert reasons.count("start passed") == 1
    starts = [rec.desc.start for rec in shaper.dwells]
    assert any(s > (1 << 47) for s in starts) and any(s < 1 << 20 for s in starts)


def test_full_queue_of_descriptors_all_start():
    shaper = simulate(mc.case_descriptors())
    depth = 0
    deepest = 0
    for line in shaper.log:
        if " queued, lead " in line:
            depth += 1
        elif " starts, phase " in line or "dropped at the head" in line:
            depth -= 1
        deepest = max(deepest, depth)
    assert deepest == m.QUEUE_DEPTH
    queued = [line.split(": descriptor ")[1].split(" queued")[0]
              for line in shaper.log if " queued, lead " in line]
    started = {f"beam {rec.desc.beam} dwell {rec.desc.dwell}"
               for rec in shaper.dwells}
    assert all(key in started for key in queued[-m.QUEUE_DEPTH:])


def digit_patterns(symbols) -> set:
    """(channel, digit, pattern) of every radix-4 recoding window."""
    seen = set()
    for sym in symbols:
        for ch, value in enumerate(sym):
            bits = (value & 0xFF) << 1
            for digit in range(4):
                seen.add((ch, digit, (bits >> (2 * digit)) & 7))
    return seen


def test_rate_runs_use_every_symbol_bit_pattern():
    every = digit_patterns([(v, v) for v in range(-128, 128)])
    for make in (mc.RUNS["rate_1g0"], mc.RUNS["rate_2g0"]):
        case = make()
        symbols = [s for item in case.plan for s in item["symbols"]]
        assert digit_patterns(symbols) == every
        assert any(s[0] == -128 or s[1] == -128 for s in symbols)
    apsk = [s for item in mc.case_workload().plan for s in item["symbols"]]
    assert digit_patterns(apsk) != every


def test_entry_chain_restores_the_last_write():
    case, shaper = hops_run()
    beats = mc.config_beats() + case.beats
    written = {}
    n = 0
    while n < len(beats):
        data = beats[n].data
        if data >> 126 == m.KIND_ENTRY and (data >> 120) & 0x3F == 4:
            word = (beats[n + 1].data | (beats[n + 2].data << 120)
                    | ((beats[n + 3].data & 0xFFFF) << 240))
            written[(data >> 114) & 0x3F] = word
            n += 4
        else:
            n += 1
    chain = [rec for rec in shaper.dwells if rec.desc.beam in (51, 52, 53, 54)]
    assert len(chain) == 4
    for rec in chain:
        assert rec.entry.pack() == written[rec.desc.beam]


def test_entry_chain_restores_a_write_that_waited_for_a_save():
    for variant in mc.VARIANTS:
        case = mc.case_hops()
        shaper = case.simulate(variant)
        events = [(int(text.split(":")[0].split()[1]), text)
                  for text in shaper.log]
        waits = [(n, text) for n, text in events if "waits for the save" in text
                 and n < case.marks["head beats"]]
        assert len(waits) == 1
        waited, text = waits[0]
        beam = int(text.split("beam ")[1].split()[0])
        start = next(n for n, text in events
                     if n > waited and f"dwell beam {beam} " in text
                     and "starts" in text)
        writes = [n for n, text in events
                  if waited < n < start and f"entry written, beam {beam}" in text]
        assert writes == [waited + 1]


def test_beam_follows_itself_and_write_after_prefetch():
    _, shaper, underruns = hops_underruns_ahead_of_head_beats()
    dwells = shaper.dwells
    assert dwells[1].entry.pack() == dwells[0].result.saved.pack()
    assert dwells[3].entry.pack() == dwells[1].result.saved.pack()
    assert any("prefetched copy updated" in line for line in shaper.log)
    assert not underruns


def test_parser_outcomes():
    shaper = simulate(mc.case_config())
    counts = {flag: len(cycles) for flag, cycles in shaper.pulses.items()}
    assert counts == {"pkt_drop": 5, "bad_pkt": 6, "coef_drop": 2,
                      "entry_reject": 1, "desc_drop": 0, "beat_drop": 0,
                      "underrun": 0}


def test_exact_supply_leaves_no_symbols():
    shaper = simulate(mc.case_workload())
    assert not shaper.pulses["beat_drop"] and not shaper.pulses["underrun"]
    rec = shaper.dwells[0]
    assert len(rec.supply) == m.symbols_per_dwell(rec.entry.phase, rec.desc.step,
                                                  rec.desc.length)


def test_committed_vectors_are_current(tmp_path):
    for name, make in mc.RUNS.items():
        case = make()
        mc.write_case(case, mc.build(case), tmp_path)
    mc.write_common(tmp_path)
    for folder in sorted(p for p in tmp_path.iterdir()):
        for path in folder.iterdir():
            committed = mc.CASES / folder.name / path.name
            assert committed.exists(), committed
            assert filecmp.cmp(path, committed, shallow=False), committed


# ---------------------------------------------------------------------------
# Gearbox margin at 3.2 GBd
# ---------------------------------------------------------------------------

def non_symbol_runs(shaper, rec) -> list[tuple[int, int]]:
    """Runs of non-symbol beats read in a dwell's intake: length of each and
    the FIFO fill when its first beat is read. Every run must be read in
    consecutive cycles."""
    period = shaper.tp.core_period_ps
    first = rec.c + m.RESTORE
    runs = []
    start = None
    for index, beat in enumerate(shaper.fifo + [None]):
        symbol = beat is None or beat.tag.startswith("dwell")
        if start is not None and symbol:
            reads = [t // period for t in shaper.read_times[start:index]]
            if first <= reads[0] and reads[-1] < first + rec.s:
                assert reads == list(range(reads[0], reads[0] + len(reads)))
                published = sum(1 for t in shaper.publish_times
                                if t <= shaper.read_times[start])
                runs.append((len(reads), published - start))
            start = None
        elif start is None and not symbol:
            start = index
    return runs


def test_fast_starts_move_four_symbols_first():
    _, shaper, underruns = hops_underruns_ahead_of_head_beats()
    fast = [rec for rec in shaper.dwells
            if rec.desc.step == m.STEP_MAX and rec.entry.phase >= 0xCCCD
            and rec.desc.length == 64]
    assert len(fast) == 2
    assert all(rec.moves[0] == 4 for rec in fast)
    assert not underruns


def test_non_symbol_beats_in_a_fast_dwell():
    _, shaper, underruns = hops_underruns_ahead_of_head_beats()
    assert not underruns
    for length, expected in ((400, [4, 4]), (300, [7, 8])):
        rec = next(r for r in shaper.dwells if r.desc.length == length)
        assert rec.desc.step == m.STEP_MAX
        runs = non_symbol_runs(shaper, rec)
        assert [count for count, _ in runs] == expected
        assert all(fill >= m.FIFO_DEPTH - 8 for _, fill in runs)


@pytest.mark.parametrize("ahead, clean", [(m.HEAD_NARROW, True), (m.GEARBOX, False)])
def test_short_dwell_waits_for_room_before_its_start(monkeypatch, ahead, clean):
    monkeypatch.setattr(m, "HEAD_NARROW", ahead)
    case = mc.case_hops()
    shaper = simulate(case)
    short = next(rec for rec in shaper.dwells if rec.desc.beam == 5)
    behind = next(rec for rec in shaper.dwells if rec.desc.beam == 6)
    after = max(n for n in case.breaks if n < short.c)
    assert short.desc.length == m.LENGTH_MIN and short.c > after
    assert len(short.supply) <= m.GEARBOX - 6
    end = case.marks["head beats"]
    drops = pulses_between(shaper, "beat_drop", after, end)
    underruns = pulses_between(shaper, "underrun", after, end)
    if clean:
        assert not drops and not underruns
        planned = next(item for item in case.plan if item["desc"].beam == 6)
        assert behind.supply == planned["symbols"]
    else:
        assert drops and underruns


# ---------------------------------------------------------------------------
# Queue head's symbols behind the active dwell's
# ---------------------------------------------------------------------------

def hops_head_part(fresh=False):
    if fresh:
        case = mc.case_hops()
        shaper = simulate(case)
    else:
        case, shaper = hops_run()
    start = case.marks["head beats"]
    beams = {}
    for rec in shaper.dwells:
        if rec.c > start:
            beams.setdefault(rec.desc.beam, rec)
    return case, shaper, beams


def restore_run(shaper, rec) -> tuple[int, int]:
    """First read cycle of the non-symbol run that ends nearest the dwell's
    restore, counted from the restore cycle, and its length."""
    period = shaper.tp.core_period_ps
    restore = rec.c + m.RESTORE - 1
    best = None
    start = None
    for index, beat in enumerate(shaper.fifo + [None]):
        symbol = beat is None or beat.tag.startswith("dwell")
        if start is not None and symbol:
            reads = [t // period for t in shaper.read_times[start:index]]
            if reads and abs(reads[-1] - restore) < 40:
                if best is None or abs(reads[-1] - restore) < abs(best[1] - restore):
                    best = (reads[0], reads[-1], len(reads))
            start = None
        elif start is None and not symbol:
            start = index
    return best[0] - restore, best[2]


def test_head_symbols_enter_during_the_intake():
    case, shaper, beams = hops_head_part()
    kept = [int(line.split(": ")[1].split()[0]) for line in shaper.log
            if "of the queue head kept" in line
            and int(line.split(":")[0].split()[1]) > case.marks["head beats"]]
    assert len(kept) >= len(mc.HOPS_PAIRS)
    for n in range(len(mc.HOPS_PAIRS)):
        second = beams[1] if n == 0 else beams[7 + 2 * n]
        assert not second.zero_moves
        planned = next(item for item in case.plan
                       if item["desc"].dwell == second.desc.dwell
                       and item["c"] == second.c)
        assert second.supply == planned["symbols"]


@pytest.mark.parametrize("beam, first, count", [(33, -5, 11), (35, 1, 7)])
def test_non_symbol_beats_from_the_restore(beam, first, count):
    _, shaper, beams = hops_head_part()
    rec = beams[beam]
    assert rec.desc.step == m.STEP_MAX and not rec.zero_moves
    assert restore_run(shaper, rec) == (first, count)


def pair_underruns(pair) -> list[bool]:
    """Underruns of a pair of hops, with a slow pair behind it that takes
    the descriptors that the first one sends."""
    case = mc.Case("pairs", t0=0x0000_0ABC_0000_0000, seed=14)
    mc.dwell_pairs(case, [pair, (STEP_1G0, 40, 0, [])], 0, 700)
    last = case.plan[-1]
    case.end = last["c"] + m.LATENCY + last["desc"].length + 40
    shaper = simulate(case)
    return [bool(rec.zero_moves) for rec in shaper.dwells[:2]]


def beats_of(kinds) -> int:
    return sum({"entry": 4, "next": 2, "dropped": 1}[kind] for kind in kinds)


@pytest.mark.parametrize("pair", [n for n, (step, _, _, kinds)
                                  in enumerate(mc.HOPS_PAIRS)
                                  if step == m.STEP_MAX and beats_of(kinds) >= 7])
def test_one_more_non_symbol_beat_underruns(pair):
    step, gap, after, kinds = mc.HOPS_PAIRS[pair]
    assert pair_underruns((step, gap, after, kinds)) == [False, False]
    assert pair_underruns((step, gap, after, kinds + ["dropped"])) == [False, True]


def test_save_keeps_the_queue_head_symbols():
    case, shaper, beams = hops_head_part()
    first, second = beams[41], beams[42]
    save = first.c + m.RESTORE + first.s
    lines = [line for line in shaper.log if line.startswith(f"cycle {save}:")]
    assert any("leftover symbols discarded" in line for line in lines)
    assert any("of the queue head kept" in line for line in lines)
    assert pulses_between(shaper, "beat_drop", first.c, second.c) == [save]
    assert not first.zero_moves and not second.zero_moves
    assert second.c == first.c + first.desc.length


def test_beats_after_another_pair_are_discarded():
    case, shaper, beams = hops_head_part()
    first, second = beams[43], beams[44]
    save = first.c + m.RESTORE + first.s
    plans = {item["desc"].beam: item for item in case.plan
             if item["c"] in (first.c, second.c)}
    symbols = plans[43]["symbols"]
    last = 6 * ((len(symbols) - 1) // 6)
    assert first.supply == symbols[:last]
    assert sum(first.zero_moves.values()) == len(symbols) - last
    drops = pulses_between(shaper, "beat_drop", first.c, second.c)
    assert len(drops) == 1 and drops[0] < save

    # A beat of no dwell after the second dwell's ninth beat
    symbols = plans[44]["symbols"]
    assert second.supply == symbols[:54]
    assert sum(second.zero_moves.values()) == len(symbols) - 54
    drops = pulses_between(shaper, "beat_drop", second.c, second.c + 80)
    assert len(drops) == 1 + -(-(len(symbols) - 54) // 6)


def test_overlapping_head_beats_are_discarded():
    case, shaper, beams = hops_head_part()
    active = beams[38]
    assert not active.zero_moves and len(active.supply) == 25
    assert not any(rec.desc.beam == 39 for rec in shaper.dwells
                   if rec.c > case.marks["head beats"])
    drops = pulses_between(shaper, "beat_drop", active.c, active.c + 10)
    assert drops == [active.c + 3, active.c + 4]


@pytest.mark.parametrize("name, value, clean", [
    ("HEAD_NARROW", m.HEAD_NARROW, True),
    ("HEAD_NARROW", m.GEARBOX, False),
    ("HEAD_WIDE", m.HEAD_NARROW, False)])
def test_head_limit_on_each_side_of_a_flush_of_eleven(monkeypatch, name,
                                                     value, clean):
    monkeypatch.setattr(m, name, value)
    case, shaper, beams = hops_head_part(fresh=True)
    short, behind = beams[47], beams[48]
    assert m.flush_cycles(short.desc.step) == 12 and len(short.supply) == 32
    assert m.flush_cycles(behind.desc.step) == 11
    assert (not behind.zero_moves) == clean


def beat_reads(shaper, beam) -> list[int]:
    period = shaper.tp.core_period_ps
    return [t // period for beat, t in zip(shaper.fifo, shaper.read_times)
            if beat.data >> 126 == m.KIND_SYMBOL
            and (beat.data >> 114) & 0x3F == beam]


def test_same_pair_after_a_dropped_head():
    case, shaper = hops_run()
    start = case.marks["head beats"]
    active, again = [rec for rec in shaper.dwells
                     if rec.desc.beam == 5 and rec.c > start]
    assert active.desc.dwell == again.desc.dwell == 0
    assert again.c == active.c + m.LENGTH_MIN
    assert not any(rec.desc.beam == 7 and rec.c > start
                   for rec in shaper.dwells)
    last_move = active.c + m.RESTORE + active.s - 1
    drop = pulses_between(shaper, "desc_drop", active.c, again.c)
    assert drop == [active.c + 1]

    # Dropped dwell's beats read in the intake, clear of the drop
    dropped = [n for n in beat_reads(shaper, 7) if n > start]
    assert len(dropped) == 2
    assert all(drop[0] + 3 < n < last_move for n in dropped)
    assert sorted(pulses_between(shaper, "beat_drop", active.c,
                                 again.c)) == dropped

    # Next dwell's beats go in behind the active dwell's during the intake
    save = active.c + m.RESTORE + active.s
    behind = [n for n in beat_reads(shaper, 5) if dropped[-1] < n < again.c]
    assert len(behind) == 4 and behind[-1] < save
    assert f"cycle {save}: 24 symbols of the queue head kept" in shaper.log
    planned = next(item for item in case.plan if item["c"] == again.c)
    assert not active.zero_moves and not again.zero_moves
    assert again.supply == planned["symbols"]


@pytest.mark.parametrize("beam, late", [(58, False), (60, True)])
def test_same_pair_head_without_beats_takes_zeros(beam, late):
    case, shaper = hops_run()
    active, again = [rec for rec in shaper.dwells if rec.desc.beam == beam]
    assert (active.desc.beam, active.desc.dwell) == (again.desc.beam,
                                                     again.desc.dwell)
    assert again.c == active.c + active.desc.length
    assert pulses_between(shaper, "desc_drop", active.c, again.c) == [active.c + 1]
    assert not [n for n in beat_reads(shaper, beam + 1) if n > active.c - 200]

    # Every beat of the pair is read in X's intake
    planned = {item["c"]: item for item in case.plan if item["desc"].beam == beam}
    held = 7 if late else 0
    own = len(planned[active.c]["symbols"]) - held
    beats = -(-own // 6) + -(-held // 6) + -(-len(planned[again.c]["sent"]) // 6)
    save = active.c + m.RESTORE + active.s
    reads = [n for n in beat_reads(shaper, beam) if active.c - 200 < n < again.c]
    assert len(reads) == beats and reads[-1] <= save - 8

    # X takes its own symbols, and the save discards Z's as X's leftover
    assert active.supply == planned[active.c]["symbols"]
    assert not active.zero_moves
    assert f"cycle {save}: leftover symbols discarded" in shaper.log
    assert pulses_between(shaper, "beat_drop", active.c, again.c) == [save]

    # Z takes zeros in its restore and in every intake move
    assert again.supply == [] == planned[again.c]["symbols"]
    assert again.zero_moves == {0: m.FRESH} | {
        move: 1 for move in range(1, again.s + 1)}
    underruns = sorted(pulses_between(shaper, "underrun", again.c, again.c + 60))
    assert underruns == list(range(again.c + m.RESTORE - 1,
                                   again.c + m.RESTORE + again.s))


def test_head_pair_beat_next_to_the_drop_is_refused():
    case = mc.Case("same", t0=0x0000_0ABC_0000_0000, seed=14)
    mc.same_pair_after_a_dropped_head(case, 900)
    beat = next(beat for beat in case.beats if beat.not_before == 902)
    beat.not_before = 900
    last = case.plan[-1]
    case.end = last["c"] + m.LATENCY + last["desc"].length + 40
    with pytest.raises(m.ModelError, match="within five cycles of the drop"):
        mc.build(case)


@pytest.mark.parametrize("beam, step, gap", [(45, STEP_1G0, 20),
                                             (55, m.STEP_MAX, 0)])
def test_same_pair_with_the_framer_ahead(beam, step, gap):
    case, shaper = hops_run()
    active, again = [rec for rec in shaper.dwells if rec.desc.beam == beam]
    assert (active.desc.dwell, again.desc.dwell) == (0, 0)
    assert active.desc.step == step and active.desc.length == 185
    assert again.c == active.c + 185 + gap
    drop = pulses_between(shaper, "desc_drop", active.c, again.c)
    assert drop == [active.c + 1]

    # Most of X's beats are read while the queue head has X's pair
    planned = {item["c"]: item for item in case.plan if item["desc"].beam == beam}
    other = next(item["desc"] for item in case.plan
                 if item["c"] == active.c + 92)
    reads = [n for n in beat_reads(shaper, beam) if active.c - 200 < n < again.c]
    count = -(-len(planned[active.c]["symbols"]) // 6)
    own, head = reads[:count], reads[count:]
    dropped = [n for n in beat_reads(shaper, other.beam) if n > active.c]
    assert len([n for n in own if n > drop[0]]) > count // 2
    assert own[-1] < dropped[0] and dropped[-1] < head[0]

    # X takes no zeros, and Y's beats are discarded one pulse each
    assert active.supply == planned[active.c]["symbols"]
    assert not active.zero_moves
    assert not pulses_between(shaper, "underrun", active.c, again.c)
    assert sorted(pulses_between(shaper, "beat_drop", active.c,
                                 again.c)) == dropped

    # Z's first beats enter behind X's symbols and Z restores from them
    save = active.c + m.RESTORE + active.s
    assert head[0] < save
    assert any(line.startswith(f"cycle {save}: ")
               and line.endswith("symbols of the queue head kept")
               for line in shaper.log)
    assert again.supply == planned[again.c]["symbols"]
    assert not again.zero_moves


def test_beat_of_the_active_dwell_after_its_intake():
    case, shaper, beams = hops_head_part()
    ending, starting = beams[56], beams[57]
    assert ending.desc.step == m.STEP_MAX and ending.desc.length == 200
    assert starting.c == ending.c + ending.desc.length
    last_move = ending.c + m.RESTORE + ending.s - 1
    late = beat_reads(shaper, 56)[-1]
    assert last_move < late < ending.last_sample_cycle
    assert pulses_between(shaper, "beat_drop", ending.c, starting.c) == [late]
    underruns = pulses_between(shaper, "underrun", ending.c, starting.c)
    assert sorted(underruns) == [last_move - 1, last_move]
    planned = {item["desc"].beam: item for item in case.plan
               if item["c"] in (ending.c, starting.c)}
    missing = len(planned[56]["symbols"]) - len(ending.supply)
    assert sum(ending.zero_moves.values()) == missing == 5
    assert not starting.zero_moves
    assert starting.supply == planned[57]["symbols"]
    assert not pulses_between(shaper, "underrun", starting.c,
                              starting.c + starting.desc.length + m.RESTORE)


class Reload(m.Shaper):
    """sf_time moved forward in one cycle only."""

    def __init__(self, t0, transport, cycle, offset):
        super().__init__(t0, transport)
        self.reload = (cycle, offset)

    def sf_time(self, n: int) -> int:
        shift = self.reload[1] if n == self.reload[0] else 0
        return (self.t0 + n + shift) & m.TIME_MASK


def reload_run(case, cycle: int, cycles: int) -> m.Shaper:
    shaper = Reload(case.t0, mc.VARIANTS[0], cycle, 1 << 20)
    return shaper.run(mc.config_beats() + case.beats, case.resets, cycles)


@pytest.mark.parametrize("beat_in_drop_cycle", [False, True])
def test_head_drop_in_the_intake_keeps_the_active_symbols(beat_in_drop_cycle):
    case = mc.Case("drop", t0=0x0000_0ABC_0000_0000, seed=3)
    for beam in (1, 2):
        case.write_entry(beam, case.random_entry())
    active = case.dwell(1, 700, 200, STEP_1G0)
    head = case.dwell(2, 1000, 100, STEP_1G0)
    for item in (active, head):
        case.descriptor(item)
    case.stream(active, packing="6")
    case.stream(head, packing="6")
    case.end = 950

    # Head beats read during the active dwell's intake
    plain = reload_run(case, -1, case.end)
    rec = plain.dwells[0]
    last_move = rec.c + m.RESTORE + rec.s - 1
    period = plain.tp.core_period_ps
    tag = f"dwell {head['desc'].dwell}"
    reads = [t // period for beat, t in zip(plain.fifo, plain.read_times)
             if beat.tag == tag]
    inside = [n for n in reads if n < last_move]
    assert len(inside) > 2
    drop = inside[-1] if beat_in_drop_cycle else inside[-1] + 1
    assert (drop in reads) == beat_in_drop_cycle
    held = reload_run(case, -1, drop)
    assert held.behind and held.gearbox

    # A reload of sf_time in that cycle drops the head
    shaper = reload_run(case, drop, case.end)
    rec = shaper.dwells[0]
    assert len(shaper.dwells) == 1 and not rec.zero_moves
    assert rec.supply == active["symbols"]
    assert drop in shaper.pulses["desc_drop"] and drop in shaper.pulses["beat_drop"]
    later = [t // period for beat, t in zip(shaper.fifo, shaper.read_times)
             if beat.tag == tag and t // period > drop]
    assert sorted(shaper.pulses["beat_drop"]) == [drop] + later


def test_beats_near_a_head_drop_need_a_widened_count():
    case = mc.Case("drop", t0=0x0000_0ABC_0000_0000, seed=14)
    mc.head_drop_in_intake(case, 900)
    last = case.plan[-1]
    case.end = last["c"] + m.LATENCY + last["desc"].length + 40
    mc.build(case)
    case.widen.clear()
    with pytest.raises(m.ModelError, match="near a head drop"):
        mc.build(case)
