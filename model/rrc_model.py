# ---------------------------------------------------------------------------
# rrc_model.py
# Bit-true port-level model of Gahnite-RRC
# ---------------------------------------------------------------------------

from __future__ import annotations

import math
from collections import deque
from dataclasses import dataclass, field

import numpy as np

# ---------------------------------------------------------------------------
# Interface constants
# ---------------------------------------------------------------------------

TAPS        = 12
WINDOW      = TAPS + 3
LANES       = 8
PHASES      = 256
FRAC_BITS   = 24
ONE         = 1 << FRAC_BITS
TIME_MASK   = (1 << 48) - 1
STEP_MIN    = 2_097_152
STEP_MAX    = 6_710_886
LENGTH_MIN  = 32
LENGTH_MAX  = (1 << 24) - 1
QUEUE_DEPTH = 8
FIFO_DEPTH  = 64
GEARBOX     = 32
HEAD_WIDE   = 32
HEAD_NARROW = 24
WIDE_FLUSH  = 11
RESTORE     = 3
LATENCY     = 14
START_LEAD  = 16
HISTORY     = 6
FRESH       = WINDOW - HISTORY

KIND_SYMBOL = 0
KIND_COEF   = 1
KIND_ENTRY  = 2
KIND_DESC   = 3

FLAGS = ("pkt_drop", "bad_pkt", "coef_drop", "entry_reject",
         "desc_drop", "beat_drop", "underrun")


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def time_diff(a: int, b: int) -> int:
    """Signed 48-bit difference a - b."""
    return signed(a - b, 48)


