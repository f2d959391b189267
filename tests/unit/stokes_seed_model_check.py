#!/usr/bin/env python3
import cmath
import math
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import stokes_seed  # noqa: E402
from channel import Channel  # noqa: E402

TRACE_MIN = 32
GAP_MIN = 72
ANGLE_LIMIT = 7.0


def channel_block(seed, theta, phi, noise=0.0):
    generator = random.Random(seed)
    channel = Channel(seed, theta=theta, phi=phi, noise=noise, phase=generator.uniform(0.0, 360.0))
    cap_x = []
    cap_y = []
    for _ in range(stokes_seed.CAPTURE_LENGTH):
        slot = channel.symbol()
        cap_x.append(slot.x0)
        cap_y.append(slot.y0)
    return cap_x, cap_y


def noise_block(seed, sigma):
    generator = random.Random(seed)

    def sample():
        value = math.floor(generator.gauss(0.0, sigma) + 0.5)
        return (max(-64, min(63, value)), max(-64, min(63, math.floor(generator.gauss(0.0, sigma) + 0.5))))

    cap_x = [sample() for _ in range(stokes_seed.CAPTURE_LENGTH)]
    cap_y = [sample() for _ in range(stokes_seed.CAPTURE_LENGTH)]
    return cap_x, cap_y


def matrix_product(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(2)) for j in range(2)] for i in range(2)]


def remaining_rotation(theta, phi, result):
    # angle left after the seeded equalizer undoes the channel, direct and with x and y exchanged
    _, cosine, cross_i, cross_q = result
    theta = math.radians(theta)
    phi = math.radians(phi)
    jones = [
        [math.cos(theta), -math.sin(theta) * cmath.exp(-1j * phi)],
        [math.sin(theta) * cmath.exp(1j * phi), math.cos(theta)],
    ]
    cross = complex(cross_i, cross_q) / 65536.0
    taps = [[cosine / 65536.0, cross], [-cross.conjugate(), cosine / 65536.0]]
    overall = matrix_product(taps, jones)
    direct = abs(overall[0][0])
    exchanged = abs(overall[0][1])
    return math.degrees(math.atan2(exchanged, direct)), math.degrees(math.atan2(direct, exchanged))


def float_covariance(cap_x, cap_y):
    vectors = [stokes_seed.stokes(x, y) for x, y in zip(cap_x, cap_y)]
    count = len(vectors)
    means = [sum(v[k] for v in vectors) / count for k in range(3)]
    return [
        [sum((v[k] - means[k]) * (v[l] - means[l]) for v in vectors) / count for l in range(3)]
        for k in range(3)
    ]


def least_variance_axis(covariance):
    trace = sum(covariance[k][k] for k in range(3))
    matrix = [[(trace if k == l else 0.0) - covariance[k][l] for l in range(3)] for k in range(3)]
    vector = [1.0, 0.6, 0.3]
    for _ in range(2000):
        vector = [sum(matrix[k][l] * vector[l] for l in range(3)) for k in range(3)]
        norm = math.sqrt(sum(value * value for value in vector))
        vector = [value / norm for value in vector]
    largest = sum(vector[k] * sum(matrix[k][l] * vector[l] for l in range(3)) for k in range(3))
    return vector, trace - largest, trace


def angle_between(a, b):
    norm = math.sqrt(sum(v * v for v in a)) * math.sqrt(sum(v * v for v in b))
    return math.degrees(math.acos(min(1.0, abs(sum(x * y for x, y in zip(a, b))) / norm)))


def fixed_vector(cap_x, cap_y):
    sums, products = stokes_seed.moments(cap_x, cap_y)
    block = stokes_seed.covariance(sums, products)
    trace, trace_scaled, matrix = stokes_seed.scaled_matrix(block)
    return trace, trace_scaled, matrix, stokes_seed.power_iteration(matrix)


def check_stokes_convention():
    assert stokes_seed.stokes((16, 0), (0, 0)) == (256, 0, 0)
    assert stokes_seed.stokes((0, 0), (0, 16)) == (-256, 0, 0)
    assert stokes_seed.stokes((16, 0), (16, 0)) == (0, 512, 0)
    assert stokes_seed.stokes((16, 0), (0, 16)) == (0, 0, 512)
    assert stokes_seed.stokes((-64, -64), (-64, -64)) == (0, 16384, 0)


def check_cordic_constants():
    assert stokes_seed.ATAN == [32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1]
    assert stokes_seed.GAIN_Q16 == 107922
    assert stokes_seed.ROTATION_START == 636751


def check_unit_rotation():
    for degrees in (0.0, 30.0, -45.0, 89.9, 90.0, 91.0, 135.0, -100.0, -179.9, 180.0):
        angle = stokes_seed.wrap(round(degrees * 131072 / 180.0), 18)
        cosine, sine = stokes_seed.unit_rotation(angle)
        assert abs(cosine - 65536 * math.cos(math.radians(degrees))) <= 8, degrees
        assert abs(sine - 65536 * math.sin(math.radians(degrees))) <= 8, degrees


def check_axis_angles():
    for vector in ([8192, 0, 0], [0, 8192, 0], [-8192, 0, 0], [0, -16384, 0], [0, 0, -16384], [-3000, 5000, -16384]):
        theta, phi = stokes_seed.axis_angles(vector)
        signed = vector if vector[0] >= 0 else [-value for value in vector]
        double = math.atan2(math.hypot(signed[1], signed[2]), signed[0])
        assert abs(theta - double / 2 * 131072 / math.pi) <= 4, vector
        if signed[1] or signed[2]:
            expected = math.atan2(signed[2], signed[1]) * 131072 / math.pi
            assert abs(stokes_seed.wrap(round(phi - expected), 18)) <= 4, vector


