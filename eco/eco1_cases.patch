diff --git a/model/gen_cases.py b/model/gen_cases.py
index fa9bb9c..06fb5d9 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -378,7 +378,9 @@ def run_defects():
             stim.packet(register_write("CONTROL", 0x0007), at=line_start + dpc.LINE_SAMPLES)
         if index == 7:
             stim.packet(table_read(74, 7), at=line_start + dpc.LINE_SAMPLES)
-    stim.packet(register_write("SETTLE", 6), at=line_start + dpc.LINE_SAMPLES)
+    # The three open-belt lines with statistics clear leave a count of 2 here, so SETTLE 3 judges
+    # from the second line below, where the count without the restart reached 6.
+    stim.packet(register_write("SETTLE", 3), at=line_start + dpc.LINE_SAMPLES)
     start = line_start + PERIOD
     reads = {1: (74, 7), 2: (444, 7), 3: (647, 7), 4: (1287, 7), 5: (337, 7), 6: (1637, 7),
              7: (1997, 7)}
@@ -976,6 +978,215 @@ def resume(stim, detector, noise, release):
     stim.idle(2300)
 
 
+# ---------------------------------------------------------------------------
+# Settling count
+# ---------------------------------------------------------------------------
+
+# Lines start at the time-out apart, which leaves 128 cycles of blanking and still counts as line N+1.
+# A reply can start only from about E(2047) + 44, after the previous line's output, to E(2047) + 76,
+# so a write that lands just before a line start has its reply in the next blanking.
+SETTLE_GAP = 0x0880
+DEAD_PIXEL = 700
+STATISTICS_ON = 0x0007
+STATISTICS_OFF = 0x0003
+
+
+# The last word lands at earliest, and after the reply to the packet that ended at previous.
+def packet_after(stim, words, previous=None, earliest=0, latest=None):
+    last = max(earliest, stim.now + len(words) - 1)
+    if previous is not None:
+        last = max(last, reply_end(stim, previous) + 1)
+    if latest is not None and last > latest:
+        raise RuntimeError("packet would end at edge %d, after %d" % (last, latest))
+    return stim.packet(words, at=last - len(words) + 1)
+
+
+# STATUS read with P + 4 at E(2047) + offset
+def status_at(stim, line_start, offset):
+    last = line_start + dpc.LINE_SAMPLES - 1 + offset - dpc.REGISTER_SAMPLE
+    return packet_after(stim, register_read("STATUS"), None, last, last)
+
+
+# STATUS[2] and the flag of the first word read are compared with what the run is written for, so
+# that a model change which moves the count cannot leave the run testing nothing.
+def check_replies(stim, expected):
+    model = probe(stim)
+    for edge, field, value in expected:
+        pending = next((p for p in model.replies if p.edge == edge), None)
+        if pending is None or pending.finished is None:
+            raise RuntimeError("the packet at edge %d gets no reply" % edge)
+        word = pending.reply[1]
+        got = (word >> 2) & 1 if field == "judged" else word >> 15
+        if got != value:
+            raise RuntimeError("%s is %d after the packet at edge %d, not %d" % (field, got, edge, value))
+
+
+def run_settle_restart():
+    stim = Stimulus()
+    detector = Detector(1111, {DEAD_PIXEL: "dead"})
+    noise = Random(11)
+    expected = []
+    release = stim.reset(4)
+
+    # With k_s = 0 the dead pixel's mean is -2048 from its first update, the only value past a
+    # MEAN_LIMIT of 2047, and the floor keeps msq from flagging. The pixel is flagged exactly when a
+    # line is judged.
+    at = release + dpc.ACCEPT_DELAY + 8
+    for name, value in (("SHIFTS", 0x0000), ("FLAG_FLOOR", 0x7FFF), ("MEAN_LIMIT", 0x07FF), ("SETTLE", 2)):
+        stim.packet(register_write(name, value), at=at)
+        at = stim.now + 40
+    starts = [at + 200 + index * SETTLE_GAP for index in range(13)]
+    ends = [line_start + dpc.LINE_SAMPLES - 1 for line_start in starts]
+
+    # count 0 to 2, and CONTROL.statistics cleared after the last sample of the second line
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[0])
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[1])
+    edge = packet_after(stim, register_write("CONTROL", STATISTICS_OFF), None, ends[1] + 3)
+    edge = packet_after(stim, register_read("STATUS"), edge)
+    expected.append((edge, "judged", 1))
+
+    # off at count = SETTLE, then set again after the last sample, and cleared 3 edges before the
+    # next line, which keeps statistics on
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[2])
+    edge = packet_after(stim, register_write("CONTROL", STATISTICS_ON), None, ends[2] + 3)
+    edge = packet_after(stim, register_read("STATUS"), edge)
+    expected.append((edge, "judged", 0))
+    edge = packet_after(stim, register_write("SETTLE", 1), edge, latest=starts[3] - 4)
+    last = starts[3] - 3
+    edge = packet_after(stim, register_write("CONTROL", STATISTICS_OFF), edge, last, last)
+
+    # counted from 0 and not judged, so the dead pixel keeps flag 0
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[3])
+    edge = packet_after(stim, table_read(DEAD_PIXEL, 1), edge)
+    expected.append((edge, "flag", 0))
+    edge = packet_after(stim, register_read("STATUS"), edge)
+    expected.append((edge, "judged", 1))
+
+    # off at count = SETTLE - 1, with the count at 0 from E(2047) + 10
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[4])
+    edge = status_at(stim, starts[4], 10)
+    expected.append((edge, "judged", 0))
+    edge = packet_after(stim, register_write("SETTLE", 2), edge, latest=starts[5] - 4)
+    last = starts[5] - 4
+    edge = packet_after(stim, register_write("CONTROL", STATISTICS_ON), edge, last, last)
+
+    # two lines counted without judgement, the count still 1 at E(2047) + 9 of the second
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[5])
+    edge = packet_after(stim, table_read(DEAD_PIXEL, 1), edge)
+    expected.append((edge, "flag", 0))
+    edge = packet_after(stim, register_read("STATUS"), edge)
+    expected.append((edge, "judged", 0))
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[6])
+    edge = status_at(stim, starts[6], 9)
+    expected.append((edge, "judged", 0))
+    edge = packet_after(stim, table_read(DEAD_PIXEL, 1), edge)
+    expected.append((edge, "flag", 0))
+
+    # judged at count = SETTLE
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[7])
+    edge = status_at(stim, starts[7], 10)
+    expected.append((edge, "judged", 1))
+    edge = packet_after(stim, table_read(DEAD_PIXEL, 1), edge)
+    expected.append((edge, "flag", 1))
+    edge = packet_after(stim, register_write("CONTROL", STATISTICS_OFF), edge, latest=starts[8] - 4)
+    edge = packet_after(stim, register_write("SETTLE", 3), edge, latest=starts[8] - 4)
+
+    # dark, object and misframed open-belt lines with statistics off keep the count at 3
+    stim.line(dpc.DARK, detector.dark_line(noise), at=starts[8])
+    edge = packet_after(stim, register_read("STATUS"), edge)
+    expected.append((edge, "judged", 1))
+    stim.line(dpc.OBJECT, detector.object_line(noise, 8), at=starts[9])
+    edge = packet_after(stim, register_read("STATUS"), edge)
+    expected.append((edge, "judged", 1))
+
+    # The ingress is out of step after a missing TLAST until an idle edge, so the read waits for it.
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[10], fault="no_last")
+    edge = packet_after(stim, register_read("STATUS"), edge, ends[10] + 8)
+    expected.append((edge, "judged", 1))
+    edge = packet_after(stim, register_write("CONTROL", STATISTICS_ON), edge, latest=starts[11] - 4)
+    edge = packet_after(stim, register_write("SETTLE", 4), edge, latest=starts[11] - 4)
+
+    # a misframed line with statistics on does not count either
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[11], fault="early_last", where=2046)
+    edge = packet_after(stim, register_read("STATUS"), edge)
+    expected.append((edge, "judged", 0))
+
+    # a reset in the middle of a line clears the count, which then moves from 0 at E(2047) + 10
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[12])
+    release = stim.reset_at(starts[12] + 1000)
+    edge = stim.packet(register_write("SETTLE", 1), at=release + dpc.ACCEPT_DELAY + 8)
+    first = stim.line(dpc.OPEN, detector.open_line(noise), at=stim.now + 200)
+    edge = status_at(stim, first, 9)
+    expected.append((edge, "judged", 0))
+    second = first + SETTLE_GAP
+    edge = packet_after(stim, register_write("SETTLE", 2), edge, latest=second - 4)
+    stim.line(dpc.OPEN, detector.open_line(noise), at=second)
+    edge = status_at(stim, second, 10)
+    expected.append((edge, "judged", 1))
+    stim.idle(4400)
+    check_replies(stim, expected)
+    return stim, None, False
+
+
+# 255 counted lines take about 540,000 cycles. The receiver holds tready low over most of them, so
+# that nearly all are lost whole to FIFO overflow and the expected output fits the testbench.
+def run_settle_saturate():
+    stim = Stimulus()
+    detector = Detector(1212)
+    noise = Random(12)
+    expected = []
+    release = stim.reset(4)
+    stim.packet(register_write("SETTLE", 255), at=release + dpc.ACCEPT_DELAY + 8)
+    starts = [stim.now + 200 + index * PERIOD for index in range(259)]
+    stim.hold_ready_low(starts[0], starts[246] - 1000)
+    for line_start in starts[:254]:
+        stim.line(dpc.OPEN, detector.open_line(noise), at=line_start)
+
+    # 254 lines, 255, and 255 again
+    edge = status_at(stim, starts[253], 10)
+    expected.append((edge, "judged", 0))
+    for line_start in starts[254:256]:
+        stim.line(dpc.OPEN, detector.open_line(noise), at=line_start)
+        edge = status_at(stim, line_start, 10)
+        expected.append((edge, "judged", 1))
+    edge = packet_after(stim, register_write("CONTROL", STATISTICS_OFF), edge, latest=starts[256] - 4)
+
+    # one line with statistics off, then counting from 0
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[256])
+    edge = status_at(stim, starts[256], 10)
+    expected.append((edge, "judged", 0))
+    edge = packet_after(stim, register_write("CONTROL", STATISTICS_ON), edge, latest=starts[257] - 4)
+    edge = packet_after(stim, register_write("SETTLE", 1), edge, latest=starts[257] - 4)
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[257])
+    edge = status_at(stim, starts[257], 9)
+    expected.append((edge, "judged", 0))
+    edge = packet_after(stim, register_write("SETTLE", 2), edge, latest=starts[258] - 4)
+    stim.line(dpc.OPEN, detector.open_line(noise), at=starts[258])
+    edge = status_at(stim, starts[258], 10)
+    expected.append((edge, "judged", 1))
+    stim.idle(4400)
+    check_replies(stim, expected)
+    return stim, None, False
+
+
+# Runs joined end to end. Each begins with its own reset, and the replies of each part must be
+# those that it gives alone, so that no state crosses the reset.
+def joined(*parts):
+    stim = Stimulus()
+    alone = []
+    for part, phases, workload in parts:
+        if phases or workload:
+            raise ValueError("a run with power phases cannot be joined")
+        offset = stim.now
+        stim.words.extend(part.words)
+        stim.ready_low.update(edge + offset for edge in part.ready_low)
+        alone += [(pending.edge + offset, pending.reply) for pending in probe(part).replies]
+    together = [(pending.edge, pending.reply) for pending in probe(stim).replies]
+    if together != alone:
+        raise RuntimeError("the joined runs reply differently from the runs alone")
+    return stim, None, False
+
+
 def run_random(seed):
     for attempt in range(40):
         stim = random_stimulus(seed * 1000 + attempt)
