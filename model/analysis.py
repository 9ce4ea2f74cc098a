# Farrow and loop studies for the lane

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import waveform
from model.lane import LaneModel

BAND = 2.25e6
CARRIER = 2e9
LOOP = (0, 8, 7, 16)
AID = 1


# fixed-point alpha as (multiplier, shift)
ALPHAS = {"3/8": (3, 3), "1/2": (1, 1), "7/16": (7, 4), "5/16": (5, 4), "1/4": (1, 2)}


def farrow_float(x, base, mu, alpha):
    xm, x0, x1, x2 = x[base - 1], x[base], x[base + 1], x[base + 2]
    c2 = alpha * (x2 - x1 - x0 + xm)
    c1 = (x1 - x0) - c2
    return (c2 * mu + c1) * mu + x0


def interpolation_error(alpha, ref_i, ref_q, positions, exact):
    x = ref_i + 1j * ref_q
    base = np.floor(positions).astype(np.int64)
    error = farrow_float(x, base, positions - base, alpha) - exact

    # keep the part of the error inside the carrier
    spectrum = np.fft.fft(error)
    freqs = np.fft.fftfreq(error.size, 1 / waveform.OBS_RATE)
    inband = np.fft.ifft(np.where(np.abs(freqs) <= BAND, spectrum, 0))
    power = np.mean(np.abs(exact) ** 2)
    return (100 * np.sqrt(np.mean(np.abs(inband) ** 2) / power),
            100 * np.sqrt(np.mean(np.abs(error) ** 2) / power))


def program(model, context, settings):
    base = context << 4
    kpp, kip, kpt, kit = settings.get("loop", LOOP)
    for offset, value in (
            (1, settings.get("k", 12)),
            (2, round(settings.get("gain", 1.0) * 0x9B75)),
            (3, settings.get("delay", 0)),
            (4, kpp | kip << 8 | kpt << 16 | kit << 24),
            (5, settings.get("aid", AID) & 0xFFFF),
            (6, round(settings.get("freq0_hz", 0.0) / waveform.OBS_RATE * 2 ** 32) & 0xFFFFFFFF),
            (7, round(settings.get("rate0_ppm", 0.0) * 1e-6 * 2 ** 23) & 0xFFFFFF),
            (0, 1)):
        model.step(cfg={"write": True, "addr": base | offset, "wdata": value})


def run_beam(observed, settings, windows, seed=1, farrow=(3, 3), pre=48):
    # build one beam's links
    count = (1 << settings.get("k", 12)) * windows
    ref_count = count // 2 + pre + 300
    ref_i, ref_q = waveform.reference(ref_count, seed=seed, first=-pre,
                                      backoff_db=observed.get("backoff_db", 12.0))
    obs_i, obs_q = waveform.observed(
        ref_i, ref_q, count + 40, ref_first=-pre, first=-20, seed=seed,
        **{key: value for key, value in observed.items() if key != "backoff_db"})
    beam = {"beam": 0, "ref_i": ref_i, "ref_q": ref_q, "ref_first": -pre,
            "obs_i": obs_i, "obs_q": obs_q, "obs_first": -20}
    cycles = int((count + 60) * waveform.CLOCK / waveform.OBS_RATE) + 64

    # run the lane
    model = LaneModel(farrow=farrow)
    program(model, 0, settings)
    for obs, ref in waveform.interleave([beam], cycles):
        model.step(obs, ref)
    return [decode(words) for _, _, words in model.records]


def decode(words):
    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value

    return {"werr": words[0] & 0x1FFFFF,
            "evm": 100 * np.sqrt(words[1] / max(words[2], 1)),
            "freq_hz": signed(words[3] >> 32, 32) * waveform.OBS_RATE / 2 ** 32,
            "rate_ppm": signed(words[3] & 0xFFFFFFFF, 32) / 2 ** 23 * 1e6,
            "delay": signed(words[4], 40) / 2 ** 24}


