#!/usr/bin/env python3
import argparse
import cmath
import dataclasses
import filecmp
import math
import os
import random
import sys
import tempfile
import time

from arithmetic import pack_symbols, to_unsigned, unpack_samples, unpack_symbols, pack_samples
from channel import Channel, ZeroChannel
from pdcr_model import (
    CAPTURE_LENGTH,
    PRE_DEROT_LATENCY,
    STATE_TRACKING,
    Settings,
    identity_taps,
    port_words,
    recover_carrier,
    reset_settings,
    run,
    taps_from_registers,
)
from scenarios import SCENARIOS
from test_phases import test_phases
import tap_engine

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")

DRAIN = 40
RESTART_FIRST_LOW = 3
STEPPING_WORDS = {"B": 0xB, "C": 0xC}
PREFIXES = {"B": "b_", "C": "c_", "E": "e_"}
PRE_DEROT_WRITES = 2

# clk cycles from the stream line of a write's request to the latest cycle in which the core can execute it;
# 12 reg_clk cycles to the acknowledge and one before the request is raised are 147, so 200 leaves a margin
WRITE_SPAN = 200

# register words of the cross taps hxy0 to hyx1
CROSS_WORDS = range(4, 12)

# output lines of symbols judged in tracking that a case with the tracking check must hold
TRACKING_LINES = 256

# output lines at the end of a case with the diagonal_difference check, all of which must decide right
SETTLED_LINES = 4000


class CaseError(Exception):
    pass


def bench_stepping(scenario):
    # the bench knows steppings A to C; a stepping E case runs as stepping C when it leaves WINDOW and ACQ_LEN
    # at reset and as stepping B when it writes them
    if scenario.stepping != "E":
        return scenario.stepping
    if scenario.window is None and scenario.acquisition_length is None:
        return "C"
    return "B"


def settings_of(scenario):
    # a register that the case leaves untouched holds its stepping's reset value
    reset = reset_settings(scenario.stepping)
    return Settings(
        window=reset.window if scenario.window is None else scenario.window,
        step_acquisition=scenario.step_acquisition,
        step_tracking=scenario.step_tracking,
        acquisition_length=(
            reset.acquisition_length if scenario.acquisition_length is None else scenario.acquisition_length
        ),
        freeze=scenario.freeze,
        keep_taps=scenario.keep_taps,
        trace_min=scenario.trace_min,
        gap_min=scenario.gap_min,
        stepping=scenario.stepping,
        pre_derotation=scenario.pre_derotation,
    )


def in_stretch(cycle, stretches):
    return any(start <= cycle < start + length for start, length in stretches)


def valid_pattern(scenario, generator):
    pattern = []
    for cycle in range(scenario.cycles):
        in_gap = in_stretch(cycle, scenario.long_gaps)
        pattern.append(not in_gap and generator.random() >= scenario.gap_probability)
    return pattern


def build_stream(scenario):
    channel = Channel(
        scenario.seed,
        theta=scenario.theta,
        phi=scenario.phi,
        frequency=scenario.frequency,
        phase=scenario.phase,
        noise=scenario.noise,
        gain=scenario.gain,
        forced_minimum=scenario.forced_minimum,
        lag=scenario.lag,
    )
    generator = random.Random(scenario.seed + 1)

    capture = None
    if not scenario.keep_taps:
        source = ZeroChannel() if scenario.capture == "zero" else channel
        capture = [source.cycle() for _ in range(CAPTURE_LENGTH)]

    # idle cycles carry random data, which the block must ignore
    stream = []
    silence = ZeroChannel()
    for cycle, valid in enumerate(valid_pattern(scenario, generator)):
        if valid and in_stretch(cycle, scenario.silences):
            stream.append((True, silence.cycle()))
        elif valid:
            stream.append((True, channel.cycle()))
        else:
            stream.append((False, unpack_samples(generator.getrandbits(224))))
    return channel, capture, stream


# checks of the scenario's purpose

def nearest_point(value):
    if value >= 32:
        return 48
    if value >= 0:
        return 16
    if value >= -32:
        return -16
    return -48


def decided_symbols(output):
    decided = []
    for x_value, y_value in unpack_symbols(output.word):
        decided.append(tuple(complex(nearest_point(v[0]), nearest_point(v[1])) for v in (x_value, y_value)))
    return decided


MAPPINGS = [(swap, quarter) for swap in (0, 1) for quarter in range(4)]


