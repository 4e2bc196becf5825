#!/usr/bin/env python3
import filecmp
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jalap_model as model
import make_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


# GRAPH-FORM DECODER
# The same schedule written per check and per edge, with no memory words, network or address
# streams, so that the layout and the lane rotation of the model are checked against it
def symbol_of_bit(bit, parity):
    lane = bit // model.LANE_BITS
    step = bit % model.LANE_BITS
    symbol = 2 * step + (lane >> 2) + (model.SYMBOLS // 2 if parity else 0)
    return symbol, lane & 3


def graph_decode(symbols, length, scale, iterations):
    scale = model.signed(scale, model.SCALE_BITS)
    level = model.level_term(scale)
    check_to_bit = [0] * model.EDGES
    bit_to_check = [0] * model.EDGES
    info_apriori = [0] * model.INFO_BITS
    parity_apriori = [0] * model.CHECKS
    alpha_end = [0] * model.LANES
    beta_end = [[0] * 3 for lane in range(model.LANES)]
    window_count = model.LANE_BITS // model.WINDOW

    for iteration in range(iterations):
        # demapping, a-priori by bit
        llr = {}
        for parity, apriori in ((False, info_apriori), (True, parity_apriori)):
            for bit in range(model.INFO_BITS):
                symbol, position = symbol_of_bit(bit, parity)
                if symbol >= length:
                    llr[(parity, bit)] = 0
                    continue
                inputs = [0, 0, 0, 0]
                if iteration > 0:
                    for other in range(4):
                        lane = 4 * (symbol & 1) + other
                        step = (symbol % (model.SYMBOLS // 2)) >> 1
                        inputs[other] = apriori[model.LANE_BITS * lane + step]
                llr[(parity, bit)] = model.demap_symbol(symbols[symbol], scale, level, inputs)[position]

        # variable nodes
        for bit in range(model.INFO_BITS):
            messages = [check_to_bit[3 * bit + e] if iteration > 0 else 0 for e in range(3)]
            total = sum(messages)
            for e in range(3):
                bit_to_check[3 * bit + e] = model.sat6(llr[(False, bit)] + total - messages[e])
            info_apriori[bit] = model.sat6(total)

        # checks
        alpha_before = [0] * model.CHECKS
        new_alpha_end = [0] * model.LANES
        for lane in range(model.LANES):
            alpha = model.ALPHA_START if lane == 0 else alpha_end[lane - 1]
            for check in range(model.LANE_BITS * lane, model.LANE_BITS * (lane + 1)):
                v = [bit_to_check[model.PI[3 * check + k]] for k in range(3)]
                alpha_before[check] = alpha
                alpha = model.sat6(llr[(True, check)] + model.boxplus4(alpha, v[0], v[1], v[2]))
            new_alpha_end[lane] = alpha

        first_beta = [0] * model.LANES
        new_beta_end = [[0] * 3 for lane in range(model.LANES)]
        for window in range(window_count):
            for lane in range(model.LANES):
                if window < window_count - 1:
                    beta = beta_end[lane][window]
                else:
                    beta = 0 if lane == model.LANES - 1 else first_beta[lane + 1]
                first = model.LANE_BITS * lane + model.WINDOW * window
                for check in range(first + model.WINDOW - 1, first - 1, -1):
                    edges = [model.PI[3 * check + k] for k in range(3)]
                    v = [bit_to_check[edge] for edge in edges]
                    forward = model.sat6(llr[(True, check)] + beta)
                    alpha = alpha_before[check]
                    for k in range(3):
                        others = [v[n] for n in range(3) if n != k]
                        check_to_bit[edges[k]] = model.boxplus4(alpha, forward, others[0], others[1])
                    parity_apriori[check] = model.sat6(model.boxplus4(alpha, v[0], v[1], v[2]) + beta)
                    beta = model.boxplus4(forward, v[0], v[1], v[2])
                if window == 0:
                    first_beta[lane] = beta
                else:
                    new_beta_end[lane][window - 1] = beta
        alpha_end = new_alpha_end
        beta_end = new_beta_end

    # decision
    payload = bytearray(model.PAYLOAD_BYTES)
    for bit in range(model.INFO_BITS):
        if llr[(False, bit)] + sum(check_to_bit[3 * bit + e] for e in range(3)) < 0:
            payload[bit >> 3] |= 1 << (bit & 7)
    return bytes(payload)


class InterleaverTest(unittest.TestCase):
    def test_code_interleaver_passes(self):
        model.check_interleaver(model.permutation())

    def test_lane_one_at_cycle_zero(self):
        self.assertEqual(model.PI[384], 2688)
        self.assertEqual(2688 // model.ROWS, (0 - 1) % model.LANES)

    def test_bad_interleaver_raises(self):
        with self.assertRaises(model.InterleaverError):
            model.check_interleaver(model.permutation(47, 95))

    def test_swapped_entries_raise(self):
        table = model.permutation()
        table[5], table[6] = table[6], table[5]
        with self.assertRaises(model.InterleaverError):
            model.check_interleaver(table)


class MultiplierTest(unittest.TestCase):
    def test_rounding(self):
        cases = (
            (1, 1 << 14, 1),
            (-1, 1 << 14, -1),
            (3, 1 << 14, 2),
            (-3, 1 << 14, -2),
            (1, (1 << 14) - 1, 0),
            (-1, (1 << 14) - 1, 0),
            (-1, (1 << 14) + 1, -1),
            (1, (1 << 14) + 1, 1),
            (0, (1 << 17) - 1, 0),
            (-(1 << 19), 0, 0),
        )
        for operand, scale, result in cases:
            self.assertEqual(model.scale_multiply(operand, scale), result, (operand, scale))

    def test_saturation(self):
        top = (1 << 19) - 1
        self.assertEqual(model.scale_multiply(-(1 << 19), -(1 << 17)), top)
        self.assertEqual(model.scale_multiply(-(1 << 19), (1 << 17) - 1), -top)
        self.assertEqual(model.scale_multiply(-(1 << 19), 1 << 15), -top)
        self.assertEqual(model.scale_multiply(top, 1 << 15), top)
        self.assertEqual(model.scale_multiply(1 << 18, 1 << 16), top)
        self.assertEqual(model.scale_multiply(-(1 << 19), 1 << 15) & 0xFFFFF, 0x80001)

    def test_level_term(self):
        self.assertEqual(model.level_term(1 << 15), 1 << 13)
        self.assertEqual(model.level_term(-(1 << 17)), -(1 << 15))


class DemapperTest(unittest.TestCase):
    def test_levels_give_labels(self):
        scale = 1 << 15
        level = model.level_term(scale)
        for sample, labels in ((96, (0, 0)), (32, (0, 1)), (-32, (1, 1)), (-96, (1, 0))):
            llrs = model.demap_symbol(model.pack_symbol(sample, sample), scale, level, [0, 0, 0, 0])
            for position in range(4):
                self.assertEqual(llrs[position] < 0, labels[position & 1] == 1, (sample, llrs))

    def test_zero_scale_gives_zero(self):
        llrs = model.demap_symbol(model.pack_symbol(127, -128), 0, 0, [31, -31, 5, -5])
        self.assertEqual(llrs, [0, 0, 0, 0])


class DecoderTest(unittest.TestCase):
    def test_noiseless_burst_decodes(self):
        payload = make_cases.random_payload(77)
        symbols = model.transmit(payload, 0, 77)
        for iterations in (1, model.MAX_ITERATIONS):
            self.assertEqual(model.decode(symbols, model.SYMBOLS, 1 << 15, iterations), payload)

    def test_graph_form_agrees(self):
        for seed, esn0, length, iterations in ((31, 6.5, 512, 6), (32, 7.5, 512, 4), (33, 10.0, 300, 3)):
            payload, sigma, symbols = make_cases.noisy_burst(seed, esn0, seed)
            scale = model.matched_scale(sigma)
            self.assertEqual(model.decode(symbols, length, scale, iterations),
                             graph_decode(symbols, length, scale, iterations), (seed, esn0))


class CaseFileTest(unittest.TestCase):
    def test_cases_reproduced(self):
        with tempfile.TemporaryDirectory() as folder:
            make_cases.write_all(folder)
            for name in ("bursts.mem", "bursts.txt", "multiplier.mem", "demapper.mem"):
                self.assertTrue(filecmp.cmp(os.path.join(folder, name), os.path.join(CASES, name), shallow=False),
                                name)


if __name__ == "__main__":
    unittest.main()
