from arithmetic import multiply_conjugate, saturate18

CMA_RADIUS = 3379
THRESHOLDS = (50, 152, 256, 366, 484, 614, 759, 928)

# input sample of each tap: x0, x1, y0, y1 for both filters
SAMPLE_OF_TAP = ("x0", "x1", "y0", "y1", "x0", "x1", "y0", "y1")
CROSS_TAPS = (2, 3, 4, 5)
STEPPINGS = ("A", "B", "C", "E")

# right shift of the differential-phase product; stepping E takes it whole, because only a quarter of the
# 16QAM pairs give a difference there
DPC_SHIFT = {"A": 4, "B": 4, "C": 4, "E": 0}
MIDDLE_RADIUS = 2560


def scaled_error(value, radius):
    power = value[0] * value[0] + value[1] * value[1]
    return (value[0] * (power - radius), value[1] * (power - radius))


def cma_error(value):
    return scaled_error(value, CMA_RADIUS)


def nearest_radius(power):
    if power < 1536:
        return 512
    if power < 3584:
        return 2560
    return 4608


def radius_error(value):
    power = value[0] * value[0] + value[1] * value[1]
    return scaled_error(value, nearest_radius(power))


def reduce_quarter(z):
    real, imaginary = z
    if real > 0 and -real <= imaginary < real:
        return (real, imaginary)
    if imaginary > 0 and imaginary >= real and imaginary > -real:
        return (imaginary, -real)
    if real < 0 and real < imaginary <= -real:
        return (-real, -imaginary)
    return (-imaginary, real)


def phase_difference(x_value, y_value):
    z = multiply_conjugate(x_value, y_value)
    if z == (0, 0):
        return 0
    a, b = reduce_quarter(z)
    steps = sum(1 for threshold in THRESHOLDS if 1024 * abs(b) >= a * threshold)
    if b < 0:
        return -steps
    return steps


def on_diagonal(value):
    # inner and outer ring points of 16QAM lie on the diagonals
    power = value[0] * value[0] + value[1] * value[1]
    return nearest_radius(power) != MIDDLE_RADIUS


def diagonal_phase_difference(x_value, y_value):
    # the reduced angle of a pair off the diagonals is not the phase difference, so such a pair gives 0
    if on_diagonal(x_value) and on_diagonal(y_value):
        return phase_difference(x_value, y_value)
    return 0


def dpc_term(tap, difference, shift=4):
    real = (-difference * tap[1] * 201) >> shift
    imaginary = (difference * tap[0] * 201) >> shift
    return (real, imaginary)


def rounded_shift(value, shift):
    if shift == 0:
        return value
    return (value >> shift) + ((value >> (shift - 1)) & 1)


def accumulate(accumulator, gradient, shift):
    real = saturate18(accumulator[0] - rounded_shift(gradient[0], shift))
    imaginary = saturate18(accumulator[1] - rounded_shift(gradient[1], shift))
    return (real, imaginary)


def step_codes(acquisition, step_acquisition, step_tracking, stepping="A"):
    # diagonal and cross codes of one judged symbol
    if acquisition:
        return (step_acquisition, step_acquisition)
    if stepping in ("B", "C", "E"):
        return (step_tracking, step_tracking + 1)
    return (step_tracking, step_tracking)


def tap_shifts(codes):
    return [codes[1] if index in CROSS_TAPS else codes[0] for index in range(8)]


def tap_gradients(error_x, error_y, slot, taps, difference, shift=4):
    gradients = []
    for index, tap in enumerate(taps):
        sample = getattr(slot, SAMPLE_OF_TAP[index])
        if index < 4:
            product = multiply_conjugate(error_x, sample)
        else:
            product = multiply_conjugate(error_y, sample)
        term = dpc_term(tap, difference, shift)
        if index < 4:
            total = (product[0] + term[0], product[1] + term[1])
        else:
            total = (product[0] - term[0], product[1] - term[1])
        gradients.append(((total[0] + 32) >> 6, (total[1] + 32) >> 6))
    return gradients


class TapEngine:
    def __init__(self, accumulators, step_acquisition, step_tracking, acquisition_length, freeze, stepping="A"):
        assert stepping in STEPPINGS
        self.stepping = stepping
        self.accumulators = list(accumulators)
        self.step_acquisition = step_acquisition
        self.step_tracking = step_tracking
        self.acquisition_length = acquisition_length
        self.freeze = freeze
        self.judged_count = 0
        self.judged = {}
        self.gradients = {}

    def taps(self):
        return [(tap[0] >> 8, tap[1] >> 8) for tap in self.accumulators]

    def tracking(self):
        return self.judged_count >= self.acquisition_length

    def judge(self, cycle, symbol, slot):
        if self.freeze:
            return
        acquisition = self.judged_count < self.acquisition_length
        if acquisition:
            self.judged_count += 1
            errors = (cma_error(symbol[0]), cma_error(symbol[1]))
        else:
            errors = (radius_error(symbol[0]), radius_error(symbol[1]))
        codes = step_codes(acquisition, self.step_acquisition, self.step_tracking, self.stepping)
        if self.stepping == "E":
            difference = diagonal_phase_difference(symbol[0], symbol[1])
        else:
            difference = phase_difference(symbol[0], symbol[1])
        self.judged[cycle + 11] = (errors, slot, difference, tap_shifts(codes))

    def clock(self, cycle):
        # gradient of the symbol of cycle c in c + 11, before the accumulate of c + 12 in this cycle
        judged = self.judged.pop(cycle, None)
        if judged is not None:
            errors, slot, difference, shifts = judged
            gradients = tap_gradients(
                errors[0], errors[1], slot, self.taps(), difference, DPC_SHIFT[self.stepping]
            )
            self.gradients[cycle + 1] = (gradients, shifts)

        update = self.gradients.pop(cycle, None)
        if update is not None:
            gradients, shifts = update
            self.accumulators = [
                accumulate(tap, gradient, shift)
                for tap, gradient, shift in zip(self.accumulators, gradients, shifts)
            ]

    def pending(self):
        return bool(self.judged or self.gradients)

    def registers(self):
        words = []
        for tap in self.accumulators:
            words.extend(tap)
        return words
