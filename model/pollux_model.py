import numpy as np
from dataclasses import dataclass

# TRELLIS TABLES

TARGET = (4, 9, 12, 9, 4)
STATES = (0b0000, 0b0001, 0b0011, 0b0111, 0b1111, 0b1110, 0b1100, 0b1000)
STATE_INDEX = {s: i for i, s in enumerate(STATES)}
PATTERNS = (0b00000, 0b00001, 0b00011, 0b00111, 0b01110, 0b01111,
            0b10000, 0b10001, 0b11000, 0b11100, 0b11110, 0b11111)
PATTERN_INDEX = {p: i for i, p in enumerate(PATTERNS)}


def pattern_level(p):
    bits = [(p >> (4 - i)) & 1 for i in range(5)]
    return 12 * sum(h * (2 * b - 1) for h, b in zip(TARGET, bits))


TARGET_LEVELS = tuple(pattern_level(p) for p in PATTERNS)


def _two_step_branches():
    # Predecessors run in increasing state index, and a decision code is the position in that list.
    preds = []
    for s in STATES:
        row = []
        for pi, p in enumerate(STATES):
            if ((p << 2) & 0xF) | (s & 0x3) != s:
                continue
            first = ((p << 1) | (s >> 1 & 1)) & 0x1F
            second = ((p << 2) | (s & 0x3)) & 0x1F
            if first in PATTERN_INDEX and second in PATTERN_INDEX and ((p << 1 | (s >> 1 & 1)) & 0xF) in STATE_INDEX:
                row.append((pi, PATTERN_INDEX[first], PATTERN_INDEX[second]))
        preds.append(tuple(row))
    return tuple(preds)


BRANCHES = _two_step_branches()
DECISION_FIELDS = ((0, 2), (2, 2), (4, 1), (5, 0), (5, 2), (7, 2), (9, 1), (10, 0))


def pack_decisions(choice):
    word = 0
    for s, (low, width) in enumerate(DECISION_FIELDS):
        if width:
            word |= choice[s] << low
    return word


# ARITHMETIC HELPERS

def sat(v, bits):
    high = (1 << (bits - 1)) - 1
    if v > high:
        return high
    if v < -high - 1:
        return -high - 1
    return v


def rshift_round(v, s):
    if s <= 0:
        return v << -s
    return (v + (1 << (s - 1))) >> s


def div_round_away(v, s):
    """v / 2**s rounded half away from zero."""
    if s <= 0:
        return v << -s
    half = 1 << (s - 1)
    return (v + half) >> s if v >= 0 else -((-v + half) >> s)


# INTERPOLATOR

def round_away(v):
    return int(np.floor(abs(v) + 0.5)) * (1 if v >= 0 else -1)


def lagrange_table(mu_bits=7, unit_bits=9):
    """Cubic Lagrange weights (w_-1, w_0, w_1, w_2) in units of 2**-unit_bits, at each bin centre of mu."""
    one = 1 << unit_bits
    rows = []
    for code in range(1 << mu_bits):
        mu = (code + 0.5) / (1 << mu_bits)
        wm1 = -round_away(mu * (1 - mu) * (2 - mu) / 6 * one)
        w2 = -round_away((1 + mu) * mu * (1 - mu) / 6 * one)
        w1 = round_away((1 + mu) * mu * (2 - mu) / 2 * one)
        w0 = one - wm1 - w1 - w2
        rows.append((wm1, w0, w1, w2))
    return tuple(rows)


LAGRANGE = lagrange_table()


def clamp511(v):
    return 511 if v > 511 else (-511 if v < -511 else v)


def interpolate(xm1, x0, x1, x2, code):
    """Interpolated sample in ADC LSB/4 from ADC samples, mu code of 7 bits, saturated to +-511."""
    wm1, w0, w1, w2 = LAGRANGE[code]
    total = wm1 * xm1 + w0 * x0 + w1 * x1 + w2 * x2
    return clamp511((total + 64) >> 7)


def equalizer_coefficient(tap):
    """s2.8 multiplier input from the s2.14 accumulator."""
    return min((tap + 32) >> 6, 511)


