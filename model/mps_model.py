"""Transaction-level reference model of REMBANG-MPS, bit-exact at the ports."""

import collections
import pathlib
import re

import numpy as np

ANTENNAS = 4
USERS = 64
FINGERS = 256
FINGERS_PER_USER = 4
HYPOTHESES = 256
SEARCH_CHIPS = 512
DUMP_CHIPS = 256
TRACK_CHIPS = 256
TRACK_TAPS = 4
PEAKS_MAX = 16
POSITION_MAX = 1023
CHIP_MODULO = 1 << 14
STATE_MASK = (1 << 25) - 1

ACCUMULATOR_BITS = 18
POWER_BITS = 34
BIN_BITS = 32

# opcodes
OP_CONFIG = 1
OP_CONTEXT = 2
OP_SEARCH = 3
PAYLOAD_WORDS = {OP_CONFIG: 1, OP_CONTEXT: 3, OP_SEARCH: 0}

# configuration registers: address, field width, reset value
DET_THRESHOLD = 0x00
DLL_THRESHOLD = 0x01
WAIT_TIMEOUT = 0x02
REGISTER_BITS = {DET_THRESHOLD: 31, DLL_THRESHOLD: 4, WAIT_TIMEOUT: 20}
REGISTER_RESET = {DET_THRESHOLD: 0, DLL_THRESHOLD: 4, WAIT_TIMEOUT: 0x10000}

# report types
RPT_PEAK = 1
RPT_DONE = 2
RPT_TRACK = 3
RPT_EVENT = 4

# status codes
ST_DONE = 0
ST_LOST = 1
ST_EPOCH = 2
ST_TIMEOUT = 3
ST_NO_CONTEXT = 4
ST_DROPPED = 5
ST_LOCKSTEP = 6

# event causes
EV_EPOCH = 1
EV_COMMAND = 2

# finger moves
MOVE_NONE = 0
MOVE_LATER = 1
MOVE_BLOCKED = 2
MOVE_EARLIER = 3

PACKAGE = pathlib.Path(__file__).resolve().parents[1] / "rtl" / "mps_pkg.sv"


def hyp_per_pass(package=PACKAGE):
    match = re.search(r"HYP_PER_PASS\s*=\s*(\d+)", pathlib.Path(package).read_text())
    return int(match.group(1))


