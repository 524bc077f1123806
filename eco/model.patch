--- a/model/egf_model.py
+++ b/model/egf_model.py
@@ -172,6 +172,7 @@
 REG_EGO_VX = 0x030
 REG_EGO_VY = 0x034
 REG_EGO_YAW_RATE = 0x038
+REG_RADAR_ENABLE = 0x03C
 REG_RADAR_BASE = 0x040
 REG_RADAR_STRIDE = 0x020
 RADAR_OFFSET = 0x0
@@ -243,6 +244,7 @@
         self.row_weight = list(DEFAULT_WEIGHTS)
         self.col_weight = list(DEFAULT_WEIGHTS)
         self.increment = [[8] * 16 for _ in range(RADARS)]
+        self.radar_enable = 0xF
         self.reset_clk()
 
     def reset_clk(self):
@@ -295,6 +297,7 @@
             REG_EGO_VX: self.ego_shadow[0],
             REG_EGO_VY: self.ego_shadow[1],
             REG_EGO_YAW_RATE: self.ego_shadow[2],
+            REG_RADAR_ENABLE: self.radar_enable,
             REG_UPDATE_ROWS: self.update_rows,
             REG_UPDATE_CYCLES: None,
             REG_ROW_WEIGHT: pack_bytes(self.row_weight[0:4]),
@@ -329,7 +332,7 @@
 
     def status(self):
         """Armed (bit 0) and every radar timed out with an empty queue (bit 6); LANES is left out."""
-        silent = self.armed and all(self.timed_out) and not any(self.queues)
+        silent = self.armed and all(self.is_timed_out(radar) for radar in range(RADARS)) and not any(self.queues)
         return (1 if self.armed else 0) | (0x40 if silent else 0)
 
     def write(self, address, data, strobe=0xF, apply_after=None):
@@ -392,6 +395,12 @@
             self.timeout = data & 0xFFFFFF
         elif address == REG_AGING:
             self.aging = data & 0xFF
+        elif address == REG_RADAR_ENABLE:
+            # a bit set again restarts that radar's timeout counter, as at arming
+            for radar in range(RADARS):
+                if data >> radar & 1 and not self.enabled(radar):
+                    self.timed_out[radar] = False
+            self.radar_enable = data & 0xF
         elif address == REG_GRID_ORIGIN_X:
             self.origin[0] = to_signed(data, 18)
         elif address == REG_GRID_ORIGIN_Y:
@@ -454,6 +463,10 @@
             self.port_waiting.append((radar, timestamp, azimuth, rho, snr))
             return
         self.timed_out[radar] = False
+        if not self.enabled(radar):
+            # dropped as it leaves the input buffer, counted nowhere and with the watermark left alone
+            self.run()
+            return
         offset, drift, reference = self.time_committed[radar]
         time = correct_time(timestamp, offset, drift, reference)
         if self.watermark[radar] is not None and is_before(time, self.watermark[radar]):
@@ -472,16 +485,26 @@
         self.timeout_radars(range(RADARS))
 
     def timeout_radars(self, radars):
-        """The given radars have been silent for longer than TIMEOUT."""
+        """The given radars have been silent for longer than TIMEOUT; a disabled radar's counter stays at zero."""
         if not self.armed:
             return
         for radar in radars:
-            self.timed_out[radar] = True
+            if self.enabled(radar):
+                self.timed_out[radar] = True
         self.run()
 
+    def enabled(self, radar):
+        return bool(self.radar_enable >> radar & 1)
+
+    def is_timed_out(self, radar):
+        """Timed out by its counter, or disabled with nothing left in its queue or ingress."""
+        if self.enabled(radar):
+            return self.timed_out[radar]
+        return not self.queues[radar]
+
     def _clear_stale_watermarks(self):
         for radar in range(RADARS):
-            if self.timed_out[radar] and not self.queues[radar]:
+            if self.is_timed_out(radar) and not self.queues[radar]:
                 self.watermark[radar] = None
 
     def _release_allowed(self, candidate, time):
@@ -490,7 +513,7 @@
                 continue
             if self.queues[other]:
                 continue
-            if self.timed_out[other]:
+            if self.is_timed_out(other):
                 continue
             mark = self.watermark[other]
             if mark is None:
@@ -516,7 +539,7 @@
             if mark is not None and not is_before(mark, self.epoch_end):
                 beyond = True
                 continue
-            if self.timed_out[radar]:
+            if self.is_timed_out(radar):
                 continue
             return False
         return beyond
