# Test waveforms for the lane

import numpy as np

REF_RATE = 7.68e6
OBS_RATE = 15.36e6
CLOCK = 115e6
FFT = 512
CP = 36
SUBCARRIERS = 300
SUBFRAME = 7680


# 16-bit reference at 7.68 Msps, OFDM with 300 subcarriers of 15 kHz
def reference(count, seed=0, backoff_db=12.0, modulation="qpsk", first=0):
    rng = np.random.default_rng(seed)
    symbols = (count + FFT + CP - 1) // (FFT + CP) + 2

    # fill the active subcarriers around DC, DC itself left empty
    levels = np.array([-1.0, 1.0]) if modulation == "qpsk" else np.array([-3.0, -1.0, 1.0, 3.0])
    data = rng.choice(levels, (symbols, SUBCARRIERS)) + 1j * rng.choice(levels, (symbols, SUBCARRIERS))
    grid = np.zeros((symbols, FFT), complex)
    half = SUBCARRIERS // 2
    grid[:, 1:half + 1] = data[:, half:]
    grid[:, FFT - half:] = data[:, :half]
    body = np.fft.ifft(grid, axis=1)
    signal = np.concatenate([body[:, -CP:], body], axis=1).ravel()

    # trim the symbol edges with a low-pass filter
    taps = np.arange(-48, 49)
    lowpass = np.sinc(2 * 2.5e6 / REF_RATE * taps) * np.kaiser(taps.size, 8.0)
    lowpass /= lowpass.sum()
    signal = np.convolve(signal, lowpass, mode="same")[FFT:FFT + count]

    # scale to the back-off and quantize
    rms = np.sqrt(np.mean(np.abs(signal) ** 2))
    signal *= 32767 * 10 ** (-backoff_db / 20) / rms
    i = np.clip(np.round(signal.real), -32768, 32767).astype(np.int64)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64)
    return i, q


# windowed-sinc value at fractional array positions, about -59 dB error at half a sample
def interpolate(ref_i, ref_q, positions, half_length=32):
    base = np.floor(positions).astype(np.int64)
    frac = positions - base
    offsets = np.arange(-half_length + 1, half_length + 1)
    index = base[:, None] + offsets[None, :]
    distance = offsets[None, :] - frac[:, None]
    window = np.kaiser(2 * half_length + 1, 10.0)
    weight = np.sinc(distance) * np.interp(distance, np.arange(-half_length, half_length + 1), window)
    inside = (index >= 0) & (index < ref_i.size)
    index = np.clip(index, 0, ref_i.size - 1)
    signal = ref_i[index] + 1j * ref_q[index]
    return np.sum(np.where(inside, signal * weight, 0), axis=1)


# Observed sample n (counted from the observed mark) is the reference at index
# n / 2 - delay(n), with the delay growing by drift_ppm of the elapsed time,
# rotated by freq_hz and phase, and scaled by gain from 16 to 12 bits.
def observed(ref_i, ref_q, count, ref_first=0, first=0, delay=0.0, drift_ppm=0.0,
             freq_hz=0.0, phase=0.0, gain=1.0, noise_db=None, seed=0):
    n = np.arange(first, first + count, dtype=np.float64)
    elapsed = n / 2
    position = elapsed - delay - drift_ppm * 1e-6 * elapsed
    signal = interpolate(np.asarray(ref_i, float), np.asarray(ref_q, float), position - ref_first)
    signal *= gain / 16 * np.exp(1j * (2 * np.pi * freq_hz * n / OBS_RATE + phase))
    if noise_db is not None:
        rng = np.random.default_rng(seed + 7919)
        rms = np.sqrt(np.mean(np.abs(signal) ** 2)) * 10 ** (noise_db / 20)
        signal += rms / np.sqrt(2) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
    i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return i, q


# Per-cycle (obs, ref) link words for beams that share one lane. Each beam is
# a dict with beam, ref_i, ref_q, ref_first, obs_i, obs_q and obs_first. The
# observed mark follows the reference mark by lead reference samples, which
# keeps the taps inside the window for lead + delay up to about 240, given
# reference samples from index -(delay + 4) on. A busy
# link delays a sample to the next free cycle.
def interleave(beams, cycles, lead=8):
    ref_period = CLOCK / REF_RATE
    obs_period = CLOCK / OBS_RATE
    due = {"ref": [], "obs": []}
    for number, beam in enumerate(beams):
        start = 2.0 + 0.37 * number + (-beam["ref_first"]) * ref_period
        for j in range(beam["ref_i"].size):
            index = beam["ref_first"] + j
            due["ref"].append((start + index * ref_period, number, index, j))
        start_obs = start + lead * ref_period
        for j in range(beam["obs_i"].size):
            index = beam["obs_first"] + j
            due["obs"].append((start_obs + index * obs_period, number, index, j))

    links = {"ref": [None] * cycles, "obs": [None] * cycles}
    for link, items in due.items():
        items.sort()
        free = 0
        for time, number, index, j in items:
            cycle = max(free, int(np.ceil(time)))
            if cycle >= cycles:
                continue
            beam = beams[number]
            if link == "ref":
                sof = index % SUBFRAME == 0
                word = {"sof": sof, "beam": beam["beam"],
                        "i": int(beam["ref_i"][j]), "q": int(beam["ref_q"][j])}
            else:
                sof = index % (2 * SUBFRAME) == 0
                word = {"sof": sof, "beam": beam["beam"],
                        "i": int(beam["obs_i"][j]), "q": int(beam["obs_q"][j])}
            links[link][cycle] = word
            free = cycle + 1
    return list(zip(links["obs"], links["ref"]))
