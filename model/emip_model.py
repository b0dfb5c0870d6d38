"""Bit-exact reference model of Cowberry-EMIP."""

import heapq
from dataclasses import dataclass, field

import numpy as np


# Cycle constants, in clk_core cycles
# An activity is decided in a cycle of its own (the acceptance of its sample, or an idle
# cycle) and runs from the next one. The completion cycle of a step still belongs to the
# step, and the engine is idle from the cycle after it.
@dataclass(frozen=True)
class Timing:
    accept: int = 1               # port cycle to acceptance
    reset_to_init: int = 3        # rst_core_n release to the first initialization cycle
    init: int = 256               # READY rises in the cycle after the last one
    init_start: int = 1           # idle cycle with a restart waiting to the first initialization cycle
    step: int = 1216              # acceptance to completion
    step_locked: int = 136        # an echo or restart from this cycle of a step on abandons it
    update: int = 136             # deciding idle cycle to the first idle cycle after the pass
    update_start: int = 0         # first idle cycle to the decision of an update-only pass
    predict_locked: int = 73      # acceptance to the first idle cycle
    output: int = 74              # acceptance to the engine's cln_valid, the port follows a cycle later
    restart_start: int = 3        # RESTART seen by the core to the first initialization cycle
    register_to_core: int = 11    # reg_req raised to the access, about 4 clk_reg cycles
    register_transfer: int = 28   # one four-phase transfer, about 10 clk_reg cycles
    ready_poll: int = 40          # READY set to the testbench resuming
    turnaround: int = 22
    predict: int = 73
    dot_sign: int = 1166          # acceptance to the cycle in which the gain unit loads the sign of x


TIMING = Timing()

# Event kinds
SAMPLE, CORE_RESET, REG_RESET, REG_WRITE, REG_READ, WAIT_READY, END = 0, 1, 2, 3, 4, 5, 15

# Register map
ID = 0x000
CONTROL = 0x001
INIT_SCALE = 0x002
COMMAND = 0x003
STATUS = 0x004
STEP_COUNT = 0x005
ABANDON_COUNT = 0x006
STEP_CYCLES = 0x007
TURNAROUND_CYCLES = 0x008
PREDICT_CYCLES = 0x009
ECHO_COUNT = 0x00A
SAMPLE_COUNT = 0x00B
HIST_POINTER = 0x00C
WEIGHT = 0x100
HISTORY = 0x800

ID_VALUE = 0x454D4950
CONTROL_RESET = 0x1A
INIT_SCALE_RESET = 0x040000

READY, TRAINING, PENDING, HOLD, OVERRUN, NEGATIVE, CLEAN = 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40

# Revision B jams the LSB of every matrix write-back and adds STATUS.NEGATIVE.
REVISIONS = ("A", "B")

TAPS = 8
REFERENCES = 4
COILS = 4
TAPS_TOTAL = TAPS * REFERENCES

# Operands of the 32 by 32 multiplier: k and xi in the weight pass, k and pi in the sweep,
# r and pi in the gain, and the weights in a prediction.
PEAK_NAMES = ("k", "pi", "xi", "w", "r")


# Arithmetic primitives
def limit(bits):
    return (1 << (bits - 1)) - 1


