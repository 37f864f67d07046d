# ============================================================================
# test_model.py : unit tests of the reference model
# ============================================================================

import random
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
import nbldpc_model as model  # noqa: E402
from nbldpc_model import ABSENT, NO_MESSAGE  # noqa: E402


def make(*entries):
    return tuple(entries) + (ABSENT,) * (12 - len(entries))


class ListRules(unittest.TestCase):

    def assertLegal(self, entries, where=""):
        errors = model.list_errors(entries)
        self.assertFalse(errors, f"{where}: {errors} in {model.format_list(entries)}")

    def test_random_operands(self):
        rng = random.Random(7)
        for _ in range(300):
            alphabet = rng.choice([6, 16, 64])
            first = gen_cases.random_list(rng, alphabet=alphabet)
            second = gen_cases.random_list(rng, alphabet=alphabet)
            self.assertLegal(model.ecu(first, second), "ecu")
            self.assertLegal(model.comb(first, second), "comb")

    def test_decode_trace(self):
        base, encoder = gen_cases.make_base(gen_cases.CODE_SEED)
        rng = random.Random(11)
        codeword = encoder.random_codeword(rng)
        lists = gen_cases.channel_lists(codeword, gen_cases.sigma_for(4.0), rng)
        result = model.decode(base, lists, 3, trace=True)
        for record in result.trace:
            where = f"iteration {record.iteration} layer {record.layer} check {record.check}"
            for entries in record.v2c + record.c2v + record.stored:
                self.assertLegal(entries, where)
        for entries in result.app:
            self.assertLegal(entries, "app")


class Combination(unittest.TestCase):

    def test_no_message(self):
        rng = random.Random(3)
        for _ in range(100):
            first = gen_cases.random_list(rng)
            self.assertEqual(model.comb(first, NO_MESSAGE), first)

    def test_hand_case(self):
        # sums 0+3, 2+15, 4+0, 3+15 sorted, then normalized to the first
        first = make((1, 0), (2, 2), (3, 4))
        second = make((3, 0), (1, 3), (9, 3))
        expected = make((1, 0), (3, 1), (2, 14))
        self.assertEqual(model.comb(first, second), expected)

    def test_ties_keep_formation_order(self):
        first = make((1, 0), (2, 3))
        second = make((5, 0), (6, 3))
        expected = make((1, 0), (5, 0), (2, 3), (6, 3))
        self.assertEqual(model.comb(first, second), expected)


class ElementaryOperation(unittest.TestCase):

    def test_hand_case(self):
        first = make((1, 0), (2, 1), (3, 4))
        second = make((0, 0), (3, 2))
        expected = make((1, 0), (2, 1), (3, 4), (0, 6))
        self.assertEqual(model.ecu(first, second), expected)

    def test_ties_keep_insertion_order(self):
        first = make((1, 0), (2, 0))
        second = make((0, 0), (4, 0))
        expected = make((1, 0), (2, 0), (5, 0), (6, 0))
        self.assertEqual(model.ecu(first, second), expected)

    def test_sixteen_pops(self):
        # every symbol is found twice, so 16 pops give only 8 entries
        first = make((0, 0), (1, 0))
        second = tuple((k, k // 2) for k in range(12))
        expected = make(*[(k, k // 2) for k in range(8)])
        self.assertEqual(model.ecu(first, second), expected)

    def test_all_present(self):
        first = tuple((k, 0) for k in range(12))
        second = make((0, 0))
        self.assertEqual(model.ecu(first, second), first)


class Code(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.base, cls.encoder = gen_cases.make_base(gen_cases.CODE_SEED)

    def test_codewords_satisfy_checks(self):
        rng = random.Random(5)
        self.assertEqual(model.syndrome_mask(self.base, [0] * 256), 0)
        for _ in range(20):
            codeword = self.encoder.random_codeword(rng)
            self.assertEqual(model.syndrome_mask(self.base, codeword), 0)
            v = rng.randrange(256)
            codeword[v] ^= rng.randrange(1, 64)
            mask = model.syndrome_mask(self.base, codeword)
            expected = sum(1 << (32 * layer + j) for layer, j in self.base.checks_of(v))
            self.assertEqual(mask, expected)

    def test_clean_frames_decode_in_one_iteration(self):
        rng = random.Random(9)
        sigma = gen_cases.sigma_for(gen_cases.CLEAN_EBN0)
        for _ in range(3):
            codeword = self.encoder.random_codeword(rng)
            lists = gen_cases.clean_lists(codeword, sigma, rng)
            result = model.decode(self.base, lists, 8)
            self.assertEqual(result.iterations, 1)
            self.assertTrue(result.converged)
            self.assertEqual(result.mask, 0)
            self.assertEqual(result.decisions, codeword)

    def test_app_in_edge_domain(self):
        rng = random.Random(13)
        codeword = self.encoder.random_codeword(rng)
        lists = gen_cases.channel_lists(codeword, gen_cases.sigma_for(4.5), rng)
        result = model.decode(self.base, lists, 1, trace=True)
        layer0 = {v: stored for record in result.trace if record.layer == 0
                  for v, stored in zip(record.symbols, record.stored)}
        layer1 = {v: stored for record in result.trace if record.layer == 1
                  for v, stored in zip(record.symbols, record.stored)}
        for v in range(256):
            direct = model.comb(model.comb(lists[v], layer0[v]), layer1[v])
            self.assertEqual(result.app[v], direct)

    def test_max_iter_zero_is_one(self):
        rng = random.Random(17)
        codeword = self.encoder.random_codeword(rng)
        lists = gen_cases.channel_lists(codeword, gen_cases.sigma_for(3.0), rng)
        self.assertEqual(model.decode(self.base, lists, 0).iterations, 1)


class UnwrittenMatrix(unittest.TestCase):

    def test_edge_inverse(self):
        for a in range(64):
            power = 1
            for _ in range(62):
                power = model.gf_mul(power, a)
            self.assertEqual(model.edge_inverse(a), power)
            if a:
                self.assertEqual(model.gf_mul(a, model.edge_inverse(a)), 1)
        self.assertEqual(model.edge_inverse(0), 0)

    def test_every_decision_zero_after_one_iteration(self):
        _, encoder = gen_cases.make_base(gen_cases.CODE_SEED)
        zero = model.BaseMatrix.from_words([0] * 16)
        rng = random.Random(19)
        for ebn0 in (8.0, 4.4, 2.0):
            codeword = encoder.random_codeword(rng)
            lists = gen_cases.channel_lists(codeword, gen_cases.sigma_for(ebn0), rng)
            result = model.decode(zero, lists, 8, trace=True)
            self.assertEqual(result.iterations, 1)
            self.assertTrue(result.converged)
            self.assertEqual(result.mask, 0)
            self.assertEqual(result.decisions, [0] * 256)
            for record in result.trace:
                for entries in record.c2v + record.stored:
                    self.assertEqual(entries, make((0, 0)))


if __name__ == "__main__":
    unittest.main()
