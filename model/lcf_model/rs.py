from . import gf

N = 544
K = 514
PARITY = N - K
T = PARITY // 2


def _generator():
    generator = [1]
    for i in range(PARITY):
        generator = gf.poly_mul(generator, [gf.power(i), 1])
    return generator


GENERATOR = _generator()  # lowest coefficient first, monic


# ENCODER
# Sent symbol j is the coefficient of x^(543-j), so lists in sent order are highest power first.

def parity(message):
    if len(message) != K:
        raise ValueError("message must have %d symbols" % K)
    remainder = [0] * PARITY  # remainder[i] is the coefficient of x^(29-i)
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= gf.mul(feedback, GENERATOR[PARITY - 1 - i])
    return remainder


def encode(message):
    return list(message) + parity(message)


# SYNDROMES

def syndromes(received):
    if len(received) != N:
        raise ValueError("codeword must have %d symbols" % N)
    result = []
    for i in range(PARITY):
        x = gf.power(i)
        value = 0
        for symbol in received:
            value = gf.mul(value, x) ^ symbol
        result.append(value)
    return result


# KEY EQUATION
# Berlekamp-Massey, Lambda(0) = 1. Omega = S Lambda mod x^30.

def key_equation(syndrome_list):
    lambda_poly = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for n in range(PARITY):
        discrepancy = syndrome_list[n]
        for i in range(1, length + 1):
            if i < len(lambda_poly):
                discrepancy ^= gf.mul(lambda_poly[i], syndrome_list[n - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf.div(discrepancy, previous_discrepancy)
        update = [0] * shift + [gf.mul(scale, c) for c in previous]
        candidate = [0] * max(len(lambda_poly), len(update))
        for i, c in enumerate(lambda_poly):
            candidate[i] ^= c
        for i, c in enumerate(update):
            candidate[i] ^= c
        if 2 * length <= n:
            previous = lambda_poly
            length = n + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        lambda_poly = candidate
    degree = gf.poly_degree(lambda_poly)
    lambda_poly = lambda_poly[:degree + 1]
    omega = gf.poly_mul(syndrome_list, lambda_poly)[:PARITY]
    return lambda_poly, omega


# CHIEN AND FORNEY

def locator(position):
    return gf.power(N - 1 - position)


def chien(lambda_poly):
    return [j for j in range(N) if gf.poly_eval(lambda_poly, gf.inverse(locator(j))) == 0]


def forney(lambda_poly, omega, position):
    x = locator(position)
    x_inverse = gf.inverse(x)
    denominator = gf.poly_eval(gf.poly_derivative(lambda_poly), x_inverse)
    if denominator == 0:
        return 0
    return gf.mul(x, gf.div(gf.poly_eval(omega, x_inverse), denominator))


class Decoded:
    def __init__(self, corrected, error_count, positions, values, lambda_poly, omega):
        self.corrected = corrected
        self.error_count = error_count  # None when uncorrectable
        self.positions = positions
        self.values = values
        self.lambda_poly = lambda_poly
        self.omega = omega

    @property
    def uncorrectable(self):
        return self.error_count is None

    def __iter__(self):
        return iter((self.corrected, self.error_count, self.positions, self.values))


def decode(received):
    received = list(received)
    syndrome_list = syndromes(received)
    if not any(syndrome_list):
        return Decoded(received, 0, [], [], [1], [0] * PARITY)
    lambda_poly, omega = key_equation(syndrome_list)
    degree = gf.poly_degree(lambda_poly)
    positions = chien(lambda_poly) if degree <= T else []
    values = [forney(lambda_poly, omega, j) for j in positions]

    # Roots found are applied even when the codeword turns out uncorrectable.
    corrected = list(received)
    for j, value in zip(positions, values):
        corrected[j] ^= value

    if degree > T or len(positions) != degree:
        return Decoded(corrected, None, positions, values, lambda_poly, omega)
    return Decoded(corrected, degree, positions, values, lambda_poly, omega)
