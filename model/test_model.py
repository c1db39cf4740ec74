"""Unit checks of the reference model."""

import math
import pathlib
import random

import che_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

# Largest error of the vectoring CORDIC over every normalized input, found by
# sweeping all of them once (12.7 LSB of a 16-bit turn).
ANGLE_TOLERANCE = 13


def turn_error(angle, reference):
    return abs((angle - reference + 32768) % 65536 - 32768)


def test_angle_table():
    for i, value in enumerate(model.ANGLE_TABLE):
        assert value == round(65536 * math.atan(2.0 ** -i) / (2 * math.pi))


def test_rne_ties_to_even():
    cases = {(1, 1): 0, (3, 1): 2, (-1, 1): 0, (-3, 1): -2, (5, 2): 1,
             (6, 2): 2, (10, 2): 2, (-6, 2): -2, (-10, 2): -2, (7, 2): 2,
             (255, 9): 0, (256, 9): 0, (768, 9): 2, (-768, 9): -2}
    for (value, shift), expected in cases.items():
        assert model.rne(value, shift) == expected, (value, shift)


def test_normalize_range():
    rng = random.Random(1)
    for _ in range(2000):
        pr = rng.randint(-(1 << 34), (1 << 34) - 1) >> rng.randint(0, 33)
        pi = rng.randint(-(1 << 34), (1 << 34) - 1) >> rng.randint(0, 33)
        normal = model.normalize(pr, pi)
        if normal is None:
            assert pr in (0, -1) and pi in (0, -1)
            continue
        sh, x, y = normal
        assert -12 <= sh <= 21
        assert max(model.nb(x), model.nb(y)) == 13


def test_vectoring_angle():
    rng = random.Random(2)
    for _ in range(5000):
        x = rng.randint(-8192, 8191)
        y = rng.randint(-8192, 8191)
        if max(model.nb(x), model.nb(y)) != 13:
            continue
        theta, m = model.vectoring(x, y)
        reference = math.atan2(y, x) / (2 * math.pi) * 65536
        assert turn_error(theta, reference) <= ANGLE_TOLERANCE, (x, y, theta)
        assert 6745 - 16 <= m <= 19079 + 16


def test_rotation_against_cos_sin():
    # The start value 19860 gives an amplitude of 511, so we compare with 511 cos.
    for rho in range(65536):
        cos, sin = model.rotation(rho)
        angle = 2 * math.pi * rho / 65536
        assert -511 <= cos <= 511 and -511 <= sin <= 511
        assert abs(cos - 511 * math.cos(angle)) <= 1.5, rho
        assert abs(sin - 511 * math.sin(angle)) <= 1.5, rho


def test_saturation_at_2048():
    chips = [-32] * 512
    slots = [-1] * 71
    cir = model.correlate(chips, chips, slots)
    assert cir == [(2047, 2047)] * model.LAGS

    slots[7 + 20] = 0
    cir = model.correlate(chips, chips, slots)
    assert cir[0] == (2016, 2016)
    assert cir[8 * 7] == (2016, 2016)


def test_correlator_cycles_match_definition():
    rng = random.Random(3)
    slots = [rng.choice((1, -1, 0)) for _ in range(71)]
    chips_i = [rng.randint(-32, 31) for _ in range(512)]
    chips_q = [rng.randint(-32, 31) for _ in range(512)]
    correlator = model.Correlator()
    for p in slots[:7]:
        correlator.shift_window(p)
    correlator.start_segment()
    for u in range(model.SEGMENT_CYCLES):
        if u % 2 == 0:
            correlator.shift_window(slots[7 + u // 2])
        correlator.accumulate(u % 2, chips_i[4 * u:4 * u + 4], chips_q[4 * u:4 * u + 4])
    assert correlator.dump() == model.correlate(chips_i, chips_q, slots)


def test_zero_phasor():
    for pr, pi in ((0, 0), (-1, -1), (0, -1), (-1, 0)):
        assert model.normalize(pr, pi) is None
        assert model.measure(pr, pi) == (0, 0)
    assert model.weight(0, (0, 0, 0)) == 0

    phi, omega, rho = model.loop_update(0x123456, 0x000400, 0x7000, 0, 1, 3)
    assert (phi, omega, rho) == (0x123856, 0x000400, 0x1238)
    x = [(0, 0)] * model.LAGS
    assert model.integrity_word(x, x, 0x1238) == (-0x1238) & 0xFFFF


def test_first_segment_rotation():
    x = [(100, -50)] * model.LAGS
    update = model.track_segment(x, [(0, 0)] * model.LAGS, 0, 0, (0, 0, 0), 1, 3)
    assert (update["theta"], update["key"], update["weight"], update["rho"]) == (0, 0, 0, 0)
    assert (update["cos"], update["sin"]) == (511, 0)
    assert update["combined"][0] == (model.rne(100 * 511, 9), model.rne(-50 * 511, 9))


def test_key_grows_with_magnitude():
    keys = []
    for exponent in range(2, 34):
        for mantissa in (1.0, 1.25, 1.5, 1.75):
            magnitude = int(mantissa * 2 ** exponent)
            keys.append(model.measure(magnitude, magnitude // 3)[1])
    assert keys == sorted(keys)
    assert len(set(keys)) == len(keys)

    small = model.measure(3 << 18, 0)
    large = model.measure(3 << 28, 0)
    assert small[0] == large[0]
    assert large[1] - small[1] == 10 * 1024


def test_key_stands_for_magnitude():
    rng = random.Random(4)
    for _ in range(1000):
        pr = rng.randint(-(1 << 33), 1 << 33) >> rng.randint(0, 30)
        pi = rng.randint(-(1 << 33), 1 << 33) >> rng.randint(0, 30)
        if abs(pr) < 64 and abs(pi) < 64:
            continue
        key = model.measure(pr, pi)[1]
        value = (1 + (key % 1024) / 1024) * 2 ** (key // 1024 - 2)
        assert abs(value / (1.6468 * math.hypot(pr, pi)) - 1) < 0.01, (pr, pi, key)


def test_weight_counts_thresholds_reached():
    assert model.weight(5000, (6000, 4000, 5000)) == 2
    assert model.weight(5000, (5001, 6000, 7000)) == 0
    assert model.weight(5000, (0, 0, 0)) == 3


def test_sequencer_counts():
    estimator = model.Estimator()
    estimator.write(model.SEGMENTS, 2)
    estimator.write(model.CONTROL, 1)
    syncs = {3: (0, 1), 10: (1, 0), 11: (0, 1), 12: (0, 1), 20: (0, 1),
             150: (0, 1), 200: (0, 1), 300: (1, 0)}
    for t in range(400):
        packet_sync, segment_sync = syncs.get(t, (0, 0))
        estimator.step(packet_sync, segment_sync, 1, 0, 0, 0)
    assert estimator.counts() == 0x01000102
    assert estimator.frames == []


def test_edges_case_reproduces():
    stem = str(CASES / "edges")
    estimator, = model.run_files(stem)
    expected = [value for value, _ in model.read_hex_lines(stem + ".frames")][:-1]
    words = [(frame.may_be_cut << 33) | ((index == len(frame.words) - 1) << 32) | word
             for frame in estimator.frames for index, word in enumerate(frame.words)]
    assert words == expected
    counts = model.read_hex_lines(stem + ".counts")[0][0]
    assert estimator.counts() == counts
