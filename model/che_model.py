"""Bit-exact reference model of the STS channel estimator (sts_che)."""

LAGS = 64
SEGMENT_CYCLES = 128
WINDOW = 8
MAX_SEGMENTS = 64

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81,
               41, 20, 10, 5, 3, 1, 1, 0)
ROTATION_START = 19860


# Integer helpers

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

def header_word(number, segments, checked, overrun=False, aborted=False):
    word = (number & 0xFF) << 24 | (segments & 0x7F) << 16 | (checked & 0x7F) << 8
    if checked == segments:
        word |= 1 << 7
    if overrun:
        word |= 1 << 6
    if aborted:
        word |= 1 << 5
    return word


def aborted_word(number):
    return (number & 0xFF) << 24 | 1 << 5


def frame_words(number, segments, combined, results, overrun=False):
    words = [header_word(number, segments, len(results), overrun)]
    words += [combined_word(ci, cq) for ci, cq in combined]
    words += results
    return words
