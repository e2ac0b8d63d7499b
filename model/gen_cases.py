import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from trg_model import (  # noqa: E402
    BITCNT_HI, BITCNT_LO, BITSIG_HI, BITSIG_LO, BURST, CONTROL, DFE_TAP, EVENT_COUNT, HOLDOFF, LANES,
    OP_APPLY, OP_READ, OP_WRITE, PREAMBLE, READ_LEAD, RECT_EN, READOUT_WORDS, STATE, STATUS, THR_HYST, THR_MID,
    TRIG_CFG, TRIG_COUNT, TRIGGER_LATENCY, UI_TIME, APPLY_EFFECT, APPLY_REQUEST, ModelError, Top, pack_samples,
    read_delays, rect_amp, rect_time)
from trg_model import MASK_RECTS  # noqa: E402

SAMPLE_PS = 62.5
WORD_PS = 1000.0
LOW, HIGH, OVERSHOOT = 36, 220, 275
RUNT = 8
HELD_LOW = 37
LATE_CENTRE = 28
SETUP = 0xFFFFFFFF

# An apply cut by a ring reset within this many core cycles of its request has either outcome.
APPLY_MARGIN = 30

# Ring round trip bounds in core cycles, used to place the quiet stretches around every command.
RING_MIN = 150
RING_MAX = 400
RING_FIRST = 30

# With hist_ready held high the readout is one unbroken stream, so only the pipeline adds to it.
READOUT_SLACK = 64

PREAMBLES = {1: [1, 0], 2: [0, 0, 1, 0], 3: [0, 0, 0, 0, 1, 0], 4: [0, 0, 0, 0, 1, 0, 1, 0]}
PREAMBLE_REG = {1: 0x0302, 2: 0x0F02, 3: 0x3F02, 4: 0xFF0A}
RATES = {8000: (0x1008, 20), 4800: (0x1B0D, 10)}


def header(opcode, node):
    return 0x80 | (opcode << 4) | node


# ANALOG LANES

class Wave:
    def __init__(self, level, rise_ps, tail, tau_ps, noise):
        self.initial = level
        self.sigma = rise_ps / 2.563
        self.tail = tail
        self.tau = tau_ps
        self.noise = noise
        self.changes = []
        self.quiet_from = None

    def set(self, t, level):
        self.changes.append((t, level))

    def step(self, t):
        gauss = 0.5 * (1.0 + math.erf(t / (self.sigma * math.sqrt(2.0))))
        slow = 1.0 - math.exp(-t / self.tau) if t > 0 else 0.0
        return (1.0 - self.tail) * gauss + self.tail * slow

    def render(self, count, rng):
        shaped = [0.0] * count
        settle = [0.0] * (count + 1)
        level = self.initial
        span_before = 5.0 * self.sigma
        span_after = 5.0 * self.sigma + 8.0 * self.tau
        for t, new in sorted(self.changes):
            delta = new - level
            level = new
            first = max(0, math.ceil((t - span_before) / SAMPLE_PS))
            last = min(count - 1, math.floor((t + span_after) / SAMPLE_PS))
            if first >= count:
                continue
            for n in range(first, last + 1):
                shaped[n] += delta * self.step(n * SAMPLE_PS - t)
            settle[last + 1] += delta
        codes = []
        settled = self.initial
        for n in range(count):
            settled += settle[n]
            # The noise is drawn even where it is not used, so the other lanes keep their samples.
            noise = rng.gauss(0.0, self.noise)
            if self.quiet_from is not None and n >= self.quiet_from:
                noise = 0.0
            value = settled + shaped[n] + noise
            codes.append(max(0, min(255, int(round(value)))))
        return codes


