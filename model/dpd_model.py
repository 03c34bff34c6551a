# ---------------------------------------------------------------------------
# dpd_model.py : bit-exact GMP actuator reference model
# ---------------------------------------------------------------------------

LANES         = 8
TERMS         = 5           # c0, c2, c4, cg, cd
SETS          = 4
ONE           = 1 << 12     # 1.0 in Q2.12
POWER_MAX     = 4095
OUTPUT_MIN    = -8192
OUTPUT_MAX    = 8191
CAPTURE_ROWS  = 256
CAPTURE_DEPTH = 2048        # samples of each memory
DEEP_CAPTURE  = 4096        # depth of the deep-capture part
LATER_VECTORS = 13          # acceptances after a vector before it reaches O1
SWAP_OFFSET   = 4

ZERO_SAMPLE = (0, 0)
ZERO_VECTOR = (ZERO_SAMPLE,) * LANES


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_power(value):
    return min((value + (1 << 10)) >> 11, POWER_MAX)


def power2(sample):
    i, q = sample
    return round_power(i * i + q * q)


def power4(p2):
    return round_power(p2 * p2)


def round_output(acc):
    return max(OUTPUT_MIN, min(OUTPUT_MAX, (acc + (1 << 21)) >> 22))


def reset_set(taps):
    return tuple(tuple((ONE if tap == 0 and term == 0 else 0, 0)
                       for term in range(TERMS))
                 for tap in range(taps))


def gain(tap, p2, p4, p2_lag, p2_lead):
    powers = (1 << 11, p2, p4, p2_lag, p2_lead)
    return (sum(c[0] * p for c, p in zip(tap, powers)),
            sum(c[1] * p for c, p in zip(tap, powers)))


# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------

def accumulate_stream(vectors, sets):
    """Exact accumulators of a stream that starts at reset.

    sets[v] is the coefficient set used by vector v. Samples before the
    stream read as zero, and so does the lead of its last sample, so a
    stream whose result must not depend on what follows ends in a zero
    sample.
    """
    if len(sets) != len(vectors):
        raise ValueError("one coefficient set per vector")
    samples = [sample for vector in vectors for sample in vector]
    p2 = [power2(sample) for sample in samples]
    p4 = [power4(value) for value in p2]
    count = len(samples)

    def read(values, n, zero=0):
        return values[n] if 0 <= n < count else zero

    result = []
    for v, coefficients in enumerate(sets):
        vector = []
        for n in range(LANES * v, LANES * (v + 1)):
            acc_re = acc_im = 0
            for l, tap in enumerate(coefficients):
                g_re, g_im = gain(tap, read(p2, n - l), read(p4, n - l),
                                  read(p2, n - l - 1), read(p2, n - l + 1))
                x_re, x_im = read(samples, n - l, ZERO_SAMPLE)
                acc_re += g_re * x_re - g_im * x_im
                acc_im += g_re * x_im + g_im * x_re
            vector.append((acc_re, acc_im))
        result.append(vector)
    return result


def run_stream(vectors, sets):
    return [[(round_output(re), round_output(im)) for re, im in vector]
            for vector in accumulate_stream(vectors, sets)]


# ---------------------------------------------------------------------------
# Packing
# ---------------------------------------------------------------------------

def pack_lanes(vector, bits):
    mask = (1 << bits) - 1
    word = 0
    for k, (i, q) in enumerate(vector):
        word |= ((i & mask) | (q & mask) << bits) << (2 * bits * k)
    return word


def unpack_lanes(word, bits):
    return [(signed(word >> (2 * bits * k), bits),
             signed(word >> (2 * bits * k + bits), bits))
            for k in range(LANES)]


def pack_in_data(vector):
    return pack_lanes(vector, 12)


def unpack_in_data(word):
    return unpack_lanes(word, 12)


def pack_out_data(vector):
    return pack_lanes(vector, 14)


def unpack_out_data(word):
    return unpack_lanes(word, 14)


