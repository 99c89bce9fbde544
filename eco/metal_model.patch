Release 1.4's model and generator. A block of a PATTERN_OFF slice does not
check its own window: the model raises neither NBR_MISSING nor NBR_EXTRA for
a pulse in edges 1 to 6 of such a block, and still NBR_EXTRA for any pulse
outside every window. The generator adds the runs window_off and
window_resets (cases in tests/cases/eco/metal/), and a pulse at edge 16 of a
block (edge 0 of the next one) with a bit of its own in the mode rows.
Applied after release 1.2's patches and eco/metal_rtl.patch.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -356,11 +356,16 @@
         dump("blocks.mem", [f"{(first << 480) | word:0121x}" for first, word in self.blocks])
         rows = []
         for schedule, win in self.modes:
-            pulses = sorted(schedule) + [(0, 0)] * (2 - len(schedule))
+            # A pulse at edge 16, the next block's edge 0 when blocks are 16 cycles apart, has cost 0 and a
+            # bit of its own (bit 1); the two others have edges 1 to 15.
+            edge_16 = [pulse for pulse in schedule if pulse[0] == 16]
+            listed = sorted(pulse for pulse in schedule if pulse[0] != 16)
+            assert len(listed) <= 2 and edge_16 in ([], [(16, 0)]) and all(1 <= edge <= 15 for edge, _ in listed)
+            pulses = listed + [(0, 0)] * (2 - len(listed))
             value = 0
             for edge, cost in pulses:
                 value = (value << 24) | (edge << 20) | cost
-            rows.append(f"{(value << 4) | win:013x}")
+            rows.append(f"{(value << 4) | (len(edge_16) << 1) | win:013x}")
         dump("modes.mem", rows)
         dump("fifo.mem", [f"{(bits << 192) | data:050x}" for bits, data in self.fifo])
 
@@ -1356,8 +1361,185 @@
     return run
 
 
