--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -177,6 +177,50 @@
         self.emit("pollmin", m.REG_RELEASE_COUNT, first, 0xFFFF, 100000)
         self.emit("writeread", address, data, read_address, read_value)
 
+    def write_race(self, address, data, beats, delay=0):
+        """A register write presented behind beats, which may reach the clk side before any of them or after any.
+
+        The beats are (radar, timestamp, azimuth, rho, snr). The passes are collected at the next broadcast,
+        once the alternatives have closed the same number of epochs.
+        """
+        alternatives = []
+        for model in self.models:
+            for split in range(len(beats) + 1):
+                twin = copy.deepcopy(model)
+                for beat in beats[:split]:
+                    twin.beat(*beat)
+                response = twin.write(address, data)
+                for beat in beats[split:]:
+                    twin.beat(*beat)
+                alternatives.append(twin)
+        self.models = alternatives
+        for radar, timestamp, azimuth, rho, snr in beats:
+            self.emit("det", radar, timestamp, azimuth, rho, snr, 0)
+        if delay:
+            self.emit("wait", delay)
+        self.emit("write", address, data, response)
+
+    def write_beat_race(self, address, data, beat, delay):
+        """A register write with a beat presented some cycles after the write's address, either side of it."""
+        alternatives = []
+        for model in self.models:
+            before = copy.deepcopy(model)
+            before.beat(*beat)
+            response = before.write(address, data)
+            after = copy.deepcopy(model)
+            after.write(address, data)
+            after.beat(*beat)
+            alternatives += [before, after]
+        self.models = alternatives
+        self.emit("writedet", address, data, response, delay, *beat)
+
+    def read_any(self, address, mask=0xFFFFFFFF):
+        """A read whose value may differ between the alternatives."""
+        results = [model.read(address) for model in self.models]
+        response = self.agreed([result[1] for result in results], f"the response of {address:#x}")
+        values = sorted({result[0] & mask for result in results})
+        self.emit("readany", address, mask, response, len(values), *values)
+
     def merge_alternatives(self):
         """Keep one model once the alternatives have converged."""
         signatures = {repr(self.state_of(model)) for model in self.models}
@@ -188,7 +232,8 @@
     def state_of(model):
         return (model.grid, model.queues, model.watermark, model.floor, model.epoch_end, model.row_weight,
                 model.col_weight, model.increment, model.pose_live, model.origin, model.drop_late,
-                model.drop_old, model.epoch_count, model.release_count, model.held_writes)
+                model.drop_old, model.epoch_count, model.release_count, model.held_writes, model.radar_enable,
+                [model.is_timed_out(radar) for radar in range(m.RADARS)])
 
     def start(self, limit=4000):
         self.write(m.REG_CONTROL, m.START, settle=False)
@@ -290,10 +335,13 @@
         return azimuth, rho
 
     def det_at(self, radar, corrected, row, col, snr=200, gap=0, epoch_end=None):
+        self.det(*self.beat_at(radar, corrected, row, col, snr, epoch_end), gap)
+
+    def beat_at(self, radar, corrected, row, col, snr=200, epoch_end=None):
         if epoch_end is None:
             epoch_end = self.epoch_end_of(corrected)
         azimuth, rho = self.aim(radar, row, col, corrected, epoch_end)
-        self.det(radar, self.local_time(radar, corrected), azimuth, rho, snr, gap)
+        return radar, self.local_time(radar, corrected), azimuth, rho, snr
 
     def epoch_end_of(self, corrected):
         model = self.model
@@ -666,9 +714,54 @@
     case.counters()
     if case.model.drop_old[0]:
         raise RuntimeError("order: the tie burst lost a detection in the model")
+    order_disabled_full_queue(case, rng, end)
     case.finish()
 
 