def symbol_matches(scenario, channel, capture, stream, outputs, mappings=MAPPINGS):
    sent_index = {}
    for cycle, (valid, slots) in enumerate(stream):
        if valid and not in_stretch(cycle, scenario.silences):
            sent_index[cycle] = len(sent_index)
    offset = 0 if capture is None or scenario.capture == "zero" else CAPTURE_LENGTH
    matches = []
    for output in outputs:
        if output.source not in sent_index:
            continue
        base = 4 * (offset + sent_index[output.source])
        decided = decided_symbols(output)
        for s in range(4):
            sent = channel.sent[base + s]
            matches.append({
                (swap, quarter)
                for swap, quarter in mappings
                if all(decided[s][pol] == sent[pol ^ swap] * 1j ** quarter for pol in (0, 1))
            })
    return matches


def best_mapping(scenario, matches):
    counts = {}
    for found in matches:
        for mapping in found:
            counts[mapping] = counts.get(mapping, 0) + 1
    if not counts:
        raise CaseError(f"{scenario.name}: no output matches the sent symbols")
    return max(counts, key=counts.get)


def check_no_errors(scenario, channel, capture, stream, result):
    matches = symbol_matches(scenario, channel, capture, stream, result.outputs)
    mapping = best_mapping(scenario, matches)
    wrong = [number for number, found in enumerate(matches) if mapping not in found]
    if wrong:
        raise CaseError(f"{scenario.name}: {len(wrong)} symbols differ, the first is symbol {wrong[0]} of the outputs")
    return f"every one of {len(matches)} symbols decided right (swap {mapping[0]}, quarter turns {mapping[1]})"


def check_no_slip(scenario, channel, capture, stream, outputs, mapping=None, block=256):
    # symbol errors are allowed, but a slip would leave whole blocks wrong
    if mapping is None:
        matches = symbol_matches(scenario, channel, capture, stream, outputs)
        mapping = best_mapping(scenario, matches)
    else:
        matches = symbol_matches(scenario, channel, capture, stream, outputs, [mapping])
    wrong = [int(mapping not in found) for found in matches]
    worst = max(sum(wrong[start:start + block]) for start in range(0, len(wrong), block))
    if worst > block // 10 or sum(wrong) > len(wrong) // 50:
        raise CaseError(f"{scenario.name}: {sum(wrong)} symbol errors, {worst} in the worst block of {block}")
    return f"no slip, {sum(wrong)} of {len(wrong)} symbols wrong (swap {mapping[0]}, quarter turns {mapping[1]})"


