import argparse
import sys
import time
from multiprocessing import Pool

import numpy as np

from channel import make_channel, runs_to_nrz, frame_runs, Channel, ADC_RATE
from pollux_model import Config, simulate, demod_pack

RATES = {
    "dvd4x": ("dvd", 104.6e6),
    "cd24x": ("cd", 103.7e6),
    "top": ("dvd", 159.84e6),
}
ECCENTRIC = (0.003, 200.0)


# ANALYSIS

def true_phase(r, chan):
    pos = chan.position(r.out_pos / ADC_RATE)
    off = pos - 0.5
    return pos, off - np.round(off)


def bit_errors(decided, chan_bits, pos, start=0, lags=range(-8, 9)):
    """Errors of decided bit m against the channel bit under output sample m + lag, best lag."""
    n = min(len(decided), len(pos))
    idx = np.floor(pos[:n]).astype(np.int64)
    best = None
    for lag in lags:
        lo = max(start, -lag)
        hi = n - max(lag, 0)
        if hi - lo < 100:
            continue
        d = decided[lo:hi]
        ref = idx[lo + lag:hi + lag]
        ok = (ref >= 0) & (ref < len(chan_bits)) & (d >= 0)
        wrong = d[ok] != chan_bits[ref[ok]]
        if best is None or np.count_nonzero(wrong) < best[0]:
            best = (int(np.count_nonzero(wrong)), int(np.count_nonzero(ok)), lag, lo, np.nonzero(ok)[0][wrong] + lo)
    return best


