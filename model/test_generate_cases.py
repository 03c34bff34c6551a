# ---------------------------------------------------------------------------
# test_generate_cases.py : checks of the committed stream test cases
# ---------------------------------------------------------------------------

import pathlib
import tempfile
import unittest

import dpd_model as model
import generate_cases

FOLDERS = {2: generate_cases.CASES}

# Inputs of the project's own proofs, which the generator does not write
OTHER_CASES = ("mutant_101",)


def files_under(folder, skip=()):
    return sorted(path.relative_to(folder) for path in folder.rglob("*")
                  if path.is_file() and path.relative_to(folder).parts[0] not in skip)


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(folder):
    vectors = [model.unpack_in_data(word) for word in read_words(folder / "x.hex")]
    taps = int(dict(line.split(None, 1) for line in
                    (folder / "info.txt").read_text().splitlines())["TAPS"])
    sets = [model.unpack_coef_in(word, taps) for word in read_words(folder / "coef.hex")]
    outputs = [[model.unpack_out_data(word) for word in read_words(folder / f"y{s}.hex")]
               for s in range(model.SETS)]
    return vectors, sets, outputs


def slipped_stream(vectors, coefficients, lane, side, shift):
    # every neighbor value that lane receives from one side is read
    # from the vector before (shift -8) or after (shift +8)
    samples = [sample for vector in vectors for sample in vector]
    p2 = [model.power2(sample) for sample in samples]
    p4 = [model.power4(value) for value in p2]

    def read(values, n, m, zero=0):
        if n % model.LANES == lane and (m - n) * side > 0:
            m += shift
        return values[m] if 0 <= m < len(samples) else zero

    outputs = []
    for n in range(len(samples)):
        acc_re = acc_im = 0
        for l, tap in enumerate(coefficients):
            g_re, g_im = model.gain(tap, read(p2, n, n - l), read(p4, n, n - l),
                                    read(p2, n, n - l - 1), read(p2, n, n - l + 1))
            x_re, x_im = read(samples, n, n - l, (0, 0))
            acc_re += g_re * x_re - g_im * x_im
            acc_im += g_re * x_im + g_im * x_re
        outputs.append((model.round_output(acc_re), model.round_output(acc_im)))
    return [outputs[n:n + model.LANES] for n in range(0, len(outputs), model.LANES)]


class CommittedCases(unittest.TestCase):

    def test_regenerated_cases_match(self):
        for taps, committed in FOLDERS.items():
            with tempfile.TemporaryDirectory() as temporary:
                fresh = pathlib.Path(temporary)
                generate_cases.write_all(taps, fresh)
                self.assertEqual(files_under(committed, OTHER_CASES), files_under(fresh))
                for name in files_under(fresh):
                    self.assertEqual((committed / name).read_bytes(),
                                     (fresh / name).read_bytes(), str(committed / name))

    def test_file_layout(self):
        for taps, committed in FOLDERS.items():
            for case in generate_cases.CASE_SEEDS:
                folder = committed / case
                info = dict(line.split(None, 1) for line in
                            (folder / "info.txt").read_text().splitlines())
                self.assertEqual(sorted(info), ["N", "TAPS", "purpose", "seed"])
                self.assertEqual(int(info["TAPS"]), taps)
                count = int(info["N"])
                widths = {"x.hex": (count, 48), "coef.hex": (4, 35 * taps)}
                widths.update({f"y{s}.hex": (count, 56) for s in range(model.SETS)})
                for name, (lines, width) in widths.items():
                    text = (folder / name).read_text().splitlines()
                    self.assertEqual(len(text), lines, str(folder / name))
                    self.assertTrue(all(len(line) == width for line in text), str(folder / name))
                    self.assertTrue(all(set(line) <= set("0123456789abcdef") for line in text))

    def test_reset_set_and_final_zero(self):
        for committed in FOLDERS.values():
            for case in generate_cases.CASE_SEEDS:
                vectors, sets, outputs = read_case(committed / case)
                self.assertEqual(sets[0], model.reset_set(len(sets[0])))
                self.assertEqual(vectors[-1], list(model.ZERO_VECTOR))
                self.assertEqual(outputs[0], [[(2 * i, 2 * q) for i, q in vector]
                                              for vector in vectors])

    def test_extremes_reach_limits(self):
        for committed in FOLDERS.values():
            vectors, sets, outputs = read_case(committed / "extremes")
            for s in (1, 2, 3):
                values = {c for vector in outputs[s] for sample in vector for c in sample}
                self.assertTrue({-8192, 8191} <= values, s)
            sums = model.accumulate_stream(vectors, [sets[3]] * len(vectors))
            halves = [c for vector in sums for sample in vector for c in sample
                      if c % (1 << 22) == 1 << 21]
            self.assertTrue(any(c > 0 for c in halves) and any(c < 0 for c in halves))

    def test_cross_detects_neighbor_slips(self):
        # set 1 reads the lag side, set 2 the lead side, and set 3 at
        # TAPS = 2 also the lag side through p4(n-1) and x(n-1)
        for taps, committed in FOLDERS.items():
            vectors, sets, outputs = read_case(committed / "cross")
            for s in (1, 2, 3):
                self.assertEqual(slipped_stream(vectors, sets[s], 0, 1, 0), outputs[s])
            for lane in range(model.LANES):
                for side in (-1, 1):
                    chosen = (1, 3) if side < 0 and taps == 2 else (1,) if side < 0 else (2,)
                    for shift in (-model.LANES, model.LANES):
                        for s in chosen:
                            slipped = slipped_stream(vectors, sets[s], lane, side, shift)
                            self.assertNotEqual(slipped, outputs[s], (taps, s, lane, side, shift))


if __name__ == "__main__":
    unittest.main()
