#!/usr/bin/env python3
"""Error and phase-difference vectors of the tap arithmetic bench.

Every X meets real and imaginary values of Y, so that z = X * conj(Y) lands on
every sector boundary.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from arithmetic import to_unsigned  # noqa: E402
from tap_engine import cma_error, phase_difference, radius_error  # noqa: E402

PARTNERS = ((1, 0), (0, 1), (-1, 0), (0, -1), (63, 0), (0, -63), (-64, 0), (-64, -64), (5, -3), (63, 63))


def cases(seed):
    rng = random.Random(seed)
    values = [(i, q) for i in range(-64, 64) for q in range(-64, 64)]
    for index, x_value in enumerate(values):
        y_value = PARTNERS[index % len(PARTNERS)]
        yield x_value, y_value, index % 2
        yield y_value, x_value, (index + 1) % 2
    for _ in range(60000):
        x_value = (rng.randint(-64, 63), rng.randint(-64, 63))
        y_value = (rng.randint(-64, 63), rng.randint(-64, 63))
        yield x_value, y_value, rng.randrange(2)


def main():
    path = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    count = 0
    nonzero = 0
    with open(path, "w") as handle:
        for x_value, y_value, cma in cases(seed):
            if cma:
                errors = cma_error(x_value) + cma_error(y_value)
            else:
                errors = radius_error(x_value) + radius_error(y_value)
            difference = phase_difference(x_value, y_value)
            nonzero += difference != 0
            word = 0
            for position, part in enumerate(x_value + y_value):
                word |= to_unsigned(part, 7) << (7 * position)
            error_word = 0
            for position, part in enumerate(errors):
                error_word |= to_unsigned(part, 20) << (20 * position)
            handle.write("%x %x %x %x\n" % (word, cma, error_word, to_unsigned(difference, 5)))
            count += 1
    print("%d cases, %d with a nonzero phase difference" % (count, nonzero))


if __name__ == "__main__":
    main()