class Traffic:
    """DDR5 read traffic as the four ADC channels see it."""

    def __init__(self, words, seed, rate=8000, ppm=0.0, jitter_ps=0.0, rise_ps=35.0, dq_rise_ps=40.0,
                 dqs_idle=122, phase_ps=20.0, dqs=0):
        self.words = words
        self.rng = random.Random(seed)
        self.rate = rate
        self.ppm = ppm
        self.jitter = jitter_ps
        self.phase = phase_ps
        self.dqs_idle = dqs_idle
        self.dq_idle = [self.rng.choice([126, 127, 129, 130]) for _ in range(LANES)]
        self.waves = []
        for l in range(LANES):
            if l == dqs:
                self.waves.append(Wave(self.dqs_idle, rise_ps, 0.2, 60.0, 1.2))
            else:
                self.waves.append(Wave(self.dq_idle[l], dq_rise_ps, 0.3, 60.0, 1.5))
        self.valid = [[1] * words for _ in range(LANES)]
        self.bursts = []
        self.held = {}

    def ui_ps(self, rate):
        return 1e6 / rate * (1.0 - self.ppm * 1e-6)

    def idle(self, lane, t, level):
        self.waves[lane].set(t, level)

    def hold(self, lane, word, level):
        """Holds a DQ lane at one exact code from a word on, with no noise once the step has settled."""
        self.waves[lane].set(word * WORD_PS, level)
        self.waves[lane].quiet_from = 16 * (word + 2)
        self.held[lane] = word

    def start(self, word, rate):
        ui = self.ui_ps(rate)
        return self.phase + math.ceil((word * WORD_PS - self.phase) / ui) * ui

    def read(self, word, dqs=0, preamble=2, bursts=1, rate=None, runts=(), overshoot=(), postamble=(1, 0),
             idle_after=None, shape=None, lead=0):
        """One read: preamble, bursts x BL16 seamless, postamble. runts are (lane, ui) pairs, overshoot UIs of DQS.
        shape replaces the preamble levels, and lead delays the read by whole UIs."""
        rate = rate or self.rate
        ui = self.ui_ps(rate)
        start = self.start(word, rate) + lead * ui
        before = list(PREAMBLES[preamble]) if shape is None else list(shape)
        levels = before + [1, 0] * (8 * bursts) + list(postamble)
        times = [start + i * ui + self._jitter() for i in range(len(levels) + 1)]
        first = len(before)
        data_uis = 16 * bursts

        dqs_wave = self.waves[dqs]
        for i, level in enumerate(levels):
            value = HIGH if level else LOW
            if (i - first) in overshoot:
                value = OVERSHOOT
            dqs_wave.set(times[i], value)
        dqs_wave.set(times[len(levels)], self.dqs_idle if idle_after is None else idle_after)

        runt_set = set(runts)
        bits = {}
        for l in range(LANES):
            if l == dqs or self.held.get(l, self.words) <= word:
                continue
            wave = self.waves[l]
            bits[l] = [self.rng.randint(0, 1) for _ in range(data_uis)]
            for i in range(data_uis):
                value = HIGH if bits[l][i] else LOW
                if (l, i) in runt_set:
                    value = 128 + (RUNT if self.rng.random() < 0.5 else -RUNT)
                wave.set(times[first + i] + self.rng.uniform(-3.0, 3.0), value)
            wave.set(times[first + data_uis], self.dq_idle[l])
        burst = {"word": word, "dqs": dqs, "start": times[first], "end": times[len(levels)],
                 "first_edge_word": int(times[first] // WORD_PS), "runts": list(runts),
                 "overshoot": list(overshoot), "times": times, "first": first}
        self.bursts.append(burst)
        return burst

    def ui_word(self, burst, ui):
        return int((burst["times"][burst["first"] + ui] + 0.5 * (burst["times"][1] - burst["times"][0])) // WORD_PS)

    def glitch(self, word, lane=0, toggles=2):
        """A short strobe disturbance outside any burst. toggles > 9 puts more than nine edges into one word."""
        wave = self.waves[lane]
        t = word * WORD_PS + 200.0
        if toggles <= 2:
            wave.set(t, OVERSHOOT)
            wave.set(t + 90.0, 10)
            wave.set(t + 190.0, self.dqs_idle)
            return
        t = word * WORD_PS + 0.5 * SAMPLE_PS
        level = 0
        for i in range(toggles):
            level ^= 1
            wave.set(t + i * SAMPLE_PS, 250 if level else 8)
        wave.set(t + toggles * SAMPLE_PS, self.dqs_idle)

    def restart(self, word, low=12):
        for l in range(LANES):
            for w in range(word, min(self.words, word + low)):
                self.valid[l][w] = 0

    def _jitter(self):
        if not self.jitter:
            return 0.0
        return max(-3.0 * self.jitter, min(3.0 * self.jitter, self.rng.gauss(0.0, self.jitter)))

    def render(self):
        samples = []
        for l in range(LANES):
            codes = self.waves[l].render(16 * self.words, self.rng)
            samples.append([codes[16 * w:16 * w + 16] for w in range(self.words)])
        return samples


# RUN DESCRIPTION

class Op:
    def __init__(self, word, command, mask=0xFFFFFFFF, note=""):
        self.word = word
        self.command = command
        self.mask = mask
        self.note = note
        self.expected = None
        self.window = None


class Event:
    def __init__(self, word, kind, low, offset=0, flags=0, tight=False):
        self.word = word
        self.kind = kind
        self.low = low
        self.offset = offset
        self.flags = flags
        self.tight = tight
        self.op = None
        self.after = None


class Case:
    def __init__(self, name, traffic, phases=(0, 0, 0, 0), jitter=0, stall=0, flags=0):
        self.name = name
        self.traffic = traffic
        self.words = traffic.words
        self.phases = phases
        self.jitter = jitter
        self.stall = stall
        self.flags = flags
        self.ops = []
        self.events = []
        self.planned = []
        self.checks = []
        self.links = []
        self.spans = []

    def _add(self, op):
        index = len(self.ops)
        self.ops.append(op)
        for event in list(self.links):
            if event.offset and event.op is None:
                event.op = index
                op.word = max(op.word, event.word) if op.word != SETUP else event.word
                if not event.flags & 1:
                    self.links.remove(event)
            elif event.flags & 1:
                event.after = index
                self.links.remove(event)
        return op

    def write(self, word, node, addr, data, note=""):
        return self._add(Op(word, [header(OP_WRITE, node), addr, (data >> 8) & 0xFF, data & 0xFF], note=note))

    def read(self, word, node, addr, mask=0xFFFFFFFF, note=""):
        return self._add(Op(word, [header(OP_READ, node), addr, 0, 0], mask, note))

    def apply(self, word, node=0):
        return self._add(Op(word, [header(OP_APPLY, node), 0, 0, 0]))

    def reset(self, word, kind, low, offset=0, flags=0, tight=False):
        event = Event(word, kind, low, offset, flags, tight)
        self.events.append(event)
        if offset or flags & 1:
            self.links.append(event)
        return event

    def program(self, word, dqs=0, lane_enable=0xF, rate=8000, taps=None, rects=(), holdoff=0, events=1,
                preamble=2, arm=True, burst_uis=None):
        """Writes what differs from the reset values, applies and arms."""
        ui_time, tap = RATES[rate]
        for l in range(LANES):
            node = l + 1
            if ui_time != 0x1008:
                self.write(word, node, UI_TIME, ui_time)
            lane_tap = 0 if l == dqs else (tap if taps is None else taps[l])
            if lane_tap:
                self.write(word, node, DFE_TAP, lane_tap)
            if PREAMBLE_REG[preamble] != 0x0F02:
                self.write(word, node, PREAMBLE, PREAMBLE_REG[preamble])
            if burst_uis is not None:
                self.write(word, node, BURST, burst_uis)
        for l, enables in rects:
            mask_rectangles(self, word, l + 1, enables, rate)
        self.write(word, 0, TRIG_CFG, lane_enable | dqs << 4)
        if holdoff:
            self.write(word, 0, HOLDOFF, holdoff)
        if events != 1:
            self.write(word, 0, EVENT_COUNT, events)
        self.apply(word)
        if arm:
            self.write(word, 0, CONTROL, 1)

    def plan(self, word, lane):
        self.planned.append((word, lane))

    def keep_inside(self, ops, read):
        """The commands must be sent and back while the read's strobe still toggles."""
        self.spans.append((ops, read))


def mask_rectangles(case, word, node, enables, rate):
    """Rectangle 0 is the eye centre box, rectangle 1 the overshoot band, both around the UI centre."""
    half = RATES[rate][0] & 0x3F
    timing = ((half + 4) << 8) | (half - 4)
    case.write(word, node, RECT_EN, enables)
    if enables & 1:
        case.write(word, node, rect_time(0), timing)
        case.write(word, node, rect_amp(0), (152 << 8) | 104)
    if enables & 2:
        case.write(word, node, rect_time(1), timing)
        case.write(word, node, rect_amp(1), (255 << 8) | 240)


# EXPECTED RESULTS

class Outcome:
    def __init__(self):
        self.triggers = []
        self.records = []
        self.returns = []
        self.stats = {}


def run_model(case, samples, timing):
    """Runs the model with every uncertain time at its early or late bound, or a seeded mix of both."""
    draw = random.Random(case.name) if timing == "mixed" else None

    def pick():
        return draw.random() < 0.5 if draw else timing == "late"

    delays = []
    for phase in case.phases:
        options = read_delays(phase, case.jitter)
        delays.append(options[-1] if len(options) > 1 and pick() else options[0])
    top = Top(delays=delays)
    outcome = Outcome()
    returns = [None] * len(case.ops)
    actions = []
    lost = []
    forced = [[] for _ in range(LANES)]

    def reader(l, w):
        if w < 0 or any(a <= w <= b for a, b in lost):
            return None, [0] * 16
        if any(a <= w <= b for a, b in forced[l]):
            return "forced", samples[l][w] if w < case.words else [0] * 16
        if w < case.words and case.traffic.valid[l][w]:
            return "valid", samples[l][w]
        return "low", samples[l][w] if w < case.words else [0] * 16

    # setup commands before rx traffic
    index = 0
    while index < len(case.ops) and case.ops[index].word == SETUP:
        returns[index] = top.ring(case.ops[index].command)
        index += 1
    start = -(READ_LEAD if pick() else 700)

    def reset_windows(event, start):
        late = pick()
        end = start + event.low * (10 if event.kind in (2, 34) else 1)
        # A tight reset keeps to the synchronizer bounds. Word end + 1 is the first one captured after the
        # release, and at most three words from it are lost or forced, so that a low of four still aligns.
        lost_after, forced_after = ((1, 3), (2, 3)) if event.tight else ((4, 10), (2, 5))
        if event.kind in (1, 32, 33):
            begin = start - 20 if not late else start + 2
            lost.append((begin, end + lost_after[late]))
            actions.append((begin, 0, "core", None))
        if 16 <= event.kind < 20 or event.kind in (32, 33):
            for l in (range(LANES) if event.kind in (32, 33) else [event.kind - 16]):
                forced[l].append((start + (0 if not late else 2), end + forced_after[late]))
        if event.kind == 33:
            # the ring reset ends last
            return start + 10 * event.low + 1
        return end + 1

    # command times, with the resets that hold or hit them
    held = {}
    hits = {}
    dropped = set()
    for event in case.events:
        if event.op is not None:
            hits[event.op] = event
        else:
            end = reset_windows(event, event.word)
            if event.after is not None:
                held[event.after] = end
                if event.kind == 34:
                    dropped.add(event.after)
    ready = -1
    for i in range(index, len(case.ops)):
        op = case.ops[i]
        send = max(op.word, ready)
        if i in held:
            send = max(send, held[i])
        if i in dropped:
            # sent while the ring reset is low, so no node may take it
            ready = send
            continue
        late = pick()
        effect = send + (RING_MAX - 1 if late else RING_FIRST)
        done = send + (RING_MAX if late else RING_MIN)
        event = hits.get(i)
        if event is not None:
            start = send + event.offset
            end = reset_windows(event, start)
            if event.after is not None:
                held[event.after] = end
            if event.kind == 2 and (op.command[0] >> 4) & 7 == OP_APPLY:
                # An apply whose request has risen takes effect, one cut before it is lost.
                if event.offset > APPLY_REQUEST + APPLY_MARGIN or (
                        event.offset >= APPLY_REQUEST - APPLY_MARGIN and not late):
                    actions.append((send + APPLY_EFFECT[int(late)], 1, "ring", i))
                ready = end
                continue
            if event.kind in (2, 33):
                if not late:
                    actions.append((effect, 1, "ring", i))
                ready = end
                continue
            effect = start - 25 if not late else end + 12
            done = max(done, end + 12 + RING_MIN)
        op.window = (send, done)
        actions.append((effect, 1, "ring", i))
        ready = done

    actions.sort(key=lambda a: (a[0], a[1]))
    total = case.words + 1
    if actions:
        total = max(total, max(a[0] for a in actions) + 2)
    position = 0
    readouts = []
    stall = case.stall / 100.0
    nine = 0
    for k in range(start, 0):
        top.step(k, reader)
    k = 0
    while True:
        while position < len(actions) and actions[position][0] <= k:
            _, _, kind, item = actions[position]
            position += 1
            if kind == "core":
                top.core_reset()
                readouts = []
            else:
                returns[item] = top.ring(case.ops[item].command)
        for end in list(readouts):
            if end <= k:
                top.readout_done()
                readouts.remove(end)
        before = len(top.triggers)
        top.step(k, reader)
        strobe_lane = (top.active[TRIG_CFG] >> 4) & 3
        if _flag_count(top.lanes[strobe_lane].cross_word(k - 1)) == 9:
            nine += 1
        for trigger_word, _ in top.triggers[before:]:
            base = trigger_word + TRIGGER_LATENCY
            if not pick():
                readouts.append(base + READOUT_WORDS)
            elif stall:
                readouts.append(base + math.ceil(READOUT_WORDS / (1.0 - stall) * 1.1) + 100)
            else:
                readouts.append(base + READOUT_WORDS + READOUT_SLACK)
        k += 1
        if k > total and not readouts and position >= len(actions) and top.pending_record is None:
            break
    outcome.triggers = list(top.triggers)
    outcome.records = list(top.records)
    outcome.returns = returns
    outcome.stats.update(nine_edge_words=nine, end=k, state=top.state,
                         overflow=[lane.edge_overflow for lane in top.lanes],
                         straddles=sum(lane.straddles for lane in top.lanes),
                         fallbacks=sum(lane.fallbacks for lane in top.lanes))
    return outcome


def _flag_count(cross_word):
    return sum(1 for s in range(16) if (cross_word >> (4 * s + 3)) & 1)


def masked(value, mask):
    return [b & ((mask >> (24 - 8 * i)) & 0xFF) for i, b in enumerate(value)]


def check_order(case):
    words = [op.word for op in case.ops if op.word != SETUP]
    if any(b < a for a, b in zip(words, words[1:])):
        raise ModelError("%s: ring commands out of word order" % case.name)
    if any(op.word == SETUP for op in case.ops[len(case.ops) - len(words):]):
        raise ModelError("%s: set-up command after traffic commands" % case.name)


def check_ties(case):
    """A reset that waits for a command, or holds the next one, must find every earlier command back."""
    for event in case.events:
        linked = event.op if event.op is not None else event.after
        if linked is None:
            continue
        for i in range(linked):
            window = case.ops[i].window
            if window is not None and window[1] > event.word and case.ops[i].word != SETUP:
                raise ModelError("%s: command %d still in flight at the reset of word %d" %
                                 (case.name, i, event.word))


def check_spans(case):
    for ops, read in case.spans:
        for op in ops:
            send, done = op.window
            if send < read["start"] / WORD_PS or done > read["end"] / WORD_PS - 1:
                raise ModelError("%s: %s from word %d to %d leaves the read of words %d to %d" % (
                    case.name, op.note, send, done, read["start"] // WORD_PS, read["end"] // WORD_PS))


def expect(case, samples):
    check_order(case)
    late = run_model(case, samples, "late")
    check_ties(case)
    check_spans(case)
    early = run_model(case, samples, "early")
    problems = []
    for other in (late, run_model(case, samples, "mixed")):
        if early.triggers != other.triggers:
            problems.append("triggers differ: %s / %s" % (early.triggers, other.triggers))
        elif early.records != other.records:
            problems.append("records differ")
        for i, op in enumerate(case.ops):
            a, b = early.returns[i], other.returns[i]
            if op.mask == 0:
                continue
            if a is None or b is None:
                problems.append("op %d (%s) has no return" % (i, op.note))
            elif masked(a, op.mask) != masked(b, op.mask):
                problems.append("op %d %s W=%s: %s / %s" % (i, op.note, op.word, a, b))
    if problems:
        raise ModelError("%s: outcome depends on timing: %s" % (case.name, "; ".join(problems)))
    for i, op in enumerate(case.ops):
        op.expected = early.returns[i] if early.returns[i] is not None else [0, 0, 0, 0]
    planned = [(w, l) for w, l in case.planned]
    got = [(w, l) for w, l in early.triggers]
    if len(planned) != len(got) or any(abs(p[0] - g[0]) > 1 or p[1] != g[1] for p, g in zip(planned, got)):
        raise ModelError("%s: triggers %s, planned %s" % (case.name, got, planned))
    for check in case.checks:
        check(early)
    early.stats["late_end"] = late.stats["end"]

    return early


# FILES

def write_case(root, case, samples, outcome):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    stamp = "// generated by model/gen_cases.py\n"
    flags = case.flags
    meta = [case.words, len(case.ops), len(outcome.triggers), len(case.events)] + list(case.phases)
    meta += [case.jitter, case.stall, flags, case.words - 1]
    with open(os.path.join(folder, "meta.hex"), "w") as f:
        f.write(stamp)
        for value in meta:
            f.write("%08x\n" % value)
    for l in range(LANES):
        with open(os.path.join(folder, "rx%d.hex" % l), "w") as f:
            f.write(stamp)
            for w in range(case.words):
                word = pack_samples(samples[l][w]) | (case.traffic.valid[l][w] << 128)
                f.write("%033x\n" % word)
    with open(os.path.join(folder, "ring.hex"), "w") as f:
        f.write(stamp)
        for op in case.ops:
            command = int.from_bytes(bytes(op.command), "big")
            returned = int.from_bytes(bytes(masked(op.expected, op.mask)), "big")
            f.write("%08x%08x%08x%08x\n" % (op.word, command, returned, op.mask))
    with open(os.path.join(folder, "trig.hex"), "w") as f:
        f.write(stamp)
        for word, lane in outcome.triggers:
            f.write("%08x%08x\n" % (word, lane))
    with open(os.path.join(folder, "hist.hex"), "w") as f:
        f.write(stamp)
        for record in outcome.records:
            for value in record:
                f.write("%016x\n" % value)
    with open(os.path.join(folder, "events.hex"), "w") as f:
        f.write(stamp)
        for event in case.events:
            f.write("%08x%08x%08x%04x%04x\n" % (event.word, event.kind, event.low, event.offset, event.flags))


# RUNS

def fill(case, first, last, dqs=0, rate=None, preamble=2, groups=(1, 2, 4), gap=(2, 6), runt_every=0,
         runt_lanes=(1, 2, 3)):
    """Reads back to back between two words, optionally with a runt in the first burst of every read."""
    traffic = case.traffic
    rate = rate or traffic.rate
    ui_words = 1e6 / rate / WORD_PS
    word = first
    count = 0
    reads = []
    while True:
        bursts = traffic.rng.choice(groups)
        length = (len(PREAMBLES[preamble]) + 16 * bursts + 3) * ui_words + 2
        if word + length > last:
            return reads
        runts = ()
        if runt_every and count % runt_every == runt_every - 1:
            runts = [(traffic.rng.choice([l for l in runt_lanes if l != dqs]), traffic.rng.randint(2, 13))]
        read = traffic.read(word, dqs=dqs, preamble=preamble, bursts=bursts, rate=rate, runts=runts)
        reads.append(read)
        count += 1
        word = int(read["end"] // WORD_PS) + traffic.rng.randint(*gap)


def violation(case, word, lane, ui=6, dqs=0, rate=None, preamble=2, planned=True, bursts=1):
    traffic = case.traffic
    if lane == dqs:
        read = traffic.read(word, dqs=dqs, rate=rate, preamble=preamble, bursts=bursts, overshoot=[ui])
    else:
        read = traffic.read(word, dqs=dqs, rate=rate, preamble=preamble, bursts=bursts, runts=[(lane, ui)])
    if planned:
        case.plan(traffic.ui_word(read, ui), lane)
    return int(read["end"] // WORD_PS) + 3


def spaced(word, step=RING_MAX + 20):
    """Next free word for a command that must not wait behind the one before."""
    return word + step


def stream(case, first, last, runt_every=0, runt_lanes=(1, 2, 3)):
    """One read of seamless bursts from word first to about word last, with runts only after the window."""
    traffic = case.traffic
    ui_words = 1e6 / traffic.rate / WORD_PS
    bursts = int((last - first) / ui_words - 6) // 16
    runts = []
    if runt_every:
        for ui in range(48, 16 * bursts - 8, runt_every):
            runts.append((traffic.rng.choice(runt_lanes), ui + traffic.rng.randint(0, 7)))
    return traffic.read(first, bursts=bursts, runts=runts)


def read_bitcnt(case, word, lanes=(1, 2, 3)):
    """BITCNT of live lanes: only the response header is fixed, and the LO reads are returned for timing."""
    lows = [case.read(word, l + 1, BITCNT_LO, mask=0xFFFF0000, note="live bitcnt lo lane %d" % l) for l in lanes]
    for l in lanes:
        case.read(word, l + 1, BITCNT_HI, mask=0xFFFF0000, note="live bitcnt hi lane %d" % l)
    return lows


def read_signatures(case, word, lanes=range(LANES)):
    for l in lanes:
        case.read(word, l + 1, BITCNT_LO, note="bitcnt lane %d" % l)
        case.read(word, l + 1, BITSIG_LO, note="bitsig lo lane %d" % l)
        case.read(word, l + 1, BITSIG_HI, note="bitsig hi lane %d" % l)


def read_status(case, word, lanes=range(LANES)):
    for l in lanes:
        case.read(word, l + 1, STATUS, note="status lane %d" % l)


def check_stat(key, test, text):
    def check(outcome):
        if not test(outcome.stats[key]):
            raise ModelError("%s: %s = %s" % (text, key, outcome.stats[key]))
    return check


def workload():
    traffic = Traffic(9600, 101)
    case = Case("workload", traffic, phases=(137, 412, 688, 903), flags=1)
    case.program(SETUP, rects=[(1, 1), (2, 1), (3, 1)])
    traffic.restart(0, 16)
    fill(case, 40, 560, groups=(2, 4, 4))
    # runt in the second burst of a seamless read lies outside the window
    read = traffic.read(570, bursts=2, runts=[(2, 20)])
    fill(case, int(read["end"] // WORD_PS) + 3, 690, groups=(4,))
    after = violation(case, 700, 2)
    fill(case, after, 3880, groups=(2, 4, 4), runt_every=3)

    # The readout ends by word 3854 and ARMED comes 256 words later, so this violation falls in FILL.
    violation(case, 3985, 3, planned=False)

    # UI rate over a seamless train, armed again early on, with runts outside the window
    read = stream(case, 4000, 8080, runt_every=150)
    first = read_bitcnt(case, 4080)
    last = read_bitcnt(case, 6780)
    case.keep_inside(first + last, read)

    fill(case, int(read["end"] // WORD_PS) + 3, 8280, groups=(2, 4, 4))
    traffic.read(8300, runts=[(3, 9), (1, 9)])
    case.plan(traffic.ui_word(traffic.bursts[-1], 9), 1)
    fill(case, 8330, 9590, groups=(2, 4, 4), runt_every=2)
    read_signatures(case, 9599)
    case.read(9599, 0, TRIG_COUNT)
    return case


def rx_phases():
    traffic = Traffic(5200, 202, jitter_ps=1.0)
    case = Case("rx_phases", traffic, phases=(996, 4, 2, 500), jitter=20)
    case.program(SETUP, arm=False)
    traffic.restart(0, 16)
    fill(case, 40, 590)
    traffic.restart(600, 10)
    fill(case, 630, 1190)
    traffic.restart(1200, 14)
    word = 300
    for l in range(LANES):
        case.write(word, l + 1, UI_TIME, RATES[4800][0])
        word = spaced(word)
    fill(case, 1240, 2150)
    case.apply(2200)
    traffic.restart(2700, 8)
    fill(case, 2730, 3590, rate=4800, preamble=2)
    traffic.restart(3600, 9)
    fill(case, 3630, 4390, rate=4800, preamble=2)
    traffic.restart(4400, 12)
    fill(case, 4430, 5190, rate=4800, preamble=2)
    read_signatures(case, 5199)
    read_status(case, 5199)
    return case


def strobe_drift():
    traffic = Traffic(12000, 303, ppm=100.0, jitter_ps=3.0, phase_ps=7.0)
    case = Case("strobe_drift", traffic, phases=(61, 333, 777, 512), jitter=10)
    case.program(SETUP, rects=[(3, 1)], burst_uis=32)
    traffic.restart(0, 16)
    fill(case, 40, 5600, groups=(4, 4, 2), gap=(1, 3))
    violation(case, 5640, 3, bursts=2)
    fill(case, 5680, 5990, groups=(4,), gap=(1, 3))

    # Exact levels on lanes 1 and 2, each with a one-code box just beside its corrected level, and a box far
    # from the edge on lane 3. No sample reaches them, so the bursts after the apply must not trigger.
    traffic.hold(1, 5995, HIGH)
    traffic.hold(2, 5995, HELD_LOW)
    tap = RATES[8000][1]
    for node, level in ((2, HIGH - tap - 8), (3, HELD_LOW + tap - 1)):
        case.write(5700, node, RECT_EN, 1)
        case.write(5700, node, rect_time(0), 0xFF00)
        case.write(5700, node, rect_amp(0), level << 8 | level)
    case.write(5700, 4, RECT_EN, 3)
    case.write(5700, 4, rect_time(1), 0xFF40)
    case.write(5700, 4, rect_amp(1), 0xFF00)

    # A centre more than half a word after the edge, on the strobe lane, which has no box
    case.write(5700, 1, UI_TIME, 0x1000 | LATE_CENTRE)
    case.apply(5700)
    fill(case, 10600, 11500, groups=(2, 4), gap=(1, 3))

    # The strobe lane stops alone while the far box hits on lane 3 in every word.
    for w in range(11600, traffic.words):
        traffic.valid[0][w] = 0
    read_signatures(case, 11999)
    read_status(case, 11999)
    case.checks.append(check_stat("nine_edge_words", lambda n: n >= 3, "too few words with nine edges"))
    case.checks.append(check_stat("overflow", lambda o: not any(o), "unexpected edge overflow"))
    return case


def lane_violations():
    traffic = Traffic(5600, 404)
    case = Case("lane_violations", traffic, phases=(250, 750, 500, 0), jitter=5)
    case.program(SETUP, rects=[(0, 2), (1, 1), (2, 1), (3, 1)], preamble=4)
    traffic.restart(0, 16)
    fill(case, 40, 500, preamble=4)
    traffic.glitch(520)
    traffic.read(527, preamble=4)
    read = traffic.read(640, bursts=2, runts=[(1, 16)], preamble=4)
    fill(case, int(read["end"] // WORD_PS) + 3, 930, preamble=4)
    after = violation(case, 950, 0, ui=4, preamble=4)
    # A toggle train after idle matches the preamble, so the overflow glitch goes where events do not count.
    fill(case, after, 1980, runt_every=2, preamble=4)
    traffic.glitch(2000, toggles=12)
    fill(case, 2020, 3700, runt_every=2, preamble=4)
    fill(case, 3710, 4400, preamble=4)

    # Near misses differ from the pattern in one UI and must open no window, with the first data edge in
    # every UI slot of a word. A flip of bit 3 or 5 gives a toggle train that matches two UIs off, so those
    # two are left out.
    word = 4420
    for slot in range(8):
        for bit in (0, 1, 2, 4, 6, 7):
            shape = list(PREAMBLES[4])
            shape[-1 - bit] ^= 1
            read = traffic.read(word, shape=shape, lead=slot, runts=[(traffic.rng.choice([1, 2, 3]), 6)])
            word = int(read["end"] // WORD_PS) + 6

    # Two seamless bursts with the window's first edge in every UI slot, and a runt in the first UI after
    # the window, which must not trigger wherever the closing edge falls in its word.
    for slot in range(8):
        read = traffic.read(word, lead=slot, bursts=2, preamble=4, runts=[(traffic.rng.choice([1, 2, 3]), 16)])
        word = int(read["end"] // WORD_PS) + 6

    after = violation(case, word + 10, 2, ui=11, preamble=4)
    fill(case, after, 5590, preamble=4)
    statuses = [case.read(5599, l + 1, STATUS, note="status lane %d" % l) for l in range(LANES)]
    for node in (1, 3):
        case.write(5599, node, STATUS, 0x0100)
        case.read(5599, node, STATUS, note="edge_overflow cleared")

    def overflow_read(outcome):
        if not all(op.expected[2] & 1 for op in statuses):
            raise ModelError("lane_violations: the glitch did not set edge_overflow in every lane")

    case.checks.append(overflow_read)
    return case


def slow_edges():
    traffic = Traffic(3000, 505, rate=4800, rise_ps=150.0, dq_rise_ps=150.0, dqs_idle=136, dqs=3)
    case = Case("slow_edges", traffic, phases=(420, 420, 421, 419), jitter=2)
    for node in range(1, 5):
        case.write(SETUP, node, THR_HYST, 0x916F)
    case.program(SETUP, dqs=3, rate=4800, preamble=1, rects=[(3, 2)])
    traffic.restart(0, 16)
    word = 40
    while word < 2600:
        preamble = traffic.rng.choice([1, 1, 2])
        read = traffic.read(word, dqs=3, preamble=preamble, bursts=traffic.rng.choice([1, 2]))
        word = int(read["end"] // WORD_PS) + traffic.rng.choice([0, 1, 3, 7])
    after = violation(case, word + 2, 3, ui=6, dqs=3, preamble=1)
    fill(case, after, 2990, dqs=3, preamble=1)
    read_signatures(case, 2999)
    case.checks.append(check_stat("straddles", lambda n: n >= 20, "too few edges across a word boundary"))
    case.checks.append(check_stat("fallbacks", lambda n: n >= 5, "too few threshold fallbacks"))
    return case


def role_change():
    traffic = Traffic(5600, 606)
    case = Case("role_change", traffic, phases=(900, 100, 300, 700), jitter=5)
    case.program(SETUP, rects=[(0, 1), (1, 1), (2, 1), (3, 1)])
    traffic.restart(0, 16)
    fill(case, 40, 2780)
    word = 300
    for node in (1, 2, 3):
        case.write(word, node, UI_TIME, RATES[4800][0])
        word = spaced(word)
    case.write(word, 1, DFE_TAP, RATES[4800][1])
    word = spaced(word)
    case.write(word, 3, DFE_TAP, 0)
    word = spaced(word)
    case.write(word, 0, TRIG_CFG, 0x2F)
    case.write(2800, 4, UI_TIME, RATES[4800][0], note="last lane write before the apply")
    case.apply(2800)
    fill(case, 3700, 5200, dqs=2, rate=4800)
    after = violation(case, 5220, 1, dqs=2, rate=4800)
    fill(case, after, 5590, dqs=2, rate=4800)
    read_signatures(case, 5599)
    return case


def rearm_stalls():
    traffic = Traffic(5900, 707, dqs=3)
    case = Case("rearm_stalls", traffic, phases=(10, 510, 260, 760), jitter=8, stall=25)
    case.program(SETUP, dqs=3, rects=[(3, 2), (0, 1), (1, 1), (2, 1)], holdoff=200, events=2)
    traffic.restart(0, 16)
    fill(case, 40, 500, dqs=3)
    word = 520
    reads = 0
    while word < 3840:
        lane = traffic.rng.choice([0, 1, 2, 3])
        after = violation(case, word, lane, ui=traffic.rng.randint(2, 13), dqs=3, planned=False)
        if reads == 1:
            case.plan(traffic.ui_word(traffic.bursts[-1], 0), lane)
        reads += 1
        word = after + traffic.rng.randint(20, 60)
    word = 5700
    reads = 0
    while word < 5880:
        lane = traffic.rng.choice([0, 1, 2, 3])
        after = violation(case, word, lane, ui=traffic.rng.randint(2, 13), dqs=3, planned=False)
        if reads == 1:
            case.plan(traffic.ui_word(traffic.bursts[-1], 0), lane)
        reads += 1
        word = after + traffic.rng.randint(20, 40)
    case.read(5899, 0, TRIG_COUNT)
    return case


def reset_defaults():
    traffic = Traffic(3900, 808)
    case = Case("reset_defaults", traffic, phases=(333, 666, 999, 0), jitter=3)
    case.program(SETUP, rects=[(1, 1), (2, 1)], holdoff=7, events=3, arm=False)
    traffic.restart(0, 16)
    fill(case, 40, 980, runt_every=4)
    traffic.restart(985, 760)
    case.reset(1000, 32, 100, flags=1)
    case.read(1000, 0, STATE, note="first access after the reset")
    fill(case, 1760, 3890, runt_every=2)
    case.read(1800, 0, STATE)
    read_status(case, 1800)
    for addr in (CONTROL, TRIG_CFG, HOLDOFF, EVENT_COUNT, TRIG_COUNT):
        case.read(1800, 0, addr)
    for node in range(1, 5):
        for addr in (THR_MID, THR_HYST, UI_TIME, DFE_TAP, PREAMBLE, BURST, RECT_EN, rect_time(0), rect_amp(1)):
            if node == 2 or addr in (RECT_EN, rect_amp(1)):
                case.read(1800, node, addr)
    case.read(1800, 6, STATE, note="no such node")
    case.read(1800, 1, 0x1C, note="rectangle 6 does not exist")
    return case


def resets_alone():
    traffic = Traffic(15300, 909)
    case = Case("resets_alone", traffic, phases=(120, 620, 370, 870), jitter=5)
    case.program(SETUP, rects=[(2, 1)])
    traffic.restart(0, 16)
    fill(case, 40, 780)

    # ring reset alone
    case.reset(300, 2, 8, flags=1)
    case.read(300, 0, TRIG_CFG, note="first access after the ring reset")

    # core reset with rx_valid held high, then programming while the lanes wait
    case.reset(800, 1, 8, flags=1)
    case.read(800, 0, STATE, note="first access after the core reset")
    case.write(800, 0, TRIG_CFG, 0x0F)
    mask_rectangles(case, 800, 3, 1, 8000)
    case.apply(800)
    case.write(800, 0, CONTROL, 1)
    case.read(800, 0, STATE, mask=0xFFFFFFFC, note="lanes still wait with rx_valid high")
    fill(case, 820, 4030, runt_every=2, runt_lanes=(2,))
    traffic.restart(4100, 12)
    fill(case, 4130, 4380)

    # rx reset of lane 2 with rx_valid held high
    case.reset(4400, 18, 8, flags=1)
    case.read(4400, 3, STATUS, note="lane 2 waits for a pin low")
    fill(case, 4440, 4880, runt_every=1, runt_lanes=(2,))
    traffic.restart(4900, 12)
    fill(case, 4930, 5280)
    case.read(5000, 3, STATUS, note="lane 2 runs again")
    after = violation(case, 5300, 2)
    fill(case, after, 5690)
    resets_during_readout(case, 5700)
    core_reset_while_rx_rises(case, 8990)
    core_reset_cuts_readout(case, 14000)
    return case


def resets_min():
    traffic = Traffic(RESETS_MIN_WORDS, 1010)
    rng = random.Random(1011)
    case = Case("resets_min", traffic, phases=(0, 250, 500, 750), jitter=10, flags=2 | 4 | RING_LATE << 8)
    read_reset_values(case)
    mid = rng.randint(122, 134)
    for node in range(1, 5):
        case.write(SETUP, node, THR_MID, mid)
        case.write(SETUP, node, THR_HYST, (mid + rng.randint(10, 24)) << 8 | (mid - rng.randint(10, 24)))
        if node != 1:
            case.write(SETUP, node, DFE_TAP, rng.randint(5, 30))
    case.write(SETUP, 0, TRIG_CFG, 0x0F)
    case.apply(SETUP)
    traffic.restart(0, 16)
    fill(case, 40, 2680)

    # ring resets at several points of a write
    word = 300
    for offset, node in zip((7, 61, 139, 233), (1, 3, 0, 4)):
        addr = rect_amp(5) if node else HOLDOFF
        case.reset(word, 2, 8, offset=offset, flags=1)
        lost = case.write(word, node, addr, 0x1234 + offset, note="hit by a ring reset")
        lost.mask = 0
        case.write(word, node, addr, 0x0100 + offset, note="first access after the ring reset")
        word += offset + 81 + RING_MAX + 20
    for node in (1, 3, 0, 4):
        case.read(word, node, rect_amp(5) if node else HOLDOFF)

    # rx resets of every lane at successive FIFO slots, rx_valid high, then a read that no lane may decide
    for l in range(LANES):
        case.reset(2700 + l, 16 + l, 8)
    traffic.read(2725)
    traffic.restart(2780, 12)
    fill(case, 2810, 3390)
    for l in range(LANES):
        case.read(3400, l + 1, BITSIG_LO, note="bitsig lo lane %d" % l)

    # core reset inside a write, then every reset together inside another
    case.reset(6000, 1, 8, offset=37, flags=1)
    case.write(6000, 3, DFE_TAP, 0x55, note="hit by a core reset")
    case.write(6000, 3, DFE_TAP, 0x11, note="first access after the core reset")
    case.reset(6800, 32, 80, offset=11, flags=1)
    lost = case.write(6800, 2, DFE_TAP, 0x22, note="hit by every reset")
    lost.mask = 0
    case.read(6800, 0, STATE, note="first access after all resets")
    case.read(6800, 3, DFE_TAP)
    read_status(case, 6800)
    word = handshake_resets(case, 10000)
    resets_together_at_minimum(case, word)
    return case


# RESETS IN MID-TRAFFIC AND AT THE HANDSHAKE STEPS

def resets_during_readout(case, word):
    """A ring reset and the rx resets of lanes 0, 1 and 3, each alone, while the record of the trigger before
    streams out and the other lanes keep running."""
    traffic = case.traffic
    fill(case, word, word + 2070)

    case.reset(word + 100, 2, 8, offset=128, flags=1)
    lost = case.read(word + 100, 2, STATUS, note="read cut by a ring reset")
    lost.mask = 0
    case.read(word + 100, 0, TRIG_COUNT, note="first access after the ring reset, readout under way")

    for lane, start in ((0, 750), (1, 1200)):
        case.reset(word + start, 16 + lane, 8, flags=1)
        case.read(word + start, 0, STATE, note="first access after the rx reset of lane %d" % lane)

    # The rx reset of lane 3 ends on the first word of the common restart.
    case.reset(word + 2072, 19, 8)
    traffic.restart(word + 2080, 12)
    fill(case, word + 2110, word + 3280)
    case.read(word + 2150, 0, STATE, note="every lane back after the common restart")


def core_reset_while_rx_rises(case, word):
    """A core reset alone while all four deserializers restart, rx_valid rising inside the reset. The FIFO then
    holds only pin lows from before the reset, and no lane may start on them."""
    traffic = case.traffic
    traffic.restart(word, 10)
    case.reset(word + 5, 1, 8, flags=1)
    case.read(word + 5, 0, STATE, note="first access after the core reset, no lane waits for a start")
    case.write(word + 5, 0, TRIG_CFG, 0x0F)
    mask_rectangles(case, word + 5, 3, 1, 8000)
    case.apply(word + 5)
    case.write(word + 5, 0, CONTROL, 1)
    fill(case, word + 20, word + 3290)
    case.read(word + 2910, 0, STATE, mask=0xFFFFFFFC, note="rx_valid rose during the core reset, lanes still wait")
    traffic.restart(word + 3310, 12)
    fill(case, word + 3340, word + 3790)
    after = violation(case, word + 3810, 2)
    fill(case, after, word + 5000)


def core_reset_cuts_readout(case, word):
    """A core reset alone in the middle of a readout, rx words restarting in the first word after it."""
    traffic = case.traffic
    case.reset(word, 1, 8, flags=1 | 2)
    case.read(word, 0, STATE, note="first access after the core reset that cut the readout")
    traffic.restart(word + 9, 16)
    case.read(word + 300, 0, STATE, note="lanes run with none enabled")
    case.read(word + 300, 0, TRIG_COUNT)


# Offsets are core cycles from the first byte of the command. At node 0 the request rises about 65 cycles after
# it and the acknowledge has fallen again in the ring domain by about 115, and each lane node is 30 cycles
# further on. The apply handshake of the ring master runs from about 205 to 255, and the apply then leaves on
# ring_out.
CORE_STEPS_WRITE = range(50, 123, 4)
CORE_STEPS_APPLY = range(196, 262, 6)
CORE_STEPS_READ = range(80, 153, 4)
RING_STEPS_APPLY = range(190, 300, 10)
RING_STEPS_WRITE = range(54, 124, 8)
RING_STEPS_LANE = range(176, 250, 10)
RESETS_MIN_WORDS = 94000
# First ring_clk edge 9.5 ns after the start, so that the ring side is cleared as late as its reset allows while
# the core side leaves its own reset at the minimum.
RING_LATE = 95


def read_reset_values(case):
    """Every register that a write can change, read before the first write after the power-on reset."""
    for addr in (CONTROL, TRIG_CFG, HOLDOFF, EVENT_COUNT, TRIG_COUNT):
        case.read(SETUP, 0, addr, note="reset value after the power-on reset")
    for node in range(1, LANES + 1):
        for addr in (THR_MID, THR_HYST, UI_TIME, DFE_TAP, PREAMBLE, BURST, RECT_EN):
            case.read(SETUP, node, addr, note="reset value after the power-on reset")
        for r in range(MASK_RECTS):
            case.read(SETUP, node, rect_time(r), note="reset value after the power-on reset")
            case.read(SETUP, node, rect_amp(r), note="reset value after the power-on reset")
        case.read(SETUP, node, STATUS, note="reset value after the power-on reset")


def handshake_resets(case, word):
    """Core and ring resets at their minimum length, asserted and released at each step of the four-phase
    handshakes of a node 0 write, a lane 0 read, a lane 3 write and an apply. Returns the next free word."""
    # core resets in a write and an apply
    for step, offset in enumerate(CORE_STEPS_WRITE):
        case.reset(word, 1, 8, offset=offset, flags=1)
        case.write(word, 0, HOLDOFF, 0x0100 + step, note="write hit by a core reset at %d" % offset)
        case.read(word, 0, EVENT_COUNT, note="first access after the core reset")
        word += 2 * RING_MAX + 20
    for offset in CORE_STEPS_APPLY:
        case.reset(word, 1, 8, offset=offset, flags=1)
        case.apply(word)
        case.read(word, 0, EVENT_COUNT, note="first access after the core reset in the apply")
        word += 2 * RING_MAX + 60

    # The read data register has no reset, so a read cut by a core reset must still return the value.
    for offset in CORE_STEPS_READ:
        case.reset(word, 1, 8, offset=offset, flags=1)
        case.read(word, 1, THR_HYST, note="read hit by a core reset at %d" % offset)
        case.read(word, 0, EVENT_COUNT, note="first access after the core reset")
        word += 2 * RING_MAX + 20

    # ring resets in an apply and in writes
    for offset in RING_STEPS_APPLY:
        case.reset(word, 2, 8, offset=offset, flags=1)
        lost = case.apply(word)
        lost.mask = 0
        case.read(word, 0, EVENT_COUNT, note="first access after the ring reset in the apply")
        word += RING_MAX + offset + 110
    for step, offset in enumerate(RING_STEPS_WRITE):
        addr = (HOLDOFF, EVENT_COUNT)[step % 2]
        case.reset(word, 2, 8, offset=offset, flags=1)
        lost = case.write(word, 0, addr, 0x0200 + step, note="write hit by a ring reset at %d" % offset)
        lost.mask = 0
        case.write(word, 0, addr, 0x0300 + step, note="first access after the ring reset")
        case.read(word, 0, addr)
        word += 2 * RING_MAX + offset + 110
    for step, offset in enumerate(RING_STEPS_LANE):
        addr = rect_time(0) + step % 8
        case.reset(word, 2, 8, offset=offset, flags=1)
        lost = case.write(word, 4, addr, 0x1100 * (step + 1), note="lane write hit by a ring reset at %d" % offset)
        lost.mask = 0
        case.write(word, 4, addr, 0x0400 + step, note="first access after the ring reset")
        word += RING_MAX + offset + 110
    for addr in range(rect_time(0), rect_time(0) + 8):
        case.read(word, 4, addr)
    word += 8 * RING_MAX + 100

    # commands sent in the last four cycles of a ring reset, which every node must drop
    for node, addr in ((0, HOLDOFF), (4, rect_amp(0))):
        case.reset(word, 34, 8, flags=1)
        dropped = case.write(word, node, addr, 0x5A5A, note="write sent during a ring reset")
        dropped.mask = 0
        case.read(word, node, addr, note="the write sent during the ring reset was dropped")
        word += 2 * RING_MAX + 200
    return word


def resets_together_at_minimum(case, word):
    """Every reset low together, each released after its own minimum, first inside a lane write, then alone
    before a restart, a trigger and the signatures."""
    traffic = case.traffic
    case.reset(word, 33, 8, offset=120, flags=1)
    lost = case.write(word, 2, THR_MID, 0x66, note="write hit by every reset at its minimum")
    lost.mask = 0
    case.read(word, 2, THR_HYST, note="first access after every reset at its minimum")
    word += 2 * RING_MAX + 300

    case.reset(word, 33, 8, flags=1)
    first = len(case.ops)
    case.read(word, 0, STATE, note="first access after every reset at its minimum")
    case.program(word, rects=[(1, 1), (2, 1), (3, 1)])
    word += (len(case.ops) - first) * RING_MAX + 100
    traffic.restart(word, 12)
    fill(case, word + 30, word + 600)
    after = violation(case, word + 620, 3)
    fill(case, after, word + 780)
    read_signatures(case, word + 800)
    case.read(word + 800, 0, STATE, mask=0xFFFFFFFC)
    if word + 800 + 14 * RING_MAX > traffic.words:
        raise ModelError("resets_min: %d words are too few" % traffic.words)


def rate_4800():
    traffic = Traffic(5000, 1111, rate=4800, dqs=1)
    case = Case("rate_4800", traffic, phases=(640, 140, 890, 390), jitter=12, stall=50)
    case.program(SETUP, dqs=1, rate=4800, preamble=4, events=3,
                 rects=[(0, 1), (1, 2), (2, 1), (3, 1)])
    traffic.restart(0, 16)
    fill(case, 40, 600, dqs=1, preamble=4)
    word = 620
    for count in range(3):
        lane = (0, 2, 3)[count]
        word = violation(case, word, lane, ui=15, dqs=1, preamble=4, planned=count == 2) + 5
    fill(case, word, 3900, dqs=1, preamble=4, runt_every=2, runt_lanes=(0, 2, 3))
    fill(case, 3910, 4990, dqs=1, preamble=4)
    read_signatures(case, 4999)
    case.read(4999, 0, TRIG_COUNT)
    return case


def ring_order():
    traffic = Traffic(6300, 1212)
    case = Case("ring_order", traffic, phases=(500, 500, 500, 500))
    case.write(SETUP, 0, TRIG_CFG, 0x0F)
    case.apply(SETUP)
    for node in range(5):
        case.read(SETUP, node, 0x00)
    for node, addr, data in ((0, TRIG_CFG, 0xFFFF), (0, HOLDOFF, 0xBEEF), (0, STATE, 0x1234), (0, 0x05, 0xFFFF),
                             (0, TRIG_COUNT, 0x00FF), (1, UI_TIME, 0xFFFF), (2, DFE_TAP, 0xFFFF),
                             (3, BURST, 0xFFFF), (4, RECT_EN, 0xFFFF), (4, 0x1C, 0xFFFF), (1, BITCNT_LO, 0xFFFF),
                             (9, THR_MID, 0x0011)):
        case.write(SETUP, node, addr, data)
        case.read(SETUP, node, addr)
    case.write(SETUP, 0, TRIG_CFG, 0x0F)
    case.write(SETUP, 0, HOLDOFF, 0)
    case.write(SETUP, 1, UI_TIME, 0x1008)
    case.write(SETUP, 3, BURST, 0x10)
    case.write(SETUP, 4, RECT_EN, 0)

    # writes to every lane, the last to lane 3, then the apply
    for node, tap in ((1, 0), (2, 25), (3, 5), (4, 40)):
        case.write(SETUP, node, DFE_TAP, tap)
        case.read(SETUP, node, DFE_TAP, note="shadow before the apply")
    case.apply(SETUP, node=7)
    traffic.restart(0, 16)
    fill(case, 40, 2900)

    # the same mid-traffic, with taps that would change the decisions at once
    for node in range(1, 5):
        case.write(200, node, THR_MID, 0x7C + node)
    for node, tap in ((2, 120), (3, 100), (4, 90)):
        case.write(200, node, DFE_TAP, tap)
    for l in range(LANES):
        case.read(2950, l + 1, BITSIG_LO, note="bitsig before the apply lane %d" % l)
    case.write(2950, 4, DFE_TAP, 3, note="last lane write before the apply")
    case.apply(2950)
    fill(case, 5450, 6290)

    # arm, then stop once ARMED
    case.write(5450, 0, CONTROL, 1)
    case.write(6150, 0, CONTROL, 0)
    case.read(6150, 0, STATE, note="stopped from ARMED")
    read_signatures(case, 6299)
    return case


RUNS = [workload, rx_phases, strobe_drift, lane_violations, slow_edges, role_change, rearm_stalls,
        reset_defaults, resets_alone, resets_min, rate_4800, ring_order]




# EXACT STIMULUS

class ExactTraffic(Traffic):
    """Traffic whose samples are set one by one, with no noise, for runs that place edges on given samples."""

    def __init__(self, words, seed, levels):
        super().__init__(words, seed)
        self.codes = [[levels[l]] * (16 * words) for l in range(LANES)]

    def put(self, lane, n, values):
        for i, value in enumerate(values):
            self.codes[lane][n + i] = value

    def render(self):
        return [[self.codes[l][16 * w:16 * w + 16] for w in range(self.words)] for l in range(LANES)]


STROBE_LOW, STROBE_HIGH = 20, 236
PROBE = 128
DQ_REST = 40


def place_edges(traffic, lane, edges, on_sample=()):
    """Strobe edges flagged on the given samples, each toggling the level from the sample after it, and a last
    edge back to the low level eight samples later where needed. An edge in on_sample gets fraction 0, so that
    its time is the sample's own."""
    codes = traffic.codes[lane]
    level = codes[edges[0]] >= STROBE_HIGH
    if (len(edges) + level) % 2:
        edges = list(edges) + [edges[-1] + 8]
    for i, n in enumerate(edges):
        level = not level
        end = edges[i + 1] if i + 1 < len(edges) else n + 1
        for m in range(n + 1, end + 1):
            codes[m] = STROBE_HIGH if level else STROBE_LOW
    for n in on_sample:
        codes[n] = 127 if codes[n + 1] == STROBE_HIGH else 128


def opened_before(word_start, count):
    """Preamble edges and count edges two samples apart, so that a window enters the word with BURST.uis minus
    count edges left."""
    spaced = [word_start - 2 * (count - i) for i in range(count)]
    opening = (spaced[0] if spaced else word_start) - 2
    return [opening - 6, opening - 2, opening] + spaced


def window_edges(name="window_edges", dqs=3, seed=1313):
    traffic = ExactTraffic(560, seed, [STROBE_LOW if l == dqs else DQ_REST for l in range(LANES)])
    case = Case(name, traffic, phases=(250, 500, 750, 0), jitter=5)
    uis = 10
    hi = 0x91

    # The preamble is a low UI, two high UIs and a low UI, which the toggles of the blocks below never give.
    for node in range(1, 5):
        case.write(SETUP, node, THR_HYST, hi << 8 | 0x6F)
        case.write(SETUP, node, PREAMBLE, 0x0F06)
    for node in [l + 1 for l in range(LANES) if l != dqs]:
        case.write(SETUP, node, RECT_EN, 1)
        case.write(SETUP, node, rect_time(0), 0xC800)
        case.write(SETUP, node, rect_amp(0), (PROBE + 8) << 8 | (PROBE - 8))
    case.program(SETUP, dqs=dqs, taps=[0] * LANES, burst_uis=uis, events=3)
    traffic.restart(0, 16)

    # Run start above an odd hi
    traffic.restart(300, 8)
    for l in range(LANES):
        traffic.put(l, 16 * (300 + 8 + 3), [hi + 1, hi + 17])

    # Each block opens a window and closes it. Its probes are DQ samples inside the rectangle on the first
    # sample after the close and in the next word, and none may trigger.
    blocks = []

    # Close in quarter 0
    for entry in range(1, 5):
        blocks.append((opened_before(0, uis - entry) + list(range(entry)), [4, 18]))

    # Close from sample 8
    for entry in range(1, 9):
        blocks.append((opened_before(0, uis - entry) + [8 + i for i in range(entry)],
                       [12, 18] if entry <= 4 else [18]))

    # Four left at sample 8
    for entry in range(5, uis + 1):
        blocks.append((opened_before(0, uis - entry) + list(range(entry - 4)) + [8, 9, 10, 11], [12, 18]))

    # Eight edges in one half
    blocks.append((opened_before(0, 0) + list(range(8)) + [9, 11], [13, 18]))
    blocks.append(([1, 5, 7] + list(range(8, 16)) + [17, 19], [24, 28]))

    # Four left at sample 8 after an opening, and after a close that opens the next window
    blocks.append(([-6, -2] + list(range(7)) + [8, 9, 10, 11], [12, 18]))
    blocks.append((opened_before(-18, 0) + [-18 + 2 * i for i in range(6)] + [-6, -4, 0, 1]
                   + list(range(2, 8)) + [8, 9, 10, 11], [12, 18]))

    probes = []
    word = 318
    for edges, probe_offsets in blocks:
        start = 16 * word
        place_edges(traffic, dqs, [start + n for n in edges])
        probes += [start + n for n in probe_offsets]
        word += 6

    # A close exactly on sample 10
    start = 16 * word
    place_edges(traffic, dqs, opened_before(start, uis - 1) + [start + 10], on_sample=[start + 10])
    probes.append(start + 10)
    word += 6

    # The three probes that count, each an event, and the third triggers. Two lie in windows whose strobe has
    # no edge in the word before the probe, on samples 9 and 13, and the third on an opening exactly on
    # sample 10. The record holds the run start above.
    for closing in (10, 14):
        start = 16 * word
        place_edges(traffic, dqs, opened_before(start, uis - 1) + [start + closing])
        probes.append(start + closing - 1)
        word += 6
    start = 16 * word
    place_edges(traffic, dqs, [start + 4, start + 8, start + 10], on_sample=[start + 10])
    probes.append(start + 10)
    case.plan(word, 1)

    for n in probes:
        traffic.put(1, n, [PROBE])
    return case


def late_ready():
    # One rx phase for every lane and no jitter, so that a word is read in the same core cycle in every lane.
    traffic = Traffic(4200, 1414)
    case = Case("late_ready", traffic, phases=(500, 500, 500, 500))

    # Commands whose address and data bytes look like headers addressed to lane 1
    case.write(SETUP, 2, THR_HYST, 0x91A1)
    case.read(SETUP, 2, 0x91)
    case.read(SETUP, 3, 0xA1)
    case.write(SETUP, 4, rect_amp(5), 0xA191)
    case.read(SETUP, 2, THR_HYST)
    case.read(SETUP, 4, rect_amp(5))
    case.program(SETUP, lane_enable=0x7, rects=[(1, 1), (2, 1)])

    # Lane 3 one word late, not enabled
    traffic.restart(0, 16)
    traffic.valid[3][16] = 0
    fill(case, 40, 1300)
    case.read(300, 0, STATE, mask=0xFFFFFFFC, note="lane 3 failed to align")
    read_status(case, 300, lanes=(3,))

    # Three and four words late
    for first, late in ((1400, 3), (2800, 4)):
        traffic.restart(first, 12)
        for w in range(first + 12, first + 12 + late):
            traffic.valid[3][w] = 0
        fill(case, first + 40, first + 500)
        fill(case, violation(case, first + 520, 1) if late == 4 else first + 520, first + 1300)
        case.read(first + 300, 0, STATE, mask=0xFFFFFFFC, note="lane 3 ready, not running")
        read_status(case, first + 300, lanes=(3,))
        case.read(first + 300, 4, BITCNT_LO, note="bitcnt lane 3")
    read_signatures(case, 4199)
    return case


def rise_in_reset():
    traffic = Traffic(3600, 1515)
    case = Case("rise_in_reset", traffic, phases=(137, 412, 688, 903), jitter=5)
    case.program(SETUP, rects=[(1, 1), (2, 1), (3, 1)], arm=False)
    traffic.restart(0, 16)
    fill(case, 40, 560)

    # rx_valid rising inside a core reset
    for l in range(LANES):
        for w in range(590, 620):
            traffic.valid[l][w] = 0
    case.reset(600, 1, 40, flags=1)
    case.read(600, 0, STATE, mask=0xFFFFFFFC, note="lanes wait after rx_valid rose in the reset")
    case.write(600, 0, TRIG_CFG, 0x0F)
    case.apply(600)
    case.read(600, 0, STATE, mask=0xFFFFFFFC, note="lanes still wait for a pin low after the apply")
    fill(case, 700, 2300, runt_every=2)

    traffic.restart(2400, 12)
    fill(case, 2430, 3590)
    case.read(2700, 0, STATE, mask=0xFFFFFFFC, note="lanes run after the common restart")
    read_status(case, 3599)
    read_signatures(case, 3599)
    return case


def invalid_words():
    traffic = Traffic(5000, 1616)
    case = Case("invalid_words", traffic, phases=(250, 600, 900, 50), jitter=5)
    case.program(SETUP, rects=[(1, 1), (3, 1)])
    traffic.restart(0, 16)
    fill(case, 40, 1000)
    read_signatures(case, 1010, lanes=(2,))

    # Lane 2 out of its run while the strobe runs
    case.reset(1500, 18, 8)
    fill(case, 1560, 2580)
    after = violation(case, 2600, 3)
    fill(case, after, 3900)
    read_signatures(case, 2000, lanes=(2,))
    read_status(case, 2000, lanes=(2,))
    traffic.restart(4000, 12)
    fill(case, 4030, 4990)
    read_signatures(case, 4999)
    read_status(case, 4999)
    return case


def late_lanes():
    # Lanes 0 to 2 read every word one core cycle before lane 3 (phases above and below half a cycle).
    traffic = Traffic(22800, 1717)
    case = Case("late_lanes", traffic, phases=(750, 700, 800, 250), jitter=5)
    case.program(SETUP, lane_enable=0x7, rects=[(1, 1), (2, 1), (3, 1)])
    section = 3800

    # Lane 3 not enabled, one rx phase late, joins
    traffic.restart(0, 16)
    case.read(60, 0, STATE, mask=0xFFFFFFFC, note="lane 3 one phase late runs")
    read_status(case, 60, lanes=(3,))
    fill(case, 100, 300)
    after = violation(case, 320, 1)
    fill(case, after, 2000)

    # After a restart, one phase and one word late, joins
    first = section
    traffic.restart(first, 12)
    traffic.valid[3][first + 12] = 0
    case.read(first + 60, 0, STATE, mask=0xFFFFFFFC, note="lane 3 two cycles late runs")
    read_status(case, first + 60, lanes=(3,))
    fill(case, first + 100, first + 140)
    after = violation(case, first + 150, 2)
    fill(case, after, first + 2000)

    # Lane 3 enabled and one phase late, lane 2 not enabled
    first = 2 * section
    case.write(first - 1500, 0, TRIG_CFG, 0x0B)
    case.apply(first - 1500)
    traffic.restart(first, 12)
    case.read(first + 60, 0, STATE, mask=0xFFFFFFFC, note="lane 3 enabled and late, every lane runs")
    fill(case, first + 100, first + 140)
    after = violation(case, first + 150, 3)
    fill(case, after, first + 2000)

    # Lane 3 not enabled, one phase and two words late, fails
    first = 3 * section
    case.write(first - 1500, 0, TRIG_CFG, 0x07)
    case.apply(first - 1500)
    traffic.restart(first, 12)
    for w in range(first + 12, first + 14):
        traffic.valid[3][w] = 0
    case.read(first + 60, 0, STATE, mask=0xFFFFFFFC, note="lane 3 three cycles late failed")
    read_status(case, first + 60, lanes=(3,))
    case.write(first + 60, 4, STATUS, 0x0400)
    fill(case, first + 100, first + 140)
    after = violation(case, first + 150, 1)
    fill(case, after, first + 2000)

    # Lane 3 not enabled, one phase and four words late, stays in READY
    first = 4 * section
    traffic.restart(first, 12)
    for w in range(first + 12, first + 16):
        traffic.valid[3][w] = 0
    case.read(first + 60, 0, STATE, mask=0xFFFFFFFC, note="lane 3 five cycles late waits in READY")
    read_status(case, first + 60, lanes=(3,))
    fill(case, first + 100, first + 140)
    after = violation(case, first + 150, 2)
    fill(case, after, first + 2000)
    read_signatures(case, first + 2100)
    case.read(first + 2100, 0, TRIG_COUNT)
    if first + 2100 + 13 * RING_MAX > traffic.words:
        raise ModelError("late_lanes: %d words are too few" % traffic.words)
    return case


def apply_cut():
    traffic = Traffic(10000, 1818)
    case = Case("apply_cut", traffic, phases=(300, 550, 800, 50), jitter=5)
    case.program(SETUP, rects=[(2, 1)])
    traffic.restart(0, 16)
    fill(case, 40, 600)

    # Rectangle 0 of lane 1 in the shadow registers, then an apply cut before its request rises
    mask_rectangles(case, 700, 2, 1, 8000)
    case.read(700, 2, RECT_EN, note="rectangle 0 of lane 1 waits in the shadow")
    word = 700 + 4 * RING_MAX + 100
    case.reset(word, 2, 8, offset=APPLY_REQUEST - 60, flags=1)
    lost = case.apply(word, node=2)
    lost.mask = 0
    case.read(word, 0, TRIG_CFG, note="first access after the ring reset before the apply request")
    fill(case, word + 3 * RING_MAX, word + 3 * RING_MAX + 100)
    after = violation(case, word + 3 * RING_MAX + 110, 1, planned=False)
    after = violation(case, after + 10, 2)
    fill(case, after, word + 3 * RING_MAX + 1500)

    # The same apply cut after its request rose, once the next FILL has ended
    word = 7000
    case.reset(word, 2, 8, offset=APPLY_REQUEST + 40, flags=1)
    lost = case.apply(word, node=2)
    lost.mask = 0
    case.read(word, 0, TRIG_CFG, note="first access after the ring reset after the apply request")
    fill(case, word + 3 * RING_MAX, word + 3 * RING_MAX + 100)
    after = violation(case, word + 3 * RING_MAX + 110, 1)
    fill(case, after, 9800)
    read_signatures(case, 9900)
    case.read(9900, 0, TRIG_COUNT)
    return case


def window_edges_dqs2():
    # The same windows with lane 2 as DQS, so that the window logic of a second lane is judged too.
    return window_edges("window_edges_dqs2", dqs=2, seed=1717)


RUNS += [window_edges, late_ready, rise_in_reset, invalid_words, late_lanes, apply_cut, window_edges_dqs2]


def window_probes_dqs2():
    """Lane 2 is DQS, and every probe lies in an open window and counts. Sixteen probes lie on sample 1 of a
    quarter, with no strobe edge in the word before them and 1 to 4 edges of the window left: each reads the
    window state after the quarter's first sample for one entry state. Sixteen more lie on samples 0 to 15,
    one each, in windows with 5 to 10 edges left. The rectangle takes only the probe's own code, so that a
    bit of a sample changed on its way through a mask slice drops the probe. The last of the 32 probes
    triggers."""
    traffic = ExactTraffic(560, 1919, [STROBE_LOW if l == 2 else DQ_REST for l in range(LANES)])
    case = Case("window_probes_dqs2", traffic, phases=(250, 500, 750, 0), jitter=5)
    uis = 10
    hi = 0x91

    for node in range(1, 5):
        case.write(SETUP, node, THR_HYST, hi << 8 | 0x6F)
        case.write(SETUP, node, PREAMBLE, 0x0F06)
    for node in (1, 2, 4):
        case.write(SETUP, node, RECT_EN, 1)
        case.write(SETUP, node, rect_time(0), 0xC800)
        case.write(SETUP, node, rect_amp(0), PROBE << 8 | PROBE)
    blocks = []
    for quarter in range(4):
        for entry in range(1, 5):
            probe = 4 * quarter + 1
            blocks.append((entry, probe))
    for sample in range(16):
        blocks.append((5 + sample % 6, sample))
    case.program(SETUP, dqs=2, taps=[0] * LANES, burst_uis=uis, events=len(blocks))
    traffic.restart(0, 16)

    probes = []
    word = 318
    for entry, probe in blocks:
        start = 16 * word
        # The count edges end two UIs before the word, so that no run of exactly two UIs before a
        # closing edge gives the preamble again.
        closing = [start + probe + 1 + 2 * i for i in range(entry)]
        place_edges(traffic, 2, opened_before(start - 2, uis - entry) + closing)
        probes.append(start + probe)
        word += 6
    case.plan(word - 6, 1)

    for n in probes:
        traffic.put(1, n, [PROBE])
    return case


RUNS += [window_probes_dqs2]


def strobe_blocks(name, seed, dqs):
    """Exact traffic with the thresholds and the preamble of window_edges, for runs of single windows."""
    traffic = ExactTraffic(560, seed, [STROBE_LOW if l == dqs else DQ_REST for l in range(LANES)])
    case = Case(name, traffic, phases=(250, 500, 750, 0), jitter=5)
    for node in range(1, 5):
        case.write(SETUP, node, THR_HYST, 0x91 << 8 | 0x6F)
        case.write(SETUP, node, PREAMBLE, 0x0F06)
    traffic.restart(0, 16)
    return case, traffic


def box_rectangle(case, dqs, rect, t_lo, t_hi):
    for node in [l + 1 for l in range(LANES) if l != dqs]:
        case.write(SETUP, node, RECT_EN, 1 << rect)
        case.write(SETUP, node, rect_time(rect), t_hi << 8 | t_lo)
        case.write(SETUP, node, rect_amp(rect), (PROBE + 8) << 8 | (PROBE - 8))


def mask_rect3_time_edge():
    """Rectangle 3 alone, from 44 eighths after the strobe edge (bit 5 of t_lo set). Each block opens a window
    on the preamble at sample 2 and closes it ten edges later, and its probes on lane 3 lie behind the opening
    edge or the first count edge. Probes 4, 12 and 36 eighths after their edge lie before t_lo and must not
    count. The probe exactly on t_lo is the one event, and it triggers."""
    case, traffic = strobe_blocks("mask_rect3_time_edge", 2020, 0)
    uis = 10
    box_rectangle(case, 0, 3, 44, 200)
    case.program(SETUP, dqs=0, taps=[0] * LANES, burst_uis=uis)

    # Gap after the opening edge, and probe offsets from the opening edge
    blocks = [(2, [1, 4]), (5, [5]), (6, [6])]
    word = 318
    for gap, offsets in blocks:
        start = 16 * word
        opening = start + 2
        counted = [opening + gap + 2 * i for i in range(uis)]
        place_edges(traffic, 0, [opening - 6, opening - 2, opening] + counted)
        for offset in offsets:
            traffic.put(3, opening + offset, [PROBE])
        word += 6
    case.plan(word - 6, 3)
    return case


def carried_distance():
    """Lane 1 is DQS, and each window spans a word boundary. The last strobe edge before the boundary lies on
    sample 11 + 1/2, so the distance carried into the next word is 36 eighths (bit 5 set), and the next edge
    comes on sample 4 + 1/2 of that word. The rectangle of lanes 0, 2 and 3 runs from 36 to 44 eighths. A
    probe on sample 4 is 68 eighths after the edge and must not count, and the probe on sample 0, at 36
    eighths, triggers."""
    case, traffic = strobe_blocks("carried_distance", 2121, 1)
    uis = 10
    box_rectangle(case, 1, 0, 36, 44)
    case.program(SETUP, dqs=1, taps=[0] * LANES, burst_uis=uis)

    word = 318
    for probe in (4, 0):
        start = 16 * word
        opening = start - 9
        counted = [start - 7, start - 5] + [start + 4 + 2 * i for i in range(uis - 2)]
        place_edges(traffic, 1, [opening - 6, opening - 2, opening] + counted)
        traffic.put(2, start + probe, [PROBE])
        word += 6
    case.plan(word - 6, 2)
    return case


def gap_threshold_dqs():
    """Lane 3 is DQS with a UI of 36 eighths (3600 MT/s). The preamble's two high UIs run from sample 15 + 1/2
    of one word to sample 10 + 1/2 of the next, a gap of 88 eighths that has no edge of its own word before it
    and lies just below the three-UI threshold of 90. The history at the next rising edge is 0110, which opens
    the window in which the probe on lane 0 triggers."""
    case, traffic = strobe_blocks("gap_threshold_dqs", 2222, 3)
    uis = 10
    for node in range(1, 5):
        case.write(SETUP, node, UI_TIME, 0x2412)
    box_rectangle(case, 3, 0, 0, 200)
    case.program(SETUP, dqs=3, taps=[0] * LANES, burst_uis=uis)

    start = 16 * 318
    place_edges(traffic, 3, [start - 1, start + 10, start + 14] + [start + 18 + 4 * i for i in range(uis)])
    traffic.put(0, start + 16, [PROBE])
    case.plan(318, 0)
    return case


RUNS += [mask_rect3_time_edge, carried_distance, gap_threshold_dqs]


def preamble_edge_sample5():
    """Lane 2 is DQS, and the rising edge that ends its preamble lies on sample 5 of its word, the second sample
    of quarter 1. No other strobe edge matches the preamble, so only that match opens the window, and the probe
    on lane 0 one sample later triggers."""
    case, traffic = strobe_blocks("preamble_edge_sample5", 2323, 2)
    uis = 10
    box_rectangle(case, 2, 0, 0, 200)
    case.program(SETUP, dqs=2, taps=[0] * LANES, burst_uis=uis)

    start = 16 * 318
    opening = start + 5
    counted = [opening + 2 + 2 * i for i in range(uis)]
    place_edges(traffic, 2, [opening - 6, opening - 2, opening] + counted)
    traffic.put(0, opening + 1, [PROBE])
    case.plan(318, 0)
    return case


RUNS += [preamble_edge_sample5]


def gap_sample4_dqs3():
    """Lane 3 is DQS with a UI of 36 eighths, as in gap_threshold_dqs. The preamble's two high UIs run from
    sample 9 + 1/2 of one word to sample 4 + 1/2 of the next, a gap of 88 eighths just below the three-UI
    threshold of 90, so an edge on sample 4 seen 2 eighths late loses the match. The history at the next
    rising edge, on sample 8, is 0110, which opens the window in which the probe on lane 0 triggers."""
    case, traffic = strobe_blocks("gap_sample4_dqs3", 2424, 3)
    uis = 10
    for node in range(1, 5):
        case.write(SETUP, node, UI_TIME, 0x2412)
    box_rectangle(case, 3, 0, 0, 200)
    case.program(SETUP, dqs=3, taps=[0] * LANES, burst_uis=uis)

    start = 16 * 318
    place_edges(traffic, 3, [start - 7, start + 4, start + 8] + [start + 12 + 4 * i for i in range(uis)])
    traffic.put(0, start + 10, [PROBE])
    case.plan(318, 0)
    return case


RUNS += [gap_sample4_dqs3]


# ALIGNMENT WITHOUT THE LANE ENABLES

def expect_reads(name, ops, values):
    def check(outcome):
        for op, value in zip(ops, values):
            got = (op.expected[2] << 8 | op.expected[3]) & op.mask
            if got != value:
                raise ModelError("%s: %s reads %04x, expected %04x" % (name, op.note, got, value))
    return check


def bring_up():
    """Every reset at its minimum, the deserializers restarting together right after it, and the lanes set up
    and enabled only about 4000 cycles later, as a host brings the part up. Every lane must be in the run by
    then, with no align_error, and the first violation must trigger. Once its record is out, a second bring-up
    holds the restart low for only the four words the interface asks after a core reset, and applies TRIG_CFG
    1000 cycles after writing it."""
    traffic = Traffic(17850, 2525, dqs=2)
    case = Case("bring_up", traffic, phases=(137, 412, 688, 903), jitter=5)
    traffic.restart(0, 16)
    fill(case, 40, 280, dqs=2)

    word = 300
    case.reset(word, 33, 8)
    traffic.restart(word + 9, 12)
    rise = word + 21

    # settings from 100 cycles after rx_valid rose, the apply about 4000 cycles after it
    word = rise + 100
    for l in range(LANES):
        if l != 2:
            case.write(word, l + 1, DFE_TAP, RATES[8000][1])
    mask_rectangles(case, word, 1, 1, 8000)
    case.write(word, 0, TRIG_CFG, 0x0F | 2 << 4)
    case.apply(rise + 4000)
    state = case.read(rise + 4100, 0, STATE, note="every lane runs once enabled")
    statuses = [case.read(rise + 4100, l + 1, STATUS, note="status lane %d" % l) for l in range(LANES)]
    case.write(rise + 4100, 0, CONTROL, 1)

    fill(case, rise + 30, 7400, dqs=2)
    after = violation(case, 7420, 0, dqs=2)
    fill(case, after, 10680, dqs=2)
    case.read(7799, 0, TRIG_COUNT)

    # second bring-up once the first record is out
    word = 10700
    case.reset(word, 33, 8, tight=True)

    # The bench pulls the resets low on the core_clk fall after word 10700 and lets core_rst_n rise on the fall
    # eight cycles later, which lies between the capture edges of words 10708 and 10709 in every lane, whatever
    # its phase. Words 10709 to 10712 are therefore the four low words after the release.
    traffic.restart(word + 9, 4)
    rise = word + 13

    # lane settings, TRIG_CFG once they are in and the apply 1000 cycles after it
    word = rise + 100
    for l in range(LANES):
        if l != 2:
            case.write(word, l + 1, DFE_TAP, RATES[8000][1])
    mask_rectangles(case, word, 4, 1, 8000)
    word += 6 * RING_MAX + 100
    case.write(word, 0, TRIG_CFG, 0x0F | 2 << 4)
    case.apply(word + 1000)
    word += 1100
    state_again = case.read(word, 0, STATE, note="every lane runs after the four-word low")
    statuses_again = [case.read(word, l + 1, STATUS, note="status lane %d after the four-word low" % l)
                      for l in range(LANES)]
    case.write(word, 0, CONTROL, 1)

    fill(case, rise + 30, 17480, dqs=2)
    after = violation(case, 17500, 3, dqs=2)
    fill(case, after, 17840, dqs=2)
    case.read(17849, 0, TRIG_COUNT)

    reads = [state] + statuses + [state_again] + statuses_again
    case.checks.append(expect_reads("bring_up", reads, ([0x00F0] + [0x0001] * LANES) * 2))
    return case


def dead_lane():
    """Every lane enabled and running, then a common restart after which the deserializer of lane 1 stays low.
    Lanes 0, 2 and 3 must run on without waiting for it, stay in the run when the host takes lane 1 out of
    TRIG_CFG.lane_en, and trigger on lane 2. Lane 1 comes back for four more restarts, in each of which one lane
    raises rx_valid six words before the others and runs alone, while the others wait in READY."""
    traffic = Traffic(9400, 2626)
    case = Case("dead_lane", traffic, phases=(250, 600, 900, 50), jitter=5)
    case.program(SETUP, rects=[(2, 1), (3, 1)], arm=False)
    traffic.restart(0, 16)
    fill(case, 40, 1580)

    # lane 1 low from the common restart on
    traffic.restart(1600, 12)
    for w in range(1600, 6600):
        traffic.valid[1][w] = 0
    before = case.read(1700, 0, STATE, note="lane 1 dead, lanes 0, 2 and 3 run")
    case.write(2100, 0, TRIG_CFG, 0x0D)
    case.apply(2100)
    state = case.read(2200, 0, STATE, note="lane 1 out of the enables")
    statuses = [case.read(2200, l + 1, STATUS, note="status lane %d" % l) for l in range(LANES)]
    case.write(2200, 0, CONTROL, 1)

    fill(case, 1630, 5580)
    after = violation(case, 5600, 2)
    fill(case, after, 6590)

    # one lane alone in the run, the others ready six words later
    alone = []
    for lane in range(LANES):
        first = 6600 + 600 * lane
        traffic.restart(first, 12)
        for l in range(LANES):
            if l != lane:
                for w in range(first + 12, first + 18):
                    traffic.valid[l][w] = 0
        alone.append(case.read(first + 60, 0, STATE, mask=0xFFFFFFFC, note="lane %d alone in the run" % lane))
        fill(case, first + 40, first + 580)
    case.read(9399, 0, TRIG_COUNT)

    expected = [0x00D0, 0x00D0, 0x0001, 0x0000, 0x0001, 0x0001]
    expected += [(0xF ^ 1 << lane) << 8 | 1 << lane + 4 for lane in range(LANES)]
    case.checks.append(expect_reads("dead_lane", [before, state] + statuses + alone, expected))
    return case


RUNS += [bring_up, dead_lane]


# STICKY OVERFLOW ACROSS A CORE RESET AND GAPS ACROSS WORDS WITHOUT EDGES

def overflow_reset():
    """Lane 0 is DQS and toggles on every sample, sixteen edges a word, for 900 words around a core reset, while
    every lane runs. Before the reset lane 0's STATUS shows edge_overflow. The reset clears it, and the lanes then
    wait with rx_valid held high, so no word reaches the strobe timer and every lane's STATUS reads 0 after it: a
    timer or a flag that kept its overflow through the reset shows as bit 8."""
    traffic = ExactTraffic(2800, 2626, [STROBE_LOW if l == 0 else DQ_REST for l in range(LANES)])
    case = Case("overflow_reset", traffic, phases=(250, 500, 750, 0), jitter=5)
    for node in range(1, 5):
        case.write(SETUP, node, THR_HYST, 0x91 << 8 | 0x6F)
    traffic.restart(0, 16)
    for n in range(16 * 200, 16 * 1100):
        traffic.put(0, n, [STROBE_HIGH if n % 2 else STROBE_LOW])
    before = case.read(300, 1, STATUS, note="lane 0 status in the overflow")
    case.reset(1000, 1, 8, flags=1)
    after = [case.read(1000, l + 1, STATUS, note="lane %d status after the core reset" % l) for l in range(LANES)]

    def check(outcome):
        if not before.expected[2] & 1:
            raise ModelError("overflow_reset: the toggles did not set edge_overflow before the reset")
        for op in after:
            if op.expected[2] or op.expected[3]:
                raise ModelError("overflow_reset: %s reads %02x%02x, expected 0000" % (
                    op.note, op.expected[2], op.expected[3]))

    case.checks.append(check)
    return case


def gap_idle_words():
    """Lane 2 is DQS with the 4 tCK preamble (pattern 0x0A under mask 0xFF), which needs four low UIs before its
    first rising edge. In each block the strobe falls on sample 12 of a word, after a high of four UIs, and the
    preamble's first rising edge comes on sample 2 of a later word, with one and then four words without a
    strobe edge between them. The gap is then at least 176 eighths, eight UIs, and the preamble matches. A gap
    that left out the words without an edge would be 48 eighths, three UIs, and would keep the high UI of the
    fall in bit 7 of the history, so that no window opens. A probe on lane 1 one sample after each opening is an
    event, and the second one triggers."""
    dqs = 2
    traffic = ExactTraffic(560, 2727, [STROBE_LOW if l == dqs else DQ_REST for l in range(LANES)])
    case = Case("gap_idle_words", traffic, phases=(250, 500, 750, 0), jitter=5)
    uis = 10
    for node in range(1, 5):
        case.write(SETUP, node, THR_HYST, 0x91 << 8 | 0x6F)
    box_rectangle(case, dqs, 0, 0, 200)
    case.program(SETUP, dqs=dqs, taps=[0] * LANES, burst_uis=uis, events=2, preamble=4)
    traffic.restart(0, 16)

    word = 318
    for empty in (1, 4):
        fall = 16 * word + 12
        first = 16 * (word + empty + 1) + 2
        opening = first + 8
        counted = [opening + 2 + 2 * i for i in range(uis)]
        place_edges(traffic, dqs, [fall - 8, fall] + [first + 2 * i for i in range(5)] + counted)
        traffic.put(1, opening + 1, [PROBE])
        last = word + empty + 1
        word = last + 8
    case.plan(last, 1)
    return case


RUNS += [overflow_reset, gap_idle_words]


def main():
    root = os.path.join("tests", "cases")
    names = sys.argv[1:]
    for build in RUNS:
        case = build()
        if names and case.name not in names:
            continue
        samples = case.traffic.render()
        outcome = expect(case, samples)
        write_case(root, case, samples, outcome)
        print("%-16s words %5d  commands %3d  triggers %d  resets %2d  nine-edge words %3d  cycles %d to %d" % (
            case.name, case.words, len(case.ops), len(outcome.triggers), len(case.events),
            outcome.stats["nine_edge_words"], outcome.stats["end"], outcome.stats["late_end"]))


if __name__ == "__main__":
    main()
