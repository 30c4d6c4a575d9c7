--- a/model/stimulus.py
+++ b/model/stimulus.py
@@ -88,3 +88,8 @@
 
 def readout_packet():
     return packet(0x5)
+
+
+def hold_packet(hold, reserved=0):
+    """HOLD with hold_taps = hold; reserved goes into payload bits 3 to 1."""
+    return packet(0x6, ((reserved << 1) | hold, 1))
--- a/model/timeline.py
+++ b/model/timeline.py
@@ -8,6 +8,11 @@
 same chip state merge again. A case whose outcome depends on a placement is
 refused, unless the event was sent with `alternatives=True`; the testbench
 then accepts each outcome that the model found, and no other.
+
+A packet sent with `twin=(earlier, words)` lands exactly `words` words after
+the place where the earlier packet landed, in every branch. The case must give
+the two packets the same phase against every clock (see CLOCKS_REPEAT_PS),
+so that the chip takes them at the same point of their words too.
 """
 
 import bisect
@@ -35,6 +40,10 @@
 BYTE_PS = 10 * NS
 MAX_BRANCHES = 64
 
+# core_clk (9.708 ns), adc_clk and host_clk all return to the same phases
+# after this time: 5,000, 4,854 and 2,427 of their periods.
+CLOCKS_REPEAT_PS = 48_540_000
+
 GENERATOR = "python3 model/gen_cases.py"
 
 
@@ -65,7 +74,7 @@
 
 
 class Packet:
-    def __init__(self, index, nibbles, trigger, first_negedge, alternatives, label):
+    def __init__(self, index, nibbles, trigger, first_negedge, alternatives, label, twin=None):
         self.index = index
         self.nibbles = nibbles
         self.trigger = trigger
@@ -74,6 +83,7 @@
         self.frame_low = first_negedge + HOST_PERIOD_PS * len(nibbles)
         self.alternatives = alternatives
         self.label = label
+        self.twin = twin
         self.lost = False
         self.edge = -1
         self.window = None
@@ -92,11 +102,13 @@
         self.levels = []
         self.readout = None
         self.packet_floor = 0
+        self.landed = {}
 
     def fork(self):
         other = copy.copy(self)
         other.chip = copy.deepcopy(self.chip)
         other.placements = dict(self.placements)
+        other.landed = dict(self.landed)
         other.internal = [list(event) for event in self.internal]
         other.levels = list(self.levels)
         return other
@@ -105,7 +117,7 @@
         return (self.chip.signature(),
                 tuple(sorted((i, p) for i, p in self.placements.items() if p > slot)),
                 tuple(tuple(e) for e in self.internal),
-                self.readout, self.packet_floor)
+                self.readout, self.packet_floor, tuple(sorted(self.landed.items())))
 
 
 class Case:
@@ -215,13 +227,16 @@
 
     # host side
 
-    def send(self, nibbles, at=None, alternatives=False, label=""):
+    def send(self, nibbles, at=None, alternatives=False, label="", twin=None):
         """Queue a packet. It starts on the first host_clk falling edge after
         `at` (default: the next ADC word) once the previous packet and its
-        idle cycle are done."""
+        idle cycle are done. twin is (earlier packet, words)."""
         trigger = off_edge(self.next_time() if at is None else at)
         negedge = host_negedge_after(max(trigger, self.host_free))
-        packet = Packet(len(self.packets), list(nibbles), trigger, negedge, alternatives, label)
+        if twin is not None:
+            twin = (twin[0].index, twin[1])
+        packet = Packet(len(self.packets), list(nibbles), trigger, negedge, alternatives, label,
+                        twin)
         self.host_free = packet.frame_low
         self.packets.append(packet)
         return packet
@@ -334,6 +349,8 @@
         for packet in self.packets:
             if not packet.lost:
                 starting.setdefault(packet.window[0], []).append(packet)