# CONFIGURATION

@dataclass
class Config:
    fmt: str = "dvd"
    taps: int = 11
    main_tap: int = 2
    # loop filter (register fields as the RTL defines them)
    kp_shift: int = 8
    ki_shift: int = 5
    pd_adaptive: bool = False
    # adaptation
    lms_en: bool = True
    ref_en: bool = True
    lms_shift: int = 2
    lms_residue_bits: int = 8
    lms_atoms: str = "symmetric"
    ref_shift: int = 8
    # detector
    traceback_l: int = 48
    decision_latency: int = 197
    traceback_start: int = 0
    bm_exact: bool = False
    # interpolator
    init_step: int = 0x55A9
    # pipeline (core cycles)
    itp_latency: int = 3
    eq_latency: int = 2
    slicer_latency: int = 1
    pd_latency: int = 1
    fifo_latency: int = 3
    fifo_depth: int = 8
    # frequency detector
    fd_enable: bool = True
    adapt_unlocked: bool = False
    fixed_step: int = 0
    taps_init: tuple = ()
    levels_init: tuple = ()


# FREQUENCY DETECTOR

class FreqDetect:
    """Clock-by-clock copy of the frequency detector: quarter-sample crossings, a peak that must
    stand for a frame at the slowest rate, a window around the reference mark's own length, and
    hand-over after two spacings that agree within 1/256."""

    STEP_RESET = 0x55A9
    SCALE = (180401, 456524)
    LIMIT = 0x3FFF
    FRAME = (8928, 3528)

    def __init__(self, fmt_bit):
        self.in_valid = False
        self.in_even = 0
        self.in_odd = 0
        self.prev = 0
        self.run_count = 0xFF
        self.last_run = 0xFF
        self.active = fmt_bit
        self.peak = 0
        self.threshold = 0
        self.run_floor = 0
        self.peak_limit = 0
        self.peak_age = 0
        self.peak_idle = 0
        self.since = 0
        self.ref_valid = False
        self.ref_length = 0
        self.expected = 0
        self.window_low = 0
        self.window_high = 0
        self.busy = False
        self.done = False
        self.count = 0
        self.product = 0
        self.accepted_spacing = 0
        self.freq_step = self.STEP_RESET
        self.freq_load = False
        self.locked = False
        self.last_step = 0
        self.last_step_valid = False
        self.mismatch = 0
        self.unlocked_event = False
        self.accepted = []
        self.steps = []
        self.loads = 0
        self.log = []
        self.clocks = 0

    @property
    def step(self):
        return self.freq_step

    def clock(self, pair, nco_step, fmt_bit):
        self.unlocked_event = False
        cd = self.active == 1
        even, odd = self.in_even, self.in_odd

        # crossings to a quarter sample
        cross_early = (self.prev < 0) != (even < 0)
        cross_late = (even < 0) != (odd < 0)
        crossing = self.in_valid and (cross_early != cross_late)
        ahead = self.prev if cross_early else even
        behind = even if cross_early else odd
        ma, mb = abs(ahead), abs(behind)
        if 3 * ma < mb:
            quarter = 0
        elif ma < mb:
            quarter = 1
        elif ma < 3 * mb:
            quarter = 2
        else:
            quarter = 3
        offset = (-4 if cross_early else 0) + quarter
        run_sum = self.run_count + offset
        run_length = 0xFF if (run_sum < 0 or run_sum > 255) else run_sum

        # candidates
        if cd:
            run_plausible = 32 <= run_length <= 68
            last_plausible = 32 <= self.last_run <= 68
            mark_length = (run_length + self.last_run) & 0xFF
            long_run = (crossing and run_plausible and last_plausible and mark_length >= self.threshold
                        and run_length >= self.run_floor and self.last_run >= self.run_floor)
        else:
            run_plausible = 44 <= run_length <= 88
            last_plausible = True
            mark_length = run_length
            long_run = crossing and run_plausible and run_length >= self.threshold
        mature = self.peak_age >= self.FRAME[self.active]
        candidate = long_run and mature
        saturated = self.ref_valid and self.since == self.LIMIT
        stale = not self.ref_valid and self.peak_idle == self.LIMIT
        peak_grows = crossing and run_plausible and last_plausible and mark_length > self.peak
        spacing_sum = self.since + offset
        spacing = self.LIMIT if (spacing_sum < 0 or spacing_sum > self.LIMIT) else spacing_sum
        too_short = self.ref_valid and spacing < self.window_low
        in_window = self.ref_valid and not too_short and spacing <= self.window_high
        apply_format = fmt_bit != self.active and (candidate or saturated or not self.ref_valid)
        accept = candidate and in_window and not apply_format
        set_reference = candidate and not too_short and not apply_format

        new_step = ((self.product + 0x8000) >> 16) & 0xFFFF
        pair_agrees = self.last_step_valid and abs(new_step - self.last_step) <= (self.last_step >> 8)
        step_mismatch = abs(new_step - nco_step) > (nco_step >> 6)

        self.clocks += 1
        if set_reference and not accept:
            self.log.append((self.clocks, "reference", spacing, self.window_low, self.window_high))
        if self.done:
            self.log.append((self.clocks, "done", new_step, pair_agrees, self.locked))

        # registers
        next_in_valid = pair is not None
        if pair is not None:
            self.in_even, self.in_odd = pair
        if self.in_valid:
            self.prev = odd

        if apply_format:
            self.run_count, self.last_run = 0xFF, 0xFF
        elif crossing:
            self.run_count = 8 - offset
            self.last_run = run_length
        elif self.in_valid:
            self.run_count = min(self.run_count + 8, 0xFF)

        if apply_format or saturated or stale:
            self.peak_age = 0
        elif crossing and run_plausible and last_plausible and mark_length > self.peak_limit:
            self.peak_age = 0
        elif self.in_valid:
            self.peak_age = min(self.peak_age + 8, self.LIMIT)

        # A peak that no run has reached for LIMIT quarters while no reference is held is dropped.
        if apply_format or saturated or stale:
            self.peak_idle = 0
        elif long_run or peak_grows:
            self.peak_idle = 0
        elif self.in_valid:
            self.peak_idle = min(self.peak_idle + 8, self.LIMIT)

        old_peak = self.peak
        old_ref_length = self.ref_length
        old_expected = self.expected
        if apply_format:
            self.since = 0
            self.ref_valid = False
        elif set_reference:
            self.since = 8 - offset
            self.ref_valid = True
            self.ref_length = mark_length
        elif saturated:
            self.ref_valid = False
        elif self.in_valid:
            self.since = min(self.since + 8, self.LIMIT)

        if apply_format or saturated or stale:
            self.peak = 0
        elif set_reference:
            # every new reference, accepted or not; a CD peak moves half way
            self.peak = (self.peak + mark_length + 1) >> 1 if cd else mark_length
        elif peak_grows:
            self.peak = mark_length

        if cd:
            self.threshold = old_peak - (old_peak >> 5)
            self.peak_limit = old_peak + (old_peak >> 4)
            r = old_ref_length
            self.expected = ((r << 4) + (r << 3) + (r << 1) + (r >> 1) + (r >> 2)) & 0x3FFF
        else:
            self.threshold = old_peak - (old_peak >> 3)
            self.peak_limit = old_peak + (old_peak >> 3)
            r = old_ref_length
            self.expected = ((r << 6) + (r << 5) + (r << 3) + (r << 1) + (r >> 2)) & 0x3FFF
        self.run_floor = (old_peak >> 1) - (old_peak >> 4)
        self.window_low = old_expected - (old_expected >> 4)
        self.window_high = old_expected + (old_expected >> 4)

        # The serial product is complete 14 cycles after accept.
        done_now = self.done
        if accept:
            self.busy, self.done, self.count = True, False, 0
            self.product = spacing * self.SCALE[self.active]
            self.accepted.append(spacing)
        elif self.busy:
            self.count += 1
            self.done = self.count == 14
            self.busy = self.count != 14
        else:
            self.done = False

        if apply_format:
            self.freq_load = False
            self.locked = False
            self.last_step_valid = False
            self.mismatch = 0
        elif set_reference and not accept:
            self.freq_load = False
            self.last_step_valid = False
        elif done_now and not self.locked:
            if pair_agrees:
                self.freq_step = new_step
                self.loads += 1
            self.freq_load = pair_agrees
            self.locked = pair_agrees
            self.last_step = new_step
            self.last_step_valid = True
            self.steps.append(new_step)
        elif done_now and self.locked:
            self.freq_load = False
            self.steps.append(new_step)
            if not step_mismatch:
                self.mismatch = 0
            elif self.mismatch == 3:
                self.locked = False
                self.last_step_valid = False
                self.mismatch = 0
                self.unlocked_event = True
            else:
                self.mismatch += 1
        else:
            self.freq_load = False

        if apply_format:
            self.active = fmt_bit
        self.in_valid = next_in_valid


