"""Precision study of Cowberry-EMIP: fixed-point model against float64 RLS."""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import multiprocessing
import time

import numpy as np

import emip_model as emip

FULL_SCALE = 32768


# Synthetic EMI scene
def delayed(spectrum, frequency, delay):
    return np.fft.ifft(spectrum * np.exp(-2j * np.pi * frequency * delay))


def emi_scene(length, seed, interference_dbfs=-12.0, noise_dbfs=-50.0, echo_dbfs=-30.0,
              narrowband=3, broadband=2, quiet_reference=None):
    """Float scene at full scale 1.0, four coils then four references."""
    rng = np.random.default_rng(seed)
    frequency = np.fft.fftfreq(length)
    n = np.arange(length)

    # Interferer waveforms, unit power
    spectra = []
    for _ in range(narrowband):
        offset = rng.uniform(-0.42, 0.42)
        drift = np.cumsum(rng.normal(0.0, 0.004, length))
        spectra.append(np.fft.fft(np.exp(1j * (2 * np.pi * offset * n + drift))))
    for _ in range(broadband):
        centre = rng.uniform(-0.2, 0.2)
        width = rng.uniform(0.15, 0.35)
        white = rng.normal(size=length) + 1j * rng.normal(size=length)
        band = np.abs(((frequency - centre + 0.5) % 1.0) - 0.5) < width / 2
        shaped = np.fft.ifft(np.fft.fft(white) * band)
        spectra.append(np.fft.fft(shaped / np.sqrt(np.mean(np.abs(shaped) ** 2))))
    levels = 10 ** (rng.uniform(-6.0, 0.0, len(spectra)) / 20)

    # Coupling into coils and references
    channels = np.zeros((8, length), complex)
    for channel in range(8):
        late = channel < emip.COILS
        for spectrum, level in zip(spectra, levels):
            gain = rng.uniform(0.5, 1.0) * np.exp(2j * np.pi * rng.uniform())
            delay = rng.uniform(0.5, 2.0) if late else rng.uniform(0.0, 0.5)
            channels[channel] += level * gain * delayed(spectrum, frequency, delay)
    power = np.mean(np.abs(channels) ** 2)
    channels *= np.sqrt(10 ** (interference_dbfs / 10) / power)

    noise_sigma = np.sqrt(10 ** (noise_dbfs / 10) / 2)
    noise = noise_sigma * (rng.normal(size=(8, length)) + 1j * rng.normal(size=(8, length)))

    # Echo train on the coils only
    peak = 10 ** (echo_dbfs / 20)
    envelope = np.zeros(length)
    for centre in range(40, length, 96):
        envelope += np.exp(-0.5 * ((n - centre) / 9.0) ** 2)
    carrier = np.exp(2j * np.pi * 0.031 * n)
    sensitivity = rng.uniform(0.5, 1.0, emip.COILS) * np.exp(2j * np.pi * rng.uniform(size=emip.COILS))
    echo = peak * sensitivity[:, None] * (envelope * carrier)[None, :]

    if quiet_reference is not None:
        channels[emip.COILS + quiet_reference] = 0
        noise[emip.COILS + quiet_reference] = 0
    return {"interference": channels, "noise": noise, "echo": echo}


def tracking_scene(length, seed, change, noise_dbfs=-50.0, interferer_dbfs=-20.0, taps=3, quiet_reference=None):
    """Three narrowband interferers on every reference and a three-tap coupling of the
    references into each coil that changes at sample change. A quiet reference antenna
    receives no interferer and only its own complex noise of 1 LSB RMS."""
    rng = np.random.default_rng(seed)
    n = np.arange(length)
    waves = []
    for _ in range(3):
        offset = rng.uniform(-0.42, 0.42)
        drift = np.cumsum(rng.normal(0.0, 0.004, length))
        waves.append(np.exp(1j * (2 * np.pi * offset * n + drift)))
    mixing = (rng.normal(size=(emip.REFERENCES, 3)) + 1j * rng.normal(size=(emip.REFERENCES, 3))) / np.sqrt(2)
    sigma = np.sqrt(10 ** (noise_dbfs / 10) / 2)
    noise = sigma * (rng.normal(size=(8, length)) + 1j * rng.normal(size=(8, length)))
    if quiet_reference is not None:
        mixing[quiet_reference] = 0
        noise[emip.COILS + quiet_reference] *= 1 / (FULL_SCALE * sigma * np.sqrt(2))
    references = 10 ** (interferer_dbfs / 20) * (mixing @ np.array(waves))

    # The coils take the references as received, their noise included.
    received = references + noise[emip.COILS:]
    channels = np.zeros((8, length), complex)
    channels[emip.COILS:] = references
    for first, last in ((0, change), (change, length)):
        coupling = (rng.normal(size=(emip.COILS, emip.REFERENCES, taps))
                    + 1j * rng.normal(size=(emip.COILS, emip.REFERENCES, taps))) / np.sqrt(2 * taps * emip.REFERENCES)
        for tap in range(taps):
            delayed_references = np.zeros_like(received)
            delayed_references[:, tap:] = received[:, :length - tap]
            channels[:emip.COILS, first:last] += (coupling[:, :, tap] @ delayed_references)[:, first:last]
    return {"interference": channels, "noise": noise, "echo": emi_scene(length, seed)["echo"]}