+def order_disabled_full_queue(case, rng, start):
+    end = case.model.epoch_end
+    released = case.model.release_count
+    case.comment("radar 1 fills its queue while radar 0's watermark holds every release")
+    for index in range(129):
+        case.det_at(1, (start + 2000 + 10 * index) & 0xFFFFFFFF, 10 + 2 * (index % 110), 20 + (index * 5) % 90,
+                    epoch_end=end)
+    case.emit("sync", 20000)
+    if [len(queue) for queue in case.model.queues] != [0, 130, 1, 1]:
+        raise RuntimeError(f"order: queues {[len(queue) for queue in case.model.queues]} before the disable")
+    case.settle()
+
+    case.comment("radar 1's next beat waits at the head of the input buffer, and radars 2 and 3 behind it")
+    blocked = [case.beat_at(1, (start + 3500 + index) & 0xFFFFFFFF, *inside_cell(rng), epoch_end=end)
+               for index in range(3)]
+    blocked += [case.beat_at(radar, (start + 3600 + radar) & 0xFFFFFFFF, *inside_cell(rng), epoch_end=end)
+                for radar in (2, 3)]
+    for radar, timestamp, azimuth, rho, snr in blocked:
+        case.emit("det", radar, timestamp, azimuth, rho, snr, 0)
+    case.emit("wait", 300)
+    case.emit("read", m.REG_RELEASE_COUNT, case.model.release_count & 0xFFFF, 0xFFFF, m.OKAY)
+    case.comment("disabling radar 1 drops the waiting beat, which frees the stream")
+    case.write(m.REG_RADAR_ENABLE, 0xD)
+    for beat in blocked:
+        case.broadcast("beat", *beat)
+    case.emit("sync", 1000)
+
+    case.comment("radar 1 sends at full rate with its queue full, interleaved with radars 2 and 3")
+    beats = 240
+    case.emit("strictready", beats)
+    for index in range(beats):
+        corrected = (start + 5000 + 10 * index) & 0xFFFFFFFF
+        radar = 1 if index % 6 else 2 + index // 6 % 2
+        case.det_at(radar, corrected, *inside_cell(rng), epoch_end=end)
+    case.emit("sync", 1000)
+    case.settle()
+    if len(case.model.queues[1]) != 130 or case.model.release_count != released:
+        raise RuntimeError("order: radar 1's queue changed while it was disabled")
+    case.comment("radar 0 frees the releases: radar 1's queued entries are merged among the others")
+    case.det_at(0, (start + 90000) & 0xFFFFFFFF, 128, 64, epoch_end=end)
+    closers(case, rng, end)
+    case.counters()
+
+
 def case_wrap():
     case = Case("wrap")
     rng = random.Random(505)
@@ -846,9 +939,120 @@
     case.read(m.REG_RELEASE_COUNT)
     case.timeout()
     case.counters()
+    late_radar_enable(case, rng)
     case.finish()
 
 
