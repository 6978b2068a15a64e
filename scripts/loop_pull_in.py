#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# loop_pull_in.py : pull-in of the PLL from any carrier phase, by gain
# ----------------------------------------------------------------------------
"""Model of a clean burst from acquisition to its last dump, bit for bit.

The model follows the design specification: the slot of section 4.7 (carrier
table, wipe-off, code generator, early, prompt and late accumulators, code
NCO), the discriminators and loop law of section 4.8, and the two-interval
delay of the NCO loads. The signal is the bench's: amplitude 4 in I and Q,
rounded half away from zero, the code at two samples a chip, and the carrier
phase at the payload's first sample swept over a full cycle. The burst is
fresh (rate R = 0) and the search has given f* and t* with the delay exact.

A burst is locked when the phase error of every dump from dump 32 to the
last of its 48 lies within a quarter cycle.

    loop_pull_in.py --check             exit 1 unless the reset gains lock at
                                        every phase, at the acquired frequency
                                        and 12,000 LSB above it
    loop_pull_in.py --check --law 1.7   the same on release 1.7's law, which
                                        must fail
    loop_pull_in.py --table -j 8        largest offset that locks, by gains
    loop_pull_in.py --kp 2 --ki 4 --offset 8000 --noise 0.5
"""

import argparse
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

COS = np.array([7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3, 0, 3, 5, 6], dtype=np.int64)
SIN = np.array([0, 3, 5, 6, 7, 6, 5, 3, 0, -3, -5, -6, -7, -6, -5, -3], dtype=np.int64)
ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
M24 = (1 << 24) - 1
DOPPLER = 0x010000
INTERVALS = 48
LOCK_FROM = 32
QUARTER = 0x4000
PULL_IN_OFFSET = 12000


def s24(v):
    v = v & M24
    return np.where(v >= 1 << 23, v - (1 << 24), v)


def s16(v):
    v = v & 0xFFFF
    return np.where(v >= 1 << 15, v - (1 << 16), v)


def code_sequence(length):
    g = 0x3FF
    out = []
    for _ in range(length):
        out.append(g & 1)
        g = (((g & 1) ^ ((g >> 3) & 1)) << 9) | (g >> 1)
    return np.array(out, dtype=np.int64)


CODE = code_sequence(1023 * 8)


def cordic(ip, qp):
    x = ip.copy()
    y = qp.copy()
    neg = x < 0
    x = np.where(neg, -x, x)
    y = np.where(neg, -y, y)
    z = np.where(neg, 0x8000, 0)
    for i, angle in enumerate(ANGLES):
        up = y >= 0
        x, y = np.where(up, x + (y >> i), x - (y >> i)), np.where(up, y - (x >> i), y + (x >> i))
        z = np.where(up, z + angle, z - angle)
    return s16(z), (x >> 1) & 0xFFFF


def mag(a, b):
    a = np.abs(a)
    b = np.abs(b)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def pll_law(law, f, r, eph, e, kp, ki, rp=0):
    """One PLL update (design specification 4.8); returns F_new and R_new."""
    if law == "1.7":
        r_new = s24(r + ((e << 4) >> ki))
        prop = (e >> kp) - (eph >> kp)
    else:
        # the rate path takes e_phi only within 1/8 cycle (bits 15 to 13
        # equal), and the proportional path the 16-bit difference
        near = (e >= -0x2000) & (e < 0x2000)
        r_new = s24(r + ((np.where(near, e, 0) << 4) >> ki))
        prop = s16(e - eph) >> kp
    f_new = s24(f + (e >> (kp + 2)) + prop + (s24(r_new + rp) >> 8))
    return f_new, r_new


