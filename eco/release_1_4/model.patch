--- a/model/scid_block.py
+++ b/model/scid_block.py
@@ -18,11 +18,12 @@
 ID_BASE = 0x5C1D0000
 CTRL_RESET = 0x1
 CTRL_FLUSH = 0x2
+CTRL_LENERR_PASS = 0x4
 RV_SEQ_RESET = 0x78
 SLOT_LEN_RESET = 552960
 
 # Metal revision of this layout
-METAL_REVISION = 0
+METAL_REVISION = 1
 METAL_REVISION_MASK = 0xFF
 
 ADDRESS_ID = 0x000
@@ -41,7 +42,7 @@
 WINDOW_WORDS = 256
 
 WRITABLE_MASKS = {
-    ADDRESS_CTRL: 0x1,
+    ADDRESS_CTRL: 0x5,
     ADDRESS_RV_SEQ: 0xFF,
     ADDRESS_SLOT_LEN: 0xFFFFF,
     ADDRESS_SB_ENTRY: 0xF,
@@ -396,7 +397,11 @@
     # Ingest, combine, commit and decode
 
     def finish(self, job, beats):
-        """Take the job's codeword (beats up to llr_last) and return its result."""
+        """Take the job's codeword (beats up to llr_last) and return its result.
+
+        The result is formed here, so a CTRL write that takes effect before the job's path
+        scan ends is made before finish(), and one that takes effect after it is made after.
+        """
         if job is not self.active_job:
             raise RuntimeError("job is not the one in the front end")
         self.active_job = None
@@ -417,12 +422,15 @@
             channel = self.combine_and_commit(job, staged)
 
         decode = code.scl_decode(channel, job.frozen, descriptor.a, self.list_size)
+
+        # Pass as CTRL stands when the result is formed
+        passed = decode.passed and (not length_error or bool(self.ctrl & CTRL_LENERR_PASS))
         if decision == ALONE:
-            status = status_word(passed=decode.passed, count=1, length_error=length_error,
+            status = status_word(passed=passed, count=1, length_error=length_error,
                                  rv=self.rv_of_index(0) if length_error else job.rv)
         else:
             count = job.stored_count + 1 if decision == COMBINE else 1
-            status = status_word(passed=decode.passed, count=min(count, MAX_COUNT),
+            status = status_word(passed=passed, count=min(count, MAX_COUNT),
                                  restart=decision == RESTART, entry_valid=True,
                                  entry=job.entry, index=job.index, rv=job.rv)
         result = Result(data=code.payload_to_int(decode.payload), status=status, decision=decision,