+def late_radar_enable(case, rng):
+    end = case.model.epoch_end
+    base = (case.model.floor + 1000) & 0xFFFFFFFF
+    if m.time_diff(end, base) < 60000 or case.model.timeout != 20000:
+        raise RuntimeError("late: no room for the enable phases in the epoch")
+    for radar in range(m.RADARS):
+        case.write(m.radar_register(radar, m.RADAR_SNR_MIN), 0x10, settle=False)
+
+    case.comment("radar 2 disabled with entries in its queue that radar 1's watermark holds")
+    case.det_at(1, base, 100, 30, epoch_end=end)
+    for index in range(6):
+        case.det_at(2, (base + 100 + 50 * index) & 0xFFFFFFFF, 110 + 8 * index, 40, epoch_end=end)
+    case.det_at(0, (base + 400) & 0xFFFFFFFF, 100, 90, epoch_end=end)
+    case.settle()
+    if [len(queue) for queue in case.model.queues] != [1, 0, 6, 0]:
+        raise RuntimeError("late: radar 2's entries are not held")
+    case.write(m.REG_RADAR_ENABLE, 0xB)
+    case.emit("wait", 20)
+    case.read(m.REG_STATUS, 0x41)
+    case.comment("radar 2's beats after the write are dropped and counted nowhere")
+    for index in range(3):
+        case.det_at(2, (base + 700 + 10 * index) & 0xFFFFFFFF, 60, 100 + 4 * index, epoch_end=end)
+    case.det_at(2, (base + 100) & 0xFFFFFFFF, 60, 60, epoch_end=end)
+    case.det_at(2, (base + 710) & 0xFFFFFFFF, 60, 60, snr=0, epoch_end=end)
+    case.det_at(2, (end + 100) & 0xFFFFFFFF, 60, 80)
+    case.comment("radar 1's next beat passes radar 2's entries, which are then released in time order")
+    case.det_at(1, (base + 2000) & 0xFFFFFFFF, 120, 30, epoch_end=end)
+    case.settle()
+    if case.model.queues[2] or case.model.watermark[2] is not None or not case.model.queues[1]:
+        raise RuntimeError("late: radar 2's entries were not all released")
+    for radar in range(m.RADARS):
+        case.read(m.REG_DROPS + 4 * radar)
+        case.read(m.REG_DROP_WEAK + 4 * radar)
+    case.read(m.REG_RELEASE_COUNT)
+
+    case.comment("radar 2 enabled again: the merger waits for its first beat, as after arming")
+    case.write(m.REG_RADAR_ENABLE, 0xF)
+    case.emit("wait", 20)
+    case.det_at(0, (base + 3000) & 0xFFFFFFFF, 100, 100, epoch_end=end)
+    case.emit("sync", 1000)
+    case.emit("wait", 4000)
+    released = case.model.release_count
+    case.read(m.REG_RELEASE_COUNT)
+    case.det_at(2, (base + 2500) & 0xFFFFFFFF, 130, 50, epoch_end=end)
+    if case.model.release_count != released + 1:
+        raise RuntimeError("late: radar 2's return did not release radar 1's head")
+    case.settle()
+    case.read(m.REG_RELEASE_COUNT)
+    case.timeout()
+
+    case.comment("radar 3 disabled and enabled again without a beat: releases wait for it until its timeout")
+    case.write(m.REG_RADAR_ENABLE, 0x7)
+    case.emit("wait", 20)
+    base = (case.model.floor + 1000) & 0xFFFFFFFF
+    for index in range(6):
+        case.det_at(index % 3, (base + 200 * index) & 0xFFFFFFFF, 140 + 6 * index, 60, epoch_end=end)
+        case.det_at(3, (base + 200 * index + 50) & 0xFFFFFFFF, 40, 40 + 6 * index, epoch_end=end)
+    for radar in range(3):
+        case.det_at(radar, (base + 1500 + radar) & 0xFFFFFFFF, 60, 110, snr=0, epoch_end=end)
+    case.settle()
+    released = case.model.release_count
+    if released < 6 or any(case.model.queues):
+        raise RuntimeError("late: the releases did not pass disabled radar 3")
+    case.comment("radar 3 stays disabled and silent for longer than TIMEOUT, so only its enable restarts it")
+    case.timeout()
+    case.write(m.REG_RADAR_ENABLE, 0xF)
+    case.emit("wait", 20)
+    for index in range(6):
+        case.det_at(index % 3, (base + 2000 + 200 * index) & 0xFFFFFFFF, 150 + 6 * index, 80, epoch_end=end)
+    case.emit("sync", 1000)
+    case.emit("wait", 5000)
+    if case.model.release_count != released:
+        raise RuntimeError("late: radar 3 enabled again does not hold the releases")
+    case.read(m.REG_RELEASE_COUNT)
+    case.timeout()
+    case.read(m.REG_RELEASE_COUNT)
+
+    case.comment("every radar disabled: STATUS bit 6 rises at once, and beats beyond the epoch end close nothing")
+    base = (case.model.floor + 1000) & 0xFFFFFFFF
+    for radar in range(m.RADARS):
+        case.det_at(radar, (base + 100 * radar) & 0xFFFFFFFF, 60 + 20 * radar, 100, epoch_end=end)
+    for radar in range(m.RADARS):
+        case.det_at(radar, (base + 1000 + radar) & 0xFFFFFFFF, 60, 20, snr=0, epoch_end=end)
+    case.settle()
+    case.read(m.REG_STATUS, 0x41)
+    case.write(m.REG_RADAR_ENABLE, 0)
+    case.emit("wait", 20)
+    case.read(m.REG_STATUS, 0x41)
+    closes = case.model.epoch_count
+    case.emit("strictready", 48)
+    for index in range(12):
+        for radar in range(m.RADARS):
+            case.det_at(radar, (end + 10 + 50 * index + radar) & 0xFFFFFFFF, *inside_cell(rng))
+    case.emit("sync", 1000)
+    case.emit("wait", 200)
+    if case.model.epoch_count != closes or not case.model.status() & 0x40:
+        raise RuntimeError("late: beats of disabled radars closed the epoch")
+    case.read(m.REG_EPOCH_COUNT)
+    case.read(m.REG_STATUS, 0x41)
+    case.comment("every radar enabled again, so STATUS bit 6 falls and the next beats close the epoch")
+    case.write(m.REG_RADAR_ENABLE, 0xF)
+    case.emit("wait", 20)
+    case.read(m.REG_STATUS, 0x41)
+    closers(case, rng, end)
+    if case.model.epoch_count != closes + 1:
+        raise RuntimeError("late: the beats after the enable did not close the epoch")
+    case.timeout()
+    case.counters()
+
+
 def case_backpressure():
     case = Case("backpressure")
     rng = random.Random(707)
