--- a/model/rsd_model.py
+++ b/model/rsd_model.py
@@ -320,6 +320,8 @@
     sync_thresholds: list = field(default_factory=lambda: [0x400, 0x400, 0x200])
     references: list = field(default_factory=lambda: [0] * REFERENCE_WORDS)
     tree: list = field(default_factory=lambda: [0] * TREE_NODES)
+    array_disable: bool = False
+    report_mask: int = 0
 
     def register_writes(self):
         writes = []
@@ -334,13 +336,23 @@
         writes.append((0x1D, self.sync_thresholds[2]))
         writes += [(0x1000 + w, word) for w, word in enumerate(self.references)]
         writes += [(0x1100 + w, word) for w, word in enumerate(self.tree)]
+
+        # Write CONTROL and REPORT_MASK only when set, so that the cases of release 1.2 keep their files
+        if self.array_disable:
+            writes.append((0x01, 1))
+        if self.report_mask:
+            writes.append((0x0B, self.report_mask))
         return writes
 
     @classmethod
     def from_register_writes(cls, writes):
         config = cls()
         for address, data in writes:
-            if 0x10 <= address < 0x18:
+            if address == 0x01:
+                config.array_disable = bool(data & 1)
+            elif address == 0x0B:
+                config.report_mask = data & 0xFF
+            elif 0x10 <= address < 0x18:
                 sb = address - 0x10
                 config.quant_shift[sb] = data & 0xF
                 config.prefix_shift[sb] = data >> 4 & 0xF
@@ -363,9 +375,10 @@
 class Timeline:
     """Cycle estimates of sample arrival, correlator judging and the judge."""
 
-    def __init__(self, beat_cycles, samples):
+    def __init__(self, beat_cycles, samples, skipped=None):
         self.beat_cycles = np.asarray(beat_cycles, dtype=np.int64)
         self.samples = samples
+        self.skipped = skipped or {}
         self.batch_done = self._array_schedule()
 
     def envelope_cycle(self, subband, n):
@@ -387,6 +400,11 @@
         for batch in range(batches):
             for subband in ARRAY_ORDER:
                 ready = self.envelope_cycle(subband, batch * LANES + LANES + 510)
+
+                # Report a skipped batch once its samples are in, without array cycles
+                if batch * LANES in self.skipped.get(subband, ()):
+                    done[subband, batch] = ready
+                    continue
                 start = max(ready, busy_until)
                 busy_until = start + ARRAY_CYCLES_PER_SUBBAND
                 done[subband, batch] = busy_until
@@ -416,6 +434,7 @@
     keep: bool = False
     visits: int = 0
     not_judged: bool = False
+    masked: bool = False
     report: int = None
     written_cycle: int = 0
     judge_cycle: int = None
@@ -487,9 +506,12 @@
     skipped = skipped or {}
     length = min(len(i) for i, _ in ingress)
     samples = length // 4