def farrow_study(args):
    # sweep mu with a drift across the whole band
    ref_i, ref_q = waveform.reference(args.samples // 2 + 200, seed=args.seed)
    ref_i, ref_q = ref_i.astype(float), ref_q.astype(float)
    n = np.arange(args.samples)
    positions = 64 + n / 2 + 0.137 + 1e-3 * n / 2
    exact = waveform.interpolate(ref_i, ref_q, positions)

    grid = np.arange(0, 0.7501, 1 / 256)
    inband = [interpolation_error(alpha, ref_i, ref_q, positions, exact)[0] for alpha in grid]
    best = grid[int(np.argmin(inband))]
    print(f"best alpha on a 1/256 grid: {best:.4f}")

    # run the fixed-point datapath at k = 12
    print(f"{'alpha':>8} {'in-band %':>10} {'total %':>8} {'EVM floor %':>12}")
    names = ["3/8", "1/2", "7/16"] + [name for name, (num, shift) in ALPHAS.items()
                                      if abs(num / 2 ** shift - best) < 1 / 32 and name not in ("3/8", "1/2", "7/16")]
    for name in names + [f"{best:.4f}"]:
        num, shift = ALPHAS.get(name, (None, None))
        alpha = num / 2 ** shift if num else best
        band, total = interpolation_error(alpha, ref_i, ref_q, positions, exact)
        floor = "-"
        if num:
            records = run_beam({"delay": 3.37, "drift_ppm": -20.0, "phase": 0.3},
                               {"delay": 3, "rate0_ppm": 20.0}, args.windows,
                               seed=args.seed, farrow=(num, shift))
            floor = f"{np.mean([r['evm'] for r in records[2:]]):.2f}"
        print(f"{name:>8} {band:10.2f} {total:8.2f} {floor:>12}")


def loop_study(args):
    cases = [
        ("pre-set 60 kHz, 30 ppm", {"delay": 5.62, "drift_ppm": -30.0, "freq_hz": 60e3, "phase": 2.0},
         {"delay": 5, "freq0_hz": 60e3, "rate0_ppm": 30.0}),
        ("pull-in 1 kHz, 0.5 ppm", {"delay": 3.3, "drift_ppm": -0.5, "freq_hz": 1e3, "phase": -1.0},
         {"delay": 3}),
        ("pull-in 20 kHz, 10 ppm", {"delay": 3.5, "drift_ppm": -10.0, "freq_hz": 20e3, "phase": 1.0},
         {"delay": 3}),
        ("pull-in 60 kHz, 30 ppm", {"delay": 7.81, "drift_ppm": -30.0, "freq_hz": 60e3, "phase": 3.0},
         {"delay": 7}),
        ("pull-in -60 kHz, -30 ppm", {"delay": 7.19, "drift_ppm": 30.0, "freq_hz": -60e3, "phase": 0.2},
         {"delay": 7}),
        ("pull-in 40 kHz, -6 dB level", {"delay": 4.4, "drift_ppm": -20.0, "freq_hz": 40e3, "gain": 0.5},
         {"delay": 4, "gain": 0.5}),
    ]
    kpp, kip, kpt, kit = LOOP
    print(f"LOOP = 0x{kit << 24 | kpt << 16 | kip << 8 | kpp:08X}, AID = {AID}, windows of 256")
    print(f"{'case':<28} {'lock':>6} {'EVM %':>6} {'freq Hz':>9} {'rate ppm':>9} {'delay':>8} {'true':>8}")
    for name, observed, settings in cases:
        settings = dict(settings, k=8)
        records = run_beam(observed, settings, args.windows * 16, seed=args.seed)

        # lock is the first window from which every EVM stays within 1.5x the tail
        tail = np.median([r["evm"] for r in records[-16:]])
        lock = next((index for index in range(len(records))
                     if all(r["evm"] < 1.5 * tail for r in records[index:])), len(records))
        settled = records[lock + 2:] or records[-1:]
        true = observed["delay"] + observed["drift_ppm"] * 1e-6 * 128 * len(records)
        print(f"{name:<28} {256 * (lock + 1):6d} {np.mean([r['evm'] for r in settled]):6.2f} "
              f"{np.mean([r['freq_hz'] for r in settled]):9.1f} "
              f"{np.mean([r['rate_ppm'] for r in settled]):9.2f} {settled[-1]['delay']:8.4f} {true:8.4f}")


def sweep_case(job):
    case, seed = job
    phase, fraction, freq_hz, backoff_db = case
    records = run_beam({"delay": 6 + fraction, "drift_ppm": -freq_hz / CARRIER * 1e6,
                        "freq_hz": freq_hz, "phase": phase, "backoff_db": backoff_db},
                       {"delay": 6, "k": 8}, 14, seed=seed)
    return case, seed, max(r["evm"] for r in records[7:])


def loop_sweep(args):
    # every window after 1,792 samples must read below 4 %, for every waveform
    cases = [(phase, fraction, freq_hz, backoff_db)
             for phase in (0.0, 1.5, 3.0) for fraction in (0.2, 0.5, 0.8)
             for freq_hz in (0.0, 30e3, 60e3, -60e3) for backoff_db in (10.0, 18.0)]
    seeds = range(args.seed, args.seed + args.seeds)
    jobs = [(case, seed) for case in cases for seed in seeds]
    worst = {}
    missed = []
    with Pool(args.jobs) as pool:
        for case, seed, evm in pool.imap(sweep_case, jobs, chunksize=4):
            worst[case] = max(worst.get(case, 0.0), evm)
            if evm >= 4.0:
                missed.append((case, seed, evm))
    for case in cases:
        print(f"phase {case[0]:3.1f} rad, delay +{case[1]:.1f}, {case[2] / 1e3:5.0f} kHz, "
              f"{case[3]:4.1f} dB back-off: worst EVM {worst[case]:6.2f} % over {len(seeds)} waveforms")
    for case, seed, evm in missed:
        print(f"missed: {case}, waveform seed {seed}, EVM {evm:.2f} %")
    print(f"sweep: {len(jobs) - len(missed)} of {len(jobs)} runs locked "
          f"({len(cases)} cases, waveform seeds {seeds.start} to {seeds.stop - 1})")
    if missed:
        sys.exit(1)


def range_case(job):
    offset, seed = job
    rng = np.random.default_rng(seed)
    phase = rng.uniform(-np.pi, np.pi)
    fraction = rng.uniform(0.0, 1.0)
    records = run_beam({"delay": 6 + offset + fraction, "drift_ppm": 0.0, "freq_hz": 0.0,
                        "phase": phase, "backoff_db": 10.0}, {"delay": 6, "k": 8}, 40, seed=seed)
    return offset, records[-1]["evm"] < 4.0


def delay_range(args):
    # true delay DELAY + offset + fraction, random start phase and fraction, 10 dB
    offsets = tuple(range(-args.span, args.span + 1))
    jobs = [(offset, seed) for offset in offsets for seed in range(args.seed, args.seed + args.seeds)]
    locked = dict.fromkeys(offsets, 0)
    with Pool(args.jobs) as pool:
        for offset, ok in pool.imap(range_case, jobs, chunksize=4):
            locked[offset] += ok
    for offset in offsets:
        print(f"true delay DELAY {offset:+d} + f: locked after 10,240 samples in "
              f"{locked[offset]} of {args.seeds} draws")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("study", choices=["farrow", "loops", "sweep", "range"])
    parser.add_argument("--samples", type=int, default=1 << 16)
    parser.add_argument("--windows", type=int, default=6)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--seeds", type=int, default=20, help="waveforms per case")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--span", type=int, default=6, help="whole samples either side of DELAY")
    args = parser.parse_args()
    {"farrow": farrow_study, "loops": loop_study, "sweep": loop_sweep, "range": delay_range}[args.study](args)


if __name__ == "__main__":
    main()
