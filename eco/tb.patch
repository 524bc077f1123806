--- a/tb/egf_tb.sv
+++ b/tb/egf_tb.sv
@@ -515,6 +515,34 @@
                      response, expected, mask, expected_response));
   endtask
 
+  // a read whose value may be any of several, where the case leaves an order free
+  task automatic check_read_any(input logic [11:0] address, input logic [31:0] mask,
+                                input logic [1:0] expected_response, input logic [31:0] allowed[$]);
+    logic [31:0] data;
+    logic [1:0] response;
+    cfg_read(address, data, response);
+    if (response !== expected_response)
+      fail($sformatf("read %h: response %b, expected %b", address, response, expected_response));
+    else if (!((data & mask) inside {allowed}))
+      fail($sformatf("read %h: %h under mask %h, expected one of %p", address, data & mask, mask, allowed));
+  endtask
+
+  // a write with a detection beat queued some clk cycles after the write presents its address
+  task automatic write_with_beat(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected,
+                                 input int delay, input beat_t beat);
+    logic [1:0] response;
+    fork
+      cfg_write(address, data, 4'hf, 0, response);
+      begin
+        @(negedge clk_cfg);
+        repeat (delay) @(posedge clk);
+        det_queue.push_back(beat);
+      end
+    join
+    if (response !== expected)
+      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, expected));
+  endtask
+
   task automatic poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                       input int limit, input bit at_least);
     logic [31:0] data;
@@ -793,6 +821,13 @@
   endtask
 
   // command interpreter
+  // The case files of a patched copy are read from the project's root through the copy's folder, which
+  // the copy's build names in CASE_DIR.
+`ifdef CASE_DIR
+  localparam string CASE_DIR = `CASE_DIR;
+`else
+  localparam string CASE_DIR = "tests/cases";
+`endif
   longint watchdog_limit;
   string case_path;
   string grid_path;
@@ -815,7 +850,8 @@
     string command;
     string line;
     int count;
-    int a [0:7];
+    int a [0:8];
+    logic [31:0] allowed[$];
     beat_t beat;
     bit ended;
     ended = 1'b0;
@@ -863,6 +899,12 @@
           for (int i = 0; i < 4; i++) a[i] = next_number();
           check_read(a[0], a[1], a[2], a[3]);
         end
+        "readany": begin
+          for (int i = 0; i < 4; i++) a[i] = next_number();
+          allowed.delete();
+          for (int i = 0; i < a[3]; i++) allowed.push_back(next_number());
+          check_read_any(a[0], a[1], a[2], allowed);
+        end
         "poll": begin
           for (int i = 0; i < 4; i++) a[i] = next_number();
           poll(a[0], a[1], a[2], a[3], 1'b0);
@@ -899,6 +941,13 @@
             det_queue.push_back(beat);
           end
         end
+        "writedet": begin
+          for (int i = 0; i < 9; i++) a[i] = next_number();
+          beat.radar = a[4];
+          beat.data = beat_data(a[5], a[6], a[7], a[8]);
+          beat.gap = 0;
+          write_with_beat(a[0], a[1], a[2], a[3], beat);
+        end
         "strictready": begin
           a[0] = next_number();
           strict_beats = a[0];
@@ -983,13 +1032,13 @@
     trace_bus = $test$plusargs("trace_bus");
     void'($urandom(seed));
     if (test_name == "random") begin
-      case_path = $sformatf("tests/cases/random_%0d.cmd", seed);
-      grid_path = $sformatf("tests/cases/random_%0d.grid", seed);
+      case_path = $sformatf("%s/random_%0d.cmd", CASE_DIR, seed);
+      grid_path = $sformatf("%s/random_%0d.grid", CASE_DIR, seed);
       det_extra_gap = 3;
       response_delay = 3;
     end else begin
-      case_path = {"tests/cases/", test_name, ".cmd"};
-      grid_path = {"tests/cases/", test_name, ".grid"};
+      case_path = {CASE_DIR, "/", test_name, ".cmd"};
+      grid_path = {CASE_DIR, "/", test_name, ".grid"};
     end
     foreach (expected_grid[i])
       expected_grid[i] = '0;