+    if config.array_disable:
+        every_batch = range(0, complete_batches(samples) * LANES, LANES)
+        skipped = {sb: every_batch for sb in range(SUBBANDS)}
     if beat_cycles is None:
         beat_cycles = [(b * 3125) // 192 for b in range(2 * length)]
-    timeline = Timeline(beat_cycles, samples)
+    timeline = Timeline(beat_cycles, samples, skipped)
 
     # Correlators
     prefix_found = []
@@ -573,6 +595,9 @@
             result.not_judged = not_judged(skipped.get(sb, ()), descriptor)
             result.report = report_word(result.label, sb, result.not_judged, result.band,
                                         descriptor.width, result.pri, descriptor.start)
+
+            # Leave a masked report out of the queue only, since its pulse is judged as before
+            result.masked = bool(config.report_mask >> sb & 1)
         pulses.append(result)
 
     # Capture
@@ -581,7 +606,8 @@
     packets, capture_notes = simulate_capture(pulses, streams, timeline)
     ambiguities += capture_notes
 
-    reports = [p.report for p in pulses if p.report is not None]
+    reports = [p.report for p in pulses if p.report is not None and not p.masked]
+    counters["masked_reports"] = sum(p.masked for p in pulses)
     counters["prefix_detects"] = len(prefix_found)
     counters["prefix_detect_samples"] = len({(sb, n) for sb, n, _ in prefix_found})
     counters["sync_detects"] = len(sync_found)
@@ -760,10 +786,15 @@
     result = run(config, ingress, cycles)
     print(f"model: {result.samples} samples per sub-band, {len(result.pulses)} descriptors, "
           f"{len(result.reports)} reports, {len(result.packets)} capture packets")
+    if config.report_mask:
+        print(f"model: REPORT_MASK {config.report_mask:#04x} leaves out "
+              f"{result.counters['masked_reports']} reports")
     if args.pulses:
         for p in result.pulses:
             d = p.descriptor
             state = ("not judged" if not p.judged else "dropped" if p.dropped else f"label {p.label}")
+            if p.masked:
+                state += ", masked"
             print(f"  sb {d.subband} s {d.start} w {d.width} peak {d.peak_field} "
                   f"mask {d.mask:08b}: {state}")
     expected_path = os.path.join(args.case, "reports.hex")
--- a/tests/generate_cases.py
+++ b/tests/generate_cases.py
@@ -199,6 +199,11 @@
     return [first + (b * 3125) // 192 for b in range(beats)]
 
 
+def fast_cycles(beats, gap=10):
+    # Once the array is disabled, the prefix correlator alone bounds the beat rate
+    return [16 + gap * b for b in range(beats)]
+
+
 def burst_cycles(beats, size=5, pause=78):
     cycles = []
     cycle = 16
@@ -309,6 +314,7 @@
         self.expect_packets = None
         self.checks = []
         self.extra = []
+        self.extra_text = ""
 
 
 def subband_mask(scene, kind):
@@ -433,11 +439,44 @@
     case = Case("nearfloor", scene, config, steady_cycles(2 * scene.length))
     case.checks.append(labels_check([0x10]))
     case.extra = [subband_mask(scene, "radar"), subband_mask(scene, "cellular")]
+    case.extra_text = "sub-bands of radar and of cellular items"
+    return case
+
+
+def case_mask(references):
+    # Pulse trains from 13 us, once the noise floor has settled, to 36 us in most sub-bands, and NR
+    # bursts that must be dropped in sub-bands 4 and 7. Sub-bands 2, 3 and 5 are masked: the long
+    # pulse of sub-band 3 keeps its capture, and the wide chirp counts sub-band 5 in its bandwidth.
+    # The array is disabled and a beat comes every 10 cycles, so that the bench run stays short.
+    scene = Scene(110, seed=909)
+    scene.train(0, 13, 35, 2.5, 0.5, "tone", 2.0, 4000)
+    scene.train(1, 14, 34, 5, 2, "chirp", -3.0, 3.0, 3000)
+    scene.train(2, 13, 35, 3, 1, "tone", -6.0, 5000)
+    scene.tone(3, 13, 21, 0.8, 2500)
+    scene.ofdm(4, 12, "nr60", 0, 1, 15)
+    scene.train(4, 33.5, 36, 2.2, 0.5, "tone", 5.0, 3000)
+    scene.train(5, 13, 29, 4, 1.5, "chirp", 1.0, 6.0, 3000)
+    scene.train(6, 14, 27, 6, 3, "tone", -1.5, 2500)
+    scene.ofdm(7, 12, "nr60", 0, 1, 15)
+    wide_chirp(scene, (5, 6, 7), 33, 2, 3000)
+    config = base_config(references)
+    config.array_disable = True
+
+    # Close the train pulses at three floors, since the floor is still rising at 13 us
+    config.k_off = 24
+
+    # Mask a set that any inverted or stuck bit of the sub-band index would change
+    config.report_mask = 0x2C
+    case = Case("mask", scene, config, fast_cycles(2 * scene.length))
+    case.expect_packets = 1
+    case.checks.append(mask_check(config.report_mask))
+    case.extra = [config.report_mask]
+    case.extra_text = "report mask"
     return case
 
 
 CASES = (case_workload, case_burst, case_capture, case_tone, case_offcentre, case_looptree, case_carriers,
-         case_nearfloor)
+         case_nearfloor, case_mask)
 
 
 # Checks
@@ -509,6 +548,18 @@
     return check
 
 
+def mask_check(mask):
+    def check(result):
+        kept = [p for p in result.pulses if p.report is not None and not p.masked]
+        if not result.counters["masked_reports"] or not kept:
+            return (f"{result.counters['masked_reports']} reports masked and {len(kept)} kept: "
+                    f"the mask should leave some of each")
+        if not any(mask >> packet.subband & 1 for packet in result.packets):
+            return "no capture packet of a masked sub-band"
+        return None
+    return check
+
+
 # Files
 
 def write_hex(path, values, digits, text):
@@ -535,7 +586,7 @@
             "sync and prefix detection counts")
     if case.extra:
         meta += case.extra
-        text += ", sub-bands of radar and of cellular items"
+        text += ", " + case.extra_text
     write_hex(os.path.join(folder, "meta.hex"), meta, 8, text)
     write_hex(os.path.join(folder, "regs.hex"), [(a << 32) | d for a, d in writes], 12,
               "{address, data}")
@@ -595,7 +646,8 @@
         writes = case.config.register_writes()
         write_case(os.path.join(args.out, case.name), case, result, beats, writes)
         print(f"generate: {case.name}: {len(beats)} beats, {len(result.pulses)} descriptors, "
-              f"{len(result.reports)} reports, {len(result.packets)} packets, "
+              f"{len(result.reports)} reports, {result.counters['masked_reports']} masked, "
+              f"{len(result.packets)} packets, "
               f"{result.counters['prefix_detects']} prefix and {result.counters['sync_detects']} "
               f"sync detections, queue peak {result.counters['queue_peak']}, "
               f"{time.time() - started:.1f} s")
