#!/usr/bin/env python3
# ============================================================================
# conditioning.py : exact and double-precision normal equations of a case
# ============================================================================

import argparse
import pathlib
import sys
from fractions import Fraction

import numpy as np

import nulling_model as model


def normal_equations_double(snapshots, forget, diag_init):
    """The normal equations as the model formed them in double precision before the exact solve."""
    b2 = model.forget_value(forget)
    count = len(snapshots)
    u = np.array([model.snapshot_complex(s) for s in snapshots])
    scale = np.array([b2 ** (count - 1 - k) for k in range(count)])
    aux = u[:, 1:]
    gram = (aux.conj().T * scale) @ aux + np.eye(model.ROWS) * b2 ** count * diag_init / 2.0 ** model.D_FRAC
    return gram, (aux.conj().T * scale) @ u[:, 0]


def exact_pivots(snapshots, forget, diag_init):
    """Pivots of Gaussian elimination on the exact normal equations, in their own scale."""
    rows = model.eliminate_exact(model.normal_equations_exact(snapshots, forget, diag_init))

    # Ratios of leading minors, which are real for a Hermitian matrix
    minors = [1] + [rows[k][k][0] for k in range(len(rows))]
    scale = 2.0 ** -(16 * len(snapshots) + 62)
    return [float(Fraction(minors[k + 1], minors[k])) * scale for k in range(len(rows))]


def main():
    parser = argparse.ArgumentParser(description="Conditioning of the direct least-squares solution of one case.")
    parser.add_argument("case", help="case folder name under tests/cases")
    parser.add_argument("--burst", type=int, default=0)
    parser.add_argument("--cases", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    arguments = parser.parse_args()

    burst = model.read_burst(pathlib.Path(arguments.cases) / arguments.case / f"burst{arguments.burst}.hex")
    forget, diag_init = burst["forget"], burst["diag_init"]
    print(f"NumPy {np.__version__}, case {arguments.case}, burst {arguments.burst}, "
          f"FORGET {forget}, DIAG_INIT {diag_init}")
    print(f"{'subband':>8}{'largest pivot':>15}{'smallest pivot':>16}{'double rank':>13}"
          f"{'double smallest sv':>20}{'double solve':>14}{'error':>10}")
    raised = 0
    for subband, snapshots in enumerate(model.group_pilots(burst["pilots"])):
        if len(snapshots) < model.SNAPSHOTS:
            continue
        pivots = exact_pivots(snapshots, forget, diag_init)
        gram, cross = normal_equations_double(snapshots, forget, diag_init)
        singular_values = np.linalg.svd(gram, compute_uv=False)
        exact = model.estimate_direct(snapshots, forget, diag_init)
        try:
            error = f"{np.max(np.abs(np.linalg.solve(gram, cross) - exact)):10.2e}"
            outcome = "solved"
        except np.linalg.LinAlgError:
            error = f"{'-':>10}"
            outcome = "singular"
            raised += 1
        print(f"{subband:>8}{max(pivots):>15.3e}{min(pivots):>16.3e}{np.linalg.matrix_rank(gram):>13}"
              f"{singular_values[-1]:>20.3e}{outcome:>14}{error}")
    print(f"double-precision solve raised on {raised} subbands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