def flush_cycles(step: int) -> int:
    return -(-(15 << 21) // step)


def head_limit(step: int) -> int:
    """Symbols that the queue head may hold in the gearbox."""
    return HEAD_WIDE if flush_cycles(step) <= WIDE_FLUSH else HEAD_NARROW


def pack_symbol(sym: tuple[int, int]) -> int:
    return ((sym[0] & 0xFF) << 8) | (sym[1] & 0xFF)


def unpack_symbol(word: int) -> tuple[int, int]:
    return signed(word >> 8, 8), signed(word, 8)


def saturate(value: int, low: int = -2048, high: int = 2047) -> int:
    return max(low, min(high, value))


def round_sample(acc: int) -> int:
    return saturate((acc + 32) >> 6)


# ---------------------------------------------------------------------------
# Coefficients and symbols
# ---------------------------------------------------------------------------

def rrc_pulse(t: np.ndarray, rolloff: float) -> np.ndarray:
    """Unit-energy root-raised-cosine pulse, time in symbols."""
    t = np.asarray(t, dtype=float)
    b = rolloff
    out = np.empty_like(t)
    for idx, x in np.ndenumerate(t):
        if abs(x) < 1e-12:
            out[idx] = 1.0 - b + 4.0 * b / math.pi
        elif abs(abs(x) - 1.0 / (4.0 * b)) < 1e-9:
            out[idx] = (b / math.sqrt(2.0)) * (
                (1.0 + 2.0 / math.pi) * math.sin(math.pi / (4.0 * b))
                + (1.0 - 2.0 / math.pi) * math.cos(math.pi / (4.0 * b)))
        else:
            num = (math.sin(math.pi * x * (1.0 - b))
                   + 4.0 * b * x * math.cos(math.pi * x * (1.0 + b)))
            den = math.pi * x * (1.0 - (4.0 * b * x) ** 2)
            out[idx] = num / den
    return out


def rrc_coefficients(rolloff: float = 0.2, peak: int = 480) -> np.ndarray:
    """256 x TAPS table of 10-bit taps.

    Row p, tap j is the pulse p/256 + 5.5 - j symbols after the centre of
    the symbol that it weights, so tap 6 is always the tap within half a
    symbol of that centre.  A peak tap of 480 keeps the largest sum of tap
    magnitudes under 1023, so that no sequence of 8-bit symbols saturates.
    """
    phases = np.arange(PHASES) / PHASES
    taps = np.arange(TAPS)
    t = phases[:, None] + 5.5 - taps[None, :]
    h = rrc_pulse(t, rolloff)
    scale = peak / np.max(np.abs(h))
    table = np.rint(h * scale).astype(np.int64)
    return np.clip(table, -512, 511)


def apsk_points(order: int, radius: float = 118.0) -> list[tuple[int, int]]:
    """16APSK (4+12) or 32APSK (4+12+16) points quantized to 8 bits."""
    if order == 16:
        rings = [(4, radius / 2.85, math.pi / 4), (12, radius, math.pi / 12)]
    elif order == 32:
        rings = [(4, radius / 5.27, math.pi / 4),
                 (12, radius * 2.84 / 5.27, math.pi / 12),
                 (16, radius, 0.0)]
    else:
        raise ValueError("order must be 16 or 32")
    points = []
    for count, r, offset in rings:
        for n in range(count):
            angle = offset + 2.0 * math.pi * n / count
            points.append((int(round(r * math.cos(angle))),
                           int(round(r * math.sin(angle)))))
    return points


# ---------------------------------------------------------------------------
# Packets
# ---------------------------------------------------------------------------

@dataclass
class Beat:
    data: int
    last: bool
    not_before: int = 0
    gap: int = 0
    tag: str = ""


def header(kind: int, length: int) -> int:
    return ((kind & 3) << 126) | ((length & 0x3F) << 120)


def symbol_packet(beam: int, dwell: int, symbols: list[tuple[int, int]],
                  filler: int = 0, count: int | None = None,
                  length: int = 1, reserved: int = 0) -> list[Beat]:
    count = len(symbols) if count is None else count
    data = header(KIND_SYMBOL, length)
    data |= (beam & 0x3F) << 114
    data |= (dwell & 0xF) << 110
    data |= (count & 7) << 107
    data |= (reserved & 0x7FF) << 96
    slots = filler & ((1 << 96) - 1)
    for i, sym in enumerate(symbols):
        slots &= ~(0xFFFF << (16 * i))
        slots |= pack_symbol(sym) << (16 * i)
    data |= slots
    beats = [Beat(data, length == 1)]
    for n in range(1, length):
        beats.append(Beat(filler & ((1 << 120) - 1), n == length - 1))
    return beats


def coef_packet(mask: int, first_phase: int, rows: list[list[int]],
                reserved: int = 0) -> list[Beat]:
    length = len(rows) + 1
    data = header(KIND_COEF, length)
    data |= (mask & 0xFF) << 112
    data |= (first_phase & 0xFF) << 104
    data |= reserved & ((1 << 104) - 1)
    beats = [Beat(data, length == 1)]
    for n, row in enumerate(rows):
        word = 0
        for j, tap in enumerate(row):
            word |= (int(tap) & 0x3FF) << (10 * j)
        beats.append(Beat(word, n == len(rows) - 1))
    return beats


@dataclass
class Entry:
    symbols: list[tuple[int, int]]
    phase: int

    def pack(self) -> int:
        word = 0
        for p, sym in enumerate(self.symbols):
            word |= pack_symbol(sym) << (16 * p)
        return word | ((self.phase & 0xFFFF) << 240)

    @staticmethod
    def unpack(word: int) -> "Entry":
        syms = [unpack_symbol(word >> (16 * p)) for p in range(WINDOW)]
        return Entry(syms, (word >> 240) & 0xFFFF)


def entry_packet(beam: int, entry: Entry, reserved: int = 0,
                 length: int = 4) -> list[Beat]:
    word = entry.pack()
    mask120 = (1 << 120) - 1
    first = header(KIND_ENTRY, length) | ((beam & 0x3F) << 114)
    first |= reserved & ((1 << 114) - 1)
    tail = (word >> 240) & 0xFFFF
    tail |= (reserved << 16) & (mask120 & ~0xFFFF)
    words = [first, word & mask120, (word >> 120) & mask120, tail]
    words = words[:length] + [0] * (length - len(words))
    return [Beat(w, n == length - 1) for n, w in enumerate(words)]


@dataclass
class Descriptor:
    beam: int
    dwell: int
    start: int
    length: int
    step: int
    ident: int = -1


def descriptor_packet(desc: Descriptor, reserved: int = 0,
                      length: int = 1) -> list[Beat]:
    data = header(KIND_DESC, length)
    data |= (desc.beam & 0x3F) << 114
    data |= (desc.dwell & 0xF) << 110
    data |= (desc.start & TIME_MASK) << 62
    data |= (desc.length & 0xFFFFFF) << 38
    data |= (desc.step & 0xFFFFFF) << 14
    data |= reserved & 0x3FFF
    beats = [Beat(data, length == 1)]
    for n in range(1, length):
        beats.append(Beat(0, n == length - 1))
    return beats


def decode_descriptor(data: int) -> Descriptor:
    return Descriptor(beam=(data >> 114) & 0x3F, dwell=(data >> 110) & 0xF,
                      start=(data >> 62) & TIME_MASK,
                      length=(data >> 38) & 0xFFFFFF,
                      step=(data >> 14) & 0xFFFFFF)


# ---------------------------------------------------------------------------
# Dwell arithmetic
# ---------------------------------------------------------------------------

def dwell_timeline(phase16: int, step: int, length: int):
    """Fractions f_i and moves into cycle i + 1, for i = 0 .. L - 1."""
    fracs = []
    moves = []
    f = (phase16 & 0xFFFF) << 8
    for _ in range(length):
        fracs.append(f)
        u = f + 8 * step
        moves.append(u >> FRAC_BITS)
        f = u & (ONE - 1)
    return fracs, moves


def intake_last(step: int, length: int) -> int:
    return length - flush_cycles(step) - 1


def symbols_per_dwell(phase16: int, step: int, length: int) -> int:
    fracs, moves = dwell_timeline(phase16, step, length)
    s = intake_last(step, length)
    return FRESH + sum(moves[:s])


def lane_offsets_phases(frac: int, step: int) -> list[tuple[int, int]]:
    out = []
    for k in range(LANES):
        v = frac + k * step
        out.append((v >> FRAC_BITS, (v & (ONE - 1)) >> 16))
    return out


def lane_sum(row, window, offset: int) -> tuple[int, int]:
    acc_i = 0
    acc_q = 0
    for j in range(TAPS):
        sym = window[offset + j]
        acc_i += int(row[j]) * sym[0]
        acc_q += int(row[j]) * sym[1]
    return round_sample(acc_i), round_sample(acc_q)


@dataclass
class DwellResult:
    samples: np.ndarray
    fracs: list[int]
    moves: list[int]
    windows: np.ndarray
    saved: Entry
    taken: int
    intake_last: int
    flush: int


def run_dwell(entry: Entry, step: int, length: int,
              supply: list[tuple[int, int]], banks: np.ndarray | None,
              zero_moves: dict[int, int] | None = None) -> DwellResult:
    """Sample cycles 0 .. L - 1 of one dwell.

    supply holds the symbols that the gearbox delivers in order.  zero_moves
    maps a sample cycle to the number of symbols missing from the move into
    it (underrun), which are replaced by zeros after the delivered ones.
    """
    fracs, moves = dwell_timeline(entry.phase, step, length)
    s = intake_last(step, length)
    zero_moves = zero_moves or {}
    source = iter(supply)
    taken = 0

    def take(count: int, missing: int) -> list[tuple[int, int]]:
        nonlocal taken
        got = []
        for _ in range(count - missing):
            got.append(next(source, (0, 0)))
            taken += 1
        return got + [(0, 0)] * missing

    window = list(entry.symbols[FRESH:]) + take(FRESH, zero_moves.get(0, 0))
    windows = np.zeros((length, WINDOW, 2), dtype=np.int64)
    saved = None
    for i in range(length):
        windows[i] = np.array(window)
        if i == s:
            saved = Entry(list(window), fracs[i] >> 8)
        if i == length - 1:
            break
        m = moves[i]
        if i + 1 <= s:
            fresh = take(m, zero_moves.get(i + 1, 0))
        else:
            fresh = [(0, 0)] * m
        window = window[m:] + fresh
    samples = None if banks is None else window_samples(windows, fracs, step,
                                                         banks)
    return DwellResult(samples, fracs, moves, windows, saved, taken, s,
                       flush_cycles(step))


def window_samples(windows: np.ndarray, fracs: list[int], step: int,
                   banks: np.ndarray) -> np.ndarray:
    """Samples (cycles x lanes x {I, Q}) from windows and fractions."""
    cycles = len(fracs)
    f = np.array(fracs, dtype=np.int64)[:, None]
    v = f + np.arange(LANES, dtype=np.int64)[None, :] * step
    offset = v >> FRAC_BITS
    phase = (v & (ONE - 1)) >> 16
    taps = np.arange(TAPS)
    pos = offset[:, :, None] + taps[None, None, :]
    rows = banks[np.arange(LANES)[None, :], phase]
    syms = windows[np.arange(cycles)[:, None, None], pos]
    acc = np.einsum("ckj,ckjd->ckd", rows, syms)
    out = (acc + 32) >> 6
    return np.clip(out, -2048, 2047)


def pack_samples(cycle: np.ndarray) -> int:
    word = 0
    for k in range(LANES):
        i = int(cycle[k, 0]) & 0xFFF
        q = int(cycle[k, 1]) & 0xFFF
        word |= ((i << 12) | q) << (24 * k)
    return word


# ---------------------------------------------------------------------------
# Uninterrupted stream of one beam
# ---------------------------------------------------------------------------

def stream_output(sequence: dict[int, tuple[int, int]], t: int,
                  banks: np.ndarray, lane: int) -> tuple[int, int]:
    """Lane output at beam time t (units of 2^-24 symbol).

    Beam time n is the time of symbol n at window position 0 with a zero
    fraction.  Symbols missing from sequence are zero.
    """
    base = t >> FRAC_BITS
    phase = (t & (ONE - 1)) >> 16
    row = banks[lane, phase]
    window = [sequence.get(base + j, (0, 0)) for j in range(TAPS)]
    return lane_sum(row, window, 0)


# ---------------------------------------------------------------------------
# Port-level simulation
# ---------------------------------------------------------------------------

@dataclass
class Transport:
    """Timing that the interface leaves open, varied to prove robustness.

    The cases are built so that every choice within these ranges gives the
    same samples and event counts.
    """
    sym_phase_ps: int = 237     # first clk_sym rising edge
    core_period_ps: int = 1000
    sym_period_ps: int = 1600
    sync_ps: int = 3000         # publish to first possible parser read
    back_ps: int = 3000         # parser read to room seen by tready
    recover_sym: int = 6        # clk_sym cycles from release to tready
    parse_delay: int = 0        # decisions must hold this many cycles later
    release_delay: int = 0      # extra cycles of intake gating at the end


@dataclass
class ResetEvent:
    domain: str
    cycle: int
    length: int


@dataclass
class DwellRecord:
    desc: Descriptor
    c: int
    entry: Entry
    banks: np.ndarray
    fracs: list = field(default_factory=list)
    moves: list = field(default_factory=list)
    supply: list = field(default_factory=list)
    zero_moves: dict = field(default_factory=dict)
    cut: int | None = None
    saved: bool = False
    other_read: bool = False
    result: DwellResult | None = None

    @property
    def s(self) -> int:
        return intake_last(self.desc.step, self.desc.length)

    @property
    def last_sample_cycle(self) -> int:
        return self.c + RESTORE + self.desc.length - 1

    @property
    def last_output_cycle(self) -> int:
        return self.c + LATENCY + self.desc.length - 1

    def out_count(self) -> int:
        if self.cut is None:
            return self.desc.length
        return max(0, min(self.desc.length, self.cut + 1 - self.c - LATENCY))

    def active_count(self) -> int:
        if self.cut is None:
            return self.desc.length
        return max(0, min(self.desc.length, self.cut + 1 - self.c - RESTORE))


class ModelError(Exception):
    pass


class Shaper:
    """Port-level model of gahnite_rrc, cycle by cycle on clk_core.

    Cycle n is the clk_core cycle in which sf_time is t0 + n.  A core reset
    event at cycle r drives rst_core_n low after the outputs of cycle r, so
    outputs of cycle r are kept and those of cycles r + 1 to r + length + 2
    are 0.  A symbol-side reset event at cycle r asserts rst_sym_n at the
    first clk_sym falling edge after that point.
    """

    def __init__(self, t0: int, transport: Transport | None = None):
        self.t0 = t0
        self.tp = transport or Transport()
        self.banks = np.zeros((LANES, PHASES, TAPS), dtype=np.int64)
        self.bank_written = np.zeros((LANES, PHASES), dtype=bool)
        self.table: list[Entry | None] = [None] * 64
        self.pulses = {flag: set() for flag in FLAGS}
        self.dwells: list[DwellRecord] = []
        self.log: list[str] = []

    # ---------------------------------------------------------------
    # Top loop
    # ---------------------------------------------------------------

    def run(self, beats: list[Beat], resets: list[ResetEvent],
            cycles: int) -> "Shaper":
        tp = self.tp
        self.beats = beats
        self._reset_windows(resets)
        self._init_core_state()
        self._init_stream_state()

        # clk_sym edges alternate rising and falling every half period, and
        # none meets the closing clk_core edge of cycle n (n + 0.5 periods).
        half = tp.sym_period_ps // 2
        edge = 0
        for n in range(cycles):
            closing = n * tp.core_period_ps + tp.core_period_ps // 2
            while tp.sym_phase_ps + edge * half < closing:
                t = tp.sym_phase_ps + edge * half
                if edge % 2 == 0:
                    self._sym_posedge(t)
                else:
                    self._sym_negedge(t)
                edge += 1
            self._core_cycle(n, closing)
        self.sent = self.drv_index
        for rec in self.dwells:
            rec.result = run_dwell(rec.entry, rec.desc.step, rec.desc.length,
                                   rec.supply, rec.banks, rec.zero_moves)
        return self

    def _reset_windows(self, resets: list[ResetEvent]) -> None:
        tp = self.tp
        half = tp.sym_period_ps // 2
        self.core_resets: list[tuple[int, int]] = []
        self.fifo_resets: list[tuple[int, int]] = []
        # Times at which rst_sym_n itself is low; s_axis_tready is low then.
        self.sym_low: list[tuple[int, int]] = []
        for ev in resets:
            t_assert = ev.cycle * tp.core_period_ps
            if ev.domain == "core":
                t_release = (ev.cycle + ev.length) * tp.core_period_ps
                self.core_resets.append((ev.cycle, ev.cycle + ev.length))
                self.fifo_resets.append((t_assert, t_release))
            elif ev.domain == "sym" and ev.cycle == 0:
                # Held from the start, released at the length-th falling edge.
                t_release = (tp.sym_phase_ps + (ev.length - 1) * tp.sym_period_ps
                             + half)
                self.fifo_resets.append((-1, t_release))
                self.sym_low.append((-1, t_release))
            elif ev.domain == "sym":
                first_fall = tp.sym_phase_ps + half
                k = max(0, -(-(t_assert - first_fall) // tp.sym_period_ps))
                t_fall = first_fall + k * tp.sym_period_ps
                self.fifo_resets.append(
                    (t_fall, t_fall + ev.length * tp.sym_period_ps))
                self.sym_low.append(
                    (t_fall, t_fall + ev.length * tp.sym_period_ps))
            else:
                raise ModelError(f"unknown reset domain {ev.domain}")

    def core_in_reset(self, n: int) -> bool:
        return any(first <= n < release + 2
                   for first, release in self.core_resets)

    def fifo_in_reset(self, t: int) -> int | None:
        """Start time of the FIFO reset that holds at time t, if any."""
        tp = self.tp
        held = [(a, r) for a, r in self.fifo_resets if a < t]
        active = [a for a, r in held
                  if t <= r + tp.recover_sym * tp.sym_period_ps]
        if not active:
            return None
        # Overlapping resets recover together after the later release.
        return min(active)

    # ---------------------------------------------------------------
    # Symbol interface and FIFO
    # ---------------------------------------------------------------

    def _init_stream_state(self) -> None:
        self.drv_index = 0
        self.drv_gap = self.beats[0].gap if self.beats else 0
        self.drv_valid = False
        self.drv_take = False
        self.tready = False
        self.fifo_seen_reset = None
        self._stream_clear()

    def _stream_clear(self) -> None:
        self.fifo: list[Beat] = []
        self.packet_start = 0
        self.publish_target = 0
        self.publish_times: list[int] = []
        self.read_count = 0
        self.read_times: list[int] = []
        self.expect_first = True
        self.packet_count = 0
        self.packet_length = 0
        self.parser_packet = None

    def _core_cycle_at(self, t: int) -> int:
        tp = self.tp
        return (t + tp.core_period_ps // 2) // tp.core_period_ps

    def _sym_negedge(self, t: int) -> None:
        if self.drv_take:
            self.drv_index += 1
            if self.drv_index < len(self.beats):
                self.drv_gap = self.beats[self.drv_index].gap
        cycle = self._core_cycle_at(t)
        self.drv_valid = False
        if self.drv_index < len(self.beats):
            beat = self.beats[self.drv_index]
            if self.drv_gap > 0:
                self.drv_gap -= 1
            elif cycle >= beat.not_before:
                self.drv_valid = True
        self.drv_take = self.drv_valid and self.tready
        # rst_sym_n clears the synchronizer at once, and s_axis_tready falls
        # with it before the next clk_sym edge.
        if any(low <= t <= high for low, high in self.sym_low):
            self.tready = False
            self.drv_take = False

    def _sym_posedge(self, t: int) -> None:
        tp = self.tp
        since = self.fifo_in_reset(t)
        if since is not None:
            if self.fifo_seen_reset != since:
                self.fifo_seen_reset = since
                self._stream_clear()
            if self.drv_take:
                self.log.append(f"beat {self.drv_index} taken at a reset edge "
                                "and lost")
            self.tready = False
            return
        if self.drv_take:
            self._sym_accept(self.beats[self.drv_index], t)
        if len(self.publish_times) < self.publish_target:
            self.publish_times.append(t)
        seen = sum(1 for rt in self.read_times if rt + tp.back_ps <= t)
        self.tready = len(self.fifo) - seen < FIFO_DEPTH

    def _sym_drop(self, t: int, why: str) -> None:
        cycle = self._core_cycle_at(t) + 3
        self.pulses["pkt_drop"].add(cycle)
        self.log.append(f"cycle {cycle}: interface drop, {why}")

    def _sym_accept(self, beat: Beat, t: int) -> None:
        length = (beat.data >> 120) & 0x3F
        if self.expect_first:
            if length == 0:
                self._sym_drop(t, "header 0 where a first beat is expected")
                return
            self.packet_start = len(self.fifo)
            self.packet_length = length
            self.packet_count = 0
            self.expect_first = False
        self.fifo.append(beat)
        self.packet_count += 1
        if beat.last and self.packet_count == self.packet_length:
            self.publish_target = len(self.fifo)
            self.expect_first = True
        elif beat.last or self.packet_count == self.packet_length:
            del self.fifo[self.packet_start:]
            self.expect_first = True
            self._sym_drop(t, "tlast early" if beat.last else "tlast missing")

    # ---------------------------------------------------------------
    # Core side
    # ---------------------------------------------------------------

    def _init_core_state(self) -> None:
        self.queue: list[dict] = []
        self.running: list[DwellRecord] = []
        self.last_end: int | None = None
        self.gearbox: deque = deque()
        self.gearbox_owner = None
        self.behind: deque = deque()
        self.behind_owner = None
        self.core_was_reset = False
        self.port_save = False
        self.port_write = False
        self.inserted = None
        self.idle_drop: int | None = None
        self.intake_drop: int | None = None
        self.near_drop: list[int] = []

    def sf_time(self, n: int) -> int:
        return (self.t0 + n) & TIME_MASK

    def _pulse(self, flag: str, n: int) -> None:
        self.pulses[flag].add(n)

    def _core_reset(self, n: int) -> None:
        for rec in self.dwells:
            if rec.cut is None and rec.last_output_cycle > n:
                rec.cut = n
        self.running = []
        self.queue = []
        self.gearbox.clear()
        self.gearbox_owner = None
        self.behind.clear()
        self.behind_owner = None
        self.last_end = None
        self.parser_packet = None
        self.log.append(f"cycle {n}: core reset")

    def _core_cycle(self, n: int, closing: int) -> None:
        if self.core_in_reset(n):
            if not self.core_was_reset:
                self._core_reset(n)
                self.core_was_reset = True
            return
        self.core_was_reset = False
        sf = self.sf_time(n)

        # Restore, moves and save of the running dwells
        self.port_save = False
        self.port_write = False
        take = 0
        taker = None
        take_cycle = 0
        for rec in self.running:
            rel = n - rec.c
            if rel == RESTORE + rec.s:
                self._save(n, rec)
            if rel == RESTORE - 1:
                take, taker, take_cycle = FRESH, rec, 0
            elif rel >= RESTORE and rel - RESTORE + 1 <= rec.s:
                i = rel - RESTORE
                take, taker, take_cycle = rec.moves[i], rec, i + 1
        for rec in list(self.running):
            if n == rec.last_sample_cycle:
                self.running.remove(rec)
                self.last_end = n

        self._head_check(n, sf)

        self.inserted = None
        self._parser(n, closing, sf, take)

        if take:
            missing = max(0, take - len(self.gearbox))
            for _ in range(take - missing):
                taker.supply.append(self.gearbox.popleft())
            if missing:
                taker.zero_moves[take_cycle] = missing
                self._pulse("underrun", n)
        if self.inserted is not None:
            place, symbols = self.inserted
            place.extend(symbols)
            self.inserted = None

        self._prefetch(n)

    # ---------------------------------------------------------------
    # Dwell sequencer
    # ---------------------------------------------------------------

    def _taker(self, n: int) -> DwellRecord | None:
        for rec in self.running:
            if n <= rec.c + RESTORE + rec.s - 1 + self.tp.release_delay:
                return rec
        return None

    def _head_check(self, n: int, sf: int) -> None:
        if not self.queue:
            return
        head = self.queue[0]
        desc = head["desc"]
        diff = time_diff(sf, desc.start)
        latest = self.running[-1] if self.running else None
        reason = None
        if diff > 0:
            reason = "start passed"
        elif latest is not None and time_diff(
                desc.start, latest.desc.start + latest.desc.length) < 0:
            reason = "overlaps the active dwell"
        elif diff == 0:
            if head["shadow"] is None:
                reason = "entry not prefetched"
            else:
                self._start(n, head)
        if reason:
            self.queue.pop(0)
            if self._taker(n) is None:
                self.idle_drop = n
            else:
                self.intake_drop = n
            self._pulse("desc_drop", n)
            self.log.append(f"cycle {n}: descriptor beam {desc.beam} dwell "
                            f"{desc.dwell} dropped at the head, {reason}")
            key = (desc.beam, desc.dwell)
            if self.behind_owner == key:
                if self.behind:
                    self.behind.clear()
                    self._pulse("beat_drop", n)
                    self.log.append(f"cycle {n}: symbols of the dropped head "
                                    "discarded behind the active dwell's")
                self.behind_owner = None
            elif self.gearbox_owner == key:
                if self.gearbox:
                    self.gearbox.clear()
                    self._pulse("beat_drop", n)
                    self.log.append(f"cycle {n}: gearbox symbols of the "
                                    "dropped head discarded")
                self.gearbox_owner = None

    def _start(self, n: int, head: dict) -> None:
        self.queue.pop(0)
        desc = head["desc"]
        if not self.bank_written.all():
            raise ModelError(f"cycle {n}: dwell starts with unwritten rows")
        entry = head["shadow"]
        rec = DwellRecord(desc, n, Entry(list(entry.symbols), entry.phase),
                          self.banks.copy())
        rec.fracs, rec.moves = dwell_timeline(entry.phase, desc.step,
                                              desc.length)
        self.running.append(rec)
        self.dwells.append(rec)
        self.gearbox_owner = (desc.beam, desc.dwell)
        self.log.append(f"cycle {n}: dwell beam {desc.beam} dwell {desc.dwell}"
                        f" starts, phase {entry.phase:#06x}")

    def _save(self, n: int, rec: DwellRecord) -> None:
        state = run_dwell(rec.entry, rec.desc.step, rec.desc.length,
                          rec.supply, None, rec.zero_moves)
        self.table[rec.desc.beam] = state.saved
        rec.saved = True
        self.port_save = True
        self.log.append(f"cycle {n}: save beam {rec.desc.beam}, phase "
                        f"{state.saved.phase:#06x}")
        if self.gearbox:
            self.gearbox.clear()
            self._pulse("beat_drop", n)
            self.log.append(f"cycle {n}: leftover symbols discarded")
        if self.behind:
            self.log.append(f"cycle {n}: {len(self.behind)} symbols of the "
                            "queue head kept")
        self.gearbox, self.behind = self.behind, self.gearbox
        self.gearbox_owner = self.behind_owner if self.gearbox else None
        self.behind_owner = None

    def _prefetch(self, n: int) -> None:
        if not self.queue or self.port_save or self.port_write:
            return
        head = self.queue[0]
        if head["shadow"] is not None:
            return
        if self.running and not self.running[-1].saved:
            return
        entry = self.table[head["desc"].beam]
        if entry is None:
            raise ModelError(f"cycle {n}: prefetch of unwritten beam "
                             f"{head['desc'].beam}")
        head["shadow"] = Entry(list(entry.symbols), entry.phase)
        self.log.append(f"cycle {n}: prefetch beam {head['desc'].beam}")

    # ---------------------------------------------------------------
    # Parser
    # ---------------------------------------------------------------

    def _busy(self, n: int) -> bool:
        if self.running:
            return True
        return self.last_end is not None and n - self.last_end <= 8

    def _parser(self, n: int, closing: int, sf: int, take: int) -> None:
        index = self.read_count
        if index >= len(self.publish_times):
            return
        if self.publish_times[index] + self.tp.sync_ps > closing:
            return
        beat = self.fifo[index]
        pkt = self.parser_packet
        if pkt is None:
            kind = beat.data >> 126
            length = (beat.data >> 120) & 0x3F
            count = (beat.data >> 107) & 7
            pkt = {"kind": kind, "length": length, "index": 0,
                   "first": beat.data, "words": [beat.data], "mode": "take"}
            bad = ((kind == KIND_SYMBOL
                    and (length != 1 or not 1 <= count <= 6))
                   or (kind == KIND_ENTRY and length != 4)
                   or (kind == KIND_DESC and length != 1)
                   or (kind == KIND_COEF and length < 2))
            if bad:
                pkt["mode"] = "bad"
                self._pulse("bad_pkt", n)
                self.log.append(f"cycle {n}: bad packet, kind {kind} "
                                f"length {length}")
            elif kind == KIND_SYMBOL:
                if self._symbol_beat(n, beat.data, take) == "wait":
                    return
            elif kind == KIND_COEF:
                pkt["mode"] = self._coef_decision(n, sf, length)
            elif kind == KIND_DESC:
                self._later(n, "desc", decode_descriptor(beat.data))
        else:
            if (pkt["kind"] == KIND_ENTRY and pkt["mode"] == "take"
                    and pkt["index"] == 2):
                if self.port_save:
                    beam = (pkt["first"] >> 114) & 0x3F
                    self.log.append(f"cycle {n}: entry write for beam {beam} "
                                    "waits for the save")
                    return
                self.port_write = True
                words = pkt["words"] + [beat.data]
                word = (words[1] | (words[2] << 120)
                        | ((words[3] & 0xFFFF) << 240))
                beam = (pkt["first"] >> 114) & 0x3F
                self._later(n, "entry", (beam, Entry.unpack(word)))
            pkt["index"] += 1
            pkt["words"].append(beat.data)
            if pkt["kind"] == KIND_COEF and pkt["mode"] == "apply":
                self._coef_row(pkt, beat.data)
        self.read_count += 1
        self.read_times.append(closing)
        self.parser_packet = None if pkt["index"] == pkt["length"] - 1 else pkt

    def _later(self, n: int, what: str, arg) -> None:
        if what == "desc":
            self._desc_arrival(n, arg)
        else:
            self._entry_write(n, *arg)

    def _robust(self, n: int, what: str, now, later) -> None:
        """Refuse an outcome that would change if it were decided later."""
        if now != later:
            raise ModelError(f"cycle {n}: {what} depends on the cycle in "
                             f"which it is decided ({now} or {later})")

    def _symbol_beat(self, n: int, data: int, take: int) -> str:
        beam = (data >> 114) & 0x3F
        dwell = (data >> 110) & 0xF
        count = (data >> 107) & 7
        key = (beam, dwell)
        head = self.queue[0]["desc"] if self.queue else None
        taker = self._taker(n)
        own = None if taker is None else (taker.desc.beam, taker.desc.dwell)

        # Refuse a beat next to an idle head drop. The model drops a head up
        # to three cycles before the design, whose gearbox discard takes
        # every beat written up to its own cycle.
        if taker is None and self.idle_drop is not None \
                and n - self.idle_drop <= 3:
            raise ModelError(f"cycle {n}: symbol beat within three cycles "
                             "of a head drop outside the intake")

        # Once a beat of another pair has been read in the intake, or after
        # the save in an intake that the design ends a cycle late, a beat
        # with the active dwell's pair is taken as any other beat. It goes
        # behind the active dwell's symbols when the queue head has that
        # pair, and is discarded otherwise.
        if key == own and (taker.saved or taker.other_read):
            own = None

        # Near a head drop in the intake the design may still take a beat of
        # another dwell into the gearbox and discard it with the head's
        # symbols, so the count of stat_beat_drop pulses is not fixed. The
        # generator accepts such a beat only in a segment with a widened
        # count.
        if taker is not None and key != own and self.intake_drop is not None \
                and n - self.intake_drop <= 3:
            self.near_drop.append(n)

        # The dwell that waits for its restore is still the queue head, and
        # the model has already taken it out of the queue.
        behind = taker is not None and n >= taker.c + RESTORE \
            and not taker.saved
        if taker is not None and n < taker.c + RESTORE:
            head, own = taker.desc, None
        head_key = (head.beam, head.dwell) if head else None

        # The design sees the new queue head up to five cycles after the
        # model's drop (two drops in a row), and discards a beat of the new
        # head's pair until then. Such a beat has no fixed outcome.
        if behind and key != own and key == head_key \
                and self.intake_drop is not None and n - self.intake_drop <= 5:
            raise ModelError(f"cycle {n}: beat of the queue head's pair "
                             "within five cycles of the drop that made it "
                             "the queue head")

        # Level after this cycle's restore, move or discard
        level = max(0, len(self.gearbox) - take)
        if key == own:
            place = self.gearbox
            fits = level + count <= GEARBOX
        elif key == head_key and behind:
            place = self.behind
            fits = (len(self.behind) + count <= head_limit(head.step)
                    and level + len(self.behind) + count <= GEARBOX)
        elif key == head_key:
            place = self.gearbox
            fits = level + count <= head_limit(head.step)
        else:
            if behind:
                taker.other_read = True
            self._pulse("beat_drop", n)
            self.log.append(f"cycle {n}: symbol beat of beam {beam} dwell "
                            f"{dwell} discarded")
            return "drop"
        if not fits:
            return "wait"
        symbols = [unpack_symbol(data >> (16 * i)) for i in range(count)]
        self.inserted = (place, symbols)
        if place is self.behind:
            self.behind_owner = key
            taker.other_read = True
        elif key != own:
            self.gearbox_owner = key
        return "gearbox"

    def _coef_decision(self, n: int, sf: int, length: int) -> str:
        def applies(shift: int) -> bool:
            if self._busy(n + shift):
                return False
            if self.queue:
                lead = time_diff(self.queue[0]["desc"].start, sf) - shift
                return lead >= 2 * length + 16
            return True
        apply = applies(0)
        self._robust(n, "coefficient packet", apply,
                     applies(self.tp.parse_delay))
        if not apply:
            self._pulse("coef_drop", n)
            self.log.append(f"cycle {n}: coefficient packet discarded")
            return "drop"
        self.log.append(f"cycle {n}: coefficient packet applied")
        return "apply"

    def _coef_row(self, pkt: dict, data: int) -> None:
        mask = (pkt["first"] >> 112) & 0xFF
        phase = (((pkt["first"] >> 104) & 0xFF) + pkt["index"] - 1) % PHASES
        row = [signed(data >> (10 * j), 10) for j in range(TAPS)]
        for k in range(LANES):
            if mask >> k & 1:
                self.banks[k, phase] = row
                self.bank_written[k, phase] = True

    def _desc_arrival(self, n: int, desc: Descriptor) -> None:
        def reason_at(shift: int) -> str | None:
            lead = time_diff(desc.start, self.sf_time(n + shift))
            if len(self.queue) >= QUEUE_DEPTH:
                return "queue full"
            if not STEP_MIN <= desc.step <= STEP_MAX:
                return "step out of range"
            if desc.length < LENGTH_MIN:
                return "length out of range"
            if lead < START_LEAD:
                return "start too close"
            return None
        reason = reason_at(0)
        self._robust(n, "descriptor arrival", reason is None,
                     reason_at(self.tp.parse_delay) is None)
        if reason:
            self._pulse("desc_drop", n)
            self.log.append(f"cycle {n}: descriptor beam {desc.beam} dwell "
                            f"{desc.dwell} dropped on arrival, {reason}")
            return
        self.queue.append({"desc": desc, "shadow": None, "arrival": n})
        self.log.append(f"cycle {n}: descriptor beam {desc.beam} dwell "
                        f"{desc.dwell} queued, lead "
                        f"{time_diff(desc.start, self.sf_time(n))}")

    def _entry_write(self, n: int, beam: int, entry: Entry) -> None:
        def outcome(shift: int) -> str:
            for rec in self.running + self.dwells[-1:]:
                first = rec.c
                last = rec.last_sample_cycle
                if rec.desc.beam == beam and first <= n + shift <= last:
                    return "reject"
            head = self.queue[0] if self.queue else None
            if head and head["desc"].beam == beam:
                start = head["arrival"] + time_diff(
                    head["desc"].start, self.sf_time(head["arrival"]))
                if n + shift >= start - RESTORE:
                    return "close to the start"
            return "write"
        result = outcome(0)
        for shift in (-self.tp.parse_delay, self.tp.parse_delay):
            self._robust(n, "beam entry write", result, outcome(shift))
        if result == "close to the start":
            raise ModelError(f"cycle {n}: beam entry write for beam {beam} "
                             "lands at the start of its dwell")
        if result == "reject":
            self._pulse("entry_reject", n)
            self.log.append(f"cycle {n}: entry write to active beam {beam} "
                            "rejected")
            return
        self.table[beam] = entry
        head = self.queue[0] if self.queue else None
        if head and head["desc"].beam == beam and head["shadow"] is not None:
            head["shadow"] = Entry(list(entry.symbols), entry.phase)
            self.log.append(f"cycle {n}: entry written, beam {beam}, "
                            "prefetched copy updated")
        else:
            self.log.append(f"cycle {n}: entry written, beam {beam}")