# DETECTOR

def branch_metric(y, level):
    d = y - level
    return min((d * d) >> 7, 127)


class Viterbi:
    def __init__(self, cfg):
        self.cfg = cfg
        self.metrics = [0] * 8
        self.decisions = []
        self.max_spread = 0

    def step(self, y0, y1, levels):
        if self.cfg.bm_exact:
            bm0 = [(y0 - lv) ** 2 for lv in levels]
            bm1 = [(y1 - lv) ** 2 for lv in levels]
        else:
            bm0 = [branch_metric(y0, lv) for lv in levels]
            bm1 = [branch_metric(y1, lv) for lv in levels]
        pm = self.metrics
        new = [0] * 8
        choice = [0] * 8
        for s in range(8):
            best = None
            pick = 0
            for k, (p, f, g) in enumerate(BRANCHES[s]):
                m = pm[p] + bm0[f] + bm1[g]
                if best is None or m < best:
                    best = m
                    pick = k
            new[s] = best
            choice[s] = pick
        low = min(new)
        spread = max(new) - low
        if spread > self.max_spread:
            self.max_spread = spread
        # exact metrics with normalization give the same decisions as modulo metrics while the spread
        # stays under half the modulo range; the spread is checked after the run
        self.metrics = [m - low for m in new]
        self.decisions.append(choice)
        return choice

    def traceback(self, start_column, start_state, length):
        """Trace length columns back from start_column; returns bits, oldest first."""
        s = start_state
        bits = []
        for c in range(start_column, start_column - length, -1):
            st = STATES[s]
            bits.append((st >> 1) & 1)
            bits.append(st & 1)
            s = BRANCHES[s][self.decisions[c][s]][0]
        out = []
        for i in range(len(bits) - 2, -1, -2):
            out.append(bits[i])
            out.append(bits[i + 1])
        return out


