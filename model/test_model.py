import cmath
import dataclasses
import math
import random
import sys
import traceback

from arithmetic import Slot, pack_slot, pack_symbols, unpack_samples, pack_samples
from carrier_recovery import CarrierRecovery, PhaseUnwrap, smallest
from channel import Channel
from fir import broadcast, equalize
from pdcr_model import Settings, identity_taps, reset_settings, run
from tap_engine import (
    DPC_SHIFT,
    THRESHOLDS,
    TapEngine,
    accumulate,
    cma_error,
    diagonal_phase_difference,
    dpc_term,
    nearest_radius,
    on_diagonal,
    phase_difference,
    radius_error,
    rounded_shift,
    step_codes,
    tap_gradients,
)
from test_phases import TestPhases

ZERO = (0, 0)


def check_bus_formats():
    assert pack_slot(Slot(x0=(1, 0), x1=ZERO, y0=ZERO, y1=ZERO)) == 1 << 0
    assert pack_slot(Slot(x0=(0, 1), x1=ZERO, y0=ZERO, y1=ZERO)) == 1 << 7
    assert pack_slot(Slot(x0=ZERO, x1=ZERO, y0=(1, 0), y1=ZERO)) == 1 << 14
    assert pack_slot(Slot(x0=ZERO, x1=ZERO, y0=(0, 1), y1=ZERO)) == 1 << 21
    assert pack_slot(Slot(x0=ZERO, x1=(1, 0), y0=ZERO, y1=ZERO)) == 1 << 28
    assert pack_slot(Slot(x0=ZERO, x1=ZERO, y0=ZERO, y1=(0, 1))) == 1 << 49
    assert pack_slot(Slot(x0=(-1, 0), x1=ZERO, y0=ZERO, y1=ZERO)) == 0x7F
    assert pack_slot(Slot(x0=(-64, 0), x1=ZERO, y0=ZERO, y1=ZERO)) == 0x40
    slots = [Slot(x0=(s, -s), x1=(2 * s, 3), y0=(-64, 63), y1=(s - 5, 7)) for s in range(4)]
    assert unpack_samples(pack_samples(slots)) == slots
    assert pack_samples(slots) >> 56 & 0x7F == 1
    assert pack_symbols([((0, 0), (0, 0)), ((0, 0), (0, -1)), ((0, 0), (0, 0)), ((1, 0), (0, 0))]) == 0x7F << 49 | 1 << 84


def check_fir_rounding():
    accumulators = [(0, 0)] * 8
    accumulators[0] = (-1, 65535)
    assert broadcast(accumulators)[0] == (-1, 255)

    taps = [(0, 0)] * 8
    taps[0] = (128, 0)
    slot = Slot(x0=(-3, 3), x1=(5, 5), y0=(7, 7), y1=(9, 9))
    assert equalize(taps, slot) == ((-1, 2), (0, 0))

    taps = [(0, 0)] * 8
    taps[0] = (511, 0)
    taps[6] = (-512, 0)
    slot = Slot(x0=(-64, 63), x1=ZERO, y0=(-64, 1), y1=ZERO)
    assert equalize(taps, slot) == ((-63, 63), (63, -2))


def check_phase_table():
    phases = TestPhases(10)
    pairs = [(128, 0), (126, 20), (122, 40), (114, 58), (104, 75), (91, 91), (75, 104), (58, 114), (40, 122), (20, 126)]
    assert list(zip(phases.cosine, phases.sine)) == pairs
    assert phases.width == 5
    assert TestPhases(8).width == 6 and TestPhases(12).width == 4


def check_distance():
    phases = TestPhases(10)
    assert phases.distance((20, -50), 0) == 1
    assert phases.distance((0, 0), 0) == 31
    assert phases.distance((31, 32), 0) == 30
    assert phases.distance((-32, -33), 0) == 30
    assert phases.rotate((16, 48), 1) == (23, 45)
    assert phases.symbol_distances(((20, -50), (0, 0)))[0] == 32


