diff -ru a/model/mle_model.py b/model/mle_model.py
--- a/model/mle_model.py
+++ b/model/mle_model.py
@@ -288,6 +288,11 @@
 REG_SESSION      = 0x06
 REG_NODE         = 0x10
 
+CTRL_CMD_EN     = 0
+CTRL_STALE_MASK = 1
+CTRL_BITS       = 0x3
+CTRL_RESET      = 1 << CTRL_CMD_EN
+
 RING_FIRST = 1 << 15
 VALUE_MASK = (1 << 30) - 1
 
@@ -359,7 +364,9 @@
 
 
 class ChallengeFlags:
-    """Written flags of the challenge registers and STATUS bit 12 (CHAL_STALE).
+    """Written flags of the challenge registers, STATUS bit 12 (CHAL_STALE)
+    and CTRL, whose bit 1 (STALE_MASK) keeps a build start from setting
+    CHAL_STALE.
 
     The caller decides when a BUILD starts. A BUILD with a command error
     never starts, and a BUILD that waits behind an open session starts when
@@ -372,14 +379,32 @@
     def core_reset(self):
         self.written = [False] * NUM_CHALLENGES
         self.stale = False
+        self.ctrl = CTRL_RESET
 
     def ring_reset(self):
-        """The flags and CHAL_STALE live in the core domain and stay."""
+        """The flags, CHAL_STALE and CTRL live in the core domain and stay."""
 
     @property
     def status(self):
         return int(self.stale) << STATUS_CHAL_STALE
 
+    @property
+    def cmd_en(self):
+        return bool((self.ctrl >> CTRL_CMD_EN) & 1)
+
+    @property
+    def mask(self):
+        return bool((self.ctrl >> CTRL_STALE_MASK) & 1)
+
+    def ctrl_write(self, value):
+        """A performed CTRL write. CMD_EN and STALE_MASK load from one value."""
+        self.ctrl = value & CTRL_BITS
+
+    def ctrl_read(self, core_in_reset=False):
+        """CTRL as the ring reads it, the reset value while it sees the core
+        domain in reset."""
+        return CTRL_RESET if core_in_reset else self.ctrl
+
     def command(self, word):
         """An accepted command word. Only a CHAL without an error sets a flag."""
         command = classify_command(word)
@@ -387,14 +412,19 @@
             self.written[command.v] = True
         return command
 
-    def build_start(self, h, err_clear=0):
-        """The cycle of a build start, with the value of an ERR_CLEAR write
-        performed in the same cycle, if any."""
+    def build_start(self, h, err_clear=0, ctrl=None):
+        """The cycle of a build start, with the value of an ERR_CLEAR or CTRL
+        write performed in the same cycle, if any. The mask's value in that
+        cycle decides, and the CTRL write loads at its end, so it counts for
+        the next build."""
         set_mask = 0
-        if not all(self.written[v] for v in used_variables(h)):
+        missing = not all(self.written[v] for v in used_variables(h))
+        if missing and not self.mask:
             set_mask = 1 << STATUS_CHAL_STALE
         self.written = [False] * NUM_CHALLENGES
         self._update(set_mask, err_clear)
+        if ctrl is not None:
+            self.ctrl_write(ctrl)
 
     def err_clear(self, value):
         self._update(0, value)
