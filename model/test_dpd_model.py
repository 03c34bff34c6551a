# ---------------------------------------------------------------------------
# test_dpd_model.py : hand-worked and property tests of the model
# ---------------------------------------------------------------------------

import random
import unittest

import dpd_model as model

ZERO = model.ZERO_VECTOR
C0, C2, C4, CG, CD = range(model.TERMS)


def coefficients(taps=1, **terms):
    # terms named like c0_1 (term c0 of tap 1) or cd (tap 0)
    names = {"c0": C0, "c2": C2, "c4": C4, "cg": CG, "cd": CD}
    sets = [[(0, 0)] * model.TERMS for _ in range(taps)]
    for name, value in terms.items():
        term, _, tap = name.partition("_")
        sets[int(tap or 0)][names[term]] = value
    return tuple(tuple(tap) for tap in sets)


def flat(vectors):
    return [sample for vector in vectors for sample in vector]


def place(count, positions):
    samples = [(0, 0)] * (model.LANES * count)
    for n, sample in positions.items():
        samples[n] = sample
    return [samples[v:v + model.LANES] for v in range(0, len(samples), model.LANES)]


def run(vectors, coefficient_set):
    return model.run_stream(vectors, [coefficient_set] * len(vectors))


def random_vectors(generator, count):
    return [[(generator.randint(-2048, 2047), generator.randint(-2048, 2047))
             for _ in range(model.LANES)] for _ in range(count)]


def random_set(generator, taps, low=-8192, high=8191):
    return tuple(tuple((generator.randint(low, high), generator.randint(low, high))
                       for _ in range(model.TERMS)) for _ in range(taps))


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

class Powers(unittest.TestCase):

    def test_p2_rounds_half_up(self):
        self.assertEqual(model.power2((32, 0)), 1)       # 1024 = 0.5 LSB
        self.assertEqual(model.power2((31, 7)), 0)       # 1010
        self.assertEqual(model.power2((32, 64)), 3)      # 5120 = 2.5 LSB
        self.assertEqual(model.power2((-32, -64)), 3)
        self.assertEqual(model.power2((1024, 0)), 512)
        self.assertEqual(model.power2((512, 0)), 128)    # 128.5 - 0.5 + 0.5

    def test_p2_saturates(self):
        self.assertEqual(model.power2((-2048, -2048)), 4095)  # 4096.5
        self.assertEqual(model.power2((-2048, 2047)), 4094)
        self.assertEqual(model.power2((2047, 2047)), 4092)
        self.assertEqual(model.power2((2047, 0)), 2046)
        self.assertEqual(model.power2((-2048, 0)), 2048)

    def test_p4_rounds_half_up(self):
        self.assertEqual(model.power4(32), 1)      # 1024 = 0.5 LSB
        self.assertEqual(model.power4(31), 0)
        self.assertEqual(model.power4(96), 5)      # 9216 = 4.5 LSB
        self.assertEqual(model.power4(2046), 2044)

    def test_p4_saturates(self):
        self.assertEqual(model.power4(2896), 4095)  # 4095.6, not saturated
        self.assertEqual(model.power4(2897), 4095)  # 4098.5
        self.assertEqual(model.power4(4095), 4095)  # 8188.5


