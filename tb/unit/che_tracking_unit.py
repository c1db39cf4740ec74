#!/usr/bin/env python3
"""Runs che_tracking alone in Verilator and compares it with the reference model."""

import argparse
import cmath
import math
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import che_model as model  # noqa: E402

SOURCES = [
    "tb/unit/che_tracking_unit_tb.sv",
    "tb/cells/sg13g2_slgcp_1.v",
    "rtl/che_clock_gate.sv",
    "rtl/che_compressor.sv",
    "rtl/che_multiplier.sv",
    "rtl/che_cordic.sv",
    "rtl/che_loop.sv",
    "rtl/che_integrity.sv",
    "rtl/che_tracking.sv",
]

NO_ABORT = 64


class Case:
    def __init__(self, name, lags, segments, seed, slot=0, amplitude=900.0,
                 zero_segments=(), full_scale=(), stop=None, check_stop=0):
        self.name = name
        self.lags = lags
        self.segments = segments
        self.seed = seed
        self.slot = slot
        self.amplitude = amplitude
        self.zero_segments = zero_segments
        self.full_scale = full_scale
        self.stop = stop
        self.check_stop = check_stop


CASES = [
    Case("long_packet", 64, 64, 1, amplitude=1400.0, full_scale=(9, 40)),
    Case("cut_packets", 64, 6, 2, slot=1, stop=(2, 95), check_stop=150),
    Case("cut_pass1", 64, 4, 3, stop=(1, 20), zero_segments=(2,)),
    Case("lags48", 48, 9, 4, slot=1, zero_segments=(0, 4)),
    Case("lags56", 56, 5, 5, amplitude=300.0),
    Case("cut_rotation", 64, 4, 6, stop=(1, 66), check_stop=115),
    Case("cut_last_write", 64, 5, 7, slot=1, stop=(3, 109), check_stop=114),
]


def make_segments(case):
    """Segment CIRs: one channel turning by a drifting phase, with noise."""
    rng = random.Random(case.seed)
    taps = []
    for k in range(case.lags):
        size = case.amplitude * math.exp(-k / 9.0) * rng.uniform(0.2, 1.0)
        taps.append(cmath.rect(size, rng.uniform(0, 2 * math.pi)))
    drift = rng.uniform(-0.03, 0.03)
    phase = rng.uniform(0, 2 * math.pi)
    segments = []
    for s in range(case.segments):
        phase += 2 * math.pi * drift + rng.gauss(0, 0.02)
        turn = cmath.exp(1j * phase)
        cir = []
        for k in range(case.lags):
            value = taps[k] * turn
            if s in case.full_scale:
                cir.append((rng.choice((-2048, 2047)), rng.choice((-2048, 2047))))
            elif s in case.zero_segments:
                cir.append((0, 0))
            else:
                cir.append((model.sat12(round(value.real + rng.gauss(0, 20))),
                            model.sat12(round(value.imag + rng.gauss(0, 20)))))
        segments.append(cir)
    return segments


def run_model(case, segments, thresholds, k1, k2):
    combined = [(0, 0)] * case.lags
    phi = omega = 0
    records = []
    for x in segments:
        update = model.track_segment(x, combined, phi, omega, thresholds, k1, k2)
        phi, omega, combined = update["phi"], update["omega"], update["combined"]
        records.append(update)
    results = [model.integrity_word(x, combined, record["rho"])
               for x, record in zip(segments, records)]
    return records, combined, results