def quantize(signal):
    """16-bit I and Q codes and the clip flags of each channel."""
    scaled = signal * FULL_SCALE
    re = np.round(scaled.real)
    im = np.round(scaled.imag)
    clip = (np.abs(re) > 32767) | (np.abs(im) > 32767)
    return (np.clip(re, -32767, 32767).astype(np.int64), np.clip(im, -32767, 32767).astype(np.int64), clip)


def model_arrays(re, im):
    """Regressor (N, 2, 32) and coil samples (N, 2, 4) of every sample, zero before the first."""
    length = re.shape[1]
    u = np.zeros((length, 2, emip.TAPS_TOTAL), np.int64)
    for tap in range(emip.TAPS):
        for antenna in range(emip.REFERENCES):
            j = emip.REFERENCES * tap + antenna
            u[tap:, 0, j] = re[emip.COILS + antenna, :length - tap]
            u[tap:, 1, j] = im[emip.COILS + antenna, :length - tap]
    d = np.stack((re[:emip.COILS].T, im[:emip.COILS].T), axis=1)
    return u, d


def as_complex(pair, scale=FULL_SCALE):
    return (pair[..., 0, :] + 1j * pair[..., 1, :]) / scale


# Float64 RLS of the same structure, with the silent-antenna rule and without the
# matrix scale, which float64 does not need. With dither set it trains on the core's
# dithered regressor, so its difference from the core is rounding alone.
class FloatRls:
    def __init__(self, scale, m, dither=False):
        self.m = m
        self.dither = dither
        self.dither_index = 0
        self.dither_lfsr = emip.DITHER_SEED
        self.level = 0
        self.p = scale * np.eye(emip.TAPS_TOTAL, dtype=complex)
        self.pi = np.zeros(emip.TAPS_TOTAL, complex)
        self.k = np.zeros(emip.TAPS_TOTAL, complex)
        self.w = np.zeros((emip.COILS, emip.TAPS_TOTAL), complex)
        self.xi = np.zeros(emip.COILS, complex)
        self.pending = False

    def apply_update(self):
        if self.pending:
            self.w += self.k[None, :] * np.conj(self.xi)[:, None]
            self.pending = False

    def dithered(self, u):
        codes = np.round(np.concatenate((u.real, u.imag)) * FULL_SCALE).astype(np.int64)
        amplitude = 2 ** emip.dither_shift(self.level, self.m)
        self.level = emip.regressor_level(codes)
        j = self.dither_index
        re = u[j].real * FULL_SCALE + (-amplitude if self.dither_lfsr & 1 else amplitude)
        im = u[j].imag * FULL_SCALE + (-amplitude if self.dither_lfsr & 2 else amplitude)
        u = u.copy()
        u[j] = complex(np.clip(re, -32767, 32767), np.clip(im, -32767, 32767)) / FULL_SCALE
        self.dither_index = (j + 1) % emip.TAPS_TOTAL
        self.dither_lfsr = emip.dither_next(self.dither_lfsr)
        return u

    def train(self, u, d):
        self.apply_update()
        if self.dither:
            u = self.dithered(u)
        xi = d - np.conj(self.w) @ u
        quiet = np.array([not u[antenna::emip.REFERENCES].any() for antenna in range(emip.REFERENCES)])
        quiet = quiet[np.arange(emip.TAPS_TOTAL) % emip.REFERENCES]
        forget = np.where(quiet[:, None] | quiet[None, :], 1.0, 1.0 + 2.0 ** -self.m)
        p = forget * (self.p - np.outer(self.k, np.conj(self.pi)))
        p = np.triu(p) + np.conj(np.triu(p, 1)).T
        p[np.diag_indices_from(p)] = p.diagonal().real
        pi = p @ u
        x = max(float(np.real(np.vdot(u, pi))), 0.0)
        lam = 2.0**self.m / (2.0**self.m + 1)
        self.p, self.pi, self.k, self.xi = p, pi, pi / (lam + x), xi
        self.pending = True

    def predict(self, u, d):
        return d - np.conj(self.w) @ u