+# Runs of release 1.4. Their cases are committed under tests/cases/eco/metal/ and make metal-src moves
+# them up beside the others in release 1.4's copy.
+METAL_ORIGIN = "model/gen_cases.py with eco/model.patch and eco/metal_model.patch"
+
+
+def planned(default, plan):
+    """A policy that gives the blocks numbered in plan their own pulses, and every other block default's.
+
+    A pulse's cost None stands for a cost one above the block's own, so that a wrong capture shows."""
+    def policy(block, coded, rng):
+        if block.number not in plan:
+            return default(block, coded, rng)
+        return [(edge, min(pm.COST_MAX, coded.cost + 1) if cost is None else cost) for edge, cost in plan[block.number]]
+    return policy
+
+
+def no_neighbor(block, coded, rng):
+    return []
+
+
+def twice_in_window(block, coded, rng):
+    """Two pulses in the block's window, at edges that change from block to block."""
+    first, second = [(1, 2), (1, 6), (5, 6), (3, 4), (2, 6), (4, 5)][block.number % 6]
+    return [(first, min(pm.COST_MAX, coded.cost + rng.choice([0, 1]))), (second, rng.randrange(1 << 20))]
+
+
+def in_windows_only(block, coded, rng):
+    """No pulse, two pulses or one pulse, all inside the block's window."""
+    choice = block.number % 3
+    if choice == 0:
+        return []
+    if choice == 1:
+        return twice_in_window(block, coded, rng)
+    return tight(block, coded, rng)
+
+
+def blocks_of(config):
+    return (config.width // 8) * (config.height // 2)
+
+
+def clear_each(run):
+    """Each raised bit of ERRORS cleared by RW1C on its own, and ERRORS read after each clear."""
+    for bit in (pm.NBR_MISSING, pm.NBR_EXTRA):
+        if run.errors & bit:
+            run.write(ERRORS, bit)
+            run.read(ERRORS)
+
+
+def run_window_off():
+    """Neighbor checks of blocks of PATTERN_OFF slices, alone and next to a slice boundary in both directions."""
+    run = Run("window_off", 13, origin=METAL_ORIGIN)
+    on = pm.Config.of_size(128, 4, lambda_=20, threshold=16, qstep=2)
+    off = pattern_off_of(on)
+    run.start()
+    run.cmd("segment", 0)
+
+    # Slices applied while the core is idle, each with its own read of ERRORS: with PATTERN_OFF, no
+    # nbr_valid at all and a second nbr_valid in every window raise nothing, and an nbr_valid between two
+    # windows still raises NBR_EXTRA: late (edge 7 of a block) or early (edge -1 or 0 of the next block).
+    # The same pictures and pulses follow with PATTERN_OFF clear and raise as before.
+    pictures = [picture(run.rng, 128, 4) for _ in range(5)]
+    middle = blocks_of(on) // 2
+    traffic = [
+        (no_neighbor, {}),
+        (twice_in_window, {}),
+        (tight, {middle: [(7, 0)]}),
+        (tight, {middle: [(3, None), (15, 0)]}),
+        (tight, {middle: [(1, None), (16, 0)]}),
+    ]
+    for config in (off, on):
+        run.apply(config)
+        for (default, plan), pixels in zip(traffic, pictures):
+            base = len(run.core.blocks)
+            run.policy = planned(default, {base + number: pulses for number, pulses in plan.items()})
+            run.send_slice(config, pixels)
+            run.finish_slice_checks()
+            clear_each(run)
+
+    # Slice boundaries in both directions. The second slice's set is applied while the first is written,
+    # so that its first block follows the first slice's last block 16 cycles later: that block's
+    # blk_pattern_off loads at the last block's edge 14. Offset -1 is the first slice's last block, 0 the
+    # second slice's first block, and each boundary has its own read of ERRORS.
+    cases = [
+        {-1: []},                        # cost missing, last block
+        {0: []},                         # cost missing, first block
+        {-1: [(2, None), (6, 0)]},       # extra in the window, last block
+        {0: [(1, None), (6, 0)]},        # extra in the window, first block
+        {-1: [(3, None), (7, 0)]},       # late, edge 7 of the last block
+        {-1: [(4, None), (14, 0)]},      # late, edge 14 of the last block (-2 of the first)
+        {-1: [(5, None), (15, 0)]},      # early, edge -1 of the first block
+        {-1: [(6, None), (16, 0)]},      # early, edge 0 of the first block
+        {-1: [(14, 0), (15, 0)]},        # both, and the last block's cost missing
+    ]
+    for first, second in ((on, off), (off, on)):
+        for plan in cases:
+            run.apply(first)
+            mark = run.segment_accepted()
+            boundary = len(run.core.blocks) + blocks_of(first)
+            run.policy = planned(tight, {boundary + offset: pulses for offset, pulses in plan.items()})
+            run.send_slice(first, picture(run.rng, 128, 4))
+            run.wait_pixels(mark + 64)
+            run.write(CTRL, second.ctrl)
+            run.apply()
+            run.send_slice(second, picture(run.rng, 128, 4))
+            run.finish_slice_checks()
+            clear_each(run)
+    run.end()
+    return run
+
+
+def run_window_resets():
+    """A stray nbr_valid before the first block after rst_n, and each reset alone in mid-traffic of a
+    PATTERN_OFF slice whose blocks have missing and doubled costs."""
+    run = Run("window_resets", 14, origin=METAL_ORIGIN)
+    on = pm.Config.of_size(128, 4, lambda_=30, threshold=10, qstep=3)
+    off = pattern_off_of(on)
+    run.start()
+    run.cmd("segment", 0)
+
+    # From power-up no block has loaded blk_pattern_off. A stray nbr_valid at edge 3 after rst_n rises
+    # raises NBR_EXTRA, a known value.
+    run.core_reset(50, hold=3, pulse_edge=3)
+    run.settle()
+    run.read(ERRORS)
+    clear_each(run)
+
+    # rst_n alone in mid-traffic of a PATTERN_OFF slice, with ERRORS read in the first cycle after it.
+    # Nothing before the reset has raised an error, and the resend brings the bit back for the next slice.
+    run.policy = in_windows_only
+    run.apply(off)
+    mark = run.segment_accepted()
+    run.send_slice(off, picture(run.rng, 128, 4))
+    run.send_slice(off, picture(run.rng, 128, 4))
+    run.wait_pixels(mark + 700)
+    run.core_reset(50, hold=3)
+    run.read(ERRORS)
+    run.read(STATUS, APPLIED, APPLIED)
+    run.send_slice(off, picture(run.rng, 128, 4))
+    run.finish_slice_checks()
+
+    # A stray nbr_valid before the first block after rst_n alone, with blk_pattern_off still 1 from the
+    # last block: NBR_EXTRA. Then a PATTERN_OFF slice with an nbr_valid between two windows: NBR_EXTRA.
+    run.core_reset(30, hold=3, pulse_edge=9)
+    run.settle()
+    run.read(ERRORS)
+    clear_each(run)
+    base = len(run.core.blocks)
+    run.policy = planned(in_windows_only, {base + 9: [(10, 0)]})
+    run.send_slice(off, picture(run.rng, 128, 4))
+    run.finish_slice_checks()
+    clear_each(run)
+
+    # hresetn alone in mid-traffic of a PATTERN_OFF slice, with ERRORS and CTRL read in the first cycle
+    # after it. The core keeps the bit and the blocks after the reset raise nothing either.
+    run.policy = in_windows_only
+    run.apply(off)
+    mark = run.segment_accepted()
+    run.send_slice(off, picture(run.rng, 128, 4))
+    run.send_slice(off, picture(run.rng, 128, 4))
+    run.wait_pixels(mark + 700)
+    run.fabric_reset(3)
+    run.read(ERRORS)
+    run.read(CTRL)
+    run.read(STATUS, CONFIGURED)
+    run.finish_slice_checks()
+
+    # The next slice, still under the bit, with an nbr_valid between two windows: NBR_EXTRA
+    base = len(run.core.blocks)
+    run.policy = planned(in_windows_only, {base + 20: [(2, None), (12, 0)]})
+    run.send_slice(off, picture(run.rng, 128, 4))
+    run.finish_slice_checks()
+    clear_each(run)
+    run.end()
+    return run
+
+
 RUNS = [run_workload, run_slices, run_core_reset, run_fabric_reset, run_neighbor, run_fifo_full,
-        run_history, run_registers, run_random, run_recon_equal, run_pattern_off, run_pattern_resets]
+        run_history, run_registers, run_random, run_recon_equal, run_pattern_off, run_pattern_resets,
+        run_window_off, run_window_resets]
 
 
 def generate(folder):
