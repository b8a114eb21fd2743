#!/usr/bin/env python3
"""Checks of the shift table: girth, parity rank and the generated package."""

import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_shift_pkg  # noqa: E402
import ldpc_code as code  # noqa: E402


def test_no_four_cycles():
    assert code.four_cycles(code.load_shift()) == []


def test_four_cycle_check_catches_corruption():
    shift = code.load_shift().copy()

    # Force s(1,7) so that rows 0 and 1 close a cycle with columns 3 and 7.
    shift[1, 7] = (shift[1, 3] - shift[0, 3] + shift[0, 7]) % code.Z
    assert (0, 1, 3, 7) in code.four_cycles(shift)


def test_parity_rank():
    shift = code.load_shift()
    assert code.parity_rank(shift) == code.CHECKS - code.ROWS + 1


def test_full_rank_equals_parity_rank():
    assert code.gf2_rank(code.dense_h(code.load_shift())) == code.CHECKS - code.ROWS + 1


def test_rank_check_catches_singular_parity():
    shift = code.load_shift().copy()

    # Copying one parity column over another makes two block columns equal.
    shift[:, 95] = shift[:, 94]
    assert code.parity_rank(shift) < code.CHECKS - code.ROWS + 1


def test_package_matches_table():
    text = gen_shift_pkg.PACKAGE.read_text()
    values = [int(v) for v in re.findall(r"7'd(\d+)", text)]
    assert np.array_equal(np.array(values).reshape(code.ROWS, code.COLUMNS), code.load_shift())
    assert f"from seed {gen_shift_pkg.SEED};" in text.splitlines()[0]


def test_generator_reproduces_table():
    assert np.array_equal(gen_shift_pkg.search(gen_shift_pkg.SEED), code.load_shift())


def run(namespace):
    failed = 0
    for name, function in sorted(namespace.items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except Exception as error:  # report every failure, then exit non-zero
                failed += 1
                print(f"FAIL {name}: {error!r}")
    return failed


if __name__ == "__main__":
    sys.exit(1 if run(dict(globals())) else 0)
