#!/usr/bin/env python3
"""Writes the testbench cases of this folder from the reference model."""

import argparse
import math
import pathlib
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import mps_model as mm  # noqa: E402
import scrambling  # noqa: E402

# testbench array sizes
MAX_SAMPLE_LINES = 16384
MAX_RECORDS = 4096
MAX_REPORT_LINES = 2048
REPORT_END = 0xFFFFFFFFFFFFFFFF

# command records
REC_END = 0x00
REC_WORD = 0x01
REC_WAIT_SAMPLES = 0x02
REC_WAIT_REPORTS = 0x03
REC_WAIT_CYCLES = 0x04
REC_PACE = 0x05
REC_LINES = 0x06

SYMBOL_CHIPS = 256
WINDOW_REACH = 655
PILOT_SYMBOLS = 1024


# Signals

class Path:
    """One propagation path: delay in quarter chips and a complex gain per antenna.

    A drifting path gives (first stream chip, delay) pairs in increasing chip order.
    A path with a span is heard only from its first to its last stream chip.
    """

    def __init__(self, delay, gains, span=None):
        self.schedule = [(0, delay)] if isinstance(delay, int) else list(delay)
        self.gains = np.asarray(gains, dtype=complex)
        self.span = span

    def delays(self, chips):
        result = np.empty(len(chips), dtype=np.int64)
        for first, delay in self.schedule:
            result[chips >= first] = delay
        return result

    def delay_at(self, chip):
        return int(self.delays(np.array([chip]))[0])


