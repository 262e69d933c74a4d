--- a/model/scid_block.py
+++ b/model/scid_block.py
@@ -17,6 +17,7 @@
 
 ID_BASE = 0x5C1D0000
 CTRL_RESET = 0x1
+CTRL_FLUSH = 0x2
 RV_SEQ_RESET = 0x78
 SLOT_LEN_RESET = 552960
 
@@ -127,6 +128,7 @@
     stored_count: int = 0
     evicts: bool = False
     frozen: list = None
+    update_dropped: bool = False
 
 
 @dataclass
@@ -186,6 +188,7 @@
         """Discard every entry and return the core registers and counters to reset."""
         self.entries = [Entry() for _ in range(ENTRIES)]
         self.active_job = None
+        self.flushes = 0
         self.ctrl = CTRL_RESET
         self.rv_sequence = RV_SEQ_RESET
         self.slot_length = SLOT_LEN_RESET
@@ -258,8 +261,17 @@
         old = getattr(self, names[address])
         new = (old & ~byte_mask) | (value & byte_mask)
         setattr(self, names[address], new & WRITABLE_MASKS[address])
+        if address == ADDRESS_CTRL and strobe & 1 and value & CTRL_FLUSH:
+            self.flush()
         return OKAY
 
+    def flush(self):
+        """Free every entry. The job in the front end keeps its decision, and its entry update is dropped."""
+        self.entries = [Entry() for _ in range(ENTRIES)]
+        self.flushes += 1
+        if self.active_job is not None:
+            self.active_job.update_dropped = True
+
     def read_window(self, entry, word):
         """Window word: LLRs 4w to 4w + 3 of the entry's soft buffer."""
         values = self.soft_buffers[entry, 4 * word:4 * word + 4]
@@ -282,10 +294,16 @@
 
     # Tracker decision
 
-    def start(self, word):
-        """Take a descriptor into the front end and decide its job."""
+    def start(self, word, accepted_before_flush=False):
+        """Take a descriptor into the front end and decide its job.
+
+        A descriptor accepted at or before the edge of the last flush, and decided after
+        it, is started with accepted_before_flush set and is decoded alone.
+        """
         if self.active_job is not None:
             raise RuntimeError("the front end already holds a job")
+        if accepted_before_flush and not self.flushes:
+            raise RuntimeError("no flush has been written since the core reset")
         descriptor = Descriptor.from_int(word)
         job = Job(descriptor)
         self.active_job = job
@@ -295,7 +313,7 @@
             return job
         job.frozen = code.frozen_mask(descriptor.e, descriptor.a)
         job.rv = self.rv_of_index(0)
-        if not self.ctrl & 1:
+        if not self.ctrl & 1 or accepted_before_flush:
             return job
 
         if descriptor.initial:
@@ -418,6 +436,10 @@
             combined = code.combine(None, staged, None, copy=True)
         buffer[:n] = combined
 
+        # A flush after the decision drops the update and its counts
+        if job.update_dropped:
+            return combined
+
         # Commit the entry update
         if job.decision == RESTART:
             self.restarts = (self.restarts + 1) & 0xFFFFFFFF
@@ -441,6 +463,6 @@
             self.crc_failures = (self.crc_failures + 1) & 0xFFFFFFFF
         return result
 
-    def process(self, word, beats):
+    def process(self, word, beats, accepted_before_flush=False):
         """Decide, ingest and decode one descriptor with its codeword."""
-        return self.finish(self.start(word), beats)
+        return self.finish(self.start(word, accepted_before_flush), beats)
