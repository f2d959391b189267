#!/usr/bin/env python3

import argparse
import math
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from arithmetic import Slot, pack_complex, unpack_complex, unpack_slot  # noqa: E402
from fir import equalize  # noqa: E402
from test_phases import TestPhases  # noqa: E402

SOURCES = [
    "rtl/pdcr_slice.v",
    "rtl/pdcr_slice_control.v",
    "rtl/pdcr_butterfly_fir.v",
    "rtl/pdcr_test_phase.v",
    "rtl/pdcr_window_sum.v",
    "rtl/pdcr_phase_fifo.v",
    "rtl/pdcr_derotator.v",
    "rtl/pdcr_hist_ram.v",
    "rtl/pdcr_clock_gate.v",
    "rtl/sram/fakeregfile_64x64.v",
    "tests/models/ICGx1_ASAP7_75t_L.v",
]

# pin-to-pin latencies of the slice, in cycles
EQ_LATENCY = 5
WSUM_LATENCY = 11
SYM_LATENCY = 13
START_OFFSET = 7
KILL_OFFSET = 2


def build(phases, build_dir):
    folder = os.path.join(build_dir, "obj_p%d" % phases)
    command = [
        "verilator", "--cc", "--exe", "--build", "-j", "4", "-O2",
        "--top-module", "pdcr_slice", "-GTEST_PHASES=%d" % phases,
        "-Mdir", folder, "-Wno-fatal", "-Wno-LATCH",
        os.path.join(ROOT, "tests/unit/slice_bench.cpp"),
    ] + [os.path.join(ROOT, name) for name in SOURCES]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(folder, "Vpdcr_slice")


# stimulus

def qam_level(rng):
    return 16 * rng.choice((-3, -1, 1, 3))


def clip7(value):
    return max(-64, min(63, value))


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.rows = []
        self.window = 32
        self.taps = self.rotation_taps(0.0)
        self.angle = 0.0

    def rotation_taps(self, angle, noise=0):
        rng = self.rng
        c = int(round(256 * math.cos(angle)))
        s = int(round(256 * math.sin(angle)))
        taps = [(0, 0)] * 8
        taps[0] = (c, s)
        taps[6] = (c, s)
        taps = [(max(-512, min(511, t[0] + rng.randint(-noise, noise))),
                 max(-512, min(511, t[1] + rng.randint(-noise, noise)))) for t in taps]
        return taps

    def random_taps(self):
        return [(self.rng.randint(-512, 511), self.rng.randint(-512, 511)) for _ in range(8)]

    def sample(self, kind):
        rng = self.rng
        if kind == "zero":
            return (0, 0)
        if kind == "random":
            return (rng.randint(-64, 63), rng.randint(-64, 63))
        if kind == "edge":
            return (rng.choice((-64, -63, 63, -64)), rng.choice((-64, 63, 0, -1)))
        value = (qam_level(rng) + rng.randint(-6, 6), qam_level(rng) + rng.randint(-6, 6))
        if rng.random() < 0.03:
            value = (-64, value[1])
        if rng.random() < 0.03:
            value = (value[0], -64)
        return (clip7(value[0]), clip7(value[1]))

    def slot(self, kind):
        return Slot(x0=self.sample(kind), x1=self.sample(kind), y0=self.sample(kind), y1=self.sample(kind))

    def run(self, cycles, valid=1.0, kind="qam", start_at=None, window=None, tap_mode=None, reset=False):
        for k in range(cycles):
            is_valid = 1 if self.rng.random() < valid else 0
            if tap_mode == "random":
                self.taps = self.random_taps()
            elif tap_mode == "drift" and k % 7 == 0:
                self.angle += 0.05
                self.taps = self.rotation_taps(self.angle, noise=20)
            start = 1 if start_at == k else 0
            if start and window is not None:
                self.window = window
            samples = self.slot(kind) if is_valid else self.slot("random")
            self.rows.append((0 if reset else 1, is_valid, samples, list(self.taps), start, self.window))

    def write(self, path):
        with open(path, "w") as out:
            for reset_n, valid, slot, taps, start, window in self.rows:
                samples = 0
                for index, value in enumerate((slot.x0, slot.y0, slot.x1, slot.y1)):
                    samples |= pack_complex(value, 7) << (14 * index)
                tap_word = 0
                for index, tap in enumerate(taps):
                    tap_word |= pack_complex(tap, 10) << (20 * index)
                out.write("%d %d %014x %040x %d %d\n" % (reset_n, valid, samples, tap_word, start, window))


