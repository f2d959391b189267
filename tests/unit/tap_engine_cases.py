#!/usr/bin/env python3
"""Stimulus and expected outputs of the tap engine bench, one line per cycle.

The arithmetic is the reference model's, and the unit's cycle timing around it
is modelled register by register.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from arithmetic import Slot, pack_slot, to_signed, to_unsigned  # noqa: E402
from tap_engine import accumulate, cma_error, phase_difference, radius_error, tap_gradients  # noqa: E402

DIAGONAL = (0, 1, 6, 7)


def seed_words(cosine, cross_i, cross_q):
    words = [0] * 16
    words[0] = cosine
    words[4] = cross_i
    words[5] = cross_q
    words[8] = to_signed(-cross_i, 18)
    words[9] = cross_q
    words[12] = cosine
    return words


class Reference:
    def __init__(self):
        self.reset()
        self.accumulators = [0] * 16

    def reset(self):
        self.accumulators = [0] * 16
        self.count = 0
        self.pending = False
        self.done = 0
        self.judge_valid = 0
        self.judge_data = 0
        self.sample_line = [0] * 6
        self.sample_valid_line = [0] * 6
        self.in_flight = []

    def taps(self):
        words = self.accumulators
        return [(words[2 * i] >> 8, words[2 * i + 1] >> 8) for i in range(8)]

    def cycle(self, n, stimulus):
        """Return the outputs held during cycle n, then apply the clock edge at its end."""
        outputs = {
            "acc": list(self.accumulators),
            "rdata": self.accumulators[stimulus["tap_addr"]],
            "done": self.done,
        }

        # judge in the input register
        active = (stimulus["state_acq"] or stimulus["state_trk"]) and not stimulus["freeze"]
        judged = self.judge_valid and self.sample_valid_line[5] and active
        acquisition = stimulus["state_acq"] and self.count < stimulus["acq_len"]
        if judged and stimulus["rst_n"]:
            self.in_flight.append({
                "gradient_cycle": n + 4,
                "update_cycle": n + 5,
                "cma": bool(acquisition),
                "eq": self.judge_data,
                "samples": self.sample_line[5],
            })

        # gradient from the taps held in cycle c + 11
        for symbol in self.in_flight:
            if symbol["gradient_cycle"] == n:
                symbol["gradients"] = self.gradients(symbol, stimulus)

        update = None
        for symbol in self.in_flight:
            if symbol["update_cycle"] == n:
                update = symbol
        self.in_flight = [s for s in self.in_flight if s["update_cycle"] > n]

        if not stimulus["rst_n"]:
            self.reset()
            return outputs

        # accumulators
        if stimulus["seed_load"]:
            self.accumulators = seed_words(
                to_signed(stimulus["seed_cos"], 18),
                to_signed(stimulus["seed_xy_i"], 18),
                to_signed(stimulus["seed_xy_q"], 18),
            )
        elif stimulus["tap_wr"]:
            self.accumulators[stimulus["tap_addr"]] = to_signed(stimulus["tap_wdata"], 18)
        elif update is not None:
            self.accumulators = update["next"](self.accumulators)

        # acquisition count and end
        if stimulus["acq_entry"]:
            self.pending = stimulus["acq_len"] != 0
            self.done = int(stimulus["acq_len"] == 0)
        elif self.pending and stimulus["state_acq"] and self.count >= stimulus["acq_len"]:
            self.pending = False
            self.done = 1
        else:
            self.done = 0
        if stimulus["acq_entry"]:
            self.count = 0
        elif judged and acquisition:
            self.count += 1

        # input register and sample delay
        self.judge_valid = stimulus["eq_valid"]
        self.judge_data = stimulus["eq_data"]
        self.sample_line = [stimulus["samp_q"]] + self.sample_line[:5]
        self.sample_valid_line = [stimulus["samp_valid_q"]] + self.sample_valid_line[:5]
        return outputs

    def gradients(self, symbol, stimulus):
        word = symbol["eq"]
        x_value = (to_signed(word, 7), to_signed(word >> 7, 7))
        y_value = (to_signed(word >> 14, 7), to_signed(word >> 21, 7))
        samples = symbol["samples"]
        slot = Slot(
            x0=(to_signed(samples, 7), to_signed(samples >> 7, 7)),
            x1=(to_signed(samples >> 28, 7), to_signed(samples >> 35, 7)),
            y0=(to_signed(samples >> 14, 7), to_signed(samples >> 21, 7)),
            y1=(to_signed(samples >> 42, 7), to_signed(samples >> 49, 7)),
        )
        if symbol["cma"]:
            errors = (cma_error(x_value), cma_error(y_value))
            shift_diagonal = stimulus["step_acq"]
            shift_cross = stimulus["step_acq"]
        else:
            errors = (radius_error(x_value), radius_error(y_value))
            shift_diagonal = stimulus["step_trk"]
            shift_cross = stimulus["step_trk"]
        difference = phase_difference(x_value, y_value)
        gradients = tap_gradients(errors[0], errors[1], slot, self.taps(), difference)

        def apply(words):
            result = []
            for tap in range(8):
                shift = shift_diagonal if tap in DIAGONAL else shift_cross
                pair = accumulate((words[2 * tap], words[2 * tap + 1]), gradients[tap], shift)
                result.extend(pair)
            return result

        symbol["next"] = apply
        return gradients


def idle_stimulus():
    return {
        "rst_n": 1, "samp_valid_q": 0, "samp_q": 0, "eq_valid": 0, "eq_data": 0,
        "state_acq": 0, "state_trk": 0, "freeze": 0, "step_acq": 4, "step_trk": 6,
        "acq_len": 2048, "acq_entry": 0, "seed_load": 0, "seed_cos": 0, "seed_xy_i": 0,
        "seed_xy_q": 0, "tap_wr": 0, "tap_addr": 0, "tap_wdata": 0,
    }


def random_value(rng, extreme):
    if extreme and rng.random() < 0.3:
        return rng.choice((-64, -63, 63))
    return rng.randint(-63, 63)


def random_symbol(rng, extreme):
    return (random_value(rng, extreme), random_value(rng, extreme))


def random_samples(rng):
    slot = Slot(*(random_symbol(rng, True) for _ in range(4)))
    return pack_slot(slot)


def pack_equalized(x_value, y_value):
    word = to_unsigned(x_value[0], 7) | to_unsigned(x_value[1], 7) << 7
    return word | to_unsigned(y_value[0], 7) << 14 | to_unsigned(y_value[1], 7) << 21


class Scenario:
    """Builds the stimulus cycle by cycle, reacting to the expected acq_done."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.reference = Reference()
        self.rows = []
        self.settings = idle_stimulus()
        self.eq_queue = {}
        self.traffic = 0.0

    def run(self, cycles, **changes):
        for _ in range(cycles):
            self.step(**changes)
            changes = {key: value for key, value in changes.items() if key in ("rst_n",)}

    def step(self, **pulses):
        n = len(self.rows)
        stimulus = dict(self.settings)
        stimulus.update(pulses)
        if self.rng.random() < self.traffic:
            stimulus["samp_valid_q"] = 1
            stimulus["samp_q"] = random_samples(self.rng)
            extreme = self.rng.random() < 0.1
            self.eq_queue[n + 5] = pack_equalized(random_symbol(self.rng, extreme), random_symbol(self.rng, extreme))
        else:
            stimulus["samp_q"] = self.rng.getrandbits(56)
        if n in self.eq_queue:
            stimulus["eq_valid"] = 1
            stimulus["eq_data"] = self.eq_queue.pop(n)
        else:
            stimulus["eq_data"] = self.rng.getrandbits(28)
        if not stimulus["tap_wr"]:
            stimulus["tap_addr"] = self.rng.randrange(16)
        outputs = self.reference.cycle(n, stimulus)
        self.rows.append((stimulus, outputs))
        return outputs


