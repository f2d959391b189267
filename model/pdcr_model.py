from collections import namedtuple
from dataclasses import dataclass, replace

from arithmetic import to_signed
from carrier_recovery import CarrierRecovery
from fir import equalize
from tap_engine import TapEngine
from test_phases import test_phases

STATE_ACQUISITION = 3
STATE_TRACKING = 4

CAPTURE_LENGTH = 1024
RESTART_FIRST_SYMBOL = 8
RESTART_LAST_OUTPUT = 13
PRE_DEROT_LATENCY = 7

Result = namedtuple(
    "Result",
    "outputs words taps_seed taps_end phase_register status fallback equalized largest_sum",
)


@dataclass
class Settings:
    window: int = 32
    step_acquisition: int = 4
    step_tracking: int = 6
    acquisition_length: int = 2048
    freeze: bool = False
    keep_taps: bool = False
    trace_min: int = 32
    gap_min: int = 72
    test_phases: int = 12
    stepping: str = "A"
    pre_derotation: bool = False

    def step_register(self):
        return self.step_acquisition | self.step_tracking << 4


# stepping C is stepping B with WINDOW and ACQ_LEN reset to 40 and 4096; stepping E keeps stepping C's
RESET_WINDOW = {"A": 32, "B": 32, "C": 40, "E": 40}
RESET_ACQUISITION_LENGTH = {"A": 2048, "B": 2048, "C": 4096, "E": 4096}


def reset_settings(stepping="A", **changes):
    # every register at its reset value: STEP 8 and 8, the seed thresholds, CTRL clear
    settings = Settings(
        window=RESET_WINDOW[stepping],
        step_acquisition=8,
        step_tracking=8,
        acquisition_length=RESET_ACQUISITION_LENGTH[stepping],
        stepping=stepping,
    )
    return replace(settings, **changes)


def identity_taps():
    taps = [(0, 0)] * 8
    taps[0] = (65536, 0)
    taps[6] = (65536, 0)
    return taps


def taps_from_registers(words):
    return [(to_signed(words[2 * i], 18), to_signed(words[2 * i + 1], 18)) for i in range(8)]


def seeded_taps(capture, settings):
    import stokes_seed

    cap_x = [slots[0].x0 for slots in capture]
    cap_y = [slots[0].y0 for slots in capture]
    assert len(cap_x) == CAPTURE_LENGTH
    fallback, cosine, cross_i, cross_q = stokes_seed.seed(
        cap_x, cap_y, settings.trace_min, settings.gap_min
    )
    cosine = to_signed(cosine, 18)
    cross_i = to_signed(cross_i, 18)
    cross_q = to_signed(cross_q, 18)
    if fallback:
        return True, identity_taps()
    taps = [(0, 0)] * 8
    taps[0] = (cosine, 0)
    taps[2] = (cross_i, cross_q)
    taps[4] = (to_signed(-cross_i, 18), cross_q)
    taps[6] = (cosine, 0)
    return False, taps


def equalize_stream(settings, stream, initial, drain):
    engine = TapEngine(
        initial,
        settings.step_acquisition,
        settings.step_tracking,
        settings.acquisition_length,
        settings.freeze,
        settings.stepping,
    )
    taps_seed = engine.registers()
    equalized = {}
    for cycle in range(len(stream) + drain):
        if cycle < len(stream) and stream[cycle][0]:
            slots = stream[cycle][1]
            taps_now = engine.taps()
            symbols = [equalize(taps_now, slot) for slot in slots]
            equalized[cycle] = symbols
            engine.judge(cycle, symbols[1], slots[1])
        engine.clock(cycle)
    assert not engine.pending()
    return engine, taps_seed, equalized


def recover_carrier(settings, stream, equalized, restarts):
    phases = test_phases(settings.test_phases)
    restarts = sorted(restarts)
    starts = [(0, settings.window)]
    for restart, window in restarts:
        starts.append((restart - RESTART_FIRST_SYMBOL, window))
    for earlier, later in zip(starts, starts[1:]):
        assert later[0] > earlier[0]

    outputs = []
    last_turn = None
    seen = False
    largest_sum = 0
    for number, (first, window) in enumerate(starts):
        if number < len(restarts):
            last_trigger = restarts[number][0] - RESTART_LAST_OUTPUT
        else:
            last_trigger = len(stream)
        recovery = CarrierRecovery(phases, window)
        for cycle in range(max(first, 0), min(last_trigger + 1, len(stream))):
            if cycle not in equalized:
                continue
            output = recovery.push(cycle, equalized[cycle])
            if output is not None:
                outputs.append(output)
        seen = recovery.last_turn is not None
        largest_sum = max(largest_sum, recovery.largest_sum)
        if seen:
            last_turn = recovery.last_turn

    # PHASE keeps the last decision, and its valid bit tells whether the last start has decided
    phase_register = 0
    if last_turn is not None:
        phase_register = last_turn % phases.count | (last_turn // phases.count) << 4
    if seen:
        phase_register |= 1 << 8
    return outputs, phase_register, largest_sum


def pre_derotation_at(settings, writes, cycle):
    # writes are (cycle in which the core executes the CTRL write, its bit 8); stepping A keeps bit 8 reserved
    if settings.stepping == "A":
        return False
    value = settings.pre_derotation
    for executed, bit in sorted(writes):
        if cycle >= executed + PRE_DEROT_LATENCY:
            value = bool(bit)
    return value


def port_words(settings, outputs, writes=()):
    return [
        output.pre_word if pre_derotation_at(settings, writes, output.cycle) else output.word
        for output in outputs
    ]


def run(settings, stream, capture=None, taps=None, restarts=(), writes=(), drain=40):
    # a restart is (cycle of cr_start at the slices, new window), a write is as in pre_derotation_at
    if settings.keep_taps:
        fallback = False
        initial = list(taps) if taps is not None else identity_taps()
    else:
        fallback, initial = seeded_taps(capture, settings)

    engine, taps_seed, equalized = equalize_stream(settings, stream, initial, drain)
    outputs, phase_register, largest_sum = recover_carrier(settings, stream, equalized, restarts)

    state = STATE_TRACKING if engine.tracking() else STATE_ACQUISITION
    return Result(
        outputs=outputs,
        words=port_words(settings, outputs, writes),
        taps_seed=taps_seed,
        taps_end=engine.registers(),
        phase_register=phase_register,
        status=state | int(fallback) << 4,
        fallback=fallback,
        equalized=equalized,
        largest_sum=largest_sum,
    )