def pack_coef_in(coefficients):
    word = 0
    for l, tap in enumerate(coefficients):
        for j, (re, im) in enumerate(tap):
            base = 140 * l + 28 * j
            word |= (re & 0x3FFF) << base | (im & 0x3FFF) << (base + 14)
    return word


def unpack_coef_in(word, taps):
    return tuple(tuple((signed(word >> (140 * l + 28 * j), 14),
                        signed(word >> (140 * l + 28 * j + 14), 14))
                       for j in range(TERMS))
                 for l in range(taps))


def pack_coef_word(re, im):
    return (re & 0x3FFF) | (im & 0x3FFF) << 16


def unpack_coef_word(data):
    return signed(data, 14), signed(data >> 16, 14)


# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

STATUS      = 0x0000
STATE       = 0x0004
SWAP        = 0x0008
SWAP_VECTOR = 0x000C
CAPTURE     = 0x0010
COEF        = 0x0100
CAPTURE_IN  = 0x8000
CAPTURE_OUT = 0xA000        # 0xC000 at the deep-capture depth

ACCESS = {
    "STATUS":      "r",
    "STATE":       "r",
    "SWAP":        "w",
    "SWAP_VECTOR": "r",
    "CAPTURE":     "w",
    "COEF":        "rw",
    "CAPTURE_IN":  "r",
    "CAPTURE_OUT": "r",
}

FIXED = {STATUS: "STATUS", STATE: "STATE", SWAP: "SWAP",
         SWAP_VECTOR: "SWAP_VECTOR", CAPTURE: "CAPTURE"}


def coef_address(set_index, tap, term):
    return COEF + 0x40 * set_index + 0x20 * tap + 4 * term


def decode(address, taps, depth=CAPTURE_DEPTH):
    address &= 0xFFFC
    capture_out = CAPTURE_IN + 4 * depth
    if address in FIXED:
        return FIXED[address], None
    if COEF <= address < COEF + 0x40 * SETS:
        offset = address - COEF
        set_index, tap, term = offset >> 6, (offset >> 5) & 1, (offset >> 2) & 7
        if tap < taps and term < TERMS:
            return "COEF", (set_index, tap, term)
    if CAPTURE_IN <= address < capture_out:
        return "CAPTURE_IN", (address - CAPTURE_IN) >> 2
    if capture_out <= address < capture_out + 4 * depth:
        return "CAPTURE_OUT", (address - capture_out) >> 2
    return None, None


# ---------------------------------------------------------------------------
# Control
# ---------------------------------------------------------------------------