@@ -922,6 +1126,58 @@
     case.read(address)
     case.read(m.REG_EGO_VY)
     case.counters()
+
+    case.comment("radar 3 disabled between epochs, with its closing detection still queued")
+    case.write(m.REG_RADAR_ENABLE, 0x7)
+    case.emit("wait", 20)
+    end = case.model.epoch_end
+    length = case.model.epoch_len
+    case.comment("an enable write presented while a drained write waits is taken only after the answer")
+    address, data = m.REG_INCREMENT + 0x10 * 3 + 4, m.pack_bytes([30, -30, 60, -60])
+    first = case.model.release_count + 24
+    case.drained_race(address, data, first, 8)
+    epoch_traffic(case, rng, end, 64, region)
+    closers(case, rng, end, cells=region)
+    case.emit("pollmin", m.REG_RELEASE_COUNT, first, 0xFFFF, 100000)
+    case.emit("writebehind", address, data, m.REG_RADAR_ENABLE, 0xF)
+    case.broadcast("write", m.REG_RADAR_ENABLE, 0xF)
+    case.comment("radar 3's first beat after the enable, which the merger waits for")
+    case.emit("wait", 20)
+    case.det_at(3, (end + 40) & 0xFFFFFFFF, *region(rng), epoch_end=(end + length) & 0xFFFFFFFF)
+    case.emit("waitpass", case.completed, 200000)
+    case.settle()
+    case.merge_alternatives()
+    case.read(address)
+    case.read(m.REG_RADAR_ENABLE)
+
+    case.comment("radar 3 disabled while the epoch closes, with its entries queued well before")
+    end = case.model.epoch_end
+    epoch_traffic(case, rng, end, 64, region)
+    case.det_at(3, (end + 31) & 0xFFFFFFFF, *region(rng), epoch_end=(end + length) & 0xFFFFFFFF)
+    case.emit("sync", 20000)
+    case.settle()
+    beats = [case.beat_at(radar, (end + 10 + 7 * radar) & 0xFFFFFFFF, *region(rng),
+                          epoch_end=(end + length) & 0xFFFFFFFF) for radar in range(3)]
+    case.write_race(m.REG_RADAR_ENABLE, 0x7, beats)
+    case.collect_passes()
+    case.merge_alternatives()
+    case.emit("wait", 20)
+
+    case.comment("radar 3 enabled again while the epoch closes, and its first beat follows")
+    end = case.model.epoch_end
+    epoch_traffic(case, rng, end, 64, region)
+    case.emit("sync", 20000)
+    case.settle()
+    beats = [case.beat_at(radar, (end + 10 + 7 * radar) & 0xFFFFFFFF, *region(rng),
+                          epoch_end=(end + length) & 0xFFFFFFFF) for radar in range(3)]
+    case.write_race(m.REG_RADAR_ENABLE, 0xF, beats)
+    case.emit("wait", 20)
+    case.det_at(3, (end + 40) & 0xFFFFFFFF, *region(rng), epoch_end=(end + length) & 0xFFFFFFFF)
+    case.merge_alternatives()
+    end = case.model.epoch_end
+    epoch_traffic(case, rng, end, 64, region)
+    closers(case, rng, end, cells=region)
+    case.counters()
     case.finish()
 
 