+        self.twinned = {packet.twin[0] for packet in self.packets
+                        if packet.twin is not None and not packet.lost}
         checks = {}
         for time, signal in self.checks:
             slot = bisect.bisect_right(self.slot_times, time - 100 * NS) - 1
@@ -447,6 +464,18 @@
         lo, hi = window
         if key[0] == "packet":
             lo = max(lo, branch.packet_floor)
+            twin = self.packets[key[1]].twin
+            if twin is not None:
+                if twin[0] not in branch.landed:
+                    raise CaseError(f"{self.packets[key[1]].describe()} opens before its twin "
+                                    "has landed")
+                placement = branch.landed.pop(twin[0]) + twin[1]
+                if not lo <= placement <= hi:
+                    raise CaseError(f"{self.packets[key[1]].describe()} can't land {twin[1]} "
+                                    f"words after its twin (words {lo} to {hi})")
+                branch.placements[key[1]] = placement
+                branch.packet_floor = placement
+                return [branch]
         sensitive = set()
         for q in range(lo, min(hi, len(self.words))):
             if self.delivered[q] and self.words[q][2]:
@@ -540,6 +569,8 @@
             self.take_stream(branch, slot, packet.window)
             self.level_change(branch, before, packet.window)
             del branch.placements[index]
+            if index in self.twinned:
+                branch.landed[index] = slot
 
     def step(self, branch, slot):
         chip = branch.chip
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -8,9 +8,9 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from stimulus import (RING_WORDS, PUSH, BLANK, MODE, count_packet, packet, quiet_packet,
-                      readout_packet, step_packet, template_packet)
-from timeline import Case, NS, READOUT_END
+from stimulus import (RING_WORDS, PUSH, BLANK, MODE, count_packet, hold_packet, packet,
+                      quiet_packet, readout_packet, step_packet, template_packet)
+from timeline import ADC_PERIOD_PS, CLOCKS_REPEAT_PS, HOST_PERIOD_PS, Case, NS, READOUT_END
 
 RECORD_NS = 2048 * 10
 READOUT_NS = READOUT_END[1] // NS + 200
@@ -628,8 +628,159 @@
     return case
 
 
