--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,6 +12,7 @@
                       quiet_packet, readout_packet, step_packet, template_packet)
 from timeline import (ADC_PERIOD_PS, CLOCKS_REPEAT_PS, HOST_PERIOD_PS, Case, CaseError, NS,
                       READOUT_END, host_posedges_between)
+from push_error_cases import push_error
 
 RECORD_NS = 2048 * 10
 READOUT_NS = READOUT_END[1] // NS + 200
@@ -799,8 +800,8 @@
     def blank_record(table, noise, base, seed):
         case.record(blank=1, mode=1, ring=table, noise=noise, base=base, seed=seed)
 
-    def normal_record(seed):
-        case.record(mode=1, ring=ring, noise=3, base=(2, -1), seed=seed)
+    def normal_record(seed, marks=None):
+        case.record(mode=1, ring=ring, noise=3, base=(2, -1), seed=seed, marks=marks)
 
     def send_in_window(nibbles, start, label):
         return case.send(nibbles, at=case.slot_times[start + 150], label=label)
@@ -816,7 +817,8 @@
     blank_record(ring + 1, 6, (5, -4), 2112)
     case.idle(1)
     start = case.slot
-    normal_record(2113)
+    # payload 0x6 also sets push_error, so the push at word 1,200 raises host_error
+    normal_record(2113, marks={1200: PUSH})
     send_in_window(hold_packet(0, reserved=3), start, "mode 1 release with reserved bits")
     case.idle(2)
     start = case.slot
@@ -1094,6 +1096,10 @@
 
 
+# release 2.1
+CASES.append(push_error)
+
+
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--out", default="tests/cases")
     parser.add_argument("names", nargs="*")