def check_derotation_of_minimum():
    phases = TestPhases(10)
    assert phases.rotate((-63, -10), 1) == (-64, 0)
    assert phases.derotate((-63, -10), 1, 0) == (-63, 0)
    assert phases.derotate((-63, -10), 1, 1) == (0, 63)
    assert phases.derotate((-63, -10), 1, 2) == (63, 0)
    assert phases.derotate((-63, -10), 1, 3) == (0, -63)
    assert phases.rotate((-63, 63), 5) == (0, 90)
    assert phases.derotate((-63, 63), 5, 1) == (63, 0)
    assert phases.derotate((-63, 63), 5, 2) == (0, -63)


def check_unwrap():
    unwrap = PhaseUnwrap(10)
    assert unwrap.update(9) == 9
    unwrap.turn = 39
    assert unwrap.update(0) == 0
    assert unwrap.update(9) == 39
    unwrap.turn = 12
    assert unwrap.update(7) == 17
    unwrap.turn = 12
    assert unwrap.update(8) == 8
    unwrap.turn = 15
    assert unwrap.update(0) == 10
    assert smallest([5, 3, 3, 9]) == 1


def check_window_fill():
    phases = TestPhases(10)
    window = 24
    recovery = CarrierRecovery(phases, window)
    values = [((3 * i % 61) - 30, (7 * i % 53) - 26) for i in range(200)]
    outputs = []
    for i in range(100):
        symbols = [(values[i + s], values[i + 2 * s + 1]) for s in range(4)]
        output = recovery.push(1000 + i, symbols)
        if output is not None:
            outputs.append(output)
        if i == window - 2:
            assert recovery.last_turn is None
        if i == window - 1:
            assert recovery.last_turn is not None
        if i >= window - 1:
            totals = [0] * 10
            for m in range(i - window + 1, i + 1):
                for s in range(4):
                    symbol = (values[m + s], values[m + 2 * s + 1])
                    distances = phases.symbol_distances(symbol)
                    for p in range(10):
                        totals[p] += distances[p]
            expected = [sum(recovery.sums[s][p] for s in range(4)) for p in range(10)]
            assert totals == expected
    assert outputs[0].source == 1000 + window // 2 - 1
    assert outputs[0].cycle == 1000 + window + window // 2 - 1 + 15
    assert len(outputs) == 100 - (window + window // 2 - 1)


def check_errors():
    assert cma_error((48, 48)) == (48 * 1229, 48 * 1229)
    assert radius_error((16, 16)) == (0, 0)
    assert radius_error((27, 27))[0] == 27 * (1458 - 512)
    assert radius_error((0, 0)) == (0, 0)
    assert radius_error((16, -37))[0] == 16 * (1625 - 2560)
    assert [nearest_radius(power) for power in (1535, 1536, 3583, 3584)] == [512, 2560, 2560, 4608]
    assert radius_error((33, 50))[0] == 33 * (3589 - 4608)
    assert radius_error((44, 40))[0] == 44 * (3536 - 2560)


def check_phase_difference():
    one = (1, 0)
    assert [round(1024 * math.tan((2 * i - 1) * math.pi / 64)) for i in range(1, 9)] == list(THRESHOLDS)
    assert phase_difference((0, 0), one) == 0
    assert phase_difference((100, 0), one) == 0
    assert phase_difference((0, 5), one) == 0
    assert phase_difference((-5, 0), one) == 0
    assert phase_difference((0, -5), one) == 0
    assert phase_difference((100, 100), one) == -8
    assert phase_difference((100, -100), one) == -8
    assert phase_difference((-100, 100), one) == -8
    assert phase_difference((-100, -100), one) == -8
    assert phase_difference((1024, 50), one) == 1
    assert phase_difference((1024, 49), one) == 0
    assert phase_difference((1024, -50), one) == -1
    assert phase_difference((1024, 928), one) == 8
    assert phase_difference((1024, 927), one) == 7
    assert phase_difference((-50, 1024), one) == 1
    assert phase_difference((49, 1024), one) == 0
    assert phase_difference((50, 1024), one) == -1
    assert phase_difference((-1024, -50), one) == 1
    assert phase_difference((50, -1024), one) == 1
    assert phase_difference((0, 16), (16, 0)) == 0
    assert phase_difference((16, 16), (16, 0)) == -8
    assert phase_difference((48, 16), (48, 0)) == 3


def check_dpc_term():
    assert dpc_term((256, 0), 1) == (0, 3216)
    assert dpc_term((0, 3), -1) == (37, 0)
    assert dpc_term((0, 3), 1) == (-38, 0)


def check_rounded_shift():
    assert rounded_shift(5, 1) == 3
    assert rounded_shift(-5, 1) == -2
    assert rounded_shift(6, 2) == 2
    assert rounded_shift(-6, 2) == -1
    assert rounded_shift(-7, 2) == -2
    assert rounded_shift(7, 0) == 7
    assert rounded_shift(32768, 16) == 1
    assert rounded_shift(32767, 16) == 0
    assert rounded_shift(-32768, 16) == 0
    assert rounded_shift(-32769, 16) == -1
    assert accumulate((-131000, 131000), (200, -100), 0) == (-131072, 131071)
    assert accumulate((1000, -1000), (48, 47), 5) == (998, -1001)


def check_gradient():
    taps = [(0, 0)] * 8
    taps[0] = (256, 0)
    taps[6] = (0, 256)
    slot = Slot(x0=(2, -1), x1=(0, 0), y0=(0, 3), y1=(1, 1))
    gradients = tap_gradients((640, 64), (-64, 0), slot, taps, 1)
    assert gradients[0] == ((1280 - 64 + 32) >> 6, (128 + 640 + 3216 + 32) >> 6)
    assert gradients[1] == (0, 0)
    assert gradients[2] == ((192 + 32) >> 6, (-1920 + 32) >> 6)
    assert gradients[3] == ((704 + 32) >> 6, (-576 + 32) >> 6)
    assert gradients[6] == ((3216 + 32) >> 6, (192 + 32) >> 6)
    assert gradients[4] == ((-128 + 32) >> 6, (-64 + 32) >> 6)


def check_loop_timing():
    accumulators = [(0, 0)] * 8
    accumulators[0] = (65536, 0)
    accumulators[6] = (65536, 0)
    engine = TapEngine(accumulators, 4, 6, 1, False)
    symbol = ((48, 0), (0, 48))
    slot = Slot(x0=(48, 0), x1=(0, 0), y0=(0, 48), y1=(0, 0))
    history = {}
    for cycle in range(40):
        if cycle in (5, 7):
            engine.judge(cycle, symbol, slot)
        history[cycle] = list(engine.accumulators)
        engine.clock(cycle)
    assert history[17] == history[1]
    assert history[18] != history[17]
    assert history[19] == history[18]
    assert history[20] != history[19]

    first = tap_gradients((48 * -1075, 0), (0, 48 * -1075), slot, broadcast(accumulators), 0)
    expected = [accumulate(tap, gradient, 4) for tap, gradient in zip(accumulators, first)]
    assert history[18] == expected
    second = tap_gradients(
        (48 * (2304 - 2560), 0), (0, 48 * (2304 - 2560)), slot, broadcast(expected), 0
    )
    assert history[20] == [accumulate(tap, gradient, 6) for tap, gradient in zip(expected, second)]
    assert engine.judged_count == 1 and engine.tracking()


def check_restart_definition():
    slots = [Slot(x0=(16, 48), x1=(0, 0), y0=(-48, 16), y1=(0, 0))] * 4
    stream = [(True, slots)] * 400
    restart = 200
    settings = Settings(window=32, keep_taps=True, freeze=True)
    result = run(settings, stream, restarts=[(restart, 24)])
    cycles = [output.cycle for output in result.outputs]
    first_low = next(c for c in range(cycles[0], cycles[-1]) if c not in cycles)
    assert first_low == restart + 3
    after = [output for output in result.outputs if output.cycle > first_low]
    assert after[0].source == first_low - 11 + 24 // 2 - 1
    assert after[0].cycle == first_low - 11 + 24 + 24 // 2 - 1 + 15
    assert result.outputs[0].source == 32 // 2 - 1
    assert result.phase_register == 0x100


def one_update(accumulators, symbol, slot, step_acquisition, step_tracking, acquisition_length, stepping):
    engine = TapEngine(accumulators, step_acquisition, step_tracking, acquisition_length, False, stepping)
    engine.judge(0, symbol, slot)
    for cycle in range(13):
        engine.clock(cycle)
    assert not engine.pending()
    return engine.accumulators


def check_cross_step_stepping_b():
    accumulators = [(65536, 0), (0, 0), (9000, -3000), (0, 0), (-9000, -3000), (0, 0), (65536, 0), (0, 0)]
    assert Settings().stepping == "A"

    # tracking at code 6: cross taps take the rounded step of code 7 in stepping B
    symbol = ((27, 5), (-9, 44))
    slot = Slot(x0=(30, 3), x1=(12, -20), y0=(-7, 41), y1=(5, 9))
    gradients = tap_gradients(
        radius_error(symbol[0]), radius_error(symbol[1]), slot, broadcast(accumulators), phase_difference(*symbol)
    )
    assert gradients[2] == (61, -4318) and gradients[0] == (3120, 261)
    stepping_a = one_update(accumulators, symbol, slot, 4, 6, 0, "A")
    stepping_b = one_update(accumulators, symbol, slot, 4, 6, 0, "B")
    for index in range(8):
        assert stepping_a[index] == accumulate(accumulators[index], gradients[index], 6)
        cross = index in (2, 3, 4, 5)
        assert stepping_b[index] == accumulate(accumulators[index], gradients[index], 7 if cross else 6)
        assert (stepping_a[index] != stepping_b[index]) == cross
    assert stepping_a[2] == (8999, -2933) and stepping_b[2] == (9000, -2966)
    assert stepping_a[0] == stepping_b[0] == (65487, -4)

    # tracking at code 15 gives the largest cross code, 16, where only the rounding bit 15 remains
    symbol = ((63, 20), (-55, 45))
    slot = Slot(x0=(60, 20), x1=(12, -20), y0=(-60, 50), y1=(5, 9))
    gradients = tap_gradients(
        radius_error(symbol[0]), radius_error(symbol[1]), slot, broadcast(accumulators), phase_difference(*symbol)
    )
    assert gradients[4] == (-16561, 26201)
    stepping_a = one_update(accumulators, symbol, slot, 4, 15, 0, "A")
    stepping_b = one_update(accumulators, symbol, slot, 4, 15, 0, "B")
    for index in range(8):
        shift = 16 if index in (2, 3, 4, 5) else 15
        assert stepping_b[index] == accumulate(accumulators[index], gradients[index], shift)
    assert stepping_a[4] == (-8999, -3001) and stepping_b[4] == (-9000, -3000)
    assert stepping_a[6] == stepping_b[6] == (65535, 0)

    # acquisition is the same in both steppings
    acquisition_a = one_update(accumulators, symbol, slot, 7, 15, 1, "A")
    acquisition_b = one_update(accumulators, symbol, slot, 7, 15, 1, "B")
    cma = tap_gradients(
        cma_error(symbol[0]), cma_error(symbol[1]), slot, broadcast(accumulators), phase_difference(*symbol)
    )
    assert acquisition_a == acquisition_b == [accumulate(tap, g, 7) for tap, g in zip(accumulators, cma)]


def check_pre_derotation():
    phases = TestPhases(12)
    assert phases.pre_derotation((-64, 5)) == (-63, 5)
    assert phases.pre_derotation((5, -64)) == (5, -63)
    assert all(phases.pre_derotation((i, q)) == (i, q) for i in range(-63, 64) for q in range(-63, 64))

    channel = Channel(2024, phase=40.0, noise=1.0)
    stream = [(True, channel.cycle()) for _ in range(400)]
    settings_a = Settings(keep_taps=True, freeze=True)
    settings_b = Settings(keep_taps=True, freeze=True, stepping="B")
    writes = [(150, 1), (250, 0)]
    result_a = run(settings_a, stream, writes=writes)
    result_b = run(settings_b, stream, writes=writes)

    # only sym_data differs, from cycle w + 7 of each write
    assert [o.cycle for o in result_a.outputs] == [o.cycle for o in result_b.outputs]
    assert [o.word for o in result_a.outputs] == [o.word for o in result_b.outputs]
    assert result_a.words == [o.word for o in result_a.outputs]
    switched = 0
    for output, word in zip(result_b.outputs, result_b.words):
        assert output.pre_word == pack_symbols(output.equalized)
        if 157 <= output.cycle < 257:
            assert word == output.pre_word
            switched += output.word != output.pre_word
        else:
            assert word == output.word
    assert switched == 100

    # set with START: every output before derotation
    result = run(Settings(keep_taps=True, freeze=True, stepping="B", pre_derotation=True), stream)
    assert result.words == [o.pre_word for o in result.outputs]
    assert result.taps_end == result_a.taps_end and result.phase_register == result_a.phase_register


def check_stepping_c():
    stepping_b = reset_settings("B")
    stepping_c = reset_settings("C")
    assert (stepping_b.window, stepping_b.acquisition_length) == (32, 2048)
    assert (stepping_c.window, stepping_c.acquisition_length) == (40, 4096)
    assert dataclasses.replace(stepping_c, window=32, acquisition_length=2048, stepping="B") == stepping_b
    assert reset_settings("A") == dataclasses.replace(stepping_b, stepping="A")
    assert stepping_c.step_register() == 0x88 and (stepping_c.trace_min, stepping_c.gap_min) == (32, 72)

    # the cross step and PRE_DEROT are stepping B's
    for acquisition in (True, False):
        assert step_codes(acquisition, 7, 9, "C") == step_codes(acquisition, 7, 9, "B")
    channel = Channel(2025, phase=25.0, noise=1.0)
    stream = [(True, channel.cycle()) for _ in range(300)]
    writes = [(120, 1), (200, 0)]
    result_c = run(dataclasses.replace(stepping_c, keep_taps=True), stream, writes=writes)
    written_b = dataclasses.replace(stepping_b, keep_taps=True, window=40, acquisition_length=4096)
    result_b = run(written_b, stream, writes=writes)
    assert result_c.words == result_b.words and result_c.taps_end == result_b.taps_end
    assert result_c.words != [output.word for output in result_c.outputs]

    # window 40 from reset: the first output is symbol 19, 15 cycles after symbol 59 is presented
    assert result_c.outputs[0].source == 40 // 2 - 1
    assert result_c.outputs[0].cycle == 3 * 40 // 2 - 1 + 15
    assert len(result_c.outputs) == 300 - 3 * 40 // 2 + 1

    # 4,096 judged symbols in acquisition, the next in tracking
    engine = TapEngine(identity_taps(), 8, 8, stepping_c.acquisition_length, False, "C")
    zero = Slot(x0=ZERO, x1=ZERO, y0=ZERO, y1=ZERO)
    for cycle in range(4096):
        assert not engine.tracking()
        engine.judge(cycle, (ZERO, ZERO), zero)
    assert engine.tracking() and engine.judged_count == 4096


def check_diagonal_pairs():
    assert [on_diagonal(value) for value in ((16, 16), (48, 48), (16, 48), (-48, 16))] == [True, True, False, False]
    assert [on_diagonal(value) for value in ((0, 0), (27, 27), (28, 28), (42, 42), (43, 42))] == [
        True, True, False, False, True
    ]
    assert nearest_radius(27 * 27 * 2) == 512 and nearest_radius(43 * 43 + 42 * 42) == 4608
    assert diagonal_phase_difference((48, 16), (48, 0)) == 0
    assert phase_difference((48, 16), (48, 0)) == 3
    assert diagonal_phase_difference((60, 14), (16, 16)) == phase_difference((60, 14), (16, 16)) == -6
    assert diagonal_phase_difference((60, 14), (16, 48)) == 0 and phase_difference((60, 14), (16, 48)) == 6
    assert diagonal_phase_difference((0, 0), (16, 16)) == 0


def turned(point, degrees):
    value = point * cmath.exp(1j * math.radians(degrees))
    return (math.floor(value.real + 0.5), math.floor(value.imag + 0.5))


def mean_estimate(estimate, difference):
    # every pair of grid points with x turned ahead of y by the difference
    points = [complex(i, q) for i in (-48, -16, 16, 48) for q in (-48, -16, 16, 48)]
    total = sum(estimate(turned(x, difference / 2), turned(y, -difference / 2)) for x in points for y in points)
    return total / len(points) ** 2


def false_locks(estimate):
    # differences past the dead zone at which the mean estimate does not pull toward 0
    return [d for d in range(4, 45, 2) if mean_estimate(estimate, d) <= 0 or mean_estimate(estimate, -d) >= 0]


def check_unbiased_difference():
    assert false_locks(diagonal_phase_difference) == []
    means = [mean_estimate(diagonal_phase_difference, d) for d in range(0, 45, 2)]
    assert means == sorted(means) and means[0] == 0
    # stepping D's reduction pushes 20 to 28 degrees away from 0, toward its lock near 29 degrees
    assert false_locks(phase_difference) == [20, 22, 24, 26, 28]


def noisy_mean_estimate(estimate, difference, sigma, pairs, seed):
    # random grid pairs with x turned ahead of y, Gaussian noise and the 7-bit clip of the equalized values
    rng = random.Random(seed)
    points = [complex(i, q) for i in (-48, -16, 16, 48) for q in (-48, -16, 16, 48)]

    def noisy(point, degrees):
        value = point * cmath.exp(1j * math.radians(degrees))
        parts = (value.real + rng.gauss(0, sigma), value.imag + rng.gauss(0, sigma))
        return tuple(max(-63, min(63, math.floor(part + 0.5))) for part in parts)

    total = 0
    for _ in range(pairs):
        total += estimate(noisy(rng.choice(points), difference / 2), noisy(rng.choice(points), -difference / 2))
    return total / pairs


def check_no_false_lock_with_noise():
    # at 11 dB (1280 / 10^1.1 per component) the mean still pulls toward 0 from every difference up to 44 degrees
    sigma = math.sqrt(1280 / 10 ** 1.1)
    for difference in range(4, 45, 8):
        assert noisy_mean_estimate(diagonal_phase_difference, difference, sigma, 4000, difference) > 0
        assert noisy_mean_estimate(diagonal_phase_difference, -difference, sigma, 4000, difference) < 0
    # with little noise stepping D's reduction still pushes 20 to 28 degrees away from 0
    assert noisy_mean_estimate(phase_difference, 24, 2.0, 4000, 1) < 0


def check_stepping_e_term():
    assert DPC_SHIFT == {"A": 4, "B": 4, "C": 4, "E": 0}
    assert dpc_term((256, 0), 1, 0) == (0, 51456)
    assert dpc_term((0, 3), 1, 0) == (-603, 0)
    assert dpc_term((0, -512), 8, 0) == (823296, 0)

    # a diagonal pair moves the taps by the full product, a pair off the diagonals by the error alone
    accumulators = [(0, 0)] * 8
    accumulators[0] = (62000, 0)
    accumulators[6] = (62000, 0)
    slot = Slot(x0=(60, 14), x1=(0, 0), y0=(16, 16), y1=(0, 0))
    for symbol, difference in ((((60, 14), (16, 16)), -6), (((60, 14), (16, 48)), 0)):
        stepping_e = one_update(accumulators, symbol, slot, 8, 8, 1, "E")
        engine = TapEngine(accumulators, 8, 8, 1, False, "E")
        errors = (cma_error(symbol[0]), cma_error(symbol[1]))
        gradients = tap_gradients(errors[0], errors[1], slot, engine.taps(), difference, 0)
        assert stepping_e == [accumulate(tap, gradient, 8) for tap, gradient in zip(accumulators, gradients)]
        stepping_c = one_update(accumulators, symbol, slot, 8, 8, 1, "C")
        assert (stepping_e == stepping_c) == (phase_difference(*symbol) == 0)

    # stepping E keeps stepping C's reset values and cross step
    assert dataclasses.replace(reset_settings("E"), stepping="C") == reset_settings("C")
    for acquisition in (True, False):
        assert step_codes(acquisition, 7, 9, "E") == step_codes(acquisition, 7, 9, "C")


CHECKS = [
    check_bus_formats,
    check_fir_rounding,
    check_phase_table,
    check_distance,
    check_derotation_of_minimum,
    check_unwrap,
    check_window_fill,
    check_errors,
    check_phase_difference,
    check_dpc_term,
    check_rounded_shift,
    check_gradient,
    check_loop_timing,
    check_restart_definition,
    check_cross_step_stepping_b,
    check_pre_derotation,
    check_stepping_c,
    check_diagonal_pairs,
    check_unbiased_difference,
    check_stepping_e_term,
    check_no_false_lock_with_noise,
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
