# =============================================================================
# test_model.py : checks of the reference model and vectors
# =============================================================================

import random
import sys
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases                 # noqa: E402
import mle_model as mm           # noqa: E402

P = mm.P
ONE = mm.MONT_ONE


def random_point(rng, count=mm.NUM_CHALLENGES):
    return [rng.randrange(P) for _ in range(count)]

# =============================================================================
# Field arithmetic
# =============================================================================

class FieldArithmetic(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(1)
        edges = [0, 1, 2, P - 2, P - 1, P, P + 1, ONE, 0x7FFFFFFF, 0x80000000, mm.MASK32]
        self.a_values = edges + [self.rng.randrange(1 << 32) for _ in range(2000)]
        self.b_values = [0, 1, P - 1, ONE] + [self.rng.randrange(P) for _ in range(2000)]

    def test_constants(self):
        self.assertEqual(P, 2013265921)
        self.assertEqual(ONE, 268435454)
        self.assertEqual(P * mm.P_NEG_INV & mm.MASK32, mm.MASK32)

    def test_mont_mul_definition(self):
        for a, b in zip(self.a_values, self.b_values):
            with self.subTest(a=a, b=b):
                product = mm.mont_mul(a, b)
                self.assertEqual(product, a * b * mm.R_INVERSE % P)
                self.assertLess(product, P)

    def test_mont_mul_extremes(self):
        for a in (P - 1, P, mm.MASK32):
            for b in (P - 1, ONE, 1):
                self.assertEqual(mm.mont_mul(a, b), a * b * mm.R_INVERSE % P)

    def test_mont_one_is_identity(self):
        for x in self.a_values:
            self.assertEqual(mm.mont_mul(x, ONE), x % P)

    def test_commutes_below_p(self):
        for a, b in zip(self.b_values, reversed(self.b_values)):
            self.assertEqual(mm.mont_mul(a, b), mm.mont_mul(b, a))

    def test_conversions(self):
        for x in self.b_values:
            self.assertEqual(mm.from_mont(mm.to_mont(x)), x)
            self.assertEqual(mm.to_mont(x), (x << 32) % P)
        for x, y in zip(self.b_values, reversed(self.b_values)):
            self.assertEqual(mm.mont_mul(mm.to_mont(x), mm.to_mont(y)), mm.to_mont(x * y))
        self.assertEqual(mm.to_mont(1), ONE)

    def test_add_sub(self):
        for a, b in zip(self.b_values, reversed(self.b_values)):
            self.assertEqual(mm.add_mod(a, b), (a + b) % P)
            self.assertEqual(mm.sub_mod(a, b), (a - b) % P)

    def test_array_matches_scalar(self):
        pairs = list(zip(self.a_values, self.b_values))
        a = np.array([x for x, _ in pairs], dtype=np.uint64)
        b = np.array([y for _, y in pairs], dtype=np.uint64)
        expected = [mm.mont_mul(int(x), int(y)) for x, y in zip(a, b)]
        self.assertEqual([int(v) for v in mm.mont_mul_array(a, b)], expected)

# =============================================================================
# Equality tables
# =============================================================================

class EqualityTables(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(2)

    def test_first_levels(self):
        r0, r1 = random_point(self.rng, 2)
        self.assertEqual(mm.eq_table([]), [ONE])
        self.assertEqual(mm.eq_table([r0]), [mm.sub_mod(ONE, r0), r0])
        table = mm.eq_table([r0, r1])
        self.assertEqual(table[3], mm.mont_mul(r0, r1))
        self.assertEqual(table[2], mm.mont_mul(mm.sub_mod(ONE, r0), r1))

    def test_low_table_matches_direct_product(self):
        for _ in range(3):
            point = random_point(self.rng)
            low = mm.eq_low(point)
            self.assertEqual(len(low), mm.CHUNK_SIZE)
            for i in range(mm.CHUNK_SIZE):
                self.assertEqual(low[i], mm.eq_entry_direct(point[:12], i))

    def test_high_table_matches_direct_product(self):
        point = random_point(self.rng)
        for h in range(mm.MAX_H + 1):
            high = mm.eq_high(point, h)
            self.assertEqual(len(high), 1 << h)
            expected = [mm.eq_entry_direct(point[12:12 + h], c) for c in range(1 << h)]
            self.assertEqual(high, expected)

    def test_entries_sum_to_one(self):
        for _ in range(3):
            low = mm.eq_low(random_point(self.rng))
            self.assertEqual(sum(low) % P, ONE)

    def test_complement_mirrors_index(self):
        point = random_point(self.rng)
        low = mm.eq_low(point)
        for v in (0, 5, 11):
            flipped = list(point)
            flipped[v] = mm.sub_mod(ONE, point[v])
            mirrored = mm.eq_low(flipped)
            self.assertTrue(all(mirrored[i] == low[i ^ (1 << v)] for i in range(mm.CHUNK_SIZE)))

    def test_half_point_is_flat(self):
        half = mm.to_mont(pow(2, -1, P))
        low = mm.eq_low([half] * 12)
        self.assertEqual(set(low), {mm.to_mont(pow(2, -12, P))})

    def test_boolean_point_selects_one_entry(self):
        index = 0xA5C
        low = mm.eq_low(gen_cases.select_challenges(index))
        self.assertEqual([i for i, e in enumerate(low) if e], [index])
        self.assertEqual(low[index], ONE)

# =============================================================================
# Evaluation and range flag
# =============================================================================

class Evaluation(unittest.TestCase):

    def setUp(self):
        self.rng = random.Random(3)
        self.np_rng = np.random.default_rng(3)

    def table(self, h, high=P):
        return self.np_rng.integers(0, high, size=mm.CHUNK_SIZE << h, dtype=np.uint64)

    def test_chunked_matches_direct(self):
        for h in (0, 1, 2, 3, 5):
            point = random_point(self.rng)
            witness = self.table(h)
            result = mm.evaluate(mm.eq_low(point), mm.eq_high(point, h), witness)
            self.assertEqual(result, mm.mle_direct(point[:12 + h], witness))

    def test_slice_sums_add_to_chunk_sum(self):
        point = random_point(self.rng)
        low = mm.eq_low(point)
        chunk = self.table(0)
        self.assertEqual(sum(mm.slice_chunk_sums(low, chunk)) % P,
                         mm.chunk_sums(low, chunk)[0])

    def test_ordinary_table_has_no_flag(self):
        point = random_point(self.rng)
        witness = self.table(1)
        witness[-1] = P - 1
        word = mm.result_word(mm.eq_low(point), mm.eq_high(point, 1), witness)
        self.assertEqual(word & mm.RANGE_FLAG, 0)

    def test_out_of_range_element_is_used_modulo_p(self):
        point = random_point(self.rng)
        low, high = mm.eq_low(point), mm.eq_high(point, 1)
        base = self.table(1)
        for position in (0, 4095, 4096, len(base) - 1):
            for raw in (P, P + 7, mm.MASK32):
                with self.subTest(position=position, raw=raw):
                    reduced = base.copy()
                    reduced[position] = raw % P
                    flagged = base.copy()
                    flagged[position] = raw
                    word = mm.result_word(low, high, flagged)
                    self.assertEqual(word, mm.evaluate(low, high, reduced) | mm.RANGE_FLAG)
                    self.assertEqual(word & ~mm.RANGE_FLAG, mm.mle_direct(point[:13], flagged))

# =============================================================================
# Witness generator
# =============================================================================

class WitnessGenerator(unittest.TestCase):

    def test_first_outputs(self):
        words, _ = mm.witness_words(1, 3)
        self.assertEqual([int(w) for w in words], [270369, 67634689, 2647435461])

    def test_stream_continues_across_tables(self):
        tables = mm.case_witness(0x1234, 0, 2)
        words, _ = mm.witness_words(0x1234, 2 * mm.CHUNK_SIZE)
        self.assertTrue(np.array_equal(np.concatenate(tables), words % np.uint64(P)))

    def test_raw_mask(self):
        ordinary, raw = mm.case_witness(0x1234, 0, 2, raw_mask=0b10)
        self.assertFalse(mm.range_flag(ordinary))
        self.assertTrue(mm.range_flag(raw))

    def test_zero_seed_is_refused(self):
        with self.assertRaises(ValueError):
            mm.witness_words(0, 1)

# =============================================================================
# Command words
# =============================================================================

class Commands(unittest.TestCase):

    def test_encoding(self):
        self.assertEqual(mm.chal_word(19, P - 1), 0x1013_0000_7800_0000)
        self.assertEqual(mm.build_word(8, 0xFFFF), 0x2000_0000_0008_FFFF)

    def test_valid_commands(self):
        self.assertEqual(mm.classify_command(mm.chal_word(7, ONE)),
                         mm.Command("CHAL", v=7, value=ONE))
        self.assertEqual(mm.classify_command(mm.build_word(4, 4)),
                         mm.Command("BUILD", h=4, tables=4))

    def test_unnamed_bits_are_ignored(self):
        chal = mm.chal_word(3, 5) | (0xFFFF << 32) | (0x7 << 53) | (0xF << 56)
        self.assertEqual(mm.classify_command(chal).kind, "CHAL")
        build = mm.build_word(0, 1) | (0xFFF << 20) | (0xFFFF << 32) | (0xFFF << 48)
        self.assertEqual(mm.classify_command(build), mm.Command("BUILD", h=0, tables=1))

    def test_errors(self):
        cases = {
            mm.chal_word(20, 0):        ("CHAL_ERR", 9),
            mm.chal_word(31, 0):        ("CHAL_ERR", 9),
            mm.chal_word(0, P):         ("CHAL_ERR", 9),
            mm.chal_word(0, mm.MASK32): ("CHAL_ERR", 9),
            mm.build_word(0, 0):        ("BUILD_ERR", 10),
            mm.build_word(9, 1):        ("BUILD_ERR", 10),
            mm.build_word(15, 3):       ("BUILD_ERR", 10),
            0:                          ("OPCODE_ERR", 8),
            0x3 << 60:                  ("OPCODE_ERR", 8),
            mm.MASK32 << 32:            ("OPCODE_ERR", 8),
        }
        for word, (kind, bit) in cases.items():
            with self.subTest(word=f"{word:016x}"):
                command = mm.classify_command(word)
                self.assertEqual(command.kind, kind)
                self.assertTrue(command.is_error)
                self.assertEqual(command.status_bit, bit)

# =============================================================================
# Ring frames
# =============================================================================

class RingFrames(unittest.TestCase):

    def test_header_fields(self):
        self.assertEqual(mm.ring_header(mm.REG_STATUS, write=False, hops=3), 0x8304)
        self.assertEqual(mm.ring_header(0x7F, True, 31, resp=True, nack=True), 0xFFFF)
        header = mm.parse_ring_header(mm.ring_header(mm.REG_SCRATCH, True, 2, nack=True))
        self.assertEqual(header, mm.RingHeader(write=True, resp=False, hops=2, nack=True, addr=1))

    def test_data_words(self):
        rng = random.Random(4)
        for value in [0, 1, (1 << 30) - 1, 0x2AAAAAAA] + [rng.randrange(1 << 30) for _ in range(200)]:
            frame = mm.ring_frame(mm.REG_SCRATCH, True, value)
            self.assertEqual(len(frame), 3)
            self.assertTrue(all(word >> 15 == 0 for word in frame[1:]))
            self.assertEqual(mm.ring_value(*frame[1:]), value)
        self.assertEqual(mm.ring_data(0x3FFF8001), [0x7FFF, 0x0001])

    def test_data_word_is_not_a_header(self):
        with self.assertRaises(ValueError):
            mm.parse_ring_header(0x7FFF)

# =============================================================================
# Vector files
# =============================================================================

class VectorFiles(unittest.TestCase):

    cases_dir = ROOT / "tests" / "cases"

    def test_file_set_matches_case_list(self):
        present = {path.stem for path in self.cases_dir.glob("*.hex")}
        self.assertEqual(present, {case.name for case in gen_cases.CASES})

    def test_files_equal_fresh_generation(self):
        for case in gen_cases.CASES:
            with self.subTest(case=case.name):
                text = (self.cases_dir / f"{case.name}.hex").read_text()
                self.assertEqual(text, gen_cases.render(case), "stale vector file, rerun model/gen_cases.py")

    def test_layout(self):
        for case in gen_cases.CASES:
            lines = (self.cases_dir / f"{case.name}.hex").read_text().splitlines()
            self.assertEqual(lines[0], gen_cases.HEADER)
            self.assertTrue(all(len(line) == 16 for line in lines[1:]))
            words = gen_cases.parse("\n".join(lines))
            self.assertEqual(len(words), gen_cases.FIXED_WORDS + words[1])
            self.assertTrue(all(r < P for r in words[3:gen_cases.FIXED_WORDS]))

    def test_results_match_direct_evaluation(self):
        for path in sorted(self.cases_dir.glob("*.hex")):
            with self.subTest(case=path.stem):
                words = gen_cases.parse(path.read_text())
                h, tables, seed_word = words[0], words[1], words[2]
                challenges = words[3:gen_cases.FIXED_WORDS]
                expected = words[gen_cases.FIXED_WORDS:]
                witness = mm.case_witness(seed_word & mm.MASK32, h, tables, seed_word >> 32)
                direct = [mm.mle_direct(challenges[:12 + h], w)
                          | (mm.RANGE_FLAG if np.any(w >= P) else 0)
                          for w in witness]
                self.assertEqual(expected, direct)


if __name__ == "__main__":
    unittest.main()