class Output(unittest.TestCase):

    def test_rounds_half_up(self):
        half = 1 << 21
        self.assertEqual(model.round_output(half), 1)
        self.assertEqual(model.round_output(half - 1), 0)
        self.assertEqual(model.round_output(-half), 0)
        self.assertEqual(model.round_output(-half - 1), -1)
        self.assertEqual(model.round_output(3 * half), 2)
        self.assertEqual(model.round_output(-3 * half), -1)

    def test_saturates(self):
        unit = 1 << 22
        self.assertEqual(model.round_output(8191 * unit), 8191)
        self.assertEqual(model.round_output(8191 * unit + unit // 2), 8191)
        self.assertEqual(model.round_output(-8192 * unit), -8192)
        self.assertEqual(model.round_output(-8192 * unit - unit // 2 - 1), -8192)

    def test_stream_rounding_boundaries(self):
        # c0 of one LSB on a sample of 1024 puts the sum at exactly 0.5 LSB
        vectors = [[(1024, 0), (-1024, 0), (1023, 0), (0, 1024),
                    (0, -1024), (0, 0), (0, 0), (0, 0)]]
        self.assertEqual(run(vectors, coefficients(c0=(1, 0)))[0][:5],
                         [(1, 0), (0, 0), (0, 0), (0, 1), (0, 0)])
        self.assertEqual(run(vectors, coefficients(c0=(3, 0)))[0][:5],
                         [(2, 0), (-1, 0), (1, 0), (0, 2), (0, -1)])
        self.assertEqual(run(vectors, coefficients(c0=(0, 1)))[0][:5],
                         [(0, 1), (0, 0), (0, 0), (0, 0), (1, 0)])

    def test_stream_saturates_both_ways(self):
        # g = 8191 * (2048 + 2046), acc = g * 2047 = 68644003838
        extreme = coefficients(c0=(8191, 0), c2=(8191, 0))
        vectors = [[(2047, 0), (0, 0), (-2048, 0), (0, 0),
                    (0, 2047), (0, 0), (0, -2048), (0, 0)]]
        self.assertEqual(model.accumulate_stream(vectors, [extreme])[0][0],
                         (68644003838, 0))
        self.assertEqual(run(vectors, extreme)[0][::2],
                         [(8191, 0), (-8192, 0), (0, 8191), (0, -8192)])


# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------

class Stream(unittest.TestCase):

    def test_reset_set_doubles_input(self):
        generator = random.Random(1)
        vectors = random_vectors(generator, 6)
        vectors[0][:3] = [(-2048, -2048), (2047, 2047), (-2048, 2047)]
        for taps in (1, 2):
            outputs = run(vectors, model.reset_set(taps))
            self.assertEqual(flat(outputs),
                             [(2 * i, 2 * q) for i, q in flat(vectors)])

    def test_review_case(self):
        # c0 = cd = 1.0 at I = 0.5: g = 1 + 0.25 (p2 = 512), y = 0.625
        vectors = [ZERO, ZERO] + [[(1024, 0)] * 8] * 3 + [ZERO]
        outputs = run(vectors, coefficients(c0=(4096, 0), cd=(4096, 0)))
        self.assertEqual(outputs[:2], [[(0, 0)] * 8] * 2)
        self.assertEqual(outputs[2], [(2560, 0)] * 8)
        self.assertEqual(outputs[3], [(2560, 0)] * 8)
        self.assertEqual(outputs[4], [(2560, 0)] * 7 + [(2048, 0)])

    def test_history_reads_zero(self):
        outputs = run([[(1024, 0)] * 8], coefficients(cg=(4096, 0)))
        self.assertEqual(outputs[0], [(0, 0)] + [(512, 0)] * 7)

    def test_cross_terms_at_vector_boundary(self):
        # p2(1024) = 512 in lane 7, p2(512) = 128 in lane 0 of the next vector
        vectors = place(4, {15: (1024, 0), 16: (512, 0)})
        self.assertEqual(flat(run(vectors, coefficients(cg=(4096, 0))))[16], (256, 0))
        self.assertEqual(flat(run(vectors, coefficients(cd=(4096, 0))))[15], (128, 0))
        own = flat(run(vectors, coefficients(c2=(4096, 0))))
        self.assertEqual(own[15:17], [(512, 0), (64, 0)])
        for coefficient_set in (coefficients(cg=(4096, 0)), coefficients(cd=(4096, 0))):
            nonzero = [n for n, y in enumerate(flat(run(vectors, coefficient_set))) if y != (0, 0)]
            self.assertEqual(len(nonzero), 1)

    def test_complex_multiply(self):
        generator = random.Random(2)
        vectors = random_vectors(generator, 3)
        outputs = run(vectors, coefficients(c0=(0, 4096)))
        self.assertEqual(flat(outputs), [(-2 * q, 2 * i) for i, q in flat(vectors)])

    def test_second_tap(self):
        generator = random.Random(3)
        vectors = random_vectors(generator, 3)
        delayed = flat(run(vectors, coefficients(2, c0_1=(4096, 0))))
        samples = [(0, 0)] + flat(vectors)
        self.assertEqual(delayed, [(2 * i, 2 * q) for i, q in samples[:-1]])

        pair = place(3, {6: (1024, 0), 7: (512, 0)})
        self.assertEqual(flat(run(pair, coefficients(2, cg_1=(4096, 0))))[8], (256, 0))
        pair = place(3, {7: (1024, 0), 8: (512, 0)})
        self.assertEqual(flat(run(pair, coefficients(2, cd_1=(4096, 0))))[8], (128, 0))
        single = place(3, {7: (2047, 0)})
        self.assertEqual(flat(run(single, coefficients(2, c4_1=(4096, 0))))[8], (4086, 0))
        self.assertEqual(flat(run(single, coefficients(2, c2_1=(4096, 0))))[8], (4090, 0))

    def test_linear_in_coefficients(self):
        generator = random.Random(4)
        vectors = random_vectors(generator, 4)
        for taps in (1, 2):
            first = random_set(generator, taps, -4096, 4095)
            second = random_set(generator, taps, -4096, 4095)
            total = tuple(tuple((a[0] + b[0], a[1] + b[1]) for a, b in zip(ta, tb))
                          for ta, tb in zip(first, second))
            sums = [model.accumulate_stream(vectors, [s] * 4) for s in (first, second, total)]
            for a, b, c in zip(flat(sums[0]), flat(sums[1]), flat(sums[2])):
                self.assertEqual((a[0] + b[0], a[1] + b[1]), c)

    def test_lane_shift(self):
        generator = random.Random(5)
        vectors = random_vectors(generator, 4) + [list(ZERO)]
        for taps in (1, 2):
            coefficient_set = random_set(generator, taps, -1024, 1023)
            reference = flat(run(vectors, coefficient_set))
            for shift in range(1, model.LANES):
                samples = [(0, 0)] * shift + flat(vectors) + [(0, 0)] * (8 - shift)
                shifted = [samples[n:n + 8] for n in range(0, len(samples), 8)]
                outputs = flat(run(shifted, coefficient_set))
                self.assertEqual(outputs[shift:shift + len(reference)], reference)
                self.assertEqual(outputs[:shift], [(0, 0)] * shift)

    def test_sets_switch_whole_vectors(self):
        generator = random.Random(6)
        vectors = random_vectors(generator, 6)
        first = random_set(generator, 2, -2048, 2047)
        second = random_set(generator, 2, -2048, 2047)
        mixed = model.run_stream(vectors, [first] * 3 + [second] * 3)
        self.assertEqual(mixed[:3], run(vectors, first)[:3])
        self.assertEqual(mixed[3:], run(vectors, second)[3:])


# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------

class Packing(unittest.TestCase):

    def test_in_data(self):
        vector = [(0, 0)] * 7 + [(-2048, 2047)]
        self.assertEqual(model.pack_in_data(vector), 0x7FF800 << 168)
        vector = [(1, -1)] + [(0, 0)] * 7
        self.assertEqual(model.pack_in_data(vector), 0xFFF001)
        generator = random.Random(7)
        for vector in random_vectors(generator, 20):
            self.assertEqual(model.unpack_in_data(model.pack_in_data(vector)), vector)

    def test_out_data(self):
        vector = [(0, 0), (-1, 0)] + [(0, 0)] * 5 + [(8191, -8192)]
        self.assertEqual(model.pack_out_data(vector), 0x3FFF << 28 | 0x8001FFF << 196)
        vector = [(-8192 + k, 8191 - k) for k in range(8)]
        self.assertEqual(model.unpack_out_data(model.pack_out_data(vector)), vector)

    def test_coef_in(self):
        coefficient_set = coefficients(2, c0=(4096, 0), cd=(0, -1), c2_1=(1, -8192))
        word = 0x1000 | 0x3FFF << 126 | 1 << 168 | 0x2000 << 182
        self.assertEqual(model.pack_coef_in(coefficient_set), word)
        self.assertEqual(model.unpack_coef_in(word, 2), coefficient_set)

    def test_coef_word(self):
        self.assertEqual(model.pack_coef_word(-8192, 8191), 0x1FFF2000)
        self.assertEqual(model.unpack_coef_word(0xFFFFFFFF), (-1, -1))
        self.assertEqual(model.unpack_coef_word(0x40002000), (-8192, 0))


# ---------------------------------------------------------------------------
# Control
# ---------------------------------------------------------------------------

def vectors_into(actuator, count, sample=(0, 0)):
    for _ in range(count):
        actuator.vector([sample] * 8)


class Control(unittest.TestCase):

    def test_reset_state(self):
        actuator = model.Actuator()
        self.assertEqual(actuator.read(model.STATUS), (1, False))
        self.assertEqual(actuator.read(model.STATE), (0, False))
        self.assertEqual(actuator.read(model.SWAP_VECTOR), (0, False))
        for set_index in range(4):
            self.assertEqual(actuator.read(model.coef_address(set_index, 0, C0)), (0x1000, False))
            self.assertEqual(actuator.read(model.coef_address(set_index, 0, CD)), (0, False))

    def test_swap_flips_at_next_vector(self):
        actuator = model.Actuator()
        vectors_into(actuator, 10)
        self.assertFalse(actuator.write(model.SWAP, 2))
        self.assertEqual(actuator.read(model.STATE), (0b10100, False))
        actuator.idle()
        self.assertEqual(actuator.read(model.STATE)[0] & 3, 0)
        vectors_into(actuator, 1)
        self.assertEqual(actuator.read(model.STATE), (2, False))
        self.assertEqual(actuator.read(model.SWAP_VECTOR), (6, False))

    def test_swap_vector_offset(self):
        for accepted, expected in ((0, 0), (2, 0), (4, 0), (5, 1), (200, 196)):
            actuator = model.Actuator()
            vectors_into(actuator, accepted)
            actuator.write(model.SWAP, 1)
            vectors_into(actuator, 1)
            self.assertEqual(actuator.read(model.SWAP_VECTOR), (expected, False))

    def test_swap_vector_wraps(self):
        # the V < 4 rule reads the whole count, not its low 16 bits
        actuator = model.Actuator()
        vectors_into(actuator, 65538)
        actuator.write(model.SWAP, 1)
        vectors_into(actuator, 1)
        self.assertEqual(actuator.read(model.SWAP_VECTOR), (65534, False))
        vectors_into(actuator, 1)
        actuator.write(model.SWAP, 0)
        vectors_into(actuator, 1)
        self.assertEqual(actuator.read(model.SWAP_VECTOR), (0, False))

    def test_refusals(self):
        actuator = model.Actuator()
        active = model.coef_address(0, 0, C2)
        self.assertTrue(actuator.write(active, 0x123))
        self.assertEqual(actuator.read(active), (0, False))
        self.assertTrue(actuator.write(model.SWAP, 0))
        self.assertFalse(actuator.write(model.SWAP, 3))
        self.assertTrue(actuator.write(model.SWAP, 1))
        self.assertTrue(actuator.write(model.coef_address(3, 0, C2), 0x123))
        self.assertFalse(actuator.write(model.coef_address(1, 0, C2), 0x123))
        vectors_into(actuator, 1)
        self.assertFalse(actuator.write(active, 0x123))
        self.assertEqual(actuator.read(active), (0x123, False))
        self.assertEqual(actuator.read(model.coef_address(3, 0, C2)), (0, False))

    def test_coefficient_fields(self):
        actuator = model.Actuator(taps=2)
        address = model.coef_address(2, 1, CG)
        self.assertFalse(actuator.write(address, 0xFFFFE000))
        self.assertEqual(actuator.read(address), (0x3FFF2000, False))
        self.assertEqual(actuator.banks[2][1][CG], (-8192, -1))

    def test_address_decode(self):
        actuator = model.Actuator()
        for address in (0x0014, 0x00FC, 0x0120, 0x0114, 0x011C, 0x0200, 0x4000, 0xC000, 0xFFFC):
            self.assertEqual(actuator.read(address), (0, True), hex(address))
            self.assertTrue(actuator.write(address, 0), hex(address))
        self.assertEqual(actuator.read(0x0006), actuator.read(model.STATE))
        self.assertFalse(actuator.write(model.coef_address(1, 0, CD) + 3, 5))
        self.assertEqual(actuator.read(model.coef_address(1, 0, CD)), (5, False))
        self.assertEqual(actuator.read(0x10000 + model.coef_address(1, 0, CD)), (5, False))
        self.assertFalse(model.Actuator(taps=2).read(0x0120)[1])

    def test_wrong_direction(self):
        actuator = model.Actuator()
        for address in (model.STATUS, model.STATE, model.SWAP_VECTOR, 0x8000, 0xBFFC):
            self.assertTrue(actuator.write(address, 1), hex(address))
        for address in (model.SWAP, model.CAPTURE):
            self.assertEqual(actuator.read(address), (0, True), hex(address))
        self.assertEqual(actuator.read(model.STATE), (0, False))

    def test_dsp_reset(self):
        actuator = model.Actuator()
        vectors_into(actuator, 10, (1024, 0))
        actuator.write(model.coef_address(1, 0, C0), 7)
        actuator.write(model.SWAP, 1)
        actuator.assert_reset()
        self.assertEqual(actuator.read(model.STATUS), (0, False))
        self.assertEqual(actuator.read(model.STATE), (0, True))
        self.assertTrue(actuator.write(model.coef_address(2, 0, C0), 7))
        self.assertFalse(actuator.vector(ZERO))
        actuator.release_reset()
        self.assertEqual(actuator.read(model.STATUS), (1, False))
        self.assertEqual(actuator.read(model.STATE), (0, False))
        self.assertEqual(actuator.read(model.coef_address(1, 0, C0)), (0x1000, False))
        self.assertEqual(actuator.read(model.coef_address(2, 0, C0)), (0x1000, False))

        # vectors count from 0 again and history reads zero
        actuator.write(model.coef_address(1, 0, C0), 0)
        actuator.write(model.coef_address(1, 0, CG), 0x1000)
        actuator.write(model.SWAP, 1)
        actuator.write(model.CAPTURE, 0)
        vectors_into(actuator, 269, (1024, 0))
        self.assertEqual(actuator.read(model.SWAP_VECTOR), (0, False))
        self.assertEqual(actuator.read(model.CAPTURE_OUT), (0, False))
        self.assertEqual(actuator.read(model.CAPTURE_OUT + 4), (512, False))

    def test_capture(self):
        actuator = model.Actuator()
        generator = random.Random(8)
        vectors = random_vectors(generator, 300)
        for vector in vectors[:5]:
            actuator.vector(vector)
        self.assertFalse(actuator.write(model.CAPTURE, 0))
        self.assertEqual(actuator.read(model.STATE), (0b0100000, False))
        for vector in vectors[5:5 + 268]:
            actuator.vector(vector)
        self.assertEqual(actuator.read(model.STATE), (0b0100000, False))
        self.assertEqual(actuator.read(model.CAPTURE_IN), (0, True))
        self.assertEqual(actuator.read(model.CAPTURE_OUT), (0, True))
        self.assertTrue(actuator.write(model.CAPTURE, 0))
        actuator.vector(vectors[273])
        self.assertEqual(actuator.read(model.STATE), (0b1000000, False))

        outputs = run(vectors, model.reset_set(1))
        for row in (0, 1, 128, 255):
            for lane in (0, 7):
                index = 8 * row + lane
                i, q = vectors[5 + row][lane]
                self.assertEqual(actuator.read(model.CAPTURE_IN + 4 * index),
                                 ((i & 0xFFF) | (q & 0xFFF) << 16, False))
                i, q = outputs[5 + row][lane]
                self.assertEqual(actuator.read(model.CAPTURE_OUT + 4 * index),
                                 ((i & 0x3FFF) | (q & 0x3FFF) << 16, False))

        self.assertFalse(actuator.write(model.CAPTURE, 0))
        self.assertEqual(actuator.read(model.STATE), (0b0100000, False))
        actuator.reset()
        self.assertEqual(actuator.read(model.STATE), (0, False))
        self.assertEqual(actuator.read(model.CAPTURE_IN)[0], (vectors[5][0][0] & 0xFFF)
                         | (vectors[5][0][1] & 0xFFF) << 16)

    def test_swap_lands_on_whole_vectors(self):
        # set 1 is c0 = 0.5, so outputs change from 2x to x at V - 4
        actuator = model.Actuator()
        generator = random.Random(9)
        vectors = random_vectors(generator, 40)
        actuator.write(model.coef_address(1, 0, C0), 0x800)
        actuator.write(model.CAPTURE, 0)
        for v, vector in enumerate(vectors):
            if v == 10:
                actuator.write(model.SWAP, 1)
            actuator.vector(vector)
        self.assertEqual(actuator.read(model.SWAP_VECTOR), (6, False))
        for v in range(40 - 13):
            expected = 2 if v < 6 else 1
            for lane in range(8):
                i, q = vectors[v][lane]
                word = actuator.capture_out[v][lane]
                self.assertEqual(word, (expected * i, expected * q), (v, lane))

    def test_back_to_back_swaps(self):
        actuator = model.Actuator()
        for set_index, value in ((1, 0x800), (2, 0x400)):
            actuator.write(model.coef_address(set_index, 0, C0), value)
        actuator.write(model.CAPTURE, 0)
        vectors_into(actuator, 10, (1024, 0))
        actuator.write(model.SWAP, 1)
        vectors_into(actuator, 2, (1024, 0))
        actuator.write(model.SWAP, 2)
        vectors_into(actuator, 30, (1024, 0))
        levels = [actuator.capture_out[v][3][0] for v in range(14)]
        self.assertEqual(levels, [2048] * 6 + [1024] * 2 + [512] * 6)

    def test_event_sequence(self):
        actuator = model.Actuator()
        results = actuator.run([
            ("write", model.coef_address(3, 0, C4), 0x00010002),
            ("write", model.SWAP, 3),
            ("read", model.STATE),
            ("write", model.coef_address(3, 0, C4), 0),
            ("idle",),
            ("vector", ZERO),
            ("read", model.STATE),
            ("read", model.coef_address(3, 0, C4)),
            ("reset",),
            ("read", model.STATE),
        ])
        self.assertEqual(results, [False, False, (0b11100, False), True, None, True,
                                   (3, False), (0x00010002, False), None, (0, False)])


# ---------------------------------------------------------------------------
# Capture depth
# ---------------------------------------------------------------------------

DEPTHS      = (2048, 4096)
IN_BASE     = 0x8000
OUT_BASE    = {2048: 0xA000, 4096: 0xC000}
BUSY        = 1 << 5
DONE        = 1 << 6
FIRST_MARK  = 3             # an odd start, so rows pair marks, not vector numbers


def capture_word(sample, bits):
    i, q = sample
    mask = (1 << bits) - 1
    return (i & mask) | (q & mask) << 16


def armed_actuator(depth, generator):
    # a random set is active from vector 0, so outputs follow run_stream
    actuator = model.Actuator(taps=2, depth=depth)
    coefficient_set = random_set(generator, 2, -1024, 1023)
    for tap, terms in enumerate(coefficient_set):
        for term, value in enumerate(terms):
            actuator.write(model.coef_address(1, tap, term), model.pack_coef_word(*value))
    actuator.write(model.SWAP, 1)
    return actuator, coefficient_set


def fill_capture(depth, seed, gaps=False):
    generator = random.Random(seed)
    actuator, coefficient_set = armed_actuator(depth, generator)
    vectors = random_vectors(generator, FIRST_MARK + depth // 8 + 16)

    events = []
    for v, vector in enumerate(vectors):
        if v == FIRST_MARK:
            events.append(("write", model.CAPTURE, 0))
        events += [("idle",)] * (generator.randint(0, 3) if gaps else 0)
        events.append(("vector", vector))
    actuator.run(events)

    outputs = run(vectors, coefficient_set)
    marked = slice(FIRST_MARK, FIRST_MARK + depth // 8)
    return actuator, vectors[marked], outputs[marked], vectors, coefficient_set


class CaptureDepth(unittest.TestCase):

    def test_depth_setting(self):
        self.assertEqual(model.Actuator().depth, 2048)
        self.assertEqual(model.decode(0xA000, 1), ("CAPTURE_OUT", 0))
        self.assertEqual(model.decode(0xA000, 1, 4096), ("CAPTURE_IN", 2048))
        for depth in (1024, 2560, 8192):
            with self.assertRaises(ValueError):
                model.Actuator(depth=depth)

    def test_address_edges(self):
        edges = {2048: ((0x8000, "in", 0), (0x9FFC, "in", 2047),
                        (0xA000, "out", 0), (0xBFFC, "out", 2047)),
                 4096: ((0x8000, "in", 0), (0x9FFC, "in", 2047), (0xA000, "in", 2048),
                        (0xBFFC, "in", 4095), (0xC000, "out", 0), (0xFFFC, "out", 4095))}
        unmapped = {2048: (0x7FFC, 0xC000, 0xFFFC), 4096: (0x7FFC,)}
        for depth in DEPTHS:
            actuator, inputs, outputs, *_ = fill_capture(depth, 10)
            for address, side, index in edges[depth]:
                vectors, bits = (inputs, 12) if side == "in" else (outputs, 14)
                word = capture_word(vectors[index // 8][index % 8], bits)
                self.assertEqual(actuator.read(address), (word, False), (depth, hex(address)))
                self.assertEqual(actuator.read(0x10000 + address), (word, False))
                self.assertTrue(actuator.write(address, 0), (depth, hex(address)))
            for address in unmapped[depth]:
                self.assertEqual(actuator.read(address), (0, True), (depth, hex(address)))

    def test_full_capture_with_gaps(self):
        for depth in DEPTHS:
            actuator, inputs, outputs, *_ = fill_capture(depth, 11, gaps=True)
            self.assertEqual(actuator.read(model.STATE), (DONE | 1, False))

            # read back with gaps, and with vectors that no capture marks
            generator = random.Random(12)
            events = []
            for i in range(depth):
                events.append(("read", IN_BASE + 4 * i))
                events.append(("read", OUT_BASE[depth] + 4 * i))
                if generator.random() < 0.05:
                    events.append(("idle",))
                if i % 64 == 63:
                    events.append(("vector", random_vectors(generator, 1)[0]))
            results = [result for result in actuator.run(events) if isinstance(result, tuple)]

            for i in range(depth):
                sample_in = inputs[i // 8][i % 8]
                sample_out = outputs[i // 8][i % 8]
                self.assertEqual(results[2 * i], (capture_word(sample_in, 12), False), (depth, i))
                self.assertEqual(results[2 * i + 1], (capture_word(sample_out, 14), False),
                                 (depth, i))

    def test_busy_window(self):
        for depth in DEPTHS:
            actuator = model.Actuator(depth=depth)
            vectors_into(actuator, FIRST_MARK)
            self.assertFalse(actuator.write(model.CAPTURE, 0))
            probes = (IN_BASE, IN_BASE + 4 * (depth - 1),
                      OUT_BASE[depth], OUT_BASE[depth] + 4 * (depth - 1))

            # busy until the last marked vector has reached O1
            for accepted in range(depth // 8 + 13):
                self.assertEqual(actuator.read(model.STATE), (BUSY, False), (depth, accepted))
                for address in probes:
                    self.assertEqual(actuator.read(address), (0, True), (depth, accepted))
                self.assertTrue(actuator.write(model.CAPTURE, 0), (depth, accepted))
                vectors_into(actuator, 1, (5, -3))

            self.assertEqual(actuator.read(model.STATE), (DONE, False), depth)
            in_word = capture_word((5, -3), 12)
            out_word = capture_word((10, -6), 14)
            for address, word in zip(probes, (in_word, in_word, out_word, out_word)):
                self.assertEqual(actuator.read(address), (word, False), (depth, hex(address)))
            self.assertFalse(actuator.write(model.CAPTURE, 0), depth)
            self.assertEqual(actuator.read(model.STATE), (BUSY, False), depth)

    def test_row_half_lane(self):
        # each sample carries its own mark and lane
        for depth in DEPTHS:
            actuator = model.Actuator(depth=depth)
            vectors_into(actuator, FIRST_MARK)
            actuator.write(model.CAPTURE, 0)
            vectors = [[(8 * mark + lane - 2048, lane - mark) for lane in range(8)]
                       for mark in range(depth // 8)]
            for vector in vectors + [list(ZERO)] * 13:
                actuator.vector(vector)

            row_vectors = depth // 2048
            for row in range(256):
                for half in range(row_vectors):
                    for lane in range(8):
                        index = 8 * row_vectors * row + 8 * half + lane
                        sample = (8 * (row_vectors * row + half) + lane - 2048,
                                  lane - row_vectors * row - half)
                        where = (depth, row, half, lane)
                        self.assertEqual(actuator.read(IN_BASE + 4 * index),
                                         (capture_word(sample, 12), False), where)
                        doubled = (2 * sample[0], 2 * sample[1])
                        self.assertEqual(actuator.read(OUT_BASE[depth] + 4 * index),
                                         (capture_word(doubled, 14), False), where)

    def test_reset_between_halves(self):
        # a second capture is cut by rst_dsp_n after its first 41 or 42 marks
        for depth in DEPTHS:
            row_vectors = depth // 2048
            for accepted in (41, 42):
                filled = fill_capture(depth, 13)
                actuator, old_inputs, old_outputs, vectors, coefficient_set = filled
                self.assertFalse(actuator.write(model.CAPTURE, 0))
                new_inputs = random_vectors(random.Random(14), accepted)
                for vector in new_inputs:
                    actuator.vector(vector)
                actuator.assert_reset()
                actuator.release_reset()
                self.assertEqual(actuator.read(model.STATE), (0, False))
                new_outputs = run(vectors + new_inputs, coefficient_set)[len(vectors):]

                # only whole rows are written
                written_in = accepted // row_vectors * row_vectors
                written_out = (accepted - 13) // row_vectors * row_vectors
                for i in range(8 * (accepted + 2)):
                    mark, lane = divmod(i, 8)
                    sample_in = (new_inputs if mark < written_in else old_inputs)[mark][lane]
                    sample_out = (new_outputs if mark < written_out else old_outputs)[mark][lane]
                    self.assertEqual(actuator.read(IN_BASE + 4 * i),
                                     (capture_word(sample_in, 12), False), (depth, accepted, i))
                    self.assertEqual(actuator.read(OUT_BASE[depth] + 4 * i),
                                     (capture_word(sample_out, 14), False), (depth, accepted, i))


if __name__ == "__main__":
    unittest.main()