def scenario(rng, phases, length):
    stimulus = Stimulus(rng)
    stimulus.run(6, valid=0.0, reset=True)
    stimulus.run(4, valid=0.0)
    stimulus.run(40, valid=0.8)
    # first start with the default window, steady traffic
    stimulus.run(300 * length, start_at=5, window=32, tap_mode="drift")
    # restart in mid-stream with the largest window and valid gaps
    stimulus.run(200 * length, valid=0.6, start_at=3, window=60, tap_mode="drift")
    stimulus.run(60, valid=0.0)
    stimulus.run(150 * length, valid=0.9, tap_mode="drift")
    # smallest window, full-scale distances for longer than a window
    stimulus.run(40, start_at=0, window=24)
    stimulus.run(130, kind="zero")
    stimulus.run(100 * length)
    # a restart before the previous fill has ended
    stimulus.run(15, start_at=2, window=60)
    stimulus.run(200 * length, valid=0.85, start_at=0, window=60, kind="qam")
    stimulus.run(90, kind="zero")
    stimulus.run(30, kind="qam")
    stimulus.run(20, valid=0.0)
    # a restart while samples are held back
    stimulus.run(30, valid=0.0, start_at=10, window=24)
    stimulus.run(150 * length, valid=0.7, kind="edge", tap_mode="random")
    # saturating products with random taps and inputs
    stimulus.run(150 * length, start_at=1, window=24, kind="random", tap_mode="random")
    stimulus.run(150 * length, valid=0.95, start_at=0, window=30, kind="qam", tap_mode="drift")
    # a reset in a quiet period, traffic without a start, then a new start
    stimulus.run(120, valid=0.0)
    stimulus.run(4, valid=0.0, reset=True)
    stimulus.run(4, valid=0.0)
    stimulus.run(120, valid=0.9, kind="qam")
    stimulus.run(200 * length, valid=0.9, start_at=20, window=26, tap_mode="drift")
    stimulus.run(80, valid=0.0)
    return stimulus


# check

class Log:
    def __init__(self, path, phases):
        self.rows = []
        sum_bits = 50 // phases + 7
        with open(path) as source:
            for line in source:
                f = line.split()
                row = {
                    "cycle": int(f[0]),
                    "reset_n": int(f[1]),
                    "valid": int(f[2]),
                    "samples": int(f[3], 16),
                    "taps": int(f[4], 16),
                    "start": int(f[5]),
                    "window": int(f[6]),
                    "phase_valid": int(f[7]),
                    "phase": int(f[8]),
                    "eq_valid": int(f[9]),
                    "eq": int(f[10], 16),
                    "wsum_valid": int(f[11]),
                    "wsum": int(f[12], 16),
                    "sym_valid": int(f[13]),
                    "sym": int(f[14], 16),
                    "scan_out": int(f[15]),
                }
                row["sums"] = tuple((row["wsum"] >> (sum_bits * p)) & ((1 << sum_bits) - 1)
                                    for p in range(phases))
                self.rows.append(row)


def unpack_taps(word):
    return [unpack_complex(word >> (20 * index), 10) for index in range(8)]


def unpack_eq(word):
    return (unpack_complex(word, 7), unpack_complex(word >> 14, 7))