--- /dev/null
+++ b/model/push_error_cases.py
@@ -0,0 +1,185 @@
+"""The push_error case of release 2.1, for gen_cases.py."""
+
+from stimulus import (PUSH, count_packet, packet, quiet_packet, readout_packet, step_packet,
+                      template_packet)
+from timeline import ADC_PERIOD_PS, CLOCKS_REPEAT_PS, HOST_PERIOD_PS, CaseError, NS
+
+# The adc_clk edge of word W in the first aimed part comes this long after the
+# HOLD's last nibble is sampled (so 9.75 ns before it), and 2.5 ns later in
+# each part after that, which takes the twelve parts across the core cycle in
+# which the chip takes the HOLD. Adc_clk edges sit 250 ps off the host_clk grid.
+AIM_OFFSET_PS = -9_750
+AIM_WORD = 1000
+
+
+def hold_settings(push_error, hold_taps=0):
+    """HOLD packet writing both of its settings."""
+    return packet(0x6, ((push_error << 1) | hold_taps, 1))
+
+
+def push_error():
+    # The bench takes twelve runs at most, so this case opens with the whole
+    # of first_record and takes the place of that run at the release 2.1 level.
+    # It is imported here because gen_cases imports this module.
+    from gen_cases import first_record
+    case = first_record()
+    case.name = "push_error"
+    case.description = ("first_record, then push error: off after reset, on, off again, other "
+                        "packets leaving it alone, a bad HOLD, an ignored push between a "
+                        "readout request and its start, pushes 2,020 words apart, and HOLD "
+                        "packets aimed across an ignored push in 2.5 ns steps")
+
+    def reset():
+        case.reset(case.next_time() + 3 * NS, 40 * NS)
+        case.advance(300)
+        case.check("error")
+
+    def word_time(start, k):
+        return case.slot_times[start + k]
+
+    def request_readout(after):
+        request = case.send(readout_packet(), at=after, label="readout")
+        case.check("error", at=request.last_sample + 2000 * NS)
+        return request
+
+    # Off after reset, ignored pushes are counted and host_error stays low,
+    # whatever bit 1 of the other packets' fields says.
+    reset()
+    start = case.slot
+    case.record(noise=3, base=(3, -2), seed=2301,
+                marks={1: PUSH, 300: PUSH, 700: PUSH, 1100: PUSH, 1500: PUSH, 2047: PUSH})
+    bit_one_set = [step_packet(9, 14), quiet_packet(100, 302), count_packet(3),
+                   template_packet(1, 1, 5, 6)]
+    for number, nibbles in enumerate(bit_one_set):
+        case.send(nibbles, at=word_time(start, 200 + 400 * number))
+        case.check("error", at=word_time(start, 350 + 400 * number))
+    case.record(noise=3, base=(3, -2), seed=2302)
+    case.advance(1000)
+    case.check("error")
+    request_readout(case.next_time())
+    case.advance(5000)
+
+    # On, then off again, then on with packets of every other kind whose
+    # payload bit 1 is clear
+    reset()
+    case.send(hold_settings(1))
+    case.catch_up()
+    start = case.slot
+    case.record(noise=3, base=(-4, 6), seed=2310, marks={1000: PUSH})
+    case.check("error", at=word_time(start, 900))
+    case.check("error", at=word_time(start, 1040))
+    case.advance(1000)
+    request_readout(case.next_time())
+    case.advance(3000)
+    case.send(hold_settings(0, hold_taps=1), label="off again")
+    case.catch_up()
+    start = case.slot
+    case.record(noise=3, base=(-4, 6), seed=2311, marks={1000: PUSH, 1800: PUSH})
+    case.check("error", at=word_time(start, 1040))
+    case.send(hold_settings(1, hold_taps=1), at=word_time(start, 1100), label="on again")
+    bit_one_clear = [step_packet(9, 12), quiet_packet(100, 300), count_packet(2),
+                     template_packet(1, 1, 6, 4)]
+    for number, nibbles in enumerate(bit_one_clear):
+        case.send(nibbles, at=word_time(start, 1200 + 100 * number))
+    case.check("error", at=word_time(start, 1840))
+    case.advance(1000)
+
+    # After reset it is off again. A dropped packet still raises host_error,
+    # and a bad HOLD with bit 1 set leaves the setting alone.
+    reset()
+    start = case.slot
+    case.record(noise=3, base=(5, 1), seed=2320, marks={1000: PUSH})
+    case.check("error", at=word_time(start, 1040))
+    case.send([0x6, 0x2, 0x5], at=word_time(start, 1200), label="HOLD with a bad check")
+    case.check("error", at=word_time(start, 1400))
+    case.record(noise=3, base=(5, 1), seed=2321)
+    case.advance(1000)
+    request_readout(case.next_time())
+    case.advance(3000)
+    start = case.slot
+    case.record(noise=3, base=(5, 1), seed=2322, marks={1000: PUSH})
+    case.check("error", at=word_time(start, 1040))
+    case.advance(1000)
+
+    # A readout requested in a record waits for its end. An error from before
+    # the request stays until the readout starts, and so does one from a push
+    # ignored in between, which counts in that readout's header.
+    reset()
+    case.send(hold_settings(1))
+    case.catch_up()
+    case.record(noise=3, base=(-2, -7), seed=2330)
+    start = case.slot
+    case.record(noise=3, base=(-2, -7), seed=2331, marks={50: PUSH, 1500: PUSH})
+    case.send(readout_packet(), at=word_time(start, 100), label="readout inside a record")
+    case.check("error", at=word_time(start, 300))
+    case.check("error", at=word_time(start, 1600))
+    case.idle(150)
+    case.check("error")
+    case.advance(5000)
+
+    # Pushes 2,020 words apart lose every second one, which falls inside the
+    # record that the one before started.
+    reset()
+    case.send(hold_settings(1))
+    case.catch_up()
+    start = case.slot
+    for number in range(8):
+        case.record(noise=3, base=(6, 2), seed=2340 + number, length=2020)
+    case.check("error", at=word_time(start, 1900))
+    case.check("error", at=word_time(start, 2060))
+    case.advance(1000)
+    request_readout(case.next_time())
+    case.advance(5000)
+
+    aimed_parts(case)
+
+    reset()
+    case.check("ready")
+    case.advance(1000)
+    return case
+
+
+def aimed_parts(case, parts=12):
+    """HOLD packets setting push_error aimed across an ignored push at word
+    W of a record, with W moved 2.5 ns later in each part, each part from a
+    reset. One repeat of the clock phases later, after a readout has cleared
+    host_error and push_error is off again, a second HOLD lands exactly as
+    far from word W of the next record, so both must give the same outcome.
+    A sure push 80 words after W raises host_error in every outcome."""
+    repeat_words = CLOCKS_REPEAT_PS // ADC_PERIOD_PS
+    word = AIM_WORD
+    for number in range(parts):
+        shift = 2500 * number
+        case.reset(case.next_time() + 3 * NS, 40 * NS)
+        case.advance(300)
+        case.check("error")
+
+        start = case.slot
+        natural = case.next_time() + word * ADC_PERIOD_PS
+        # The last nibble comes 50 to 70 ns after `at`, so the stretch before
+        # word W stays between the shift and 20 ns more.
+        lead = AIM_OFFSET_PS + 50 * NS
+        first = case.send(hold_settings(1), at=natural - lead, alternatives=True,
+                          label=f"HOLD against word {word} moved by {shift} ps")
+        stretch = first.last_sample + AIM_OFFSET_PS + shift - natural
+        if stretch <= 0 or stretch % 500:
+            raise CaseError(f"aimed part {number}: no stretch of adc_clk gives the aim")
+        marks = {word: PUSH, word + 80: PUSH}
+        case.record(noise=3, base=(4, -4), seed=2400 + 10 * number, stretches={word: stretch},
+                    marks=marks)
+        case.check("error", at=case.slot_times[start + word + 40])
+        case.check("error", at=case.slot_times[start + word + 150])
+        case.idle(repeat_words - 2048)
+        request = case.send(readout_packet(), at=case.slot_times[start + 2148],
+                            label="readout between the aimed HOLD packets")
+        case.check("error", at=request.last_sample + 2000 * NS)
+        case.send(hold_settings(0), at=case.slot_times[start + 2300],
+                  label="off between the aimed HOLD packets")
+
+        negedge = first.first_sample - HOST_PERIOD_PS // 2 + CLOCKS_REPEAT_PS
+        start = case.slot
+        case.send(hold_settings(1), at=negedge - HOST_PERIOD_PS // 2, alternatives=True,
+                  twin=(first, repeat_words), label=f"twin of the HOLD moved by {shift} ps")
+        case.record(noise=3, base=(4, -4), seed=2401 + 10 * number, marks=marks)
+        case.check("error", at=case.slot_times[start + word + 40])
+        case.check("error", at=case.slot_times[start + word + 150])
--- /dev/null
+++ b/model/tests/test_push_error_case.py
@@ -0,0 +1,85 @@
+import gen_cases
+import push_error_cases
+import timeline
+from stimulus import hold_packet
+from tarawa_model import Chip
+from timeline import Case, NS
+
+
+def checks(path):
+    return [entry[1] for entry in path if entry[0] == "c"]
+
+
+def aimed_case(parts):
+    case = Case("aimed")
+    case.idle(30)
+    push_error_cases.aimed_parts(case, parts)
+    case.reset(case.next_time() + 3 * NS, 40 * NS)
+    case.advance(1000)
+    case.simulate()
+    return case
+
+
+def test_aimed_part_allows_both_outcomes_and_ties_the_twin():
+    case = aimed_case(1)
+    # after reset, the aimed push, the sure push, the readout, and the same for the twin
+    outcomes = sorted(checks(path) for path in case.segments[1])
+    assert outcomes == [[0, 0, 1, 0, 0, 1], [0, 1, 1, 0, 1, 1]]
+
+
+def test_aimed_parts_step_the_push_by_2500_ps():
+    case = aimed_case(3)
+    packets = [p for p in case.packets if p.label.startswith("HOLD against")]
+    # each part pushes at record start, word W and word W + 80, twice
+    pushes = [case.slot_times[s] for s, word in enumerate(case.words) if word[2]]
+    assert len(pushes) == 6 * 3
+    gaps = [pushes[6 * n + 1] - packet.last_sample for n, packet in enumerate(packets)]
+    assert gaps == [push_error_cases.AIM_OFFSET_PS + 2500 * n for n in range(3)]
+    twins = [pushes[6 * n + 4] - pushes[6 * n + 1] for n in range(3)]
+    assert twins == [timeline.CLOCKS_REPEAT_PS] * 3
+
+
+def mode_one_case(monkeypatch=None):
+    if monkeypatch is not None:
+        send = Case.send
+
+        def replaced(self, nibbles, *args, label="", **options):
+            if label == "mode 1 release with reserved bits":
+                nibbles = hold_packet(0)
+            return send(self, nibbles, *args, label=label, **options)
+        monkeypatch.setattr(Case, "send", replaced)
+    rings = [gen_cases.ring_table(gen_cases.mode_templates(1)),
+             gen_cases.ring_table(gen_cases.mode_templates(1), {0: (6, 9), 1: (12, 2)})]
+    case = Case("mode_one", rings)
+    case.idle(30)
+    gen_cases.hold_in_mode_one(case, ring=1)
+    case.simulate()
+    return case
+
+
+def test_hold_case_release_with_bit_1_raises_host_error(monkeypatch):
+    # the release packet 6 6 0 sets push_error, which a push later in the record shows
+    path, = mode_one_case().segments[0]
+    assert checks(path)[-1] == 1
+    path, = mode_one_case(monkeypatch).segments[0]
+    assert checks(path)[-1] == 0
+
+
+def test_case_shows_a_hold_that_ignores_bit_1(monkeypatch):
+    good = push_error_cases.push_error()
+    good.simulate()
+    packet = Chip.packet
+
+    def bit_1_lost(self, nibbles):
+        kind = packet(self, nibbles)
+        if kind == "hold":
+            self.settings["push_error"] = 0
+        return kind
+    monkeypatch.setattr(Chip, "packet", bit_1_lost)
+    bad = push_error_cases.push_error()
+    bad.simulate()
+    differ = [number for number, (a, b) in enumerate(zip(good.segments, bad.segments))
+              if [checks(p) for p in a] != [checks(p) for p in b]]
+    # every segment but first_record's, the first with push_error off, the one
+    # after the bad HOLD and the last, none of which takes a HOLD with bit 1 set
+    assert differ == [2] + list(range(4, len(good.segments) - 1))
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -44,7 +44,9 @@
    * - ``malformed``
      - bad opcodes, short and long frames, bad check nibbles and a frame cut by reset
    * - ``hold``