def pick_thresholds(case, segments, rng):
    """One threshold low enough for the loop to run, the others anywhere."""
    records, _, _ = run_model(case, segments, (0, 0, 0), 1, 3)
    keys = sorted(record["key"] for record in records if record["key"])
    if not keys:
        return (1, 2, 3)
    thresholds = [keys[len(keys) // 8], keys[len(keys) // 2], rng.choice(keys)]
    rng.shuffle(thresholds)
    return tuple(thresholds)


def write_case(case, folder, segments, thresholds, k1, k2):
    folder.mkdir(parents=True, exist_ok=True)
    stop_segment, stop_cycle = case.stop if case.stop else (NO_ABORT, 0)
    settings = [k1, k2, *thresholds, case.segments, case.slot,
                stop_segment, stop_cycle, case.check_stop]
    (folder / "settings.hex").write_text("".join(f"{value:08x}\n" for value in settings))
    lines = []
    for s in range(64):
        for i in range(32):
            word = 0
            if s < len(segments) and i < case.lags // 2:
                word = model.segment_words(segments[s][2 * i:2 * i + 2], 0, 0, 0, 0)[0]
                word &= (1 << 48) - 1
            lines.append(f"{word:012x}\n")
    (folder / "taps.hex").write_text("".join(lines))


def build(lags, folder):
    binary = folder / "obj" / "Vche_tracking_unit_tb"
    binary.parent.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "che_tracking_unit_tb", f"-GLAGS={lags}",
               "--Mdir", str(folder / "obj"), "-o", binary.name]
    command += [str(ROOT / source) for source in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return binary


def read_result(path):
    result = {"latency": {}, "combined": {}, "segment": {}}
    for line in path.read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "latency":
            result["latency"][int(fields[1])] = int(fields[2])
        elif fields[0] == "combined":
            result["combined"][int(fields[1])] = (int(fields[2], 16), int(fields[3], 16))
        elif fields[0] == "segment":
            result["segment"][(int(fields[1]), int(fields[2]))] = int(fields[3], 16)
        else:
            result[fields[0]] = int(fields[1])
    return result


def check(case, result, segments, thresholds, k1, k2):
    misses = []
    pairs = case.lags // 2
    records, combined, results = run_model(case, segments, thresholds, k1, k2)

    def expect(what, got, wanted):
        if got != wanted:
            misses.append(f"{what}: got {got:#x}, expected {wanted:#x}")

    # Timing
    if result["done"] != case.segments:
        misses.append(f"segment_done seen {result['done']} times, expected {case.segments}")
    for s, latency in result["latency"].items():
        if latency != 2 * pairs + 45:
            misses.append(f"segment {s} latency {latency}, expected {2 * pairs + 45}")
    if result["busy_at_start"]:
        misses.append("busy at a segment or integrity start")

    # Segment SRAM words
    for s, record in enumerate(records):
        words = model.segment_words(segments[s], record["theta"], record["key"],
                                    record["weight"], record["rho"])
        for i, word in enumerate(words):
            got = result["segment"][(s // 16, 32 * (s % 16) + i)]
            expect(f"segment {s} word {i}", got, word)

    # Final combined CIR in the slot
    base = 64 + 64 * case.slot
    for i in range(pairs):
        even, odd = result["combined"][base + i]
        expect(f"final tap {2 * i}", even, model.combined_word(*combined[2 * i]))
        expect(f"final tap {2 * i + 1}", odd, model.combined_word(*combined[2 * i + 1]))

    # Integrity results, all or the ones written before the abort
    written = case.segments if not case.check_stop else result["checked"]
    if result["after_abort"]:
        misses.append(f"{result['after_abort']} SRAM accesses after an abort")
    if case.check_stop:
        if result["writes"] != result["checked"]:
            misses.append(f"{result['writes']} result words written, checked says {result['checked']}")
    else:
        if result["checked"] != case.segments:
            misses.append(f"checked {result['checked']}, expected {case.segments}")
        if result["integrity_cycles"] != case.segments * (pairs + 25) + 1:
            misses.append(f"integrity pass took {result['integrity_cycles']} cycles")
    for s in range(case.segments):
        got = result["combined"][base + 32 + s // 2][s % 2]
        if s < written:
            expect(f"integrity word {s}", got, results[s])
        elif got >> 16 != 0xDEAD:
            misses.append(f"integrity word {s} written after the abort")
    return misses, records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "unit" / "tracking"))
    parser.add_argument("--case", action="append", help="run only these cases")
    arguments = parser.parse_args()
    build_root = pathlib.Path(arguments.build).resolve()

    binaries = {}
    failed = 0
    for case in CASES:
        if arguments.case and case.name not in arguments.case:
            continue
        rng = random.Random(case.seed + 100)
        segments = make_segments(case)
        thresholds = pick_thresholds(case, segments, rng)
        k1 = rng.randint(0, 4)
        k2 = rng.randint(k1, 8)
        folder = build_root / case.name
        write_case(case, folder, segments, thresholds, k1, k2)
        if case.lags not in binaries:
            binaries[case.lags] = build(case.lags, build_root / f"lags{case.lags}")
        subprocess.run([str(binaries[case.lags])], check=True,
                       cwd=folder, stdout=subprocess.DEVNULL)
        result = read_result(folder / "result.txt")
        misses, records = check(case, result, segments, thresholds, k1, k2)
        weights = [record["weight"] for record in records]
        summary = (f"{case.name}: LAGS {case.lags}, {case.segments} segments, latency "
                   f"{sorted(set(result['latency'].values()))}, checked {result['checked']}, "
                   f"weights {min(weights)} to {max(weights)}")
        if misses:
            failed += 1
            print(f"FAIL {summary}")
            for miss in misses[:20]:
                print(f"  {miss}")
        else:
            print(f"PASS {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
