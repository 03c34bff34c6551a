# ---------------------------------------------------------------------------
# generate_cases.py : writes the bit-exact stream test cases
# ---------------------------------------------------------------------------

import argparse
import pathlib
import random

import dpd_model as model

ROOT    = pathlib.Path(__file__).resolve().parent.parent
CASES   = ROOT / "tests" / "cases"
COMMAND = "python3 model/generate_cases.py"

ONE     = model.ONE
ZERO    = list(model.ZERO_VECTOR)
C0, C2, C4, CG, CD = range(model.TERMS)

EXTREME_CODES  = (-2048, -2047, -1, 0, 1, 2047)
BOUNDARY_CODES = (32, -32, 64, -64, 256, -256, 1023, -1023, 1024, -1024, 1025, -1025)


def coefficient_set(taps, terms):
    sets = [[(0, 0)] * model.TERMS for _ in range(taps)]
    for (tap, term), value in terms.items():
        if tap < taps:
            sets[tap][term] = value
    return tuple(tuple(tap) for tap in sets)


def vectors_of(samples):
    samples = samples + [(0, 0)] * (-len(samples) % model.LANES)
    return [samples[n:n + model.LANES] for n in range(0, len(samples), model.LANES)]


def random_vectors(generator, count):
    return [[(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
             for _ in range(model.LANES)] for _ in range(count)]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def workload(taps, generator):
    def moderate():
        terms = {}
        for tap in range(taps):
            for term in range(model.TERMS):
                spread = 500 if term == C0 else 300
                centre = ONE if (tap, term) == (0, C0) else 0
                terms[tap, term] = (centre + generator.randint(-spread, spread),
                                    generator.randint(-spread, spread))
        return coefficient_set(taps, terms)

    sets = [model.reset_set(taps)] + [moderate() for _ in range(3)]
    vectors = random_vectors(generator, 2047) + [ZERO]
    return "Sustained full-scale random stream on moderate coefficients.", vectors, sets


def extremes(taps, generator):
    codes = EXTREME_CODES + BOUNDARY_CODES
    samples = [(i, q) for i in EXTREME_CODES for q in EXTREME_CODES]
    samples += [(i, q) for i in BOUNDARY_CODES + (0,) for q in BOUNDARY_CODES + (0,)]

    # p4 saturates from p2 = 2897 on
    for target in (2895, 2896, 2897, 2898):
        i, q = next((i, q) for i in range(2047, 0, -1) for q in range(i + 1)
                    if model.power2((i, q)) == target)
        samples += [(i, q), (-i, -q), (q, -i)]
    vectors = vectors_of(samples)

    # whole vectors of one extreme sample give the largest gains
    for sample in ((-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048),
                   (2047, 0), (-2048, 0), (0, 2047), (0, -2048)):
        vectors += [[sample] * model.LANES] * 2

    while len(vectors) < 255:
        vectors.append([(generator.choice(codes), generator.choice(codes))
                        for _ in range(model.LANES)])
    vectors.append(ZERO)

    every = [(tap, term) for tap in range(taps) for term in range(model.TERMS)]
    sets = [model.reset_set(taps),
            coefficient_set(taps, dict.fromkeys(every, (8191, 8191))),
            coefficient_set(taps, dict.fromkeys(every, (-8192, -8192))),
            coefficient_set(taps, {(0, C0): (8191, -8192)})]
    return "Extreme codes, rounding boundaries and saturation both ways.", vectors, sets


def cross(taps, generator):
    def sample():
        magnitude = generator.randint(256, 2047) * generator.choice((-1, 1))
        return magnitude, generator.randint(-2048, 2047)

    # each group of 1 to 3 samples follows a zero vector, and a group that
    # starts at lane -1 takes lane 7 of a second zero vector
    samples = list(ZERO)
    for length, first_lanes in ((1, range(8)), (2, range(8)), (3, range(-1, 7))):
        for first in first_lanes:
            samples += ZERO * (2 if first < 0 else 1)
            start = len(samples) + first
            samples = samples[:start] + [(0, 0)] * first
            samples += [sample() for _ in range(length)]
            samples += [(0, 0)] * (-len(samples) % model.LANES)
    vectors = vectors_of(samples)
    vectors += random_vectors(generator, 63 - len(vectors)) + [ZERO]

    sets = [model.reset_set(taps),
            coefficient_set(taps, {(0, CG): (ONE, 0), (1, CG): (ONE, 0)}),
            coefficient_set(taps, {(0, CD): (ONE, 0), (1, CD): (ONE, 0)}),
            coefficient_set(taps, {(0, C2): (ONE, 0), (1, C4): (ONE, 0)})]
    return "Isolated samples in every lane under single cross and power terms.", vectors, sets


CASE_SEEDS = {"workload": (workload, 1), "extremes": (extremes, 2), "cross": (cross, 3)}


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

README = """\
.. ---------------------------------------------------------------------------
.. README.rst : generated bit-exact stream test cases
.. ---------------------------------------------------------------------------

Stream test cases
=================

The files in this folder are generated from the bit-exact reference model
in model/ and are not edited by hand. They are rewritten by::

    {command}

The cases are for TAPS = 2, the design's value. A model test regenerates
them and compares them with the committed files.

Each case folder holds the files below. Hex files are in ``$readmemh``
format, one word per line, most significant digit first, fixed width.

================  =====  ========================================================
File              Lines  Content
================  =====  ========================================================
x.hex             N      input vector v on line v, 48 digits, in_data layout
coef.hex          4      coef_in word of set s on line s, 35 x TAPS digits
y0.hex to y3.hex  N      output vector v on line v, 56 digits, out_data layout
info.txt          4      N, TAPS, seed and purpose of the case
================  =====  ========================================================

Line v of ys.hex (s = 0 to 3) is the output of vector v when the whole
stream runs from reset with set s active from vector 0, so the latency of
13 accepted vectors is removed. A testbench gets there by writing set s and
swapping to it before the first vector, which leaves SWAP_VECTOR at 0. The
last input vector of every case is zero, so the outputs do not depend on
the vectors that drain the pipeline.

The cases are listed below.

{table}
Set 0 is the reset set in every case. In workload, sets 1 to 3 are random
with c0 within 500 LSB of 1.0 and every other coefficient within 300 LSB of
zero. In extremes, they are every coefficient at 8191 + 8191j, every
coefficient at -8192 - 8192j, and c0 = 8191 - 8192j alone. In cross, they
are cg = 1.0, cd = 1.0 and c2 = 1.0 alone on tap 0, joined at TAPS = 2 by
cg, cd and c4 = 1.0 on tap 1.
"""


def hex_lines(words, bits):
    width = (bits + 3) // 4
    return "".join(f"{word:0{width}x}\n" for word in words)


def write_case(folder, taps, seed, purpose, vectors, sets):
    folder.mkdir(parents=True, exist_ok=True)
    count = len(vectors)
    (folder / "x.hex").write_text(hex_lines(map(model.pack_in_data, vectors), 192))
    (folder / "coef.hex").write_text(hex_lines(map(model.pack_coef_in, sets), 140 * taps))
    for index, coefficients in enumerate(sets):
        outputs = model.run_stream(vectors, [coefficients] * count)
        (folder / f"y{index}.hex").write_text(hex_lines(map(model.pack_out_data, outputs), 224))
    (folder / "info.txt").write_text(
        f"N        {count}\nTAPS     {taps}\nseed     {seed}\npurpose  {purpose}\n")


def write_all(taps, out):
    rows = []
    for name, (build, seed) in CASE_SEEDS.items():
        purpose, vectors, sets = build(taps, random.Random(seed))
        write_case(out / name, taps, seed, purpose, vectors, sets)
        rows.append((name, str(len(vectors)), purpose))
    if taps == 2:
        (out / "README.rst").write_text(README.format(command=COMMAND, table=table(rows)))


def table(rows):
    rows = [("Case", "N", "Purpose")] + rows
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in rows]
    return "\n".join([rule, lines[0], rule] + lines[1:] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the stream test cases.")
    parser.add_argument("--taps", type=int, choices=(1, 2), default=2)
    parser.add_argument("--out", type=pathlib.Path)
    arguments = parser.parse_args()
    if arguments.out is None and arguments.taps != 2:
        parser.error("--taps 1 needs --out, since tests/cases holds the design's TAPS = 2")
    out = arguments.out or CASES
    write_all(arguments.taps, out)


if __name__ == "__main__":
    main()