diff -ruN a/model/pme_model.py b/model/pme_model.py
--- a/model/pme_model.py
+++ b/model/pme_model.py
@@ -231,21 +231,26 @@
 
 # neighbor window
 
-def neighbor_cost(schedule):
-    """schedule: (edge, cost) pulses of one block, edges 1..15 after its blk_valid edge.
+def neighbor_cost(schedule, pattern_off=0):
+    """schedule: (edge, cost) pulses of one block, edges 1..16 after its blk_valid edge.
 
-    Returns (captured cost or None, error events)."""
+    Returns (captured cost or None, error events).
+
+    Release 1.4: a block of a slice with PATTERN_OFF does not check its own window. It never
+    raises NBR_MISSING, and a pulse in its window (edges 1 to 6) never raises NBR_EXTRA; the first
+    one is still captured. A pulse outside every window (edges 7 to 15 here, or one after a core
+    reset before any block) belongs to no block and raises NBR_EXTRA whatever the setting."""
     events = 0
     captured = None
     for edge, cost in sorted(schedule):
         if edge in WINDOW:
             if captured is None:
                 captured = cost
-            else:
+            elif not pattern_off:
                 events |= NBR_EXTRA
         else:
             events |= NBR_EXTRA
-    if captured is None:
+    if captured is None and not pattern_off:
         events |= NBR_MISSING
     return captured, events
 
@@ -331,7 +336,7 @@
         return code_block(block, self.history, self.depth)
 
     def commit(self, block, coded, schedule):
-        captured, events = neighbor_cost(schedule)
+        captured, events = neighbor_cost(schedule, block.pattern_off)
         self.events |= events
         neighbor = COST_MAX if captured is None else captured
 
