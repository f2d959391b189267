from arithmetic import complex_multiply, saturate


def broadcast(accumulators):
    return [(tap[0] >> 8, tap[1] >> 8) for tap in accumulators]


def filter_output(terms):
    real = sum(term[0] for term in terms)
    imaginary = sum(term[1] for term in terms)
    return (saturate((real + 128) >> 8, 63), saturate((imaginary + 128) >> 8, 63))


def equalize(taps, slot):
    hxx0, hxx1, hxy0, hxy1, hyx0, hyx1, hyy0, hyy1 = taps
    x_out = filter_output([
        complex_multiply(hxx0, slot.x0),
        complex_multiply(hxx1, slot.x1),
        complex_multiply(hxy0, slot.y0),
        complex_multiply(hxy1, slot.y1),
    ])
    y_out = filter_output([
        complex_multiply(hyx0, slot.x0),
        complex_multiply(hyx1, slot.x1),
        complex_multiply(hyy0, slot.y0),
        complex_multiply(hyy1, slot.y1),
    ])
    return (x_out, y_out)
