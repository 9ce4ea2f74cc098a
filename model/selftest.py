# Lane model self-test

import math
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import waveform
from model.lane import LaneModel, farrow, rotate
from model.analysis import decode, program

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    results["passed" if condition else "failed"] += 1
    print(f"  {'ok  ' if condition else 'FAIL'} {name} {detail}", flush=True)


def make_beam(beam, count, delay=3.25, drift_ppm=0.0, freq_hz=0.0, seed=1, pre=48):
    ref_i, ref_q = waveform.reference(count // 2 + pre + 300, seed=seed, first=-pre)
    obs_i, obs_q = waveform.observed(ref_i, ref_q, count + 40, ref_first=-pre, first=-20,
                                     delay=delay, drift_ppm=drift_ppm, freq_hz=freq_hz,
                                     phase=0.4, seed=seed)
    return {"beam": beam, "ref_i": ref_i, "ref_q": ref_q, "ref_first": -pre,
            "obs_i": obs_i, "obs_q": obs_q, "obs_first": -20}


def cycles_for(count):
    return int((count + 60) * waveform.CLOCK / waveform.OBS_RATE) + 64


def test_arithmetic():
    print("arithmetic", flush=True)
    check("farrow at mu 0 returns x0", farrow(100, -2000, 3000, 7, 0) == -2000)
    check("farrow of a ramp is exact", farrow(-10, 0, 10, 20, 2048) == 5)
    gains = []
    for turn in [n / 97 for n in range(97)]:
        x, y = rotate(20000, 0, round(turn * 2 ** 32) & 0xFFFFFFFF)
        angle = (math.atan2(y, x) / (2 * math.pi) - turn + 0.5) % 1 - 0.5
        gains.append(math.hypot(x, y) / 20000)
        if abs(angle) > 1e-4:
            check(f"rotation angle at {turn} turn", False, f"off by {angle:.5f} turn")
            return
    check("rotation angle within 0.0001 turn", True)
    check("rotation gain 1.6468", all(abs(g - 1.6468) < 2e-3 for g in gains),
          f"{min(gains):.4f}..{max(gains):.4f}")


def test_marks():
    print("marks", flush=True)
    model = LaneModel()
    ctrl = lambda: model.read(0x00)
    check("disabled context reads state 0", ctrl() == 0)
    model.step(cfg={"write": True, "addr": 0x00, "wdata": 1})
    check("enable waits for the reference mark", ctrl() == 1 | 1 << 1)

    # send an observed mark before the reference mark
    model.step(obs={"sof": True, "beam": 0, "i": 5, "q": 5})
    model.step(ref={"sof": False, "beam": 0, "i": 1, "q": 1})
    model.step()
    check("early observed mark is ignored", ctrl() == 1 | 1 << 1 and model.drops == 0)
    model.step(ref={"sof": True, "beam": 0, "i": 2, "q": 2})
    model.step()
    check("reference mark starts the reference count", ctrl() == 1 | 2 << 1,
          f"ridx {model.state(0)['ridx']} rofs {model.state(0)['rofs']}")
    check("reference mark address", model.state(0)["rofs"] == 1 and model.state(0)["ridx"] == 1)
    model.step(obs={"sof": False, "beam": 0, "i": 5, "q": 5})
    model.step()
    check("observed sample without a mark is ignored", ctrl() == 1 | 2 << 1)
    model.step(obs={"sof": True, "beam": 0, "i": 5, "q": 5})
    model.step()
    check("observed mark starts tracking", ctrl() == 1 | 3 << 1 and model.state(0)["ocnt"] == 1)
    model.step(cfg={"write": True, "addr": 0x00, "wdata": 0})
    state = model.state(0)
    check("disable restores the start values",
          ctrl() == 0 and state["ocnt"] == 0 and state["ridx"] == 0 and state["fill"] == 0)


def test_registers():
    print("registers", flush=True)
    model = LaneModel()
    write = lambda addr, data: model.step(cfg={"write": True, "addr": addr, "wdata": data})
    check("reset values", [model.read(0x10 + n) for n in range(8)] ==
          [0, 8, 0x9B78, 0, 0x1818100C, 0, 0, 0])
    write(0x11, 3)
    low = model.read(0x11)
    write(0x11, 25)
    check("window clamps to 8..20", low == 8 and model.read(0x11) == 20, f"{low} {model.read(0x11)}")
    write(0x15, 0xFFFFF)
    write(0x17, 0xFFFFFFFF)
    check("AID and RATE0 keep their width", model.read(0x15) == 0xFFFF and model.read(0x17) == 0xFFFFFF)
    write(0x16, 0x12345678)
    check("FREQ0 sets a disabled context's freq", model.state(1)["freq"] == 0x12345678)
    check("INFO reads CONTEXTS", model.read(0x71) == 6)
    check("unlisted addresses read 0", model.read(0x60) == 0 and model.read(0x7F) == 0 and model.read(0x1A) == 0)
    model.step(cfg={"write": False, "addr": 0x11, "wdata": 0})
    check("a cfg read changes nothing", model.read(0x11) == 20)


def test_drops():
    print("drops", flush=True)
    model = LaneModel()
    model.step(cfg={"write": True, "addr": 0x20, "wdata": 1})
    bad = [{"sof": False, "beam": beam, "i": 0, "q": 0} for beam in (6, 7, 0, 1)]
    for sample in bad:
        model.step(obs=sample)
    model.step(ref=bad[0], obs=bad[1])
    model.step(ref=bad[2])
    model.step(obs={"sof": False, "beam": 2, "i": 0, "q": 0})
    model.step()
    model.step()
    check("DROPS counts bad tags and disabled contexts", model.read(0x70) == 7, f"read {model.read(0x70)}")
    model.step(cfg={"write": True, "addr": 0x70, "wdata": 0})
    check("a DROPS write clears it", model.read(0x70) == 0)


def run_single(count, changes=(), **wave):
    model = LaneModel(trace=True)
    program(model, 0, {"k": 8, "delay": 3})
    links = waveform.interleave([make_beam(0, count, **wave)], cycles_for(count))
    for cycle, (obs, ref) in enumerate(links):
        cfg = None
        for at, addr, data in changes:
            if cycle == at:
                cfg = {"write": True, "addr": addr, "wdata": data}
        model.step(obs, ref, cfg)
    return model


def test_lock_and_windows():
    print("pure delay", flush=True)
    model = run_single(256 * 12)
    records = [decode(words) for _, _, words in model.records]
    processed = len(model.trace)
    check("one record per 256 processed samples", len(records) == processed // 256,
          f"{len(records)} records, {processed} samples")
    check("first window has the restart errors only", 3 <= records[0]["werr"] <= 8, f"werr {records[0]['werr']}")
    tail = records[6:]
    check("pure delay locks", all(r["evm"] < 4.0 and r["werr"] == 0 for r in tail),
          f"EVM {max(r['evm'] for r in tail):.2f}%")
    check("tracked delay", all(abs(r["delay"] - 3.25) < 0.02 for r in tail), f"{tail[-1]['delay']:.4f}")
    seqs = [words[0] >> 48 for _, _, words in model.records]
    check("sequence counts from 0", seqs == list(range(len(seqs))))


def test_delay_jump():
    print("delay jump", flush=True)
    cycles_per_window = 256 * waveform.CLOCK / waveform.OBS_RATE
    at_small = int(6.3 * cycles_per_window)
    at_large = int(9.3 * cycles_per_window)
    model = run_single(256 * 14, [(at_small, 0x03, 30), (at_large, 0x03, 253)])
    werr = [words[0] & 0x1FFFFF for _, _, words in model.records]
    print(f"  werr per window {werr}", flush=True)
    jump = next((index for index in range(1, len(werr)) if werr[index]), len(werr))
    check("steady windows have no errors", jump >= 5, f"first error in window {jump}")
    check("a jump inside the window restarts the cache",
          jump < len(werr) - 3 and 1 <= werr[jump] <= 8 and werr[jump + 1] == 0)
    check("a jump outside the window fails every sample", werr[-2:] == [256, 256])


def test_busy_lane():
    print("six busy contexts", flush=True)
    count = 20000 * 6 // 8
    beams = [make_beam(c, count, delay=3.1 + 0.13 * c, drift_ppm=-5.0 * c,
                       freq_hz=10e3 * c, seed=c + 3) for c in range(6)]
    links = waveform.interleave(beams, 20000)
    busy = sum(obs is not None for obs, _ in links) / len(links)
    model = LaneModel()
    for c in range(6):
        program(model, c, {"k": 8, "delay": 3, "freq0_hz": 10e3 * c, "rate0_ppm": 5.0 * c})
    start = time.time()
    for obs, ref in links:
        model.step(obs, ref)
    seconds = time.time() - start
    check("20000 cycles within 20 s", seconds < 20, f"{seconds:.1f} s, observed link {100 * busy:.0f}% busy")
    per_context = [sum(1 for _, c, _ in model.records if c == context) for context in range(6)]
    check("every context forms records", min(per_context) >= 5, f"{per_context}")
    last = [decode(words) for _, c, words in model.records if c == 5][-2:]
    check("context 5 tracks", all(r["evm"] < 4.0 for r in last), f"EVM {last[-1]['evm']:.2f}%")
    check("no drops", model.drops == 0)


for test in (test_arithmetic, test_marks, test_registers, test_drops,
             test_lock_and_windows, test_delay_jump, test_busy_lane):
    try:
        test()
    except Exception as error:
        check(test.__name__, False, f"raised {error!r}")

print(f"selftest: {results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
