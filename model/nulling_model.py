#!/usr/bin/env python3
# ============================================================================
# nulling_model.py : bit-exact and floating-point model of the engine
# ============================================================================

import argparse
import pathlib
import random
import sys
from fractions import Fraction

import numpy as np

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

ROWS = 7
COLUMNS = 8
SUBBANDS = 32
SNAPSHOTS = 16

PILOT_W, PILOT_FRAC = 16, 15
X_W, X_FRAC = 24, 16
R_W, R_FRAC = 20, 13
D_W, D_FRAC = 40, 32
C_W, C_FRAC = 18, 17
S_W, S_FRAC = 18, 17
S_EXP_W = 7
ROT_W = C_W + 2 * S_W + S_EXP_W
DELTA_MANT_W, DELTA_EXP_W, DELTA_FRAC = 18, 6, 17
DELTA_W = DELTA_MANT_W + DELTA_EXP_W
FORGET_W = 16
WEIGHT_W, WEIGHT_FRAC = 16, 12

X_ONE = 1 << X_FRAC
DELTA_ONE = 1 << DELTA_FRAC
C_ONE = 1 << C_FRAC
D_MAX = (1 << D_W) - 1

# Reciprocal seed, one entry per 1/512 of [1, 2), midpoint of the interval's reciprocals
SEED_BITS = 9
SEED_TABLE = [((1 << 23) // (1025 + 2 * index) + 1) >> 1 for index in range(1 << SEED_BITS)]


def signed_limits(width):
    return -(1 << (width - 1)), (1 << (width - 1)) - 1


def saturate(value, width):
    low, high = signed_limits(width)
    return min(max(value, low), high)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def redundant_sign_bits(value, width):
    value &= (1 << width) - 1
    sign = value >> (width - 1)
    count = 0
    for bit in range(width - 2, -1, -1):
        if (value >> bit) & 1 != sign:
            break
        count += 1
    return count


def leading_zeros(value, width):
    return width - value.bit_length()


# ----------------------------------------------------------------------------
# Fixed-point operations
# ----------------------------------------------------------------------------

class Counters:
    def __init__(self):
        self.d_saturated = 0
        self.d_floored = 0
        self.r_saturated = 0
        self.x_saturated_update = 0
        self.x_saturated_flush = 0
        self.largest_d = 0
        self.largest_flush_x = 0
        self.largest_update_x = 0
        self.range_faults = 0

    def check(self, condition):
        if not condition:
            self.range_faults += 1


def reciprocal(d_normal):
    index = (d_normal >> 30) & ((1 << SEED_BITS) - 1)
    seed = SEED_TABLE[index]
    d_top = d_normal >> 16
    product = d_top * seed
    error = (((1 << 36) - 1) - product) >> 12
    refined = seed * error
    return refined >> 16


def boundary_op(d, xr, delta, forget, diag_init, init, counters=None):
    """Return d_new, (c, s_re, s_im, exponent), delta_out for one boundary op."""
    xr_re, xr_im = xr
    d_eff = diag_init if init else d
    delta_mant = delta & ((1 << DELTA_MANT_W) - 1)
    delta_exp = delta >> DELTA_MANT_W

    # Diagonal update
    b2d = (d_eff * forget + d_eff + (1 << 15)) >> 16
    power = (xr_re * xr_re + xr_im * xr_im) >> delta_exp
    gain = (delta_mant * power + (1 << 16)) >> 17
    d_sum = b2d + gain
    d_new = min(max(d_sum, 1), D_MAX)
    if counters is not None:
        counters.d_saturated += d_sum > D_MAX
        counters.d_floored += d_sum < 1
        counters.largest_d = max(counters.largest_d, d_sum)

    # Zero-input rule
    if delta_mant == 0 or (xr_re == 0 and xr_im == 0):
        return d_new, (C_ONE, 0, 0, 0), delta

    # Normalize x, d' and b2 d
    x_shift = min(redundant_sign_bits(xr_re, X_W), redundant_sign_bits(xr_im, X_W))
    x_re_normal = to_signed(xr_re << x_shift, X_W)
    x_im_normal = to_signed(xr_im << x_shift, X_W)
    dx_re = (delta_mant * x_re_normal + (1 << 20)) >> 21
    dx_im = (~(delta_mant * x_im_normal) + (1 << 20)) >> 21

    d_shift = leading_zeros(d_new, D_W)
    d_normal = d_new << d_shift
    inverse = reciprocal(d_normal)
    b_shift = leading_zeros(b2d, D_W)
    b_top = (b2d << b_shift) >> 20 if b2d else 0

    # Cosine and delta_out
    ratio = b_top * inverse
    c = round_shift(ratio >> min(b_shift - d_shift, 40), 21) if b2d else 0
    out_exp = 0
    if b2d == 0:
        delta_out = 0
    else:
        ratio_high = ratio >> 38
        ratio_top = ratio >> 21 if ratio_high else ratio >> 20
        product = ratio_top * delta_mant
        product_high = product >> 35
        out_mant = product >> 18 if product_high else product >> 17
        out_exp = delta_exp + b_shift - d_shift + (1 - ratio_high) - product_high
        delta_out = out_mant | out_exp << DELTA_MANT_W if out_exp < (1 << DELTA_EXP_W) else 0

    # Sine, normalized mantissa and exponent
    s_re_wide = dx_re * inverse
    s_im_wide = dx_im * inverse
    s_shift = min(redundant_sign_bits(s_re_wide, 42), redundant_sign_bits(s_im_wide, 42), 5)
    s_shift = max(s_shift - 2, 0)
    s_low, s_high = signed_limits(S_W)
    s_re = min(max(((s_re_wide << s_shift) + (1 << 21)) >> 22, s_low), s_high)
    s_im = min(max(((s_im_wide << s_shift) + (1 << 21)) >> 22, s_low), s_high)
    exponent = max(d_shift - delta_exp - x_shift - s_shift + R_FRAC - 15, -(1 << (S_EXP_W - 1)))

    if counters is not None:
        counters.check(c <= C_ONE and ratio_top_ok(ratio, b2d) and out_exp >= 0)
    return d_new, (c, s_re, s_im, exponent), delta_out


def ratio_top_ok(ratio, b2d):
    """The inverse may be two LSBs under 2^18, which leaves ratio just below 2^37."""
    return b2d == 0 or (1 << 37) - (1 << 21) <= ratio < (1 << 39)


def internal_op(xr, xj, r, rotation, init):
    """Return x_out, r_new, overflow for one internal op."""
    xr_re, xr_im = xr
    xj_re, xj_im = xj
    r_re, r_im = (0, 0) if init else r
    c, s_re, s_im, exponent = rotation

    xr_r_re = xr_re * r_re - xr_im * r_im
    xr_r_im = xr_re * r_im + xr_im * r_re
    out_re = round_shift((xj_re << R_FRAC) - xr_r_re, R_FRAC)
    out_im = round_shift((xj_im << R_FRAC) - xr_r_im, R_FRAC)
    overflow = saturate(out_re, X_W) != out_re or saturate(out_im, X_W) != out_im
    x_out = (saturate(out_re, X_W), saturate(out_im, X_W))

    sx_re = s_re * xj_re - s_im * xj_im
    sx_im = s_re * xj_im + s_im * xj_re
    if exponent >= 0:
        sx_re <<= exponent
        sx_im <<= exponent
    else:
        sx_re >>= -exponent
        sx_im >>= -exponent
    new_re = round_shift(c * r_re + sx_re, C_FRAC)
    new_im = round_shift(c * r_im + sx_im, C_FRAC)
    r_new = (saturate(new_re, R_W), saturate(new_im, R_W))
    r_saturated = r_new != (new_re, new_im)
    return x_out, r_new, overflow, r_saturated


# ----------------------------------------------------------------------------
# Subband re-estimate, fixed point
# ----------------------------------------------------------------------------

def pilot_to_x(code):
    return code << (X_FRAC - PILOT_FRAC)


def snapshot_to_row(snapshot):
    """Snapshot of eight (I, Q) pilot codes to the x vector of columns 1..8."""
    columns = [snapshot[element] for element in range(1, 8)] + [snapshot[0]]
    return [(pilot_to_x(re), pilot_to_x(im)) for re, im in columns]


def weight_from_residual(residual):
    e_re, e_im = residual
    w_re = saturate((-e_re + 8) >> 4, WEIGHT_W)
    w_im = saturate((e_im + 8) >> 4, WEIGHT_W)
    return w_re, w_im


def estimate_fixed(snapshots, forget, diag_init, counters=None):
    """Sixteen snapshots of one subband to seven (w_re, w_im) codes and the overflow flag."""
    if counters is None:
        counters = Counters()
    d = [0] * ROWS
    r = [[(0, 0)] * COLUMNS for _ in range(ROWS)]

    for job, snapshot in enumerate(snapshots):
        x = snapshot_to_row(snapshot)
        init = job == 0
        delta = DELTA_ONE
        for row in range(ROWS):
            d[row], rotation, delta = boundary_op(d[row], x[row], delta, forget, diag_init, init, counters)
            for column in range(row + 1, COLUMNS):
                x[column], r[row][column], overflow, r_sat = internal_op(
                    x[row], x[column], r[row][column], rotation, init)
                counters.x_saturated_update += overflow
                counters.r_saturated += r_sat
                counters.largest_update_x = max(counters.largest_update_x, *map(abs, x[column]))

    weights = []
    flush_overflow = False
    for unit in range(ROWS):
        x = [(0, 0)] * COLUMNS
        x[unit] = (X_ONE, 0)
        for row in range(ROWS):
            for column in range(row + 1, COLUMNS):
                x[column], _, overflow, _ = internal_op(x[row], x[column], r[row][column], (0, 0, 0, 0), False)
                flush_overflow |= overflow
                counters.x_saturated_flush += overflow
                counters.largest_flush_x = max(counters.largest_flush_x, *map(abs, x[column]))
        weights.append(weight_from_residual(x[COLUMNS - 1]))
    return weights, flush_overflow, d, r


# ----------------------------------------------------------------------------
# Floating-point reference
# ----------------------------------------------------------------------------

def forget_value(forget):
    return (forget + 1) / 65536.0


def snapshot_complex(snapshot):
    return np.array([complex(re, im) for re, im in snapshot]) / (1 << PILOT_FRAC)


def estimate_float(snapshots, forget, diag_init, peak=None):
    """Square-root-free QR-RLS in double precision; returns a with u0 ~ sum a_i u_i."""
    b2 = forget_value(forget)
    d = np.full(ROWS, diag_init / 2.0 ** D_FRAC)
    r = np.zeros((ROWS, COLUMNS), dtype=complex)
    for snapshot in snapshots:
        u = snapshot_complex(snapshot)
        x = np.concatenate([u[1:], u[:1]])
        delta = 1.0
        for row in range(ROWS):
            xr = x[row]
            d_new = b2 * d[row] + delta * abs(xr) ** 2
            c = b2 * d[row] / d_new
            s = delta * np.conj(xr) / d_new
            delta = c * delta
            d[row] = d_new
            xj = x[row + 1:].copy()
            x[row + 1:] = xj - xr * r[row, row + 1:]
            r[row, row + 1:] = c * r[row, row + 1:] + s * xj
            if peak is not None:
                peak[0] = max(peak[0], float(np.max(np.abs(r[row, row + 1:]))))
    # Back substitution on the unit upper triangle
    a = np.zeros(ROWS, dtype=complex)
    for row in range(ROWS - 1, -1, -1):
        a[row] = r[row, COLUMNS - 1] - np.dot(r[row, row + 1:ROWS], a[row + 1:])
    return a


def normal_equations_exact(snapshots, forget, diag_init):
    """Augmented normal equations of the direct solution as Gaussian integers (re, im)."""
    count = len(snapshots)
    factor = forget + 1

    # Scaled by 2^(16 count + 62), which clears every denominator
    weights = [factor ** (count - 1 - k) << (16 * (k + 1) + 32) for k in range(count)]
    diagonal = factor ** count * diag_init << 30
    matrix = []
    for i in range(1, COLUMNS):
        row = []
        for j in list(range(1, COLUMNS)) + [0]:
            re = diagonal if i == j else 0
            im = 0
            for weight, snapshot in zip(weights, snapshots):
                (a_re, a_im), (b_re, b_im) = snapshot[i], snapshot[j]
                re += weight * (a_re * b_re + a_im * b_im)
                im += weight * (a_re * b_im - a_im * b_re)
            row.append((re, im))
        matrix.append(row)
    return matrix


def eliminate_exact(matrix):
    """Bareiss elimination over the Gaussian integers; pivot k is the leading minor of order k + 1."""
    def multiply(a, b):
        return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]

    def divide_exact(a, b):
        norm = b[0] * b[0] + b[1] * b[1]
        re, im = multiply(a, (b[0], -b[1]))
        if re % norm or im % norm:
            raise ArithmeticError("inexact Bareiss step")
        return re // norm, im // norm

    rows = [list(row) for row in matrix]
    previous = (1, 0)
    for k in range(len(rows)):
        if rows[k][k] == (0, 0):
            raise ZeroDivisionError(f"normal equations exactly singular at pivot {k}")
        for i in range(k + 1, len(rows)):
            for j in range(k + 1, len(rows[i])):
                left = multiply(rows[k][k], rows[i][j])
                right = multiply(rows[i][k], rows[k][j])
                rows[i][j] = divide_exact((left[0] - right[0], left[1] - right[1]), previous)
            rows[i][k] = (0, 0)
        previous = rows[k][k]
    return rows


def solve_exact(matrix):
    """Exact solution of augmented equations over the Gaussian integers, as (re, im) fractions."""
    rows = eliminate_exact(matrix)
    size = len(rows)
    solution = [None] * size
    for i in range(size - 1, -1, -1):
        re, im = Fraction(rows[i][size][0]), Fraction(rows[i][size][1])
        for j in range(i + 1, size):
            re -= rows[i][j][0] * solution[j][0] - rows[i][j][1] * solution[j][1]
            im -= rows[i][j][0] * solution[j][1] + rows[i][j][1] * solution[j][0]
        pivot_re, pivot_im = rows[i][i]
        norm = pivot_re * pivot_re + pivot_im * pivot_im
        solution[i] = ((re * pivot_re + im * pivot_im) / norm, (im * pivot_re - re * pivot_im) / norm)
    return solution


def estimate_direct(snapshots, forget, diag_init):
    """Regularized exponentially weighted least squares, solved exactly."""
    # Solved in integers because at FORGET = 0 the snapshot weights span
    # 2^-240. In double precision the normal equations are then singular to
    # working precision, and the answer came from the BLAS's rounding.
    solution = solve_exact(normal_equations_exact(snapshots, forget, diag_init))
    return np.array([complex(float(re), float(im)) for re, im in solution])


def weights_to_float(weights):
    return np.array([complex(re, im) for re, im in weights]) / (1 << WEIGHT_FRAC)


def suppression_db(snapshots, a):
    u = np.array([snapshot_complex(s) for s in snapshots])
    residual = u[:, 0] - u[:, 1:] @ a
    signal = np.sum(abs(u[:, 0]) ** 2)
    if signal == 0:
        return float("nan")
    return 10 * np.log10(max(np.sum(abs(residual) ** 2), 1e-30) / signal)


# ----------------------------------------------------------------------------
# Weight word and case files
# ----------------------------------------------------------------------------

def weight_word(weights):
    word = 0
    for index, (w_re, w_im) in enumerate(weights):
        word |= ((w_im & 0xFFFF) << 16 | (w_re & 0xFFFF)) << (32 * index)
    return word


def pilot_word(snapshot):
    word = 0
    for element, (re, im) in enumerate(snapshot):
        word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * element)
    return word