def build(seed):
    s = Scenario(seed)
    mask = (1 << 18) - 1
    s.run(4, rst_n=0)

    # idle with traffic, taps hold
    s.traffic = 0.9
    s.run(40)

    # register writes of every accumulator
    for address in range(16):
        s.step(tap_wr=1, tap_addr=address, tap_wdata=s.rng.getrandbits(18))
        s.run(1)

    # seed with the most negative cross term
    s.step(seed_load=1, seed_cos=0x10000, seed_xy_i=0x20000, seed_xy_q=0x01234)
    s.run(3)
    s.step(seed_load=1, seed_cos=0x0E000, seed_xy_i=0x3F000 & mask, seed_xy_q=0x02000)
    s.run(3)

    # acquisition, then tracking once acq_done is seen
    s.settings.update(state_acq=1, acq_len=300, step_acq=9, step_trk=12)
    s.step(acq_entry=1)
    tracking_at = None
    for _ in range(3000):
        outputs = s.step()
        if outputs["done"] and tracking_at is None:
            tracking_at = len(s.rows) + 2
        if tracking_at is not None and len(s.rows) == tracking_at:
            s.settings.update(state_acq=0, state_trk=1)
            break
    assert tracking_at is not None

    # tracking with gaps, freeze and step changes
    s.run(500)
    s.settings.update(freeze=1)
    s.run(60)
    s.settings.update(freeze=0, step_trk=15)
    s.run(300)
    s.settings.update(step_trk=0)
    s.run(40)
    s.settings.update(step_trk=3)
    s.run(200)

    # register writes and seeds meeting updates
    for _ in range(40):
        s.run(s.rng.randrange(1, 6))
        if s.rng.random() < 0.8:
            s.step(tap_wr=1, tap_addr=s.rng.randrange(16), tap_wdata=s.rng.getrandbits(18))
        else:
            s.step(seed_load=1, seed_cos=s.rng.getrandbits(18), seed_xy_i=s.rng.getrandbits(18),
                   seed_xy_q=s.rng.getrandbits(18))

    # new acquisition of zero length, then one at step code 0
    s.settings.update(state_acq=1, state_trk=0, acq_len=0, step_acq=0, step_trk=14)
    s.step(acq_entry=1)
    s.run(200)
    s.settings.update(state_acq=0, state_trk=1)
    s.run(100)
    s.settings.update(state_acq=1, state_trk=0, acq_len=50, step_acq=0)
    s.step(acq_entry=1)
    s.run(400)

    # acquisition length written below the count
    s.settings.update(state_acq=1, acq_len=400, step_acq=13)
    s.step(acq_entry=1)
    s.run(100)
    s.settings.update(acq_len=20)
    s.run(60)

    # reset in mid-traffic, then tracking from zero taps with a seed
    s.run(3, rst_n=0)
    s.settings.update(state_acq=0, state_trk=1, step_trk=8)
    s.step(seed_load=1, seed_cos=0x10000, seed_xy_i=0x00800, seed_xy_q=0x3F800)
    s.run(800)
    s.traffic = 1.0
    s.run(400)
    s.traffic = 0.0
    s.run(30)
    return s.rows


