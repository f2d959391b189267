from collections import namedtuple

Slot = namedtuple("Slot", "x0 x1 y0 y1")

MINIMUM18 = -(1 << 17)
MAXIMUM18 = (1 << 17) - 1


def saturate(value, limit):
    return max(-limit, min(limit, value))


def saturate18(value):
    return max(MINIMUM18, min(MAXIMUM18, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def multiply_conjugate(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


# bus packing

def pack_complex(value, width):
    limit = 1 << (width - 1)
    assert -limit <= value[0] < limit and -limit <= value[1] < limit
    return to_unsigned(value[0], width) | to_unsigned(value[1], width) << width


def unpack_complex(word, width):
    mask = (1 << width) - 1
    return (to_signed(word & mask, width), to_signed(word >> width & mask, width))


def pack_slot(slot):
    sample0 = pack_complex(slot.x0, 7) | pack_complex(slot.y0, 7) << 14
    sample1 = pack_complex(slot.x1, 7) | pack_complex(slot.y1, 7) << 14
    return sample0 | sample1 << 28


def unpack_slot(word):
    return Slot(
        x0=unpack_complex(word, 7),
        x1=unpack_complex(word >> 28, 7),
        y0=unpack_complex(word >> 14, 7),
        y1=unpack_complex(word >> 42, 7),
    )


def pack_samples(slots):
    word = 0
    for index, slot in enumerate(slots):
        word |= pack_slot(slot) << (56 * index)
    return word


def unpack_samples(word):
    return [unpack_slot(word >> (56 * index)) for index in range(4)]


def pack_symbol(x_value, y_value):
    return pack_complex(x_value, 7) | pack_complex(y_value, 7) << 14


def pack_symbols(symbols):
    word = 0
    for index, (x_value, y_value) in enumerate(symbols):
        word |= pack_symbol(x_value, y_value) << (28 * index)
    return word


def unpack_symbols(word):
    symbols = []
    for index in range(4):
        slot = word >> (28 * index)
        symbols.append((unpack_complex(slot, 7), unpack_complex(slot >> 14, 7)))
    return symbols