def passes(hypotheses_per_pass):
    return -(-HYPOTHESES // hypotheses_per_pass)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_signed(values, bits, what):
    limit = 1 << (bits - 1)
    if np.any(values < -limit) or np.any(values >= limit):
        raise OverflowError(f"{what} outside {bits}-bit signed range")


def check_unsigned(values, bits, what):
    if np.any(values < 0) or np.any(values >= (1 << bits)):
        raise OverflowError(f"{what} outside {bits}-bit unsigned range")


# Report words

def peak_report(user, index, hypothesis, value):
    return (RPT_PEAK << 60) | (user << 54) | (index << 50) | (hypothesis << 40) | value


def done_report(user, status, peaks, passes_run, number):
    return ((RPT_DONE << 60) | (user << 54) | (status << 50) | (peaks << 45)
            | (passes_run << 41) | (number & 0xFFFF))


def track_report(user, finger, status, position, accumulator, move):
    return ((RPT_TRACK << 60) | (user << 54) | (finger << 52) | (status << 48)
            | (position << 38) | ((accumulator & 0x1F) << 33) | (move << 31))


def event_report(cause, epoch=0):
    return (RPT_EVENT << 60) | (cause << 56) | ((epoch & 0xF) << 52)


def report_type(word):
    return word >> 60


def decode_report(word):
    kind = report_type(word)
    if kind == RPT_PEAK:
        return {"type": "PEAK", "user": (word >> 54) & 63, "index": (word >> 50) & 15,
                "bin": (word >> 40) & 255, "value": word & 0xFFFFFFFF}
    if kind == RPT_DONE:
        return {"type": "DONE", "user": (word >> 54) & 63, "status": (word >> 50) & 15,
                "peaks": (word >> 45) & 31, "passes": (word >> 41) & 15, "number": word & 0xFFFF}
    if kind == RPT_TRACK:
        return {"type": "TRACK", "user": (word >> 54) & 63, "finger": (word >> 52) & 3,
                "status": (word >> 48) & 15, "position": (word >> 38) & 1023,
                "accumulator": signed(word >> 33, 5), "move": (word >> 31) & 3}
    if kind == RPT_EVENT:
        return {"type": "EVENT", "cause": (word >> 56) & 15, "epoch": (word >> 52) & 15}
    raise ValueError(f"unknown report type {kind}")


# Command words

def header(opcode, field=0):
    return (1 << 31) | (opcode << 27) | field


def payload(value):
    return value & 0x7FFFFFFF


def config_packet(address, value):
    return [header(OP_CONFIG, address & 0xFF), payload(value)]


def context_packet(user, x, y, window):
    return [header(OP_CONTEXT, user), payload(x & STATE_MASK), payload(y & STATE_MASK),
            payload(window % CHIP_MODULO)]


def search_packet(user):
    return [header(OP_SEARCH, user)]


# Samples

class SampleStream:
    """Half-chip samples of the four antennas since the sample reset."""

    def __init__(self, in_phase, quadrature):
        self.in_phase = np.asarray(in_phase, dtype=np.int64)
        self.quadrature = np.asarray(quadrature, dtype=np.int64)
        assert self.in_phase.shape == self.quadrature.shape
        assert self.in_phase.shape[0] == ANTENNAS
        check_signed(self.in_phase, 8, "sample I")
        check_signed(self.quadrature, 8, "sample Q")

    @classmethod
    def from_lines(cls, lines):
        words = np.array(lines, dtype=np.uint64)
        in_phase = np.empty((ANTENNAS, len(words)), dtype=np.int64)
        quadrature = np.empty_like(in_phase)
        for antenna in range(ANTENNAS):
            in_phase[antenna] = ((words >> np.uint64(16 * antenna)) & np.uint64(0xFF)).astype(np.int64)
            quadrature[antenna] = ((words >> np.uint64(16 * antenna + 8)) & np.uint64(0xFF)).astype(np.int64)
        in_phase[in_phase > 127] -= 256
        quadrature[quadrature > 127] -= 256
        return cls(in_phase, quadrature)

    def lines(self):
        words = np.zeros(self.count, dtype=np.uint64)
        for antenna in range(ANTENNAS):
            words |= (self.in_phase[antenna] & 0xFF).astype(np.uint64) << np.uint64(16 * antenna)
            words |= (self.quadrature[antenna] & 0xFF).astype(np.uint64) << np.uint64(16 * antenna + 8)
        return [int(word) for word in words]

    @property
    def count(self):
        return self.in_phase.shape[1]

    @property
    def chips(self):
        return self.count // 2

    def take(self, antenna, index):
        if np.any(index < 0) or np.any(index >= self.count):
            raise IndexError("window reaches beyond the written samples")
        return self.in_phase[antenna][index], self.quadrature[antenna][index]


# Code generator

class CodeGenerator:
    """Generator state X, Y with bit n holding x(i+n) and y(i+n) at code chip i."""

    def __init__(self, x, y):
        self.x = x & STATE_MASK
        self.y = y & STATE_MASK

    def z1(self):
        return (self.x ^ self.y) & 1

    def z2(self):
        x, y = self.x, self.y
        return ((x >> 4) ^ (x >> 7) ^ (x >> 18) ^ (y >> 4) ^ (y >> 6) ^ (y >> 17)) & 1

    def step(self):
        x, y = self.x, self.y
        self.x = (x >> 1) | (((x ^ (x >> 3)) & 1) << 24)
        self.y = (y >> 1) | (((y ^ (y >> 1) ^ (y >> 2) ^ (y >> 3)) & 1) << 24)


def code_signs(x, y, count):
    """Correlator sign bits a(k), b(k) for k = 0 to count-1 from the window start."""
    generator = CodeGenerator(x, y)
    a = np.empty(count, dtype=np.int64)
    b = np.empty(count, dtype=np.int64)
    z2 = 0
    for k in range(count):
        z1 = generator.z1()
        if k % 2 == 0:
            z2 = generator.z2()
        a[k] = z1
        b[k] = z1 ^ z2 ^ (k & 1)
        generator.step()
    return a, b


# Correlation

def mix(in_phase, quadrature, a, b):
    sign_a = 1 - 2 * a
    sign_b = 1 - 2 * b
    return sign_a * in_phase + sign_b * quadrature, sign_a * quadrature - sign_b * in_phase


def dump(in_phase, quadrature, a, b):
    """Coherent sums over the last axis, 18 bits signed."""
    mixed_i, mixed_q = mix(in_phase, quadrature, a, b)
    acc_i = mixed_i.sum(axis=-1)
    acc_q = mixed_q.sum(axis=-1)
    check_signed(acc_i, ACCUMULATOR_BITS, "accumulator I")
    check_signed(acc_q, ACCUMULATOR_BITS, "accumulator Q")
    return acc_i, acc_q


def power(acc_i, acc_q):
    value = acc_i * acc_i + acc_q * acc_q
    check_unsigned(value, POWER_BITS, "dump power")
    return value


def search_dumps(stream, window, x, y):
    """Accumulators [antenna, dump, hypothesis] (I, Q) of one search."""
    a, b = code_signs(x, y, SEARCH_CHIPS)
    chip = np.arange(SEARCH_CHIPS)
    hypothesis = np.arange(HYPOTHESES)
    index = 2 * (window + chip)[None, :] + hypothesis[:, None]
    acc_i = np.empty((ANTENNAS, 2, HYPOTHESES), dtype=np.int64)
    acc_q = np.empty_like(acc_i)
    for antenna in range(ANTENNAS):
        in_phase, quadrature = stream.take(antenna, index)
        for half in range(2):
            part = slice(half * DUMP_CHIPS, (half + 1) * DUMP_CHIPS)
            acc_i[antenna, half], acc_q[antenna, half] = dump(
                in_phase[:, part], quadrature[:, part], a[part], b[part])
    return acc_i, acc_q


def slice_bins(acc_i, acc_q):
    powers = power(acc_i, acc_q)
    bins = (powers[:, 0] >> 3) + (powers[:, 1] >> 3)
    check_unsigned(bins, BIN_BITS, "slice bin")
    return bins


def combined_bins(bins):
    combined = bins.sum(axis=0) >> 2
    check_unsigned(combined, BIN_BITS, "combined bin")
    return combined


def search_profile(stream, window, x, y):
    """Slice bins bin_a(h) [antenna, h] and combined bins cbin(h)."""
    bins = slice_bins(*search_dumps(stream, window, x, y))
    return bins, combined_bins(bins)


def select_peaks(combined, threshold):
    """Greedy selection with masking of h-2 to h+2; ties go to the lower bin."""
    values = [int(value) for value in combined]
    available = [value > threshold for value in values]
    peaks = []
    while len(peaks) < PEAKS_MAX:
        best = None
        for hypothesis, value in enumerate(values):
            if available[hypothesis] and (best is None or value > values[best]):
                best = hypothesis
        if best is None:
            break
        peaks.append(best)
        for masked in range(best - 2, best + 3):
            if 0 <= masked < len(values):
                available[masked] = False
    return peaks


# Tracking

def tap_start(position):
    return position // 2 - 1


def track_first_chip(window, position):
    return window + tap_start(position) // 2


def track_taps(stream, window, x, y, position):
    """Dumps T0 to T3 [antenna, tap] (I, Q) at half-chip delays s to s+3."""
    a, b = code_signs(x, y, TRACK_CHIPS)
    chip = np.arange(TRACK_CHIPS)
    delay = tap_start(position) + np.arange(TRACK_TAPS)
    index = 2 * (window + chip)[None, :] + delay[:, None]
    acc_i = np.empty((ANTENNAS, TRACK_TAPS), dtype=np.int64)
    acc_q = np.empty_like(acc_i)
    for antenna in range(ANTENNAS):
        in_phase, quadrature = stream.take(antenna, index)
        acc_i[antenna], acc_q[antenna] = dump(in_phase, quadrature, a, b)
    return acc_i, acc_q


def early_late_power(acc_i, acc_q, position):
    if position % 2 == 0:
        early_i, early_q = acc_i[:, 0], acc_q[:, 0]
        late_i, late_q = acc_i[:, 2], acc_q[:, 2]
    else:
        early_i, early_q = acc_i[:, 0] + acc_i[:, 1], acc_q[:, 0] + acc_q[:, 1]
        late_i, late_q = acc_i[:, 2] + acc_i[:, 3], acc_q[:, 2] + acc_q[:, 3]
    early = int((early_i * early_i + early_q * early_q).sum())
    late = int((late_i * late_i + late_q * late_q).sum())
    return early, late


def dll_update(position, accumulator, early, late, threshold):
    """One loop step; returns position, accumulator and move after the update."""
    bound = max(threshold, 1)
    accumulator += (late > early) - (late < early)
    move = MOVE_NONE
    if accumulator >= bound:
        accumulator = 0
        if position < POSITION_MAX:
            position += 1
            move = MOVE_LATER
        else:
            move = MOVE_BLOCKED
    elif accumulator <= -bound:
        accumulator = 0
        if position > 0:
            position -= 1
            move = MOVE_EARLIER
        else:
            move = MOVE_BLOCKED
    return position, accumulator, move


# Block

Context = collections.namedtuple("Context", "x y window")
Finger = collections.namedtuple("Finger", "position accumulator")
Search = collections.namedtuple("Search", "user context number tag")


class Model:
    """Command decoder, contexts, searches, finger table and loop, in packet order.

    Queued searches and permitted tracking slots run when settle() is called, searches
    first. Options change only what the specification leaves to timing or to the
    implementation, so cases can be checked for results that depend on neither.
    """

    def __init__(self, stream, hypotheses_per_pass=None, pointer_reset=FINGERS - 1,
                 empty_moves_pointer=True, eager_tracking=False):
        self.stream = stream
        self.hypotheses_per_pass = hypotheses_per_pass or hyp_per_pass()
        self.pointer_reset = pointer_reset
        self.empty_moves_pointer = empty_moves_pointer
        self.eager_tracking = eager_tracking
        self.reports = []
        self.activity = []
        self.profiles = []
        self.core_reset()

    # Resets

    def core_reset(self):
        self.registers = dict(REGISTER_RESET)
        self.contexts = [None] * USERS
        self.fingers = [None] * FINGERS
        self.permitted = [False] * FINGERS
        self.permit_tag = [None] * FINGERS
        self.last_served = self.pointer_reset
        self.queue = collections.deque()
        self.search_count = 0
        self.epoch = 0
        self.packet = None
        self.dropping = True

    def sample_reset(self):
        self.epoch = (self.epoch + 1) & 0xF
        self._emit(event_report(EV_EPOCH, self.epoch), "event", None)
        while self.queue:
            search = self.queue.popleft()
            self._emit(done_report(search.user, ST_EPOCH, 0, 0, search.number), "retire", search.tag)
        self.contexts = [None] * USERS
        self.permitted = [False] * FINGERS

    # Decoder

    def command(self, word, tag=None):
        if (word >> 31) & 1:
            if self.packet is not None:
                self._command_error(tag)
            self.packet = None
            self.dropping = False
            opcode = (word >> 27) & 0xF
            if opcode not in PAYLOAD_WORDS:
                self._command_error(tag)
                self.dropping = True
            elif PAYLOAD_WORDS[opcode] == 0:
                self._execute(opcode, word, [], tag)
            else:
                self.packet = (opcode, word, [])
        elif self.packet is not None:
            opcode, head, words = self.packet
            words.append(word & 0x7FFFFFFF)
            if len(words) == PAYLOAD_WORDS[opcode]:
                self.packet = None
                self._execute(opcode, head, words, tag)
        elif not self.dropping:
            self._command_error(tag)
            self.dropping = True
        if self.eager_tracking:
            self._run_tracking()

    def _command_error(self, tag):
        self._emit(event_report(EV_COMMAND), "event", tag)

    def _execute(self, opcode, head, words, tag):
        if opcode == OP_CONFIG:
            address = head & 0xFF
            if address in REGISTER_BITS:
                self.registers[address] = words[0] & ((1 << REGISTER_BITS[address]) - 1)
        elif opcode == OP_CONTEXT:
            user = head & 0x3F
            self.contexts[user] = Context(words[0] & STATE_MASK, words[1] & STATE_MASK,
                                          words[2] % CHIP_MODULO)
            pending = [search.tag for search in self.queue if search.user == user]
            self.activity.append({"kind": "context", "tag": tag, "user": user,
                                  "pending_searches": pending})
            for entry in self._entries(user):
                self.permitted[entry] = True
                self.permit_tag[entry] = tag
        elif opcode == OP_SEARCH:
            user = head & 0x3F
            number = self.search_count & 0xFFFF
            self.search_count += 1
            context = self.contexts[user]
            if context is None:
                self._emit(done_report(user, ST_NO_CONTEXT, 0, 0, number), "refusal", tag)
            else:
                self.queue.append(Search(user, context, number, tag))

    # Work

    def settle(self):
        while self.queue:
            self._run_search(self.queue.popleft())
        self._run_tracking()

    def pending_search(self):
        return bool(self.queue)

    def pending_tracking(self):
        return any(self.permitted[entry] and self.fingers[entry] is not None
                   for entry in range(FINGERS))

    def _run_search(self, search):
        context = search.context
        bins, combined = search_profile(self.stream, context.window, context.x, context.y)
        peaks = select_peaks(combined, self.registers[DET_THRESHOLD])
        self.profiles.append({"user": search.user, "number": search.number, "window": context.window,
                              "bins": bins, "combined": combined, "peaks": peaks})

        words = [peak_report(search.user, index, hypothesis, int(combined[hypothesis]))
                 for index, hypothesis in enumerate(peaks)]
        words.append(done_report(search.user, ST_DONE, len(peaks),
                                 passes(self.hypotheses_per_pass), search.number))
        self.reports.extend(words)
        self.activity.append({"kind": "search", "tag": search.tag, "user": search.user,
                              "window": context.window, "reports": len(words)})

        for index, entry in enumerate(self._entries(search.user)):
            if index < len(peaks):
                self.fingers[entry] = Finger(2 * peaks[index], 0)
            else:
                self.fingers[entry] = None
            self.permitted[entry] = False

    def _run_tracking(self):
        while any(self.permitted):
            entry = self._next_permitted()
            self.permitted[entry] = False
            finger = self.fingers[entry]
            if finger is None:
                if self.empty_moves_pointer:
                    self.last_served = entry
                continue
            self.last_served = entry
            user = entry // FINGERS_PER_USER
            context = self.contexts[user]
            acc_i, acc_q = track_taps(self.stream, context.window, context.x, context.y,
                                      finger.position)
            early, late = early_late_power(acc_i, acc_q, finger.position)
            position, accumulator, move = dll_update(finger.position, finger.accumulator,
                                                     early, late, self.registers[DLL_THRESHOLD])
            self.fingers[entry] = Finger(position, accumulator)
            self.reports.append(track_report(user, entry % FINGERS_PER_USER, ST_DONE,
                                             position, accumulator, move))
            self.activity.append({"kind": "track", "tag": self.permit_tag[entry], "entry": entry,
                                  "first_chip": track_first_chip(context.window, finger.position),
                                  "early": early, "late": late, "reports": 1})

    def _next_permitted(self):
        for step in range(1, FINGERS + 1):
            entry = (self.last_served + step) % FINGERS
            if self.permitted[entry]:
                return entry
        raise LookupError("no permitted entry")

    def _entries(self, user):
        return range(FINGERS_PER_USER * user, FINGERS_PER_USER * (user + 1))

    def _emit(self, word, kind, tag):
        self.reports.append(word)
        self.activity.append({"kind": kind, "tag": tag, "reports": 1})