def final_decisions(vit, l, start_state=0):
    """Block traceback: the pointer that starts at column c0 = (j + 2) L - 1 decodes columns jL .. jL + L - 1."""
    n = len(vit.decisions)
    bits = np.full(2 * n, -1, dtype=np.int64)
    j = 0
    while (j + 2) * l - 1 < n:
        c0 = (j + 2) * l - 1
        out = vit.traceback(c0, start_state, 2 * l)
        bits[2 * j * l:2 * (j + 1) * l] = out[:2 * l]
        j += 1
    return bits


# PHASE DETECTOR

def edge_error(t, y, m, levels=None):
    """Phase error of an edge that ends at sample m, or None. t are tentative bits, t[m] = (y[m] >= 0)."""
    if m < 3 or t[m] == t[m - 1] or not (t[m - 1] == t[m - 2] == t[m - 3]):
        return None
    rising = t[m]
    if levels is None:
        before, after = (-144, 144) if rising else (144, -144)
    elif rising:
        before, after = levels[PATTERN_INDEX[0b00011]], levels[PATTERN_INDEX[0b00111]]
    else:
        before, after = levels[PATTERN_INDEX[0b11100]], levels[PATTERN_INDEX[0b11000]]
    err = (y[m - 1] - before) + (y[m] - after)
    return -err if rising else err


