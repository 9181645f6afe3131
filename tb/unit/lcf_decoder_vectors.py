#!/usr/bin/env python3
"""Vectors for the syndrome and key equation unit benches, from the reference model's encoder."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from lcf_model import gf  # noqa: E402
from lcf_model import rs  # noqa: E402

T = rs.T
PARITY = rs.PARITY


def hex_line(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= value << (width * index)
    return "%x\n" % word


# ERROR PATTERNS

def received_word(rng, errors):
    if rng.random() < 0.1:
        message = [0] * rs.K
    else:
        message = [rng.randrange(1024) for _ in range(rs.K)]
    codeword = rs.encode(message)
    style = rng.randrange(4)
    if style == 0:
        positions = rng.sample(range(rs.N), errors)
    elif style == 1:
        start = rng.randrange(rs.N - errors + 1)
        positions = list(range(start, start + errors))
    elif style == 2:
        positions = rng.sample(range(rs.N - 40, rs.N), errors)
    else:
        positions = rng.sample([0, 1, 2, rs.N - 3, rs.N - 2, rs.N - 1] + list(range(100, 140)), errors)
    received = list(codeword)
    for position in positions:
        received[position] ^= rng.randrange(1, 1024)
    return received, sorted(positions)


# KEY EQUATION, CYCLE BY CYCLE AS THE SOLVER RUNS IT
# Reformulated inversionless Berlekamp-Massey with the low coefficients of S Lambda kept alongside.

def solver(syndromes):
    cells = 3 * T + 1
    delta = list(syndromes) + [0] * (cells - PARITY)
    delta[3 * T] = 1
    theta = list(delta)
    omega = list(syndromes[:T])
    phi = list(syndromes[:T - 1])
    gamma = 1
    k = 0
    for _ in range(PARITY):
        d0 = delta[0]
        swap = d0 != 0 and k >= 0
        shifted = delta[1:] + [0]
        new_delta = [gf.mul(gamma, shifted[i]) ^ gf.mul(d0, theta[i]) for i in range(cells)]
        lower_phi = [0] + phi
        new_omega = [gf.mul(gamma, omega[c]) ^ gf.mul(d0, lower_phi[c]) for c in range(T)]
        if swap:
            theta = shifted
            phi = omega[:T - 1]
            gamma = d0
            k = -k - 1
        else:
            phi = lower_phi[:T - 1]
            k = k + 1
        delta = new_delta
        omega = new_omega
    lambda_poly = delta[T:2 * T + 1]
    length = (PARITY - k) // 2
    overflow = length > T or gf.poly_degree(lambda_poly) != length
    return lambda_poly, omega, overflow


def check_solver(syndromes, positions, known=True):
    lambda_poly, omega, overflow = solver(syndromes)
    reference, _ = rs.key_equation(syndromes)
    if gf.poly_degree(reference) > T:
        assert overflow, "solver misses a locator of degree above 15"
    product = gf.poly_mul(syndromes, lambda_poly)[:PARITY]
    assert overflow or omega == product[:T], "Omega differs from S Lambda mod x^15"
    if known and len(positions) <= T:
        assert not overflow
        assert gf.poly_degree(lambda_poly) == len(positions)
        assert all(value == 0 for value in product[T:]), "S Lambda has terms above x^14"
        roots = [j for j in positions if gf.poly_eval(lambda_poly, gf.inverse(rs.locator(j))) == 0]
        assert roots == positions, "Lambda misses an error position"
        scale = lambda_poly[0]
        assert [gf.mul(scale, c) for c in reference] == lambda_poly[:len(reference)]
    return lambda_poly, omega, overflow


# FILES

def write_syndrome_cases(rng, count, handle):
    for case in range(count):
        if case == 0:
            received, positions = [0] * rs.N, []
        elif case == 1:
            received, positions = [1023] * rs.N, []
        else:
            received, positions = received_word(rng, rng.randrange(18))
        for group in range(rs.N // 8):
            handle.write(hex_line(received[8 * group:8 * group + 8], 10))
        handle.write(hex_line(rs.syndromes(received), 10))


# Syndromes that are zero below S_m have a linear complexity of m + 1 at least, so m >= 15 must overflow.
# They stand for received words with more errors than random patterns of 16 or 17 can show. Syndromes
# of a few errors with one of them changed give a register length above the locator's degree.
UNKNOWN_ERRORS = 31


def leading_zero_syndromes(rng, first_nonzero):
    syndromes = [0] * first_nonzero + [rng.randrange(1, 1024)]
    syndromes += [rng.randrange(1024) for _ in range(PARITY - 1 - first_nonzero)]
    return syndromes


def write_kes_cases(rng, count, handle):
    overflows = 0
    for case in range(count):
        if case % 5 == 3:
            received, positions = received_word(rng, rng.randrange(1, 7))
            syndromes = rs.syndromes(received)
            syndromes[rng.randrange(2 * len(positions), PARITY)] ^= rng.randrange(1, 1024)
            lambda_poly, omega, overflow = check_solver(syndromes, [], known=False)
            errors = UNKNOWN_ERRORS
            positions = []
        elif case % 5 == 4:
            first_nonzero = rng.randrange(10, PARITY)
            syndromes = leading_zero_syndromes(rng, first_nonzero)
            lambda_poly, omega, overflow = check_solver(syndromes, [], known=False)
            assert overflow or first_nonzero < T
            errors = UNKNOWN_ERRORS
            positions = []
        else:
            count_errors = case % 18 if case < 45 else rng.choice(list(range(16)) + [16, 17])
            received, positions = received_word(rng, count_errors)
            syndromes = rs.syndromes(received)
            lambda_poly, omega, overflow = check_solver(syndromes, positions)
            errors = len(positions)
        overflows += overflow
        information = errors | (overflow << 5)
        for index, position in enumerate(positions):
            information |= position << (10 * (index + 1))
        handle.write(hex_line(syndromes, 10))
        handle.write("%x\n" % information)
        handle.write(hex_line(lambda_poly, 10))
        handle.write(hex_line(omega, 10))
    return overflows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["syndrome", "kes"])
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    with open(arguments.output, "w") as handle:
        if arguments.kind == "syndrome":
            write_syndrome_cases(rng, arguments.count, handle)
        else:
            overflows = write_kes_cases(rng, arguments.count, handle)
            print("%d cases, %d with more than %d errors found by the solver" % (arguments.count, overflows, T))


if __name__ == "__main__":
    main()
