import math
import sys
import traceback

from arithmetic import Slot, pack_slot, pack_symbols, unpack_samples, pack_samples
from carrier_recovery import CarrierRecovery, PhaseUnwrap, smallest
from fir import broadcast, equalize
from pdcr_model import Settings, run
from tap_engine import (
    THRESHOLDS,
    TapEngine,
    accumulate,
    cma_error,
    dpc_term,
    nearest_radius,
    phase_difference,
    radius_error,
    rounded_shift,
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