class PhaseDetector:
    """Pair-by-pair phase detector with the registers that follow reset (bits 0, sample 0)."""

    def __init__(self):
        self.bit1 = 0
        self.bit2 = 0
        self.bit3 = 0
        self.last_y = 0

    def pair(self, y0, y1):
        t0 = 1 if y0 >= 0 else 0
        t1 = 1 if y1 >= 0 else 0
        pe = 0
        if t0 != self.bit1 and self.bit1 == self.bit2 == self.bit3:
            pe += edge_error([self.bit3, self.bit2, self.bit1, t0], [0, 0, self.last_y, y0], 3)
        if t1 != t0 and t0 == self.bit1 == self.bit2:
            pe += edge_error([self.bit2, self.bit1, t0, t1], [0, 0, y0, y1], 3)
        self.bit3 = self.bit1
        self.bit2 = t0
        self.bit1 = t1
        self.last_y = y1
        return pe


class Equalizer:
    def __init__(self, taps=11):
        self.line = [0] * taps
        self.coef8 = [0] * taps

    def set_taps(self, coef):
        self.coef8 = [equalizer_coefficient(c) for c in coef]

    def sample(self, x):
        self.line.pop()
        self.line.insert(0, x)
        return clamp511((sum(c * v for c, v in zip(self.coef8, self.line)) + 128) >> 8)


# EQUALIZER ADAPTATION

def lms_atom_set(kind, taps, main):
    """Second-difference atoms as lists of (tap, weight); every atom has zero sum and zero first moment."""
    if kind == "all":
        centres = range(1, taps - 1)
    elif kind == "near":
        centres = range(main - 1, main + 2)
    elif kind == "symmetric":
        outer = [(main - 2, 1), (main - 1, -2), (main, 2), (main + 1, -2), (main + 2, 1)]
        inner = [(main - 1, 1), (main, -2), (main + 1, 1)]
        return [outer, inner]
    else:
        raise ValueError(kind)
    return [[(j - 1, 1), (j, -2), (j + 1, 1)] for j in centres]


def lms_update(coef, window, y0, y1, index0, index1, atoms, shift, residue_bits=0, residue=None):
    """Sign-error LMS on atoms. window[i] = x_{2n+1-i} for i = 0..TAPS. Returns (taps, applied)."""
    e0 = y0 - TARGET_LEVELS[index0]
    e1 = y1 - TARGET_LEVELS[index1]
    s0 = (e0 > 0) - (e0 < 0)
    s1 = (e1 > 0) - (e1 < 0)
    g = [s0 * window[i + 1] + s1 * window[i] for i in range(len(coef))]
    delta = [0] * len(coef)
    for j, atom in enumerate(atoms):
        a = 0
        for i, w in atom:
            a += w * g[i]
        if residue_bits:
            total = residue[j] + div_round_away(a, shift)
            q = total >> residue_bits
            residue[j] = total - (q << residue_bits)
        else:
            q = div_round_away(a, shift)
        for i, w in atom:
            delta[i] += w * q
    new = [c - d for c, d in zip(coef, delta)]
    # an update that would overflow any tap is dropped whole, so the sums never move
    if all(-32768 <= c <= 32767 for c in new):
        return new, True
    return coef, False


def ref_update(level_acc, y0, y1, index0, index1, shift):
    """Both updates of a pair are computed from the levels as they stand after the previous pair
    and added. At shift 0 one update alone sets its level to the sample, so when both samples
    select one level only the newer update is taken."""
    d0 = rshift_round((y0 << 6) - level_acc[index0], shift)
    d1 = rshift_round((y1 << 6) - level_acc[index1], shift)
    if shift != 0 or index0 != index1:
        level_acc[index0] = sat(level_acc[index0] + d0, 16)
    level_acc[index1] = sat(level_acc[index1] + d1, 16)


# LOOP FILTER

INTEG_HIGH = (1 << 28) - 1


def loop_filter(integ, pe, kp_shift, ki_shift):
    """One update on a valid phase error. integ is u2.26 samples per bit; returns (integ, nco_step)."""
    wide = pe << 8
    integ = min(max(integ + (wide >> ki_shift), 0), INTEG_HIGH)
    step = (integ >> 12) + (wide >> kp_shift)
    return integ, min(max(step, 0), 0xFFFF)


