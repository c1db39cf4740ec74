"""Bit-exact reference model of the STS channel estimator (sts_che)."""

LAGS = 64
SEGMENT_CYCLES = 128
WINDOW = 8
MAX_SEGMENTS = 64

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81,
               41, 20, 10, 5, 3, 1, 1, 0)
ROTATION_START = 19860


# Integer arithmetic

def wrap(value, bits):
    """Two's complement wrap of value to a signed field of the given width."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat12(value):
    return saturate(value, 12)


def sat16(value):
    return saturate(value, 16)


def rne(value, shift):
    """value / 2**shift, rounded to nearest with ties to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def nb(value):
    """Bits that a two's complement value needs beside its sign."""
    if value < 0:
        value = -value - 1
    return value.bit_length()


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Correlator

def slot_value(pulse, polarity):
    if not pulse:
        return 0
    return -1 if polarity else 1


def lanes(bus):
    """The four 6-bit two's complement lanes of a sample bus, lane 0 first."""
    return [wrap(bus >> (6 * lane), 6) for lane in range(4)]


def pack_lanes(values):
    bus = 0
    for lane, value in enumerate(values):
        bus |= to_unsigned(value, 6) << (6 * lane)
    return bus


def correlate(chips_i, chips_q, slots, lags=LAGS):
    """Lag sums of one segment straight from the correlator's definition.

    chips_i and chips_q hold the segment's 512 chips. slots holds the slot
    values p[m] for m = -7 to 63 (71 entries), where a slot before the packet
    sync reads as 0. Returns the CIR as a list of (i, q) pairs.
    """
    cir = []
    for k in range(lags):
        g, j = divmod(k, 8)
        acc_i = acc_q = None
        for m in range(64):
            p = slots[m - g + 7]
            n = 8 * m + j
            term_i = chips_i[n] * p
            term_q = chips_q[n] * p
            acc_i = term_i if acc_i is None else sat12(acc_i + term_i)
            acc_q = term_q if acc_q is None else sat12(acc_q + term_q)
        cir.append((acc_i, acc_q))
    return cir


class Correlator:
    """Lag accumulators and polarity window, one call per clk cycle."""

    def __init__(self, lags=LAGS):
        self.lags = lags
        self.window = [0] * WINDOW
        self.acc_i = [0] * lags
        self.acc_q = [0] * lags
        self.loaded = [False] * lags

    def clear_window(self):
        self.window = [0] * WINDOW

    def shift_window(self, p):
        self.window = [p] + self.window[:-1]

    def start_segment(self):
        self.loaded = [False] * self.lags

    def accumulate(self, phase, lane_i, lane_q):
        """Add one cycle of terms. phase 0 is a slot cycle, 1 the cycle after."""
        for k in range(self.lags):
            g, j = divmod(k, 8)
            if (j >= 4) != bool(phase):
                continue
            p = self.window[g]
            term_i = lane_i[j - 4 * phase] * p
            term_q = lane_q[j - 4 * phase] * p
            if self.loaded[k]:
                self.acc_i[k] = sat12(self.acc_i[k] + term_i)
                self.acc_q[k] = sat12(self.acc_q[k] + term_q)
            else:
                self.acc_i[k] = term_i
                self.acc_q[k] = term_q
                self.loaded[k] = True

    def dump(self):
        return list(zip(self.acc_i, self.acc_q))


# Pass 1 and normalization

def phasor(x, c):
    """P = sum of X[k] * conj(C[k]), exact."""
    pr = 0
    pi = 0
    for (xi, xq), (ci, cq) in zip(x, c):
        pr += xi * ci + xq * cq
        pi += xq * ci - xi * cq
    return pr, pi


def normalize(pr, pi):
    """Returns (sh, x, y), or None for a zero phasor."""
    n = max(nb(pr), nb(pi))
    if n == 0:
        return None
    sh = n - 13
    if sh > 0:
        return sh, pr >> sh, pi >> sh
    return sh, pr << -sh, pi << -sh


# Vectoring CORDIC

def _check18(*values):
    for value in values:
        assert -(1 << 17) <= value < (1 << 17), value


