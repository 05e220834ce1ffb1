diff -ruN a/model/mle_model.py b/model/mle_model.py
--- a/model/mle_model.py
+++ b/model/mle_model.py
@@ -229,6 +229,7 @@
 STATUS_CHAL_ERR   = 9
 STATUS_BUILD_ERR  = 10
 STATUS_WIT_RANGE  = 11
+STATUS_CHAL_STALE = 12
 
 
 def chal_word(v, value):
@@ -329,3 +330,75 @@
 
 def ring_value(data1, data2):
     return ((data1 & 0x7FFF) << 15) | (data2 & 0x7FFF)
+
+# =============================================================================
+# Sticky bits and stale challenges
+# =============================================================================
+
+# ERR_CLEAR bit k clears STICKY_BITS[k]
+STICKY_BITS = (STATUS_OPCODE_ERR, STATUS_CHAL_ERR, STATUS_BUILD_ERR,
+               STATUS_WIT_RANGE, STATUS_CHAL_STALE)
+
+
+def err_clear_mask(value):
+    mask = 0
+    for k, bit in enumerate(STICKY_BITS):
+        if (value >> k) & 1:
+            mask |= 1 << bit
+    return mask
+
+
+def sticky_next(status, set_mask, clear_mask):
+    """STATUS after one core cycle. A bit set and cleared in that cycle stays set."""
+    return (status & ~clear_mask) | set_mask
+
+
+def used_variables(h):
+    """Challenge variables that a build reads, 0 to 11 + h."""
+    return range(LOW_VARS + h)
+
+
+class ChallengeFlags:
+    """Written flags of the challenge registers and STATUS bit 12 (CHAL_STALE).
+
+    The caller decides when a BUILD starts. A BUILD with a command error
+    never starts, and a BUILD that waits behind an open session starts when
+    that session's last result has entered a result slot.
+    """
+
+    def __init__(self):
+        self.core_reset()
+
+    def core_reset(self):
+        self.written = [False] * NUM_CHALLENGES
+        self.stale = False
+
+    def ring_reset(self):
+        """The flags and CHAL_STALE live in the core domain and stay."""
+
+    @property
+    def status(self):
+        return int(self.stale) << STATUS_CHAL_STALE
+
+    def command(self, word):
+        """An accepted command word. Only a CHAL without an error sets a flag."""
+        command = classify_command(word)
+        if command.kind == "CHAL":
+            self.written[command.v] = True
+        return command
+
+    def build_start(self, h, err_clear=0):
+        """The cycle of a build start, with the value of an ERR_CLEAR write
+        performed in the same cycle, if any."""
+        set_mask = 0
+        if not all(self.written[v] for v in used_variables(h)):
+            set_mask = 1 << STATUS_CHAL_STALE
+        self.written = [False] * NUM_CHALLENGES
+        self._update(set_mask, err_clear)
+
+    def err_clear(self, value):
+        self._update(0, value)
+
+    def _update(self, set_mask, clear_value):
+        clear_mask = err_clear_mask(clear_value) & (1 << STATUS_CHAL_STALE)
+        self.stale = bool(sticky_next(self.status, set_mask, clear_mask))
