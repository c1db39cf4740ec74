--- a/model/che_model.py
+++ b/model/che_model.py
@@ -1,5 +1,7 @@
 """Bit-exact reference model of the STS channel estimator (sts_che)."""
 
+import os
+
 LAGS = 64
 SEGMENT_CYCLES = 128
 WINDOW = 8
@@ -312,19 +314,30 @@
     return to_unsigned(cq, 16) << 16 | to_unsigned(ci, 16)
 
 
+def reaches_full_scale(combined):
+    """True when a part of any tap is 0x7FFF or 0x8000, clipped or not."""
+    return any(part in (-32768, 32767) for tap in combined for part in tap)
+
+
 # Result frame
 
-def header_word(number, segments, checked, overrun=False):
+def header_word(number, segments, checked, overrun=False, full_scale=False):
     word = (number & 0xFF) << 24 | (segments & 0x7F) << 16 | (checked & 0x7F) << 8
     if checked == segments:
         word |= 1 << 7
     if overrun:
         word |= 1 << 6
+    if full_scale:
+        word |= 1 << 4
     return word
 
 
-def frame_words(number, segments, combined, results, overrun=False):
-    words = [header_word(number, segments, len(results), overrun)]
+def aborted_word(number):
+    return (number & 0xFF) << 24 | 1 << 5
+
+
+def frame_words(number, segments, combined, results, overrun=False, full_scale=False):
+    words = [header_word(number, segments, len(results), overrun, full_scale)]
     words += [combined_word(ci, cq) for ci, cq in combined]
     words += results
     return words
@@ -350,7 +363,7 @@
 COUNTS = 0x07
 LATENCY = 0x08
 
-ID_VALUE = 0x43484501
+ID_VALUE = 0x43484502
 WRITE_MASKS = {CONTROL: 0x31, SEGMENTS: 0x7F, THRESHOLD_A: 0xFFFFFFFF,
                THRESHOLD_B: 0xFFFF, LOOP: 0xF0F}
 RESET_VALUES = {CONTROL: 0, SEGMENTS: 64, THRESHOLD_A: 0, THRESHOLD_B: 0, LOOP: 0x301}
@@ -395,6 +408,7 @@
         self.records = []
         self.last_end = None
         self.slot = None
+        self.full_scale = False
 
 
 class Slot:
@@ -577,6 +591,7 @@
         packet.phi = update["phi"]
         packet.omega = update["omega"]
         packet.combined = update["combined"]
+        packet.full_scale |= reaches_full_scale(packet.combined)
         packet.records.append({"x": x, "theta": update["theta"], "key": update["key"],
                                "weight": update["weight"], "rho": update["rho"],
                                "cos": update["cos"], "sin": update["sin"]})
@@ -615,7 +630,8 @@
         slot = self.slots[packet.slot]
         slot.state = "ready"
         slot.released = t
-        slot.frame = (packet.number, packet.segments, packet.combined, results, may_be_cut)
+        slot.frame = (packet.number, packet.segments, packet.combined, results,
+                      packet.full_scale, may_be_cut)
         packet.state = "idle"
 
     def _advance_readout(self, t, ready):
@@ -631,8 +647,9 @@
             if waiting:
                 index = min(waiting, key=lambda i: self.slots[i].released)
                 slot = self.slots[index]
-                number, segments, combined, results, may_be_cut = slot.frame
-                words = frame_words(number, segments, combined, results, self.overrun)
+                number, segments, combined, results, full_scale, may_be_cut = slot.frame
+                words = frame_words(number, segments, combined, results, self.overrun,
+                                    full_scale)
                 self.overrun = False
                 self.frames.append(Frame(words, may_be_cut))
                 slot.state = "streaming"
@@ -666,22 +683,36 @@
     return values
 
 
+def read_stalls(path):
+    """Windows [start, end) of stimulus lines with readout_ready low, from a .ready file."""
+    stalls = []
+    if not os.path.exists(path):
+        return stalls
+    for value, digits in read_hex_lines(path):
+        if value == (1 << 4 * digits) - 1:
+            break
+        stalls.append((value >> 32, value & 0xFFFFFFFF))
+    return stalls
+
+
 def run_files(stem, lags=LAGS, copies=1):
-    """Runs the model on <stem>.regs and <stem>.stim. Returns one Estimator a copy."""
+    """Runs the model on the files of case <stem>. Returns one Estimator a copy."""
     estimators = [Estimator(lags) for _ in range(copies)]
     for value, digits in read_hex_lines(stem + ".regs"):
         if value == (1 << 4 * digits) - 1:
             break
         for estimator in estimators:
             estimator.write(value >> 32, value & 0xFFFFFFFF)
