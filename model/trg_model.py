import pathlib
import re

# Rectangles per lane follow the package default of the RTL, the one place where it is set.
PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "trg_pkg.sv"
MASK_RECTS = int(re.search(r"MASK_RECTS\s*=\s*(\d+)", PACKAGE.read_text()).group(1))
UI_SLOTS = 9
LANES = 4
HISTORY_DEPTH = 256
READOUT_WORDS = 3 * LANES * HISTORY_DEPTH
RECORD_BEFORE = 244
RECORD_AFTER = 11
APPLY_GUARD = 32
CRC_POLY = 0x04C11DB7

# Port latencies in core cycles after A(k)
SAMPLE_LATENCY = 4
MASK_LATENCY = 14
TRIGGER_LATENCY = 17

# The readers run this many cycles ahead of the pipeline, which covers the read delay and the deskew.
READ_LEAD = 4
DESKEW = 2

# The ring master raises its apply request this many core cycles after the first byte of the apply, in the
# testbench's command timing, and config_apply follows within the second window.
APPLY_REQUEST = 205
APPLY_EFFECT = (205, 225)

# QUALIFIER AND ALIGNMENT STATES
IDLE, FILL, ARMED, READOUT = range(4)
WAIT_LOW, WAIT_HIGH, READY, RUN = range(4)

# RING OPCODES
OP_WRITE, OP_READ, OP_APPLY, OP_RESPONSE = 1, 2, 3, 4

# TOP REGISTERS
CONTROL = 0x00
TRIG_CFG = 0x01
HOLDOFF = 0x02
EVENT_COUNT = 0x03
STATE = 0x10
TRIG_COUNT = 0x11

# LANE REGISTERS
THR_MID = 0x00
THR_HYST = 0x01
UI_TIME = 0x02
DFE_TAP = 0x03
PREAMBLE = 0x04
BURST = 0x05
RECT_EN = 0x06
RECT_BASE = 0x10
STATUS = 0x20
BITCNT_LO = 0x21
BITCNT_HI = 0x22
BITSIG_LO = 0x23
BITSIG_HI = 0x24

TOP_RESET = {TRIG_CFG: 0x0000, HOLDOFF: 0x0000, EVENT_COUNT: 0x0001}
TOP_FIELDS = {TRIG_CFG: 0x003F, HOLDOFF: 0xFFFF, EVENT_COUNT: 0xFFFF}


def rect_time(r):
    return RECT_BASE + 2 * r


def rect_amp(r):
    return RECT_BASE + 2 * r + 1


def lane_reset_values(mask_rects=MASK_RECTS):
    values = {THR_MID: 0x0080, THR_HYST: 0x9070, UI_TIME: 0x1008, DFE_TAP: 0x0000,
              PREAMBLE: 0x0F02, BURST: 0x0010, RECT_EN: 0x0000}
    for r in range(mask_rects):
        values[rect_time(r)] = 0
        values[rect_amp(r)] = 0
    return values


def lane_field_masks(mask_rects=MASK_RECTS):
    masks = {THR_MID: 0x00FF, THR_HYST: 0xFFFF, UI_TIME: 0xFF3F, DFE_TAP: 0x007F,
             PREAMBLE: 0xFFFF, BURST: 0x003F, RECT_EN: (1 << mask_rects) - 1}
    for r in range(mask_rects):
        masks[rect_time(r)] = 0xFFFF
        masks[rect_amp(r)] = 0xFFFF
    return masks


class ModelError(Exception):
    pass


def read_delays(phase_ps, jitter_ps=0):
    """Core cycles by which a lane reads each word after a lane with an rx phase just above half a cycle.

    The testbench drives word 0 on the first rx_clk fall after a fixed core_clk rise, which a phase above half
    a cycle reaches one cycle sooner. The word is written one rx_clk cycle after its capture and read after the
    first core_clk rise that follows the write. A phase within the jitter of 0 or 500 ps can give either delay,
    so both are returned."""
    options = set()
    for phase in (phase_ps - jitter_ps, phase_ps + jitter_ps):
        if phase <= 0 or phase >= 1000:
            options.update((0, 1))
        else:
            options.add(0 if phase > 500.5 else 1)
    return sorted(options)


