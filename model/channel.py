import cmath
import math
import random

from arithmetic import Slot

LEVELS = (-48, -16, 16, 48)

# components set to -64 in turn by the forced-minimum option: (sample, polarization, part)
FORCED_COMPONENTS = [
    (sample, polarization, part)
    for sample in ("0", "1")
    for polarization in ("x", "y")
    for part in (0, 1)
]


class Channel:
    def __init__(
        self,
        seed,
        theta=0.0,
        phi=0.0,
        frequency=0.0,
        phase=0.0,
        noise=0.0,
        gain=1.0,
        forced_minimum=0,
        lag=0.0,
    ):
        # angles in degrees, frequency in degrees per symbol, noise in sample units per component; lag turns
        # the y polarization back against x after the Jones matrix
        self.random = random.Random(seed)
        theta = math.radians(theta)
        phi = math.radians(phi)
        self.jones = (
            (math.cos(theta), -math.sin(theta) * cmath.exp(-1j * phi)),
            (math.sin(theta) * cmath.exp(1j * phi), math.cos(theta)),
        )
        self.frequency = math.radians(frequency)
        self.phase = math.radians(phase)
        self.noise = noise
        self.gain = gain
        self.forced_minimum = forced_minimum
        self.lag = cmath.exp(-1j * math.radians(lag)) if lag else None
        self.index = 0
        self.sent = []
        self.upcoming = self.transmit()

    def transmit(self):
        x_symbol = complex(self.random.choice(LEVELS), self.random.choice(LEVELS))
        y_symbol = complex(self.random.choice(LEVELS), self.random.choice(LEVELS))
        carrier = self.gain * cmath.exp(1j * (self.phase + self.frequency * self.index))
        x_field = (self.jones[0][0] * x_symbol + self.jones[0][1] * y_symbol) * carrier
        y_field = (self.jones[1][0] * x_symbol + self.jones[1][1] * y_symbol) * carrier
        if self.lag is not None:
            y_field *= self.lag
        self.index += 1
        return (x_symbol, y_symbol), (x_field, y_field)

    def quantize(self, value):
        real = value.real + self.random.gauss(0.0, self.noise)
        imaginary = value.imag + self.random.gauss(0.0, self.noise)
        return (
            max(-64, min(63, math.floor(real + 0.5))),
            max(-64, min(63, math.floor(imaginary + 0.5))),
        )

    def force_minimum(self, samples):
        number = len(self.sent)
        if self.forced_minimum == 0 or number % self.forced_minimum != 0:
            return samples
        choice = number // self.forced_minimum
        sample, polarization, part = FORCED_COMPONENTS[choice % len(FORCED_COMPONENTS)]
        key = polarization + sample
        value = list(samples[key])
        value[part] = -64
        other = min(63, abs(value[1 - part])) or 16
        if (choice // len(FORCED_COMPONENTS)) % 2:
            other = -other
        value[1 - part] = other
        samples[key] = tuple(value)
        return samples

    def symbol(self):
        sent, field = self.upcoming
        self.upcoming = self.transmit()
        following = self.upcoming[1]
        samples = {
            "x0": self.quantize(field[0]),
            "y0": self.quantize(field[1]),
            "x1": self.quantize((field[0] + following[0]) / 2),
            "y1": self.quantize((field[1] + following[1]) / 2),
        }
        samples = self.force_minimum(samples)
        self.sent.append(sent)
        return Slot(x0=samples["x0"], x1=samples["x1"], y0=samples["y0"], y1=samples["y1"])

    def cycle(self):
        return [self.symbol() for _ in range(4)]


class ZeroChannel:
    def cycle(self):
        zero = (0, 0)
        return [Slot(zero, zero, zero, zero) for _ in range(4)]
