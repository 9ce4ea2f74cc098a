# Lane reference model

M16 = (1 << 16) - 1
M24 = (1 << 24) - 1
M32 = (1 << 32) - 1
M40 = (1 << 40) - 1
M64 = (1 << 64) - 1

ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20)
STAGES = 13

# register offsets
CTRL, WINDOW, GAIN, DELAY, LOOP, AID, FREQ0, RATE0 = range(8)
DROPS, INFO = 0, 1

# stages that read the active settings
GAIN_STAGE = 11
LOOP_STAGE = 12
RECORD_STAGE = 13


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return top if value > top else (-top - 1 if value < -top - 1 else value)


def round_shift(value, shift):
    # round half up, so the loop integrators carry no bias
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sgn(value):
    return 1 if value >= 0 else -1


def farrow(xm, x0, x1, x2, mu, num=3, shift=3):
    s = x2 - x1 - x0 + xm
    c2 = (num * s) >> shift
    c1 = (x1 - x0) - c2
    t = ((c2 * mu) >> 12) + c1
    return sat(((t * mu) >> 12) + x0, 18)


def rotate(x, y, theta):
    q = ((theta + (1 << 29)) >> 30) & 3
    z = wrap(theta - (q << 30), 32) >> 14
    if q == 1:
        x, y = -y, x
    elif q == 2:
        x, y = -x, -y
    elif q == 3:
        x, y = y, -x
    for i, a in enumerate(ANGLES):
        if z >= 0:
            x, y, z = wrap(x - (y >> i), 20), wrap(y + (x >> i), 20), z - a
        else:
            x, y, z = wrap(x + (y >> i), 20), wrap(y - (x >> i), 20), z + a
    return x, y


class Settings:
    __slots__ = ("k", "gain", "delay", "kpp", "kip", "kpt", "kit", "aid")

    def __init__(self):
        self.k = 8
        self.gain = 0x9B78
        self.delay = 0
        self.kpp, self.kip, self.kpt, self.kit = 12, 16, 24, 24
        self.aid = 0

    def copy(self):
        other = Settings()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        return other

    def as_dict(self):
        return {name: getattr(self, name) for name in self.__slots__}


class Context:
    __slots__ = ("obs_started", "ocnt", "tdrift", "nco", "wcnt", "active",
                 "ctop", "ccnt", "cache", "prev_pred", "freq", "rate",
                 "pofs", "tofs", "err_e", "ref_e", "werr", "seq", "overrun",
                 "pending", "ref_started", "wa", "ridx", "rofs", "fill")

    def __init__(self, program, freq0, rate0):
        self.obs_started = 0
        self.ocnt = 0
        self.tdrift = 0
        self.nco = 0
        self.wcnt = 0
        self.active = program.copy()
        self.ctop = 0
        self.ccnt = 0
        self.cache = ((0, 0),) * 4
        self.prev_pred = (0, 0)
        self.freq = freq0
        self.rate = rate0
        self.pofs = 0
        self.tofs = 0
        self.err_e = 0
        self.ref_e = 0
        self.werr = 0
        self.seq = 0
        self.overrun = 0
        self.pending = 0
        self.ref_started = 0
        self.wa = 0
        self.ridx = 0
        self.rofs = 0
        self.fill = 0


