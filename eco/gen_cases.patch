--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -5,6 +5,7 @@
 import copy
 import pathlib
 import sys
+from dataclasses import dataclass
 
 import numpy as np
 
@@ -46,6 +47,27 @@
 ALWAYS = 256
 SLOT_LEN_MAX = 0xFFFFF
 
+# Flush timing in core_clk edges, measured with probes on the release 1.2 RTL. After
+# a waiting AXI access the next command starts in a known axi_clk phase. A descriptor
+# queued there with gap g is accepted at edge 2 + g, and a CTRL write queued an even
+# number k of cycles later takes effect at edge k + 8. The idle tracker scans the
+# table of that descriptor on edges 8 to 27 after its handshake and chooses at 28.
+HANDSHAKE_EDGE = 2
+FLUSH_EDGE = 8
+SCAN_FIRST_EDGE = 8
+SCAN_LAST_EDGE = 27
+CHOICE_EDGE = 28
+
+# Commit of a restart of an N = 64, A = 12 entry by E = 60, after its handshake
+RESTART_COMMIT_EDGE = 448
+
+# After a waiting write of SLOT_LEN = 0, ticks are applied on every edge from the
+# one before the next command
+FIRST_TICK_EDGE = 0
+
+CTRL_ENABLE = 0x1
+CTRL_FLUSH = 0x2
+
 # Register bits that the interface defines
 READ_MASKS = {
     block.ADDRESS_ID: 0xFFFFFFFF,
@@ -108,6 +130,15 @@
         return payload
 
 
+@dataclass
+class Pending:
+    """A descriptor and its codeword, queued on the ports ahead of the model."""
+    word: int
+    beats: list
+    first_beat: int
+    jobs: dict = None
+
+
 class Case:
     """Commands, LLR beats and expected results of one testbench run."""
 
@@ -196,16 +227,34 @@
 
     def send(self, word, beats, gap=0, expect=None):
         """Queue a descriptor with its codeword, and take every model's result."""
-        start = len(self.beats)
+        pending = self.offer(word, beats, gap)
+        self.decide(pending)
+        return self.conclude(pending, expect)
+
+    def offer(self, word, beats, gap=0, codeword=True):
+        """Queue a descriptor, and its codeword unless deliver() sends it later."""
+        pending = Pending(word, beats, len(self.beats))
         for number, lanes in enumerate(beats):
             last = number == len(beats) - 1
             self.beats.append(block.pack_beat(lanes) | int(last) << 48)
         self.emit(OP_DESC, a=gap, c=word)
-        self.emit(OP_CODEWORD, a=len(beats), b=start)
+        if codeword:
+            self.deliver(pending)
+        return pending
+
+    def deliver(self, pending):
+        self.emit(OP_CODEWORD, a=len(pending.beats), b=pending.first_beat)
+
+    def decide(self, pending, accepted_before_flush=False):
+        """Start the job in every model, on its side of the last flush."""
+        pending.jobs = {size: model.start(pending.word, accepted_before_flush)
+                        for size, model in self.blocks.items()}
 
+    def conclude(self, pending, expect=None):
+        """Finish a decided job in every model and take its result."""
         statuses = {}
         for size, model in self.blocks.items():
-            result = model.process(word, beats)
+            result = model.finish(pending.jobs[size], pending.beats)
             self.results[size].append((result.data, result.status))
             statuses[size] = result.status
         self.sent += 1
@@ -219,17 +268,50 @@
                                         f"status {status:04x}")
         return statuses[self.list_sizes[-1]]
 
-    def transmit(self, tb, slot, subchannel, e, index=0, initial=False, resv1=(0, 0), resv2=(0, 0),
-                 amplitude=6.0, sigma=6.0, llrs=None, early=0, late=0, gap=0, expect=None, rv=None,
-                 reserved=False):
-        """Send one transmission of a transport block, with the RV of its index."""
+    def transmission(self, tb, slot, subchannel, e, index=0, initial=False, resv1=(0, 0), resv2=(0, 0),
+                     amplitude=6.0, sigma=6.0, llrs=None, early=0, late=0, rv=None, reserved=False):
+        """Descriptor and beats of one transmission of a transport block, with the RV of its index."""
         if rv is None:
             rv = self.model.rv_of_index(index)
         if llrs is None:
             llrs = self.channel(code.sci2_encode(tb.bits(rv), e, tb.a), amplitude, sigma)
         word = descriptor(slot, subchannel, e, tb.a, tb.rv_pos, initial, resv1, resv2).to_int()
         word |= int(reserved) << 63
