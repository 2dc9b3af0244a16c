--- a/model/engine.py
+++ b/model/engine.py
@@ -76,10 +76,15 @@
     return code
 
 
+def w_flag(wc):
+    """Header bit 118: the clip-space w is zero or negative."""
+    return int(signed32(wc) <= 0)
+
+
 def pack_vertex(staging, two_sided):
     """Beats of one vertex from a lane's 16 staging slots."""
     code = clip_code(*staging[0:4])
-    first = (1 << 127) | (int(two_sided) << 126) | (code << 120)
+    first = (1 << 127) | (int(two_sided) << 126) | (code << 120) | (w_flag(staging[3]) << 118)
     first |= (staging[4] & MASK32) << 64
     first |= (staging[5] & MASK32) << 32
     first |= staging[6] & MASK32
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -966,10 +966,158 @@
     send_vertices(run, screen_vertices(run.random, 3))
     run.flush()
     operands_test(run)
+    w_flag_test(run, image)
     run.drain()
     return run
 
 
+# clip-space w for the w flag in header bit 118, as raw S15.16
+ONE = 0x10000
+W_FLAGGED = {"zero": 0, "minus one LSB": MASK32, "most negative": 0x80000000, "minus one": (-ONE) & MASK32,
+             "minus a quarter": (-(ONE // 4)) & MASK32}
+W_CLEAR = {"one LSB": 1, "most positive": 0x7FFFFFFF, "one": ONE, "a half": ONE // 2}
+W_CASES = dict(W_FLAGGED, **W_CLEAR)
+W_CASES.update(("bit %d" % bit, 1 << bit) for bit in range(31))
+
+
+def w_position(w, x=0, y=0, z=0):
+    return (x, y, z, w)
+
+
+def w_vertex(run, cases, name, position, normal=(0, 0, ONE)):
+    """Sends a raw vertex and notes its case and lane for w_flag_check."""
+    if not any(position[:3]):
+        name += " at the origin"
+    cases.append((name, run.engine.count % 2, position[3]))
+    run.send(vertex_packet(position, normal, (ONE, ONE // 2, ONE // 4, ONE), raw=True))
+
+
+def w_flag_check(run, cases, two_sided=False):
+    """Compares header bits 119:96 of the model's last vertices with the w
+    that each was sent with, and returns the (case, lane) pairs seen."""
+    entries = [beat for tag, beat in run.expected if tag in (TAG_BEAT, TAG_LOSSY)]
+    firsts = [index for index, beat in enumerate(entries) if beat >> 127]
+    seen = set()
+    for (name, lane, w), index in zip(cases, firsts[len(firsts) - len(cases):]):
+        first = entries[index]
+        want = int(signed(w) <= 0)
+        if (first >> 96) & 0xFFFFFF != want << 22:
+            raise SystemExit("run %s: header %032x of case '%s' in lane %d, w %08x" % (
+                run.name, first, name, lane, w))
+        beats = 3 if two_sided else 2
+        if index + beats > len(entries) or (index + beats < len(entries) and not entries[index + beats] >> 127):
+            raise SystemExit("run %s: case '%s' in lane %d does not give %d beats" % (run.name, name, lane, beats))
+        seen.add((name, lane))
+    cases.clear()
+    return seen
+
+
+def w_identity(run, image):
+    run.load_microcode(image)
+    run.set_viewport(1.0, 0.0, 1.0, 0.0, 1.0, 0.0)
+    run.set_matrix(IDENTITY, projection=True)
+    run.set_matrix(IDENTITY)
+    run.set_enable(False)
+
+
+def w_flag_test(run, image):
+    """Header bit 118 against clip-space w at zero, one LSB either side, the
+    ends of the range and each single bit, on both lanes, one-sided and
+    two-sided, back to back and around core resets. The matrices are the
+    identity, so the clip w is the vertex's w, which a trial run of the model
+    confirms for every case."""
+    rng = random.Random(41)
+    w_identity(run, image)
+    run.flush()
+    for name, w in W_CASES.items():
+        trial = copy.deepcopy(run.engine)
+        trial.packet(vertex_packet(w_position(w, ONE), (0, 0, ONE), (ONE, ONE, ONE, ONE), raw=True))
+        trial.packet(flush_packet())
+        if trial.staging[0][3] != w:
+            raise SystemExit("run %s: clip w of case '%s' is %08x, not %08x" % (
+                run.name, name, trial.staging[0][3], w))
+    seen = set()
+    cases = []
+
+    # every case on each lane, at the origin and off it, then paired with its opposite
+    for name, w in W_CASES.items():
+        for position in (w_position(w), w_position(w, ONE, -ONE // 2, ONE // 3),
+                         w_position(w, -ONE // 3, 0, ONE), w_position(w)):
+            w_vertex(run, cases, name, position)
+    for name, w in W_FLAGGED.items():
+        for other, clear in W_CLEAR.items():
+            w_vertex(run, cases, name, w_position(w, rng.randrange(-ONE, ONE)))
+            w_vertex(run, cases, other, w_position(clear, 0, rng.randrange(-ONE, ONE)))
+            w_vertex(run, cases, other, w_position(clear, 0, 0, rng.randrange(-ONE, ONE)))
+            w_vertex(run, cases, name, w_position(w, rng.randrange(-ONE, ONE), 0, 0))
+    run.flush()
+    seen |= w_flag_check(run, cases)
+
+    # back to back with the output stalling at random: flags 0 1 0 1, then
+    # 1 1 0 0 1 0 0 1, which changes the flag from vertex to vertex in each lane
+    run.ready(READY_RANDOM, probability=150)
+    flagged = list(W_FLAGGED.items())
+    clear = list(W_CLEAR.items())
+    for pattern in ((0, 1, 0, 1), (1, 1, 0, 0, 1, 0, 0, 1), (1, 1, 0)):
+        for flag in pattern:
+            name, w = rng.choice(flagged if flag else clear)
+            w_vertex(run, cases, name, w_position(w, rng.randrange(-2 * ONE, 2 * ONE)))
+    run.flush()
+    seen |= w_flag_check(run, cases)
+    run.ready(READY_HIGH)
+
+    # two-sided lighting, three beats a vertex
+    run.set_light(0, directional_light((0.0, 0.0, 1.0)))
+    run.set_material(make_material())
+    run.set_scene_ambient((0.2, 0.2, 0.2, 1.0))
+    run.set_enable(True, 0x01, True)
+    for name in ("zero", "minus one LSB", "most negative", "one LSB", "most positive", "one"):
+        w = W_CASES[name]
+        w_vertex(run, cases, name, w_position(w))
+        w_vertex(run, cases, name, w_position(w, ONE // 2, ONE // 4, 0), (0, 0, -ONE))
+    for flag in (1, 0, 1, 1, 0, 0):
+        name, w = rng.choice(flagged if flag else clear)
+        w_vertex(run, cases, name, w_position(w, rng.randrange(-ONE, ONE)), (0, ONE, 0))
+    run.flush()
+    run.drain()
+    seen |= w_flag_check(run, cases, two_sided=True)
+
+    # a core reset in a vertex packet while flagged vertices are in flight,
+    # then one between the beats of a flagged vertex
+    for name, w in flagged[:4]:
+        w_vertex(run, cases, name, w_position(w))
+    run.flush()
+    seen |= w_flag_check(run, cases, two_sided=True)
+    run.reset(RESET_CORE, 3, 2500)
+    run.send(vertex_packet(w_position(MASK32), (0, 0, ONE), (ONE, ONE, ONE, ONE), raw=True), model=False)
+    run.gap(200)
+    run.segment()
+    w_identity(run, image)
+    for name in ("one", "zero", "most positive", "minus one LSB", "one LSB", "most negative"):
+        w_vertex(run, cases, name, w_position(W_CASES[name], ONE))
+    run.flush()
+    run.drain()
+    seen |= w_flag_check(run, cases)
+
+    run.reset(RESET_BEATS, 0, 2 * CORE_PERIOD_PS + 900)
+    for name in ("zero", "minus one", "one", "minus one LSB"):
+        w_vertex(run, cases, name, w_position(W_CASES[name]))
+    run.flush()
+    seen |= w_flag_check(run, cases)
+    run.gap(400)
+    run.segment()
+    w_identity(run, image)
+    for name in ("one LSB", "most negative", "minus a quarter", "a half", "zero", "most positive"):
+        w_vertex(run, cases, name, w_position(W_CASES[name], -ONE))
+    run.flush()
+    seen |= w_flag_check(run, cases)
+
+    for name in list(W_CASES) + ["zero at the origin"]:
+        for lane in (0, 1):
+            if (name, lane) not in seen:
+                raise SystemExit("run %s: w case '%s' misses lane %d" % (run.name, name, lane))
+
+
 REGISTERS_SOURCE = CASES / "registers.uc"
 REGISTERS_IMAGE = CASES / "registers.hex"
 
@@ -1961,7 +2109,7 @@
     "config_budget": 40000,
     "stack_budget": 65000,
     "exponents_budget": 20000,
-    "edges_budget": 17500,
+    "edges_budget": 34000,
     "backpressure_fill": 100,
     "backpressure_hold": 6000,
     "backpressure_budget": 35000,
--- a/tb/tnl_tb.sv
+++ b/tb/tnl_tb.sv
@@ -130,6 +130,7 @@
   int     beat_count = 0;
   int     vertex_count = 0;
   int     lossy_skipped = 0;
+  int     flagged_count = 0;
   bit     after_core_reset = 0;
   longint measure_start = 0;
 
@@ -1085,6 +1086,9 @@
     if (silent) begin
       fail($sformatf("beat %0d left in a silent window: %032x", beat_count, beat));
     end
+    if (beat[127] && (beat[119] || beat[117:96] != 0)) begin
+      fail($sformatf("beat %0d has header bits 119 or 117:96 set: %032x", beat_count, beat));
+    end
     apply_marks();
     if (beat[127]) begin
       skip_lost_vertices(beat);
@@ -1104,10 +1108,15 @@
                beat_count, vertex_count, exp_index, core_cycle);
       $display("tnl_tb:   expected %032x", expected[exp_index][127:0]);
       $display("tnl_tb:   got      %032x", beat);
+      if (beat[127] && expected[exp_index][118] != beat[118]) begin
+        fail($sformatf("beat %0d mismatch, w flag %0d where %0d is expected", beat_count, beat[118],
+                       expected[exp_index][118]));
+      end
       fail($sformatf("beat %0d mismatch", beat_count));
     end
     if (beat[127]) begin
       vertex_count++;
+      flagged_count += int'(beat[118]);
     end
     beat_count++;
     exp_index++;
@@ -1154,8 +1163,10 @@
     fabric_phase = real'($urandom_range(0, 999)) / 1000.0 * fabric_period;
     clocks_set = 1'b1;
 
+    // The release 1.3.1 copy runs from the project's root with the cases
+    // that its own model wrote.
     if (!$value$plusargs("cases=%s", case_folder)) begin
-      case_folder = "tests/cases";
+      case_folder = "build/eco/src/tests/cases";
     end
     stim_file = $sformatf("%s/%s.stim", case_folder, test_name);
     expect_file = $sformatf("%s/%s.exp", case_folder, test_name);
@@ -1239,6 +1250,7 @@
     end
     $display("tnl_tb: %0d words sent, %0d beats and %0d vertices checked, %0d resets, worst recovery %0d fabric cycles",
              words_taken, beat_count, vertex_count, resets_applied, recovery_worst);
+    $display("tnl_tb: %0d vertices with the w flag", flagged_count);
     if (split_beats > 0) begin
       $display("tnl_tb: %0d core resets between the beats of a vertex", split_beats);
     end