def check_wraps(scenario, result):
    turns = [output.turn for output in result.outputs]
    wraps = sum(1 for before, after in zip(turns, turns[1:]) if before // 10 != after // 10)
    if wraps < 8:
        raise CaseError(f"{scenario.name}: only {wraps} quadrant changes")
    return f"{wraps} quadrant changes"


def check_minimum(scenario, stream, result):
    components = set()
    for valid, slots in stream:
        if valid:
            for slot in slots:
                for name, value in zip(slot._fields, slot):
                    for part in (0, 1):
                        if value[part] == -64:
                            components.add((name, part))
    if len(components) != 8:
        raise CaseError(f"{scenario.name}: -64 met only in {sorted(components)}")

    phases = test_phases()
    quadrants = set()
    for output in result.outputs:
        fine = output.turn % phases.count
        quadrant = output.turn // phases.count
        for symbol in output.equalized:
            for value in symbol:
                rotated = phases.rotate(value, fine)
                if min(rotated) <= -64:
                    quadrants.add(quadrant)
    if quadrants != {0, 1, 2, 3}:
        raise CaseError(f"{scenario.name}: derotator met -64 only in quadrants {sorted(quadrants)}")
    return "-64 in every input component and in the derotator of every quadrant"


def check_cross_half_step(scenario, settings, capture, stream, taps, result):
    # the same case in stepping A must end with other cross taps, so it fails on stepping A's RTL
    other = run(dataclasses.replace(settings, stepping="A"), stream, capture=capture, taps=taps, drain=DRAIN)
    cross = [i for i in CROSS_WORDS if other.taps_end[i] != result.taps_end[i]]
    if len(cross) < len(CROSS_WORDS):
        raise CaseError(f"{scenario.name}: only {len(cross)} cross tap registers end apart from stepping A")
    moved = [i for i in CROSS_WORDS if result.taps_end[i] != result.taps_seed[i]]
    if len(moved) < len(CROSS_WORDS):
        raise CaseError(f"{scenario.name}: only {len(moved)} cross tap registers moved")
    lines = sum(1 for a, b in zip(other.outputs, result.outputs) if a.word != b.word)
    return f"every cross tap register ends apart from stepping A, {lines} output lines differ"


def differing_lines(outputs, others):
    # a line that only one of the two has counts as a difference
    return sum(1 for a, b in zip(outputs, others) if a.word != b.word) + abs(len(outputs) - len(others))


def check_stepping_b_reset(scenario, settings, capture, stream, taps, result):
    # the same start with stepping B's reset values, each alone and both, must give other output lines, so the
    # case fails on stepping B's RTL and on a patch that changes only one of the two registers
    stepping_b = reset_settings("B")
    other_stepping = "B" if settings.stepping == "C" else settings.stepping
    notes = []
    for name, changes in (
        ("WINDOW", {"window": stepping_b.window}),
        ("ACQ_LEN", {"acquisition_length": stepping_b.acquisition_length}),
        ("both", {"window": stepping_b.window, "acquisition_length": stepping_b.acquisition_length}),
    ):
        other = run(
            dataclasses.replace(settings, stepping=other_stepping, **changes),
            stream, capture=capture, taps=taps, writes=scenario.pre_derotation_writes, drain=DRAIN,
        )
        lines = differing_lines(result.outputs, other.outputs)
        if not lines:
            raise CaseError(f"{scenario.name}: stepping B's reset value of {name} gives the same output lines")
        notes.append(f"{name} {lines}")
    return f"output lines that differ with stepping B's reset values: {', '.join(notes)}"


def check_tracking(scenario, settings, stream, result):
    if result.status & 7 != STATE_TRACKING:
        raise CaseError(f"{scenario.name}: the case ends in state {result.status & 7}, not in tracking")
    judged = settings.acquisition_length
    valid_cycles = [cycle for cycle, (valid, _) in enumerate(stream) if valid]
    if len(valid_cycles) <= judged:
        raise CaseError(f"{scenario.name}: {len(valid_cycles)} valid cycles, acquisition judges {judged}")
    first = valid_cycles[judged]
    lines = sum(1 for output in result.outputs if output.source >= first)
    if lines < TRACKING_LINES:
        raise CaseError(f"{scenario.name}: {lines} output lines of symbols judged in tracking, {TRACKING_LINES} needed")
    return f"tracking from stream cycle {first}, {lines} output lines after it"


def check_threshold_ties(scenario, settings, capture, stream, taps, result):
    # the case must fail on a comparison that counts a tie at the first threshold the other way
    exact = tap_engine.phase_difference
    ties = []

    def tie_not_counted(x_value, y_value):
        steps = exact(x_value, y_value)
        z = tap_engine.multiply_conjugate(x_value, y_value)
        if z == (0, 0):
            return steps
        a, b = tap_engine.reduce_quarter(z)
        if 1024 * abs(b) != a * tap_engine.THRESHOLDS[0]:
            return steps
        ties.append(steps)
        return steps - 1 if b > 0 else steps + 1

    tap_engine.phase_difference = tie_not_counted
    try:
        other = run(settings, stream, capture=capture, taps=taps, writes=scenario.pre_derotation_writes, drain=DRAIN)
    finally:
        tap_engine.phase_difference = exact
    lines = sum(1 for a, b in zip(other.outputs, result.outputs) if a.word != b.word)
    if not lines:
        raise CaseError(f"{scenario.name}: {len(ties)} ties at the first threshold, and no output line shows them")
    return f"{len(ties)} ties at the first threshold, {lines} output lines change when they count the other way"


def tap_difference(words):
    # phase of hxx0 less the phase of hyy0, in degrees
    taps = taps_from_registers(words)
    return math.degrees(cmath.phase(complex(*taps[0])) - cmath.phase(complex(*taps[6])))


def check_diagonal_difference(scenario, settings, channel, capture, stream, taps, result):
    # once the term has settled, the last outputs must follow the sent symbols; stepping D's estimate must
    # leave them wrong, so the case fails on stepping D's RTL
    outputs = result.outputs[-SETTLED_LINES:]
    if len(outputs) < SETTLED_LINES:
        raise CaseError(f"{scenario.name}: {len(result.outputs)} output lines, {SETTLED_LINES} needed")
    note = check_no_errors(scenario, channel, capture, stream, result._replace(outputs=outputs))
    other = run(dataclasses.replace(settings, stepping="C"), stream, capture=capture, taps=taps, drain=DRAIN)
    matches = symbol_matches(scenario, channel, capture, stream, other.outputs[-SETTLED_LINES:])
    mapping = best_mapping(scenario, matches)
    wrong = sum(1 for found in matches if mapping not in found)
    if wrong < len(matches) // 10:
        raise CaseError(f"{scenario.name}: stepping D's estimate leaves only {wrong} of {len(matches)} symbols wrong")
    start = scenario.lag + tap_difference(result.taps_seed)
    return (
        f"last {SETTLED_LINES} lines: {note}; stepping D's estimate {wrong} of {len(matches)} wrong; "
        f"phase difference {start:.1f} to {scenario.lag + tap_difference(result.taps_end):.1f} degrees, "
        f"{scenario.lag + tap_difference(other.taps_end):.1f} with stepping D's estimate"
    )


def check_pre_derotation(scenario, result):
    for output in result.outputs:
        if output.pre_word != pack_symbols(output.equalized):
            raise CaseError(f"{scenario.name}: output at cycle {output.cycle} before derotation is not equalized")
    same = sum(1 for output in result.outputs if output.pre_word == output.word)
    if same:
        raise CaseError(f"{scenario.name}: {same} output lines read the same in both forms")
    return f"both forms differ in every one of {len(result.outputs)} lines"


def check_switch(scenario, settings, result):
    writes = scenario.pre_derotation_writes
    lines = [line for line, _ in writes]
    if not 1 <= len(writes) <= PRE_DEROT_WRITES or lines != sorted(lines) or lines[0] <= 0:
        raise CaseError(f"{scenario.name}: writes {writes} are not one or two in stream order")
    if any(later - earlier <= WRITE_SPAN + PRE_DEROT_LATENCY for earlier, later in zip(lines, lines[1:])):
        raise CaseError(f"{scenario.name}: the writes are closer than the span of one write")

    # whichever cycle the core executes a write in, the switch must fall between two output lines
    cycles = {output.cycle for output in result.outputs}
    value = settings.pre_derotation
    for line, bit in writes:
        if bool(bit) == value:
            raise CaseError(f"{scenario.name}: the write at stream line {line} does not change PRE_DEROT")
        value = bool(bit)
        window = range(line + PRE_DEROT_LATENCY - 1, line + WRITE_SPAN + PRE_DEROT_LATENCY + 1)
        missing = [cycle for cycle in window if cycle not in cycles]
        if missing:
            raise CaseError(f"{scenario.name}: no output in cycle {missing[0]} near the write at stream line {line}")

    earliest = port_words(settings, result.outputs, writes)
    latest = port_words(settings, result.outputs, [(line + WRITE_SPAN, bit) for line, bit in writes])
    shifted = sum(1 for a, b in zip(earliest, latest) if a != b)
    if shifted != len(writes) * WRITE_SPAN:
        raise CaseError(f"{scenario.name}: {shifted} lines change form over the span of the writes")
    pre = sum(1 for word, output in zip(earliest, result.outputs) if word == output.pre_word)
    return f"writes at stream lines {', '.join(map(str, lines))}, {pre} lines before derotation at the earliest"


def run_checks(scenario, settings, channel, capture, stream, taps, result):
    notes = []
    for check in scenario.checks:
        if check == "no_slip":
            notes.append(check_no_slip(scenario, channel, capture, stream, result.outputs))
        elif check == "no_errors":
            notes.append(check_no_errors(scenario, channel, capture, stream, result))
        elif check == "wraps":
            notes.append(check_wraps(scenario, result))
        elif check == "minimum":
            notes.append(check_minimum(scenario, stream, result))
        elif check == "seeded":
            if result.fallback or taps_from_registers(result.taps_seed) == identity_taps():
                raise CaseError(f"{scenario.name}: seed fell back")
            notes.append("seeded")
        elif check == "fallback":
            if not result.fallback or taps_from_registers(result.taps_seed) != identity_taps():
                raise CaseError(f"{scenario.name}: no fallback")
            notes.append("fallback to identity")
        elif check == "full_scale_sums":
            full_scale = 2 * settings.window * ((1 << test_phases().width) - 1)
            if result.largest_sum != full_scale:
                raise CaseError(f"{scenario.name}: largest window sum {result.largest_sum}, not {full_scale}")
            notes.append(f"largest slice sum {result.largest_sum}")
        elif check == "taps_moved":
            if result.taps_end == result.taps_seed:
                raise CaseError(f"{scenario.name}: taps did not move")
            notes.append("taps moved")
        elif check == "taps_held":
            if result.taps_end != result.taps_seed:
                raise CaseError(f"{scenario.name}: frozen taps moved")
            notes.append("taps held")
        elif check == "cross_half_step":
            notes.append(check_cross_half_step(scenario, settings, capture, stream, taps, result))
        elif check == "threshold_ties":
            notes.append(check_threshold_ties(scenario, settings, capture, stream, taps, result))
        elif check == "stepping_b_reset":
            notes.append(check_stepping_b_reset(scenario, settings, capture, stream, taps, result))
        elif check == "diagonal_difference":
            notes.append(check_diagonal_difference(scenario, settings, channel, capture, stream, taps, result))
        elif check == "tracking":
            notes.append(check_tracking(scenario, settings, stream, result))
        elif check == "gaps":
            idle = sum(1 for valid, _ in stream if not valid)
            notes.append(f"{idle} idle cycles")
        else:
            raise CaseError(f"{scenario.name}: unknown check {check}")
    return notes


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def word_lines(values, digits, width):
    return [f"{to_unsigned(value, width):0{digits}x}" for value in values]


def output_lines(outputs):
    return [f"{output.word:028x}" for output in outputs]


def restart_outputs(scenario, settings, channel, capture, stream, result):
    last_old = scenario.restart + scenario.candidates - 1 + RESTART_FIRST_LOW
    expect = [output for output in result.outputs if output.cycle < last_old]
    mapping = best_mapping(scenario, symbol_matches(scenario, channel, capture, stream, result.outputs))
    restarts = []
    phases = set()
    for k in range(scenario.candidates):
        restart = scenario.restart + k
        outputs, phase, _ = recover_carrier(settings, stream, result.equalized, [(restart, scenario.restart_window)])
        before = [output for output in outputs if output.cycle < restart + RESTART_FIRST_LOW]
        after = [output for output in outputs if output.cycle >= restart + RESTART_FIRST_LOW]
        if before != expect[: len(before)] or len(before) != len(expect) - (scenario.candidates - 1 - k):
            raise CaseError(f"{scenario.name}: outputs before restart {k} differ")
        check_no_slip(scenario, channel, capture, stream, after, mapping)
        restarts.append(after)
        phases.add(phase)

    # the bench reads PHASE once at the end, so it must not depend on the candidate
    if len(phases) != 1:
        raise CaseError(f"{scenario.name}: PHASE at the end depends on the restart cycle")
    return expect, restarts, phases.pop()


def generate(scenario, root):
    settings = settings_of(scenario)
    for stepping, prefix in PREFIXES.items():
        if (scenario.stepping == stepping) != scenario.name.startswith(prefix):
            raise CaseError(f"{scenario.name}: only a stepping {stepping} case has a name that begins with {prefix}")
    uses_pre_derotation = scenario.pre_derotation or any(bit for _, bit in scenario.pre_derotation_writes)
    if uses_pre_derotation and scenario.stepping == "A":
        raise CaseError(f"{scenario.name}: PRE_DEROT is reserved in stepping A")

    # the bench writes WINDOW and ACQ_LEN in every case but a stepping C one, which leaves both at reset
    bench = bench_stepping(scenario)
    at_reset = [value is None for value in (scenario.window, scenario.acquisition_length)]
    if bench == "C" and not all(at_reset):
        raise CaseError(f"{scenario.name}: a stepping C case leaves WINDOW and ACQ_LEN at reset")
    if bench != "C" and any(at_reset):
        raise CaseError(f"{scenario.name}: only a stepping C case leaves WINDOW or ACQ_LEN at reset")
    if scenario.candidates and bench == "C":
        raise CaseError(f"{scenario.name}: a restart writes WINDOW, which a stepping C case leaves at reset")

    channel, capture, stream = build_stream(scenario)
    taps = taps_from_registers(scenario.taps) if scenario.taps else None
    result = run(settings, stream, capture=capture, taps=taps, writes=scenario.pre_derotation_writes, drain=DRAIN)
    notes = run_checks(scenario, settings, channel, capture, stream, taps, result)
    if uses_pre_derotation:
        notes.append(check_pre_derotation(scenario, result))
    if scenario.pre_derotation_writes:
        notes.append(check_switch(scenario, settings, result))

    expect = result.outputs
    restarts = []
    phase_register = result.phase_register
    if scenario.candidates:
        expect, restarts, phase_register = restart_outputs(scenario, settings, channel, capture, stream, result)

    directory = os.path.join(root, scenario.name)
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        if name.endswith(".hex"):
            os.remove(os.path.join(directory, name))

    write_lines(
        os.path.join(directory, "stim.hex"),
        [f"{int(valid) << 224 | pack_samples(slots):057x}" for valid, slots in stream],
    )
    if capture is not None:
        write_lines(os.path.join(directory, "capture.hex"), [f"{pack_samples(slots):056x}" for slots in capture])
    write_lines(os.path.join(directory, "expect.hex"), output_lines(expect))
    if uses_pre_derotation:
        write_lines(os.path.join(directory, "expect_pre.hex"), [f"{output.pre_word:028x}" for output in expect])
    write_lines(os.path.join(directory, "taps_seed.hex"), word_lines(result.taps_seed, 5, 18))
    write_lines(os.path.join(directory, "taps_end.hex"), word_lines(result.taps_end, 5, 18))
    for k, outputs in enumerate(restarts):
        write_lines(os.path.join(directory, f"restart_{k}.hex"), output_lines(outputs))

    config = [
        settings.window,
        settings.step_register(),
        settings.acquisition_length,
        int(scenario.keep_taps),
        int(scenario.freeze),
        scenario.trace_min,
        scenario.gap_min,
        len(stream),
        len(expect),
        scenario.restart,
        scenario.restart_window,
        scenario.candidates,
        phase_register,
        result.status,
    ]
    if scenario.keep_taps:
        config.extend(result.taps_seed)
    if bench in STEPPING_WORDS:
        writes = list(scenario.pre_derotation_writes)
        writes += [(0, 0)] * (PRE_DEROT_WRITES - len(writes))
        config.extend([STEPPING_WORDS[bench], int(scenario.pre_derotation)])
        for line, bit in writes:
            config.extend([line, int(bit)])
    write_lines(os.path.join(directory, "config.hex"), word_lines(config, 8, 32))

    size = sum(os.path.getsize(os.path.join(directory, name)) for name in os.listdir(directory))
    return notes, len(stream), len(expect), len(restarts), size


def differences(scenario, root):
    directory = os.path.join(CASES, scenario.name)
    fresh = os.path.join(root, scenario.name)
    if not os.path.isdir(directory):
        return ["missing"]
    committed = sorted(name for name in os.listdir(directory) if name.endswith(".hex"))
    written = sorted(name for name in os.listdir(fresh) if name.endswith(".hex"))
    if committed != written:
        return ["file list"]
    match, mismatch, errors = filecmp.cmpfiles(directory, fresh, written, shallow=False)
    return mismatch + errors


def main():
    parser = argparse.ArgumentParser(description="write the test cases of tests/cases from the scenario table")
    parser.add_argument("names", nargs="*", help="scenarios to write (all when none is given)")
    parser.add_argument("--check", action="store_true", help="compare with the cases in tests/cases and write nothing")
    arguments = parser.parse_args()

    unknown = set(arguments.names) - {s.name for s in SCENARIOS}
    if unknown:
        print("unknown scenarios:", " ".join(sorted(unknown)))
        return 1
    chosen = [s for s in SCENARIOS if not arguments.names or s.name in arguments.names]

    scratch = tempfile.TemporaryDirectory() if arguments.check else None
    root = scratch.name if scratch else CASES
    passed = 0
    failed = 0
    for scenario in chosen:
        begin = time.time()
        try:
            notes, cycles, outputs, candidates, size = generate(scenario, root)
        except CaseError as error:
            failed += 1
            print(f"FAIL {scenario.name}: {error}")
            continue
        seconds = time.time() - begin
        print(
            f"{scenario.name}: {cycles} cycles, {outputs} outputs, {candidates} restart files, "
            f"{size // 1024} KiB, {seconds:.1f} s; {'; '.join(notes)}"
        )
        if arguments.check:
            changed = differences(scenario, root)
            if changed:
                failed += 1
                print(f"FAIL {scenario.name}: tests/cases differs from the model in {', '.join(changed[:5])}")
                continue
        passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