# WORD PACKING

def unpack_samples(word):
    return [(word >> (8 * s)) & 0xFF for s in range(16)]


def pack_samples(samples):
    word = 0
    for s, x in enumerate(samples):
        word |= (x & 0xFF) << (8 * s)
    return word


def cross_fields(cross_word):
    """Flags of a crossing word as (sample, fraction) in time order."""
    flags = []
    for s in range(16):
        field = (cross_word >> (4 * s)) & 0xF
        if field & 0x8:
            flags.append((s, field & 0x7))
    return flags


def fraction(v, x0, x1):
    span = abs(x1 - x0)
    return sum(1 for j in range(1, 8) if 8 * abs(v - x0) >= j * span)


def crc_bit(signature, bit):
    feedback = ((signature >> 31) & 1) ^ bit
    signature = (signature << 1) & 0xFFFFFFFF
    if feedback:
        signature ^= CRC_POLY
    return signature


def ui_gap(delta, ui_len):
    return sum(1 for m in range(1, 9) if 2 * delta >= (2 * m - 1) * ui_len)


class LaneSettings:
    def __init__(self, regs, mask_rects=MASK_RECTS):
        self.mid = regs[THR_MID] & 0xFF
        self.lo = regs[THR_HYST] & 0xFF
        self.hi = (regs[THR_HYST] >> 8) & 0xFF
        self.half_ui = regs[UI_TIME] & 0x3F
        self.ui_len = (regs[UI_TIME] >> 8) & 0xFF
        self.tap = regs[DFE_TAP] & 0x7F
        self.pattern = regs[PREAMBLE] & 0xFF
        self.pattern_mask = (regs[PREAMBLE] >> 8) & 0xFF
        self.burst_uis = regs[BURST] & 0x3F
        self.rects = []
        for r in range(mask_rects):
            if (regs[RECT_EN] >> r) & 1:
                t = regs[rect_time(r)]
                a = regs[rect_amp(r)]
                self.rects.append((t & 0xFF, t >> 8, a & 0xFF, a >> 8))


class LaneOutput:
    __slots__ = ("word", "valid", "sample_out", "cross_out", "mask_hit", "burst_window", "bits")

    def __init__(self, word, valid, sample_out=0, cross_out=0, mask_hit=0, burst_window=0, bits=()):
        self.word = word
        self.valid = valid
        self.sample_out = sample_out
        self.cross_out = cross_out
        self.mask_hit = mask_hit
        self.burst_window = burst_window
        self.bits = list(bits)


class _Word:
    __slots__ = ("valid", "first", "samples", "flags")

    def __init__(self, valid, first, samples):
        self.valid = valid
        self.first = first
        self.samples = samples
        self.flags = {}