@@ -1037,7 +1293,8 @@
     case.comment("identity and defaults")
     for address in [m.REG_ID, m.REG_CONTROL, m.REG_STATUS, m.REG_EPOCH_END0, m.REG_EPOCH_LEN, m.REG_TIMEOUT,
                     m.REG_AGING, m.REG_GRID_ORIGIN_X, m.REG_GRID_ORIGIN_Y, m.REG_LATENCY, m.REG_EPOCH_COUNT,
-                    m.REG_RELEASE_COUNT, m.REG_EGO_VX, m.REG_EGO_VY, m.REG_EGO_YAW_RATE, m.REG_UPDATE_ROWS,
+                    m.REG_RELEASE_COUNT, m.REG_EGO_VX, m.REG_EGO_VY, m.REG_EGO_YAW_RATE, m.REG_RADAR_ENABLE,
+                    m.REG_UPDATE_ROWS,
                     m.REG_UPDATE_CYCLES, m.REG_ROW_WEIGHT, m.REG_ROW_WEIGHT + 4, m.REG_COL_WEIGHT,
                     m.REG_COL_WEIGHT + 4]:
         case.read(address, 0xFFFFFFFF if address != m.REG_STATUS else 0x3D)
@@ -1062,6 +1319,24 @@
             case.write(address, pattern ^ (address * 0x01010101 if pattern == 0xA5A5A5A5 else 0), settle=False)
         for address in writable:
             case.read(address)
+    case.comment("RADAR_ENABLE keeps bits 3:0, takes only whole words and ignores the low address bits")
+    for pattern in patterns:
+        case.write(m.REG_RADAR_ENABLE, pattern, settle=False)
+        case.read(m.REG_RADAR_ENABLE)
+    for value in (1, 2, 4, 8, 0xE, 0xD, 0xB, 7):
+        case.write(m.REG_RADAR_ENABLE, value, settle=False)
+        case.read(m.REG_RADAR_ENABLE)
+    for strobe in (0x1, 0xE, 0x0):
+        case.write(m.REG_RADAR_ENABLE, 0xF, strobe=strobe, settle=False)
+    case.read(m.REG_RADAR_ENABLE)
+    case.write(m.REG_RADAR_ENABLE + 3, 0xFFFFFFF5, settle=False)
+    case.read(m.REG_RADAR_ENABLE + 2)
+    case.read(m.REG_EGO_YAW_RATE)
+    case.read(m.radar_register(0, m.RADAR_OFFSET))
+    old = case.model.read(m.REG_RADAR_ENABLE)[0]
+    case.emit("readwrite", m.REG_RADAR_ENABLE, old, m.REG_RADAR_ENABLE, 0xF)
+    case.model.write(m.REG_RADAR_ENABLE, 0xF)
+    case.read(m.REG_RADAR_ENABLE)
     case.write(m.REG_EPOCH_LEN, 0xFFFFF, settle=False)
     case.read(m.REG_EPOCH_LEN)
     case.write(m.REG_EPOCH_LEN, 1, settle=False)
@@ -1076,7 +1351,7 @@
                     m.REG_UPDATE_ROWS, m.REG_UPDATE_CYCLES, m.REG_DROPS, m.REG_DROPS + 12, m.REG_DROP_WEAK + 8]:
         case.write(address, 0x12345678, settle=False)
         case.read(address, 0xFFFFFFFF if address != m.REG_STATUS else 0x3D)
-    for address in [0x03C, 0x05C, 0x0BC, 0x0F0, 0x0FC, 0x110, 0x1FC, 0x240, 0x7FC, 0xFFC]:
+    for address in [0x05C, 0x0BC, 0x0F0, 0x0FC, 0x110, 0x1FC, 0x240, 0x7FC, 0xFFC]:
         case.write(address, 0xDEADBEEF, settle=False)
         case.read(address)
     for strobe in [0x0, 0x1, 0x7, 0xE, 0x8]:
@@ -1301,9 +1576,94 @@
         case.start()
         epoch()
     case.counters()
