#!/usr/bin/env python3
"""Stimulus and expected outputs of the phase combiner bench, one line per cycle.

The smallest phase and the unwrap are the reference model's, and the unit's
cycle timing around them is modelled register by register.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from carrier_recovery import PhaseUnwrap, smallest  # noqa: E402

BLANK_CYCLES = 15
STAGES = 5


class Reference:
    def __init__(self, phases):
        self.phases = phases
        self.fine_width = (phases - 1).bit_length()
        self.reset()

    def reset(self):
        self.blank = 0
        self.stages = [None] * STAGES
        self.unwrap = PhaseUnwrap(self.phases)
        self.last_turn = 0
        self.seen = 0
        self.decided = 0
        self.phase_valid = 0
        self.phase_data = 0

    def pack(self, turn):
        return turn % self.phases | (turn // self.phases) << self.fine_width

    def cycle(self, stimulus):
        outputs = {
            "phase_valid": self.phase_valid,
            "phase_data": self.phase_data,
            "phase_last": self.pack(self.last_turn),
            "phase_seen": self.seen,
        }
        if not stimulus["rst_n"]:
            self.reset()
            return outputs

        kill = stimulus["cr_start"] or not stimulus["enable"]
        arrive = stimulus["wsum_valid"] == 15 and self.blank == 0
        choice = None
        if arrive and not kill:
            choice = smallest(stimulus["totals"])
        leaving = self.stages[-1]
        choice_valid = leaving is not None and not kill
        self.stages = [choice] + [None if kill else stage for stage in self.stages[:-1]]

        self.phase_valid = int(self.decided and not stimulus["cr_start"])
        self.phase_data = self.pack(self.last_turn)
        self.decided = int(choice_valid)
        if choice_valid:
            self.last_turn = self.unwrap.update(leaving)
        if stimulus["cr_start"]:
            self.unwrap = PhaseUnwrap(self.phases)
            self.seen = 0
        elif choice_valid:
            self.seen = 1

        if stimulus["cr_start"]:
            self.blank = BLANK_CYCLES
        elif self.blank:
            self.blank -= 1
        return outputs


class Scenario:
    def __init__(self, phases, seed):
        self.phases = phases
        self.width = 50 // phases + 7
        self.rng = random.Random(seed)
        self.reference = Reference(phases)
        self.rows = []
        self.target = 0.0

    def sums_for(self, choice, tie=None):
        """Slice sums whose four-slice total is smallest at choice (and at tie, if given)."""
        limit = (1 << self.width) - 1
        slices = [[0] * self.phases for _ in range(4)]
        for p in range(self.phases):
            distance = min((p - choice) % self.phases, (choice - p) % self.phases)
            if tie is not None and p == tie:
                distance = 0
            for s in range(4):
                base = 200 + 40 * distance + self.rng.randrange(8)
                slices[s][p] = min(limit, base)
        # make the chosen totals exact ties
        for p in (choice, tie):
            if p is not None:
                for s in range(4):
                    slices[s][p] = 100 + s
        return slices

    def random_sums(self):
        limit = (1 << self.width) - 1
        mode = self.rng.random()
        if mode < 0.05:
            return [[limit] * self.phases for _ in range(4)]
        if mode < 0.1:
            return [[self.rng.choice((0, limit)) for _ in range(self.phases)] for _ in range(4)]
        self.target = (self.target + self.rng.uniform(-0.6, 0.6)) % self.phases
        choice = int(self.target) % self.phases
        tie = None
        if self.rng.random() < 0.2:
            tie = self.rng.randrange(self.phases)
        return self.sums_for(choice, tie)

    def step(self, rst_n=1, wsum_valid=0, slices=None, cr_start=0, enable=1):
        if slices is None:
            slices = [[self.rng.randrange(1 << self.width) for _ in range(self.phases)] for _ in range(4)]
        totals = [sum(slices[s][p] for s in range(4)) for p in range(self.phases)]
        stimulus = {
            "rst_n": rst_n, "wsum_valid": wsum_valid, "slices": slices, "totals": totals,
            "cr_start": cr_start, "enable": enable,
        }
        outputs = self.reference.cycle(stimulus)
        self.rows.append((stimulus, outputs))
        return outputs

    def traffic(self, cycles, density=0.9, enable=1):
        for _ in range(cycles):
            valid = 15 if self.rng.random() < density else self.rng.randrange(15)
            self.step(wsum_valid=valid, slices=self.random_sums(), enable=enable)


def hand_sequence(scenario):
    """Choices 9, 0, 9, 5, 0, 5, 0, 9 give t = 9, 10, 9, 5, 0, 5, 0, 39 at ten phases."""
    phases = scenario.phases
    choices = [9, 0, 9, 5, 0, 5, 0, 9]
    turns = [9, 10, 9, 5, 0, 5, 0, 39]
    unwrap = PhaseUnwrap(10)
    assert [unwrap.update(c) for c in choices] == turns
    if phases != 10:
        return
    scenario.step(cr_start=1)
    for _ in range(30):
        scenario.step()
    seen = []
    for choice in choices:
        scenario.step(wsum_valid=15, slices=scenario.sums_for(choice))
        scenario.step()
    for _ in range(10):
        scenario.step()
    for stimulus, outputs in scenario.rows[-40:]:
        if outputs["phase_valid"]:
            data = outputs["phase_data"]
            seen.append((data & 15) + 10 * (data >> 4))
    assert seen == turns, seen


def build(phases, seed):
    s = Scenario(phases, seed)
    for _ in range(3):
        s.step(rst_n=0)
    s.step(enable=0)
    hand_sequence(s)

    # steady decisions with gaps and ties
    s.step(cr_start=1)
    s.traffic(400)

    # restart with sums still arriving
    for _ in range(6):
        s.traffic(s.rng.randrange(20, 60))
        s.step(wsum_valid=15, slices=s.random_sums(), cr_start=1)
        s.traffic(s.rng.randrange(3, 30), density=1.0)

    # disabled, then enabled again without a start
    s.traffic(50, enable=0)
    s.traffic(100)

    # back-to-back starts and a start while disabled
    s.step(cr_start=1)
    s.step(cr_start=1, wsum_valid=15)
    s.traffic(40, density=1.0)
    s.step(cr_start=1, enable=0)
    s.traffic(40)

    # reset in mid-traffic
    s.traffic(20)
    for _ in range(2):
        s.step(rst_n=0, wsum_valid=15)
    s.traffic(200, density=0.7)
    s.traffic(20, density=0.0)
    return s.rows


def write(rows, phases, path):
    width = 50 // phases + 7
    with open(path, "w") as handle:
        for stimulus, outputs in rows:
            word = 0
            for s in range(4):
                for p in range(phases):
                    word |= stimulus["slices"][s][p] << (width * (s * phases + p))
            handle.write("%x %x %x %x %x %x %x %x %x\n" % (
                stimulus["rst_n"], stimulus["wsum_valid"], word, stimulus["cr_start"], stimulus["enable"],
                outputs["phase_valid"], outputs["phase_data"], outputs["phase_last"], outputs["phase_seen"],
            ))


def main():
    path = sys.argv[1]
    phases = int(sys.argv[2]) if len(sys.argv) > 2 else 10
    seed = int(sys.argv[3]) if len(sys.argv) > 3 else 1
    rows = build(phases, seed)
    write(rows, phases, path)
    decisions = sum(outputs["phase_valid"] for _, outputs in rows)
    print("%d phases: %d cycles, %d decisions" % (phases, len(rows), decisions))


if __name__ == "__main__":
    main()
