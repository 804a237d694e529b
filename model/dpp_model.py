from dataclasses import dataclass, field

WINDOW = 256
BINS = 1024
MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
COUNTER_MAX = 65535
BIN_MAX = 0xFFFFFFFF

FLAG_PAIR = 0x01
FLAG_SECOND = 0x02
FLAG_SATURATED = 0x04
FLAG_CLAMPED = 0x08
FLAG_NO_T0 = 0x10
FLAG_PREVIOUS_T0 = 0x20


# ARITHMETIC

def rs(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat16(x):
    return max(-32768, min(32767, x))


def signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def fine_time(a, b, scale=256):
    """Return (f, clamped) for amplitude a, derivative term b and the DT_SCALE register."""
    if a <= 0:
        return 0, True
    f = trunc_div(b * scale, a)
    if f > 255:
        return 255, True
    if f < -255:
        return -255, True
    return f, False


def q15(overlap, tshift):
    if tshift >= 15:
        return sat16(rs(overlap, tshift - 15))
    return sat16(overlap << (15 - tshift))


def jacobi_step(c, r, state):
    c1, c2, c3, c4 = c
    r1, r2, r3, r4 = r
    a1, b1, a2, b2 = state
    return (
        sat16(c1 - rs(a2 * r1 + b2 * r2, 15)),
        sat16(c2 - rs(a2 * r3 + b2 * r4, 15)),
        sat16(c3 - rs(a1 * r1 + b1 * r3, 15)),
        sat16(c4 - rs(a1 * r2 + b1 * r4, 15)),
    )


# TEMPLATE

def template_word(t, d):
    return ((t & MASK16) << 16) | (d & MASK16)


def split_template_word(word):
    return signed(word >> 16, 16), signed(word, 16)


# LANE REGISTERS

@dataclass
class LaneRegs:
    ctrl: int = 0x40
    trig_thr: int = 100
    pretrig: int = 16
    resid_thr: int = 0xFFFFFFFF
    tshift: int = 16
    sep_min: int = 16
    dt_scale: int = 256

    def write(self, address, data):
        if address == 0x0:
            self.ctrl = data & 0xF3
        elif address == 0x1:
            self.trig_thr = data & 0x1FFF
        elif address == 0x2:
            self.pretrig = data & 0xFF
        elif address == 0x3:
            self.resid_thr = data & MASK32
        elif address == 0x4:
            self.tshift = data & 0x1F
        elif address == 0x5:
            self.sep_min = data & 0xFF
        elif address == 0x6:
            self.dt_scale = data & 0xFFFF

    @property
    def trig_en(self):
        return self.ctrl & 1

    @property
    def bl_shift(self):
        return max(2, min(10, (self.ctrl >> 4) & 0xF))

    @property
    def threshold(self):
        return signed(self.trig_thr, 13)

    @property
    def position(self):
        return min(self.pretrig, 128)

    @property
    def separation_min(self):
        return max(self.sep_min, 1)


# LANE RESULTS

@dataclass
class Pulse:
    amplitude: int
    time: int
    flags: int

    def record(self):
        return ((self.flags & 0x3F) << 56) | ((self.amplitude & MASK16) << 40) | (self.time & MASK40)


@dataclass
class Window:
    start: int
    position: int
    lost: bool
    energy: int = 0
    q1: int = 0
    q2: int = -1
    m2: int = 0
    separation: int = 0
    residual: int = 0
    refit: bool = False
    sums: tuple = ()
    overlaps: tuple = ()
    pulses: list = field(default_factory=list)

    @property
    def trigger(self):
        return self.start + self.position


def pulse_record(record):
    """Split a 64-bit evt_data pulse record into (flags, amplitude, time)."""
    return (record >> 56) & 0x3F, signed(record >> 40, 16), record & MASK40


# WINDOW STATISTICS

def peak(window, first, last):
    best = None
    for i in range(first, last + 1):
        if best is None or window[i] > window[best]:
            best = i
    return best


def capture(window, record, sep_min):
    record.energy = sum(v * v for v in window)

    position = record.position
    record.q1 = peak(window, position, min(position + sep_min - 1, WINDOW - 1))

    if position + sep_min <= WINDOW - 1:
        record.q2 = peak(window, position + sep_min, WINDOW - 1)
        record.m2 = window[record.q2]
        record.separation = record.q2 - record.q1
    else:
        record.q2 = -1
        record.m2 = 0
        record.separation = 0


# FITTER

def make_pulse(amplitude, b, base_time, flags, scale):
    f, clamped = fine_time(amplitude, b, scale)
    if clamped:
        flags |= FLAG_CLAMPED
    if amplitude in (-32768, 32767):
        flags |= FLAG_SATURATED
    return Pulse(amplitude, (base_time + f) & MASK40, flags)


def fit(window, record, template, regs, threshold):
    shift = regs.tshift
    s = record.separation

    def t_at(j):
        return template[j][0] if 0 <= j < WINDOW else 0

    def d_at(j):
        return template[j][1] if 0 <= j < WINDOW else 0

    # pass 1
    c1 = c2 = c3 = c4 = 0
    for i, w in enumerate(window):
        c1 += w * t_at(i)
        c2 += w * d_at(i)
        c3 += w * t_at(i - s)
        c4 += w * d_at(i - s)
    sums = tuple(signed(c, 40) for c in (c1, c2, c3, c4))
    record.sums = sums

    # single fit and residual
    a = sat16(rs(sums[0], shift))
    b = sat16(rs(sums[1], shift))
    record.residual = signed(record.energy - ((a * a + b * b) << shift), 64)

    base_time = (record.start + record.position) * 256
    record.refit = record.q2 >= 0 and record.m2 > threshold and record.residual > regs.resid_thr
    if not record.refit:
        record.pulses = [make_pulse(a, b, base_time, 0, regs.dt_scale)]
        return

    # pass 2
    o1 = o2 = o3 = o4 = 0
    for i in range(s, WINDOW):
        o1 += t_at(i) * t_at(i - s)
        o2 += t_at(i) * d_at(i - s)
        o3 += d_at(i) * t_at(i - s)
        o4 += d_at(i) * d_at(i - s)
    overlaps = tuple(signed(o, 40) for o in (o1, o2, o3, o4))
    record.overlaps = overlaps

    # two-pulse solve
    r = tuple(q15(o, shift) for o in overlaps)
    c = tuple(sat16(rs(x, shift)) for x in sums)
    state = c
    for _ in range(3):
        state = jacobi_step(c, r, state)
    a1, b1, a2, b2 = state

    record.pulses = [
        make_pulse(a1, b1, base_time, FLAG_PAIR, regs.dt_scale),
        make_pulse(a2, b2, base_time + s * 256, FLAG_PAIR | FLAG_SECOND, regs.dt_scale),
    ]


# LANE

def run_lane(samples, regs, template, first_index=0):
    """Windows that the trigger opens on a released sample stream, in order.

    samples holds the 12-bit values from the first sample released after a
    resync on, and first_index is the release count R of that sample. The
    buffer that follows a finished window is taken to be free at once, so a
    window is marked lost only when fewer than PRETRIG fresh samples precede
    its trigger. Windows that would end after the last sample are left out.
    """
    template = [split_template_word(v) if isinstance(v, int) else v for v in template]
    windows = []
    values = []

    average = 0
    hold_until = -1
    fresh_from = 0
    held = False
    after_lost = False
    last_lost = False
    pending = []

    for n, x in enumerate(samples):
        if n == 0:
            average = x << 12
            y = 0
        else:
            y = x - ((average + 2048) >> 12)
        values.append(y)
        above = y > regs.threshold

        # trigger, held after a window that ends above threshold
        if n > hold_until:
            position = regs.position
            can_open = n - fresh_from >= position
            armed = not held or (after_lost and can_open)
            if regs.trig_en and above and armed:
                start = n - position
                hold_until = start + WINDOW - 1
                lost = not can_open
                last_lost = lost
                record = Window(first_index + start, position, lost)
                windows.append(record)
                if not lost:
                    fresh_from = start + WINDOW
                    pending.append((record, start, regs.threshold, regs.separation_min))
            else:
                after_lost = False
                if not above:
                    held = False
        elif n == hold_until:
            held = above
            after_lost = last_lost

        # baseline
        if n > 0 and n > hold_until:
            average += ((x << 12) - average) >> regs.bl_shift

        # fit a window on its last sample
        while pending and pending[0][1] + WINDOW - 1 == n:
            record, start, threshold, sep_min = pending.pop(0)
            window = values[start:start + WINDOW]
            capture(window, record, sep_min)
            fit(window, record, template, regs, threshold)

    last = len(samples) - 1
    return [w for w in windows if w.start - first_index + WINDOW - 1 <= last]


def lane_pulses(windows):
    return [p for w in windows if not w.lost for p in w.pulses]


# LANE STATUS

def lane_status_record(lost, dropped, fitted, max_fit_cycles, idle, ready, valid):
    return (
        (1 << 62)
        | (min(lost, COUNTER_MAX) << 46)
        | (min(dropped, COUNTER_MAX) << 30)
        | (min(fitted, COUNTER_MAX) << 14)
        | (min(max_fit_cycles, 1023) << 4)
        | (int(idle) << 2)
        | (int(ready) << 1)
        | int(valid)
    )


# READOUT RECORDS

def event_words(lane, flags, t0_seq, amplitude, tof):
    return [
        (0x1 << 12) | ((lane & 3) << 10) | ((flags & 0x3F) << 4) | (t0_seq & 0xF),
        amplitude & MASK16,
        (tof >> 16) & MASK16,
        tof & MASK16,
    ]


def histogram_chunk_words(chunk, bins):
    words = [(0x2 << 12) | ((chunk & 0x3F) << 4)]
    for count in bins[16 * chunk:16 * chunk + 16]:
        words += [(count >> 16) & MASK16, count & MASK16]
    return words


def lane_status_words(lane, lost, dropped, fitted, max_fit_cycles, idle, ready, valid):
    return [
        (0x3 << 12) | ((lane & 3) << 8),
        min(lost, COUNTER_MAX),
        min(dropped, COUNTER_MAX),
        min(fitted, COUNTER_MAX),
        min(max_fit_cycles, 1023),
        (int(idle) << 2) | (int(ready) << 1) | int(valid),
    ]


def top_status_words(dropped_packets, deskew_errors, resyncs, range_misses):
    return [0x4 << 12] + [min(v, COUNTER_MAX) for v in (dropped_packets, deskew_errors, resyncs, range_misses)]


# TOP

def t0_index(release_count, wait):
    return (release_count - (10 * wait) // 7 - 5) & MASK32


class Top:
    def __init__(self):
        self.hist_shift = 0
        self.evt_ctrl = 0x3
        self.latest = 0
        self.previous = 0
        self.latest_valid = False
        self.previous_valid = False
        self.t0_count = 0
        self.bins = [0] * BINS
        self.range_misses = 0

    def write(self, address, data):
        if address == 0x0:
            self.hist_shift = data & 0x1F
        elif address == 0x3:
            self.evt_ctrl = data & 0x3

    def t0(self, index):
        self.previous, self.previous_valid = self.latest, self.latest_valid
        self.latest, self.latest_valid = index & MASK32, True
        self.t0_count += 1

    def resync(self):
        self.latest_valid = False
        self.previous_valid = False

    def file(self, record):
        """Return (flags, t0_seq, tof) of a lane pulse record."""
        flags, _, time = pulse_record(record)
        if not self.latest_valid:
            return flags | FLAG_NO_T0, self.t0_count & 0xF, (time - self.latest * 256) & MASK32

        # the event is older when its time lies before the T0 in 40-bit modular order
        age = signed(time - self.latest * 256, 40)
        if age >= 0:
            return flags, self.t0_count & 0xF, age & MASK32

        flags |= FLAG_PREVIOUS_T0
        if not self.previous_valid:
            flags |= FLAG_NO_T0
        return flags, (self.t0_count - 1) & 0xF, (time - self.previous * 256) & MASK32

    def bin_of(self, tof):
        return (tof >> 8) >> self.hist_shift

    def event(self, lane, record):
        """Readout words of one lane pulse record (empty when events are not sent)."""
        flags, t0_seq, tof = self.file(record)
        amplitude = pulse_record(record)[1]

        if self.evt_ctrl & 2 and not flags & FLAG_NO_T0:
            index = self.bin_of(tof)
            if index < BINS:
                self.bins[index] = min(self.bins[index] + 1, BIN_MAX)
            else:
                self.range_misses = min(self.range_misses + 1, COUNTER_MAX)

        if not self.evt_ctrl & 1:
            return []
        return event_words(lane, flags, t0_seq, amplitude, tof)

    def dump(self):
        words = []
        for chunk in range(BINS // 16):
            words += histogram_chunk_words(chunk, self.bins)
        self.bins = [0] * BINS
        return words


# COMMAND PACKETS

PACKET_LENGTH = {0x1: 10, 0x2: 11, 0x3: 2, 0x4: 0, 0x5: 0}


def check_nibble(nibbles):
    value = 0
    for n in nibbles:
        value ^= n & 0xF
    return value


def nibbles_of(value, count):
    return [(value >> (4 * (count - 1 - i))) & 0xF for i in range(count)]


def packet(kind, payload):
    body = [kind & 0xF, len(payload) & 0xF] + [n & 0xF for n in payload]
    return body + [check_nibble(body)]


def register_write(target, address, data):
    return packet(0x1, [target, address] + nibbles_of(data, 8))


def template_write(mask, index, word):
    return packet(0x2, [mask] + nibbles_of(index, 2) + nibbles_of(word, 8))


def t0_packet(wait):
    return packet(0x3, nibbles_of(wait, 2))


def dump_request():
    return packet(0x4, [])


def status_request():
    return packet(0x5, [])


# malformed variants of a well-formed packet

def with_bad_check(nibbles):
    return nibbles[:-1] + [nibbles[-1] ^ 0x1]


def with_bad_length(nibbles):
    body = [nibbles[0], (nibbles[1] + 1) & 0xF] + nibbles[2:-1]
    return body + [check_nibble(body)]


def with_unknown_type(nibbles, kind=0x7):
    body = [kind] + nibbles[1:-1]
    return body + [check_nibble(body)]


def truncated(nibbles, keep):
    return nibbles[:keep]


def overlong(nibbles, extra):
    return nibbles + [0x0] * extra


def decode(nibbles):
    """Decode one cmd_stb-high run; None when the packet is dropped."""
    if len(nibbles) < 3:
        return None
    kind, length = nibbles[0], nibbles[1]
    if PACKET_LENGTH.get(kind) != length or len(nibbles) != length + 3:
        return None
    if check_nibble(nibbles[:-1]) != nibbles[-1]:
        return None
    return kind, nibbles[2:-1]