+def hold():
+    templates = mode_templates(0)
+    rings = [
+        ring_table(templates),
+        ring_table(templates, {0: (6, 9), 1: (12, 2)}),
+        ring_table(templates, {0: (10, -4), 1: (5, 7)}),
+        ring_table(templates, {0: (13, 5), 1: (0, 0)}),
+    ]
+    case = Case("hold", rings, "tap hold: train, hold through leaky blank records, release, "
+                "held and adapting blank records back to back, bad HOLD packets, HOLD in a "
+                "readout, HOLD against a record start, across resets")
+    case.idle(30, seed=1900)
+    case.send(step_packet(9, 12))
+    case.send(quiet_packet(1600, 448))
+    case.send(count_packet(4))
+    load_templates(case, 0)
+
+    def blank_record(ring, noise, base, seed):
+        case.record(blank=1, ring=ring, noise=noise, base=base, seed=seed)
+
+    def send_in_window(nibbles, start, label):
+        # early in the record, where the taps of a record that took it at once would differ
+        return case.send(nibbles, at=case.slot_times[start + 150], label=label)
+
+    # train, then hold from the record after the last training one
+    for number, gap in enumerate([0, 1, 2, 0]):
+        start = case.slot
+        blank_record(1, 3, (2, -1), 1910 + number)
+        if number == 3:
+            send_in_window(hold_packet(1), start, "hold in the last training record")
+        case.idle(gap)
+
+    # acquire, with leaky blank records (ion signal and another ringing) held
+    for number, kind in enumerate("NLNLLNLN"):
+        if kind == "N":
+            case.record(ring=1, noise=3, base=(2, -1), seed=1920 + number)
+        else:
+            blank_record(2, 6, (5, -4), 1930 + number)
+        case.idle(number % 4)
+    case.advance(1000)
+    case.check("ready")
+    request = case.send(readout_packet(), label="first readout")
+    case.catch_up()
+    case.advance(500)
+    case.check("error")
+
+    # release in the readout, while a leaky record runs, and adapt to a new ringing
+    start = case.slot
+    blank_record(2, 6, (5, -4), 1940)
+    send_in_window(hold_packet(0), start, "release in a readout")
+    case.catch_up()
+    case.check("error")
+    for number in range(3):
+        blank_record(3, 3, (2, -1), 1945 + number)
+        case.idle(number)
+    wait_readout(case, request)
+    case.check("ready")
+    case.check("error")
+
+    # Blank records back to back, adapting (A) and held (H), and normal
+    # records (N) between the groups. Each packet goes in the record before
+    # the one it is for, and a bad HOLD leaves the setting as it was.
+    case.send(step_packet(7, 12))
+    case.send(count_packet(5))
+    case.catch_up()
+    plan = [
+        ("A", 0, hold_packet(1), "hold"),
+        ("H", 20, hold_packet(0), "release"),
+        ("N", 20, hold_packet(1), "hold"),
+        ("H", 1, hold_packet(0), "release"),
+        ("A", 20, [0x6, 0x1, 0x6], "hold with a bad check"),
+        ("N", 20, None, ""),
+        ("A", 2, hold_packet(1, reserved=5), "hold with reserved bits"),
+        ("H", 3, [0x6, 0x6], "short release"),
+        ("H", 0, [0x6, 0x0, 0x6, 0x0], "long release"),
+        ("H", 20, hold_packet(0, reserved=7), "release with reserved bits"),
+        ("A", 20, None, ""),
+        ("N", 20, hold_packet(1), "hold"),
+        ("H", 0, hold_packet(0), "release"),
+        ("A", 0, hold_packet(1), "hold"),
+        ("H", 20, None, ""),
+        ("N", 20, None, ""),
+        ("N", 20, None, ""),
+    ]
+    for number, (kind, gap, nibbles, label) in enumerate(plan):
+        start = case.slot
+        if kind == "N":
+            case.record(ring=1, noise=3, base=(2, -1), seed=1950 + number)
+        else:
+            blank_record(2 + number % 2, 4, (3, -2), 1950 + number)
+        if nibbles is not None:
+            send_in_window(nibbles, start, label)
+        if label == "hold with a bad check":
+            case.catch_up()
+            case.check("error")
+        case.idle(gap)
+    case.advance(1000)
+    case.check("ready")
+    request = case.send(readout_packet(), label="second readout")
+    case.catch_up()
+    case.advance(500)
+    case.check("error")
+    wait_readout(case, request)
+
+    # HOLD against a record start, in parts that each begin with a reset, so
+    # that hold_taps is 0 again and blank record P1 must adapt. Only channel
+    # A has a template, and channel B stays at code 128, where it needs none.
+    # A STEP is aimed at the start of P1 and, one repeat of the clock phases
+    # later, a HOLD at the start of P2, as its twin. A chip that treats HOLD
+    # as it treats STEP in the cycle in which a record starts gives one of the
+    # two outcomes. Normal record R shows the taps in the first bins of a
+    # readout that the next reset cuts, along with a HOLD cut by that reset.
+    repeat_words = CLOCKS_REPEAT_PS // ADC_PERIOD_PS
+    for number in range(12):
+        shift = 2500 * number
+        fall = case.host_edge(case.next_time() + 3 * NS, 1) + 100
+        case.send(hold_packet(1), at=fall - 35 * NS, label="hold cut by reset")
+        case.idle_until(fall + 10 * NS)
+        case.reset(fall, 40 * NS)
+        case.advance(300)
+        case.check("error")
+        for index in range(1024):
+            case.send(template_packet(0, 0, index, templates[0][index]),
+                      label=f"template A0[{index}]")
+        case.catch_up()
+        case.idle(10 + number % 3)
+        aim = case.next_time() - 80 * NS
+        if shift:
+            case.stretch(shift)
+        step = case.send(step_packet(14, 15), at=aim, alternatives=True,
+                         label=f"step against P1 moved by {shift} ps")
+        case.record(blank=1, ring=4, base=(3, 0), noise=0, seed=1990 + number)
+        case.idle(repeat_words - 2048)
+        # one nibble shorter, so it starts one host_clk cycle later to end one repeat later
+        negedge = step.first_sample - HOST_PERIOD_PS // 2 + HOST_PERIOD_PS + CLOCKS_REPEAT_PS
+        case.send(hold_packet(1), at=negedge - HOST_PERIOD_PS // 2,
+                  alternatives=True, twin=(step, repeat_words),
+                  label=f"hold against P2 moved by {shift} ps")
+        case.record(blank=1, ring=4, base=(3, 0), noise=0)
+        case.record(ring=4, base=(3, 0), noise=0)
+        case.advance(1000)
+        case.send(readout_packet(), label="readout cut by reset")
+        case.catch_up()
+        case.advance(4000)
+    case.reset(case.next_time() + 3 * NS, 40 * NS)
+    case.advance(500)
+    case.check("ready")
+    case.check("error")
+    return case
+
+
 CASES = [workload, adaptation, templates, header_counts, readout_race, first_record, tap_update,
-         resets, malformed]
+         resets, malformed, hold]
 
 
 def main():
