# =============================================================================
# test_model_eco.py : stale-challenge flags of the patched model
# =============================================================================

import os
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ECO_SRC = Path(os.environ.get("ECO_SRC", ROOT / "build" / "eco" / "src"))
sys.path.insert(0, str(ECO_SRC / "model"))

import mle_model as mm           # noqa: E402

STALE = 1 << 12


def write(flags, variables, value=5):
    for v in variables:
        flags.command(mm.chal_word(v, value))


def flags_after_build(h, variables):
    flags = mm.ChallengeFlags()
    write(flags, variables)
    flags.build_start(h)
    return flags

# =============================================================================
# Build start
# =============================================================================

class BuildStart(unittest.TestCase):

    def test_every_used_variable_written(self):
        for h in (0, 1, 8):
            with self.subTest(h=h):
                self.assertEqual(flags_after_build(h, range(12 + h)).status, 0)

    def test_boundary_variable_used(self):
        for h in (0, 1, 8):
            with self.subTest(h=h):
                written = [v for v in range(20) if v != 11 + h]
                self.assertEqual(flags_after_build(h, written).status, STALE)

    def test_variables_above_boundary_unused(self):
        for h in (0, 1):
            with self.subTest(h=h):
                self.assertEqual(flags_after_build(h, range(12 + h)).status, 0)

    def test_start_clears_every_flag(self):
        flags = flags_after_build(0, range(20))
        self.assertEqual(flags.written, [False] * 20)
        flags.build_start(0)
        self.assertEqual(flags.status, STALE)

    def test_chal_after_start_counts_for_next(self):
        flags = flags_after_build(0, range(5))
        write(flags, range(12))
        flags.err_clear(0x10)
        flags.build_start(0)
        self.assertEqual(flags.status, 0)

    def test_bit_is_sticky(self):
        flags = flags_after_build(1, range(12))
        write(flags, range(13))
        flags.build_start(1)
        self.assertEqual(flags.status, STALE)

# =============================================================================
# Command errors
# =============================================================================

class CommandErrors(unittest.TestCase):

    def test_chal_error_sets_no_flag(self):
        flags = mm.ChallengeFlags()
        for word in (mm.chal_word(11, mm.P), mm.chal_word(11, mm.MASK32),
                     mm.chal_word(20, 1), mm.chal_word(27, 1), mm.chal_word(31, 1)):
            self.assertEqual(flags.command(word).kind, "CHAL_ERR")
        self.assertEqual(flags.written, [False] * 20)

    def test_build_error_leaves_flags(self):
        flags = mm.ChallengeFlags()
        write(flags, range(12))
        for word in (mm.build_word(9, 1), mm.build_word(0, 0), mm.build_word(15, 3)):
            self.assertEqual(flags.command(word).kind, "BUILD_ERR")
        self.assertEqual(flags.written, [True] * 12 + [False] * 8)
        self.assertEqual(flags.status, 0)

# =============================================================================
# ERR_CLEAR and resets
# =============================================================================

class ClearAndReset(unittest.TestCase):

    def test_err_clear_mask(self):
        self.assertEqual(mm.err_clear_mask(0x01), 1 << 8)
        self.assertEqual(mm.err_clear_mask(0x0F), 0xF00)
        self.assertEqual(mm.err_clear_mask(0x10), STALE)
        self.assertEqual(mm.err_clear_mask(0x3FFFFFFF), 0x1F00)

    def test_err_clear_bit_4(self):
        flags = flags_after_build(0, [])
        flags.err_clear(0x0F)
        self.assertEqual(flags.status, STALE)
        flags.err_clear(0x10)
        self.assertEqual(flags.status, 0)

    def test_set_wins_over_clear(self):
        flags = mm.ChallengeFlags()
        flags.build_start(0, err_clear=0x10)
        self.assertEqual(flags.status, STALE)
        self.assertEqual(mm.sticky_next(0, STALE, STALE), STALE)

    def test_clear_with_clean_start(self):
        flags = flags_after_build(0, [])
        write(flags, range(12))
        flags.build_start(0, err_clear=0x10)
        self.assertEqual(flags.status, 0)

    def test_core_reset(self):
        flags = flags_after_build(0, [])
        write(flags, range(20))
        flags.core_reset()
        self.assertEqual(flags.status, 0)
        self.assertEqual(flags.written, [False] * 20)

    def test_ring_reset(self):
        flags = flags_after_build(0, [])
        write(flags, range(12))
        flags.ring_reset()
        self.assertEqual(flags.status, STALE)
        flags.err_clear(0x10)
        flags.build_start(0)
        self.assertEqual(flags.status, 0)


if __name__ == "__main__":
    unittest.main()
