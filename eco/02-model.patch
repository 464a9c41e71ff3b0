diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -29,6 +29,7 @@
 NOISE_MEAN = 0x0005
 ABOVE_COUNT = 0x0006
 CANCEL_CYCLES = 0x0007
+NEIGHBOR_LEFT = 0x0008
 RESIDUAL = 0x4000
 PROFILE = 0x6000
 
@@ -207,6 +208,10 @@
     reads = [(NOISE_MEAN, 0xFFFF, result["noise_mean"]), (ABOVE_COUNT, 0x7FF, result["above_count"])]
     if result["cancel_passes"] > 0:
         reads.append((CANCEL_CYCLES, 0xFFFF, canceller.schedule()[1]))
+
+    # no occasion starts before these reads, so the running flags are the last ones
+    flags = result["neighbor_left"]
+    reads.append((NEIGHBOR_LEFT, 0xF, occasion.neighbor_left_register(flags, flags)))
     residual = result["residual"]
     picks = [0, 1, 2, 3, 837, 838]
     while len(picks) < occasion_case.residual_reads:
@@ -248,7 +253,8 @@
                    f"{items['saturated']} saturated tones")
         if result is not None:
             summary += (f", {len(items['records'])} records, noise mean {result['noise_mean']}, "
-                        f"{result['cancel_passes']} cancel passes, {items['clamps']} canceller clamps")
+                        f"{result['cancel_passes']} cancel passes, {items['clamps']} canceller clamps, "
+                        f"neighbor peaks left {result['neighbor_left']:02b}")
         print(summary, flush=True)
         for record, last in items["records"]:
             print(f"  {describe(record, occasion_case.settings)}{' last' if last else ''}")
@@ -295,6 +301,32 @@
     return Occasion(name, preambles, settings, roots=roots, seed=seed)
 
 
+def peaks_left(seed, name, left, kept=(), unsearched=(), neighbor_enable=1, own=4):
+    """Own preambles, and neighbor roots with more peaks than the list of PASS_LIMIT 1 keeps.
+
+    Each root in left has three preambles, one more than the list's two entries,
+    the extra one the weakest. Each root in kept has two, and each root in
+    unsearched has three weaker ones on a slot that the occasion leaves disabled.
+    """
+    generator = random.Random(seed)
+    preambles = []
+    for root in left:
+        for delay, level in zip(generator.sample(range(20, 800, 60), 3), (1.0, 0.85, 0.4)):
+            preambles.append(preamble(root, delay + generator.uniform(0.0, 1.0), NEIGHBOR * level, generator))
+    for root in kept:
+        for delay in generator.sample(range(20, 800, 60), 2):
+            preambles.append(preamble(root, delay + generator.uniform(0.0, 1.0), NEIGHBOR, generator))
+    for root in unsearched:
+        for delay in generator.sample(range(20, 800, 60), 3):
+            preambles.append(preamble(root, delay + generator.uniform(0.0, 1.0), NEIGHBOR * 0.4, generator))
+    for index, window in enumerate(generator.sample(range(1, 62), own)):
+        root = ROOTS_A[2] if index % 2 == 0 else mirror(ROOTS_A[2])
+        delay = own_delay(window, generator.uniform(3.0, 12.0), mirror_root=root != ROOTS_A[2])
+        preambles.append(preamble(root, delay, OWN * 2, generator))
+    settings = default_settings(neighbor_enable=neighbor_enable, pass_limit=1)
+    return Occasion(name, preambles, settings, seed=seed)
+
+
 def case_workload():
     return [workload_occasion(11)]
 
@@ -375,7 +407,11 @@
         preamble(root, delay_of_bin(148.5), OWN * 3, generator),
     ]
     wide_windows = Occasion("wide windows", wide, default_settings(neighbor_enable=0, ncs=119), seed=134)
-    return [own_edges, own_sidelobes, neighbor_edges, wide_windows]
+
+    # peaks left by the neighbor mirror alone, and more on the root of the disabled slot 1
+    mirror_left = peaks_left(135, "peaks left on the mirror, slot 1 disabled", [mirror(ROOTS_A[0])],
+                             kept=[ROOTS_A[0]], unsearched=[ROOTS_A[1]])
+    return [own_edges, own_sidelobes, neighbor_edges, wide_windows, mirror_left]
 
 
 def case_reload():
@@ -417,11 +453,16 @@
     full = own_many(19, 12, name="detection FIFO full")
     middle = own_many(20, 4, neighbors=3, name="cut mid-occasion")
     good = own_many(20, 4, neighbors=3, name="good")