def check(log, phases, figures):
    table = TestPhases(phases)
    index_bits = max(1, (phases - 1).bit_length())
    rows = log.rows
    count = len(rows)
    errors = []

    # reset boundaries: first low cycle of each reset and its release
    resets = []
    for n, row in enumerate(rows):
        if row["reset_n"] == 0 and (n == 0 or rows[n - 1]["reset_n"] == 1):
            resets.append(n)
    releases = [n for n in range(1, count) if rows[n]["reset_n"] == 1 and rows[n - 1]["reset_n"] == 0]
    checked_from = releases[0] + 2

    for r in resets:
        release = min([n for n in releases if n > r] + [count])
        for n in range(max(0, r - 12), min(count, release + 2)):
            if rows[n]["valid"] and rows[n]["reset_n"]:
                raise SystemExit("stimulus presents samples next to a reset at cycle %d" % n)

    def killed_by_reset(origin, cycle):
        return any(origin < r and cycle >= r + 2 for r in resets)

    # equalizer
    expected_eq = {}
    eq_values = {}
    for n, row in enumerate(rows):
        if row["valid"] and row["reset_n"]:
            value = equalize(unpack_taps(row["taps"]), unpack_slot(row["samples"]))
            eq_values[n] = value
            expected_eq[n + EQ_LATENCY] = value
            if any(abs(part) == 63 for pol in value for part in pol):
                figures["saturated"] += 1
            if any(part == -64 for pol in unpack_slot(row["samples"]) for part in pol):
                figures["minus64"] += 1

    # starts and their symbols
    starts = [n for n, row in enumerate(rows) if row["start"] and row["reset_n"]]
    figures["starts"] += len(starts)
    expected_wsum = {}
    wsum_origin = {}
    for k, t in enumerate(starts):
        window = rows[t]["window"]
        limits = [s - START_OFFSET for s in starts[k + 1:k + 2]] + [r for r in resets if r > t][:1] + [count]
        end = min(limits)
        later = [s for s in starts if s > t] + [r for r in resets if r > t]
        kill = min(later) + KILL_OFFSET if later else None
        symbols = [n for n in range(t - START_OFFSET, end) if n in eq_values]
        distances = [table.symbol_distances(eq_values[n]) for n in symbols]
        for m in range(window - 1, len(symbols)):
            cycle = symbols[m] + WSUM_LATENCY
            if kill is not None and cycle >= kill:
                break
            sums = tuple(sum(distances[i][p] for i in range(m - window + 1, m + 1)) for p in range(phases))
            figures["largest_sum"] = max(figures["largest_sum"], max(sums))
            expected_wsum[cycle] = sums
            wsum_origin[cycle] = (k, m)

    # decided phases logged by the bench, mapped to their symbols
    decided = {}
    for n, row in enumerate(rows):
        if row["phase_valid"] and n - 7 in wsum_origin:
            k, m = wsum_origin[n - 7]
            decided[(k, m)] = (row["phase"] & ((1 << index_bits) - 1), row["phase"] >> index_bits)

    expected_sym = {}
    for k, t in enumerate(starts):
        window = rows[t]["window"]
        limits = [s - START_OFFSET for s in starts[k + 1:k + 2]] + [r for r in resets if r > t][:1] + [count]
        end = min(limits)
        later = [s for s in starts if s > t] + [r for r in resets if r > t]
        kill = min(later) + KILL_OFFSET if later else None
        symbols = [n for n in range(t - START_OFFSET, end) if n in eq_values]
        for j in range(window // 2 - 1, len(symbols) - window):
            cycle = symbols[j + window] + SYM_LATENCY
            if kill is not None and cycle >= kill:
                break
            phase = decided.get((k, j + window // 2))
            if phase is None:
                errors.append("no decided phase for symbol %d of the start at %d" % (j, t))
                continue
            x_value, y_value = eq_values[symbols[j]]
            expected_sym[cycle] = (table.derotate(x_value, *phase), table.derotate(y_value, *phase))
            figures["quadrants"].add(phase[1])

    # cycle by cycle
    for n in range(checked_from, count):
        row = rows[n]
        if row["scan_out"] != 0:
            errors.append("cycle %d: scan_out not tied low" % n)
        want = expected_eq.get(n)
        if killed_by_reset(n - EQ_LATENCY, n):
            want = None
        if (want is not None) != bool(row["eq_valid"]):
            errors.append("cycle %d: eq_valid %d, expected %d" % (n, row["eq_valid"], want is not None))
        elif want is not None:
            figures["eq"] += 1
            if unpack_eq(row["eq"]) != want:
                errors.append("cycle %d: eq %s, expected %s" % (n, unpack_eq(row["eq"]), want))
        want = expected_wsum.get(n)
        if (want is not None) != bool(row["wsum_valid"]):
            errors.append("cycle %d: wsum_valid %d, expected %d" % (n, row["wsum_valid"], want is not None))
        elif want is not None:
            figures["wsum"] += 1
            if row["sums"] != want:
                errors.append("cycle %d: wsum %s, expected %s" % (n, row["sums"], want))
        want = expected_sym.get(n)
        if (want is not None) != bool(row["sym_valid"]):
            errors.append("cycle %d: sym_valid %d, expected %d" % (n, row["sym_valid"], want is not None))
        elif want is not None:
            figures["sym"] += 1
            if unpack_eq(row["sym"]) != want:
                errors.append("cycle %d: sym %s, expected %s" % (n, unpack_eq(row["sym"]), want))
        if not row["sym_valid"] and row["sym"] != 0:
            errors.append("cycle %d: sym_data not zero while sym_valid is low" % n)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phases", type=int, nargs="+", default=[10, 8, 9, 11, 12])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length", type=int, default=2)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "slice_rtl"))
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    failed = False
    for phases in arguments.phases:
        binary = build(phases, arguments.build)
        rng = random.Random(arguments.seed * 100 + phases)
        stimulus = scenario(rng, phases, arguments.length)
        stimulus_path = os.path.join(arguments.build, "stimulus_p%d.txt" % phases)
        log_path = os.path.join(arguments.build, "log_p%d.txt" % phases)
        stimulus.write(stimulus_path)
        subprocess.run([binary, stimulus_path, log_path, str(phases), str(arguments.seed)], check=True)
        figures = {"eq": 0, "wsum": 0, "sym": 0, "starts": 0, "saturated": 0, "minus64": 0,
                   "largest_sum": 0, "quadrants": set()}
        errors = check(Log(log_path, phases), phases, figures)
        status = "FAIL" if errors else "PASS"
        print("%s P=%d cycles=%d starts=%d eq=%d wsum=%d sym=%d saturated=%d minus64=%d largest_sum=%d quadrants=%s"
              % (status, phases, len(stimulus.rows), figures["starts"], figures["eq"], figures["wsum"],
                 figures["sym"], figures["saturated"], figures["minus64"], figures["largest_sum"],
                 sorted(figures["quadrants"])))
        for line in errors[:20]:
            print("  " + line)
        if len(errors) > 20:
            print("  ... %d more" % (len(errors) - 20))
        if not figures["eq"] or not figures["wsum"] or not figures["sym"]:
            print("  nothing compared")
            errors.append("empty")
        failed = failed or bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