-        return self.send(word, self.make_beats(llrs, early, late), gap, expect)
+        return word, self.make_beats(llrs, early, late)
+
+    def transmit(self, tb, slot, subchannel, e, gap=0, expect=None, **fields):
+        """Send one transmission of a transport block."""
+        word, beats = self.transmission(tb, slot, subchannel, e, **fields)
+        return self.send(word, beats, gap, expect)
+
+    def sync(self):
+        """Wait for an AXI read, so that the next command starts in a known axi_clk phase."""
+        self.read(block.ADDRESS_ID)
+
+    def send_with_flush(self, word, beats, offset, value=CTRL_ENABLE | CTRL_FLUSH, commit=None, expect=None):
+        """Send a descriptor to the idle block and write CTRL so that the flush takes effect
+        offset edges after the handshake. commit: the edge of the job's commit, where known."""
+        self.sync()
+
+        # Wait an even number of cycles to stay in the axi_clk phase, and move the handshake instead
+        ahead = offset + HANDSHAKE_EDGE - FLUSH_EDGE
+        wait = max(ahead + ahead % 2, 0)
+        pending = self.offer(word, beats, gap=wait - ahead)
+        if wait:
+            self.wait_cycles(wait)
+
+        # Run the model in the order of handshake, choice, commit and flush
+        after_commit = commit is not None and offset > commit
+        if offset > CHOICE_EDGE:
+            self.decide(pending)
+        if after_commit:
+            status = self.conclude(pending, expect)
+        self.write(block.ADDRESS_CTRL, value, nowait=True)
+        if offset <= CHOICE_EDGE:
+            self.decide(pending, accepted_before_flush=offset >= 0)
+        if not after_commit:
+            status = self.conclude(pending, expect)
+        return status
 
     # Registers
 
@@ -322,7 +404,8 @@
         folder.mkdir(parents=True, exist_ok=True)
         if len(self.beats) > BEAT_DEPTH or self.sent > RESULT_DEPTH:
             raise ScenarioError(f"{self.name}: {len(self.beats)} beats and {self.sent} results exceed the testbench")
-        header = f"// Generated by tests/gen_cases.py from the reference model, case {self.name}. Do not edit.\n"
+        header = (f"// Generated by tests/gen_cases.py with the flush patches of eco/ from the reference model, "
+                  f"case {self.name}. Do not edit.\n")
         with open(folder / "beats.hex", "w") as handle:
             handle.write(header)
             for beat in self.beats:
@@ -885,9 +968,201 @@
     case.wait_results()
     case.read(block.ADDRESS_STATUS)
     case.read_counters()
+    tracker_flush(case, tb, e)
     case.end()
 
 