def run(phases, offset, kp=2, ki=4, kd=6, law="mended", noise=0.0, seed=1,
        intervals=INTERVALS, amplitude=4.0):
    """Phase errors and doppler fields of every dump, one column a burst."""
    n = len(phases)
    rng = np.random.default_rng(seed)
    signal = DOPPLER + offset
    phi = np.round(np.asarray(phases) * 2 ** 24).astype(np.int64) & M24
    p = np.zeros(n, np.int64)
    f_state = np.full(n, DOPPLER, np.int64)
    r_state = np.zeros(n, np.int64)
    eph = np.zeros(n, np.int64)
    cr_state = np.full(n, 0x800000, np.int64)
    etau = np.zeros(n, np.int64)
    f_words = [f_state.copy(), f_state.copy()]
    cr_words = [cr_state.copy(), cr_state.copy()]
    code_r = np.zeros(n, np.int64)
    chip = np.zeros(n, np.int64)
    errors = []
    fields = []
    m = 0
    for k in range(intervals):
        f = f_words[k]
        v = cr_words[k]
        ie = np.zeros(n, np.int64); qe = np.zeros(n, np.int64)
        ip = np.zeros(n, np.int64); qp = np.zeros(n, np.int64)
        il = np.zeros(n, np.int64); ql = np.zeros(n, np.int64)
        for _ in range(256):
            angle = 2 * np.pi * phi / 2 ** 24
            sign = 1 - 2 * CODE[m >> 1]
            vi = sign * amplitude * np.cos(angle)
            vq = sign * amplitude * np.sin(angle)
            if noise:
                vi = vi + noise * rng.standard_normal(n)
                vq = vq + noise * rng.standard_normal(n)
            si = np.clip(np.sign(vi) * np.floor(np.abs(vi) + 0.5), -8, 7).astype(np.int64)
            sq = np.clip(np.sign(vq) * np.floor(np.abs(vq) + 0.5), -8, 7).astype(np.int64)
            index = (p >> 20) & 15
            iw = si * COS[index] + sq * SIN[index]
            qw = sq * COS[index] - si * SIN[index]
            g0 = CODE[chip]
            g1 = CODE[chip + 1]
            h = np.where(chip > 0, CODE[np.maximum(chip - 1, 0)], 0)
            second = (code_r >> 23) & 1
            early = 1 - 2 * np.where(second == 1, g1, g0)
            prompt = 1 - 2 * g0
            late = 1 - 2 * np.where(second == 1, g0, h)
            ie += early * iw; qe += early * qw
            ip += prompt * iw; qp += prompt * qw
            il += late * iw; ql += late * qw
            p = (p + f) & M24
            phi = (phi + signal) & M24
            total = code_r + v
            code_r = total & M24
            chip = chip + (total >> 24)
            m += 1
        e, _ = cordic(ip, qp)
        e_tau = mag(ie, qe) - mag(il, ql)
        f_state, r_state = pll_law(law, f_state, r_state, eph, e, kp, ki)
        eph = e
        cr_state = (cr_state + (e_tau >> kd) + ((e_tau << 4) >> kd) - ((etau << 4) >> kd)) & M24
        etau = s16(e_tau)
        f_words.append(f_state.copy())
        cr_words.append(cr_state.copy())
        errors.append(e)
        fields.append(f_state.copy())
    return np.array(errors), np.array(fields)


def locked(errors):
    return np.all(np.abs(errors[LOCK_FROM:]) < QUARTER, axis=0)


def sweep(offset, kp, ki, law="mended", noise=0.0, seed=1, steps=200):
    phases = np.arange(steps) / steps
    errors, fields = run(phases, offset, kp, ki, law=law, noise=noise, seed=seed)
    ok = locked(errors)
    return phases[~ok], fields[-1] - (DOPPLER + offset)


def table_row(args):
    kp, ki, law, offsets = args
    best = None
    for offset in offsets:
        missed, _ = sweep(offset, kp, ki, law)
        if len(missed):
            break
        best = offset
    return kp, ki, best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--law", choices=["mended", "1.7"], default="mended")
    parser.add_argument("--kp", type=int, default=2)
    parser.add_argument("--ki", type=int, default=4)
    parser.add_argument("--offset", type=int, default=0)
    parser.add_argument("--noise", type=float, default=0.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-j", type=int, default=1)
    args = parser.parse_args()

    if args.check:
        failures = 0
        for offset in (0, PULL_IN_OFFSET):
            missed, last = sweep(offset, args.kp, args.ki, args.law)
            failures += len(missed)
            print(f"PULL-IN kp {args.kp} ki {args.ki} law {args.law} offset {offset}: "
                  f"{200 - len(missed)} of 200 phases locked from dump {LOCK_FROM}, "
                  f"largest doppler offset at the last dump {int(np.max(np.abs(last)))}"
                  + (f", missed at {', '.join(f'{x:.3f}' for x in missed[:12])}" if len(missed) else ""))
        print(f"PULL-IN {'PASS' if failures == 0 else 'FAIL'} kp {args.kp} ki {args.ki} law {args.law}")
        return 0 if failures == 0 else 1

    if args.table:
        offsets = [0, 2000, 4000, 8000, 12000, 16000]
        jobs = []
        for kp in range(1, 9):
            for ki in range(max(2, 2 * kp - 1), 16):
                jobs.append((kp, ki, args.law, offsets))
        with ProcessPoolExecutor(max_workers=args.j) as pool:
            rows = list(pool.map(table_row, jobs))
        print(f"Largest offset (LSB, of {offsets}) above the acquired frequency at which")
        print(f"all 200 phases lock from dump {LOCK_FROM}; '-' locks not even at 0. Law {args.law}.")
        print("kp  " + " ".join(f"{ki:>6}" for ki in range(2, 16)))
        for kp in range(1, 9):
            cells = []
            for ki in range(2, 16):
                found = [best for (a, b, best) in rows if a == kp and b == ki]
                if not found:
                    cells.append("      ")
                else:
                    cells.append(f"{found[0]:>6}" if found[0] is not None else "     -")
            print(f"{kp:<3} " + " ".join(cells))
        return 0

    missed, last = sweep(args.offset, args.kp, args.ki, args.law, args.noise, args.seed)
    print(f"kp {args.kp} ki {args.ki} law {args.law} offset {args.offset} noise {args.noise}: "
          f"{len(missed)} of 200 phases not locked {np.round(missed, 3).tolist()[:20]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
