import functools
import math

from arithmetic import saturate


class TestPhases:
    def __init__(self, count=12):
        assert 8 <= count <= 12
        self.count = count
        self.width = 50 // count
        self.limit = (1 << self.width) - 1
        self.cosine = []
        self.sine = []
        for p in range(count):
            angle = p * math.pi / (2 * count)
            self.cosine.append(math.floor(128 * math.cos(angle) + 0.5))
            self.sine.append(math.floor(128 * math.sin(angle) + 0.5))
        self.cache = {}

    def rotate(self, value, p):
        real = (value[0] * self.cosine[p] + value[1] * self.sine[p] + 64) >> 7
        imaginary = (value[1] * self.cosine[p] - value[0] * self.sine[p] + 64) >> 7
        return (real, imaginary)

    def distance(self, value, p):
        rotated = self.rotate(value, p)
        total = 0
        for part in rotated:
            point = 48 if abs(part) >= 32 else 16
            if part < 0:
                point = -point
            total += (part - point) ** 2
        return min(self.limit, total >> (9 - self.width))

    def distances(self, value):
        found = self.cache.get(value)
        if found is None:
            found = tuple(self.distance(value, p) for p in range(self.count))
            self.cache[value] = found
        return found

    def symbol_distances(self, symbol):
        x_distances = self.distances(symbol[0])
        y_distances = self.distances(symbol[1])
        return tuple(a + b for a, b in zip(x_distances, y_distances))

    def derotate(self, value, fine, quadrant):
        real, imaginary = self.rotate(value, fine)
        if quadrant == 1:
            real, imaginary = imaginary, -real
        elif quadrant == 2:
            real, imaginary = -real, -imaginary
        elif quadrant == 3:
            real, imaginary = -imaginary, real
        return (saturate(real, 63), saturate(imaginary, 63))

    def pre_derotation(self, value):
        # stepping B's PRE_DEROT gives the derotator phase 0 (cos 128, sin 0, quadrant 0)
        return self.derotate(value, 0, 0)


@functools.lru_cache(maxsize=None)
def test_phases(count=12):
    return TestPhases(count)