def word_to_snapshot(word):
    return [(to_signed(word >> (32 * e), 16), to_signed(word >> (32 * e + 16), 16)) for e in range(8)]


def group_pilots(pilots):
    """First sixteen pilots of each subband in send order; later ones are dropped."""
    groups = [[] for _ in range(SUBBANDS)]
    for subband, snapshot in pilots:
        if len(groups[subband]) < SNAPSHOTS:
            groups[subband].append(snapshot)
    return groups


def read_burst(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    header = words[0]
    burst = {
        "forget": header & 0xFFFF,
        "diag_init": (header >> 16) & D_MAX,
        "beam": (header >> 56) & 7,
        "repeat": (header >> 80) & 0xFFFF,
        "expected": words[1:1 + SUBBANDS],
    }
    count = (header >> 64) & 0xFFFF
    burst["pilots"] = [((w >> 256) & 0x1F, word_to_snapshot(w)) for w in words[33:33 + count]]
    if len(burst["pilots"]) != count:
        raise ValueError(f"{path}: {len(burst['pilots'])} pilot words, header says {count}")
    return burst


def evaluate_burst(burst, counters):
    """Run both models on one burst; returns expected words and per-subband figures."""
    results = []
    for subband, snapshots in enumerate(group_pilots(burst["pilots"])):
        if len(snapshots) < SNAPSHOTS:
            results.append({"word": 1 << 224, "estimated": False})
            continue
        weights, overflow, _, _ = estimate_fixed(snapshots, burst["forget"], burst["diag_init"], counters)
        if overflow:
            results.append({"word": 1 << 225, "estimated": True, "overflow": True})
            continue
        peak = [0.0]
        a_float = estimate_float(snapshots, burst["forget"], burst["diag_init"], peak)
        a_direct = estimate_direct(snapshots, burst["forget"], burst["diag_init"])
        a_fixed = np.conj(weights_to_float(weights))
        results.append({
            "word": weight_word(weights),
            "estimated": True,
            "overflow": False,
            "suppression_fixed": suppression_db(snapshots, a_fixed),
            "suppression_float": suppression_db(snapshots, a_float),
            "suppression_rounded": suppression_db(snapshots, np.round(a_float * (1 << WEIGHT_FRAC)) / (1 << WEIGHT_FRAC)),
            "weight_error": float(np.max(np.abs(a_fixed - a_float))),
            "weight_norm": float(np.max(np.abs(a_float))),
            "float_vs_direct": float(np.max(np.abs(a_float - a_direct))),
            "largest_float_r": peak[0],
        })
    return results


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# Largest difference between the QR-RLS recursion in double precision and the
# exact least-squares solution, in weight LSBs
EXACT_LIMIT = 0.01


def case_list(case_root):
    """Cases of the index in its order, then any other folder that holds bursts."""
    cases = []
    for line in (case_root / "index.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, bursts = line.split()[:2]
            cases.append((name, int(bursts)))
    listed = {name for name, _ in cases}
    for folder in sorted(case_root.iterdir()):
        if folder.is_dir() and folder.name not in listed:
            cases.append((folder.name, len(list(folder.glob("burst*.hex")))))
    return cases


def report(case_root):
    case_root = pathlib.Path(case_root)
    index = case_root / "index.txt"
    if not index.exists():
        print(f"FAIL no case index at {index}")
        return 1
    failures = 0
    print(f"{'case':<16}{'burst':>6}{'used':>6}{'fixed dB':>10}{'float dB':>10}{'rounded':>9}{'loss dB':>9}{'worst':>7}"
          f"{'w err LSB':>11}{'exact LSB':>11}{'float |R|':>11}{'flush |x|':>11}{'flagged':>9}{'differ':>8}")
    for name, bursts in case_list(case_root):
        if bursts == 0:
            print(f"FAIL case folder {name} holds no bursts")
            failures += 1
        for number in range(bursts):
            burst = read_burst(case_root / name / f"burst{number}.hex")
            counters = Counters()
            results = evaluate_burst(burst, counters)
            differ = sum(res["word"] != exp for res, exp in zip(results, burst["expected"]))
            failures += differ
            good = [res for res in results if "suppression_fixed" in res
                    and not np.isnan(res["suppression_fixed"])]
            flagged = sum(1 for res in results if res["word"] >> 224)
            fixed = [res["suppression_fixed"] for res in good]
            floating = [res["suppression_float"] for res in good]
            rounded = [res["suppression_rounded"] for res in good]
            loss = [a - b for a, b in zip(fixed, floating)]
            error = max((res["weight_error"] for res in good), default=float("nan")) * (1 << WEIGHT_FRAC)
            exact = max((res["float_vs_direct"] for res in good), default=float("nan")) * (1 << WEIGHT_FRAC)
            print(f"{name:<16}{number:>6}{len(good):>6}{np.median(fixed):>10.1f}{np.median(floating):>10.1f}"
                  f"{np.median(rounded):>9.1f}"
                  f"{np.median(loss):>9.1f}{max(loss):>7.1f}{error:>11.1f}{exact:>11.2f}"
                  f"{max(res['largest_float_r'] for res in good):>11.1f}"
                  f"{counters.largest_flush_x / X_ONE:>11.1f}{flagged:>9}{differ:>8}")
            if not exact <= EXACT_LIMIT:
                print(f"FAIL {name} burst {number}: the floating-point recursion is {exact:.3g} LSB "
                      f"from the exact solution, limit {EXACT_LIMIT}")
                failures += 1
    if failures:
        print(f"FAIL {failures} weight words, case folders or floating-point results differ")
        return 1
    print("PASS every weight word matches the case files, and floating point the exact solution")
    return 0


def reciprocal_check():
    """Every 24-bit top of a normalized d': the inverse stays under 2^19 and under 1/d."""
    seeds = np.array(SEED_TABLE, dtype=np.int64)
    d_top = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    seed = seeds[(d_top >> 14) & ((1 << SEED_BITS) - 1)]
    inverse = (seed * ((((1 << 36) - 1) - d_top * seed) >> 12)) >> 16
    exact = 2.0 ** 42 / d_top
    error = (inverse - exact) / exact
    faults = int(np.sum(inverse > (1 << 19)) + np.sum(inverse * d_top > (1 << 42)))
    print(f"reciprocal check: {faults} faults over {d_top.size} values, relative error "
          f"{error.min():.2e} to {error.max():.2e}")
    return 1 if faults else 0


def range_check(count, seed=7):
    """Random boundary operations over the whole input range; counts broken range assumptions."""
    rng = random.Random(seed)
    counters = Counters()

    def random_x():
        bits = rng.randint(0, X_W - 1)
        return rng.randint(-(1 << bits), (1 << bits) - 1)

    for _ in range(count):
        d = rng.randint(0, (1 << rng.randint(1, D_W)) - 1)
        delta = rng.randint(1 << 17, (1 << 18) - 1) | rng.choice([0, 1, 2, rng.randint(0, 63)]) << DELTA_MANT_W
        forget = rng.choice([0, 0xFFFF, rng.randint(0, 0xFFFF)])
        boundary_op(d, (random_x(), random_x()), delta, forget, rng.randint(0, D_MAX), rng.random() < 0.2, counters)
    print(f"range check: {counters.range_faults} faults in {count} random boundary operations")
    return 1 if counters.range_faults else 0


def main():
    parser = argparse.ArgumentParser(description="Compare the fixed-point model with floating point.")
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--range-check", type=int, default=0, metavar="N",
                        help="also run N random boundary operations against the range assumptions")
    arguments = parser.parse_args()
    status = report(arguments.cases)
    if arguments.range_check:
        status |= reciprocal_check()
        status |= range_check(arguments.range_check)
    return status


if __name__ == "__main__":
    sys.exit(main())
