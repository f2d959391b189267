import cmath
import math
from dataclasses import dataclass, field, replace

from pdcr_model import Settings


# register words of taps that undo the channel's Jones rotation, angles in degrees;
# the x filter is then turned by turn - difference / 2 and the y filter by turn + difference / 2
def jones_inverse_taps(theta, phi, second=((0, 0),) * 8, turn=0.0, difference=0.0):
    theta = math.radians(theta)
    phi = math.radians(phi)
    cosine = math.cos(theta)
    cross = math.sin(theta) * cmath.exp(-1j * phi)
    centre = [(cosine, 0.0), (cross.real, cross.imag), (-cross.real, cross.imag), (cosine, 0.0)]
    words = []
    for index in range(8):
        if index % 2 == 0:
            value = complex(*centre[index // 2])
        else:
            value = complex(*second[index])
        angle = turn - difference / 2 if index < 4 else turn + difference / 2
        value *= cmath.exp(1j * math.radians(angle))
        words.append(round(value.real * 65536))
        words.append(round(value.imag * 65536))
    return tuple(words)


# register words with hxx0 and hyy0 set from their 10-bit tap values and every other tap zero
def main_taps(x_tap, y_tap):
    words = [0] * 16
    words[0:2] = [part << 8 for part in x_tap]
    words[12:14] = [part << 8 for part in y_tap]
    return tuple(words)


@dataclass
class Scenario:
    name: str
    cycles: int
    seed: int

    # registers; a stepping C case leaves WINDOW and ACQ_LEN at reset with None
    window: int = 32
    step_acquisition: int = 8
    step_tracking: int = 8
    acquisition_length: int = 512
    keep_taps: bool = True
    freeze: bool = False
    taps: tuple = None
    trace_min: int = Settings.trace_min
    gap_min: int = Settings.gap_min

    # channel
    capture: str = "channel"
    theta: float = 0.0
    phi: float = 0.0
    frequency: float = 0.0
    phase: float = 0.0
    noise: float = 2.0
    gain: float = 1.0
    forced_minimum: int = 0
    lag: float = 0.0

    # valid pattern
    gap_probability: float = 0.0
    long_gaps: tuple = ()
    silences: tuple = ()

    # carrier-recovery restart with samples flowing
    restart: int = 0
    restart_window: int = 0
    candidates: int = 0

    # stepping B, C or E, with PRE_DEROT as written with START and then (stream line of the request, bit 8) writes
    stepping: str = "A"
    pre_derotation: bool = False
    pre_derotation_writes: tuple = ()

    checks: tuple = field(default_factory=tuple)


SCENARIOS = [
    Scenario(
        name="workload_tracking",
        cycles=3000,
        seed=101,
        theta=10.0,
        phi=20.0,
        frequency=0.01,
        phase=25.0,
        noise=3.0,
        acquisition_length=1024,
        checks=("no_slip",),
    ),
    Scenario(
        name="valid_gaps",
        cycles=2400,
        seed=202,
        theta=8.0,
        phi=-30.0,
        frequency=0.02,
        noise=3.0,
        gap_probability=0.3,
        long_gaps=((500, 90), (1300, 300)),
        checks=("no_slip", "gaps"),
    ),
    Scenario(
        name="seed_jones_30",
        cycles=1500,
        seed=303,
        keep_taps=False,
        theta=30.0,
        phi=0.0,
        phase=10.0,
        acquisition_length=1024,
        checks=("seeded", "no_slip"),
    ),
    Scenario(
        name="seed_zero_capture",
        cycles=800,
        seed=404,
        keep_taps=False,
        capture="zero",
        checks=("fallback", "no_slip"),
    ),
    Scenario(
        name="quadrant_wraps",
        cycles=3000,
        seed=505,
        frequency=0.075,
        noise=2.0,
        acquisition_length=256,
        checks=("no_errors", "wraps"),
    ),
    Scenario(
        name="restart_window_change",
        cycles=1040,
        seed=606,
        window=40,
        frequency=0.02,
        acquisition_length=256,
        restart=700,
        restart_window=24,
        candidates=140,
        checks=("no_slip",),
    ),
    Scenario(
        name="window60_high_noise",
        cycles=1200,
        seed=707,
        window=60,
        theta=5.0,
        phi=45.0,
        noise=8.0,
        silences=((500, 150),),
        checks=("full_scale_sums",),
    ),
    Scenario(
        name="minimum_every_quadrant",
        cycles=1200,
        seed=808,
        frequency=0.1,
        noise=3.0,
        gain=1.25,
        forced_minimum=4,
        acquisition_length=0,
        step_tracking=12,
        checks=("minimum",),
    ),
    Scenario(
        name="largest_step_code",
        cycles=1000,
        seed=909,
        theta=6.0,
        phi=70.0,
        step_acquisition=15,
        step_tracking=15,
        acquisition_length=500,
        checks=("taps_moved", "no_slip"),
    ),
    Scenario(
        name="keep_taps_freeze",
        cycles=3000,
        seed=1010,
        theta=20.0,
        phi=40.0,
        freeze=True,
        # hxx0 gets a negative real part, and with y turned 16 degrees past x the decided phase
        # moves between test phases 9 and 10, some decisions won by a window-sum margin of one or two
        taps=jones_inverse_taps(20.0, 40.0, second=((0, 0), (0.03, -0.02)) * 4, turn=161.5, difference=16.0),
        acquisition_length=100,
        checks=("taps_held", "no_slip"),
    ),
    Scenario(
        name="b_cross_half_step",
        cycles=2000,
        seed=1111,
        stepping="B",
        theta=12.0,
        phi=20.0,
        frequency=0.01,
        phase=20.0,
        noise=3.0,
        # taps written for a smaller rotation than the channel's, so the cross taps adapt in tracking
        taps=jones_inverse_taps(4.0, 20.0),
        acquisition_length=128,
        checks=("no_slip", "cross_half_step"),
    ),
    Scenario(
        name="b_cross_largest_code",
        cycles=1500,
        seed=1212,
        stepping="B",
        theta=10.0,
        phi=60.0,
        noise=3.0,
        taps=jones_inverse_taps(6.0, 60.0),
        step_tracking=15,
        acquisition_length=64,
        checks=("no_slip", "cross_half_step"),
    ),
    Scenario(
        name="b_pre_derotation",
        cycles=1200,
        seed=1313,
        stepping="B",
        theta=8.0,
        phi=30.0,
        frequency=0.02,
        phase=40.0,
        noise=3.0,
        pre_derotation=True,
        checks=("no_slip",),
    ),
    Scenario(
        name="b_pre_derotation_acquisition",
        cycles=900,
        seed=1818,
        stepping="B",
        theta=8.0,
        phi=-20.0,
        frequency=0.005,
        phase=-60.0,
        noise=3.0,
        acquisition_length=1024,
        pre_derotation=True,
        checks=("no_slip",),
    ),
    Scenario(
        name="b_pre_derotation_switch",
        cycles=1800,
        seed=1414,
        stepping="B",
        theta=8.0,
        phi=-20.0,
        frequency=0.01,
        phase=40.0,
        noise=3.0,
        pre_derotation_writes=((600, 1), (1100, 0)),
        checks=("no_slip",),
    ),
    Scenario(
        name="b_seeded_tracking",
        cycles=1600,
        seed=1717,
        stepping="B",
        keep_taps=False,
        theta=25.0,
        phi=10.0,
        frequency=0.01,
        phase=-35.0,
        noise=3.0,
        acquisition_length=512,
        checks=("seeded", "no_slip", "cross_half_step"),
    ),
    Scenario(
        name="b_valid_gaps",
        cycles=800,
        seed=1515,
        stepping="B",
        theta=10.0,
        phi=-25.0,
        frequency=0.02,
        phase=30.0,
        noise=3.0,
        taps=jones_inverse_taps(3.0, -25.0),
        acquisition_length=128,
        gap_probability=0.3,
        long_gaps=((300, 60),),
        checks=("no_slip", "gaps", "cross_half_step"),
    ),
    Scenario(
        name="b_angle_threshold",
        cycles=600,
        seed=1616,
        stepping="B",
        noise=0.0,
        # the taps turn x by 39.7 degrees at gain 1.026 and y by 37.5 degrees at gain 0.975, so 48 of the 256
        # pairs of points give a phase difference exactly on its first threshold (1024 |b| = 50 a). The taps hold
        # for the 13 cycles before the first update, in which this seed judges five such pairs, and at code 5 one
        # step of the difference moves hxx0 and hyy0.
        taps=main_taps((202, 168), (198, 152)),
        step_acquisition=5,
        acquisition_length=13,
        checks=("no_slip", "cross_half_step", "threshold_ties"),
    ),
    Scenario(
        name="c_start_from_reset",
        cycles=4700,
        seed=1919,
        stepping="C",
        window=None,
        acquisition_length=None,
        keep_taps=False,
        theta=15.0,
        phi=-20.0,
        frequency=0.01,
        phase=30.0,
        noise=3.0,
        checks=("seeded", "no_slip", "tracking", "stepping_b_reset"),
    ),
]

# stepping E repeats stepping D's bench cases with its own estimate
# with seed 1717 one cross tap register of the seeded tracking case ends where the seed put it
STEPPING_E_COPIES = {
    "b_cross_half_step": {},
    "b_cross_largest_code": {},
    "b_pre_derotation": {},
    "b_pre_derotation_acquisition": {},
    "b_pre_derotation_switch": {},
    "b_seeded_tracking": {"seed": 1718},
    "b_valid_gaps": {},
    "b_angle_threshold": {},
    "c_start_from_reset": {},
    "keep_taps_freeze": {},
}


def stepping_e_copy(scenario):
    name = scenario.name.split("_", 1)[1] if scenario.name[:2] in ("b_", "c_") else scenario.name
    return replace(scenario, name="e_" + name, stepping="E", **STEPPING_E_COPIES[scenario.name])


SCENARIOS += [stepping_e_copy(scenario) for scenario in SCENARIOS if scenario.name in STEPPING_E_COPIES]

SCENARIOS.append(
    Scenario(
        name="e_differential_phase",
        cycles=12000,
        seed=2020,
        stepping="E",
        window=40,
        acquisition_length=60000,
        # identity taps a little below 1.0, and y turned 38 degrees behind x, where stepping D's estimate of
        # the difference holds still
        taps=(62000, 0) + (0, 0) * 5 + (62000, 0) + (0, 0),
        lag=38.0,
        noise=2.0,
        checks=("diagonal_difference",),
    )
)
