from collections import namedtuple

from arithmetic import pack_symbols

Output = namedtuple("Output", "cycle word pre_word source turn equalized")

OUTPUT_LATENCY = 15


class PhaseUnwrap:
    def __init__(self, count):
        self.count = count
        self.turn = None

    def update(self, choice):
        if self.turn is None:
            self.turn = choice
            return self.turn
        delta = choice - self.turn % self.count
        if 2 * delta > self.count:
            delta -= self.count
        if 2 * delta < -self.count:
            delta += self.count
        self.turn = (self.turn + delta) % (4 * self.count)
        return self.turn


def smallest(totals):
    return totals.index(min(totals))


class CarrierRecovery:
    def __init__(self, phases, window):
        assert window % 2 == 0 and 24 <= window <= 60
        self.phases = phases
        self.window = window
        self.sum_limit = 1 << (phases.width + 7)
        self.sums = [[0] * phases.count for _ in range(4)]
        self.distances = []
        self.equalized = []
        self.cycles = []
        self.unwrap = PhaseUnwrap(phases.count)
        self.decided = {}
        self.last_turn = None
        self.largest_sum = 0

    def push(self, cycle, symbols):
        index = len(self.cycles)
        window = self.window
        half = window // 2
        self.cycles.append(cycle)
        self.equalized.append(symbols)
        self.distances.append([self.phases.symbol_distances(symbol) for symbol in symbols])

        # running window sums
        entering = self.distances[index]
        if index >= window:
            leaving = self.distances[index - window]
            self.sums = [
                [total + new - old for total, new, old in zip(sums, entering[s], leaving[s])]
                for s, sums in enumerate(self.sums)
            ]
        else:
            self.sums = [[total + new for total, new in zip(sums, entering[s])] for s, sums in enumerate(self.sums)]
        largest = max(max(sums) for sums in self.sums)
        assert largest < self.sum_limit
        self.largest_sum = max(self.largest_sum, largest)

        # phase combiner
        if index >= window - 1:
            totals = [sum(column) for column in zip(*self.sums)]
            self.last_turn = self.unwrap.update(smallest(totals))
            self.decided[index - half] = self.last_turn

        # derotator
        if index < window + half - 1:
            return None
        source = index - window
        turn = self.decided.pop(source)
        fine = turn % self.phases.count
        quadrant = turn // self.phases.count
        derotated = [
            (self.phases.derotate(x, fine, quadrant), self.phases.derotate(y, fine, quadrant))
            for x, y in self.equalized[source]
        ]
        pre_derotated = [
            (self.phases.pre_derotation(x), self.phases.pre_derotation(y))
            for x, y in self.equalized[source]
        ]
        return Output(
            cycle=cycle + OUTPUT_LATENCY,
            word=pack_symbols(derotated),
            pre_word=pack_symbols(pre_derotated),
            source=self.cycles[source],
            turn=turn,
            equalized=self.equalized[source],
        )
