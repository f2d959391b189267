#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import stokes_seed  # noqa: E402
from channel import Channel  # noqa: E402

TRACE_MIN = 32
GAP_MIN = 72
RECORD = 4 + stokes_seed.CAPTURE_LENGTH


def channel_block(seed, theta, phi, noise=0.0, gain=1.0):
    generator = random.Random(seed)
    channel = Channel(seed, theta=theta, phi=phi, noise=noise, gain=gain, phase=generator.uniform(0.0, 360.0))
    cap_x = []
    cap_y = []
    for _ in range(stokes_seed.CAPTURE_LENGTH):
        slot = channel.symbol()
        cap_x.append(slot.x0)
        cap_y.append(slot.y0)
    return cap_x, cap_y


def gaussian_block(seed, sigma):
    generator = random.Random(seed)

    def component():
        return max(-64, min(63, math.floor(generator.gauss(0.0, sigma) + 0.5)))

    cap_x = [(component(), component()) for _ in range(stokes_seed.CAPTURE_LENGTH)]
    cap_y = [(component(), component()) for _ in range(stokes_seed.CAPTURE_LENGTH)]
    return cap_x, cap_y


def uniform_block(seed):
    generator = random.Random(seed)

    def component():
        return generator.randint(-64, 63)

    cap_x = [(component(), component()) for _ in range(stokes_seed.CAPTURE_LENGTH)]
    cap_y = [(component(), component()) for _ in range(stokes_seed.CAPTURE_LENGTH)]
    return cap_x, cap_y


def constant_block(x, y):
    return [x] * stokes_seed.CAPTURE_LENGTH, [y] * stokes_seed.CAPTURE_LENGTH


def sparse_block(seed, count):
    generator = random.Random(seed)
    cap_x = [(0, 0)] * stokes_seed.CAPTURE_LENGTH
    cap_y = [(0, 0)] * stokes_seed.CAPTURE_LENGTH
    for _ in range(count):
        n = generator.randrange(stokes_seed.CAPTURE_LENGTH)
        cap_x[n] = (generator.randint(-64, 63), generator.randint(-64, 63))
        cap_y[n] = (generator.randint(-64, 63), generator.randint(-64, 63))
    return cap_x, cap_y


def branches(cap_x, cap_y):
    # which signs and pre-rotations the block exercises
    sums, products = stokes_seed.moments(cap_x, cap_y)
    trace, _, matrix = stokes_seed.scaled_matrix(stokes_seed.covariance(sums, products))
    vector = stokes_seed.power_iteration(matrix)
    theta, phi = stokes_seed.axis_angles(vector)
    signed = vector if vector[0] >= 0 else [-value for value in vector]
    names = set()
    if vector[0] < 0:
        names.add("flip")
    if signed[1] < 0:
        names.add("plane_left_up" if signed[2] >= 0 else "plane_left_down")
    if phi > stokes_seed.QUARTER_TURN:
        names.add("phi_above")
    if phi < -stokes_seed.QUARTER_TURN:
        names.add("phi_below")
    if trace <= 0:
        names.add("trace_not_positive")
    return names


def gap_boundary(cap_x, cap_y):
    # lowest threshold that makes the block fall back
    for gap_min in range(256):
        if stokes_seed.seed(cap_x, cap_y, 0, gap_min)[0]:
            return gap_min
    return None


def cases():
    generator = random.Random(5)
    result = []
    result.append(("jones_30", channel_block(303, 30.0, 0.0), TRACE_MIN, GAP_MIN))
    result.append(("unrotated", channel_block(304, 0.0, 0.0), TRACE_MIN, GAP_MIN))
    for number in range(16):
        theta = generator.uniform(0.0, 90.0)
        phi = generator.uniform(-180.0, 180.0)
        noise = generator.choice((0.0, 3.0, 6.0))
        result.append((f"rotation_{number}", channel_block(400 + number, theta, phi, noise), TRACE_MIN, GAP_MIN))
    result.append(("zero", constant_block((0, 0), (0, 0)), TRACE_MIN, GAP_MIN))
    result.append(("zero_no_thresholds", constant_block((0, 0), (0, 0)), 0, 0))
    result.append(("isotropic_noise", gaussian_block(501, 20.0), TRACE_MIN, GAP_MIN))
    result.append(("quarter_amplitude", channel_block(502, 20.0, 45.0, gain=0.25), TRACE_MIN, GAP_MIN))
    result.append(("uniform_full_scale", uniform_block(503), 0, 0))
    result.append(("constant_minimum", constant_block((-64, -64), (-64, -64)), 0, 0))
    result.append(("constant_mixed", constant_block((-64, 63), (63, -64)), 0, 0))
    result.append(("sparse", sparse_block(504, 5), 0, 0))
    result.append(("single_sample", sparse_block(505, 1), 0, 0))
    result.append(("largest_thresholds", channel_block(506, 10.0, 10.0), 65535, 255))
    boundary_block = channel_block(507, 35.0, 120.0, 4.0)
    boundary = gap_boundary(*boundary_block)
    result.append(("gap_just_below", boundary_block, 0, boundary - 1))
    result.append(("gap_at_boundary", boundary_block, 0, boundary))
    return result


def record(name, block, trace_min, gap_min):
    cap_x, cap_y = block
    fallback, cosine, cross_i, cross_q = stokes_seed.seed(cap_x, cap_y, trace_min, gap_min)
    words = [
        trace_min | gap_min << 16,
        (cosine & 0x3FFFF) | int(fallback) << 18,
        cross_i & 0x3FFFF,
        cross_q & 0x3FFFF,
    ]
    for x, y in zip(cap_x, cap_y):
        sample_x = (x[0] & 0x7F) | (x[1] & 0x7F) << 7
        sample_y = (y[0] & 0x7F) | (y[1] & 0x7F) << 7
        words.append(sample_x | sample_y << 14)
    assert len(words) == RECORD
    return words, fallback


def main():
    path = sys.argv[1]
    selected = cases()
    covered = set()
    fallbacks = 0
    words = [len(selected)]
    for name, block, trace_min, gap_min in selected:
        record_words, fallback = record(name, block, trace_min, gap_min)
        words.extend(record_words)
        fallbacks += int(fallback)
        covered |= branches(*block)
    wanted = {"flip", "plane_left_up", "plane_left_down", "phi_above", "phi_below"}
    missing = wanted - covered
    if missing:
        print("cases miss branches: " + ", ".join(sorted(missing)))
        return 1
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:08x}\n")
    print(f"{len(selected)} cases, {fallbacks} with fallback, written to {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