def vectoring(x, y):
    """Angle (16-bit fraction of a turn) and magnitude M of the normalized (x, y)."""
    if x < 0:
        x, y, z = -x, -y, 0x8000
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
        _check18(x, y)
    return z & 0xFFFF, x


# Magnitude key and weight

def magnitude_key(sh, m):
    b = m.bit_length() - 1
    assert 12 <= b <= 14, m
    exponent = sh + b + 2
    fraction = (m >> (b - 10)) & 0x3FF
    return exponent * 1024 + fraction


def measure(pr, pi):
    """Angle and key of a phasor, as pass 1 and the integrity pass take them."""
    normal = normalize(pr, pi)
    if normal is None:
        return 0, 0
    sh, x, y = normal
    theta, m = vectoring(x, y)
    return theta, magnitude_key(sh, m)


def weight(key, thresholds):
    if key == 0:
        return 0
    return sum(1 for threshold in thresholds if key >= threshold)


# Loop

def loop_update(phi, omega, theta, weight_value, k1, k2):
    """One segment of the drift loop. Returns (phi, omega, rho)."""
    pred = (phi + omega) & 0xFFFFFF
    if weight_value == 0:
        error = 0
    else:
        error = wrap(theta * 256 - pred, 24)
    phi = (pred + (error >> k1)) & 0xFFFFFF
    omega = wrap(omega + (error >> k2), 24)
    return phi, omega, phi >> 8


# Rotation CORDIC

def rotation(rho):
    """10-bit cosine and sine of the rotation phase rho."""
    rho &= 0xFFFF
    flip = ((rho >> 15) ^ (rho >> 14)) & 1
    z = wrap(rho ^ 0x8000 if flip else rho, 16)
    x = ROTATION_START
    y = 0
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
    cos = saturate(rne(x, 6), 10)
    sin = saturate(rne(y, 6), 10)
    if flip:
        cos, sin = -cos, -sin
    return cos, sin


# Pass 2

def rotate_tap(xi, xq, cos, sin):
    ri = xi * cos + xq * sin
    rq = xq * cos - xi * sin
    return rne(ri, 9), rne(rq, 9)


def rotate_combine(x, c, cos, sin):
    combined = []
    for (xi, xq), (ci, cq) in zip(x, c):
        ri, rq = rotate_tap(xi, xq, cos, sin)
        combined.append((sat16(ci + ri), sat16(cq + rq)))
    return combined


# One segment update

def track_segment(x, c, phi, omega, thresholds, k1, k2):
    """Full update of one segment against the combined CIR c.

    Returns a dict with the segment's theta, key, weight, rho, cos, sin, the
    new loop state and the new combined CIR.
    """
    pr, pi = phasor(x, c)
    theta, key = measure(pr, pi)
    weight_value = weight(key, thresholds)
    phi, omega, rho = loop_update(phi, omega, theta, weight_value, k1, k2)
    cos, sin = rotation(rho)
    return {
        "pr": pr, "pi": pi, "theta": theta, "key": key,
        "weight": weight_value, "phi": phi, "omega": omega, "rho": rho,
        "cos": cos, "sin": sin, "combined": rotate_combine(x, c, cos, sin),
    }


# Integrity pass

def integrity_word(x, c, rho):
    pr, pi = phasor(x, c)
    theta, key = measure(pr, pi)
    residual = (theta - rho) & 0xFFFF
    return (key << 16) | residual


# Memory words