-    for value, digits in read_hex_lines(stem + ".stim"):
+    stalls = read_stalls(stem + ".ready")
+    for line, (value, digits) in enumerate(read_hex_lines(stem + ".stim")):
         if value == (1 << 4 * digits) - 1:
             break
+        ready = int(not any(start <= line < end for start, end in stalls))
         syncs = value >> (48 * copies)
         for copy, estimator in enumerate(estimators):
             bus = value >> (48 * copy)
             estimator.step((syncs >> 3) & 1, (syncs >> 2) & 1, (syncs >> 1) & 1,
-                           syncs & 1, bus & 0xFFFFFF, (bus >> 24) & 0xFFFFFF)
+                           syncs & 1, bus & 0xFFFFFF, (bus >> 24) & 0xFFFFFF, ready)
     for estimator in estimators:
         estimator.finish()
     return estimators
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -39,6 +39,8 @@
         self.gain = np.ones(cycles)
         self.chips_i = [None] * copies
         self.chips_q = [None] * copies
+        self.stalls = []
+        self.notes = []
 
     def sts(self, rng, origin, end, empty_rate):
         """Random STS polarity on the slots of [origin, end)."""
@@ -119,10 +121,13 @@
         for index, value in registers:
             estimator.write(index, value)
         bus_i, bus_q = stimulus.buses(copy)
+        ready = [1] * stimulus.cycles
+        for (start, end), _ in stimulus.stalls:
+            ready[start:end] = [0] * (end - start)
         for t in range(stimulus.cycles):
             sync = syncs[t]
             estimator.step(sync >> 3 & 1, sync >> 2 & 1, sync >> 1 & 1, sync & 1,
-                           bus_i[t], bus_q[t])
+                           bus_i[t], bus_q[t], ready[t])
         estimator.finish()
         estimators.append(estimator)
     return estimators
@@ -321,6 +326,396 @@
     return stimulus, registers, estimators
 
 
