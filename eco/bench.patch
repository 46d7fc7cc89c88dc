--- a/tb/lde_bench.sv
+++ b/tb/lde_bench.sv
@@ -46,6 +46,7 @@
   localparam logic [15:0] GEOMETRY_ERRORS = 16'h0005;
   localparam logic [15:0] WIDTH = 16'h0010;
   localparam logic [15:0] HEIGHT = 16'h0011;
+  localparam logic [15:0] FAST_THRESHOLD = 16'h0025;
   localparam logic [15:0] DECODE_KNOT = 16'h0100;
   localparam logic [15:0] FRONT_KNOT = 16'h0140;
   localparam logic [15:0] BACK_KNOT = 16'h0180;
@@ -158,10 +159,11 @@
   function automatic logic [7:0] reg_mask(input logic [15:0] address);
     if (address == CONTROL)
       return 8'h07;
-    if (address == 16'h0012 || address == 16'h0022 || address == 16'h0024 || address == 16'h0039)
+    if (address == 16'h0012 || address == 16'h0022 || address == 16'h0024 || address == 16'h0026
+        || address == 16'h0039)
       return 8'h0f;
     if (address == 16'h0010 || address == 16'h0011 || address == 16'h0020 || address == 16'h0021
-        || address == 16'h0023 || address == 16'h0038)
+        || address == 16'h0023 || address == 16'h0025 || address == 16'h0038)
       return 8'hff;
     if (address >= 16'h0030 && address <= 16'h0034)
       return 8'hff;
@@ -183,6 +185,8 @@
       16'h0021: return 8'd16;
       16'h0022: return 8'd4;
       16'h0024: return 8'h01;
+      16'h0025: return 8'hff;
+      16'h0026: return 8'h0f;
       16'h0030: return 8'd60;
       16'h0031: return 8'd50;
       16'h0032: return 8'd30;
@@ -373,6 +377,8 @@
   int front_index = 0;
   int back_index = 0;
   int output_frame = -1;
+  int front_misses [FRAME_CAPACITY];
+  int back_misses [FRAME_CAPACITY];
   int output_position = 0;
 
   int table_allowed = 0;
@@ -574,10 +580,13 @@
             if (LANES == 2 && back_valid != ((output_position / (16 * int'(case_info[1]))) % 2 == 0))
               fail($sformatf("back_valid %b in line %0d of a frame: with two lanes back rows go out in even lines",
                              back_valid, output_position / (16 * int'(case_info[1]))));
-            if ({front_frame_start, front_pixel} !== front_expected[front_index])
+            if ({front_frame_start, front_pixel} !== front_expected[front_index]) begin
               fail($sformatf("front word %0d (output frame %0d, clock %0d): got %h expected %h",
                              front_index, output_frame, output_position,
                              {front_frame_start, front_pixel}, front_expected[front_index]));
+              if (output_frame >= 0 && output_frame < FRAME_CAPACITY)
+                front_misses[output_frame]++;
+            end
             output_position++;
           end
           front_index++;
@@ -585,9 +594,12 @@
         if (back_valid) begin
           if (back_index >= back_count)
             fail($sformatf("back output %0d beyond the %0d expected", back_index, back_count));
-          else if ({back_frame_start, back_pixel} !== back_expected[back_index])
+          else if ({back_frame_start, back_pixel} !== back_expected[back_index]) begin
             fail($sformatf("back word %0d: got %h expected %h", back_index,
                            {back_frame_start, back_pixel}, back_expected[back_index]));
+            if (output_frame >= 0 && output_frame < FRAME_CAPACITY)
+              back_misses[output_frame]++;
+          end
           back_index++;
         end
       end
@@ -950,7 +962,7 @@
       if (reference_serve) begin
         if (reference_write)
           candidate_update = address == UPDATE && symbol[0];
-        else if (!reg_mapped(address) || address == 16'h0025 || address == 16'h0026)
+        else if (!reg_mapped(address))
           reference_expected = '0;
         else
           reference_free = 1'b1;
@@ -1228,7 +1240,7 @@
   // every register that holds data, at its reset value
   task automatic check_all_registers(input bit core_too, input string what);
     for (int a = 0; a < REGISTER_END; a++) begin
-      if (reg_mapped(16'(a)) && (reg_mask(16'(a)) != 0 || a == 16'h0025 || a == 16'h0026))
+      if (reg_mapped(16'(a)) && reg_mask(16'(a)) != 0)
         expect_read(16'(a), reg_reset(16'(a)), what);
     end
     expect_read(UPDATE, 8'h00, what);
@@ -1293,6 +1305,25 @@
   int frame_actual_gap [FRAME_CAPACITY];
   bit frame_loads [FRAME_CAPACITY];
 
+  // the cases of the tree that holds this file, which for a patched copy is not the project's root
+  function automatic string tree_of(input string path);
+    int slashes;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--) begin
+      if (path[i] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return path.substr(0, i);
+      end
+    end
+    return "";
+  endfunction
+
+  string case_root = {tree_of(`__FILE__), "tests/cases/"};
+  string base_root = "tests/cases/";
+  word_t base_words [PIXEL_CAPACITY];
+  logic [63:0] base_values [PIXEL_CAPACITY];
+
   function automatic bit file_exists(input string path);
     int handle;
     handle = $fopen(path, "r");
@@ -1307,7 +1338,8 @@
     int starts;
     ok = 1'b0;
     case_name = name;
-    folder = {"tests/cases/", name, "/"};
+    step = {name, " load"};
+    folder = {case_root, name, "/"};
     foreach (case_info[i])
       case_info[i] = '0;
     if (!file_exists({folder, "info.hex"})) begin
@@ -1374,9 +1406,75 @@
       frame_cut[f] = int'(case_frames[f][31:16]);
       frame_surplus[f] = int'(case_frames[f][15:0]);
     end
+    compare_with_base(name);
     ok = 1'b1;
   endtask
 
+  task automatic base_differs(input string file, input int differences);
+    if (differences != 0)
+      fail($sformatf("case %s: %s differs from the base revision's in %0d words", case_name, file, differences));
+  endtask
+
+  // with the threshold at reset a base case gives exactly the base revision's outputs, so its files must match
+  task automatic compare_with_base(input string name);
+    string folder;
+    int differences;
+    folder = {base_root, name, "/"};
+    if (folder == {case_root, name, "/"} || !file_exists({folder, "info.hex"}))
+      return;
+    $readmemh({folder, "info.hex"}, base_values, 0, 7);
+    differences = 0;
+    for (int i = 0; i < 8; i++)
+      differences += int'(base_values[i] != 64'(case_info[i]));
+    base_differs("info.hex", differences);
+    if (differences != 0)
+      return;
+
+    $readmemh({folder, "frames.hex"}, base_values, 0, case_frame_count - 1);
+    differences = 0;
+    for (int i = 0; i < case_frame_count; i++)
+      differences += int'(base_values[i] != case_frames[i]);
+    base_differs("frames.hex", differences);
+
+    $readmemh({folder, "pix.hex"}, base_words, 0, case_pixel_count - 1);
+    differences = 0;
+    for (int i = 0; i < case_pixel_count; i++)
+      differences += int'(base_words[i] != case_pixels[i]);
+    base_differs("pix.hex", differences);
+
+    if (case_ring_count > 0) begin
+      $readmemh({folder, "ring.hex"}, base_values, 0, case_ring_count - 1);
+      differences = 0;
+      for (int i = 0; i < case_ring_count; i++)
+        differences += int'(base_values[i] != 64'(case_ring[i]));
+      base_differs("ring.hex", differences);
+    end
+
+    for (int i = 0; i <= mv_count && i < MV_CAPACITY; i++)
+      base_values[i] = 64'hffffff;
+    $readmemh({folder, "mv.hex"}, base_values);
+    differences = 0;
+    for (int i = 0; i <= mv_count && i < MV_CAPACITY; i++)
+      differences += int'(base_values[i] != 64'(mv_words[i]));
+    base_differs("mv.hex", differences);
+
+    if (front_count > 0) begin
+      $readmemh({folder, "front.hex"}, base_words, 0, front_count - 1);
+      differences = 0;
+      for (int i = 0; i < front_count; i++)
+        differences += int'(base_words[i] != front_expected[i]);
+      base_differs("front.hex", differences);
+    end
+
+    if (back_count > 0) begin
+      $readmemh({folder, "back.hex"}, base_values, 0, back_count - 1);
+      differences = 0;
+      for (int i = 0; i < back_count; i++)
+        differences += int'(base_values[i] != 64'(back_expected[i]));
+      base_differs("back.hex", differences);
+    end
+  endtask
+
   bit writer_busy = 0;
   bit restore_needed = 0;
   int hook_video = -1;
@@ -1387,7 +1485,9 @@
   // the case's writes before one frame, in order, as the block should take them
   task automatic case_writes(input int frame, output bit has_update);
     bit any;
+    bit threshold;
     any = 1'b0;
+    threshold = 1'b0;
     has_update = 1'b0;
     for (int i = 0; i < case_ring_count; i++) begin
       if (int'(case_ring[i][31:24]) == frame) begin
@@ -1395,6 +1495,8 @@
         burst_data.push_back(case_ring[i][7:0]);
         if (!update_pending && case_ring[i][23:8] == UPDATE && case_ring[i][0])
           has_update = 1'b1;
+        if (case_ring[i][23:8] == FAST_THRESHOLD || case_ring[i][23:8] == FAST_THRESHOLD + 1)
+          threshold = 1'b1;
         model_write(case_ring[i][23:8], case_ring[i][7:0]);
         any = 1'b1;
       end
@@ -1402,6 +1504,10 @@
     if (!any)
       return;
     burst_write();
+    if (threshold) begin
+      expect_read(FAST_THRESHOLD, reg_file[FAST_THRESHOLD], $sformatf("writes before frame %0d", frame));
+      expect_read(FAST_THRESHOLD + 1, reg_file[FAST_THRESHOLD + 1], $sformatf("writes before frame %0d", frame));
+    end
     if (has_update) begin
       update_cycle = core_cycle;
       frame_loads[frame] = 1'b1;
@@ -1447,6 +1553,10 @@
     front_index = 0;
     back_index = 0;
     output_frame = -1;
+    for (int f = 0; f < FRAME_CAPACITY; f++) begin
+      front_misses[f] = 0;
+      back_misses[f] = 0;
+    end
     mv_next = 0;
     rx_case_frames = 0;
     mv_frames_open = 0;
@@ -1485,6 +1595,10 @@
       fail($sformatf("%0d back words out of %0d expected", back_index, back_count));
     if (mv_next != mv_count)
       fail($sformatf("%0d vector words taken out of %0d", mv_next, mv_count));
+    for (int f = 0; f < case_frame_count; f++)
+      if (front_misses[f] != 0 || back_misses[f] != 0)
+        $display("%s output frame %0d: %0d front and %0d back words differ", case_name, f, front_misses[f],
+                 back_misses[f]);
     mv_enable = 1'b0;
     if (counters) begin
       overruns = 0;
@@ -2172,10 +2286,16 @@
       data = 8'($urandom);
       dut_write({4'h0, 4'($urandom_range(2, 15)), 8'($urandom)}, data);
     end
-    dut_write(16'h0025, 8'hff);
-    dut_write(16'h0026, 8'hff);
-    expect_read(16'h0025, 8'h00, "reserved register");
-    expect_read(16'h0026, 8'h00, "reserved register");
+    dut_write(FAST_THRESHOLD, 8'h5a);
+    dut_write(FAST_THRESHOLD + 1, 8'ha5);
+    expect_read(FAST_THRESHOLD, 8'h5a, "FAST_THRESHOLD low byte");
+    expect_read(FAST_THRESHOLD + 1, 8'h05, "FAST_THRESHOLD high byte");
+    dut_write(FAST_THRESHOLD, 8'ha5);
+    dut_write(FAST_THRESHOLD + 1, 8'h5a);
+    expect_read(FAST_THRESHOLD, 8'ha5, "FAST_THRESHOLD low byte");
+    expect_read(FAST_THRESHOLD + 1, 8'h0a, "FAST_THRESHOLD high byte");
+    reg_file[FAST_THRESHOLD] = 8'ha5;
+    reg_file[FAST_THRESHOLD + 1] = 8'h0a;
     dut_write(FRAME_COUNT, 8'h33);
     dut_write(OVERRUN_COUNT, 8'h44);
     dut_write(GEOMETRY_ERRORS, 8'h55);
@@ -2918,9 +3038,9 @@
   task automatic run_test(input string name);
     case (name)
       "workload", "idle", "mv_edges", "overrun", "geometry", "levels", "update", "lanes2", "map_rows",
-      "cut_overrun", "geometry_change":
+      "cut_overrun", "geometry_change", "fast_attack":
         test_case(name, name != "workload" && name != "overrun" && name != "cut_overrun",
-                  name == "mv_edges" || name == "overrun" || name == "update",
+                  name == "mv_edges" || name == "overrun" || name == "update" || name == "fast_attack",
                   name == "workload");
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
--- a/design.json
+++ b/design.json
@@ -52,12 +52,12 @@
       "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5 +seed=5",
       "+test=idle,idle_edge",
       "+test=mv_edges",
-      "+test=overrun,cut_overrun",
+      "+test=overrun,cut_overrun,levels",
       "+test=geometry,geometry_change",
-      "+test=levels",
       "+test=update",
       "+test=map_rows",
-      "+test=ring"
+      "+test=ring",
+      "+test=fast_attack"
     ]
   },
   "spec": "doc/specification.rst",
