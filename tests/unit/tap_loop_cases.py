#!/usr/bin/env python3
"""Closed-loop vectors of the tap engine from the reference model's tap engine
and FIR on a rotated, noisy 16QAM channel.

A line holds the slot 1 valid bit and samples of one cycle and the
accumulators that the model holds after it.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from arithmetic import pack_slot, to_unsigned  # noqa: E402
from channel import Channel  # noqa: E402
from fir import equalize  # noqa: E402
from tap_engine import TapEngine, nearest_radius  # noqa: E402

STEP_ACQUISITION = 6
STEP_TRACKING = 8
ACQUISITION_LENGTH = 1500
CYCLES = 5000


def identity():
    taps = [(0, 0)] * 8
    taps[0] = (65536, 0)
    taps[6] = (65536, 0)
    return taps


def main():
    path = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    channel = Channel(seed, theta=30.0, phi=20.0, frequency=0.02, noise=2.0)
    engine = TapEngine(identity(), STEP_ACQUISITION, STEP_TRACKING, ACQUISITION_LENGTH, False)
    spread = []
    with open(path, "w") as handle:
        for cycle in range(CYCLES):
            valid = rng.random() < 0.9
            word = 0
            if valid:
                slot = channel.cycle()[1]
                symbol = equalize(engine.taps(), slot)
                engine.judge(cycle, symbol, slot)
                word = pack_slot(slot)
                for value in symbol:
                    power = value[0] ** 2 + value[1] ** 2
                    spread.append(abs(power - nearest_radius(power)))
            engine.clock(cycle)
            acc_word = 0
            for index, value in enumerate(engine.registers()):
                acc_word |= to_unsigned(value, 18) << (18 * index)
            handle.write("%x %x %x\n" % (int(valid), word, acc_word))
    early = sum(spread[:400]) / 400
    late = sum(spread[-400:]) / 400
    print("%d cycles; mean distance to the nearest ring %.0f at the start, %.0f at the end" % (CYCLES, early, late))


if __name__ == "__main__":
    main()