+
+    case.comment("radar 1 disabled between epochs, so its beats and its closer are dropped")
+    case.write(m.REG_RADAR_ENABLE, 0xD)
+    case.emit("wait", 20)
+    epoch()
+    case.counters()
+
+    case.comment("clk reset in mid-traffic with radar 1 disabled, which stays disabled after it")
+    epoch_traffic(case, rng, case.model.epoch_end, 40, inside_cell)
+    case.emit("sync", 20000)
+    case.emit("wait", 100)
+    reset(1, 0)
+    case.read(m.REG_RADAR_ENABLE)
+    case.start()
+    epoch()
+    case.counters()
+
+    case.comment("clk_cfg reset in mid-traffic with radar 1 disabled, which enables every radar again")
+    epoch_traffic(case, rng, case.model.epoch_end, 40, inside_cell)
+    case.emit("wait", 150)
+    reset(2, 0)
+    case.read(m.REG_RADAR_ENABLE)
+    setup()
+    case.start()
+    epoch()
+    case.counters()
+
+    case.comment("radar 1 disabled with entries queued and a beat presented just before the write")
+    ingress_race(case, reset, "queued", 4)
+    case.comment("radar 1's beat presented before the write that disables it, at several distances")
+    for delay in (0, 4, 8):
+        ingress_race(case, reset, "before", delay)
+    case.comment("radar 1's beat presented after the write's address, at every distance up to 24 cycles")
+    for delay in range(25):
+        ingress_race(case, reset, "after", delay)
     case.finish()
 
 
+def ingress_race(case, reset, mode, delay):
+    """Radar 1 disabled while its last beat may be inside ingress.
+
+    Radar 2's head waits for radar 1's watermark, so a merger that took radar 1 as timed out while its beat
+    is inside ingress would release that head first and drop the beat as late. In the queued mode radar 1
+    also has entries in its queue that radar 2's watermark holds. The beat lies off the grid, but in the
+    queued mode, so that the passes of both outcomes are alike.
+    """
+    reset(1, 0)
+    case.merge_alternatives()
+    case.write(m.REG_RADAR_ENABLE, 0xF, settle=False)
+    for radar in (0, 2, 3):
+        case.write(m.radar_register(radar, m.RADAR_SNR_MIN), 0x20, settle=False)
+    case.start()
+    end = case.model.epoch_end
+    start = (end - case.model.epoch_len) & 0xFFFFFFFF
+    for radar in (0, 3):
+        case.det_at(radar, (end - 1000 + radar) & 0xFFFFFFFF, 128, 64, snr=0x10)
+    if mode == "queued":
+        case.det_at(2, (start + 500) & 0xFFFFFFFF, 128, 64, snr=0x10)
+        for index in range(5):
+            case.det_at(1, (start + 1000 + 100 * index) & 0xFFFFFFFF, 40 + 30 * index, 30 + 10 * index)
+        held = [0, 5, 0, 0]
+    else:
+        case.det_at(2, (start + 1500) & 0xFFFFFFFF, 128, 64, snr=0x10)
+        case.det_at(1, (start + 1000) & 0xFFFFFFFF, 100, 40)
+        case.det_at(2, (start + 3000) & 0xFFFFFFFF, 140, 80)
+        held = [0, 0, 1, 0]
+    case.settle()
+    if [len(queue) for queue in case.model.queues] != held:
+        raise RuntimeError(f"resets: queues {[len(queue) for queue in case.model.queues]} before the race")
+    beat = case.beat_at(1, (start + 2000) & 0xFFFFFFFF, 200 if mode == "queued" else -20, 60)
+    if mode == "after":
+        case.write_beat_race(m.REG_RADAR_ENABLE, 0xD, beat, delay)
+    else:
+        case.write_race(m.REG_RADAR_ENABLE, 0xD, [beat], delay)
+    if mode == "queued":
+        case.det_at(2, (start + 3000) & 0xFFFFFFFF, 140, 80)
+    for radar in (0, 2, 3):
+        case.det_at(radar, (end + 10 + 7 * radar) & 0xFFFFFFFF, 60, 100, snr=0x10 if radar != 2 else 200)
+    case.emit("waitpass", case.completed, 200000)
+    if any(model.drop_late[1] or model.drop_old[1] for model in case.models):
+        raise RuntimeError("resets: radar 1's beat is dropped in a model")
+    case.read_any(m.REG_RELEASE_COUNT)
+    case.read_any(m.REG_UPDATE_ROWS)
+    case.read(m.REG_DROPS + 4)
+    case.read(m.REG_DROP_WEAK + 4)
+    case.read(m.REG_STATUS, 0x41)
+
+
 def case_forward():
     case = Case("forward")
     rng = random.Random(1313)
--- a/tests/README.rst
+++ b/tests/README.rst
@@ -43,8 +43,12 @@
    * - ``write``, ``writestrb``, ``writeskew``
      - AXI4-Lite write with the expected response; with a strobe; with the data
        presented some cycles after the address