# Train on a noise window, then cancel an echo window with the weights frozen
def fixed_cancel(u, d, train, window, p_fraction=18, jam=False, m=10):
    core = emip.Core(p_fraction, jam)
    for n in train:
        core.commit(core.train(u[n], d[n], m))
    core.apply_update()
    return np.stack([as_complex(core.predict(u[n], d[n])) for n in window], axis=1)


def float_cancel(u, d, train, window, m=10, dither=False):
    u_complex = as_complex(u)
    d_complex = as_complex(d)
    rls = FloatRls(1.0, m, dither)
    for n in train:
        rls.train(u_complex[n], d_complex[n])
    rls.apply_update()
    return np.stack([rls.predict(u_complex[n], d_complex[n]) for n in window], axis=1)


def db(ratio):
    return 10 * np.log10(ratio)


def figures(scene, window, cleaned, reference=None):
    interference = scene["interference"][:emip.COILS, window]
    echo = scene["echo"][:, window]
    residual = cleaned - echo - scene["noise"][:emip.COILS, window]
    row = {
        "rejection": db(np.mean(np.abs(interference) ** 2) / np.mean(np.abs(residual) ** 2)),
        "echo_error": db(np.mean(np.abs(cleaned - echo) ** 2) / np.mean(np.abs(echo) ** 2)),
    }
    if reference is not None:
        difference = (cleaned - reference) * FULL_SCALE
        row["rms_lsb"] = float(np.sqrt(np.mean(np.abs(difference) ** 2)))
        row["max_lsb"] = float(np.max(np.maximum(np.abs(difference.real), np.abs(difference.imag))))
    return row


def effective_matrix(core):
    return as_complex(core.read_matrix().transpose(1, 0, 2), 1 << core.p_fraction) * 2.0**core.scale


def positive_definite(core):
    return np.linalg.eigvalsh(effective_matrix(core)).min() > 0


# Studies
FORMATS = (("P 16 fraction bits, truncated", 16, False),
           ("P 18 fraction bits, truncated (revision A)", 18, False),
           ("P 20 fraction bits, truncated", 20, False),
           ("P 16 fraction bits, jammed", 16, True),
           ("P 18 fraction bits, jammed (revision B)", 18, True),
           ("P 20 fraction bits, jammed", 20, True))


def format_study(seeds=(1, 2, 3), windows=(60, 1000), train_samples=2400, echo_samples=600):
    """Figures averaged over the seeds, trained at every other sample as at 685-cycle spacing.
    Float64 with the dither is compared with plain float64, and the formats with it."""
    length = train_samples + echo_samples
    collected = {}
    for seed in seeds:
        scene = emi_scene(length, seed)
        signal = scene["interference"] + scene["noise"]
        signal[:emip.COILS, train_samples:] += scene["echo"][:, train_samples:]
        re, im, _ = quantize(signal)
        u, d = model_arrays(re, im)
        window = np.arange(train_samples, length)
        for steps in windows:
            train = np.arange(train_samples - 2 * steps + 1, train_samples, 2)
            plain = float_cancel(u, d, train, window)
            dithered = float_cancel(u, d, train, window, dither=True)
            rows = {"float64": figures(scene, window, plain),
                    "float64 with the dither": figures(scene, window, dithered, plain)}
            for name, p_fraction, jam in FORMATS:
                rows[name] = figures(scene, window, fixed_cancel(u, d, train, window, p_fraction, jam), dithered)
            for name, row in rows.items():
                for key, value in row.items():
                    collected.setdefault((name, steps), {}).setdefault(key, []).append(value)
    return {key: {figure: float(np.mean(values)) for figure, values in row.items()}
            for key, row in collected.items()}