def loop_freq(integ):
    """LOOP_FREQ register (release 1.1): the saturated integrator truncated to the step LSB."""
    return integ >> 12


# FRONT END AND DETECTOR SIMULATION

class Result:
    pass


def simulate(adc, cfg, cycles=None, phase_step=None, record_every=0, taps_log_every=0, fifo_offset=0.37):
    """Cycle model of the sample FIFO, interpolator and timing loop, and pair model of the detector.

    adc: ADC samples (s8) in time order, even sample first.
    phase_step: (cycle, delta in 2**-14 samples) added to the NCO phase.
    """
    n_adc_pairs = len(adc) // 2
    adc = [int(v) for v in adc[:2 * n_adc_pairs]]
    arrival = np.floor((np.arange(n_adc_pairs) + fifo_offset) * 8 / 7).astype(np.int64) + cfg.fifo_latency
    arrival = arrival.tolist()
    if cycles is None:
        cycles = arrival[-1] - 4

    taps = cfg.taps
    coef = [0] * taps
    coef[cfg.main_tap] = 1 << 14
    if cfg.taps_init:
        coef = list(cfg.taps_init)
    coef8 = [equalizer_coefficient(c) for c in coef]
    level_acc = [lv << 6 for lv in TARGET_LEVELS]
    if cfg.levels_init:
        level_acc = list(cfg.levels_init)
    levels = [a >> 6 for a in level_acc]

    vit = Viterbi(cfg)
    l = cfg.traceback_l
    delay = cfg.decision_latency

    fifo = []
    next_arrival = 0
    dropped = 0
    stream = []
    stream_adc = []
    # The window holds up to four pairs, and phase is u4.14 from the oldest sample held.
    window_base = 0
    fill = 0
    phase = 1 << 14
    fd_in = None
    step_reg = cfg.fixed_step if cfg.fixed_step else cfg.init_step
    integ = step_reg << 12
    lock_cycle = 0 if (cfg.fixed_step or not cfg.fd_enable) else None
    unlock_events = []
    half = []
    xline = [0] * taps
    xs = []
    ys = []
    tent = []
    pd_queue = []
    pairs = 0
    empty_cycles = 0
    outputs_per_cycle = [0, 0, 0]
    out_pos = []
    out_cycle = []
    pair_cycle = []
    pe_log = []
    step_log = []
    lf_updates = []
    final = {}
    taps_log = []
    levels_log = []
    lms_updates = 0
    lms_skipped = 0
    residue = [0] * taps
    atoms = lms_atom_set(cfg.lms_atoms, taps, cfg.main_tap)
    kp = cfg.kp_shift
    ki = cfg.ki_shift
    fmt_bit = 0 if cfg.fmt == "dvd" else 1
    fd = FreqDetect(fmt_bit)

    t = 0
    while t < cycles:
        # SAMPLE FIFO
        while next_arrival < n_adc_pairs and arrival[next_arrival] <= t:
            if len(fifo) < cfg.fifo_depth:
                fifo.append(next_arrival)
            else:
                dropped += 1
            next_arrival += 1
        if not fifo:
            empty_cycles += 1

        if phase_step is not None and t == phase_step[0]:
            phase += phase_step[1]

        # frequency detector outputs are registers, seen by the loop filter this cycle
        if cfg.fd_enable and not cfg.fixed_step:
            locked = fd.locked
            freq_load = fd.freq_load
            freq_step = fd.freq_step
        else:
            locked = True
            freq_load = False
            freq_step = step_reg

        # INTERPOLATOR
        step = step_reg
        position1 = phase + step
        index0 = phase >> 14
        index1 = position1 >> 14
        slot0 = index0 + 3 <= 2 * fill
        slot1 = slot0 and index1 + 3 <= 2 * fill
        produced = 0
        for ready, pos in ((slot0, phase), (slot1, position1)):
            if not ready:
                break
            i = window_base + (pos >> 14)
            x = interpolate(stream[i - 1], stream[i], stream[i + 1], stream[i + 2], (pos >> 7) & 0x7F)
            out_pos.append(stream_adc[i] + (pos & 0x3FFF) / 16384.0)
            out_cycle.append(t)
            half.append(x)
            produced += 1
        outputs_per_cycle[produced] += 1
        advanced = phase + produced * step
        drop = (advanced >> 14) >= 3 and fill != 0
        fill_kept = fill - drop
        pop = bool(fifo) and fill_kept != 4
        phase = advanced - (2 << 14) if drop else advanced
        if drop:
            window_base += 2
        fill = fill_kept + pop
        popped = None
        if pop:
            j = fifo.pop(0)
            popped = (adc[2 * j], adc[2 * j + 1])
            stream.extend(popped)
            stream_adc.extend((2 * j, 2 * j + 1))
        if cfg.fd_enable and not cfg.fixed_step:
            fd.clock(popped, step_reg, fmt_bit)
            if fd.freq_load and lock_cycle is None:
                lock_cycle = t + 1
            if fd.unlocked_event:
                unlock_events.append(t)

        while len(half) >= 2:
            x0 = half.pop(0)
            x1 = half.pop(0)
            k = pairs
            pairs += 1
            pair_cycle.append(t)

            # EQUALIZER
            yp = []
            for xv in (x0, x1):
                xline.pop()
                xline.insert(0, xv)
                xs.append(xv)
                acc = 0
                for c, xx in zip(coef8, xline):
                    acc += c * xx
                yp.append(clamp511((acc + 128) >> 8))
            ys.extend(yp)
            tent.append(1 if yp[0] >= 0 else 0)
            tent.append(1 if yp[1] >= 0 else 0)

            # PHASE DETECTOR
            pe = 0
            ref_levels = levels if cfg.pd_adaptive else None
            for m in (2 * k, 2 * k + 1):
                e = edge_error(tent, ys, m, ref_levels)
                if e is not None:
                    pe += e
            latency = cfg.itp_latency + cfg.eq_latency + cfg.slicer_latency + cfg.pd_latency
            pd_queue.append((t + latency, pe, k))

            # DETECTOR
            vit.step(yp[0], yp[1], levels)
            if k + 1 >= 2 * l and (k + 1) % l == 0:
                bits = vit.traceback(k, cfg.traceback_start, 2 * l)
                first = k - 2 * l + 1
                for c in range(l):
                    final[first + c] = (bits[2 * c], bits[2 * c + 1])

            # ADAPTATION from the pair decided D pairs ago
            n = k - delay
            if (locked or cfg.adapt_unlocked) and n >= 2 and (n - 2) in final and n in final:
                hist = final[n - 2] + final[n - 1] + final[n]
                pat0 = (hist[0] << 4) | (hist[1] << 3) | (hist[2] << 2) | (hist[3] << 1) | hist[4]
                pat1 = ((pat0 << 1) & 0x1F) | hist[5]
                i0 = PATTERN_INDEX.get(pat0)
                i1 = PATTERN_INDEX.get(pat1)
                y0d = ys[2 * n]
                y1d = ys[2 * n + 1]
                if cfg.ref_en and i0 is not None and i1 is not None:
                    ref_update(level_acc, y0d, y1d, i0, i1, cfg.ref_shift)
                    levels[i0] = level_acc[i0] >> 6
                    levels[i1] = level_acc[i1] >> 6
                if cfg.lms_en and i0 is not None and i1 is not None and 2 * n + 1 >= taps:
                    window = xs[2 * n + 1 - taps:2 * n + 2][::-1]
                    coef, ok = lms_update(coef, window, y0d, y1d, i0, i1, atoms, cfg.lms_shift,
                                          cfg.lms_residue_bits, residue)
                    if ok:
                        coef8 = [equalizer_coefficient(c) for c in coef]
                    else:
                        lms_skipped += 1
                    lms_updates += 1
            if taps_log_every and k % taps_log_every == 0:
                taps_log.append((k, tuple(coef)))
                levels_log.append((k, tuple(level_acc)))

        # LOOP FILTER
        pd_now = []
        while pd_queue and pd_queue[0][0] <= t:
            pd_now.append(pd_queue.pop(0))
        if cfg.fixed_step or not cfg.fd_enable:
            pass
        elif freq_load:
            integ = freq_step << 12
            step_reg = freq_step
        elif not locked:
            step_reg = freq_step
        for _, pe, k in pd_now:
            if locked and not freq_load and not cfg.fixed_step:
                integ, step_reg = loop_filter(integ, pe, kp, ki)
                lf_updates.append((t, k))
            pe_log.append(pe)
        if record_every and t % record_every == 0:
            step_log.append((t, step_reg, integ >> 12))
        t += 1

    r = Result()
    r.cfg = cfg
    r.cycles = t
    r.pairs = pairs
    r.x = np.array(xs)
    r.y = np.array(ys)
    r.tent = np.array(tent)
    r.out_pos = np.array(out_pos)
    r.out_cycle = np.array(out_cycle)
    r.pair_cycle = np.array(pair_cycle)
    r.pe = np.array(pe_log)
    r.step_log = step_log
    nb = max(final) + 1 if final else 0
    bits = np.full(2 * nb, -1, dtype=np.int64)
    for c, (b0, b1) in final.items():
        bits[2 * c] = b0
        bits[2 * c + 1] = b1
    r.final = bits
    r.lock_cycle = lock_cycle
    r.unlock_events = unlock_events
    r.fd = fd
    r.dropped = dropped
    r.empty_cycles = empty_cycles
    r.outputs_per_cycle = outputs_per_cycle
    r.coef = list(coef)
    r.level_acc = list(level_acc)
    r.taps_log = taps_log
    r.levels_log = levels_log
    r.lms_updates = lms_updates
    r.lms_skipped = lms_skipped
    r.max_spread = vit.max_spread
    r.lf_updates = lf_updates
    r.step = step_reg
    r.vit = vit
    return r