+# Full-scale cases
+
+# Thresholds above every key keep every weight at 0, so the loop never moves
+# and rho stays 0. A segment then adds exactly rne(X * 511, 9) to a tap part,
+# which lets the cases below aim a tap at any value.
+FULL_SCALE_SEGMENTS = 20
+QUIET_LOOP = [(THRESHOLD_A, 0xFFFFFFFF), (THRESHOLD_B, 0xFFFF)]
+TOP = 32767
+BOTTOM = -32768
+PARTS = ("in-phase", "quadrature")
+KINDS = {"clipped": 1, "exact": 2, "below": 3, "first": 4, "final": 5, "near": 6}
+NOTES_FORMAT = (
+    "// [47:40] packet, [39:32] segment, [31:24] tap, [23:20] part (0 in-phase,",
+    "// 1 quadrature), [19:16] kind, [15:0] value that pass 2 writes. Kinds: 1 clipped",
+    "// to full scale, 2 written exactly at full scale without clipping, 3 largest of a",
+    "// packet that stays below full scale, 4 a first segment at its largest, 5 back",
+    "// below full scale at the end after a hit",
+)
+
+
+def terms_to(total, count):
+    """count rotated terms, as even as possible, that add up to total."""
+    base, extra = divmod(total, count)
+    return [base + (s < extra) for s in range(count)]
+
+
+def planned(terms):
+    values = []
+    value = 0
+    for term in terms:
+        value = model.sat16(value + term)
+        values.append(value)
+    return values
+
+
+def lag_sum(term):
+    """The lag sum whose rotated term at rho = 0 is exactly term."""
+    guess = round(term * 512 / 511)
+    for value in (guess, guess - 1, guess + 1):
+        if model.rne(value * 511, 9) == term:
+            return value
+    raise ValueError(f"no lag sum gives the term {term}")
+
+
+def family_groups(rng, value=None, g=None):
+    """Chip sums of the groups of lag family j, group c holding chips 8m + j with m % 8 = c.
+
+    Every slot but every eighth carries a +1 pulse, so tap 8g + j adds up every
+    group of its family but group (g - 1) mod 8. A driven tap gets value spread
+    over its seven groups, and the skipped group is pushed the other way to keep
+    the family's other taps smaller.
+    """
+    if value is None:
+        return [rng.randint(-20, 20) for _ in range(8)]
+    assert -1792 <= value <= 1736, value
+    base, extra = divmod(value, 7)
+    spread = [base + (i < extra) for i in range(7)]
+    skipped = (g - 1) % 8
+    return spread[:skipped] + [-256 if value > 0 else 248] + spread[skipped:]
+
+
+def write_groups(chips, start, family, groups):
+    for group, total in enumerate(groups):
+        base, extra = divmod(total, 8)
+        for index in range(8):
+            m = group + 8 * index
+            chips[4 * start + 8 * m + family] = base + (index < extra)
+
+
+def aimed_packet(stimulus, rng, origin, segments, drives, stop=None, first=0):
+    """One packet in which each driven tap part follows its planned terms.
+
+    drives holds (tap, part, terms), one term a segment. stop is the cycle of a
+    packet sync that ends the packet early. first, +1 or -1, fills segment 0
+    with samples of -32 against that polarity instead. Returns the cycle of the
+    last segment's last sample.
+    """
+    begin = origin + 16
+    last_end = begin + segments * SEGMENT - 1
+    end = last_end + 1 if stop is None else stop
+    stimulus.packet_sync[origin] = 1
+    for t in range(origin, end, 2):
+        stimulus.pulse[t] = int((t - origin) // 2 % 8 != 7)
+        stimulus.polarity[t] = 0
+
+    for s in range(segments):
+        start = begin + s * SEGMENT
+        if start >= end:
+            break
+        stimulus.segment_sync[start] = 1
+        for part, chips in enumerate((stimulus.chips_i[0], stimulus.chips_q[0])):
+            for family in range(8):
+                groups = family_groups(rng)
+                for tap, drive_part, terms in drives:
+                    if drive_part == part and tap % 8 == family:
+                        groups = family_groups(rng, lag_sum(terms[s]), tap // 8)
+                write_groups(chips, start, family, groups)
+
+    if first:
+        stimulus.pulse[origin:begin + SEGMENT:2] = 1
+        stimulus.polarity[origin:begin + SEGMENT:2] = int(first < 0)
+        for chips in (stimulus.chips_i[0], stimulus.chips_q[0]):
+            chips[4 * begin:4 * (begin + SEGMENT)] = -32
+    for chips in (stimulus.chips_i[0], stimulus.chips_q[0]):
+        chips[4 * end:4 * (last_end + 1)] = 0
+    return last_end
+
+
+def quiet_stimulus(cycles):
+    stimulus = Stimulus(cycles)
+    stimulus.chips_i[0] = np.zeros(4 * cycles, dtype=np.int64)
+    stimulus.chips_q[0] = np.zeros(4 * cycles, dtype=np.int64)
+    return stimulus
+
+
+def pass_two_sums(packet):
+    """Each segment's combined taps as pass 2 forms them, before saturation."""
+    combined = [(0, 0)] * LAGS
+    sums = []
+    for record in packet.records:
+        segment = []
+        for (xi, xq), (ci, cq) in zip(record["x"], combined):
+            ri, rq = model.rotate_tap(xi, xq, record["cos"], record["sin"])
+            segment.append((ci + ri, cq + rq))
+        combined = [(model.sat16(i), model.sat16(q)) for i, q in segment]
+        sums.append(segment)
+    return sums
+
+
+def note_line(number, segment, tap, part, kind, value, text):
+    word = (number << 40 | segment << 32 | tap << 24 | part << 20 | KINDS[kind] << 16
+            | value & 0xFFFF)
+    return f"{word:012X} // packet {number}, segment {segment}: {text}"
+
+
+def aimed_notes(estimator, plans):
+    """Checks that every packet hit what its plan aimed at, and lists the hits."""
+    lines = [f"// packet {number}: {plan['about']}" for number, plan in enumerate(plans)]
+    flags = {}
+    for number, (packet, plan) in enumerate(zip(estimator.packets, plans)):
+        assert packet.number == number
+        assert all(record["rho"] == 0 for record in packet.records)
+        sums = pass_two_sums(packet)
+        if len(sums) == packet.segments:
+            assert [(model.sat16(i), model.sat16(q)) for i, q in sums[-1]] == packet.combined
+
+        aimed = []
+        for tap, part, terms in plan["drives"]:
+            values = planned(terms)[:len(sums)]
+            assert [model.sat16(segment[tap][part]) for segment in sums] == values
+            aimed += [(s, tap, part) for s, value in enumerate(values)
+                      if value in (TOP, BOTTOM)]
+
+        hits = []
+        for s, segment in enumerate(sums):
+            for tap, pair in enumerate(segment):
+                for part, total in enumerate(pair):
+                    value = model.sat16(total)
+                    if value not in (TOP, BOTTOM):
+                        continue
+                    hits.append((s, tap, part))
+                    code = f"0x{value & 0xFFFF:04X}"
+                    if value == total:
+                        kind, text = "exact", f"exactly {code}, not clipped"
+                    else:
+                        kind, text = "clipped", f"clipped to {code} from {total}"
+                    lines.append(note_line(number, s, tap, part, kind, value,
+                                           f"tap {tap} {PARTS[part]} {text}"))
+        assert hits == sorted(aimed), (number, hits, aimed)
+        flags[number] = bool(hits)
+
+        last = len(sums) - 1
+        if plan.get("first"):
+            assert not hits
+            value = sums[0][0][0]
+            assert all(pair == (value, value) for pair in sums[0])
+            lines.append(note_line(number, 0, 0, 0, "first", value,
+                                   f"every tap at 0x{value & 0xFFFF:04X} in both parts, "
+                                   f"a first segment's largest"))
+        for tap, part, terms in plan["drives"]:
+            value = model.sat16(sums[last][tap][part])
+            if not hits:
+                parts = [total for segment in sums for pair in segment for total in pair]
+                assert value in (max(parts), min(parts))
+                lines.append(note_line(number, last, tap, part, "below", value,
+                                       f"tap {tap} {PARTS[part]} ends at "
+                                       f"0x{value & 0xFFFF:04X}, just below full scale"))
+            elif (last, tap, part) not in hits and len(sums) == packet.segments:
+                lines.append(note_line(number, last, tap, part, "final", value,
+                                       f"tap {tap} {PARTS[part]} back at "
+                                       f"0x{value & 0xFFFF:04X} after its hit"))
+
+    for frame in estimator.frames:
+        header = frame.words[0]
+        assert bool(header >> 4 & 1) == flags[header >> 24]
+    return lines
+
+
+def last_sample(origin, segments):
+    return origin + 16 + segments * SEGMENT - 1
+
+
+def aimed_packets(plans, origins, segments, cycles, seed):
+    """The packets of plans at origins. A packet sync before the last sample of
+    the packet in progress drops that packet."""
+    rng = random.Random(seed)
+    stimulus = quiet_stimulus(cycles)
+    for index, (origin, plan) in enumerate(zip(origins, plans)):
+        stop = None
+        if index + 1 < len(origins) and origins[index + 1] <= last_sample(origin, segments):
+            stop = origins[index + 1]
+        aimed_packet(stimulus, rng, origin, segments, plan["drives"], stop,
+                     plan.get("first", 0))
+    registers = QUIET_LOOP + [(SEGMENTS, segments), (LOOP, 1 | 3 << 8), (CONTROL, 1)]
+    return stimulus, registers
+
+
+def full_scale():
+    segments = FULL_SCALE_SEGMENTS
+    last = segments - 1
+    plans = [
+        {"drives": [(0, 0, terms_to(TOP + 1, segments))],
+         "about": "tap 0 in-phase clipped to 0x7FFF by one LSB in the last segment"},
+        {"drives": [(63, 1, terms_to(BOTTOM - 1, segments))],
+         "about": "tap 63 quadrature clipped to 0x8000 by one LSB in the last segment"},
+        {"drives": [(30, 1, terms_to(TOP + 900, segments))],
+         "about": "tap 30 quadrature clipped to 0x7FFF in the last segment"},
+        {"drives": [(33, 0, terms_to(BOTTOM - 900, segments))],
+         "about": "tap 33 in-phase clipped to 0x8000 in the last segment"},
+        {"drives": [(63, 0, terms_to(TOP + 150, last) + [-1500])],
+         "about": "tap 63 in-phase clipped to 0x7FFF in segment 18, below it at the end"},
+        {"drives": [(0, 1, terms_to(BOTTOM - 150, last) + [1500])],
+         "about": "tap 0 quadrature clipped to 0x8000 in segment 18, above it at the end"},
+        {"drives": [(17, 0, terms_to(TOP, segments))],
+         "about": "tap 17 in-phase at exactly 0x7FFF in the last segment"},
+        {"drives": [(46, 1, terms_to(BOTTOM, last) + [900])],
+         "about": "tap 46 quadrature at exactly 0x8000 in segment 18, above it at the end"},
+        {"drives": [(0, 0, terms_to(TOP - 1, segments)),
+                    (63, 0, terms_to(BOTTOM + 1, segments)),
+                    (0, 1, terms_to(BOTTOM + 1, segments)),
+                    (63, 1, terms_to(TOP - 1, segments))],
+         "about": "taps 0 and 63 end at 0x7FFE and 0x8001 in both parts, bit 4 stays 0"},
+        {"drives": [], "first": -1,
+         "about": "segment 0 has every lag sum at 2047 (saturated), bit 4 stays 0"},
+        {"drives": [], "first": 1,
+         "about": "segment 0 has every lag sum at -2048, bit 4 stays 0"},
+    ]
+    idle = model.complete_after(segments) + 40
+    origins = [40]
+    for _ in plans[1:]:
+        origins.append(last_sample(origins[-1], segments) + idle)
+    cycles = stimulus_end(last_sample(origins[-1], segments), segments)
+    stimulus, registers = aimed_packets(plans, origins, segments, cycles, 0xF5CA)
+    estimators = run_model(stimulus, registers)
+    stimulus.notes = aimed_notes(estimators[0], plans)
+    return stimulus, registers, estimators
+
+
+def full_scale_syncs():
+    segments = FULL_SCALE_SEGMENTS
+    last = segments - 1
+    plans = [
+        {"drives": [(9, 0, terms_to(TOP + 100, last) + [500])],
+         "about": "tap 9 in-phase clipped in segment 18, dropped 60 cycles into segment 19"},
+        {"drives": [], "about": "no tap at full scale, starts at the dropping packet sync"},
+        {"drives": [(54, 1, terms_to(BOTTOM - 200, segments))],
+         "about": "tap 54 quadrature clipped in the last segment, stopped 500 cycles "
+                  "after it, in its integrity pass"},
+        {"drives": [], "about": "no tap at full scale, starts at the stopping packet sync"},
+    ]
+    idle = model.complete_after(segments) + 40
+    origins = [40]
+    origins.append(origins[0] + 16 + last * SEGMENT + 60)
+    origins.append(last_sample(origins[1], segments) + idle)
+    origins.append(last_sample(origins[2], segments) + 500)
+    cycles = stimulus_end(last_sample(origins[-1], segments), segments)
+    stimulus, registers = aimed_packets(plans, origins, segments, cycles, 0xF5C1)
+    estimators = run_model(stimulus, registers)
+    stimulus.notes = aimed_notes(estimators[0], plans)
+    return stimulus, registers, estimators
+
+
+def full_scale_slots():
+    segments = FULL_SCALE_SEGMENTS
+    plans = [
+        {"drives": [(3, 0, terms_to(TOP + 300, segments))],
+         "about": "tap 3 in-phase clipped, streams into the first stall"},
+        {"drives": [], "about": "no tap at full scale, waits in the other slot"},
+        {"drives": [], "about": "no tap at full scale, streams into the second stall"},
+        {"drives": [(60, 1, terms_to(BOTTOM - 300, segments))],
+         "about": "tap 60 quadrature clipped, waits in the other slot and is lost"},
+        {"drives": [], "about": "no tap at full scale, replaces packet 3"},
+    ]
+    idle = model.complete_after(segments) + 40
+    release = model.UPDATE_DONE + model.integrity_cycles(segments, LAGS)
+    origins = [40]
+    origins.append(last_sample(origins[0], segments) + idle)
+    first_stall = (0, last_sample(origins[1], segments) + release + 200)
+    origins.append(max(first_stall[1] + 400, last_sample(origins[1], segments) + idle))
+    origins.append(last_sample(origins[2], segments) + idle)
+    origins.append(last_sample(origins[3], segments) + idle)
+    second_stall = (origins[2], last_sample(origins[4], segments) + release + 200)
+    cycles = stimulus_end(last_sample(origins[-1], segments), segments)
+    stimulus, registers = aimed_packets(plans, origins, segments, cycles, 0xF5C2)
+
+    # Each stall ends 200 cycles after the model releases the last frame, so
+    # that a few cycles of difference in the RTL's schedule change nothing.
+    stimulus.stalls = [(first_stall, "packets 0 and 1, both slots hold a frame"),
+                       (second_stall, "packets 2 to 4, packet 4 replaces packet 3")]
+    estimators = run_model(stimulus, registers)
+    stimulus.notes = aimed_notes(estimators[0], plans)
+    return stimulus, registers, estimators
+
+
+# Parts one bit away from full scale. Each lane is a tap part that packet n
+# drives to its base value with bit 2n + offset inverted, from 0 over 19
+# segments, and holds there through the last segment. So every value is
+# written twice, into a copy of the combined CIR and into the result slot.
+# Lanes cover even and odd taps in both parts, one tap a family and part.
+NEAR_LANES = (
+    (0, 0, TOP, 0), (42, 0, TOP, 1), (20, 0, BOTTOM, 0), (62, 0, BOTTOM, 1),
+    (25, 0, TOP, 0), (51, 0, TOP, 1), (13, 0, BOTTOM, 0), (63, 0, BOTTOM, 1),
+    (32, 1, BOTTOM, 0), (2, 1, BOTTOM, 1), (52, 1, TOP, 0), (30, 1, TOP, 1),
+    (1, 1, BOTTOM, 0), (35, 1, BOTTOM, 1), (61, 1, TOP, 0), (23, 1, TOP, 1),
+)
+NEAR_BITS = 15
+NEAR_PACKETS = (NEAR_BITS + 1) // 2
+
+
+def near_value(full, bit):
+    """full (TOP or BOTTOM) with one bit inverted, as a signed value."""
+    return full - (1 << bit) if full == TOP else full + (1 << bit)
+
+
+def near_notes(estimator, plans):
+    """Checks that no part of any segment reaches full scale and that every lane
+    holds its value in the last two segments, and lists those writes."""
+    lines = [f"// packet {number}: {plan['about']}" for number, plan in enumerate(plans)]
+    lines.append("// Kind 6 is a part one bit away from full scale, 0x7FFF or 0x8000 with one "
+                 "of bits 0 to 14 inverted.")
+    for number, (packet, plan) in enumerate(zip(estimator.packets, plans)):
+        assert packet.number == number
+        assert all(record["rho"] == 0 for record in packet.records)
+        sums = pass_two_sums(packet)
+        assert len(sums) == packet.segments
+        assert not any(model.sat16(total) in (TOP, BOTTOM)
+                       for segment in sums for pair in segment for total in pair)
+
+        for tap, part, terms in plan["drives"]:
+            value = planned(terms)[-1]
+            full = TOP if value > 0 else BOTTOM
+            bit = abs(full - value).bit_length() - 1
+            assert value == near_value(full, bit)
+            for s in (packet.segments - 2, packet.segments - 1):
+                assert sums[s][tap][part] == value
+                lines.append(note_line(number, s, tap, part, "near", value,
+                                       f"tap {tap} {PARTS[part]} at 0x{value & 0xFFFF:04X}, "
+                                       f"bit {bit} inverted"))
+
+    assert len(estimator.frames) == len(plans)
+    for frame in estimator.frames:
+        assert not frame.words[0] >> 4 & 1
+    return lines
+
+
+def full_scale_near():
+    segments = FULL_SCALE_SEGMENTS
+    plans = []
+    for number in range(NEAR_PACKETS):
+        drives = []
+        for tap, part, full, offset in NEAR_LANES:
+            bit = 2 * number + offset
+            if bit < NEAR_BITS:
+                drives.append((tap, part, terms_to(near_value(full, bit), segments - 1) + [0]))
+        bits = [bit for bit in (2 * number, 2 * number + 1) if bit < NEAR_BITS]
+        plans.append({"drives": drives,
+                      "about": f"{'bits' if len(bits) > 1 else 'bit'} "
+                               f"{' and '.join(map(str, bits))} of 0x7FFF and 0x8000 "
+                               f"inverted on {len(drives)} parts, bit 4 stays 0"})
+    idle = model.complete_after(segments) + 40
+    origins = [40]
+    for _ in plans[1:]:
+        origins.append(last_sample(origins[-1], segments) + idle)
+    cycles = stimulus_end(last_sample(origins[-1], segments), segments)
+    stimulus, registers = aimed_packets(plans, origins, segments, cycles, 0xF5C3)
+    estimators = run_model(stimulus, registers)
+    stimulus.notes = near_notes(estimators[0], plans)
+    return stimulus, registers, estimators
+
+
 # Files
 
 def write_lines(path, lines):
@@ -358,13 +753,23 @@
         words += len(lines)
         suffix = str(copy) if copies > 1 else ""
         write_lines(CASES / f"{name}.frames{suffix}", lines + ["F" * 9])
+
+    if stimulus.notes:
+        write_lines(CASES / f"{name}.hits", list(NOTES_FORMAT) + stimulus.notes + ["F" * 12])
+    if stimulus.stalls:
+        lines = ["// readout_ready low from stimulus line [63:32] up to line [31:0]"]
+        lines += [f"{start:08X}{end:08X} // {text}" for (start, end), text in stimulus.stalls]
+        write_lines(CASES / f"{name}.ready", lines + ["F" * 16])
     return words
 
 
 def main():
     CASES.mkdir(parents=True, exist_ok=True)
     for name, build in (("workload", workload), ("drift", drift),
-                        ("edges", edges), ("row", row)):
+                        ("edges", edges), ("row", row), ("full_scale", full_scale),
+                        ("full_scale_syncs", full_scale_syncs),
+                        ("full_scale_slots", full_scale_slots),
+                        ("full_scale_near", full_scale_near)):
         stimulus, registers, estimators = build()
         words = write_case(name, stimulus, registers, estimators)
         packets = len(estimators[0].packets)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -170,3 +170,206 @@
     assert words == expected
     counts = model.read_hex_lines(stem + ".counts")[0][0]
     assert estimator.counts() == counts
+
+
+# Header bit 4, full scale
+
+def cir(taps):
+    """A CIR of zeros but for taps, a dict of tap: (i, q)."""
+    x = [(0, 0)] * model.LAGS
+    for tap, pair in taps.items():
+        x[tap] = pair
+    return x
+
+
+def held_estimator(segments, dumps):
+    """An Estimator whose weights stay 0 and whose correlator dumps come from dumps."""
+    estimator = model.Estimator()
+    estimator.write(model.SEGMENTS, segments)
+    estimator.write(model.THRESHOLD_A, 0xFFFFFFFF)
+    estimator.write(model.THRESHOLD_B, 0xFFFF)
+    estimator.write(model.CONTROL, 1)
+    dumps = iter(dumps)
+    estimator.correlator.dump = lambda: next(dumps)
+    return estimator
+
+
+def play(estimator, origins, segments, cycles, stalls=()):
+    """Packet syncs at origins, each followed by segment syncs from 16 cycles on."""
+    packet_syncs = set(origins)
+    segment_syncs = {origin + 16 + model.SEGMENT_CYCLES * s
+                     for origin in origins for s in range(segments)}
+    for t in range(cycles):
+        ready = int(not any(start <= t < end for start, end in stalls))
+        estimator.step(int(t in packet_syncs), int(t in segment_syncs), 0, 0, 0, 0, ready)
+
+
+def one_packet(cirs):
+    estimator = held_estimator(len(cirs), cirs)
+    last_end = 16 + model.SEGMENT_CYCLES * len(cirs) - 1
+    play(estimator, [0], len(cirs), last_end + model.complete_after(len(cirs)) + 200)
+    estimator.finish()
+    assert all(record["rho"] == 0 for record in estimator.packets[0].records)
+    return estimator.frames[0].words
+
+
+def full_scale_bit(words):
+    return words[0] >> 4 & 1
+
+
+def test_id_of_release_1_1():
+    assert model.Estimator().read(model.ID) == 0x43484502
+
+
+def test_exact_full_scale_without_clipping():
+    # 16 terms of 2043 or -2044, then one that lands on the limit exactly
+    assert 16 * model.rne(2047 * 511, 9) + model.rne(79 * 511, 9) == 32767
+    assert 16 * model.rne(-2048 * 511, 9) + model.rne(-64 * 511, 9) == -32768
+    words = one_packet([cir({5: (2047, 0)})] * 16 + [cir({5: (79, 0)})])
+    assert words[1 + 5] == 0x00007FFF
+    assert full_scale_bit(words)
+    words = one_packet([cir({40: (0, -2048)})] * 16 + [cir({40: (0, -64)})])
+    assert words[1 + 40] == 0x80000000
+    assert full_scale_bit(words)
+
+
+def test_clipped_tap_falls_back():
+    words = one_packet([cir({63: (0, 2047)})] * 17 + [cir({63: (0, -2048)})])
+    assert words[1 + 63] == (32767 - 2044) << 16
+    assert full_scale_bit(words)
+
+
+def test_just_below_full_scale():
+    cirs = [cir({0: (2047, 0), 1: (0, -2048)})] * 16 + [cir({0: (78, 0), 1: (0, -63)})]
+    words = one_packet(cirs)
+    assert words[1] == 0x00007FFE
+    assert words[2] == 0x80010000
+    assert not full_scale_bit(words)
+
+
+def test_first_segment_never_reaches_full_scale():
+    largest = 0
+    for rho in range(65536):
+        cos, sin = model.rotation(rho)
+        for xi in (2047, -2048):
+            for xq in (2047, -2048):
+                ri, rq = model.rotate_tap(xi, xq, cos, sin)
+                largest = max(largest, abs(ri), abs(rq))
+    assert largest < 1 << 13
+
+    for pair in ((2047, 2047), (-2048, -2048), (2047, -2048)):
+        assert not full_scale_bit(one_packet([[pair] * model.LAGS]))
+        assert not full_scale_bit(one_packet([[pair] * model.LAGS, cir({})]))
+
+
+def test_integrity_results_never_set_it():
+    # Each pair of segments gives a result word with one half at 0x7FFF or 0x8000.
+    cases = (((1597, 1597), (1597, 1597), 16, 0x8000),
+             ((1611, 1582), (1611, 1582), 16, 0x7FFF),
+             ((1000, 0), (-2048, 0), 0, 0x8000))
+    for first, second, shift, half in cases:
+        words = one_packet([[first] * model.LAGS, [second] * model.LAGS])
+        results = words[1 + model.LAGS:]
+        assert half in [word >> shift & 0xFFFF for word in results]
+        assert not full_scale_bit(words)
+
+
+def test_aborted_word_keeps_bit_4_clear():
+    for number in (0, 0x5A, 0xFF):
+        assert model.aborted_word(number) == number << 24 | 1 << 5
+
+
+def test_flag_cleared_at_packet_sync():
+    segments = 18
+    hits = [cir({2: (2047, 0)})] * 17
+    estimator = held_estimator(segments, hits + [cir({})] * segments)
+    drop = 16 + 17 * model.SEGMENT_CYCLES + 40
+    last_end = drop + 16 + segments * model.SEGMENT_CYCLES - 1
+    play(estimator, [0, drop], segments, last_end + model.complete_after(segments) + 200)
+    estimator.finish()
+    assert estimator.packets[0].full_scale
+    assert estimator.dropped == 1
+    assert [full_scale_bit(frame.words) for frame in estimator.frames] == [0]
+
+
+def test_integrity_cut_keeps_flag_of_all_segments():
+    segments = 17
+    dumps = [cir({9: (0, -2048)})] * segments + [cir({})] * segments
+    estimator = held_estimator(segments, dumps)
+    cut = 16 + segments * model.SEGMENT_CYCLES - 1 + 500
+    last_end = cut + 16 + segments * model.SEGMENT_CYCLES - 1
+    play(estimator, [0, cut], segments, last_end + model.complete_after(segments) + 200)
+    estimator.finish()
+    assert [frame.may_be_cut for frame in estimator.frames] == [True, False]
+    assert [full_scale_bit(frame.words) for frame in estimator.frames] == [1, 0]
+
+
+def test_each_frame_keeps_its_own_flag():
+    # Packet 0 streams into a stalled readout, packet 1 waits in the other
+    # slot, and packet 2 replaces it.
+    segments = 17
+    flagged = [cir({33: (2047, 0)})] * segments
+    quiet = [cir({})] * segments
+    estimator = held_estimator(segments, flagged + quiet + flagged)
+    gap = 16 + segments * model.SEGMENT_CYCLES + model.complete_after(segments) + 40
+    origins = [0, gap, 2 * gap]
+    end = 3 * gap + 2000
+    play(estimator, origins, segments, end, stalls=[(0, 3 * gap)])
+    estimator.finish()
+    headers = [frame.words[0] for frame in estimator.frames]
+    assert [header >> 24 for header in headers] == [0, 2]
+    assert [header >> 4 & 1 for header in headers] == [1, 1]
+    assert not estimator.packets[1].full_scale
+    assert headers[1] >> 6 & 1
+    assert estimator.lost == 1
+
+
+def test_one_bit_off_full_scale():
+    for bit in range(15):
+        for part in (0x7FFF ^ 1 << bit, 0x8000 ^ 1 << bit):
+            value = part - 0x10000 if part & 0x8000 else part
+            assert not model.reaches_full_scale([(value, 0), (0, value)])
+    assert model.reaches_full_scale([(0, 32767)])
+    assert model.reaches_full_scale([(-32768, 0)])
+
+
+def test_near_full_scale_case():
+    # Every part of even and odd taps gets both values for each bit in some
+    # frame, no part of any frame is at full scale, and bit 4 stays 0.
+    stem = str(CASES / "full_scale_near")
+    words = [value for value, _ in model.read_hex_lines(stem + ".frames")][:-1]
+    seen = {(odd, part): set() for odd in (0, 1) for part in (0, 1)}
+    frames = 0
+    start = 0
+    while start < len(words):
+        header = words[start] & 0xFFFFFFFF
+        checked = header >> 8 & 0x7F
+        assert not header >> 4 & 1
+        for tap in range(model.LAGS):
+            word = words[start + 1 + tap] & 0xFFFFFFFF
+            for part in (0, 1):
+                value = word >> 16 * part & 0xFFFF
+                assert value not in (0x7FFF, 0x8000)
+                seen[tap % 2, part].add(value)
+        start += 1 + model.LAGS + checked
+        frames += 1
+    assert start == len(words) and frames == 8
+    for values in seen.values():
+        for bit in range(15):
+            assert 0x7FFF ^ 1 << bit in values and 0x8000 ^ 1 << bit in values, bit
+
+    hits = [value for value, _ in model.read_hex_lines(stem + ".hits")][:-1]
+    assert len(hits) == 2 * 4 * 2 * 15
+    assert {hit >> 16 & 0xF for hit in hits} == {6}
+    assert {hit >> 32 & 0xFF for hit in hits} == {18, 19}
+
+
+def test_full_scale_cases_reproduce():
+    for name in ("full_scale", "full_scale_syncs", "full_scale_slots", "full_scale_near"):
+        stem = str(CASES / name)
+        estimator, = model.run_files(stem)
+        expected = [value for value, _ in model.read_hex_lines(stem + ".frames")][:-1]
+        words = [(frame.may_be_cut << 33) | ((index == len(frame.words) - 1) << 32) | word
+                 for frame in estimator.frames for index, word in enumerate(frame.words)]
+        assert words == expected, name
+        assert estimator.counts() == model.read_hex_lines(stem + ".counts")[0][0], name