def check_jones_30():
    cap_x, cap_y = channel_block(303, 30.0, 0.0)
    _, _, _, vector = fixed_vector(cap_x, cap_y)
    assert angle_between(vector, [0.5, math.sqrt(3.0) / 2, 0.0]) < 2 * ANGLE_LIMIT
    result = stokes_seed.seed(cap_x, cap_y, TRACE_MIN, GAP_MIN)
    assert not result[0]
    direct, _ = remaining_rotation(30.0, 0.0, result)
    assert direct < ANGLE_LIMIT, direct
    assert abs(result[1] - 65536 * math.cos(math.radians(30.0))) < 65536 * 0.1
    assert abs(result[2] - 65536 * math.sin(math.radians(30.0))) < 65536 * 0.1


def check_random_rotations():
    generator = random.Random(17)
    for number in range(12):
        theta = generator.uniform(0.0, 90.0)
        phi = generator.uniform(-180.0, 180.0)
        cap_x, cap_y = channel_block(1000 + number, theta, phi)
        result = stokes_seed.seed(cap_x, cap_y, TRACE_MIN, GAP_MIN)
        assert not result[0]
        direct, exchanged = remaining_rotation(theta, phi, result)
        if theta < 40.0:
            assert direct < ANGLE_LIMIT, (theta, phi, direct)
        elif theta > 50.0:
            assert exchanged < ANGLE_LIMIT, (theta, phi, exchanged)
        else:
            assert min(direct, exchanged) < ANGLE_LIMIT, (theta, phi, direct, exchanged)


def check_unrotated():
    cap_x, cap_y = channel_block(77, 0.0, 0.0)
    fallback, cosine, cross_i, cross_q = stokes_seed.seed(cap_x, cap_y, TRACE_MIN, GAP_MIN)
    assert not fallback
    assert cosine > 65536 * math.cos(math.radians(ANGLE_LIMIT))
    assert math.hypot(cross_i, cross_q) < 65536 * math.sin(math.radians(ANGLE_LIMIT))


def check_zero_block():
    zero = [(0, 0)] * stokes_seed.CAPTURE_LENGTH
    assert stokes_seed.seed(zero, zero, TRACE_MIN, GAP_MIN) == (True, 65536, 0, 0)
    assert stokes_seed.seed(zero, zero, 0, 0) == (True, 65536, 0, 0)


def check_isotropic_noise():
    for number, sigma in enumerate((12.0, 20.0, 25.0)):
        cap_x, cap_y = noise_block(50 + number, sigma)
        trace, _, _, _ = fixed_vector(cap_x, cap_y)
        assert trace >> 16 >= TRACE_MIN or sigma < 15.0
        assert stokes_seed.seed(cap_x, cap_y, TRACE_MIN, GAP_MIN) == (True, 65536, 0, 0)
        assert stokes_seed.seed(cap_x, cap_y, 0, GAP_MIN) == (True, 65536, 0, 0)


def check_fixed_point_axis():
    generator = random.Random(23)
    for number in range(8):
        theta = generator.uniform(0.0, 90.0)
        phi = generator.uniform(-180.0, 180.0)
        cap_x, cap_y = channel_block(2000 + number, theta, phi, noise=generator.choice((0.0, 4.0, 8.0)))
        _, _, _, vector = fixed_vector(cap_x, cap_y)
        axis, _, _ = least_variance_axis(float_covariance(cap_x, cap_y))
        assert angle_between(vector, axis) < 0.5, (theta, phi)


def check_gap_measure():
    blocks = [channel_block(3000 + n, 20.0 * n, 37.0 * n, noise=4.0 * n) for n in range(4)]
    blocks += [noise_block(3100 + n, sigma) for n, sigma in enumerate((10.0, 25.0))]
    for cap_x, cap_y in blocks:
        _, smallest, trace = least_variance_axis(float_covariance(cap_x, cap_y))
        measure = 256.0 * (1.0 - 3.0 * smallest / trace)
        for gap_min in range(0, 256, 8):
            if abs(measure - gap_min) < 2.0:
                continue
            fallback = stokes_seed.seed(cap_x, cap_y, 0, gap_min)[0]
            assert fallback == (measure < gap_min), (measure, gap_min)


def check_trace_threshold():
    cap_x, cap_y = channel_block(404, 12.0, 40.0)
    trace, _, _, _ = fixed_vector(cap_x, cap_y)
    level = trace >> 16
    assert 1400 <= level <= 2000, level
    assert not stokes_seed.seed(cap_x, cap_y, level, GAP_MIN)[0]
    assert stokes_seed.seed(cap_x, cap_y, level + 1, GAP_MIN)[0]
    small_x = [(x[0] // 4, x[1] // 4) for x in cap_x]
    small_y = [(y[0] // 4, y[1] // 4) for y in cap_y]
    assert stokes_seed.seed(small_x, small_y, TRACE_MIN, GAP_MIN)[0]


CHECKS = [
    check_stokes_convention,
    check_cordic_constants,
    check_unit_rotation,
    check_axis_angles,
    check_jones_30,
    check_random_rotations,
    check_unrotated,
    check_zero_block,
    check_isotropic_noise,
    check_fixed_point_axis,
    check_gap_measure,
    check_trace_threshold,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check()
        except AssertionError:
            failed += 1
            print("FAIL", check.__name__)
            traceback.print_exc()
        else:
            passed += 1
            print("ok  ", check.__name__)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
