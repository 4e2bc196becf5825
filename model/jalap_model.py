#!/usr/bin/env python3
import argparse
import os
import random
import sys

# CODE PARAMETERS
INFO_BITS = 1024
REPEATS = 3
EDGES = INFO_BITS * REPEATS
CHECKS = INFO_BITS
SYMBOLS = 512
LANES = 8
LANE_BITS = INFO_BITS // LANES
ROWS = EDGES // LANES
WINDOW = 32
WINDOW_CYCLES = WINDOW * REPEATS
PAYLOAD_BYTES = INFO_BITS // 8
MAX_ITERATIONS = 6

PI_LINEAR = 47
PI_QUADRATIC = 96
STEP_START = 143
STEP_INCREMENT = 192

# ARITHMETIC LIMITS
LLR_LIMIT = 31
ALPHA_START = 31
PRODUCT_LIMIT = (1 << 19) - 1
OPERAND_BITS = 20
SCALE_BITS = 18
METRIC_BITS = 24


class InterleaverError(Exception):
    pass


def permutation(linear=PI_LINEAR, quadratic=PI_QUADRATIC, size=EDGES):
    return [(linear * y + quadratic * y * y) % size for y in range(size)]


# ADDRESS STREAMS
class AddressStream:
    # pi(t) and its step d(t) are held as (row, rotation) pairs, value = 384 rotation + row,
    # and every update adds in that mixed radix, as the address generator does
    def __init__(self, row=0, rotation=0, step_row=STEP_START % ROWS, step_rotation=STEP_START // ROWS):
        self.row = row
        self.rotation = rotation
        self.step_row = step_row
        self.step_rotation = step_rotation

    def copy(self):
        return AddressStream(self.row, self.rotation, self.step_row, self.step_rotation)

    def value(self):
        return self.rotation * ROWS + self.row

    def forward(self):
        row = self.row + self.step_row
        carry = row >= ROWS
        self.row = row - ROWS if carry else row
        self.rotation = (self.rotation + self.step_rotation + carry) % LANES
        step_row = self.step_row + STEP_INCREMENT
        carry = step_row >= ROWS
        self.step_row = step_row - ROWS if carry else step_row
        self.step_rotation = (self.step_rotation + carry) % LANES

    def backward(self):
        step_row = self.step_row - STEP_INCREMENT
        borrow = step_row < 0
        self.step_row = step_row + ROWS if borrow else step_row
        self.step_rotation = (self.step_rotation - borrow) % LANES
        row = self.row - self.step_row
        borrow = row < 0
        self.row = row + ROWS if borrow else row
        self.rotation = (self.rotation - self.step_rotation - borrow) % LANES


# INTERLEAVER CHECKS
def check_interleaver(table):
    size = len(table)
    if size != EDGES:
        raise InterleaverError("table has %d entries, expected %d" % (size, EDGES))

    # bijection
    if sorted(table) != list(range(EDGES)):
        raise InterleaverError("pi is not a bijection of 0..%d" % (EDGES - 1))

    # one edge per bit in every check
    bits_of_check = []
    for check in range(CHECKS):
        bits = [table[REPEATS * check + k] // REPEATS for k in range(REPEATS)]
        if len(set(bits)) != REPEATS:
            raise InterleaverError("check %d meets information bit %d twice" % (check, bits[0]))
        bits_of_check.append(bits)

    # no four-cycles, counting the parity chain
    pairs = {}
    for check, bits in enumerate(bits_of_check):
        for first in range(REPEATS):
            for second in range(first + 1, REPEATS):
                pair = (min(bits[first], bits[second]), max(bits[first], bits[second]))
                if pair in pairs:
                    raise InterleaverError("bits %d and %d share checks %d and %d" % (pair + (pairs[pair], check)))
                pairs[pair] = check
    for check in range(CHECKS - 1):
        common = set(bits_of_check[check]) & set(bits_of_check[check + 1])
        if common:
            raise InterleaverError("bit %d meets adjacent checks %d and %d" % (min(common), check, check + 1))

    # forward stream
    stream = AddressStream()
    step = STEP_START
    value = 0
    for y in range(EDGES):
        if value != table[y] or stream.value() != table[y]:
            raise InterleaverError("forward stream gives %d at y = %d, pi is %d" % (stream.value(), y, table[y]))
        value = (value + step) % EDGES
        step = (step + STEP_INCREMENT) % EDGES
        stream.forward()
    if value != table[0] or stream.value() != table[0]:
        raise InterleaverError("forward stream does not close after %d steps" % EDGES)

    # backward stream from every window end of a check pass and from the end of the table
    last = EDGES - 1
    final_step = (STEP_START + STEP_INCREMENT * last) % EDGES
    stream = AddressStream(table[last] % ROWS, table[last] // ROWS, final_step % ROWS, final_step // ROWS)
    value = table[last]
    step = final_step
    for y in range(last, 0, -1):
        step = (step - STEP_INCREMENT) % EDGES
        value = (value - step) % EDGES
        stream.backward()
        if value != table[y - 1] or stream.value() != table[y - 1]:
            raise InterleaverError("backward stream gives %d at y = %d, pi is %d" % (stream.value(), y - 1, table[y - 1]))

    # row and rotation of every check-pass cycle
    for t in range(ROWS):
        row = table[t] % ROWS
        rotation = table[t] // ROWS
        for lane in range(LANES):
            edge = table[ROWS * lane + t]
            if edge % ROWS != row or edge // ROWS != (rotation - lane) % LANES:
                raise InterleaverError("cycle %d lane %d: edge %d is not in row %d, storage lane %d"
                                       % (t, lane, edge, row, (rotation - lane) % LANES))


PI = permutation()
check_interleaver(PI)


# FIXED-POINT ARITHMETIC
def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat6(value):
    if value > LLR_LIMIT:
        return LLR_LIMIT
    if value < -LLR_LIMIT:
        return -LLR_LIMIT
    return value


def boxplus3(a, b, c):
    magnitude = min(abs(a), abs(b), abs(c))
    return -magnitude if (a < 0) ^ (b < 0) ^ (c < 0) else magnitude


def boxplus4(a, b, c, d):
    magnitude = min(abs(a), abs(b), abs(c), abs(d))
    return -magnitude if (a < 0) ^ (b < 0) ^ (c < 0) ^ (d < 0) else magnitude


def scale_multiply(operand, scale):
    if not -(1 << (OPERAND_BITS - 1)) <= operand < (1 << (OPERAND_BITS - 1)):
        raise ValueError("operand %d is not a 20-bit signed value" % operand)
    if not -(1 << (SCALE_BITS - 1)) <= scale < (1 << (SCALE_BITS - 1)):
        raise ValueError("scale %d is not an 18-bit signed value" % scale)
    product = operand * scale
    result = product >> 15
    if product >= 0:
        result += (product >> 14) & 1
    elif (product >> 14) & 1 and product & 0x3FFF:
        result += 1
    return max(-PRODUCT_LIMIT, min(PRODUCT_LIMIT, result))


def level_term(scale):
    return scale_multiply(1 << 13, scale)


# WORD LAYOUT
def pack_fields(fields):
    word = 0
    for position, value in enumerate(fields):
        word |= (value & 0x3F) << (6 * position)
    return word


def unpack_fields(word):
    return [signed(word >> (6 * position), 6) for position in range(4)]


def pack_symbol(in_phase, quadrature):
    return ((in_phase & 0xFF) << 8) | (quadrature & 0xFF)


# DEMAPPER
def llr_from_metric(metric):
    if not -(1 << (METRIC_BITS - 1)) <= metric < (1 << (METRIC_BITS - 1)):
        raise ValueError("metric %d needs more than 24 bits" % metric)
    return sat6((metric + (1 << 12)) >> 13)


def demap_dimension(sample, scale, level, apriori_sign, apriori_amplitude):
    scaled = scale_multiply(sample << 9, scale)
    sign_term = apriori_sign << 13
    amplitude_term = apriori_amplitude << 13
    plus3 = 3 * scaled - 8 * level
    plus1 = scaled
    minus1 = -scaled
    minus3 = -3 * scaled - 8 * level
    sign_llr = max(plus3 + amplitude_term, plus1) - max(minus3 + amplitude_term, minus1)
    amplitude_llr = max(plus3 + sign_term, minus3) - max(plus1 + sign_term, minus1)
    return llr_from_metric(sign_llr), llr_from_metric(amplitude_llr)


def demap_symbol(symbol, scale, level, apriori):
    in_phase = signed(symbol >> 8, 8)
    quadrature = signed(symbol, 8)
    llr0, llr1 = demap_dimension(in_phase, scale, level, apriori[0], apriori[1])
    llr2, llr3 = demap_dimension(quadrature, scale, level, apriori[2], apriori[3])
    return [llr0, llr1, llr2, llr3]


# DECODER
class Decoder:
    def __init__(self, dump_folder=None):
        self.channel = [[None] * (SYMBOLS // 2) for group in range(2)]
        self.apriori = [[None] * (SYMBOLS // 2) for group in range(2)]
        self.edges = [[None] * ROWS for bank in range(2)]
        self.dump_folder = dump_folder

    def start_burst(self, symbols, length, scale):
        if not 1 <= length <= SYMBOLS:
            raise ValueError("burst length %d is outside 1..%d" % (length, SYMBOLS))
        self.symbols = list(symbols[:length])
        self.length = length
        self.scale = signed(scale, SCALE_BITS)
        self.level = level_term(self.scale)
        self.alpha_end = [0] * LANES
        self.beta_end = [[0] * 3 for lane in range(LANES)]

    def demap_pass(self, first_iteration):
        for symbol in range(SYMBOLS):
            group = symbol & 1
            word = symbol >> 1
            if symbol >= self.length:
                fields = [0, 0, 0, 0]
            else:
                if first_iteration:
                    apriori = [0, 0, 0, 0]
                else:
                    apriori = unpack_fields(self.apriori[group][word])
                fields = demap_symbol(self.symbols[symbol], self.scale, self.level, apriori)
            self.channel[group][word] = pack_fields(fields)

    def variable_pass(self, first_iteration):
        for bank in range(2):
            channel = self.channel[bank]
            edges = self.edges[bank]
            apriori = self.apriori[bank]
            for bit in range(LANE_BITS):
                llrs = unpack_fields(channel[bit])
                if first_iteration:
                    messages = [[0, 0, 0, 0] for e in range(REPEATS)]
                else:
                    messages = [unpack_fields(edges[REPEATS * bit + e]) for e in range(REPEATS)]
                sums = [messages[0][p] + messages[1][p] + messages[2][p] for p in range(4)]
                for e in range(REPEATS):
                    edges[REPEATS * bit + e] = pack_fields(
                        [sat6(llrs[p] + sums[p] - messages[e][p]) for p in range(4)])
                apriori[bit] = pack_fields([sat6(sums[p]) for p in range(4)])

    def check_pass(self):
        # READ NETWORK
        incoming = [[0] * ROWS for lane in range(LANES)]
        stream = AddressStream()
        window_ends = []
        for t in range(ROWS):
            row = stream.row
            rotation = stream.rotation
            words = (unpack_fields(self.edges[0][row]), unpack_fields(self.edges[1][row]))
            for lane in range(LANES):
                storage = (rotation - lane) % LANES
                incoming[lane][t] = words[storage >> 2][storage & 3]
            if t % WINDOW_CYCLES == WINDOW_CYCLES - 1:
                window_ends.append(stream.copy())
            stream.forward()

        parity_llrs = [[unpack_fields(self.channel[lane >> 2][LANE_BITS + step])[lane & 3]
                        for step in range(LANE_BITS)]
                       for lane in range(LANES)]

        # FORWARD RECURSION
        alpha_before = [[0] * LANE_BITS for lane in range(LANES)]
        alpha_end = [0] * LANES
        for lane in range(LANES):
            alpha = ALPHA_START if lane == 0 else self.alpha_end[lane - 1]
            v = incoming[lane]
            lp = parity_llrs[lane]
            before = alpha_before[lane]
            for step in range(LANE_BITS):
                before[step] = alpha
                t = REPEATS * step
                alpha = sat6(lp[step] + boxplus4(alpha, v[t], v[t + 1], v[t + 2]))
            alpha_end[lane] = alpha

        # BACKWARD RECURSION BY WINDOW
        outgoing = [[0] * ROWS for lane in range(LANES)]
        parity_apriori = [[0] * LANE_BITS for lane in range(LANES)]
        first_beta = [0] * LANES
        beta_end = [[0] * 3 for lane in range(LANES)]
        for window in range(LANE_BITS // WINDOW):
            for lane in range(LANES):
                if window < 3:
                    beta = self.beta_end[lane][window]
                elif lane == LANES - 1:
                    beta = 0
                else:
                    beta = first_beta[lane + 1]
                v = incoming[lane]
                lp = parity_llrs[lane]
                out = outgoing[lane]
                for step in range(WINDOW * window + WINDOW - 1, WINDOW * window - 1, -1):
                    t = REPEATS * step
                    alpha = alpha_before[lane][step]
                    v0 = v[t]
                    v1 = v[t + 1]
                    v2 = v[t + 2]
                    forward = sat6(lp[step] + beta)
                    out[t] = boxplus4(alpha, forward, v1, v2)
                    out[t + 1] = boxplus4(alpha, forward, v0, v2)
                    out[t + 2] = boxplus4(alpha, forward, v0, v1)
                    parity_apriori[lane][step] = sat6(boxplus4(alpha, v0, v1, v2) + beta)
                    beta = boxplus4(forward, v0, v1, v2)
                if window == 0:
                    first_beta[lane] = beta
                else:
                    beta_end[lane][window - 1] = beta

        # WRITE-BACK NETWORK
        # Each window is written back in reverse order from its own backward stream, which starts
        # from the forward stream's state at the window's last cycle
        for window, start in enumerate(window_ends):
            stream = start
            for t in range(WINDOW_CYCLES * window + WINDOW_CYCLES - 1, WINDOW_CYCLES * window - 1, -1):
                fields = ([0] * 4, [0] * 4)
                for lane in range(LANES):
                    storage = (stream.rotation - lane) % LANES
                    fields[storage >> 2][storage & 3] = outgoing[lane][t]
                self.edges[0][stream.row] = pack_fields(fields[0])
                self.edges[1][stream.row] = pack_fields(fields[1])
                stream.backward()

        for group in range(2):
            for step in range(LANE_BITS):
                self.apriori[group][LANE_BITS + step] = pack_fields(
                    [parity_apriori[4 * group + p][step] for p in range(4)])

        self.alpha_end = alpha_end
        self.beta_end = beta_end

    def decision_pass(self):
        payload = [0] * PAYLOAD_BYTES
        for bank in range(2):
            for bit in range(LANE_BITS):
                llrs = unpack_fields(self.channel[bank][bit])
                messages = [unpack_fields(self.edges[bank][REPEATS * bit + e]) for e in range(REPEATS)]
                for p in range(4):
                    total = llrs[p] + messages[0][p] + messages[1][p] + messages[2][p]
                    if total < 0:
                        lane = 4 * bank + p
                        payload[16 * lane + (bit >> 3)] |= 1 << (bit & 7)
        for bank in range(2):
            for row in range(PAYLOAD_BYTES // LANES):
                word = 0
                for p in range(4):
                    word |= payload[16 * (4 * bank + p) + row] << (8 * p)
                self.edges[bank][row] = word

    def read_payload(self):
        rows = PAYLOAD_BYTES // LANES
        return bytes((self.edges[lane >> 2][row] >> (8 * (lane & 3))) & 0xFF
                     for lane in range(LANES) for row in range(rows))

    def finish_pass(self, name):
        if self.dump_folder is not None:
            dump_memories(self, self.dump_folder, name)

    def run(self, symbols, length, scale, iterations):
        if not 1 <= iterations <= MAX_ITERATIONS:
            raise ValueError("iterations %d outside 1..%d" % (iterations, MAX_ITERATIONS))
        self.start_burst(symbols, length, scale)
        for iteration in range(iterations):
            self.demap_pass(iteration == 0)
            self.finish_pass("d%d" % iteration)
            self.variable_pass(iteration == 0)
            self.finish_pass("v%d" % iteration)
            self.check_pass()
            self.finish_pass("c%d" % iteration)
        self.decision_pass()
        self.finish_pass("decision")
        return self.read_payload()


def decode(symbols, length, scale, iterations, dump_folder=None):
    return Decoder(dump_folder).run(symbols, length, scale, iterations)


# MEMORY DUMPS
def dump_memories(decoder, folder, pass_name):
    """Write the channel, a-priori and edge images as they stand after one pass.

    Six files are written to folder for every pass, named PASS_MEMORY.hex:

    - PASS is d0 to d5, v0 to v5 and c0 to c5 for the demapping, variable-node and
      check passes of each iteration, or decision for the decision pass.
    - MEMORY is chn_g0, chn_g1, apr_g0 and apr_g1 (256 words each, the macros'
      own addresses) or edge_bank0 and edge_bank1 (384 rows, rows 256 to 383
      being words 0 to 127 of the bank's high macro).

    Every line holds one 32-bit word as eight lower-case hex digits, in address
    order. Lane c's field is bits 6(c mod 4)+5 to 6(c mod 4) of its group or bank,
    and bits 31:24 are zero, except in edge rows 0 to 15 after the decision pass,
    which hold payload bytes. A word that the burst has not written yet is
    xxxxxxxx (the a-priori memory after d0 and the edge memory before v0).
    """
    os.makedirs(folder, exist_ok=True)
    images = (
        ("chn_g0", decoder.channel[0]),
        ("chn_g1", decoder.channel[1]),
        ("apr_g0", decoder.apriori[0]),
        ("apr_g1", decoder.apriori[1]),
        ("edge_bank0", decoder.edges[0]),
        ("edge_bank1", decoder.edges[1]),
    )
    for name, words in images:
        path = os.path.join(folder, "%s_%s.hex" % (pass_name, name))
        with open(path, "w") as handle:
            for word in words:
                handle.write("xxxxxxxx\n" if word is None else "%08x\n" % word)


# ENCODER AND MAPPER
GRAY_LEVELS = {(0, 0): 3, (0, 1): 1, (1, 1): -1, (1, 0): -3}


def payload_bits(payload):
    return [(payload[bit >> 3] >> (bit & 7)) & 1 for bit in range(INFO_BITS)]


def encode(payload):
    info = payload_bits(payload)
    parity = []
    accumulator = 0
    for check in range(CHECKS):
        for k in range(REPEATS):
            accumulator ^= info[PI[REPEATS * check + k] // REPEATS]
        parity.append(accumulator)
    return info, parity


def modulate(info, parity):
    levels = []
    for symbol in range(SYMBOLS):
        group = symbol & 1
        if symbol < SYMBOLS // 2:
            source = info
            step = symbol >> 1
        else:
            source = parity
            step = (symbol - SYMBOLS // 2) >> 1
        bits = [source[LANE_BITS * (4 * group + p) + step] for p in range(4)]
        levels.append((GRAY_LEVELS[(bits[0], bits[1])], GRAY_LEVELS[(bits[2], bits[3])]))
    return levels


# CHANNEL
class Channel:
    # Noise is the sum of twelve uniform variables, in integers only, so that the cases
    # come out the same on every host. sigma is given in 1/256 of a sample byte.
    NOISE_FRACTION = 33

    def __init__(self, seed):
        self.random = random.Random(seed)

    def noise(self):
        total = 0
        for draw in range(12):
            total += self.random.getrandbits(24)
        return 2 * total + 12 - 12 * (1 << 24)

    def receive(self, levels, sigma):
        symbols = []
        for in_phase, quadrature in levels:
            samples = [quantize((32 * level << self.NOISE_FRACTION) + sigma * self.noise(), self.NOISE_FRACTION)
                       for level in (in_phase, quadrature)]
            symbols.append(pack_symbol(samples[0], samples[1]))
        return symbols


def quantize(numerator, fraction):
    half = 1 << (fraction - 1)
    if numerator >= 0:
        value = (numerator + half) >> fraction
    else:
        value = -((-numerator + half) >> fraction)
    return max(-128, min(127, value))


def sigma_from_esn0(esn0_db):
    # Es = 10 for levels -3, -1, +1, +3 in each dimension and N0 = 2 sigma^2
    variance = 5.0 / 10.0 ** (esn0_db / 10.0)
    return int(round(variance ** 0.5 * 32 * 256))


def matched_scale(sigma):
    # S = 2^15 / sigma^2 with sigma = sigma / 2^13 in level units, rounded half up
    square = sigma * sigma
    scale = ((1 << 42) + square) // (2 * square)
    return min(scale, (1 << (SCALE_BITS - 1)) - 1)


def transmit(payload, sigma, seed):
    info, parity = encode(payload)
    return Channel(seed).receive(modulate(info, parity), sigma)


def bit_errors(first, second):
    return sum(bin(a ^ b).count("1") for a, b in zip(first, second))


# CASE FILE
CASE_WORDS = 644


def read_cases(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    count = words[0]
    cases = []
    for index in range(count):
        base = 1 + CASE_WORDS * index
        case = words[base:base + CASE_WORDS]
        cases.append({
            "scale": case[0] & 0x3FFFF,
            "length": case[1],
            "iterations": case[2],
            "symbols": [word & 0xFFFF for word in case[4:4 + SYMBOLS]],
            "expected": bytes(word & 0xFF for word in case[4 + SYMBOLS:]),
        })
    return cases


# COMMAND LINE
def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Decode the bursts of a case file with the reference model.")
    parser.add_argument("--cases", default=os.path.join(root, "tests", "cases", "bursts.mem"))
    parser.add_argument("--case", type=int, help="decode this case alone")
    parser.add_argument("--dump", metavar="FOLDER",
                        help="write the memory images after every pass of --case to FOLDER (under build/)")
    arguments = parser.parse_args()

    cases = read_cases(arguments.cases)
    if arguments.dump is not None and arguments.case is None:
        parser.error("--dump needs --case")
    selected = range(len(cases)) if arguments.case is None else [arguments.case]

    failures = 0
    for index in selected:
        case = cases[index]
        result = decode(case["symbols"], case["length"], case["scale"], case["iterations"],
                        arguments.dump if arguments.case is not None else None)
        match = result == case["expected"]
        failures += not match
        print("case %2d  length %3d  iterations %d  %s" % (
            index, case["length"], case["iterations"], "match" if match else "MISMATCH"))
    if arguments.dump is not None:
        print("memory images in %s" % arguments.dump)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
