POLY = 0x409
ORDER = 1023

EXP = [0] * (2 * ORDER)
LOG = [0] * (ORDER + 1)

_value = 1
for _power in range(ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x400:
        _value ^= POLY
for _power in range(ORDER, 2 * ORDER):
    EXP[_power] = EXP[_power - ORDER]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^10)")
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % ORDER]


def inverse(a):
    return div(1, a)


def power(exponent):
    return EXP[exponent % ORDER]


def mul_slow(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & 0x400:
            a ^= POLY
    return product


# POLYNOMIALS, lowest coefficient first

def poly_eval(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(a, b):
    product = [0] * (len(a) + len(b) - 1)
    for i, ai in enumerate(a):
        if ai == 0:
            continue
        for j, bj in enumerate(b):
            product[i + j] ^= mul(ai, bj)
    return product


def poly_derivative(coefficients):
    # odd powers only survive in characteristic 2
    return [coefficients[i] if i % 2 == 1 else 0 for i in range(1, len(coefficients))]


def poly_degree(coefficients):
    for i in range(len(coefficients) - 1, -1, -1):
        if coefficients[i]:
            return i
    return -1