# OUTPUT PACKING

def find_syncs(nrz, fmt):
    """First-bit positions of sync marks in final NRZ bits, with the bit at which each is detected."""
    b = np.asarray(nrz, dtype=np.int64)
    change = np.nonzero(b[1:] != b[:-1])[0] + 1
    starts = np.concatenate(([0], change))
    lengths = np.diff(np.concatenate((starts, [len(b)])))
    marks = []
    # a run is complete only once the bit after it has arrived; the first run has no known start
    for i in range(1, len(starts) - 1):
        if fmt == "dvd":
            if lengths[i] == 14:
                marks.append((int(starts[i]), int(starts[i] + 14)))
        else:
            if i + 2 < len(starts) and lengths[i] == 11 and lengths[i + 1] == 11:
                marks.append((int(starts[i]), int(starts[i] + 22)))
    return marks


def demod_pack(nrz, fmt, previous_bit=0):
    """Words as the demodulator sees them: list of (word, sync_flag, first_bit_index, flywheel)."""
    frame = 1488 if fmt == "dvd" else 588
    nrz = np.asarray(nrz, dtype=np.int64)
    nrzi = np.empty_like(nrz)
    nrzi[0] = nrz[0] ^ previous_bit
    nrzi[1:] = nrz[1:] ^ nrz[:-1]
    marks = [m for m, _ in find_syncs(nrz, fmt)]
    mark_set = set(marks)

    # restart points: every detected mark, plus a flywheel restart where a due mark is missing
    restarts = []
    flywheel = set()
    if marks:
        restarts.append(marks[0])
        due = marks[0] + frame
        k = 1
        while due < len(nrz):
            nxt = marks[k] if k < len(marks) else None
            if nxt is not None and nxt <= due:
                restarts.append(nxt)
                due = nxt + frame
                k += 1
                continue
            restarts.append(due)
            flywheel.add(due)
            due += frame
    words = []
    for i, start in enumerate(restarts):
        end = restarts[i + 1] if i + 1 < len(restarts) else len(nrz) - (len(nrz) - start) % 16
        pos = start
        first = True
        while pos < end:
            n = min(16, end - pos)
            word = 0
            for j in range(n):
                word = (word << 1) | int(nrzi[pos + j])
            word <<= 16 - n
            words.append((word, first, pos, first and start in flywheel))
            first = False
            pos += n
    return words, marks, sorted(flywheel)