-   * - ``read``, ``poll``, ``pollmin``
-     - read and compare under a mask; repeat until equal, or at least the value
+   * - ``read``, ``poll``, ``pollmin``, ``readany``
+     - read and compare under a mask; repeat until equal, or at least the
+       value; read and accept any of the values listed
+   * - ``writedet``
+     - a write with a detection beat queued some ``clk`` cycles after the
+       write presents its address
    * - ``readwrite``, ``writeread``, ``writebehind``
      - a read and a write presented in the same cycle; a read served while a
        drained write is held; a second write presented while a drained write
@@ -229,6 +233,85 @@
 ``columns``, ``overlap``, ``order``, ``tables`` and ``regs``) with
 ``fullrate``, so that each of its passes must have been timed.
 
+Radar enable
+------------
+
+``RADAR_ENABLE`` reaches the ``clk`` side a few cycles after its write, so a
+beat presented near the write may be taken before or after it. The generator
+either keeps every beat of the radar far from the write, or makes one model
+for each order and accepts the pass and counters of any of them, as for a
+drained write. It then checks what the rules fix in every order, such as the
+drop counters. The phases follow the earlier phases of their runs, which
+expect the same grids as before.
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - phase
+     - what it checks
+   * - ``regs``
+     - reset value and decode
+     - ``RADAR_ENABLE`` reads 0xF after reset, keeps bits 3:0 of every
+       pattern and single bit, refuses partial strobes with ``SLVERR``,
+       ignores the low address bits without touching its neighbours, and a
+       read beside a write of it returns the old value; 0x03C is no longer
+       refused
+   * - ``late``
+     - disabled with entries queued
+     - radar 2 is disabled while radar 1's watermark holds six of its
+       entries; its later beats, one of them older than its watermark and
+       one weak, are counted nowhere, and the six entries are released in
+       time order once radar 1's watermark passes them
+   * - ``late``
+     - enabled again
+     - after radar 2 is enabled again the merger holds radar 1's head for
+       4,000 cycles until radar 2's first beat; radar 3, disabled and silent
+       for longer than ``TIMEOUT`` and then enabled, holds the releases for
+       5,000 cycles
+   * - ``late``
+     - every radar disabled
+     - ``STATUS`` bit 6 rises with every radar active and empty, 48 beats
+       beyond the epoch end are each taken in the cycle they are presented
+       and close nothing, and bit 6 falls again at the enable, after which
+       the closers close the epoch
+   * - ``order``
+     - full queue at full rate
+     - radar 1 fills its 130 entries while radar 0 holds the releases, and
+       its next beat waits at the head of the input buffer with radars 2 and
+       3 behind it; the disable drops that beat and frees the stream; then
+       200 beats of radar 1 and 40 of radars 2 and 3 at full rate are each
+       taken in the cycle they are presented; radar 1's 130 entries are
+       merged with the others' footprints once radar 0 sends again
+   * - ``tables``
+     - an enable behind a drained write
+     - with radar 3 disabled, the write that enables it is presented while a
+       drained write of its increments waits, and must not be taken before
+       the answer; the merger then waits for radar 3's first beat
+   * - ``tables``
+     - an enable write racing a close
+     - radar 3 disabled, and in the next epoch enabled again, while the
+       closers of the other radars arrive; the pass and the next epoch are
+       the same in every order
+   * - ``resets``
+     - a reset of each clock with a radar disabled
+     - radar 1 stays disabled across a ``clk`` reset in mid-traffic, and a
+       ``clk_cfg`` reset in mid-traffic enables it again
+   * - ``resets``
+     - a beat inside ingress
+     - after a ``clk`` reset each time, radar 1 is disabled with its last
+       beat presented just before the write (at 0, 4 and 8 cycles, and once
+       with five entries queued) or after the write's address (at every
+       distance from 0 to 24 cycles), while radar 2's head waits for radar
+       1's watermark; the beat is merged or dropped, but never dropped as
+       late or old
+
+A disabled radar's beats restart its timeout counter, which the ports cannot
+show: the radar counts as timed out by its queue alone while it is disabled,
+and its counter restarts when it is enabled again. Whether a beat was inside
+ingress when the write reached the ``clk`` side is not seen by the bench
+either, so the distances are swept.
+
 Four lanes and the bank schedule
 --------------------------------
 
