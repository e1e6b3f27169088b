import numpy as np

ADC_RATE = 140e6
CORE_RATE = 80e6

DVD_FRAME = 1488
CD_FRAME = 588

# Run lengths 3T..11T drawn from the maxentropic distribution of the (2,10) constraint
RUNS = np.arange(3, 12)
LAMBDA = 1.4655712318767682
RUN_WEIGHTS = LAMBDA ** (-RUNS.astype(float))
RUN_WEIGHTS /= RUN_WEIGHTS.sum()


def norm_cdf(x):
    # Abramowitz and Stegun 7.1.26, error under 1.5e-7
    z = np.abs(x) / np.sqrt(2.0)
    t = 1.0 / (1.0 + 0.3275911 * z)
    poly = t * (0.254829592 + t * (-0.284496736 + t * (1.421413741 + t * (-1.453152027 + t * 1.061405429))))
    erf = 1.0 - poly * np.exp(-z * z)
    return 0.5 * (1.0 + np.sign(x) * erf)


def _data_runs(rng, total, cd, first_prev, last_next, uniform):
    runs = []
    prev = first_prev
    remaining = total
    while remaining > 30:
        if uniform:
            r = int(rng.integers(3, 12))
        else:
            r = int(rng.choice(RUNS, p=RUN_WEIGHTS))
        if cd and r == 11 and prev == 11:
            continue
        runs.append(r)
        prev = r
        remaining -= r

    # finish with three legal runs that fill the frame exactly
    tails = []
    for a in range(3, 12):
        for b in range(3, 12):
            c = remaining - a - b
            if 3 <= c <= 11:
                seq = [prev, a, b, c, last_next]
                if cd and any(seq[i] == 11 and seq[i + 1] == 11 for i in range(4)):
                    continue
                tails.append((a, b, c))
    runs.extend(tails[int(rng.integers(len(tails)))])
    return runs


def frame_runs(rng, fmt, n_frames, uniform=False):
    """Run lengths of n_frames frames, each starting with its sync mark."""
    runs = []
    for _ in range(n_frames):
        if fmt == "dvd":
            runs += [14, 4] + _data_runs(rng, DVD_FRAME - 18, False, 4, 14, uniform)
        else:
            runs += [11, 11] + _data_runs(rng, CD_FRAME - 22, True, 11, 11, uniform)
    return np.array(runs, dtype=np.int64)


def runs_to_nrz(runs, first_level=0):
    levels = (np.arange(len(runs)) + first_level) % 2
    return np.repeat(levels, runs).astype(np.uint8)


def nrz_to_nrzi(bits, previous=0):
    b = bits.astype(np.int64)
    out = np.empty_like(b)
    out[0] = b[0] ^ previous
    out[1:] = b[1:] ^ b[:-1]
    return out.astype(np.uint8)


class Channel:
    """Optical read channel sampled by the ADC.

    Positions are in channel bits. Bit n covers [n, n+1). A mark is NRZ 1 and reads positive.
    The spot is a Gaussian with standard deviation sigma (in T). Mark edges move outward by
    edge_shift (T): leading edges early, trailing edges late.
    """

    def __init__(self, bits, rate, sigma=1.32, edge_shift=0.05, noise=3.0, amplitude=None,
                 ecc_amp=0.0, ecc_freq=0.0, ecc_phase=0.0, start=0.0, seed=1):
        self.bits = np.asarray(bits, dtype=np.uint8)
        self.rate = rate
        self.sigma = sigma
        self.edge_shift = edge_shift
        self.noise = noise
        self.ecc_amp = ecc_amp
        self.ecc_freq = ecc_freq
        self.ecc_phase = ecc_phase
        self.start = start
        self.rng = np.random.default_rng(seed)
        if amplitude is None:
            # centre sample of an isolated bit equals 36 LSB, three times the target's 12
            amplitude = 36.0 / (2 * norm_cdf(np.array(0.5 / sigma)) - 1)
        self.amplitude = float(amplitude)

        b = self.bits.astype(np.int64)
        change = np.nonzero(b[1:] != b[:-1])[0] + 1
        rising = b[change] == 1
        self.edges = change + np.where(rising, -edge_shift, edge_shift)
        self.edge_dir = np.where(rising, 1.0, -1.0)
        self.first_level = int(b[0])
        self.after = np.where(rising, 1, 0)

    def position(self, t):
        """Channel position (bits) at time t (seconds)."""
        pos = self.start + self.rate * t
        if self.ecc_amp:
            w = 2 * np.pi * self.ecc_freq
            pos = pos + self.rate * self.ecc_amp / w * (np.sin(w * t + self.ecc_phase) - np.sin(self.ecc_phase))
        return pos

    def waveform(self, x):
        x = np.asarray(x, dtype=float)
        window = 8.0
        first = np.searchsorted(self.edges, x - window)
        level = np.where(first > 0, self.after[np.maximum(first - 1, 0)], self.first_level).astype(float)
        total = level.copy()
        n = len(self.edges)
        for k in range(10):
            j = first + k
            valid = j < n
            jj = np.minimum(j, n - 1)
            term = self.edge_dir[jj] * norm_cdf((x - self.edges[jj]) / self.sigma)
            total += np.where(valid, term, 0.0)
        return self.amplitude * (2.0 * total - 1.0)

    def adc(self, n_samples, adc_rate=ADC_RATE):
        t = np.arange(n_samples) / adc_rate
        x = self.position(t)
        clean = self.waveform(x)
        noisy = clean + self.rng.normal(0.0, self.noise, n_samples)
        samples = np.clip(np.round(noisy), -128, 127).astype(np.int64)
        return samples, x


def make_channel(fmt="dvd", rate=104.6e6, n_bits=200000, seed=1, uniform=False, **kwargs):
    rng = np.random.default_rng(seed)
    frame = DVD_FRAME if fmt == "dvd" else CD_FRAME
    n_frames = n_bits // frame + 2
    runs = frame_runs(rng, fmt, n_frames, uniform)
    # start a little inside a frame so that acquisition does not begin on a sync mark
    bits = runs_to_nrz(runs, first_level=int(rng.integers(0, 2)))
    start = float(rng.uniform(100, frame - 100))
    chan = Channel(bits, rate, start=start, seed=seed + 1000, **kwargs)
    frame_starts = np.arange(n_frames) * frame
    return chan, frame_starts