class Lane:
    """One lane at its ports, one word per core cycle."""

    def __init__(self, mask_rects=MASK_RECTS):
        self.mask_rects = mask_rects
        self.straddles = 0
        self.fallbacks = 0
        self.core_reset()

    # RESET AND REGISTERS

    def core_reset(self):
        self.shadow = lane_reset_values(self.mask_rects)
        self.active = dict(self.shadow)
        self.settings = LaneSettings(self.active, self.mask_rects)
        self.state = WAIT_LOW
        self.valid_index = 0
        self.ready_cycle = None
        self.first_word = None
        self.start_pending = False
        self.edge_overflow = 0
        self.underflow = 0
        self.align_error = 0
        self.bitcnt = 0
        self.bitsig = 0
        self.bitcnt_hold = 0
        self.bitsig_hold = 0
        self.words = {}
        self.in_run = False
        self._clear_finder()
        self._clear_back()

    def apply(self):
        self.active = dict(self.shadow)
        self.settings = LaneSettings(self.active, self.mask_rects)
        self.match_last = None
        self.history = 0
        self.window_open = False
        self.window_count = 0

    def write(self, addr, data):
        masks = lane_field_masks(self.mask_rects)
        if addr in masks:
            self.shadow[addr] = data & masks[addr]
        elif addr == STATUS:
            if data & 0x0100:
                self.edge_overflow = 0
            if data & 0x0200:
                self.underflow = 0
            if data & 0x0400:
                self.align_error = 0
            if data & 0x8000:
                self.bitcnt = 0
                self.bitsig = 0

    def read(self, addr):
        if addr in self.shadow:
            return self.shadow[addr]
        if addr == STATUS:
            return (int(self.state == RUN) | int(self.state == READY) << 1 | self.edge_overflow << 8
                    | self.underflow << 9 | self.align_error << 10)
        if addr == BITCNT_LO:
            self.bitcnt_hold = self.bitcnt >> 16
            return self.bitcnt & 0xFFFF
        if addr == BITCNT_HI:
            return self.bitcnt_hold
        if addr == BITSIG_LO:
            self.bitsig_hold = self.bitsig >> 16
            return self.bitsig & 0xFFFF
        if addr == BITSIG_HI:
            return self.bitsig_hold
        return 0

    def peek(self, addr):
        """Read without the side effect on the held upper halves."""
        held = (self.bitcnt_hold, self.bitsig_hold)
        value = self.read(addr)
        self.bitcnt_hold, self.bitsig_hold = held
        return value

    # ALIGNMENT

    def receive(self, kind):
        """Word from the FIFO reader: 'valid', 'low' (pin low), 'forced', 'underflow' or None."""
        if kind is None:
            return False
        if kind in ("forced", "underflow"):
            if kind == "underflow":
                self.underflow = 1
            self.state = WAIT_LOW
            self.start_pending = False
            return False
        if kind == "low":
            self.state = WAIT_HIGH
            self.start_pending = False
            return False
        if self.state == WAIT_HIGH:
            self.state = READY
            self.valid_index = 0
            return False
        if self.state == READY:
            self.valid_index += 1
            if self.start_pending and self.valid_index == 3:
                self.state = RUN
                self.start_pending = False
                return True
            return False
        return self.state == RUN

    # CROSSING FINDER

    def _clear_finder(self):
        self.h = 0
        self.last_sample = None
        self.last_index = -1
        self.mid_rise = None
        self.mid_fall = None

    def _place(self, n, frac, rising):
        word = self.words.get(n // 16)
        if word is None or not word.valid:
            return
        s = n % 16
        if s not in word.flags:
            word.flags[s] = (frac, rising)

    def _find(self, k, samples):
        st = self.settings
        for s, x1 in enumerate(samples):
            n = 16 * k + s
            x0 = self.last_sample
            self.last_sample = x1
            if x0 is None:
                continue
            if x0 < st.mid <= x1:
                self.mid_rise = n - 1
            elif x0 >= st.mid > x1:
                self.mid_fall = n - 1
            if self.h == 0 and x1 >= st.hi:
                self.h = 1
                self._edge(n, self.mid_rise, st.hi, True)
            elif self.h == 1 and x1 <= st.lo:
                self.h = 0
                self._edge(n, self.mid_fall, st.lo, False)

    def _edge(self, n, m, threshold, rising):
        st = self.settings
        if m is not None and n // 16 - m // 16 <= 1:
            x0, x1 = self._sample(m), self._sample(m + 1)
            self._place(m, fraction(st.mid, x0, x1), rising)
            self.straddles += int(m // 16 != n // 16)
        else:
            x0, x1 = self._sample(n - 1), self._sample(n)
            self._place(n - 1, fraction(threshold, x0, x1), rising)
            self.fallbacks += 1

    def _sample(self, n):
        word = self.words.get(n // 16)
        if word is None or not word.valid:
            return 0
        return word.samples[n % 16]

    def front(self, k, run_word, samples):
        """Takes word k. Returns the finished crossing word of word k-1."""
        if run_word:
            first = not self.in_run
            if first:
                self._clear_finder()
                self.in_run = True
            self.words[k] = _Word(True, first, list(samples))
            self._find(k, samples)
        else:
            self.in_run = False
            self.words[k] = _Word(False, False, [0] * 16)
        for old in [w for w in self.words if w < k - 2]:
            del self.words[old]
        return self.cross_word(k - 1)

    def cross_word(self, k):
        word = self.words.get(k)
        if word is None or not word.valid:
            return 0
        value = 0
        for s, (frac, _) in word.flags.items():
            value |= (0x8 | frac) << (4 * s)
        return value

    # BACK END

    def _clear_back(self):
        self.decision = 0
        self.last_edge = None
        self.match_last = None
        self.history = 0
        self.window_open = False
        self.window_count = 0
        self.window_span = 0

    def back(self, k, strobe_word):
        """Mask, burst window and decisions of word k, with the strobe word of word k."""
        word = self.words.get(k)
        if word is None or not word.valid:
            return LaneOutput(k, False)
        if word.first:
            self._clear_back()
        st = self.settings
        base = 16 * k

        # burst window from the own edges
        own = sorted(word.flags.items())
        burst = 0
        position = 0
        for s in range(16):
            t = 8 * (base + s)
            while position < len(own) and 8 * (base + own[position][0]) + own[position][1][0] <= t:
                self._match(8 * (base + own[position][0]) + own[position][1][0], own[position][1][1])
                position += 1
            if self.window_open:
                burst |= 1 << s
        while position < len(own):
            self._match(8 * (base + own[position][0]) + own[position][1][0], own[position][1][1])
            position += 1

        # strobe edges and decisions
        edges = [8 * (base + s) + f for s, f in cross_fields(strobe_word)]
        if len(edges) > UI_SLOTS:
            self.edge_overflow = 1
            edges = edges[:UI_SLOTS]
        bits = []
        uis = []
        for e in edges:
            centre = (e + st.half_ui + 4) // 8
            v = self._sample(centre)
            before = self.decision
            y = v - st.tap if before else v + st.tap
            bit = int(y >= st.mid)
            uis.append((e, before))
            self.decision = bit
            bits.append(bit)
            self.bitcnt = (self.bitcnt + 1) & 0xFFFFFFFF
            self.bitsig = crc_bit(self.bitsig, bit)

        # mask tester
        hit = 0
        position = 0
        for s in range(16):
            n = base + s
            while position < len(uis) and uis[position][0] <= 8 * n:
                self.last_edge = uis[position]
                position += 1
            if self.last_edge is None:
                continue
            e, before = self.last_edge
            dt = min(255, 8 * n - e)
            x = word.samples[s]
            y = x - st.tap if before else x + st.tap
            y = max(0, min(255, y))
            for t_lo, t_hi, a_lo, a_hi in st.rects:
                if t_lo <= dt <= t_hi and a_lo <= y <= a_hi:
                    hit |= 1 << s
                    break
        if position < len(uis):
            self.last_edge = uis[-1]

        return LaneOutput(k, True, pack_samples(word.samples), self.cross_word(k), hit, burst, bits)

    def _match(self, e, rising):
        st = self.settings
        gap = 8 if self.match_last is None else ui_gap(e - self.match_last, st.ui_len)
        self.match_last = e
        level = 0 if rising else 1
        self.history = ((self.history << gap) | (((1 << gap) - 1) if level else 0)) & 0xFF
        if self.window_open:
            self.window_count += 1
            if self.window_count >= self.window_span:
                self.window_open = False
        if rising and ((self.history ^ st.pattern) & st.pattern_mask) == 0 and not self.window_open:
            if st.burst_uis:
                self.window_open = True
                self.window_count = 0
                self.window_span = st.burst_uis

    # CONVENIENCE

    def process(self, words, strobe=None, start=0):
        """Runs a list of (valid, samples) words already aligned. With strobe None the lane is its own DQS lane."""
        outputs = []
        crosses = {}
        for k, (valid, samples) in enumerate(list(words) + [(False, [0] * 16)]):
            k += start
            crosses[k - 1] = self.front(k, valid, samples)
            if k - 1 >= start:
                strobe_word = crosses[k - 1] if strobe is None else strobe[k - 1 - start]
                outputs.append(self.back(k - 1, strobe_word))
        return outputs


class Top:
    """The top at its ports: four lanes, qualifier, history and the register ring as the host sees it."""

    def __init__(self, mask_rects=MASK_RECTS, delays=(0, 0, 0, 0)):
        self.mask_rects = mask_rects
        self.delays = list(delays)
        self.lanes = [Lane(mask_rects) for _ in range(LANES)]
        self.triggers = []
        self.records = []
        self.time = 0
        self.core_reset()

    def core_reset(self):
        for lane in self.lanes:
            lane.core_reset()
        self.shadow = dict(TOP_RESET)
        self.active = dict(TOP_RESET)
        self.run = 0
        self.state = IDLE
        self.fill_count = 0
        self.armed_time = 0
        self.event_total = 0
        self.trig_count = 0
        self.last_apply = None
        self.start_due = False
        self.start_cycle = None
        self.lag = [0] * LANES
        self.read_words = [{} for _ in range(LANES)]
        self.pending_record = None
        self.history = {}
        self.readout_busy = False

    # REGISTER RING

    def ring(self, command):
        header, addr, high, low = command
        opcode = (header >> 4) & 0x7
        node = header & 0xF
        data = (high << 8) | low
        if not header & 0x80:
            raise ModelError("ring command without a header")
        if opcode == OP_APPLY:
            self.apply()
            return list(command)
        if opcode not in (OP_WRITE, OP_READ):
            raise ModelError("opcode %d has no defined outcome" % opcode)
        if node > LANES:
            return list(command)
        if opcode == OP_WRITE:
            if node == 0:
                self.write(addr, data)
            else:
                self.lanes[node - 1].write(addr, data)
            return list(command)
        value = self.read(addr) if node == 0 else self.lanes[node - 1].read(addr)
        return [0x80 | (OP_RESPONSE << 4) | node, addr, value >> 8, value & 0xFF]

    def apply(self):
        self.active = dict(self.shadow)
        for lane in self.lanes:
            lane.apply()
        self.last_apply = self.time

    def write(self, addr, data):
        if addr == CONTROL:
            self.run = data & 1
            if self.run and self.state == IDLE:
                self._arm()
            elif not self.run and self.state in (FILL, ARMED):
                self.state = IDLE
        elif addr in TOP_FIELDS:
            self.shadow[addr] = data & TOP_FIELDS[addr]

    def read(self, addr):
        if addr == CONTROL:
            return self.run
        if addr in TOP_FIELDS:
            return self.shadow[addr]
        if addr == STATE:
            running = sum(1 << l for l, lane in enumerate(self.lanes) if lane.state == RUN)
            ready = sum(1 << l for l, lane in enumerate(self.lanes) if lane.state == READY)
            return self.state | running << 4 | ready << 8
        if addr == TRIG_COUNT:
            return self.trig_count
        return 0

    def peek(self, node, addr):
        if node == 0:
            return self.read(addr)
        if node <= LANES:
            return self.lanes[node - 1].peek(addr)
        return 0

    # QUALIFIER

    def _arm(self):
        self.state = FILL
        self.fill_count = 0
        self.event_total = 0

    def readout_done(self):
        if self.state != READOUT:
            raise ModelError("readout ended outside READOUT")
        if self.pending_record is not None:
            raise ModelError("readout ended before its record was complete")
        self.readout_busy = False
        if self.run:
            self._arm()
        else:
            self.state = IDLE

    def _qualify(self, k, outputs):
        if self.state == FILL:
            self.fill_count += 1
            if self.fill_count >= HISTORY_DEPTH:
                self.state = ARMED
                self.armed_time = self.time
                self.event_total = 0
            return
        if self.state != ARMED:
            return
        lane_enable = self.active[TRIG_CFG] & 0xF
        window = outputs[(self.active[TRIG_CFG] >> 4) & 0x3].burst_window
        violating = [l for l in range(LANES) if (lane_enable >> l) & 1 and outputs[l].mask_hit & window]
        if not violating:
            return
        if self.time - self.armed_time < self.active[HOLDOFF]:
            return
        if self.last_apply is not None and self.time - self.last_apply < APPLY_GUARD:
            return
        self.event_total += 1
        if self.event_total >= max(1, self.active[EVENT_COUNT]):
            self.state = READOUT
            self.readout_busy = True
            self.trig_count = (self.trig_count + 1) & 0xFFFF
            self.triggers.append((k - self.lag[min(violating)], min(violating)))
            self.pending_record = k

    # WORD STEP

    def step(self, k, reader):
        """Pipeline word k. reader(lane, w) gives the FIFO reader's word kind ('valid', 'low', 'forced',
        'underflow' or None) and the 16 samples of stimulus word w of the lane."""
        self.time = k
        cycle = k + READ_LEAD
        for l, lane in enumerate(self.lanes):
            w = cycle - self.delays[l]
            kind, data = reader(l, w)
            run = lane.receive(kind)
            if kind == "valid" and lane.state == READY and lane.valid_index == 0:
                lane.ready_cycle = cycle
                lane.first_word = w
                self._late_ready(lane, cycle)
            self.read_words[l][w] = (run, data)
        self._align_control(cycle)

        crosses = []
        for l, lane in enumerate(self.lanes):
            run, data = self.read_words[l].get(k - self.lag[l], (False, [0] * 16))
            crosses.append(lane.front(k, run, data))
            for old in [w for w in self.read_words[l] if w < k - 2 * READ_LEAD]:
                del self.read_words[l][old]
        strobe = crosses[(self.active[TRIG_CFG] >> 4) & 0x3]
        outputs = [lane.back(k - 1, strobe) for lane in self.lanes]

        self.history[k - 1] = ([o.sample_out for o in outputs], [o.cross_out for o in outputs])
        for old in [w for w in self.history if w < k - 1 - HISTORY_DEPTH - 16]:
            del self.history[old]
        self._qualify(k - 1, outputs)
        self._record(k - 1)
        return outputs

    # ALIGNMENT START
    # Counted in core cycles, in which each lane reads its words delays[lane] cycles after a lane of delay 0. The
    # pipeline runs in the same cycles, so a lane in a run presents stimulus word k - lag[lane] in step k. With
    # every lane raising rx_valid on the same word the lag is 0. A start that waits for a later lane raises it,
    # and a record that spans two runs then shows the words of the earlier run shifted.

    def _late_ready(self, lane, cycle):
        # A lane that reaches READY one or two cycles after the start was due finds align_start with one or two
        # valid words read and fails.
        if self.start_cycle is not None and 0 < cycle - self.start_cycle <= DESKEW:
            lane.align_error = 1
            lane.state = WAIT_LOW

    def _align_control(self, cycle):
        # TRIG_CFG.lane_en takes no part. A lane with a start on its way counts as running, so that a lane
        # reaching READY behind the start cannot raise a second one.
        since = [lane.ready_cycle if lane.state == READY else None for lane in self.lanes]
        running = any(lane.state == RUN or lane.start_pending for lane in self.lanes)
        held = any(s is not None and cycle - s >= DESKEW for s in since)
        due = not running and (all(s is not None for s in since) or held)
        if due and not self.start_due:
            self._start(cycle, since)
        self.start_due = due

    def _start(self, cycle, since):
        self.start_cycle = cycle
        joined = []
        for l, lane in enumerate(self.lanes):
            if since[l] is None:
                continue
            if cycle - since[l] > DESKEW:
                lane.align_error = 1
                lane.state = WAIT_LOW
            else:
                joined.append(l)
        for l in joined:
            self.lanes[l].start_pending = True
            self.lag[l] = cycle - self.lanes[l].first_word - max(self.delays)
            if not -READ_LEAD + self.delays[l] <= self.lag[l] < READ_LEAD:
                raise ModelError("lane %d joins with a lag of %d words" % (l, self.lag[l]))

    def _record(self, k):
        if self.pending_record is None or k < self.pending_record + RECORD_AFTER:
            return
        first = self.pending_record - RECORD_BEFORE
        words = []
        for l in range(LANES):
            for part in range(3):
                for w in range(first, first + HISTORY_DEPTH):
                    entry = self.history.get(w)
                    if entry is None:
                        raise ModelError("history entry of word %d missing" % w)
                    samples, crosses = entry
                    if part == 0:
                        words.append(samples[l] & 0xFFFFFFFFFFFFFFFF)
                    elif part == 1:
                        words.append(samples[l] >> 64)
                    else:
                        words.append(crosses[l])
        self.records.append(words)
        self.pending_record = None
