import math

CAPTURE_LENGTH = 1024
STOKES_SHIFT = 4
ITERATIONS = 24
VECTOR_BITS = 13
CORDIC_STEPS = 16
ANGLE_BITS = 18
CORDIC_BITS = 24
GUARD_BITS = 4
ONE = 1 << 16

QUARTER_TURN = 1 << (ANGLE_BITS - 2)
ATAN = [round(math.atan(2.0 ** -i) * (1 << (ANGLE_BITS - 1)) / math.pi) for i in range(CORDIC_STEPS)]
GAIN = math.prod(math.sqrt(1.0 + 4.0 ** -i) for i in range(CORDIC_STEPS))
GAIN_Q16 = round(GAIN * ONE)
ROTATION_START = round((ONE << GUARD_BITS) / GAIN)
THIRD_Q16 = 21845


def wrap(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def leading_one(value):
    # position of the highest set bit, -1 for zero
    return value.bit_length() - 1


def stokes(x, y):
    s1 = (x[0] - y[0]) * (x[0] + y[0]) + (x[1] - y[1]) * (x[1] + y[1])
    s2 = 2 * (x[0] * y[0] + x[1] * y[1])
    s3 = 2 * (x[0] * y[1] - x[1] * y[0])
    return (s1, s2, s3)


# entries of a symmetric 3x3 matrix in storage order
PAIRS = ((0, 0), (1, 1), (2, 2), (0, 1), (0, 2), (1, 2))


def entry(matrix, i, j):
    if i > j:
        i, j = j, i
    return matrix[PAIRS.index((i, j))]


def moments(cap_x, cap_y):
    sums = [0, 0, 0]
    products = [0] * 6
    for x, y in zip(cap_x, cap_y):
        q = [value >> STOKES_SHIFT for value in stokes(x, y)]
        for i in range(3):
            sums[i] += q[i]
        for n, (i, j) in enumerate(PAIRS):
            products[n] += q[i] * q[j]
    return sums, products


def covariance(sums, products):
    means = [value >> 4 for value in sums]
    return [
        wrap(products[n] - ((means[i] * means[j]) >> 2), 36)
        for n, (i, j) in enumerate(PAIRS)
    ]


def scaled_matrix(block):
    trace = wrap(block[0] + block[1] + block[2], 36)
    shift = max(0, leading_one(trace) - 13) if trace > 0 else 0
    scaled = [wrap(value >> shift, 16) for value in block]
    trace_scaled = wrap(scaled[0] + scaled[1] + scaled[2], 16)
    matrix = [wrap(trace_scaled - scaled[n], 16) for n in range(3)]
    matrix += [wrap(-scaled[n], 16) for n in range(3, 6)]
    return trace, trace_scaled, matrix


def multiply(matrix, vector):
    return [sum(entry(matrix, i, j) * vector[j] for j in range(3)) for i in range(3)]


def normalize(product):
    magnitude = 0
    for value in product:
        magnitude |= value ^ (-1 if value < 0 else 0)
    shift = max(0, leading_one(magnitude) - VECTOR_BITS)
    return [value >> shift for value in product]


def power_iteration(matrix):
    diagonal = matrix[0:3]
    start = diagonal.index(max(diagonal))
    vector = [0, 0, 0]
    vector[start] = 1 << VECTOR_BITS
    for _ in range(ITERATIONS):
        vector = normalize(multiply(matrix, vector))
    return vector


def gap_passes(matrix, trace_scaled, vector, gap_min):
    # Rayleigh quotient against (512 + gap_min) / 768 of the trace
    ratio = ((512 + gap_min) * THIRD_Q16) >> 9
    bound = (trace_scaled * ratio) >> 15
    shifted = [wrap(matrix[n] - bound, 18) for n in range(3)] + matrix[3:6]
    product = multiply(shifted, vector)
    quadratic = sum(vector[i] * wrap(product[i] >> 14, 18) for i in range(3))
    return quadratic > 0


def cordic_vector(x, y, angle):
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        angle = wrap(angle, ANGLE_BITS)
    return x, angle


def cordic_rotate(x, y, angle):
    for i in range(CORDIC_STEPS):
        if angle >= 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ATAN[i]
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ATAN[i]
        x = wrap(x, CORDIC_BITS)
        y = wrap(y, CORDIC_BITS)
        angle = wrap(angle, ANGLE_BITS)
    half = 1 << (GUARD_BITS - 1)
    return wrap((x + half) >> GUARD_BITS, 18), wrap((y + half) >> GUARD_BITS, 18)


def axis_angles(vector):
    # s1 >= 0 picks the rotation of at most 45 degrees
    if vector[0] < 0:
        vector = [-value for value in vector]
    s1, s2, s3 = vector
    x = s2 << GUARD_BITS
    y = s3 << GUARD_BITS
    angle = 0
    if x < 0:
        if y >= 0:
            x, y, angle = y, -x, QUARTER_TURN
        else:
            x, y, angle = -y, x, -QUARTER_TURN
    radius, phi = cordic_vector(x, y, angle)
    level = wrap((s1 * GAIN_Q16) >> (16 - GUARD_BITS), CORDIC_BITS)
    _, double_theta = cordic_vector(level, radius, 0)
    return double_theta >> 1, phi


def unit_rotation(angle):
    if angle > QUARTER_TURN:
        return cordic_rotate(0, ROTATION_START, angle - QUARTER_TURN)
    if angle < -QUARTER_TURN:
        return cordic_rotate(0, -ROTATION_START, angle + QUARTER_TURN)
    return cordic_rotate(ROTATION_START, 0, angle)


def seed(cap_x, cap_y, trace_min, gap_min):
    assert len(cap_x) == CAPTURE_LENGTH and len(cap_y) == CAPTURE_LENGTH
    sums, products = moments(cap_x, cap_y)
    block = covariance(sums, products)
    trace, trace_scaled, matrix = scaled_matrix(block)
    vector = power_iteration(matrix)
    passed = trace >= trace_min << 16 and gap_passes(matrix, trace_scaled, vector, gap_min)
    theta, phi = axis_angles(vector)
    cos_theta, sin_theta = unit_rotation(theta)
    cos_phi, sin_phi = unit_rotation(phi)
    cross_i = (sin_theta * cos_phi + (1 << 15)) >> 16
    cross_q = -((sin_theta * sin_phi + (1 << 15)) >> 16)
    if not passed:
        return True, ONE, 0, 0
    return False, cos_theta, cross_i, cross_q