class LaneModel:

    def __init__(self, contexts=6, trace=False, farrow=(3, 3)):
        self.contexts = contexts
        self.tracing = trace
        self.farrow = farrow
        self.cycle = 0
        self.program = [Settings() for _ in range(contexts)]
        self.freq0 = [0] * contexts
        self.rate0 = [0] * contexts
        self.enable = [0] * contexts
        self.ctx = [Context(self.program[c], 0, 0) for c in range(contexts)]
        self.sram = [[(0, 0)] * 256 for _ in range(contexts)]
        self.drops = 0
        self.records = []
        self.trace = []
        self.pipe = [None] * (STAGES + 1)
        self.ref_pipe = None

    # context fields and registers

    def _restart(self, c):
        self.ctx[c] = Context(self.program[c], self.freq0[c], self.rate0[c])

    def state(self, context):
        st = self.ctx[context]
        fields = {name: getattr(st, name) for name in Context.__slots__}
        fields["active"] = st.active.as_dict()
        fields["enable"] = self.enable[context]
        return fields

    def read(self, addr):
        group, offset = (addr >> 4) & 7, addr & 15
        if group == 7:
            if offset == DROPS:
                return self.drops
            if offset == INFO:
                return self.contexts & 15
            return 0
        if group >= self.contexts:
            return 0
        prog, st = self.program[group], self.ctx[group]
        if offset == CTRL:
            if not self.enable[group]:
                return 0
            mode = 3 if st.obs_started else (2 if st.ref_started else 1)
            return 1 | (mode << 1)
        if offset == WINDOW:
            return prog.k
        if offset == GAIN:
            return prog.gain
        if offset == DELAY:
            return prog.delay
        if offset == LOOP:
            return prog.kpp | (prog.kip << 8) | (prog.kpt << 16) | (prog.kit << 24)
        if offset == AID:
            return prog.aid & M16
        if offset == FREQ0:
            return self.freq0[group]
        if offset == RATE0:
            return self.rate0[group]
        return 0

    def _write(self, addr, data):
        group, offset = (addr >> 4) & 7, addr & 15
        data &= M32
        if group == 7:
            if offset == DROPS:
                self.drops = 0
            return
        if group >= self.contexts:
            return
        c, prog = group, self.program[group]
        if offset == CTRL:
            if not (data & 1):
                self.enable[c] = 0
                self._restart(c)
            else:
                self.enable[c] = 1
            return
        if offset == WINDOW:
            prog.k = min(max(data & 31, 8), 20)
        elif offset == GAIN:
            prog.gain = data & M16
        elif offset == DELAY:
            prog.delay = data & 255
        elif offset == LOOP:
            prog.kpp, prog.kip = data & 31, (data >> 8) & 31
            prog.kpt, prog.kit = (data >> 16) & 31, (data >> 24) & 31
        elif offset == AID:
            prog.aid = wrap(data, 16)
        elif offset == FREQ0:
            self.freq0[c] = data
        elif offset == RATE0:
            self.rate0[c] = data & M24
        else:
            return
        # refresh the start values of a disabled context
        if not self.enable[c]:
            self._restart(c)

    # one clock cycle

    def step(self, obs=None, ref=None, cfg=None):
        self.cycle += 1
        writes = []
        drops = 0

        # shift the observed pipeline
        pipe = self.pipe
        pipe.pop()
        pipe.insert(0, dict(obs, cycle=self.cycle) if obs else None)

        # run the writing stages on committed state
        sample = pipe[1]
        if sample is not None:
            drops += self._stage1(sample, writes)
        sample = pipe[4]
        if sample is not None and sample["live"]:
            self._stage4(sample, writes)
        sample = pipe[GAIN_STAGE]
        if sample is not None and sample["live"]:
            self._stage11(sample)
        sample = pipe[LOOP_STAGE]
        if sample is not None and sample["live"]:
            self._stage12(sample, writes)
        sample = pipe[RECORD_STAGE]
        if sample is not None and sample["live"]:
            self._stage13(sample, writes)

        # run the reference write stage R1
        if self.ref_pipe is not None:
            drops += self._ref1(self.ref_pipe, writes)
        self.ref_pipe = ref

        # commit writes of enabled contexts
        for c, target, name, value in writes:
            if self.enable[c]:
                if name is None:
                    target[value[0]] = value[1]
                else:
                    setattr(target, name, value)

        # count drops; a DROPS write in the same cycle wins
        self.drops = min(self.drops + drops, M32)
        if cfg and cfg.get("write"):
            self._write(cfg["addr"] & 127, cfg.get("wdata", 0))

    def _stage1(self, sample, writes):
        c = sample["beam"]
        sample["live"] = False
        if c >= self.contexts or not self.enable[c]:
            return 1
        st = self.ctx[c]
        if not st.obs_started:
            # a reference mark that R1 writes in this cycle counts as seen
            ref = self.ref_pipe
            marked = ref is not None and ref["beam"] == c and ref["sof"]
            if not (sample["sof"] and (st.ref_started or marked)):
                return 0
            writes.append((c, st, "obs_started", 1))
        sample["live"] = True
        sample["context"] = c

        # take the settings at a window's first sample
        first = st.wcnt == 0
        act = st.active
        if first:
            act = self.program[c].copy()
            writes.append((c, st, "active", act))

        # reference position
        p = ((st.ocnt << 23) - (act.delay << 24) + st.tdrift
             + wrap(st.tofs, 32)) & M40
        k = p >> 24
        mu = (p >> 12) & 0xFFF
        last = st.wcnt == (1 << act.k) - 1
        writes.append((c, st, "ocnt", (st.ocnt + 1) & 0x1FFFF))
        writes.append((c, st, "tdrift", (st.tdrift + wrap(st.rate, 24)) & M40))
        writes.append((c, st, "nco", (st.nco + st.freq) & M32))
        writes.append((c, st, "wcnt", 0 if last else st.wcnt + 1))
        theta = (st.nco + st.pofs) & M32

        # choose the tap read
        need = (k + 2) & M16
        d = wrap(need - st.ctop, 16)
        ctop, ccnt = st.ctop, st.ccnt
        tap = None
        if ccnt > 0 and d == 0:
            pass
        elif ccnt > 0 and 1 <= d <= 4:
            ctop = (ctop + 1) & M16
            ccnt = min(ccnt + 1, 4)
            tap = ctop
        else:
            ctop = (k - 1) & M16
            ccnt = 1
            tap = ctop
        if tap is not None:
            if wrap(st.ridx - 1 - tap, 16) < 0 or \
                    wrap(st.ridx - 1 - tap, 16) >= min(st.fill, 252):
                ccnt = 0
                tap = None
        if ctop != st.ctop:
            writes.append((c, st, "ctop", ctop))
        if ccnt != st.ccnt:
            writes.append((c, st, "ccnt", ccnt))

        # read the SRAM; the guard keeps the word stable until S4
        sample["data"] = None
        if tap is not None:
            sample["data"] = self.sram[c][(st.rofs + tap) & 255]
        sample.update(p=p, k=k, mu=mu, theta=theta, first=first, last=last,
                      valid=(ccnt == 4 and ctop == need))
        return 0

    def _stage4(self, sample, writes):
        c = sample["context"]
        st = self.ctx[c]
        taps = st.cache
        if sample["data"] is not None:
            taps = taps[1:] + (sample["data"],)
            writes.append((c, st, "cache", taps))
        sample["taps"] = taps

        # resample and rotate
        mu = sample["mu"]
        num, shift = self.farrow
        yi = farrow(taps[0][0], taps[1][0], taps[2][0], taps[3][0], mu, num, shift)
        yq = farrow(taps[0][1], taps[1][1], taps[2][1], taps[3][1], mu, num, shift)
        sample["y"] = (yi, yq)
        sample["r"] = rotate(yi, yq, sample["theta"])

    def _stage11(self, sample):
        gain = self.ctx[sample["context"]].active.gain
        ri, rq = sample["r"]
        pi = sat((ri * gain) >> 16, 16)
        pq = sat((rq * gain) >> 16, 16)
        sample["pred"] = (pi, pq)
        sample["e"] = ((wrap(sample["i"], 12) << 4) - pi, (wrap(sample["q"], 12) << 4) - pq)

    def _stage12(self, sample, writes):
        if not sample["valid"]:
            return
        c = sample["context"]
        st = self.ctx[c]
        act = st.active
        pi, pq = sample["pred"]
        ei, eq = sample["e"]
        prev_i, prev_q = st.prev_pred
        writes.append((c, st, "prev_pred", (pi, pq)))
        pd = eq * sgn(pi) - ei * sgn(pq)
        td = ei * sgn(pi - prev_i) + eq * sgn(pq - prev_q)

        # hold the timing detector while the phase error is past about 120 degrees
        oi, oq = ei + pi, eq + pq
        if 2 * (oi * sgn(pi) + oq * sgn(pq)) + pi * sgn(pi) + pq * sgn(pq) < 0:
            td = 0
        finc = wrap(round_shift(pd << 12, act.kip), 32)
        sample["pd"], sample["td"] = pd, td
        sample["pinc"] = wrap(round_shift(pd << 12, act.kpp), 32)
        sample["finc"] = finc
        sample["oinc"] = wrap(round_shift(td << 12, act.kpt), 32)
        sample["rinc"] = wrap(round_shift(td << 12, act.kit) + ((finc * act.aid) >> 16), 32)

    def _stage13(self, sample, writes):
        c = sample["context"]
        st = self.ctx[c]
        freq, rate, pofs, tofs = st.freq, st.rate, st.pofs, st.tofs

        # close the loops
        if sample["valid"]:
            pofs = (pofs + sample["pinc"]) & M32
            freq = (freq + sample["finc"]) & M32
            tofs = (tofs + sample["oinc"]) & M32
            rate = (rate + sample["rinc"]) & M24
            writes.append((c, st, "pofs", pofs))
            writes.append((c, st, "freq", freq))
            writes.append((c, st, "tofs", tofs))
            writes.append((c, st, "rate", rate))

        # accumulate
        if sample["first"]:
            err_e = ref_e = werr = 0
        else:
            err_e, ref_e, werr = st.err_e, st.ref_e, st.werr
        if sample["valid"]:
            ei, eq = sample["e"]
            pi, pq = sample["pred"]
            err_e += ei * ei + eq * eq
            ref_e += pi * pi + pq * pq
        else:
            werr += 1
        writes.append((c, st, "err_e", err_e))
        writes.append((c, st, "ref_e", ref_e))
        writes.append((c, st, "werr", werr))

        if self.tracing:
            self.trace.append({
                "cycle": self.cycle, "context": c, "valid": sample["valid"],
                "p": sample["p"], "k": sample["k"], "mu": sample["mu"],
                "taps": sample["taps"], "y": sample["y"], "r": sample["r"],
                "pred": sample["pred"], "e": sample["e"],
                "pd": sample.get("pd"), "td": sample.get("td"),
                "freq": freq, "rate": rate, "pofs": pofs, "tofs": tofs})

        # form the record
        if sample["last"]:
            act = st.active
            tracked = ((act.delay << 24) - st.tdrift - wrap(tofs, 32)) & M40
            words = [
                (st.seq << 48) | (act.k << 40) | (st.overrun << 32) | werr,
                err_e, ref_e,
                (freq << 32) | (wrap(rate, 24) & M32),
                tracked,
                (st.seq << 48) | pofs]
            writes.append((c, st, "seq", (st.seq + 1) & M16))
            if st.pending:
                writes.append((c, st, "overrun", 1))
            elif self.enable[c]:
                # a sample still in flight after a disable forms no record
                self.records.append((self.cycle, c, words))
                writes.append((c, st, "overrun", 0))

    def _ref1(self, ref, writes):
        c = ref["beam"]
        if c >= self.contexts or not self.enable[c]:
            return 1
        st = self.ctx[c]
        word = (wrap(ref["i"], 16), wrap(ref["q"], 16))
        writes.append((c, self.sram[c], None, (st.wa, word)))
        writes.append((c, st, "wa", (st.wa + 1) & 255))
        writes.append((c, st, "fill", min(st.fill + 1, 256)))
        if st.ref_started:
            writes.append((c, st, "ridx", (st.ridx + 1) & M16))
        elif ref["sof"]:
            writes.append((c, st, "ref_started", 1))
            writes.append((c, st, "ridx", 1))
        else:
            # follow wa until the mark, which then stays at rofs
            writes.append((c, st, "rofs", (st.wa + 1) & 255))
        return 0