def long_scene(steps=100_000, seed=4):
    """Codes of a scene without echoes, one training step per sample."""
    scene = emi_scene(steps + 8, seed)
    re, im, _ = quantize(scene["interference"] + scene["noise"])
    return model_arrays(re, im)


def breakdown_study(forgets=(8, 10, 12), limit_steps=100_000, every=25):
    """Steps until the matrix read by the sweep first has an eigenvalue at or below zero."""
    u, d = long_scene()
    table = {}
    for jam in (False, True):
        for p_fraction in (16, 18, 20):
            for m in forgets:
                core = emip.Core(p_fraction, jam)
                failed = None
                for step in range(1, limit_steps + 1):
                    core.commit(core.train(u[step + 6], d[step + 6], m))
                    if step % every == 0 and not positive_definite(core):
                        failed = step
                        break
                table[(jam, p_fraction, m)] = failed
    return table


def long_run(steps=100_000, m=10, jam=False, upper_read=True, reference=False, every=100, rows=10):
    """Train at every sample and watch the stored matrix, with a row of figures every steps/rows steps."""
    u, d = long_scene()
    core = emip.Core(18, jam, upper_read)
    rls = FloatRls(1.0, m)
    u_complex, d_complex = as_complex(u), as_complex(d)
    lower = ~np.triu(np.ones((emip.TAPS_TOTAL, emip.TAPS_TOTAL), bool))
    summary = {"first_hold": None, "first_indefinite": None, "diagonal_im": 0, "scale": None}
    table = []
    largest = triangle = hold_steps = 0
    smallest = smallest_float = np.inf
    for step in range(1, steps + 1):
        staged = core.train(u[step + 6], d[step + 6], m)
        core.commit(staged)
        if reference:
            rls.train(u_complex[step + 6], d_complex[step + 6])
        largest = max(largest, int(np.abs(core.p).max()))
        summary["diagonal_im"] = max(summary["diagonal_im"], int(np.abs(core.p[1].diagonal()).max()))
        if staged.hold:
            hold_steps += 1
            summary["first_hold"] = summary["first_hold"] or step
        if step % every == 0:
            mirror = core.p.transpose(0, 2, 1) * core.conjugate
            triangle = max(triangle, int(np.abs(core.p - mirror)[:, lower].max()))
            eigenvalue = np.linalg.eigvalsh(effective_matrix(core)).min()
            smallest = min(smallest, eigenvalue)
            if reference:
                smallest_float = min(smallest_float, np.linalg.eigvalsh(rls.p).min())
            if eigenvalue <= 0:
                summary["first_indefinite"] = summary["first_indefinite"] or step
        if step % (steps // rows) == 0:
            table.append((step, largest, triangle, smallest, smallest_float, hold_steps))
            summary["scale"] = core.scale
            largest = triangle = hold_steps = 0
            smallest = smallest_float = np.inf
    return summary, table


def quiet_run(jam, steps=3000, seed=5, m=4, quiet_reference=2):
    """One reference antenna silent for the first half of the steps and back for the second."""
    quiet = emi_scene(steps + 8, seed, quiet_reference=quiet_reference)
    back = emi_scene(steps + 8, seed)
    half = steps // 2
    signal = back["interference"] + back["noise"]
    signal[:, :half + 7] = (quiet["interference"] + quiet["noise"])[:, :half + 7]
    re, im, clip = quantize(signal)
    assert not clip.any()
    u, d = model_arrays(re, im)
    core = emip.Core(18, jam)
    rows = []
    for first, last in ((1, half), (half + 1, steps)):
        row = {"hold_steps": 0, "first_hold": None, "first_indefinite": None, "largest_diagonal": 0,
               "largest": 0, "most_negative": 0}
        for step in range(first, last + 1):
            staged = core.train(u[step + 6], d[step + 6], m)
            core.commit(staged)
            if step % 10 == 0 and row["first_indefinite"] is None and not positive_definite(core):
                row["first_indefinite"] = step - first + 1
            if staged.hold:
                row["hold_steps"] += 1
                row["first_hold"] = row["first_hold"] or step - first + 1
            row["largest_diagonal"] = max(row["largest_diagonal"], int(core.p[0].diagonal().max()))
            row["largest"] = max(row["largest"], int(core.p.max()))
            row["most_negative"] = min(row["most_negative"], int(core.p.min()))
        row["hold_at_end"] = core.hold
        row["scale_at_end"] = core.scale
        row["positive_definite_at_end"] = positive_definite(core)
        rows.append(row)
    return rows


def floor_trial(noise_dbfs, m, jams=(False, True), seed=23, before=300, after=200, quiet_reference=None,
                every=10):
    """Tracking scene trained at every other sample, the coupling changed after the first before
    steps. Rejection after the change for float64 RLS, plain and dithered, and for the core of each
    write-back, with its matrix scale, steps in hold, steps with u^H pi < 0 and the first step,
    checked every few, with the stored matrix not positive definite."""
    length = 7 + 2 * (before + after) + 61
    scene = tracking_scene(length + 8, seed, 7 + 2 * before, noise_dbfs=noise_dbfs,
                           quiet_reference=quiet_reference)
    re, im, clip = quantize(scene["interference"] + scene["noise"])
    assert not clip.any()
    u, d = model_arrays(re, im)
    window = np.arange(length - 60, length)
    train = np.arange(7, length - 61, 2)
    interference = scene["interference"][:emip.COILS, window]
    noise = scene["noise"][:emip.COILS, window]
    rejection = lambda cleaned: db(np.mean(np.abs(interference) ** 2) / np.mean(np.abs(cleaned - noise) ** 2))

    trial = {}
    u_complex, d_complex = as_complex(u), as_complex(d)
    for name, dither in (("float64", False), ("dithered", True)):
        rls = FloatRls(1.0, m, dither)
        for n in train:
            rls.train(u_complex[n], d_complex[n])
        rls.apply_update()
        trial[name] = rejection(np.stack([rls.predict(u_complex[n], d_complex[n]) for n in window], axis=1))

    for jam in jams:
        core = emip.Core(18, jam)
        row = {"hold_steps": 0, "negative_steps": 0, "first_indefinite": None}
        for step, n in enumerate(train, 1):
            staged = core.train(u[n], d[n], m)
            core.commit(staged)
            row["hold_steps"] += staged.hold
            row["negative_steps"] += staged.negative
            if row["first_indefinite"] is None and step % every == 0 and not positive_definite(core):
                row["first_indefinite"] = step
        core.apply_update()
        row["rejection"] = rejection(np.stack([as_complex(core.predict(u[n], d[n])) for n in window], axis=1))
        row["scale"] = core.scale
        trial[jam] = row
    return trial


def floor_run(noise_dbfs, m, jam, seed=23, before=600, after=400, quiet_reference=None):
    """Rejection of the core and of float64 RLS, scale and steps in hold; before and after in samples."""
    trial = floor_trial(noise_dbfs, m, (jam,), seed, before // 2, after // 2, quiet_reference)
    return trial[jam]["rejection"], trial["float64"], trial[jam]["scale"], trial[jam]["hold_steps"]


# At least 1,100 steps before the change and 200 after, and four and two forgetting memories
def floor_schedule(m):
    return max(1100, 4 << m), max(200, 2 << m)


def floor_row(arguments):
    noise_dbfs, m, quiet_reference, before, after = arguments
    return floor_trial(noise_dbfs, m, before=before, after=after, quiet_reference=quiet_reference)


def print_floor_rows(trials, jobs):
    longest_first = sorted(trials, key=lambda trial: -trial[3])
    with multiprocessing.Pool(jobs) as pool:
        rows = dict(zip(longest_first, pool.map(floor_row, longest_first, chunksize=1)))
    print("scene   noise floor   m  steps (before, after)  float64  dithered   rev A   rev B  scale A, B"
          "  hold A, B  negative x A, B  indefinite A, B")
    for trial in trials:
        noise_dbfs, m, quiet_reference, before, after = trial
        a, b = rows[trial][False], rows[trial][True]
        print("%-6s  %6.0f dBFS  %2d  %7d %6d  %14.1f  %8.1f  %6.1f  %6.1f  %5d %4d  %5d %4d  %7d %7d  %7s %7s"
              % ("all" if quiet_reference is None else "quiet", noise_dbfs, m, before, after,
                 rows[trial]["float64"], rows[trial]["dithered"], a["rejection"], b["rejection"],
                 a["scale"], b["scale"], a["hold_steps"], b["hold_steps"],
                 a["negative_steps"], b["negative_steps"], a["first_indefinite"], b["first_indefinite"]))


# Reports
FLOORS = (-50.0, -60.0, -65.0, -70.0, -80.0, -90.0)
FLOOR_FORGETS = (4, 6, 8, 10, 12, 15)


def report_floors(jobs=1):
    print("Tracking scene, coupling changed after the first steps; rejection after the change in dB,")
    print("float64 plain and with the dither, final matrix scale, steps in hold, steps with u^H pi < 0,")
    print("first step (checked every 10) with the stored P not positive definite")
    print("(scene all: every channel at the floor; quiet: reference antenna 2 carries only 1 LSB RMS of noise)")
    trials = [(noise_dbfs, m, quiet_reference) + floor_schedule(m)
              for quiet_reference in (None, 2) for m in FLOOR_FORGETS for noise_dbfs in FLOORS]
    print_floor_rows(trials, jobs)


def report_sweep(jobs=1):
    print("Every forgetting exponent at -65 dBFS, 1,100 steps and 200 after the change, columns as for floors")
    trials = [(-65.0, m, quiet_reference, 1100, 200) for quiet_reference in (None, 2) for m in range(16)]
    print_floor_rows(trials, jobs)


def report_formats():
    table = format_study()
    print("Formats, mean of three scenes; rejection and echo error in dB, difference in output LSB")
    print("from float64 (for float64 with the dither) or from float64 with the dither (for the formats)")
    for (name, steps), row in table.items():
        extra = "  rms %6.2f  max %7.1f" % (row["rms_lsb"], row["max_lsb"]) if "rms_lsb" in row else ""
        print("%-44s %5d steps  rejection %6.1f  echo error %6.1f%s"
              % (name, steps, row["rejection"], row["echo_error"], extra))


def report_breakdown():
    print("Steps to the first eigenvalue at or below zero (None: none within 100,000 steps)")
    for (jam, p_fraction, m), failed in breakdown_study().items():
        print("%-9s  P %d fraction bits  m %2d  %s" % ("jammed" if jam else "truncated", p_fraction, m, failed))


def report_long():
    for jam, upper_read, steps, m in ((False, True, 100_000, 10), (True, True, 100_000, 10),
                                      (True, False, 10_000, 10), (True, True, 40_000, 15)):
        started = time.time()
        summary, table = long_run(steps, m, jam, upper_read, reference=jam and upper_read)
        print("%s, %s read, m %d, %d steps (%.0f s): %s" % ("jammed" if jam else "truncated",
                                                             "upper-triangle" if upper_read else "full", m,
                                                             steps, time.time() - started, summary))
        print("    up to step  largest |word|  triangle LSB  smallest eigenvalue  float64     hold steps")
        for step, largest, triangle, smallest, smallest_float, hold_steps in table:
            reference = "%10.3e" % smallest_float if np.isfinite(smallest_float) else "%10s" % "--"
            print("    %10d  %14d  %12d  %19.3e  %s  %10d" % (step, largest, triangle, smallest, reference, hold_steps))


def report_quiet():
    for jam in (False, True):
        for half, row in zip(("quiet", "back"), quiet_run(jam)):
            print("%-9s %-5s %s" % ("jammed" if jam else "truncated", half, row))


if __name__ == "__main__":
    studies = ["formats", "breakdown", "long", "quiet", "floors", "sweep"]
    parser = argparse.ArgumentParser()
    parser.add_argument("study", nargs="*", help="any of %s, all by default" % ", ".join(studies))
    parser.add_argument("--jobs", type=int, default=1, help="processes for floors and sweep")
    arguments = parser.parse_args()
    selected = arguments.study or studies
    for study in selected:
        if study not in studies:
            parser.error("unknown study " + study)
    for study in selected:
        started = time.time()
        if study in ("floors", "sweep"):
            globals()["report_" + study](arguments.jobs)
        else:
            globals()["report_" + study]()
        print("(%s: %.0f s)" % (study, time.time() - started))
        print()