def settle_cycle(r, phase, threshold=0.05, window=256):
    """First output sample after freq_load from which the smoothed sampling phase stays within
    threshold of its final mean."""
    smooth = np.convolve(phase, np.ones(window) / window, mode="same")
    final_mean = np.mean(phase[len(phase) * 3 // 4:])
    lock = int(np.searchsorted(r.out_cycle, r.lock_cycle)) if r.lock_cycle is not None else 0
    bad = np.nonzero(np.abs(smooth[:len(phase) - window] - final_mean) > threshold)[0]
    i = max(bad[-1] + 1 if len(bad) else 0, lock)
    return int(r.out_cycle[min(i, len(phase) - 1)]), i


def run_case(name, n_bits, seed, noise, ecc=None, cfg_kw=None, sim_kw=None, chan_kw=None):
    fmt, rate = RATES[name]
    if ecc is None:
        ecc = ECCENTRIC if name != "top" else (0.0, 0.0)
    chan, _ = make_channel(fmt, rate, n_bits, seed=seed, noise=noise, ecc_amp=ecc[0], ecc_freq=ecc[1],
                           **(chan_kw or {}))
    adc, _ = chan.adc(int(n_bits / rate * ADC_RATE))
    cfg = Config(fmt=fmt, **(cfg_kw or {}))
    r = simulate(adc, cfg, **(sim_kw or {}))
    return chan, r


def table(rows, header):
    widths = [max(len(str(h)), *(len(str(row[i])) for row in rows)) for i, h in enumerate(header)]
    line = "  ".join(str(h).rjust(w) for h, w in zip(header, widths))
    print(line)
    print("  ".join("-" * w for w in widths))
    for row in rows:
        print("  ".join(str(v).rjust(w) for v, w in zip(row, widths)))


# ACQUISITION

def _acquire_job(args):
    name, seed, noise, n_bits, overrides = args
    chan, r = run_case(name, n_bits, seed, noise, cfg_kw=overrides)
    pos, phase = true_phase(r, chan)
    settle, i = settle_cycle(r, phase)
    start = i + 2000
    errs = bit_errors(r.final, chan.bits, pos, start=min(start, len(r.final) - 200))
    jitter = float(np.std(phase[start:])) if start < len(phase) else float("nan")
    mean = float(np.mean(phase[start:])) if start < len(phase) else float("nan")
    slips = int(np.count_nonzero(np.abs(np.diff(pos[i + 500:]) - 1) > 0.5))
    return (name, seed, noise, r.lock_cycle, settle - r.lock_cycle, errs[0], errs[1], f"{jitter:.4f}",
            f"{mean:+.4f}", slips, r.dropped, r.fd.step, f"{r.fd.step / (ADC_RATE / RATES[name][1] * 16384) - 1:+.5f}")


def cmd_acquire(args):
    overrides = {}
    if args.kp is not None:
        overrides["kp_shift"] = args.kp
    if args.ki is not None:
        overrides["ki_shift"] = args.ki
    jobs = [(name, seed, noise, args.bits, overrides)
            for name in args.rates for noise in args.noise for seed in range(1, args.seeds + 1)]
    with Pool(args.jobs) as pool:
        rows = pool.map(_acquire_job, jobs)
    print("Acquisition: freq_load = cycle of the hand-over from the first sample; settle = further cycles")
    print("until the sampling phase stays within 0.05 T of its final mean; errors counted 2000 bits after that.")
    table(rows, ["rate", "seed", "noise", "freq_load", "settle", "errors", "bits", "jitter_T", "mean_T",
                 "slips", "dropped", "freq_step", "freq_step_err"])
    settle = [row[4] for row in rows]
    total = [row[3] + row[4] for row in rows]
    for name in args.rates:
        sel = [t for row, t in zip(rows, total) if row[0] == name]
        print(f"{name}: freq_load + settle from {min(sel)} to {max(sel)} cycles "
              f"({min(sel) / 80.0:.0f} to {max(sel) / 80.0:.0f} us)")


# LONG READ

def tap_figures(coef):
    c = np.array(coef, dtype=float)
    k = np.arange(len(c))
    total = int(np.sum(coef))
    moment = int(np.sum(k * np.array(coef)))
    energy_centroid = float(np.sum(k * c * c) / np.sum(c * c))
    return total, moment, moment / total, energy_centroid, int(np.argmax(np.abs(c)))


def cmd_long(args):
    t0 = time.time()
    fmt, rate = RATES[args.rate]
    chan, r = run_case(args.rate, args.bits, args.seed, args.noise,
                       ecc=(args.ecc / 100.0, args.ecc_freq),
                       cfg_kw=dict(pd_adaptive=args.adaptive_pd, lms_atoms=args.atoms, lms_shift=args.lms_shift),
                       sim_kw=dict(taps_log_every=args.every), chan_kw=dict(edge_shift=args.edge_shift))
    pos, phase = true_phase(r, chan)
    print(f"long read: {args.rate} {rate / 1e6:.2f} Mb/s, {r.pairs * 2} channel bits, {r.cycles} core cycles, "
          f"noise {args.noise} LSB, eccentricity {args.ecc} % at {args.ecc_freq} Hz, edge shift {args.edge_shift} T, "
          f"seed {args.seed}, LMS atoms {args.atoms}, LMS_SHIFT {args.lms_shift}")
    print(f"freq_load at cycle {r.lock_cycle}, LMS updates {r.lms_updates}, dropped pairs {r.dropped}, "
          f"path metric spread max {r.max_spread}")
    rows = []
    pair_out = 2 * np.arange(len(r.pair_cycle))
    errs = bit_errors(r.final, chan.bits, pos, start=20000)
    err_idx = errs[4]
    for k, coef in r.taps_log:
        total, moment, centroid, ecent, peak = tap_figures(coef)
        lo = 2 * k
        hi = min(2 * (k + args.every), len(phase))
        seg_phase = phase[lo:hi]
        seg_err = int(np.count_nonzero((err_idx >= lo) & (err_idx < hi)))
        rows.append((2 * k, total, moment, f"{centroid:.4f}", f"{ecent:.3f}", peak,
                     f"{np.mean(seg_phase):+.4f}" if len(seg_phase) else "", seg_err,
                     " ".join(f"{c:6d}" for c in coef)))
    table(rows, ["bit", "sum_c", "sum_kc", "centroid", "energy_centroid", "peak", "phase_T", "errors", "taps (s2.14)"])
    cents = [float(row[4]) for row in rows[2:]]
    sums = {(row[1], row[2]) for row in rows[2:]}
    print(f"after lock: sums (sum_c, sum_kc) seen: {sorted(sums)}")
    print(f"energy centroid range {min(cents):.3f} .. {max(cents):.3f} (main tap 2)")
    print(f"bit errors {errs[0]} in {errs[1]} bits after bit 20000, phase mean {np.mean(phase[20000:]):+.4f} T, "
          f"rms {np.std(phase[20000:]):.4f} T")
    print("levels (s10.6 / 64):", [round(a / 64, 1) for a in r.level_acc])
    print(f"run time {time.time() - t0:.0f} s")


# LOOP LATENCY

def loop_latency(r, lookahead=2):
    """Cycles from the cycle whose NCO phase sample j uses to the first cycle whose NCO phase reflects
    the phase error of y_{j+lookahead}, which holds sample j at the main tap (lookahead 2 when y_{j+2}
    ends an edge, 3 when it is the sample before the edge)."""
    lf_cycle = np.full(r.pairs + 2, -1, dtype=np.int64)
    for t, k in r.lf_updates:
        lf_cycle[k] = t
    n = len(r.out_cycle)
    j = np.arange(n)
    k = (j + lookahead) // 2
    ok = k < len(lf_cycle)
    ok[ok] &= lf_cycle[k[ok]] >= 0
    lat = np.full(n, -1, dtype=np.int64)
    lat[ok] = lf_cycle[k[ok]] + 2 - r.out_cycle[ok]
    return lat


def cmd_latency(args):
    rows = []
    detail = []
    for name in args.rates:
        chan, r = run_case(name, args.bits, args.seed, args.noise, cfg_kw=dict(lms_en=False))
        after = np.nonzero((r.out_cycle > r.lock_cycle + 200))[0]
        step_lat = loop_latency(r, 2)[after]
        late_lat = loop_latency(r, 3)[after]
        step_lat = step_lat[step_lat >= 0]
        late_lat = late_lat[late_lat >= 0]
        hist = np.bincount(step_lat)
        span = r.cycles - r.lock_cycle
        rows.append((name, RATES[name][1] / 1e6, f"{100.0 * r.empty_cycles / r.cycles:.1f}",
                     f"{np.mean(step_lat):.2f}", int(np.max(step_lat)), f"{np.mean(late_lat):.2f}",
                     int(np.max(late_lat)), " ".join(f"{c}:{v}" for c, v in enumerate(hist) if v)))

        # twin runs on identical noise-free input, one with a phase step of 1/4 sample
        twin_kw = dict(lms_en=False)
        _, a = run_case(name, args.bits // 4, args.seed, 0.0, cfg_kw=twin_kw, sim_kw=dict(record_every=1))
        t_step = a.lock_cycle + 2000
        _, b = run_case(name, args.bits // 4, args.seed, 0.0, cfg_kw=twin_kw,
                        sim_kw=dict(record_every=1, phase_step=(t_step, 4096)))
        sa = np.array([s for _, s, _ in a.step_log])
        sb = np.array([s for _, s, _ in b.step_log])
        n = min(len(sa), len(sb))
        diff = np.nonzero(sa[:n] != sb[:n])[0]
        first = int(diff[0]) if len(diff) else None
        j0 = int(np.searchsorted(b.out_cycle, t_step))
        expect = int(loop_latency(b, 2)[j0])
        detail.append((name, t_step, first, None if first is None else first + 2 - t_step, expect))
    print("Loop delay in core cycles, from the cycle whose NCO phase a sample uses to the first cycle whose")
    print("NCO phase reflects that sample's error through the main tap: 9 stage registers plus main tap")
    print("and pairing. 'step' is the delay for a phase step (the earliest sample that sees it), 'late' the")
    print("longest path of one sample (it is the sample before an edge).")
    table(rows, ["rate", "Mb/s", "fifo_empty_%", "step_mean", "step_max", "late_mean", "late_max",
                 "step delay histogram (cycles:count)"])
    print()
    print("Phase step of +1/4 sample on noise-free twin runs, taps at reset (main tap only); the first")
    print("loop filter change comes at the first edge after the step, so it can be later than the pipeline:")
    table(detail, ["rate", "step_cycle", "first_nco_step_change", "delay_to_nco_phase", "pipeline_delay"])


# PHASE DETECTOR WITH ADAPTIVE LEVELS

def _drift_job(args):
    adaptive, lms, n_bits, seed, noise, segments = args
    chan, r = run_case("dvd4x", n_bits, seed, noise, cfg_kw=dict(pd_adaptive=adaptive, lms_en=lms))
    pos, phase = true_phase(r, chan)
    seg = len(phase) // segments
    means = [float(np.mean(phase[i * seg:(i + 1) * seg])) for i in range(segments)]
    slips = int(np.count_nonzero(np.abs(np.diff(pos[seg:]) - 1) > 0.5))
    errs = bit_errors(r.final, chan.bits, pos, start=20000)
    return adaptive, lms, seed, means, slips, errs[0], errs[1], r.coef


def cmd_drift(args):
    jobs = [(adaptive, lms, args.bits, seed, args.noise, args.segments)
            for adaptive in (False, True) for lms in (True, False) for seed in range(1, args.seeds + 1)]
    with Pool(args.jobs) as pool:
        res = pool.map(_drift_job, jobs)
    print(f"4x DVD, noise {args.noise} LSB, {args.bits} bits, eccentric. Mean sampling phase (T) per "
          f"{args.bits // args.segments}-bit segment.")
    rows = []
    for adaptive, lms, seed, means, slips, errs, bits, coef in res:
        rows.append(("adaptive levels" if adaptive else "fixed target", "on" if lms else "off", seed,
                     " ".join(f"{m:+.3f}" for m in means), slips, errs, bits, int(np.argmax(np.abs(coef)))))
    table(rows, ["phase detector reference", "LMS", "seed", "phase per segment", "slips", "errors", "bits",
                 "peak tap"])


# FLYWHEEL

def cmd_flywheel(args):
    fmt, rate = RATES["cd24x"]
    rng = np.random.default_rng(args.seed)
    n_frames = args.frames
    runs = frame_runs(rng, "cd", n_frames)
    starts = np.concatenate(([0], np.cumsum(runs)[:-1]))
    hidden_frame = args.hide
    j = int(np.nonzero(starts == hidden_frame * 588)[0][0])
    runs[j], runs[j + 1] = 10, 12
    bits = runs_to_nrz(runs)
    chan = Channel(bits, rate, start=150.0, noise=args.noise, ecc_amp=ECCENTRIC[0], ecc_freq=ECCENTRIC[1],
                   seed=args.seed + 7)
    adc, _ = chan.adc(int((len(bits) - 400) / rate * ADC_RATE))
    r = simulate(adc, Config(fmt="cd"))
    pos, phase = true_phase(r, chan)
    final = r.final
    valid = np.nonzero(final >= 0)[0]
    lo, hi = valid[0], valid[-1] + 1
    errs = bit_errors(final, bits, pos, start=int(np.searchsorted(r.out_cycle, r.lock_cycle + 2000)))
    lag = errs[2]
    # pack from the first decided bit sampled after lock, as the demodulator sees a locked stream
    lock_bit = int(np.searchsorted(r.out_cycle, r.lock_cycle + 2000))
    lo = max(lo, lock_bit)
    words, marks, fly = demod_pack(final[lo:hi], "cd")

    def chan_index(i):
        return int(np.floor(pos[lo + i + lag]))

    print(f"24x CD, {n_frames} frames, mark of frame {hidden_frame} (channel bit {hidden_frame * 588}) "
          f"replaced by 10T+12T, noise {args.noise} LSB, eccentric")
    print(f"freq_load at cycle {r.lock_cycle}; bit errors after lock: {errs[0]} in {errs[1]}; packing from decided "
          f"bit {lo} (channel bit {int(np.floor(pos[lo + lag]))})")
    flagged = [(w, chan_index(w[2])) for w in words if w[1]]
    rows = []
    for (word, sync, first, flyflag), ci in flagged:
        if abs(ci - hidden_frame * 588) <= 2 * 588:
            rows.append((first, ci, ci // 588, ci % 588, f"{word:04x}", int(flyflag)))
    print("Flagged words near the hidden mark (decided bit, channel bit, frame, offset in frame):")
    table(rows, ["bit", "channel_bit", "frame", "offset", "word", "flywheel"])
    offsets = sorted({ci % 588 for _, ci in flagged})
    gaps = sorted(set(np.diff([ci for _, ci in flagged]).tolist()))
    print(f"flagged words {len(flagged)}, offsets in frame {offsets}, spacings {gaps}")
    print(f"flywheel restarts at channel bits {[chan_index(f) for f in fly]}")
    before = [words[i - 1] for i in range(1, len(words)) if words[i][1]]
    print(f"words before a flagged word: {len(before)}, of which 12-bit words with zero fill: "
          f"{sum(1 for w in before if (w[0] & 0xF) == 0)}")
    truth = bits[[chan_index(i) for i in range(0, hi - lo - 8)]]
    ref_words, _, ref_fly = demod_pack(truth, "cd")
    same = sum(1 for a, b in zip(words, ref_words) if a[:3] == b[:3])
    print(f"words {len(words)}, equal (value, flag, position) to packing the true channel bits: {same} of "
          f"{min(len(words), len(ref_words))}; true-bit packing has its flywheel at "
          f"{[chan_index(f) for f in ref_fly]}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="cmd", required=True)

    p = sub.add_parser("acquire")
    p.add_argument("--rates", nargs="+", default=list(RATES))
    p.add_argument("--seeds", type=int, default=4)
    p.add_argument("--noise", type=float, nargs="+", default=[3.0, 6.0])
    p.add_argument("--bits", type=int, default=60000)
    p.add_argument("--kp", type=int)
    p.add_argument("--ki", type=int)
    p.add_argument("--jobs", type=int, default=4)
    p.set_defaults(func=cmd_acquire)

    p = sub.add_parser("long")
    p.add_argument("--rate", default="dvd4x", choices=list(RATES))
    p.add_argument("--bits", type=int, default=1500000)
    p.add_argument("--seed", type=int, default=1)
    p.add_argument("--noise", type=float, default=6.0)
    p.add_argument("--ecc", type=float, default=0.3, help="eccentricity, percent of rate")
    p.add_argument("--ecc-freq", type=float, default=200.0)
    p.add_argument("--every", type=int, default=50000, help="pairs between tap reports")
    p.add_argument("--adaptive-pd", action="store_true")
    p.add_argument("--atoms", default="symmetric", choices=["symmetric", "near", "all"])
    p.add_argument("--lms-shift", type=int, default=Config.lms_shift)
    p.add_argument("--edge-shift", type=float, default=0.05)
    p.set_defaults(func=cmd_long)

    p = sub.add_parser("latency")
    p.add_argument("--rates", nargs="+", default=list(RATES))
    p.add_argument("--bits", type=int, default=60000)
    p.add_argument("--seed", type=int, default=2)
    p.add_argument("--noise", type=float, default=3.0)
    p.set_defaults(func=cmd_latency)

    p = sub.add_parser("drift")
    p.add_argument("--bits", type=int, default=400000)
    p.add_argument("--seeds", type=int, default=1)
    p.add_argument("--noise", type=float, default=6.0)
    p.add_argument("--segments", type=int, default=10)
    p.add_argument("--jobs", type=int, default=4)
    p.set_defaults(func=cmd_drift)

    p = sub.add_parser("flywheel")
    p.add_argument("--frames", type=int, default=60)
    p.add_argument("--hide", type=int, default=40)
    p.add_argument("--seed", type=int, default=5)
    p.add_argument("--noise", type=float, default=3.0)
    p.set_defaults(func=cmd_flywheel)

    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    sys.exit(main())