+def tracker_flush(case, tb, e):
+    """Flush of release 1.2 against the boundary in descriptor order."""
+    case.watchdog(400)
+    alone = {"entry_valid": 0, "count": 1, "index": 0}
+
+    def open_entries(count, slot, subchannel=0):
+        openers = []
+        for number in range(count):
+            opener = tb()
+            case.transmit(opener, slot + number, subchannel + number, e, index=0, initial=True,
+                          resv1=(2, subchannel + number), resv2=(4, subchannel + number),
+                          expect={"entry": number})
+            openers.append(opener)
+        case.wait_results()
+        return openers
+
+    def flush(value=CTRL_ENABLE | CTRL_FLUSH):
+        case.write(block.ADDRESS_CTRL, value)
+        case.read(block.ADDRESS_STATUS)
+
+    # A full table is freed and nothing is counted
+    case.note("flush full")
+    flush()
+    case.read_counters()
+
+    # Four descriptors queued behind a decided job whose codeword is held back (F1)
+    case.note("F1 queued")
+    held = open_entries(2, 600)[0]
+    decided = case.offer(*case.transmission(held, 602, 0, e, index=1, resv1=(2, 0)), codeword=False)
+    case.decide(decided)
+    openers = [tb() for _ in range(4)]
+    queued = [case.offer(*case.transmission(opener, 610 + number, 8 + number, e, index=0, initial=True,
+                                            resv1=(3, 8 + number)), codeword=False)
+              for number, opener in enumerate(openers)]
+    case.wait_sent()
+    case.wait_cycles(100)
+    case.read(block.ADDRESS_STATUS, mask=0xFFFF)
+    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_FLUSH)
+    case.read(block.ADDRESS_STATUS, mask=0xFFFF)
+    for pending in [decided] + queued:
+        case.deliver(pending)
+    case.conclude(decided, expect={"entry": 0, "count": 2, "index": 1})
+    for pending in queued:
+        case.decide(pending, accepted_before_flush=True)
+        case.conclude(pending, expect=alone)
+    case.wait_results()
+    case.read(block.ADDRESS_STATUS)
+    case.transmit(openers[0], 613, 8, e, index=1, expect=alone)
+    case.transmit(held, 604, 0, e, index=2, expect=alone)
+
+    # Handshake at the edge of the flush counts before it, one edge later after it (F1)
+    case.note("F1 same edge")
+    open_entries(2, 620)
+    opener = tb()
+    case.send_with_flush(*case.transmission(opener, 625, 4, e, index=0, initial=True, resv1=(2, 4)), 0,
+                         expect=alone)
+    case.wait_results()
+    case.transmit(opener, 627, 4, e, index=1, expect=alone)
+    case.note("F1 next edge")
+    open_entries(2, 630)
+    opener = tb()
+    case.send_with_flush(*case.transmission(opener, 635, 4, e, index=0, initial=True, resv1=(2, 4)), -1,
+                         expect={"entry": 0})
+    case.wait_results()
+    case.transmit(opener, 637, 4, e, index=1, expect={"entry": 0, "count": 2})
+
+    # Flush on the first scan cycle, while entry 0 is fetched (F2)
+    case.note("F2 scan 1st")
+    first = open_entries(2, 640)[0]
+    case.send_with_flush(*case.transmission(first, 642, 0, e, index=1, resv1=(2, 0)), SCAN_FIRST_EDGE,
+                         expect=alone)
+    case.wait_results()
+    case.read(block.ADDRESS_STATUS)
+
+    # Flush on the last scan cycle, every entry read and entry 9 hit (F2)
+    case.note("F2 scan last")
+    ninth = open_entries(10, 650)[9]
+    case.send_with_flush(*case.transmission(ninth, 661, 9, e, index=1, resv1=(2, 9)), SCAN_LAST_EDGE,
+                         expect=alone)
+    case.wait_results()
+    case.read(block.ADDRESS_STATUS)
+    case.transmit(ninth, 663, 9, e, index=2, expect=alone)
+
+    # Flush at the edge of the choice, where a full table would evict (F2)
+    case.note("F2 choice")
+    open_entries(16, 670)
+    case.send_with_flush(*case.transmission(tb(), 700, 20, e, index=0, initial=True, resv1=(3, 20)),
+                         CHOICE_EDGE, expect=alone)
+    case.wait_results()
+    case.read(block.ADDRESS_STATUS)
+    case.read(block.ADDRESS_EVICTIONS)
+
+    # Flush one edge after the choice: the eviction stands, its update and count are dropped
+    case.note("F2 decided")
+    open_entries(16, 710)
+    newcomer = tb()
+    case.send_with_flush(*case.transmission(newcomer, 740, 20, e, index=0, initial=True, resv1=(3, 20)),
+                         CHOICE_EDGE + 1, expect={"entry_valid": 1, "count": 1})
+    case.wait_results()
+    case.read(block.ADDRESS_STATUS)
+    case.read(block.ADDRESS_EVICTIONS)
+    case.transmit(newcomer, 743, 20, e, index=1, expect=alone)
+
+    # Flush while a combine waits for its commit, with the window on another entry
+    case.note("commit pend")
+    openers = open_entries(4, 750)
+    case.write(block.ADDRESS_SB_ENTRY, 3)
+    for word in range(16):
+        case.read(window_address(word))
+    case.send_with_flush(*case.transmission(openers[0], 752, 0, e, index=1, resv1=(2, 0)), 200,
+                         expect={"entry": 0, "count": 2, "index": 1})
+    case.wait_results()
+    case.read(block.ADDRESS_STATUS)
+    case.transmit(openers[0], 754, 0, e, index=2, expect=alone)
+
+    # Soft buffers keep their contents: entry 3 as before, entry 0 as the dropped combine left it
+    case.note("window")
+    case.read(block.ADDRESS_SB_ENTRY)
+    for word in range(16):
+        case.read(window_address(word))
+    case.write(block.ADDRESS_SB_ENTRY, 0)
+    for word in range(16):
+        case.read(window_address(word))
+    later = tb()
+    case.transmit(later, 760, 5, e, index=0, initial=True, resv1=(2, 5), expect={"entry": 0})
+    case.wait_results()
+    for word in range(16):
+        case.read(window_address(word))
+    case.transmit(later, 762, 5, e, index=1, expect={"entry": 0, "count": 2})
+
+    # Flush one edge before, at and one edge after the commit of a restart
+    for offset in (-1, 0, 1):
+        case.note(f"commit {offset:+d}")
+        opener = open_entries(1, 770 + 4 * offset)[0]
+        case.send_with_flush(*case.transmission(opener, 772 + 4 * offset, 0, 60, index=1, resv1=(2, 0)),
+                             RESTART_COMMIT_EDGE + offset, commit=RESTART_COMMIT_EDGE,
+                             expect={"entry": 0, "restart": 1, "count": 1})
+        case.wait_results()
+        case.read(block.ADDRESS_STATUS)
+        case.read(block.ADDRESS_RESTARTS)
+        case.transmit(opener, 774 + 4 * offset, 0, e, index=2, expect=alone)
+
+    # Flush at the edge where a tick expires entry 0 and ages entries 1 and 2
+    case.note("tick edge")
+    expiring = tb()
+    case.transmit(expiring, 800, 0, e, index=0, initial=True, resv1=(1, 0), expect={"entry": 0})
+    lasting = [tb(), tb()]
+    for number, opener in enumerate(lasting):
+        case.transmit(opener, 800, 1 + number, e, index=0, initial=True, resv1=(31, 1 + number),
+                      expect={"entry": 1 + number})
+    case.wait_results()
+    timer = 1 + block.EXPIRY_SLOTS
+    wait = FIRST_TICK_EDGE + timer - 1 - FLUSH_EDGE
+    if wait % 2:
+        raise ScenarioError("tracker: the flush must be written an even number of cycles after the slot length")
+    case.sync()
+    case.write(block.ADDRESS_SLOT_LEN, 0)
+    case.tick(timer - 1)
+    case.wait_cycles(wait)
+    case.write(block.ADDRESS_CTRL, CTRL_ENABLE | CTRL_FLUSH, nowait=True)
+    case.write(block.ADDRESS_SLOT_LEN, SLOT_LEN_MAX)
+    case.read(block.ADDRESS_STATUS)
+    case.transmit(lasting[0], 831, 1, e, index=1, expect=alone)
+
+    # Flush with combining disabled
+    case.note("CTRL 2")
+    openers = open_entries(2, 840)
+    flush(CTRL_FLUSH)
+    case.read(block.ADDRESS_CTRL)
+    case.transmit(openers[0], 842, 0, e, index=1, resv1=(2, 0), expect=alone)
+    case.write(block.ADDRESS_CTRL, CTRL_ENABLE)
+    case.transmit(openers[1], 843, 1, e, index=1, expect=alone)
+    case.wait_results()
+    case.read(block.ADDRESS_STATUS)
+
+    # Flush during a core reset answers SLVERR and changes nothing
+    case.note("core reset")
+    open_entries(1, 850)
+    case.core_reset(hold=8)
+    case.write(block.ADDRESS_CTRL, CTRL_FLUSH)
+    case.read(block.ADDRESS_STATUS)
+    opener = tb()
+    case.transmit(opener, 860, 3, e, index=0, initial=True, resv1=(2, 3), expect={"entry": 0})
+    case.core_release()
+    case.read(block.ADDRESS_CTRL)
+    case.transmit(opener, 862, 3, e, index=1, expect={"entry": 0, "count": 2})
+    case.wait_results()
+    case.read(block.ADDRESS_STATUS)
+    case.read_counters()
+
+
 def case_backpressure(case):
     case.watchdog(400)
     case.axi_ready(ALWAYS)