class Actuator:
    """Transaction model of the register file and the stream it steers.

    vector() is the advance that loads an accepted vector into A1. A cycle
    without acceptance moves nothing, so idle() changes no state. reset()
    is a whole rst_dsp_n pulse with its flush. write() returns PSLVERR and
    read() returns (PRDATA, PSLVERR). depth is CAPTURE_DEPTH or
    DEEP_CAPTURE samples, and an SRAM row holds depth / 2048 vectors.
    capture_in and capture_out hold one entry per marked vector in sample
    order. Capture memory is not reset, and an entry that was never written
    reads as None.
    """

    def __init__(self, taps=1, depth=CAPTURE_DEPTH):
        if depth not in (CAPTURE_DEPTH, DEEP_CAPTURE):
            raise ValueError("capture depth of 2048 or 4096 samples")
        self.taps = taps
        self.depth = depth
        self.capture_vectors = depth // LANES
        self.row_vectors = self.capture_vectors // CAPTURE_ROWS
        self.capture_in = [None] * self.capture_vectors
        self.capture_out = [None] * self.capture_vectors
        self.reset()

    # resets
    def reset(self):
        self.banks = [[list(tap) for tap in reset_set(self.taps)]
                      for _ in range(SETS)]
        self.active = 0
        self.pending = None
        self.swap_vector = 0
        self.capture_busy = False
        self.capture_done = False
        self.capture_start = 0
        self.inputs = []
        self.sets_used = []
        self.in_reset = False

    def assert_reset(self):
        self.reset()
        self.in_reset = True

    def release_reset(self):
        self.in_reset = False

    def idle(self):
        pass

    # stream
    def snapshot(self, set_index):
        return tuple(tuple(tap) for tap in self.banks[set_index])

    def vector(self, samples):
        if self.in_reset:
            return False
        number = len(self.inputs)

        # select flip
        # Vectors V-4 to V-1 are in flight ahead of the gain stage, so the
        # new set reaches them too.
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
            first = max(number - SWAP_OFFSET, 0)
            self.swap_vector = first & 0xFFFF
            for v in range(first, number):
                self.sets_used[v] = self.snapshot(self.active)

        self.inputs.append(tuple(samples))
        self.sets_used.append(self.snapshot(self.active))

        # capture rows
        # A marked vector's output reaches O1 with the 13th later acceptance.
        # At the deep-capture depth a row holds two vectors and is written with
        # the second, so a reset between the two leaves the whole row as it was.
        if self.capture_busy:
            input_mark = number - self.capture_start
            output_mark = input_mark - LATER_VECTORS
            for mark in self.row_marks(input_mark):
                self.capture_in[mark] = self.inputs[self.capture_start + mark]
            for mark in self.row_marks(output_mark):
                self.capture_out[mark] = self.output(self.capture_start + mark)
            if output_mark == self.capture_vectors - 1:
                self.capture_busy = False
                self.capture_done = True
        return True

    def row_marks(self, mark):
        # marks of the row that this mark completes
        if not 0 <= mark < self.capture_vectors or (mark + 1) % self.row_vectors:
            return range(0)
        return range(mark + 1 - self.row_vectors, mark + 1)

    def output(self, number):
        # the next vector supplies lane 7's lead term
        window = [self.inputs[v] if 0 <= v < len(self.inputs) else ZERO_VECTOR
                  for v in (number - 1, number, number + 1)]
        return run_stream(window, [self.sets_used[number]] * 3)[1]

    # APB
    def write(self, address, data):
        register, index = decode(address, self.taps, self.depth)
        if register == "STATUS" or self.in_reset:
            return True
        if register is None or "w" not in ACCESS[register]:
            return True

        if register == "SWAP":
            target = data & 3
            if self.pending is not None or target == self.active:
                return True
            self.pending = target
        elif register == "CAPTURE":
            if self.capture_busy:
                return True
            self.capture_busy = True
            self.capture_done = False
            self.capture_start = len(self.inputs)
        else:
            set_index, tap, term = index
            if set_index in (self.active, self.pending):
                return True
            self.banks[set_index][tap][term] = unpack_coef_word(data)
        return False

    def read(self, address):
        register, index = decode(address, self.taps, self.depth)
        if register == "STATUS":
            return int(not self.in_reset), False
        if self.in_reset or register is None or "r" not in ACCESS[register]:
            return 0, True

        if register == "STATE":
            pending = self.pending is not None
            return (self.active | pending << 2 | (self.pending or 0) << 3
                    | self.capture_busy << 5 | self.capture_done << 6), False
        if register == "SWAP_VECTOR":
            return self.swap_vector, False
        if register == "COEF":
            set_index, tap, term = index
            return pack_coef_word(*self.banks[set_index][tap][term]), False

        if self.capture_busy:
            return 0, True
        row, offset = divmod(index, LANES * self.row_vectors)
        half, lane = divmod(offset, LANES)
        memory, bits = ((self.capture_in, 12) if register == "CAPTURE_IN"
                        else (self.capture_out, 14))
        entry = memory[self.row_vectors * row + half]
        if entry is None:
            return None, False
        i, q = entry[lane]
        mask = (1 << bits) - 1
        return (i & mask) | (q & mask) << 16, False

    def run(self, events):
        handlers = {"write": self.write, "read": self.read,
                    "vector": self.vector, "idle": self.idle,
                    "reset": self.reset}
        return [handlers[kind](*arguments) for kind, *arguments in events]