@@ -1070,6 +1281,13 @@ RUNS = [("workload", run_workload),
         ("random_1", lambda: run_random(1)),
         ("random_2", lambda: run_random(2))]
 
+# The settling count is what decides when flags are judged, so its runs follow the defects run in
+# one case: the testbench allows twelve runs. Its 4 MB of case files are too large to keep, so
+# they are written before the testbench runs, and --check leaves them out.
+RUNS[RUNS.index(("defects", run_defects))] = \
+    ("defects", lambda: joined(run_defects(), run_settle_restart(), run_settle_saturate()))
+GENERATED = {"defects"}
+
 # ---------------------------------------------------------------------------
 # Case files
 # ---------------------------------------------------------------------------
@@ -1135,10 +1353,12 @@ def write_run(folder, name, stim, phases, workload):
     return model
 
 
-def generate(folder, quiet=False):
+def generate(folder, quiet=False, names=None):
     os.makedirs(folder, exist_ok=True)
     rows = []
     for name, build in RUNS:
+        if names is not None and name not in names:
+            continue
         stim, phases, workload = build()
         model = write_run(folder, name, stim, phases, workload)
         summary = model.summary()
@@ -1152,18 +1372,36 @@ def generate(folder, quiet=False):
     return rows
 
 
+def case_name(file_name):
+    return file_name.rsplit(".", 1)[0]
+
+
 def main():
     parser = argparse.ArgumentParser(description="write tests/cases from the reference model")
     parser.add_argument("--check", action="store_true",
                         help="regenerate into a temporary folder and compare with tests/cases")
