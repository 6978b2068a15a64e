#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# loop_stability.py : closed-loop pole radius of the PLL and DLL laws
# ----------------------------------------------------------------------------
"""Prints the tables of the design specification, section 4.8.

The characteristic polynomials are those derived there, with the two-interval
delay of the NCO load and the mid-interval weight of the discriminators:

    PLL  2 z^2 (z-1)^3 + (z+1) (Kp (z-1)^2 + K1 z (z-1) + Ki z^2)
    DLL  2 z^2 (z-1)^2 + (z+1) S (Pd (z-1) + Id z)

A root modulus of 1 or more marks the setting unstable. With --check the
script exits 1 when the reset gains are not stable, so the check can be seen
to fail with --kp 1 --ki 0 (pole radius above 1).
"""

import argparse
import sys


def poly_mul(a, b):
    out = [0.0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            out[i + j] += x * y
    return out


def poly_add(a, b):
    size = max(len(a), len(b))
    a = [0.0] * (size - len(a)) + list(a)
    b = [0.0] * (size - len(b)) + list(b)
    return [x + y for x, y in zip(a, b)]


def poly_scale(a, k):
    return [k * x for x in a]


def roots(coeffs):
    # Durand-Kerner on the monic polynomial, highest power first
    lead = coeffs[0]
    monic = [c / lead for c in coeffs]
    degree = len(monic) - 1
    guesses = [(0.4 + 0.9j) ** k for k in range(degree)]
    for _ in range(2000):
        change = 0.0
        for i in range(degree):
            value = 0j
            for c in monic:
                value = value * guesses[i] + c
            denominator = 1 + 0j
            for j in range(degree):
                if j != i:
                    denominator *= guesses[i] - guesses[j]
            if denominator == 0:
                denominator = 1e-12
            step = value / denominator
            guesses[i] -= step
            change = max(change, abs(step))
        if change < 1e-14:
            break
    return guesses


Z_MINUS_1 = [1.0, -1.0]
Z_PLUS_1 = [1.0, 1.0]
Z = [1.0, 0.0]
Z2 = [1.0, 0.0, 0.0]


def pll_radius(kp, ki):
    gain_p = 2.0 ** -kp
    gain_i = 2.0 ** -(kp + 2)
    gain_r = 2.0 ** -(ki + 4)
    delay = poly_scale(poly_mul(Z2, poly_mul(Z_MINUS_1, poly_mul(Z_MINUS_1, Z_MINUS_1))), 2.0)
    filt = poly_add(poly_add(poly_scale(poly_mul(Z_MINUS_1, Z_MINUS_1), gain_p),
                             poly_scale(poly_mul(Z, Z_MINUS_1), gain_i)),
                    poly_scale(Z2, gain_r))
    return max(abs(r) for r in roots(poly_add(delay, poly_mul(Z_PLUS_1, filt))))


def dll_radius(kd, slope):
    gain_p = 2.0 ** (4 - kd)
    gain_i = 2.0 ** -kd
    delay = poly_scale(poly_mul(Z2, poly_mul(Z_MINUS_1, Z_MINUS_1)), 2.0)
    filt = poly_add(poly_scale(Z_MINUS_1, slope * gain_p), poly_scale(Z, slope * gain_i))
    return max(abs(r) for r in roots(poly_add(delay, poly_mul(Z_PLUS_1, filt))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--kp", type=int, default=2)
    parser.add_argument("--ki", type=int, default=4)
    parser.add_argument("--kd", type=int, default=6)
    args = parser.parse_args()

    if args.check:
        pll = pll_radius(args.kp, args.ki)
        dll = max(dll_radius(args.kd, s / 100.0) for s in range(1, 95))
        verdict = "PASS" if pll < 1.0 and dll < 1.0 else "FAIL"
        print(f"LOOP {verdict} kp {args.kp} ki {args.ki} pll radius {pll:.4f} "
              f"kd {args.kd} dll radius {dll:.4f} (slope up to 0.94)")
        return 0 if verdict == "PASS" else 1

    print("PLL pole radius by kp (rows) and ki (columns); '-' is 1 or more")
    print("kp  " + " ".join(f"{ki:>5}" for ki in range(16)))
    for kp in range(16):
        cells = []
        for ki in range(16):
            radius = pll_radius(kp, ki)
            cells.append(f"{radius:5.3f}" if radius < 1.0 else "    -")
        print(f"{kp:<3} " + " ".join(cells))

    slopes = [0.05, 0.1, 0.2, 0.4, 0.6, 0.8, 0.94]
    print()
    print("DLL pole radius by kd (rows) and discriminator slope S (columns)")
    print("kd  " + " ".join(f"{s:>5}" for s in slopes))
    for kd in range(16):
        cells = []
        for slope in slopes:
            radius = dll_radius(kd, slope)
            cells.append(f"{radius:5.3f}" if radius < 1.0 else "    -")
        print(f"{kd:<3} " + " ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