def sat(bits, value):
    top = limit(bits)
    return np.maximum(np.minimum(value, top), -top)


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def round_half_up(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


def check_range(bits, *arrays):
    largest = max(int(np.abs(array).max()) for array in arrays)
    assert largest <= 1 << (bits - 1), "operand outside its format"


# P is stored as P 2^-scale, and a diagonal element at the hold level halves it while
# the scale is below its top and pi of the last step stayed below 32 (PI_WIDE).
PI_WIDE = 1 << 29


def scale_top(m):
    return min(m + 4, 15)

# Regularizing dither of the training regressor: one element per step, in turn, carries
# +-2^s in each part, the signs taken from a 16-bit LFSR. The shift s follows the level of
# the last completed step's plain regressor, so that the dither stays below the
# interference at any level, and falls further below it for a long forgetting memory,
# where it only has to keep the accumulated rounding from the excited directions.
DITHER_SEED = 0xACE1


DITHER_OFFSET = (3, 3, 3, 4, 2, 3, 3, 5, 5, 5, 5, 4, 4, 4, 4, 4)


def dither_offset(m):
    return DITHER_OFFSET[m]


def dither_shift(level, m):
    return max(0, min(14, level - dither_offset(m)))


def regressor_level(u):
    """Bit length of the OR of the magnitudes (v, or -v-1 below zero) of every part of u."""
    magnitude = np.where(u < 0, -u - 1, u)
    return int(np.bitwise_or.reduce(magnitude.ravel())).bit_length()


def dither_next(lfsr):
    bit = (lfsr ^ (lfsr >> 2) ^ (lfsr >> 3) ^ (lfsr >> 5)) & 1
    return (lfsr >> 1) | (bit << 15)


LAMBDA = tuple(round_half_up(2**30 * 2**m, 2**m + 1) for m in range(16))
SEED = tuple(round_half_up(2**31 * 128, 129 + 2 * s) for s in range(64))


def reciprocal(alpha):
    top = alpha.bit_length() - 1
    assert 29 <= top <= 39
    normalized = alpha << (39 - top)
    mantissa = normalized >> 8
    y = SEED[(normalized >> 33) & 63]
    for _ in range(2):
        product = mantissa * y
        assert product < 1 << 63
        p = product >> 32
        y = (y * ((1 << 31) - p)) >> 30
    return min(y >> (top - 29), limit(32))


@dataclass
class Staged:
    xi: np.ndarray
    p: np.ndarray
    pi: np.ndarray
    k: np.ndarray
    hold: bool
    scale_up: bool
    pi_wide: bool
    x: int
    r: int
    negative: bool
    level: int


class Core:
    """Matrix, vectors, weights and flags, with the step arithmetic.

    Complex arrays carry the real part at index 0 and the imaginary part at
    index 1 of their first axis, so a regressor u is (2, 32) and the coil
    samples d are (2, 4). The precision study varies p_fraction (18 in the
    design), jam (the revision B write-back) and upper_read.
    """

    def __init__(self, p_fraction=18, jam=False, upper_read=True):
        self.p_fraction = p_fraction
        self.jam = jam
        self.upper_read = upper_read
        self.p_bits = p_fraction + 6
        self.lane_bits = p_fraction + 14
        self.q_shift = 40 - p_fraction
        self.pi_shift = p_fraction - 9
        self.hold_level = 1 << (p_fraction + 4)
        index = np.arange(TAPS_TOTAL)
        self.upper = index[None, :] >= index[:, None]
        self.diagonal = (index, index)
        self.conjugate = np.array([1, -1], np.int64)[:, None, None]
        self.peaks = dict.fromkeys(PEAK_NAMES, 0)
        self.initialize(1 << p_fraction)

    def _peak(self, name, array):
        self.peaks[name] = max(self.peaks[name], int(np.abs(array).max()))

    def initialize(self, scale):
        self.p = np.zeros((2, TAPS_TOTAL, TAPS_TOTAL), np.int64)
        self.p[0][self.diagonal] = signed(int(scale), self.p_bits)
        self.pi = np.zeros((2, TAPS_TOTAL), np.int64)
        self.k = np.zeros((2, TAPS_TOTAL), np.int64)
        self.w = np.zeros((2, COILS, TAPS_TOTAL), np.int64)
        self.xi = np.zeros((2, COILS), np.int64)
        self.pending = False
        self.hold = False
        self.scale = 0
        self.halve = False
        self.pi_wide = False
        self.dither_index = 0
        self.dither_lfsr = DITHER_SEED
        self.level = 0

    def dither(self, u, m):
        """The step's regressor: element dither_index of u plus +-2^s in each part, with s
        from the regressor level and the signs of LFSR bits 0 (real) and 1 (imaginary),
        saturated to 16 bits."""
        amplitude = 1 << dither_shift(self.level, m)
        ud = u.copy()
        j = self.dither_index
        ud[0, j] = sat(16, u[0, j] + (-amplitude if self.dither_lfsr & 1 else amplitude))
        ud[1, j] = sat(16, u[1, j] + (-amplitude if self.dither_lfsr & 2 else amplitude))
        return ud

    # Weight pass
    def apply_update(self):
        if not self.pending:
            return
        products = self.xi[:, None, :, None] * self.k[None, :, None, :]
        up = np.empty_like(self.w)
        np.add(products[0, 0], products[1, 1], out=up[0])
        np.subtract(products[0, 1], products[1, 0], out=up[1])
        self.w = sat(32, self.w + ((up + (1 << 23)) >> 24))
        self.pending = False

    def error(self, u, d):
        y = self.w @ u.T
        e = d << 24
        e[0] -= y[0, :, 0] + y[1, :, 1]
        e[1] -= y[0, :, 1] - y[1, :, 0]
        return e

    def weight_pass(self, u, d):
        self.apply_update()
        return sat(32, self.error(u, d) >> 15)

    def predict(self, u, d):
        self._peak("w", self.w)
        return sat(16, (self.error(u, d) + (1 << 23)) >> 24)

    # Matrix sweep
    def read_matrix(self):
        if self.upper_read:
            p = np.where(self.upper, self.p, self.p.transpose(0, 2, 1) * self.conjugate)
        else:
            p = self.p.copy()
        p[1][self.diagonal] = 0
        return p

    def write_back(self, v):
        word = v >> 8
        if self.jam:
            word |= (v & 0xFF) != 0
        return word

    @staticmethod
    def quiet_antennas(u):
        """Antennas whose eight taps are all zero in this regressor."""
        return np.array([not u[:, antenna::REFERENCES].any() for antenna in range(REFERENCES)])

    def sweep(self, u, m):
        p = self.read_matrix()
        products = self.k[:, None, :, None] * self.pi[None, :, None, :]
        q = np.empty_like(p)
        np.add(products[0, 0], products[1, 1], out=q[0])
        np.subtract(products[1, 0], products[0, 1], out=q[1])
        t = (p << (7 if self.halve else 8)) + ((-(q >> self.q_shift)) >> self.scale)
        t[1][self.diagonal] = 0

        # no forgetting in the rows and columns of a silent antenna
        if not self.hold:
            quiet = self.quiet_antennas(u)[np.arange(TAPS_TOTAL) % REFERENCES]
            forget = ~(quiet[:, None] | quiet[None, :])
            t += np.where(forget, t >> m, 0)
        p_new = self.write_back(sat(self.lane_bits, t))

        acc = p_new @ u.T
        pi = np.empty_like(u)
        np.subtract(acc[0, :, 0], acc[1, :, 1], out=pi[0])
        np.add(acc[0, :, 1], acc[1, :, 0], out=pi[1])
        shift = self.pi_shift - self.scale
        pi = sat(32, pi >> shift if shift >= 0 else pi << -shift)
        high = bool(p_new[0][self.diagonal].max() >= self.hold_level)
        hold = high and (self.scale >= scale_top(m) or self.pi_wide)
        return p_new, pi, hold, high and not hold

    # Gain
    @staticmethod
    def dot(u, pi):
        return int(u[0] @ pi[0] + u[1] @ pi[1])

    @staticmethod
    def gain(u, pi, m, hold):
        x = max(Core.dot(u, pi), 0)
        lam = 1 << 30 if hold else LAMBDA[m]
        alpha = min((x >> 9) + lam, (1 << 40) - 1)
        r = reciprocal(alpha)
        return sat(32, (r * pi) >> 30), x, r

    def train(self, u, d, m):
        check_range(32, self.k, self.pi, self.xi)
        check_range(16, u, d)
        if self.pending:
            self._peak("xi", self.xi)
        level = regressor_level(u)
        u = self.dither(u, m)
        xi = self.weight_pass(u, d)
        p, pi, hold, scale_up = self.sweep(u, m)
        k, x, r = self.gain(u, pi, m, hold)
        for name, value in (("k", self.k), ("pi", self.pi), ("pi", pi), ("r", r)):
            self._peak(name, value)
        pi_wide = bool(((pi >= PI_WIDE) | (pi < -PI_WIDE)).any())
        return Staged(xi, p, pi, k, hold, scale_up, pi_wide, x, r, self.dot(u, pi) < 0, level)

    def commit(self, staged):
        self.p, self.pi, self.k, self.xi = staged.p, staged.pi, staged.k, staged.xi
        self.hold = staged.hold
        self.halve = staged.scale_up
        self.scale += staged.scale_up
        self.pi_wide = staged.pi_wide
        self.pending = True
        self.dither_index = (self.dither_index + 1) % TAPS_TOTAL
        self.dither_lfsr = dither_next(self.dither_lfsr)
        self.level = staged.level


# Port words
def pack_channels(re, im):
    word = 0
    for channel, (i_part, q_part) in enumerate(zip(re, im)):
        word |= (((int(q_part) & 0xFFFF) << 16) | (int(i_part) & 0xFFFF)) << (32 * channel)
    return word


def unpack_channels(word, channels):
    re = np.array([signed(word >> (32 * c), 16) for c in range(channels)], np.int64)
    im = np.array([signed(word >> (32 * c + 16), 16) for c in range(channels)], np.int64)
    return re, im


def sample_control(clip=0, noise=False, echo=False):
    return (clip & 0xFF) | (int(noise) << 8) | (int(echo) << 9)


def register_payload(address, data=0, mask=0):
    return ((mask & 0xFFFFFFFF) << 64) | ((address & 0xFFF) << 32) | (data & 0xFFFFFFFF)


def pack_event(delay, kind, control, payload):
    assert 0 <= delay < 1 << 16
    return (delay << 272) | (kind << 268) | ((control & 0xFFF) << 256) | payload


def unpack_event(word):
    return (word >> 272) & 0xFFFF, (word >> 268) & 0xF, (word >> 256) & 0xFFF, word & ((1 << 256) - 1)


@dataclass
class Sample:
    re: np.ndarray
    im: np.ndarray
    clip: int
    noise: bool
    echo: bool

    @classmethod
    def from_event(cls, control, payload):
        re, im = unpack_channels(payload, 8)
        return cls(re, im, control & 0xFF, bool(control >> 8 & 1), bool(control >> 9 & 1))

    @property
    def kind(self):
        return "echo" if self.echo else "noise" if self.noise else "gap"


@dataclass
class Result:
    outputs: list = field(default_factory=list)
    reads: dict = field(default_factory=dict)
    uncertain_reads: list = field(default_factory=list)
    registers: dict = field(default_factory=dict)
    weights: list = field(default_factory=list)
    log: list = field(default_factory=list)
    resumes: list = field(default_factory=lambda: [0])
    lost_outputs: int = 0
    end_cycle: int = 0
    peaks: dict = field(default_factory=dict)


# Port actions outlive a core reset, so samples offered during it are seen and ignored
PORT_ACTIONS = ("write", "read", "accept", "reset")


# Engine
class Emip:
    def __init__(self, timing=TIMING, revision="A"):
        assert revision in REVISIONS, "unknown revision %s" % revision
        self.timing = timing
        self.revision = revision
        self.core = Core(jam=revision == "B")
        self.history = np.zeros((8, 256), np.int64)
        self.actions = []
        self.order = 0
        self.epoch = 0
        self.register_free = 0
        self.result = Result()

        # A case starts once READY is set after the initial reset
        self._reset_registers()
        self.core.initialize(self.init_scale)
        self.ready = True
        self.ready_cycle = 0

    # Scheduling
    def _push(self, cycle, priority, name, *args):
        self.order += 1
        heapq.heappush(self.actions, (cycle, priority, self.order, self.epoch, name, args))

    def _run_until(self, cycle):
        while self.actions and self.actions[0][0] <= cycle:
            when, _, _, epoch, name, args = heapq.heappop(self.actions)
            if epoch == self.epoch or name in PORT_ACTIONS:
                getattr(self, "_" + name)(when, *args)
            elif name == "emit":
                self.result.lost_outputs += 1

    def _live_actions(self):
        return [a for a in self.actions if a[3] == self.epoch or a[4] in PORT_ACTIONS]

    def _note(self, cycle, text):
        self.result.log.append((cycle, text))

    # Top level
    def run(self, events):
        now = 0
        for index, (delay, kind, control, payload) in enumerate(events):
            now += delay
            self._run_until(now - 1)
            if kind == SAMPLE:
                self._push(now + self.timing.accept, 3, "accept", Sample.from_event(control, payload))
            elif kind == CORE_RESET:
                self._push(now, 0, "reset", payload & 0xFFFF)
            elif kind == REG_RESET:
                self._note(now, "register reset")
            elif kind in (REG_WRITE, REG_READ):
                address = (payload >> 32) & 0xFFF
                start = max(now, self.register_free)
                self.register_free = start + self.timing.register_transfer
                when = start + self.timing.register_to_core
                if kind == REG_WRITE:
                    self._push(when, 2, "write", address, payload & 0xFFFFFFFF)
                else:
                    self._push(when, 2, "read", index, address)
            elif kind == WAIT_READY:
                now = self._wait_ready(now)
            elif kind == END:
                now += payload & 0xFFFF
                self._run_until(now)
                assert not self._live_actions(), "activity left after the end event"
                assert self.activity is None and self.ready, "engine busy at the end event"
                self._final(now)
                break
        else:
            raise ValueError("event list has no end event")
        return self.result

    def _wait_ready(self, now):
        poll = max(now, self.register_free) + self.timing.register_to_core
        self._run_until(poll)
        while not self.ready:
            assert self.actions, "READY never rises"
            self._run_until(self.actions[0][0])
        resume = max(poll, self.ready_cycle) + self.timing.ready_poll
        self._run_until(resume - 1)
        self.register_free = resume
        self.result.resumes.append(resume)
        return resume

    def _final(self, cycle):
        self.result.end_cycle = cycle
        self.result.peaks = dict(self.core.peaks)
        self.result.registers = {address: self._register(address) for address in range(0x00D)}
        self.result.weights = [self._register(WEIGHT + i) for i in range(256)]

    # Resets and initialization
    def _reset_registers(self):
        self.control = CONTROL_RESET
        self.init_scale = INIT_SCALE_RESET
        self.step_count = 0
        self.abandon_count = 0
        self.echo_count = 0
        self.sample_count = 0
        self.step_cycles = 0
        self.turnaround_cycles = 0
        self.predict_cycles = 0
        self.pointer = 0
        self.overrun = False
        self.negative = False
        self.negative_cycle = None
        self.ready = False
        self.in_reset = False
        self.activity = None
        self.restart_request = False
        self.weight_holding = 0
        self.clean_run = 0
        self.recent = []
        self.last_kind = None
        self.step_id = 0
        self.step_lock_end = 0
        self.staged = None

    def _reset(self, cycle, length):
        self.epoch += 1
        self._note(cycle, "core reset")
        self._reset_registers()
        self.core.initialize(0)
        self.in_reset = True
        self._push(cycle + length, 0, "release")

    def _release(self, cycle):
        self.in_reset = False
        self._push(cycle + self.timing.reset_to_init, 1, "init_start")

    def _init_start(self, cycle):
        self._start_init(cycle)

    def _start_init(self, cycle):
        self._note(cycle, "init")
        self.activity = "init"
        self.ready = False
        self.restart_request = False
        self.core.initialize(self.init_scale)
        self.clean_run = 0
        self.recent = []
        self.last_kind = None
        self._push(cycle + self.timing.init, 1, "init_end")

    def _init_end(self, cycle):
        self.activity = None
        if not self.restart_request:
            self.ready = True
            self.ready_cycle = cycle
        self._idle(cycle)

    # Engine activities
    def _idle(self, cycle):
        if self.restart_request:
            self._start_init(cycle + self.timing.init_start)
        elif self.core.pending and self.last_kind in ("gap", "echo"):
            self._push(cycle + self.timing.update_start, 5, "try_update")

    def _try_update(self, cycle):
        if self.activity is None and self.ready and self.core.pending and self.last_kind in ("gap", "echo"):
            self._note(cycle, "update")
            self.activity = "update"
            self.core.apply_update()
            self._push(cycle + self.timing.update, 1, "update_end")

    def _update_end(self, cycle):
        self.activity = None
        self._idle(cycle)

    def _locked(self, cycle):
        if self.activity == "train":
            return cycle < self.step_lock_end
        return self.activity not in (None, "done")

    def _abandon(self, cycle, reason):
        self._note(cycle, "abandon by " + reason)
        self.abandon_count += 1
        self.activity = None

    def _regressor(self, sample):
        u = np.zeros((2, TAPS_TOTAL), np.int64)
        taps = [(sample.re[COILS:], sample.im[COILS:])] + self.recent[::-1]
        for tap, (re, im) in enumerate(taps[:TAPS]):
            u[0, REFERENCES * tap:REFERENCES * (tap + 1)] = re
            u[1, REFERENCES * tap:REFERENCES * (tap + 1)] = im
        return u

    def _accept(self, cycle, sample):
        if self.in_reset or not self.ready:
            self._note(cycle, "ignored " + sample.kind)
            return
        if self._locked(cycle):
            self._note(cycle, "dropped " + sample.kind)
            self.overrun = True
            self.clean_run = 0
            self.recent = []
            return

        # History and regressor
        self.sample_count += 1
        self.history[:, self.pointer] = ((sample.im & 0xFFFF) << 16) | (sample.re & 0xFFFF)
        self.pointer = (self.pointer + 1) & 0xFF
        u = self._regressor(sample)
        d = np.stack((sample.re[:COILS], sample.im[:COILS]))
        self.recent = (self.recent + [(sample.re[COILS:], sample.im[COILS:])])[-(TAPS - 1):]
        clean_before = self.clean_run
        self.clean_run = 0 if sample.clip & 0xF0 else min(self.clean_run + 1, 8)
        self.last_kind = sample.kind

        if sample.echo:
            if self.activity == "train":
                self._abandon(cycle, "echo")
            self._note(cycle, "predict")
            cleaned = self.core.predict(u, d)
            self.activity = "predict"
            self.predict_cycles = self.timing.predict
            self._push(cycle + self.timing.predict_locked, 1, "predict_end")
            self._push(cycle + self.timing.output, 4, "emit", cleaned)
        elif self.activity is not None:
            self._note(cycle, "accepted " + sample.kind + " during a step")
        elif sample.noise and self.control & 0x10 and not sample.clip and clean_before >= 7:
            self._start_step(cycle, u, d)
        else:
            self._note(cycle, "accepted " + sample.kind)
            self._idle(cycle)

    def _start_step(self, cycle, u, d):
        self._note(cycle, "step")
        self.step_id += 1
        self.activity = "train"
        self.step_lock_end = cycle + self.timing.step_locked
        self.staged = self.core.train(u, d, self.control & 0xF)
        self.staged_forget = self.control & 0xF
        if self.revision == "B" and self.staged.negative:
            self._push(cycle + self.timing.dot_sign, 1, "dot_sign", self.step_id)
        self._push(self.step_lock_end, 1, "lock_end", self.step_id)
        self._push(cycle + self.timing.step, 1, "complete", self.step_id)

    # The gain unit loads the sign of the final x whatever the step's fate afterwards.
    def _dot_sign(self, cycle, step_id):
        if self.activity == "train" and self.step_id == step_id:
            self._note(cycle, "negative x")
            self.negative = True
            self.negative_cycle = cycle

    def _lock_end(self, cycle, step_id):
        if self.activity == "train" and self.step_id == step_id and self.restart_request:
            self._abandon(cycle, "restart")
            self._idle(cycle)

    def _complete(self, cycle, step_id):
        if self.activity != "train" or self.step_id != step_id:
            return
        self._note(cycle, "complete")
        if self.staged.hold != self.core.hold:
            self._note(cycle, "hold " + ("on" if self.staged.hold else "off"))
        if self.staged.scale_up:
            self._note(cycle, "matrix halved, scale %d" % (self.core.scale + 1))
        if self.staged.hold and self.core.pi_wide and self.core.scale < scale_top(self.staged_forget):
            self._note(cycle, "hold for pi")
        self.core.commit(self.staged)
        self.step_count += 1
        self.step_cycles = self.timing.step
        self.turnaround_cycles = self.timing.turnaround
        self.activity = "done"
        self._push(cycle + 1, 1, "settle")

    # The completion cycle takes an echo sample without an abandon, but starts no step,
    # update-only pass or initialization.
    def _settle(self, cycle):
        if self.activity == "done":
            self.activity = None
            self._idle(cycle)

    def _predict_end(self, cycle):
        self.activity = None
        self._idle(cycle)

    def _emit(self, cycle, cleaned):
        self.echo_count += 1
        self.result.outputs.append((cycle, cleaned))

    # Register port
    def _write(self, cycle, address, data):
        assert not self.in_reset, "register write during a core reset"
        self._note(cycle, "write 0x%03X = 0x%08X" % (address, data))
        if address == CONTROL:
            self.control = data & 0x1F
        elif address == INIT_SCALE:
            self.init_scale = data & 0xFFFFFF
        elif address == COMMAND and data & 1:
            self.restart_request = True
            self.ready = False
            if self.activity == "train" and cycle >= self.step_lock_end:
                self._abandon(cycle, "restart")
            if self.activity is None:
                self._start_init(cycle + self.timing.restart_start)
        elif address == STATUS:
            if data & OVERRUN:
                self.overrun = False
            if data & NEGATIVE and self.negative_cycle != cycle:
                self.negative = False

    def _read(self, cycle, index, address):
        assert not self.in_reset, "register read during a core reset"
        busy_weights = self.activity in ("init", "predict", "update") or (
            self.activity == "train" and cycle < self.step_lock_end)
        if WEIGHT <= address < WEIGHT + 256 and busy_weights:
            self.result.uncertain_reads.append(index)
        self.result.reads[index] = self._register(address)

    def _status(self):
        return (READY * self.ready | TRAINING * (self.activity == "train") | PENDING * self.core.pending
                | HOLD * self.core.hold | OVERRUN * self.overrun | NEGATIVE * self.negative
                | CLEAN * (self.clean_run >= 7))

    def _register(self, address):
        if WEIGHT <= address < WEIGHT + 256:
            offset = address - WEIGHT
            coil, tap, part = offset >> 6, (offset >> 1) & 31, offset & 1
            if part == 0:
                self.weight_holding = int(self.core.w[1, coil, tap]) & 0xFFFFFFFF
                return int(self.core.w[0, coil, tap]) & 0xFFFFFFFF
            return self.weight_holding
        if HISTORY <= address < HISTORY + 8 * 256:
            offset = address - HISTORY
            return int(self.history[offset >> 8, offset & 0xFF]) & 0xFFFFFFFF
        values = {
            ID: ID_VALUE,
            CONTROL: self.control,
            INIT_SCALE: self.init_scale,
            STATUS: self._status(),
            STEP_COUNT: self.step_count,
            ABANDON_COUNT: self.abandon_count,
            STEP_CYCLES: self.step_cycles,
            TURNAROUND_CYCLES: self.turnaround_cycles,
            PREDICT_CYCLES: self.predict_cycles,
            ECHO_COUNT: self.echo_count,
            SAMPLE_COUNT: self.sample_count,
            HIST_POINTER: self.pointer,
        }
        return values.get(address, 0) & 0xFFFFFFFF


def run(events, timing=TIMING, revision="A"):
    return Emip(timing, revision).run(events)