def segment_words(x, theta, key, weight_value, rho):
    """The LAGS/2 segment SRAM words of one segment, word i first."""
    spare = {0: theta, 1: key, 2: weight_value & 3, 3: rho}
    words = []
    for i in range(len(x) // 2):
        even_i, even_q = x[2 * i]
        odd_i, odd_q = x[2 * i + 1]
        word = (to_unsigned(even_i, 12)
                | to_unsigned(even_q, 12) << 12
                | to_unsigned(odd_i, 12) << 24
                | to_unsigned(odd_q, 12) << 36
                | spare.get(i, 0) << 48)
        words.append(word)
    return words


def combined_word(ci, cq):
    return to_unsigned(cq, 16) << 16 | to_unsigned(ci, 16)


# Result frame

def header_word(number, segments, checked, overrun=False):
    word = (number & 0xFF) << 24 | (segments & 0x7F) << 16 | (checked & 0x7F) << 8
    if checked == segments:
        word |= 1 << 7
    if overrun:
        word |= 1 << 6
    return word


def frame_words(number, segments, combined, results, overrun=False):
    words = [header_word(number, segments, len(results), overrun)]
    words += [combined_word(ci, cq) for ci, cq in combined]
    words += results
    return words


# Packet sequencer

# Tracking is not modelled cycle by cycle. The model moves a packet on at the
# schedule's nominal times, and in strict mode it refuses a sync that lands
# where a slower or faster tracking unit could give another outcome.
UPDATE_DONE = 114
COLLECT_LIMIT = 100
CUT_FIRST = 300

# Register indices
ID = 0x00
CONTROL = 0x01
SEGMENTS = 0x02
THRESHOLD_A = 0x03
THRESHOLD_B = 0x04
LOOP = 0x05
STATUS = 0x06
COUNTS = 0x07
LATENCY = 0x08

ID_VALUE = 0x43484501
WRITE_MASKS = {CONTROL: 0x31, SEGMENTS: 0x7F, THRESHOLD_A: 0xFFFFFFFF,
               THRESHOLD_B: 0xFFFF, LOOP: 0xF0F}
RESET_VALUES = {CONTROL: 0, SEGMENTS: 64, THRESHOLD_A: 0, THRESHOLD_B: 0, LOOP: 0x301}


def cut_last(segments, lags=LAGS):
    return 128 + (lags // 2 + 10) * segments


def complete_after(segments, lags=LAGS):
    return 200 + 128 + (lags // 2 + 40) * segments


def integrity_cycles(segments, lags=LAGS):
    return (lags // 2 + 25) * segments


class UncertainTiming(Exception):
    """A sync falls where the outcome depends on tracking's exact timing."""


class Frame:
    def __init__(self, words, may_be_cut):
        self.words = words
        self.may_be_cut = may_be_cut


class Packet:
    def __init__(self, number, origin, segments, thresholds, k1, k2):
        self.number = number
        self.origin = origin
        self.segments = segments
        self.thresholds = thresholds
        self.k1 = k1
        self.k2 = k2
        self.state = "collect"
        self.accepted = 0
        self.start = None
        self.phi = 0
        self.omega = 0
        self.combined = None
        self.records = []
        self.last_end = None
        self.slot = None


class Slot:
    def __init__(self):
        self.state = "empty"
        self.frame = None
        self.released = None
        self.remaining = 0


class Estimator:
    """One sts_che copy, stepped once per clk cycle with its aligned inputs."""

    def __init__(self, lags=LAGS, strict=True):
        self.lags = lags
        self.strict = strict
        self.registers = dict(RESET_VALUES)
        self.correlator = Correlator(lags)
        self.cycle = 0
        self.packet = None
        self.next_number = 0
        self.slots = [Slot(), Slot()]
        self.streaming = None
        self.overrun = False
        self.ignored = 0
        self.excess = 0
        self.lost = 0
        self.dropped = 0
        self.frames = []
        self.packets = []

    # Registers

    def write(self, index, value):
        if index in WRITE_MASKS:
            self.registers[index] = value & WRITE_MASKS[index]
        elif index == COUNTS:
            for shift in (0, 8, 16, 24):
                if (value >> shift) & 0xFF:
                    self._clear_count(shift)

    def read(self, index):
        """Register value as software reads it. LATENCY is not modelled (None)."""
        if index == ID:
            return ID_VALUE
        if index in self.registers:
            return self.registers[index]
        if index == STATUS:
            return self._status()
        if index == COUNTS:
            return self.counts()
        if index == LATENCY:
            return None
        return 0

    def _status(self):
        packet = self.packet
        state = packet.state if packet is not None else "idle"
        word = self.next_number << 8
        if state in ("collect", "integrity"):
            word |= 1
        if state == "integrity":
            word |= 2
        for index, slot in enumerate(self.slots):
            if slot.state in ("ready", "streaming"):
                word |= 1 << (3 + index)
        return word

    def _clear_count(self, shift):
        name = {0: "ignored", 8: "excess", 16: "lost", 24: "dropped"}[shift]
        setattr(self, name, 0)

    def counts(self):
        fields = (self.ignored, self.excess, self.lost, self.dropped)
        word = 0
        for position, value in enumerate(fields):
            word |= min(value, 255) << (8 * position)
        return word

    def _sampled_config(self):
        segments = self.registers[SEGMENTS]
        if segments == 0 or segments > MAX_SEGMENTS:
            segments = MAX_SEGMENTS
        threshold_a = self.registers[THRESHOLD_A]
        thresholds = (threshold_a & 0xFFFF, threshold_a >> 16, self.registers[THRESHOLD_B])
        loop = self.registers[LOOP]
        return segments, thresholds, loop & 0xF, (loop >> 8) & 0xF

    # Cycle

    def step(self, packet_sync, segment_sync, pulse, polarity,
             sample_i, sample_q, readout_ready=1):
        t = self.cycle
        self._advance_packet(t)
        self._advance_readout(t, readout_ready)

        if packet_sync and self.registers[CONTROL] & 1:
            self._packet_sync(t)
        if segment_sync:
            self._segment_sync(t)

        packet = self.packet
        if packet is not None and (t - packet.origin) % 2 == 0:
            self.correlator.shift_window(slot_value(pulse, polarity))
        if packet is not None and packet.start is not None:
            offset = t - packet.start
            self.correlator.accumulate(offset % 2, lanes(sample_i), lanes(sample_q))
            if offset == SEGMENT_CYCLES - 1:
                packet.start = None
                self._segment_end(t, packet)

        self.cycle += 1

    # Packet and segment syncs

    def _packet_sync(self, t):
        old = self.packet
        if old is not None:
            self._check_packet_sync(t, old)
            if old.state == "collect":
                self.dropped += 1
                if old.slot is not None:
                    self.slots[old.slot] = Slot()
            elif old.state == "integrity":
                self._release(t, old, may_be_cut=True)

        segments, thresholds, k1, k2 = self._sampled_config()
        self.packet = Packet(self.next_number, t, segments, thresholds, k1, k2)
        self.packets.append(self.packet)
        self.next_number = (self.next_number + 1) & 0xFF
        self.correlator.clear_window()

    def _check_packet_sync(self, t, old):
        if not self.strict or old.last_end is None:
            return
        distance = t - old.last_end
        if old.state == "collect" and distance < COLLECT_LIMIT:
            return
        if old.state != "idle" and CUT_FIRST <= distance <= cut_last(old.segments, self.lags):
            return
        if old.state == "idle" and distance > complete_after(old.segments, self.lags):
            return
        raise UncertainTiming(f"packet sync at cycle {t}, {distance} cycles after "
                              f"packet {old.number} ended its last segment")

    def _segment_sync(self, t):
        packet = self.packet
        if packet is None or packet.state == "idle":
            self._check_segment_sync(t, packet)
            return
        if packet.accepted >= packet.segments:
            self._check_segment_sync(t, packet)
            self.excess += 1
        elif packet.start is not None or (t - packet.origin) % 2:
            self.ignored += 1
        else:
            packet.accepted += 1
            packet.start = t
            self.correlator.start_segment()

    def _check_segment_sync(self, t, packet):
        if not self.strict or packet is None or packet.last_end is None:
            return
        distance = t - packet.last_end
        if distance < COLLECT_LIMIT or distance > complete_after(packet.segments, self.lags):
            return
        raise UncertainTiming(f"segment sync at cycle {t}, {distance} cycles after "
                              f"packet {packet.number} ended its last segment")

    # Tracking

    def _segment_end(self, t, packet):
        x = self.correlator.dump()
        if packet.combined is None:
            c = [(0, 0)] * self.lags
        else:
            c = packet.combined
        update = track_segment(x, c, packet.phi, packet.omega,
                               packet.thresholds, packet.k1, packet.k2)
        packet.phi = update["phi"]
        packet.omega = update["omega"]
        packet.combined = update["combined"]
        packet.records.append({"x": x, "theta": update["theta"], "key": update["key"],
                               "weight": update["weight"], "rho": update["rho"],
                               "cos": update["cos"], "sin": update["sin"]})
        if len(packet.records) == packet.segments:
            packet.last_end = t
            self._claim(packet)

    def _claim(self, packet):
        for index, slot in enumerate(self.slots):
            if slot.state == "empty":
                break
        else:
            index = next(i for i, slot in enumerate(self.slots) if slot.state == "ready")
            self.lost += 1
            self.overrun = True
        slot = Slot()
        slot.state = "filling"
        self.slots[index] = slot
        packet.slot = index

    def _advance_packet(self, t):
        packet = self.packet
        if packet is None or packet.last_end is None:
            return
        if packet.state == "collect" and t >= packet.last_end + UPDATE_DONE:
            packet.state = "integrity"
        done = packet.last_end + UPDATE_DONE + integrity_cycles(packet.segments, self.lags)
        if packet.state == "integrity" and t >= done:
            self._release(t, packet, may_be_cut=False)

    # Integrity pass and readout

    def _release(self, t, packet, may_be_cut):
        results = [integrity_word(record["x"], packet.combined, record["rho"])
                   for record in packet.records]
        slot = self.slots[packet.slot]
        slot.state = "ready"
        slot.released = t
        slot.frame = (packet.number, packet.segments, packet.combined, results, may_be_cut)
        packet.state = "idle"

    def _advance_readout(self, t, ready):
        if self.streaming is not None:
            slot = self.slots[self.streaming]
            if ready:
                slot.remaining -= 1
            if slot.remaining == 0:
                self.slots[self.streaming] = Slot()
                self.streaming = None
        if self.streaming is None:
            waiting = [i for i, slot in enumerate(self.slots) if slot.state == "ready"]
            if waiting:
                index = min(waiting, key=lambda i: self.slots[i].released)
                slot = self.slots[index]
                number, segments, combined, results, may_be_cut = slot.frame
                words = frame_words(number, segments, combined, results, self.overrun)
                self.overrun = False
                self.frames.append(Frame(words, may_be_cut))
                slot.state = "streaming"
                slot.remaining = len(words)
                self.streaming = index

    def finish(self):
        """Checks that the stimulus ran long enough for every frame to leave."""
        packet = self.packet
        t = self.cycle
        if packet is not None and packet.last_end is not None and packet.state != "idle":
            raise UncertainTiming(f"stimulus ends at cycle {t} before packet "
                                  f"{packet.number} has finished its integrity pass")
        if packet is not None and packet.last_end is not None and self.strict:
            if t - packet.last_end <= complete_after(packet.segments, self.lags):
                raise UncertainTiming(f"stimulus ends at cycle {t}, too close to "
                                      f"packet {packet.number}")
        if self.streaming is not None or any(s.state == "ready" for s in self.slots):
            raise UncertainTiming(f"stimulus ends at cycle {t} with a frame still to stream")


# Case files

def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append((int(line, 16), len(line)))
    return values


def run_files(stem, lags=LAGS, copies=1):
    """Runs the model on <stem>.regs and <stem>.stim. Returns one Estimator a copy."""
    estimators = [Estimator(lags) for _ in range(copies)]
    for value, digits in read_hex_lines(stem + ".regs"):
        if value == (1 << 4 * digits) - 1:
            break
        for estimator in estimators:
            estimator.write(value >> 32, value & 0xFFFFFFFF)
    for value, digits in read_hex_lines(stem + ".stim"):
        if value == (1 << 4 * digits) - 1:
            break
        syncs = value >> (48 * copies)
        for copy, estimator in enumerate(estimators):
            bus = value >> (48 * copy)
            estimator.step((syncs >> 3) & 1, (syncs >> 2) & 1, (syncs >> 1) & 1,
                           syncs & 1, bus & 0xFFFFFF, (bus >> 24) & 0xFFFFFF)
    for estimator in estimators:
        estimator.finish()
    return estimators