class User:
    def __init__(self, index, code, frame, paths, seed, active=None):
        self.index = index
        self.code = code
        self.frame = frame
        self.paths = paths
        self.active = active
        signs = np.random.RandomState(seed).randint(0, 2, PILOT_SYMBOLS)
        self.pilots = 1 - 2 * signs

    def chips(self):
        return frame_code(self.code)

    def pilot(self, symbol):
        return self.pilots[(symbol + PILOT_SYMBOLS // 2) % PILOT_SYMBOLS]

    def state(self, window):
        chip = window - self.frame
        assert chip >= 0 and chip % SYMBOL_CHIPS == 0, (self.index, window)
        assert chip + WINDOW_REACH < scrambling.FRAME_CHIPS
        return scrambling.generator_state(self.code, chip)

    def windows(self, near):
        """Window starts allowed for this user, nearest at or above stream chip near."""
        offset = (near - self.frame) % SYMBOL_CHIPS
        return near if offset == 0 else near + SYMBOL_CHIPS - offset


FRAME_CODES = {}


def frame_code(code):
    if code not in FRAME_CODES:
        FRAME_CODES[code] = scrambling.frame_code(code)
    return FRAME_CODES[code]


def gains(rng, low, high):
    magnitude = rng.uniform(low, high, mm.ANTENNAS)
    phase = rng.uniform(0, 2 * math.pi, mm.ANTENNAS)
    return magnitude * np.exp(1j * phase)


def synthesize(users, lines, sigma, seed, chip_noise=False):
    """Sum of paths (rectangular chips, DPCCH on Q) sampled at half-chip instants."""
    rng = np.random.RandomState(seed)
    sample = np.arange(lines)
    stream_chip = sample // 2
    signal = np.zeros((mm.ANTENNAS, lines), dtype=complex)

    for user in users:
        code = user.chips()
        for path in user.paths:
            chip = (2 * sample - path.delays(stream_chip)) // 4
            code_chip = chip - user.frame
            value = -1j * user.pilot(code_chip // SYMBOL_CHIPS) * code[code_chip % scrambling.FRAME_CHIPS]
            if user.active is not None:
                value[(chip < user.active[0]) | (chip > user.active[1])] = 0
            if path.span is not None:
                value[(stream_chip < path.span[0]) | (stream_chip > path.span[1])] = 0
            signal += path.gains[:, None] * value[None, :]

    # Noise per chip keeps both halves of a chip equal, so bins 2m and 2m+1 tie.
    if chip_noise:
        noise = rng.normal(0, sigma, (2, mm.ANTENNAS, (lines + 1) // 2)).repeat(2, axis=2)[:, :, :lines]
    else:
        noise = rng.normal(0, sigma, (2, mm.ANTENNAS, lines))

    in_phase = np.clip(np.rint(signal.real + noise[0]), -128, 127).astype(np.int64)
    quadrature = np.clip(np.rint(signal.imag + noise[1]), -128, 127).astype(np.int64)
    return mm.SampleStream(in_phase, quadrature)


def path_bins(path, chip):
    """Bins that sample a path's chips fully (rectangular pulses, two hypotheses)."""
    first = -(-path.delay_at(chip) // 2)
    return [first, first + 1]


def profile(stream, user, window):
    x, y = user.state(window)
    return mm.search_profile(stream, window, x, y)[1]


def threshold_between(stream, searches):
    """DET_THRESHOLD above every bin away from the paths and below most path bins."""
    floor = 0
    path_values = []
    for user, window in searches:
        combined = profile(stream, user, window)
        near = set()
        for path in user.paths:
            bins = path_bins(path, window)
            path_values.append(max(int(combined[h]) for h in bins if h < mm.HYPOTHESES))
            near.update(range(bins[0] - 3, bins[1] + 4))
        floor = max([floor] + [int(combined[h]) for h in range(mm.HYPOTHESES) if h not in near])
    return floor, sorted(path_values)


# Timing check

CORE_PER_SAMPLE_CLOCK = 115.2 / 30.72
PASS_CYCLES = 512
LOST_DISTANCE = 944
TRACK_SPAN = 258
GUARD_CHIPS = 4

# conservative bounds on what the interface document leaves to the implementation
SAMPLE_SKEW = 64
SYNC_CYCLES = 12
STATUS_CYCLES = 16
DECODE_CYCLES = 16
WORD_CYCLES = 4
SELECT_CYCLES = (256, 4096 + 1024)
TRACK_CYCLES = (256, 400)
LOOP_CYCLES = 64
EVENT_CYCLES = 16
SEARCH_QUEUE = 4


class Timeline:
    """Earliest and latest core cycle of every record, slot and report.

    A slot is safe when it starts, at the latest, before the writer has come within
    the lost distance of its first chip. Slots that arrive early simply wait for
    their window, which changes no result.
    """

    def __init__(self, case):
        self.case = case
        self.hyp = case.model.hypotheses_per_pass
        self.span = 511 + self.hyp // 2
        self.passes = mm.passes(self.hyp)
        self.cycles_per_sample = case.pace * CORE_PER_SAMPLE_CLOCK
        self.chips = case.stream.chips
        self.timeout = case.model.registers[mm.WAIT_TIMEOUT]
        self.word_time = {}
        self.slots = [act for act in case.model.activity if act["kind"] in ("search", "track")]
        self.slot_index = {id(act): index for index, act in enumerate(self.slots)}
        self.slot_times = []
        self.margin = LOST_DISTANCE
        self.longest_wait = 0

    def chip_reached(self, chip):
        samples = 2 * chip * self.cycles_per_sample
        return samples - SAMPLE_SKEW, samples + SAMPLE_SKEW + SYNC_CYCLES

    def chips_by(self, time):
        return min(self.chips, math.floor((time + SAMPLE_SKEW) / (2 * self.cycles_per_sample)))

    def slot(self, first, span, ready):
        assert first >= 0 and first + span <= self.chips, f"window at chip {first} never written"
        present_lo, present_hi = self.chip_reached(first + span)
        start_lo = max(ready[0], present_lo)
        start_hi = max(ready[1], present_hi + STATUS_CYCLES)
        self.longest_wait = max(self.longest_wait, present_hi - ready[0])
        assert present_hi - ready[0] < self.timeout, f"slot at chip {first} could time out"
        distance = self.chips_by(start_hi) - first
        assert distance < LOST_DISTANCE - GUARD_CHIPS, f"window at chip {first} could be lost ({distance})"
        self.margin = min(self.margin, LOST_DISTANCE - distance)
        return start_lo, start_hi

    def compute_slots(self, count):
        while len(self.slot_times) < min(count, len(self.slots)):
            act = self.slots[len(self.slot_times)]
            previous = self.slot_times[-1]["end"] if self.slot_times else (0, 0)
            issued = self.word_time[act["tag"]]
            ready = (max(previous[0], issued[0] + 1), max(previous[1], issued[1] + DECODE_CYCLES))
            if act["kind"] == "search":
                starts = []
                for index in range(self.passes):
                    start = self.slot(act["window"] + index * self.hyp // 2, self.span, ready)
                    starts.append(start)
                    ready = (start[0] + PASS_CYCLES, start[1] + PASS_CYCLES)
                end = ready
                report = (end[0] + SELECT_CYCLES[0], end[1] + SELECT_CYCLES[1])
            else:
                start = self.slot(act["first_chip"], TRACK_SPAN, ready)
                starts = [start]
                end = (start[0] + TRACK_CYCLES[0], start[1] + TRACK_CYCLES[1])
                report = (end[0], end[1] + LOOP_CYCLES)
            self.slot_times.append({"start": starts, "end": end, "report": report})

    def activity_time(self, act):
        if act["kind"] in ("search", "track"):
            index = self.slot_index[id(act)]
            self.compute_slots(index + 1)
            return self.slot_times[index]
        issued = self.word_time[act["tag"]]
        return {"report": (issued[0] + 1, issued[1] + EVENT_CYCLES)}

    def report_times(self, count):
        times = []
        for act in self.case.model.activity:
            if len(times) >= count:
                break
            times.extend([self.activity_time(act)["report"]] * act.get("reports", 0))
        assert len(times) >= count
        return times[:count]

    def queue_release(self, tag, now):
        """Latest cycle at which a SEARCH word can be taken with the queue full."""
        queued = []
        for index, act in enumerate(self.slots):
            if act["kind"] == "search" and act["tag"] < tag:
                self.compute_slots(index + 1)
                first_start = self.slot_times[index]["start"][0][1]
                if first_start > now:
                    queued.append(first_start)
        return min(queued) if len(queued) >= SEARCH_QUEUE else now

    def run(self):
        now = [0.0, 0.0]
        for index, (op, argument) in enumerate(self.case.records):
            if op == REC_WORD:
                now = [now[0] + 1, now[1] + WORD_CYCLES]
                if argument >> 31 and (argument >> 27) & 0xF == mm.OP_SEARCH:
                    now[1] = self.queue_release(index, now[1])
                self.word_time[index] = tuple(now)
            elif op == REC_WAIT_SAMPLES:
                sent = argument * self.cycles_per_sample
                now = [max(now[0], sent - SAMPLE_SKEW), max(now[1], sent + SAMPLE_SKEW) + 2]
            elif op == REC_WAIT_REPORTS:
                times = self.report_times(argument)
                now = [max([now[0]] + [lo for lo, hi in times]),
                       max([now[1]] + [hi for lo, hi in times]) + 2]
            elif op == REC_WAIT_CYCLES:
                now = [now[0] + argument, now[1] + argument]
            elif op == REC_PACE:
                assert index == 1, "the pace is set once, before any sample is due"

        self.compute_slots(len(self.slots))
        for act in self.case.model.activity:
            if act["kind"] == "context":
                for tag in act["pending_searches"]:
                    search = next(i for i, slot in enumerate(self.slots) if slot["tag"] == tag)
                    assign = self.slot_times[search]["end"][0]
                    assert self.word_time[act["tag"]][1] < assign, "context races a search's assignment"
        self.end = now
        return self


# Cases

class Case:
    """Command records, samples and the model's expected reports of one case."""

    def __init__(self, name, stream, pace):
        assert stream.count <= MAX_SAMPLE_LINES
        self.name = name
        self.stream = stream
        self.pace = pace
        self.records = [(REC_LINES, stream.count), (REC_PACE, pace)]
        self.script = []
        self.model = mm.Model(stream)

    def word(self, word):
        tag = len(self.records)
        self.records.append((REC_WORD, word))
        self.script.append(("word", word, tag))
        self.model.command(word, tag)

    def words(self, words):
        for word in words:
            self.word(word)

    def config(self, address, value):
        if address == mm.DET_THRESHOLD:
            assert not self.model.pending_search(), "threshold change races a selection"
        if address == mm.DLL_THRESHOLD:
            assert not self.model.pending_tracking(), "loop bound change races a slot"
        self.words(mm.config_packet(address, value))

    def context(self, user, window):
        x, y = user.state(window)
        self.words(mm.context_packet(user.index, x, y, window))

    def search(self, user):
        self.words(mm.search_packet(user.index))

    def wait_chips(self, chips):
        self.records.append((REC_WAIT_SAMPLES, 2 * chips))

    def wait_cycles(self, cycles):
        self.records.append((REC_WAIT_CYCLES, cycles))

    def wait_reports(self):
        self.model.settle()
        self.script.append(("settle",))
        self.records.append((REC_WAIT_REPORTS, len(self.model.reports)))

    def finish(self):
        self.wait_reports()
        self.records.append((REC_END, 0))
        assert len(self.records) <= MAX_RECORDS
        assert len(self.model.reports) + 1 <= MAX_REPORT_LINES
        self.check_variants()
        self.timeline = Timeline(self).run()
        return self

    def check_variants(self):
        """Results must not depend on timing or on what the specification leaves open."""
        expected = report_classes(self.model.reports)
        options = [dict(eager_tracking=True, pointer_reset=0, empty_moves_pointer=False),
                   dict(pointer_reset=100, empty_moves_pointer=False),
                   dict(eager_tracking=True, pointer_reset=255)]
        for option in options:
            model = mm.Model(self.stream, **option)
            for step in self.script:
                if step[0] == "word":
                    model.command(step[1], step[2])
                else:
                    model.settle()
            assert report_classes(model.reports) == expected, f"{self.name}: results depend on {option}"

    def reports_of(self, kind):
        return [mm.decode_report(word) for word in self.model.reports if mm.decode_report(word)["type"] == kind]

    def files(self):
        samples = "".join(f"{line:016X}\n" for line in self.stream.lines())
        records = "".join(f"{op:02X}{argument:08X}\n" for op, argument in self.records)
        reports = "".join(f"{word:016X}\n" for word in self.model.reports + [REPORT_END])
        return {f"{self.name}.smp": samples, f"{self.name}.cmd": records, f"{self.name}.rpt": reports}

    def report_count(self):
        return len(self.model.reports)

    def summary(self):
        kinds = {}
        for word in self.model.reports:
            kind = mm.decode_report(word)["type"]
            kinds[kind] = kinds.get(kind, 0) + 1
        counted = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        return (f"{self.name:12s} pace {self.pace}, {self.stream.count} samples, {len(self.records)} records, "
                f"{counted}; end by cycle {self.timeline.end[1]:.0f}, lost margin {self.timeline.margin} chips, "
                f"longest wait {max(self.timeline.longest_wait, 0):.0f} cycles")


def report_classes(words):
    types = [mm.report_type(word) for word in words]
    return ([w for w, t in zip(words, types) if t in (mm.RPT_PEAK, mm.RPT_DONE)],
            [w for w, t in zip(words, types) if t == mm.RPT_TRACK],
            [w for w, t in zip(words, types) if t == mm.RPT_EVENT])


def lines_for(last_chip, margin=32):
    return 2 * (last_chip + margin)


def random_paths(rng, count, low, high, spacing=24, first=8, last=480):
    """Path delays in quarter chips, at least spacing apart."""
    delays = []
    while len(delays) < count:
        delay = int(rng.randint(first, last))
        if all(abs(delay - other) >= spacing for other in delays):
            delays.append(delay)
    return [Path(delay, gains(rng, low, high)) for delay in sorted(delays)]


def make_user(rng, index, window, paths, max_symbols=140, active=None):
    frame = window - SYMBOL_CHIPS * int(rng.randint(0, max_symbols))
    return User(index, int(rng.randint(0, 1 << 24)), frame, paths, int(rng.randint(0, 1 << 31)), active)


def case_workload():
    rng = np.random.RandomState(0x5EA7C4)
    windows = [40 + 136 * k for k in range(6)]
    users = [make_user(rng, 3 + 9 * k, window, random_paths(rng, int(rng.randint(2, 5)), 7, 12))
             for k, window in enumerate(windows)]
    lines = lines_for(windows[-1] + 638)
    stream = synthesize(users, lines, 2.0, 0x5EA7C5)

    floor, path_values = threshold_between(stream, zip(users, windows))
    threshold = int(floor * 1.25)
    assert threshold < path_values[len(path_values) // 4], "paths too weak for the threshold"

    case = Case("workload", stream, 4)
    case.config(mm.DET_THRESHOLD, threshold)
    case.wait_chips(700)
    for user, window in zip(users, windows):
        case.context(user, window)
    for user in users:
        case.search(user)
    case.finish()

    for result in case.model.profiles:
        assert len(result["peaks"]) >= 2, f"user {result['user']} found {len(result['peaks'])} peaks"
    return case


def drifting(base, chips, steps):
    return [(chip, base + step) for chip, step in zip(chips, steps)]


def case_track():
    rng = np.random.RandomState(0x7AC4)
    rounds = 10
    steps = [0, 0, 1, 2, 3, 3, 2, 1, 0, -1, -2]

    # At pace 1 a search loses its last passes if it starts much after its window is
    # present, so B's window is placed to become present just as A's search ends.
    first_a = 64
    first_b = first_a + 544
    round_start = first_a + 1792
    starts = [round_start + SYMBOL_CHIPS * r for r in range(rounds)]

    # Windows 256 chips apart overlap by about 35 chips, so each delay step is made
    # 40 chips into its round's window.
    changes = [0] + [start + 40 for start in starts]

    base_a = [52, 150]
    base_b = [86, 230]
    paths_a = [Path(drifting(d, changes, steps), gains(rng, 14, 18)) for d in base_a]
    paths_b = [Path(drifting(d, changes, steps[:1] + [-s for s in steps[1:]]), gains(rng, 14, 18))
               for d in base_b]
    user_a = User(3, int(rng.randint(0, 1 << 24)), first_a - SYMBOL_CHIPS * 12, paths_a, 11)
    user_b = User(9, int(rng.randint(0, 1 << 24)), first_b - SYMBOL_CHIPS * 31, paths_b, 12)
    windows_b = [user_b.windows(start) for start in starts]

    lines = lines_for(windows_b[-1] + 400)
    stream = synthesize([user_a, user_b], lines, 2.0, 0x7AC5)
    floor, path_values = threshold_between(stream, [(user_a, first_a), (user_b, first_b)])
    threshold = int(floor * 1.5)
    assert threshold < path_values[0] // 2

    case = Case("track", stream, 1)
    case.config(mm.DET_THRESHOLD, threshold)
    case.config(mm.DLL_THRESHOLD, 1)
    case.context(user_a, first_a)
    case.search(user_a)
    case.context(user_b, first_b)
    case.search(user_b)
    case.wait_reports()
    for fingers in (case.model.fingers[12:16], case.model.fingers[36:40]):
        assert sum(finger is not None for finger in fingers) == 2, fingers

    for index, (window_a, window_b) in enumerate(zip(starts, windows_b)):
        if index == rounds // 2:
            case.config(mm.DLL_THRESHOLD, 2)
        case.wait_chips(window_a + 200)
        case.context(user_a, window_a)
        case.context(user_b, window_b)
        case.wait_reports()
    case.finish()

    moves = [report["move"] for report in case.reports_of("TRACK")]
    assert mm.MOVE_LATER in moves and mm.MOVE_EARLIER in moves, moves
    return case


def single_peak_threshold(stream, user, window, peak):
    """DET_THRESHOLD between the bin that must be the only peak and every bin outside its mask."""
    combined = profile(stream, user, window)
    assert int(np.argmax(combined)) == peak, (user.index, int(np.argmax(combined)))
    others = max(int(combined[h]) for h in range(mm.HYPOTHESES) if abs(h - peak) > 2)
    return (int(combined[peak]) + others) // 2


def case_blocked():
    """A finger climbs a ladder of paths from the highest assigned position to 1023 and
    another finger walks down to 0, and both are then still pulled beyond the range.

    A slot sees a path at delay d with full weight on the taps d to d+3 (quarter chips)
    and not at all further out, so one path pulls a finger over a few quarter chips only.
    User A therefore gets a ladder of five paths one chip apart with rising gains, which
    pulls the finger later from two quarter chips below the lowest path to one above the
    highest. Each later window of A moves the ladder up by 19 quarter chips, and one
    context per slot steps the finger once with DLL_THRESHOLD 1. It takes 513 moves to
    get from position 510 to 1023, so the case is long. Its pace of 5 is just slow enough
    for 19 slots, each ending at its latest, to fit between two windows.
    """
    rng = np.random.RandomState(0xB10C)
    rungs = 5
    climb = 4 * rungs - 1
    pace = 5
    start = 2 * (mm.HYPOTHESES - 1)

    # The search window holds one strong path at the highest bin, and window k (256k
    # chips in) the ladder that starts at bases[k-1].
    bases = [start + 2]
    while bases[-1] + 4 * (rungs - 1) + 1 < mm.POSITION_MAX:
        bases.append(bases[-1] + climb)
    ladders = [[base + 4 * rung for rung in range(rungs)] for base in bases]
    while ladders[-1][-1] <= mm.POSITION_MAX:
        ladders[-1].append(ladders[-1][-1] + 4)
    windows = [SYMBOL_CHIPS * k for k in range(len(bases) + 1)]
    changes = [mm.track_first_chip(window, base - 2) for window, base in zip(windows[1:], bases)]
    last_read = windows[-1] + mm.TRACK_CHIPS - 1 + (mm.tap_start(mm.POSITION_MAX) + 3) // 2
    lines = lines_for(last_read)
    end = lines // 2

    # Each rung turns by its own angle on each antenna, so the cross-correlation of the
    # other rungs differs from antenna to antenna. The angles stay well below 90 degrees,
    # so neighbouring rungs still add up in the sums of odd positions.
    level = rng.uniform(0.8, 1.2, mm.ANTENNAS)
    phase = rng.uniform(0, 2 * math.pi, mm.ANTENNAS)
    twist = np.radians([-54, -18, 18, 54])
    paths = [Path(start, gains(rng, 20, 20), span=(0, changes[0] - 1))]
    for rung in range(len(ladders[-1])):
        steps = [(change, ladder[rung]) for change, ladder in zip(changes, ladders) if rung < len(ladder)]
        gain = 6 * (rung + 1) * level * np.exp(1j * (phase + rung * twist))
        paths.append(Path([(0, steps[0][1])] + steps[1:], gain, span=(steps[0][0], end)))
    user_a = User(25, int(rng.randint(0, 1 << 24)), -SYMBOL_CHIPS * int(rng.randint(0, 100)), paths,
                  int(rng.randint(0, 1 << 31)))

    # User B's two paths half a chip apart put the peak on bin 1, so its finger starts at
    # position 2. A path at -2 near the end of the stream then pulls it earlier, in a
    # window that is still present after the last sample.
    search_b = 0
    frame_b = search_b - SYMBOL_CHIPS * int(rng.randint(0, 100))
    track_b = search_b + SYMBOL_CHIPS * math.ceil((end - 3 * SYMBOL_CHIPS - search_b) / SYMBOL_CHIPS)
    gain_b = gains(rng, 12, 12)
    paths_b = [Path(0, gain_b, span=(0, search_b + WINDOW_REACH)),
               Path(2, gain_b, span=(0, search_b + WINDOW_REACH)),
               Path(-2, gain_b, span=(track_b - 8, end))]
    user_b = User(26, int(rng.randint(0, 1 << 24)), frame_b, paths_b, int(rng.randint(0, 1 << 31)))
    stream = synthesize([user_a, user_b], lines, 0.0, 0)

    case = Case("blocked", stream, pace)
    case.config(mm.DLL_THRESHOLD, 1)
    for user, window, peak in ((user_b, search_b, 1), (user_a, windows[0], mm.HYPOTHESES - 1)):
        case.config(mm.DET_THRESHOLD, single_peak_threshold(stream, user, window, peak))
        case.context(user, window)
        case.search(user)
        case.wait_reports()
    finger_a = mm.FINGERS_PER_USER * user_a.index
    finger_b = mm.FINGERS_PER_USER * user_b.index
    assert case.model.fingers[finger_a].position == start
    assert case.model.fingers[finger_b].position == 2

    for window, ladder in zip(windows[1:], ladders):
        top = min(ladder[rungs - 1] + 1, mm.POSITION_MAX)
        slots = 0
        while case.model.fingers[finger_a].position < top:
            assert slots <= climb, f"finger held at {case.model.fingers[finger_a].position} below {top}"
            case.context(user_a, window)
            case.wait_reports()
            slots += 1
    for _ in range(2):
        case.context(user_a, windows[-1])
        case.wait_reports()
    for _ in range(4):
        case.context(user_b, track_b)
        case.wait_reports()
    case.finish()

    tracks = case.reports_of("TRACK")
    steps_a = [(report["position"], report["move"]) for report in tracks if report["user"] == user_a.index]
    steps_b = [(report["position"], report["move"]) for report in tracks if report["user"] == user_b.index]
    assert steps_a[-4:] == [(1022, mm.MOVE_LATER), (1023, mm.MOVE_LATER),
                            (1023, mm.MOVE_BLOCKED), (1023, mm.MOVE_BLOCKED)], steps_a[-4:]
    assert steps_b == [(1, mm.MOVE_EARLIER), (0, mm.MOVE_EARLIER),
                       (0, mm.MOVE_BLOCKED), (0, mm.MOVE_BLOCKED)], steps_b
    assert all(report["accumulator"] == 0 for report in tracks)
    return case


def case_order():
    rng = np.random.RandomState(0x0D4E)
    window_a = 96
    window_b = window_a + SYMBOL_CHIPS
    user = make_user(rng, 4, window_a, random_paths(rng, 3, 9, 13))
    lines = lines_for(window_b + 638)
    stream = synthesize([user], lines, 2.0, 0x0D4F)
    floor, path_values = threshold_between(stream, [(user, window_a), (user, window_b)])

    # Refusals go before any accepted search, because the order of a refusal's DONE
    # against the reports of a running search is left open.
    stranger = 7
    case = Case("order", stream, 2)
    case.config(mm.DET_THRESHOLD, int(floor * 1.5))
    case.words(mm.search_packet(stranger))

    # command errors
    case.words([0x12345678, 0x00000001])
    case.words([mm.header(5, stranger), 0x0000CAFE, 0x00000002])
    case.words([mm.header(0), mm.header(15, 0x3F)])
    case.words(mm.context_packet(stranger, 0x1ABCDE, 0x0F0F0F, window_a)[:2])

    # Addresses 0x04 and 0x80 alias DET_THRESHOLD under a partial decode, where this
    # value would hide every peak.
    case.words(mm.config_packet(0x04, 0x7FFFFFFF))
    case.words(mm.config_packet(0x80, 0x7FFFFFFF))
    case.words(mm.config_packet(0xFF, 0x7FFFFFFF))
    case.words(mm.search_packet(stranger))

    case.context(user, window_a)
    case.search(user)
    case.context(user, window_b)
    case.search(user)
    case.finish()

    dones = case.reports_of("DONE")
    assert [done["status"] for done in dones] == [4, 4, 0, 0]
    assert [done["number"] for done in dones] == [0, 1, 2, 3]
    assert len(case.reports_of("EVENT")) == 5
    windows = [result["window"] for result in case.model.profiles]
    assert windows == [window_a, window_b]
    first, second = case.model.profiles
    assert first["peaks"] and second["peaks"]
    assert list(first["combined"]) != list(second["combined"])
    return case


def local_maxima(combined, threshold):
    values = [int(value) for value in combined]
    peaks = [h for h in range(len(values)) if values[h] > threshold
             and all(values[h] >= values[g] for g in range(max(h - 2, 0), min(h + 3, len(values))))]
    return sorted(peaks, key=lambda h: -values[h])


def case_peaks():
    """One user per search, so that no context write permits a slot on assigned fingers."""
    rng = np.random.RandomState(0x9EA4)
    unit = 1.5
    levels = ((5, 50), (6, 60), (7, 70))
    window = 128
    windows = [window + 2 * SYMBOL_CHIPS * k for k in range(3)]
    users = []
    for index, start in zip((21, 22, 23), windows):
        ladder = [Path(4 * chips, gains(rng, unit * math.sqrt(level), unit * math.sqrt(level)))
                  for chips, level in levels]
        others = [Path(4 * chips, gains(rng, 5, 8)) for chips in (30, 52, 75, 101)]
        users.append(make_user(rng, index, start, ladder + others, active=(start - 64, start + 700)))
    lines = lines_for(windows[-1] + 638)
    stream = synthesize(users, lines, 2.0, 0x9EA5, chip_noise=True)

    floor, path_values = threshold_between(stream, zip(users, windows))
    middle = profile(stream, users[1], windows[1])
    thresholds = [int(floor * 1.5), int(middle[10]), 0]
    assert middle[10] == middle[11]

    case = Case("peaks", stream, 2)
    for user, window, threshold in zip(users, windows, thresholds):
        case.config(mm.DET_THRESHOLD, threshold)
        case.context(user, window)
        case.search(user)
        case.wait_reports()
    case.finish()

    ladder_run, equal_run, open_run = case.model.profiles
    peaks = ladder_run["peaks"]
    levels = [int(ladder_run["combined"][h]) for h in (10, 12, 14)]
    assert levels == sorted(levels), levels
    assert peaks.index(14) < peaks.index(10) and 12 not in peaks, peaks
    assert 10 not in local_maxima(ladder_run["combined"], thresholds[0])
    assert 10 not in equal_run["peaks"] and 14 in equal_run["peaks"], equal_run["peaks"]
    assert len(open_run["peaks"]) == mm.PEAKS_MAX
    for run in case.model.profiles:
        for index, h in enumerate(run["peaks"]):
            partner_masked = any(abs(earlier - (h - 1)) <= 2 for earlier in run["peaks"][:index])
            assert h % 2 == 0 or partner_masked, "a tie went to the upper bin"
    return case


def case_fullscale():
    window = 256
    delay_chips = 50
    path = Path(4 * delay_chips, [128] * mm.ANTENNAS)
    user = User(17, 0x3C5A96, window - SYMBOL_CHIPS * 5, [path], 0xF5)
    lines = lines_for(window + 638)
    stream = synthesize([user], lines, 0.0, 0)

    x, y = user.state(window)
    acc_i, acc_q = mm.search_dumps(stream, window, x, y)
    largest = int(np.max(np.maximum(np.abs(acc_i), np.abs(acc_q))))
    assert largest >= 65000, largest
    combined = profile(stream, user, window)
    assert int(combined.max()) > 1 << 29, "the sum of the four slices should pass 2**31"

    case = Case("fullscale", stream, 1)
    case.config(mm.DET_THRESHOLD, int(combined.max()) >> 6)
    case.context(user, window)
    case.search(user)
    case.finish()
    assert case.model.profiles[0]["peaks"][0] == 2 * delay_chips
    return case


def case_window_late():
    rng = np.random.RandomState(0x1A7E)
    window = 1200
    user = make_user(rng, 40, window, random_paths(rng, 3, 9, 13))
    lines = lines_for(window + 638)
    stream = synthesize([user], lines, 2.0, 0x1A7F)
    floor, path_values = threshold_between(stream, [(user, window)])

    case = Case("window_late", stream, 1)
    case.config(mm.DET_THRESHOLD, int(floor * 1.5))
    case.wait_chips(window - 200)
    case.context(user, window)
    case.search(user)
    case.finish()
    assert case.model.profiles[0]["peaks"]
    return case


def case_reset_after():
    rng = np.random.RandomState(0x4E5E)
    window = 16
    user = make_user(rng, 1, window, random_paths(rng, 2, 10, 13))
    lines = lines_for(window + 638)
    stream = synthesize([user], lines, 2.0, 0x4E5F)
    floor, path_values = threshold_between(stream, [(user, window)])

    case = Case("reset_after", stream, 1)
    case.config(mm.DET_THRESHOLD, int(floor * 1.5))
    case.context(user, window)
    case.search(user)
    case.finish()
    assert case.model.profiles[0]["peaks"]
    return case


def residue_bins(parity, hypotheses_per_pass):
    """Bins of one parity, one for every correlator index of that parity, spread over the passes."""
    count = mm.passes(hypotheses_per_pass)
    residues = list(range(parity, hypotheses_per_pass, 2))[:mm.PEAKS_MAX]
    bins = []
    for index, residue in enumerate(residues):
        hypothesis = residue + hypotheses_per_pass * (index % count)
        bins.append(hypothesis if hypothesis < mm.HYPOTHESES else residue)
    return sorted(bins)


def case_spread():
    """Users 2u and 2u+1 with sixteen paths each, so that together their peaks fall on every
    correlator of the pass on every antenna.

    Even bins come from paths at whole-chip delays and odd bins from paths at odd half-chip
    delays. The two users transmit at different times and the stream has no noise, so in each
    user's part of the stream the two samples that a path bin and its upper neighbour read are
    equal, and the tie puts the peak on the path bin itself.
    """
    rng = np.random.RandomState(0x5B2E)
    hyp = mm.hyp_per_pass()
    first = 64
    second = first + 1024
    users = []
    for index, parity, window in ((34, 0, first), (35, 1, second)):
        paths = [Path(2 * h, gains(rng, 12, 16)) for h in residue_bins(parity, hyp)]
        users.append(make_user(rng, index, window, paths, active=(window - 4, window + 515)))
    lines = lines_for(second + WINDOW_REACH)
    stream = synthesize(users, lines, 0.0, 0)
    floor, path_values = threshold_between(stream, [(users[0], first), (users[1], second)])
    threshold = int(floor * 1.5)
    assert threshold < path_values[0] // 2, "paths too weak for the threshold"

    # Both contexts go before either search, so a context address that loses its lowest bit
    # gives one user the other's window. The second context of user 34 comes during that
    # user's last pass, while the next search's first pass waits for its window, and must
    # lose its permissions to the assignment that follows.
    case = Case("spread", stream, 2)
    case.config(mm.DET_THRESHOLD, threshold)
    case.wait_chips(first + 560)
    case.context(users[0], first)
    case.context(users[1], second)
    case.search(users[0])
    case.search(users[1])
    case.wait_cycles(PASS_CYCLES * (mm.passes(hyp) - 1) + PASS_CYCLES // 4)
    case.context(users[0], first)
    case.finish()

    covered = set()
    for user, result in zip(users, case.model.profiles):
        expected = [path_bins(path, 0)[0] for path in user.paths]
        assert sorted(result["peaks"]) == expected, (user.index, result["peaks"])
        covered.update(h % hyp for h in result["peaks"])
    assert covered == set(range(min(hyp, 2 * mm.PEAKS_MAX))), sorted(covered)
    assert not case.reports_of("TRACK")

    slots = case.timeline.slot_times
    assert slots[1]["start"][0][0] > slots[0]["report"][1], "the second search does not wait"
    return case


CASES = {
    "workload": (case_workload,
                 "Six users with two to four paths each, searched back to back at the real sample "
                 "rate after about 700 chips, for the search time and the power activity."),
    "track": (case_track,
              "Two users with two fingers each, then ten context writes for later windows while "
              "the paths drift, so the fingers move later and earlier (``DLL_THRESHOLD`` 1, then 2)."),
    "blocked": (case_blocked,
                "A ladder of paths that climbs one finger from position 510 to 1023, and a "
                "path that walks a finger of another user from 2 to 0, each followed by "
                "slots that still call for a move beyond the range (``DLL_THRESHOLD`` 1)."),
    "order": (case_order,
              "Searches refused for want of a context, command errors of every kind, ignored "
              "configuration addresses, and context A, search, context B, search for one user."),
    "peaks": (case_peaks,
              "Paths that put bins 10, 12 and 14 at rising levels, so greedy masking takes 14 "
              "and then 10, a threshold equal to a bin, and a zero threshold with more than 16 "
              "candidates. Bins 2m and 2m+1 tie."),
    "fullscale": (case_fullscale,
                  "Full-scale samples matched to the code, with accumulators near 65,280 and the "
                  "four-slice sum above 2^31."),
    "window_late": (case_window_late,
                    "A search issued 200 chips before its window starts, at chip 1,200, after the "
                    "buffer has wrapped."),
    "spread": (case_spread,
               "Users 34 and 35 with sixteen paths each at bins that fall on every correlator "
               "of a pass, both contexts written before either search, and a second context of "
               "user 34 while the search of user 35 waits for its window."),
    "reset_after": (case_reset_after,
                    "One context and one search at the start of the run, for use straight after "
                    "each reset test."),
}

README_HEAD = """\
Testbench cases
===============

These are the input and expected-output files of the top-level testbench. They are
generated, together with this page, by ``gen_cases.py`` from the reference model in
``model/``, so none of them should be edited by hand. To regenerate them, run
``python3 tests/cases/gen_cases.py`` from the repository root, and to confirm that the
committed files match the model, run it with ``--check``.

Files
-----

A case NAME has three files, read with ``$readmemh``:

============ ==============================================================================
file         content
============ ==============================================================================
NAME.smp     one line per half-chip sample since the sample reset (antenna a: I in bits
             16a+7..16a, Q in bits 16a+15..16a+8), line 2n is half 0 of chip n
NAME.cmd     one record per line, opcode in bits 39..32 and argument in bits 31..0
NAME.rpt     expected reports in order, ending with ``FFFFFFFFFFFFFFFF``
============ ==============================================================================

============ ==============================================================================
record       meaning
============ ==============================================================================
00           end
01           send the argument as a command word
02           wait until at least the argument's number of samples has been sent
03           wait until at least the argument's number of reports has arrived
04           wait the argument's number of core cycles
05           send one sample every argument ``clk_sample`` cycles (4 is the real rate)
06           number of lines in NAME.smp (always the first record)
============ ==============================================================================

Samples flow from the start of the run at the current pace until the file is sent,
whatever the command records do. PEAK and DONE reports must arrive in the file's order
among themselves, and the same holds for TRACK reports and for EVENT reports. No other
report may arrive. Every case starts from both resets, so its first sample is half 0 of
chip 0.

Cases
-----

"""

README_TAIL = """
The cycle figure is the generator's upper bound on the end of the run, with every
latency that the interface leaves open taken at its worst.

Timing
------

A case must give the same reports whatever the design's latencies are, so the generator
bounds the earliest and latest core cycle of every record, pass and tracking slot (30
core cycles per chip at pace 4, 7.5 at pace 1, 512 cycles per pass). It asserts that
each slot, started at its latest, still finds its window present and not lost by the
window check of the interface (distance below 944 chips with a further 4 chips of
guard), and that no slot can wait past ``WAIT_TIMEOUT``. The model is then run again
with tracking slots served as early as possible and with other reset values of the
round-robin pointer, and each report class must come out the same.

The pass windows and the pass count in DONE reports follow ``HYP_PER_PASS``, which the
model reads from the package, so the cases are regenerated whenever it changes.
"""


def readme(cases):
    rows = [("case", "content", "pace", "samples", "reports", "cycles")]
    for case in cases:
        rows.append((case.name, CASES[case.name][1], str(case.pace), f"{case.stream.count:,}",
                     str(case.report_count()), f"{case.timeline.end[1]:,.0f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    widths[1] = 44
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        content = wrap(row[1], widths[1])
        for part, text in enumerate(content):
            cells = list(row) if part == 0 else [""] * len(row)
            cells[1] = text
            lines.append(" ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return README_HEAD + "\n".join(lines) + "\n" + README_TAIL


def wrap(text, width):
    lines = [""]
    for word in text.split():
        if lines[-1] and len(lines[-1]) + 1 + len(word) > width:
            lines.append(word)
        else:
            lines[-1] = f"{lines[-1]} {word}".strip()
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default all, with the README)")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing them")
    parser.add_argument("--folder", type=pathlib.Path, default=HERE, help="where the files are")
    arguments = parser.parse_args()
    unknown = [name for name in arguments.names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}; cases are {', '.join(CASES)}")

    cases = []
    files = {}
    for name in arguments.names or CASES:
        case = CASES[name][0]()
        cases.append(case)
        files.update(case.files())
        print(case.summary())
    if not arguments.names:
        files["README.rst"] = readme(cases)

    failed = []
    for filename, text in files.items():
        path = arguments.folder / filename
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                failed.append(filename)
        else:
            path.write_text(text)
    for filename in failed:
        print(f"{filename} differs from the generator")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