+    parser.add_argument("--only", action="append", metavar="NAME",
+                        help="write only this run (repeatable)")
     arguments = parser.parse_args()
+    known = [name for name, _ in RUNS]
+    if arguments.only:
+        unknown = [name for name in arguments.only if name not in known]
+        if unknown:
+            parser.error("no run named %s" % ", ".join(unknown))
+        if arguments.check:
+            parser.error("--only and --check do not combine")
     if not arguments.check:
-        generate(CASES)
+        generate(CASES, names=arguments.only)
         return 0
+
+    kept = [name for name in known if name not in GENERATED]
+    for name in sorted(GENERATED):
+        print("left out: %s (written at build time, not kept in tests/cases)" % name)
     with tempfile.TemporaryDirectory() as folder:
-        generate(folder, quiet=True)
+        generate(folder, quiet=True, names=kept)
         fresh = sorted(os.listdir(folder))
-        committed = sorted(f for f in os.listdir(CASES) if not f.startswith(".")) \
+        committed = sorted(f for f in os.listdir(CASES)
+                           if not f.startswith(".") and case_name(f) not in GENERATED) \
             if os.path.isdir(CASES) else []
         differ = [f for f in fresh if f not in committed
                   or not filecmp.cmp(os.path.join(folder, f), os.path.join(CASES, f), shallow=False)]