-     - release 1.1's tap hold (HOLD, opcode 6): training and holding through leaky blank records, held and adapting blank records back to back, bad HOLD packets, a HOLD in a readout, a HOLD against a record start and cut by resets (mode 0 templates); then the same train, hold and release on mode 1 templates of both channels, with reserved bits set in the release; then four resets whose rising edges step by 5 ns over a host_clk period, each followed by a HOLD whose opcode is sampled on the third host_clk edge after rst_n rises and its last nibble on the fifth (the testbench checks both edges and prints them), after which the blank records must leave the weights at zero
+     - release 1.1's tap hold (HOLD, opcode 6): training and holding through leaky blank records, held and adapting blank records back to back, bad HOLD packets, a HOLD in a readout, a HOLD against a record start and cut by resets (mode 0 templates); then the same train, hold and release on mode 1 templates of both channels, with reserved bits set in the release; then four resets whose rising edges step by 5 ns over a host_clk period, each followed by a HOLD whose opcode is sampled on the third host_clk edge after rst_n rises and its last nibble on the fifth (the testbench checks both edges and prints them), after which the blank records must leave the weights at zero. From release 2.1 the mode 1 release (payload ``0x6``) also sets ``push_error``, so a push at word 1,200 of the record it lands in raises ``host_error`` before the mode 1 readout
+   * - ``push_error``
+     - release 2.1's ``push_error`` (HOLD payload bit 1). It opens with the whole of ``first_record`` and stands in for that run at the release 2.1 level, where the bench has no room for a thirteenth run. Then come ignored pushes counted with it off after reset, raising ``host_error`` at once with it on, off again, packets of every other kind with bit 1 set and clear leaving it alone, cleared by reset, a bad HOLD that changes nothing, a dropped packet still raising ``host_error`` with it off, an ignored push before and after a readout request that waits for its record (``host_error`` clears when the readout starts), pushes 2,020 words apart, and twelve parts with a HOLD aimed across an ignored push in 2.5 ns steps, each tied to a twin one repeat of the clock phases later
    * - ``test_mode``
      - no folder: the testbench itself drives test_mode high with scan_en low and both pad clocks stopped, sends packets and ADC words on core_clk, and checks host_ready, host_error, the readout length and the high nibbles of the header. It then resets the chip with core_clk stopped, once in a complete run (host_ready must stay low) and twice early in a readout, each followed by 16 records at N = 16 and a whole readout. Last come HOLD packets on core_clk, good ones (some with reserved bits, some during a record) that must leave host_error low and bad ones (a wrong check nibble, a short and a long frame) that must be dropped and counted in header word 3. Memories are off in test mode, so the hold's effect on the weights can't be seen there
 
