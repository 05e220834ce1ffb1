# =============================================================================
# test_model_mask.py : stale-challenge mask of the patched model
# =============================================================================

import os
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MASK_SRC = Path(os.environ.get("MASK_SRC", ROOT / "build" / "mask" / "src"))
sys.path.insert(0, str(MASK_SRC / "model"))

import mle_model as mm           # noqa: E402

STALE = 1 << 12
CMD_EN = 0x1
MASK = 0x2


def write(flags, variables, value=5):
    for v in variables:
        flags.command(mm.chal_word(v, value))


def flags_with_ctrl(ctrl):
    flags = mm.ChallengeFlags()
    flags.ctrl_write(ctrl)
    return flags

# =============================================================================
# CTRL register
# =============================================================================

class Ctrl(unittest.TestCase):

    def test_reset_value(self):
        flags = mm.ChallengeFlags()
        self.assertEqual(flags.ctrl_read(), 0x1)
        self.assertFalse(flags.mask)

    def test_written_together(self):
        flags = flags_with_ctrl(CMD_EN | MASK)
        self.assertEqual(flags.ctrl_read(), 0x3)
        self.assertTrue(flags.cmd_en)
        self.assertTrue(flags.mask)

    def test_written_apart(self):
        cases = ((0x0, False, False), (0x1, True, False),
                 (0x2, False, True), (0x3, True, True))
        flags = mm.ChallengeFlags()
        for value, cmd_en, mask in cases:
            with self.subTest(value=value):
                flags.ctrl_write(value)
                self.assertEqual(flags.ctrl_read(), value)
                self.assertEqual(flags.cmd_en, cmd_en)
                self.assertEqual(flags.mask, mask)

    def test_upper_bits_ignored(self):
        flags = flags_with_ctrl(0x3FFFFFFE)
        self.assertEqual(flags.ctrl_read(), 0x2)
        self.assertFalse(flags.cmd_en)

# =============================================================================
# Build start under the mask
# =============================================================================

class BuildStart(unittest.TestCase):

    def test_mask_keeps_stale_build_quiet(self):
        for h in (0, 1, 8):
            with self.subTest(h=h):
                flags = flags_with_ctrl(CMD_EN | MASK)
                write(flags, range(11))
                flags.build_start(h)
                self.assertEqual(flags.status, 0)

    def test_same_build_without_mask(self):
        for h in (0, 1, 8):
            with self.subTest(h=h):
                flags = flags_with_ctrl(CMD_EN)
                write(flags, range(11))
                flags.build_start(h)
                self.assertEqual(flags.status, STALE)

    def test_masked_start_clears_flags(self):
        flags = flags_with_ctrl(CMD_EN | MASK)
        write(flags, range(20))
        flags.build_start(0)
        self.assertEqual(flags.written, [False] * 20)

        flags.ctrl_write(CMD_EN)
        flags.build_start(0)
        self.assertEqual(flags.status, STALE)

    def test_batch_of_sessions(self):
        flags = flags_with_ctrl(CMD_EN)
        write(flags, range(13))
        flags.build_start(1)
        self.assertEqual(flags.status, 0)

        flags.ctrl_write(CMD_EN | MASK)
        for _ in range(3):
            flags.build_start(1)
        self.assertEqual(flags.status, 0)

    def test_mask_set_after_flag(self):
        flags = mm.ChallengeFlags()
        flags.build_start(0)
        flags.ctrl_write(CMD_EN | MASK)
        self.assertEqual(flags.status, STALE)
        flags.build_start(0)
        self.assertEqual(flags.status, STALE)

    def test_err_clear_with_mask(self):
        flags = mm.ChallengeFlags()
        flags.build_start(0)
        flags.ctrl_write(CMD_EN | MASK)
        flags.err_clear(0x10)
        self.assertEqual(flags.status, 0)
        self.assertTrue(flags.mask)

    def test_err_clear_at_masked_start(self):
        flags = mm.ChallengeFlags()
        flags.build_start(0)
        flags.ctrl_write(CMD_EN | MASK)
        flags.build_start(0, err_clear=0x10)
        self.assertEqual(flags.status, 0)

# =============================================================================
# CTRL write in the cycle of a build start
# =============================================================================

class WriteAtStart(unittest.TestCase):

    def test_mask_set_at_start(self):
        flags = flags_with_ctrl(CMD_EN)
        flags.build_start(0, ctrl=CMD_EN | MASK)
        self.assertEqual(flags.status, STALE)
        self.assertTrue(flags.mask)

        flags.err_clear(0x10)
        flags.build_start(0)
        self.assertEqual(flags.status, 0)

    def test_mask_cleared_at_start(self):
        flags = flags_with_ctrl(CMD_EN | MASK)
        flags.build_start(0, ctrl=CMD_EN)
        self.assertEqual(flags.status, 0)
        self.assertFalse(flags.mask)

        flags.build_start(0)
        self.assertEqual(flags.status, STALE)

# =============================================================================
# Resets
# =============================================================================

class Resets(unittest.TestCase):

    def test_core_reset_with_mask(self):
        flags = flags_with_ctrl(CMD_EN | MASK)
        self.assertEqual(flags.ctrl_read(core_in_reset=True), 0x1)
        flags.core_reset()
        self.assertEqual(flags.ctrl_read(core_in_reset=True), 0x1)
        self.assertEqual(flags.ctrl_read(), 0x1)
        self.assertFalse(flags.mask)

        flags.build_start(0)
        self.assertEqual(flags.status, STALE)

    def test_ring_reset_with_mask(self):
        for ctrl in (MASK, CMD_EN | MASK):
            with self.subTest(ctrl=ctrl):
                flags = flags_with_ctrl(ctrl)
                flags.ring_reset()
                self.assertEqual(flags.ctrl_read(), ctrl)
                flags.build_start(0)
                self.assertEqual(flags.status, 0)

    def test_write_caught_by_core_reset(self):
        # The reset leaves CTRL at its reset value, whether the write reached
        # the core registers before it or never did.
        for performed in (True, False):
            with self.subTest(performed=performed):
                flags = flags_with_ctrl(CMD_EN | MASK)
                if performed:
                    flags.ctrl_write(MASK)
                flags.core_reset()
                self.assertEqual(flags.ctrl_read(), 0x1)
                self.assertFalse(flags.mask)


if __name__ == "__main__":
    unittest.main()