-    return [cut, full, middle, good]
+
+    # neighbor flags set by a finished occasion and by the one that the reset cuts
+    flagged = peaks_left(181, "peaks left", [ROOTS_A[0]])
+    flagged_cut = peaks_left(181, "peaks left, cut after the search", [ROOTS_A[0]])
+    return [cut, full, middle, good, flagged, flagged_cut]
 
 
 def case_cfg_reset():
-    return [own_many(21, 4, neighbors=2, name="register port reset")]
+    both = peaks_left(211, "peaks left on both slots", [ROOTS_A[0], mirror(ROOTS_A[1])], neighbor_enable=3)
+    return [own_many(21, 4, neighbors=2, name="register port reset"), both]
 
 
 def case_backpressure():
@@ -434,7 +475,11 @@
         peaks.append(preamble(ROOTS_A[0], delay, NEIGHBOR * (0.55 + 0.05 * index), generator))
     settings = default_settings(neighbor_enable=1, pass_limit=4)
     full_list = Occasion("full list, PASS_LIMIT 4", peaks, settings, seed=400)
-    return [own_many(22, 12, neighbors=2, name="gaps and backpressure"), full_list]
+
+    # back to back under held backpressure, the first leaving peaks and the second none
+    held = peaks_left(401, "peaks left, records held", [ROOTS_A[0]], own=6)
+    following = own_many(402, 6, neighbors=2, name="started at once, no peaks left")
+    return [own_many(22, 12, neighbors=2, name="gaps and backpressure"), full_list, held, following]
 
 
 def case_saturation():
diff -ruN a/model/occasion.py b/model/occasion.py
--- a/model/occasion.py
+++ b/model/occasion.py
@@ -17,6 +17,9 @@
 # u_detect sends this record, with tlast, for an occasion without a detection
 EMPTY_RECORD = 0
 
+# record bits of the neighbor slots' peaks left in the residual
+NEIGHBOR_LEFT_SHIFT = 59
+
 
 def slot_angles(roots):
     """Stored angles of the three slots, from 252 root words or 3 lists of 839 angles."""
@@ -49,6 +52,16 @@
     return search.search_own(*arguments), None
 
 
+def mark_record(record, neighbor_left):
+    """A record as sent, with the occasion's neighbor flags in bits 60:59."""
+    return record | (neighbor_left << NEIGHBOR_LEFT_SHIFT)
+
+
+def neighbor_left_register(last, running):
+    """NEIGHBOR_LEFT: the last finished occasion's flags in bits 1:0, the running flags in 3:2."""
+    return (running << 2) | last
+
+
 def run_occasion(tones, roots, settings):
     """Run one occasion as the sequencer does.
 
@@ -60,7 +73,9 @@
     The result holds the own records in the order sent, the records as sent
     with their tlast flags (the empty record when there is none), the final
     residual, the last profile and noise mean, the last search's count above
-    threshold, the passes in order, and the cancel passes per neighbor root.
+    threshold, the passes in order, the cancel passes per neighbor root, and
+    the neighbor flags (bit s set when a search of neighbor slot s counted
+    more peaks above threshold than its ranked list kept).
     """
     angles = slot_angles(roots)
     residual = [list(antenna) for antenna in tones]
@@ -70,6 +85,7 @@
     profile = None
     noise_mean = None
     above_count = None
+    neighbor_left = 0
 
     # neighbor slots, root then mirror
     for slot in NEIGHBOR_SLOTS:
@@ -83,6 +99,8 @@
                                                             settings["pass_limit"])
             passes.append(("search", slot, mirror))
             list_length = len(list_bins)
+            if above_count > list_length:
+                neighbor_left |= 1 << slot
             count = 0
             while list_length > count * params.NPEAK and count < settings["pass_limit"]:
                 outputs = ifft_outputs(residual, angles[slot], mirror, settings["ifft_shift"])
@@ -102,10 +120,12 @@
         records += found
         passes.append(("search", OWN_SLOT, mirror))
 
+    # the flags are settled before the first record leaves
     if records:
-        sent = [(record, int(index == len(records) - 1)) for index, record in enumerate(records)]
+        sent = [(mark_record(record, neighbor_left), int(index == len(records) - 1))
+                for index, record in enumerate(records)]
     else:
-        sent = [(EMPTY_RECORD, 1)]
+        sent = [(mark_record(EMPTY_RECORD, neighbor_left), 1)]
 
     return {
         "records": records,
@@ -118,4 +138,5 @@
         "passes": passes,
         "cancel_passes_by_root": cancel_passes,
         "cancel_passes": sum(cancel_passes.values()),
+        "neighbor_left": neighbor_left,
     }