--- a/model/tests/test_hold_timeline.py
+++ b/model/tests/test_hold_timeline.py
@@ -0,0 +1,48 @@
+import pytest
+
+import gen_cases
+from stimulus import hold_packet, readout_packet, step_packet, template_packet
+from timeline import ADC_PERIOD_PS, CLOCKS_REPEAT_PS, Case, CaseError, NS
+
+REPEAT_WORDS = CLOCKS_REPEAT_PS // ADC_PERIOD_PS
+
+
+def probes(twin=True, hold_delay=0):
+    """A STEP aimed at the start of blank record P1 and a HOLD aimed at the
+    start of blank record P2, one repeat of the clock phases later."""
+    templates = gen_cases.mode_templates(0)
+    case = Case("probes", [gen_cases.ring_table(templates, {0: (13, 5), 1: (0, 0)})])
+    case.idle(30)
+    for index in range(1024):
+        case.send(template_packet(0, 0, index, templates[0][index]))
+    case.catch_up()
+    case.idle(10)
+    step = case.send(step_packet(14, 15), at=case.next_time() - 80 * NS, alternatives=True)
+    case.record(blank=1, ring=1, base=(3, 0), noise=0)
+    case.idle(REPEAT_WORDS - 2048)
+    edge = step.first_sample - 10 * NS
+    case.send(hold_packet(1), at=edge + CLOCKS_REPEAT_PS + 10 * NS + hold_delay,
+              alternatives=True, twin=(step, REPEAT_WORDS) if twin else None)
+    case.record(blank=1, ring=1, base=(3, 0), noise=0)
+    case.record(ring=1, base=(3, 0), noise=0)
+    case.advance(1000)
+    request = case.send(readout_packet())
+    gen_cases.wait_readout(case, request)
+    case.simulate()
+    return case
+
+
+def test_clock_phases_repeat():
+    assert CLOCKS_REPEAT_PS % 9708 == 0
+    assert CLOCKS_REPEAT_PS % 20000 == 0 and CLOCKS_REPEAT_PS % ADC_PERIOD_PS == 0
+
+
+def test_twin_lands_with_its_twin():
+    # each packet alone may land before or after its record's start
+    assert len(probes(twin=False).segments[0]) == 4
+    assert len(probes(twin=True).segments[0]) == 2
+
+
+def test_twin_must_keep_the_phase():
+    with pytest.raises(CaseError, match="twin"):
+        probes(twin=True, hold_delay=200 * NS)
