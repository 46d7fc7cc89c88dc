--- a/rtl/lde.sv
+++ b/rtl/lde.sv
@@ -56,6 +56,7 @@
   logic [7:0] release_rate;
   logic [3:0] hold;
   logic [11:0] cut_threshold;
+  logic [11:0] fast_threshold;
   logic [4:0][7:0] blur;
   logic [11:0] min_level;
   logic [KNOTS-1:0][15:0] decode_knot;
@@ -185,6 +186,7 @@
     .release_rate(release_rate),
     .hold(hold),
     .cut_threshold(cut_threshold),
+    .fast_threshold(fast_threshold),
     .blur(blur),
     .min_level(min_level),
     .decode_knot(decode_knot),
@@ -221,6 +223,7 @@
     .release_rate(release_rate),
     .hold(hold),
     .cut_threshold(cut_threshold),
+    .fast_threshold(fast_threshold),
     .blur(blur),
     .min_level(min_level),
     .decode_knot(decode_knot),
--- a/rtl/lde_filter.sv
+++ b/rtl/lde_filter.sv
@@ -10,6 +10,7 @@
   input  logic [7:0]  attack,
   input  logic [7:0]  release_rate,
   input  logic [3:0]  hold,
+  input  logic [11:0] fast_threshold,
   input  logic        scene_cut,
   input  logic        field_used,
   output logic        done,
@@ -298,6 +299,7 @@
   logic [3:0]  f9_hold;
   logic        f9_attack;
   logic        f9_rising;
+  logic        f9_fast;
   logic [1:0]  f9_field;
   logic [10:0] f9_address;
 
@@ -309,6 +311,7 @@
       f9_hold <= '0;
       f9_attack <= 1'b0;
       f9_rising <= 1'b0;
+      f9_fast <= 1'b0;
       f9_field <= '0;
       f9_address <= '0;
     end else begin
@@ -318,6 +321,7 @@
       f9_hold <= f8_hold;
       f9_attack <= f8_attack;
       f9_rising <= f8_rising;
+      f9_fast <= f8_rising && (f8_difference > fast_threshold);
       f9_field <= f8_field;
       f9_address <= f8_address;
     end
@@ -333,7 +337,7 @@
     if ((step == 12'd0) && (f9_rising || !f9_attack)) begin
       step = 12'd1;
     end
-    if (scene_cut) begin
+    if (scene_cut || f9_fast) begin
       level_next = f9_pooled;
       hold_next = 4'd0;
     end else if (f9_attack) begin
--- a/rtl/lde_map_engine.sv
+++ b/rtl/lde_map_engine.sv
@@ -64,6 +64,7 @@
   logic [7:0]      pass_release;
   logic [3:0]      pass_hold;
   logic [11:0]     pass_threshold;
+  logic [11:0]     pass_fast_threshold;
   logic [4:0][7:0] pass_blur;
   logic [13:0]     pass_blocks;
   logic [12:0]     pass_words;
@@ -77,6 +78,7 @@
       pass_release <= '0;
       pass_hold <= '0;
       pass_threshold <= '0;
+      pass_fast_threshold <= 12'd4095;
       pass_blur <= '0;
     end else if (pool_done) begin
       pass_width <= cfg.width;
@@ -86,6 +88,7 @@
       pass_release <= cfg.release_rate;
       pass_hold <= cfg.hold;
       pass_threshold <= cfg.cut_threshold;
+      pass_fast_threshold <= cfg.fast_threshold;
       pass_blur <= cfg.blur;
     end
   end
@@ -343,6 +346,7 @@
     .attack(pass_attack),
     .release_rate(pass_release),
     .hold(pass_hold),
+    .fast_threshold(pass_fast_threshold),
     .scene_cut(scene_cut),
     .field_used(field_used),
     .done(filter_done),
--- a/rtl/lde_pkg.sv
+++ b/rtl/lde_pkg.sv
@@ -14,6 +14,7 @@
 
   // settings loaded into the core by an update
   typedef struct packed {
+    logic [11:0] fast_threshold;
     logic [6:0] width;
     logic [11:0] height;
     logic [6:0] rows;
--- a/rtl/lde_regfile.sv
+++ b/rtl/lde_regfile.sv
@@ -25,6 +25,7 @@
   output logic [7:0] release_rate,
   output logic [3:0] hold,
   output logic [11:0] cut_threshold,
+  output logic [11:0] fast_threshold,
   output logic [4:0][7:0] blur,
   output logic [11:0] min_level,
   output logic [KNOTS-1:0][15:0] decode_knot,
@@ -136,6 +137,7 @@
       release_rate <= 8'd16;
       hold <= 4'd4;
       cut_threshold <= 12'd256;
+      fast_threshold <= 12'd4095;
       blur <= {8'd4, 8'd14, 8'd30, 8'd50, 8'd60};
       min_level <= 12'd32;
     end else if (store & (page == 8'h00)) begin
@@ -149,6 +151,8 @@
         8'h22: hold <= access_data[3:0];
         8'h23: cut_threshold[7:0] <= access_data;
         8'h24: cut_threshold[11:8] <= access_data[3:0];
+        8'h25: fast_threshold[7:0] <= access_data;
+        8'h26: fast_threshold[11:8] <= access_data[3:0];
         8'h30: blur[0] <= access_data;
         8'h31: blur[1] <= access_data;
         8'h32: blur[2] <= access_data;
@@ -213,6 +217,8 @@
         8'h22: read_data = {4'h0, hold};
         8'h23: read_data = cut_threshold[7:0];
         8'h24: read_data = {4'h0, cut_threshold[11:8]};
+        8'h25: read_data = fast_threshold[7:0];
+        8'h26: read_data = {4'h0, fast_threshold[11:8]};
         8'h30: read_data = blur[0];
         8'h31: read_data = blur[1];
         8'h32: read_data = blur[2];
--- a/rtl/lde_shadow.sv
+++ b/rtl/lde_shadow.sv
@@ -10,6 +10,7 @@
   input  logic [7:0] release_rate,
   input  logic [3:0] hold,
   input  logic [11:0] cut_threshold,
+  input  logic [11:0] fast_threshold,
   input  logic [4:0][7:0] blur,
   input  logic [11:0] min_level,
   input  logic [KNOTS-1:0][15:0] decode_knot,
@@ -73,6 +74,7 @@
       cfg.release_rate <= 8'd16;
       cfg.hold <= 4'd4;
       cfg.cut_threshold <= 12'd256;
+      cfg.fast_threshold <= 12'd4095;
       cfg.blur <= {8'd4, 8'd14, 8'd30, 8'd50, 8'd60};
       cfg.min_level <= 12'd32;
       cfg.decode_knot <= DECODE_RESET;
@@ -86,6 +88,7 @@
       cfg.release_rate <= release_rate;
       cfg.hold <= hold;
       cfg.cut_threshold <= cut_threshold;
+      cfg.fast_threshold <= fast_threshold;
       cfg.blur <= blur;
       cfg.min_level <= min_level_used;
       cfg.decode_knot <= decode_knot;