FIELDS = (
    ("rst_n", 1), ("samp_valid_q", 1), ("samp_q", 56), ("eq_valid", 1), ("eq_data", 28),
    ("state_acq", 1), ("state_trk", 1), ("freeze", 1), ("step_acq", 4), ("step_trk", 4),
    ("acq_len", 16), ("acq_entry", 1), ("seed_load", 1), ("seed_cos", 18), ("seed_xy_i", 18),
    ("seed_xy_q", 18), ("tap_wr", 1), ("tap_addr", 4), ("tap_wdata", 18),
)


def write(rows, path):
    previous = [0] * 16
    with open(path, "w") as handle:
        for stimulus, outputs in rows:
            fields = ["%x" % (stimulus[name] & ((1 << width) - 1)) for name, width in FIELDS]
            acc_word = 0
            for index, value in enumerate(outputs["acc"]):
                acc_word |= to_unsigned(value, 18) << (18 * index)
            tap_word = 0
            for index, value in enumerate(previous):
                tap_word |= (to_unsigned(value, 18) >> 8) << (10 * index)
            fields += ["%x" % acc_word, "%x" % tap_word, "%x" % to_unsigned(outputs["rdata"], 18),
                       "%x" % outputs["done"]]
            handle.write(" ".join(fields) + "\n")
            previous = outputs["acc"]


def main():
    path = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rows = build(seed)
    write(rows, path)
    updates = sum(1 for (_, a), (_, b) in zip(rows, rows[1:]) if a["acc"] != b["acc"])
    done = sum(outputs["done"] for _, outputs in rows)
    print("%d cycles, %d accumulator changes, %d acq_done pulses" % (len(rows), updates, done))


if __name__ == "__main__":
    main()
