--- a/rtl/osrad_pkg.sv
+++ b/rtl/osrad_pkg.sv
@@ -28,6 +28,7 @@
 
   // one configuration set, as committed over the ring
   typedef struct packed {
+    logic          edge_replicate;
     logic [8:0]    beams;
     logic [9:0]    samples;
     logic [7:0]    rect_first_beam;
--- a/rtl/osrad_ring.sv
+++ b/rtl/osrad_ring.sv
@@ -71,6 +71,7 @@
   logic        read_enable;
   logic [31:0] read_data;
 
+  logic        edge_replicate;
   logic [8:0]  beams;
   logic [9:0]  samples;
   logic [7:0]  rect_first_beam;
@@ -131,6 +132,7 @@
   // global registers
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
     if (!ring_rst_n) begin
+      edge_replicate <= 1'b0;
       beams <= DEFAULT_BEAMS;
       samples <= DEFAULT_SAMPLES;
       rect_first_beam <= '0;
@@ -141,6 +143,7 @@
     end else if (write_enable) begin
       case (offset)
         GEOMETRY: begin
+          edge_replicate <= port_in_data[31];
           beams <= port_in_data[8:0];
           samples <= port_in_data[25:16];
         end
@@ -275,6 +278,7 @@
         read_data[4] = dropped_ring[1];
       end
       GEOMETRY: begin
+        read_data[31] = edge_replicate;
         read_data[8:0] = beams;
         read_data[25:16] = samples;
       end
@@ -299,6 +303,7 @@
 
   // configuration set
   always_comb begin
+    set.edge_replicate = edge_replicate;
     set.beams = beams;
     set.samples = samples;
     set.rect_first_beam = rect_first_beam;
--- a/rtl/osrad_stage.sv
+++ b/rtl/osrad_stage.sv
@@ -313,15 +313,16 @@
 
   // image window and gradients, centre line b-1
   osrad_window u_window (
-    .clk    (window_clock),
-    .row0   (sample_newest),
-    .row1   (img0_capture[15:0]),
-    .row2   (img0_capture[31:16]),
-    .top    (window_top),
-    .bottom (window_bottom),
-    .first  (window_first),
-    .last   (window_last),
-    .window (window)
+    .clk       (window_clock),
+    .row0      (sample_newest),
+    .row1      (img0_capture[15:0]),
+    .row2      (img0_capture[31:16]),
+    .top       (window_top),
+    .bottom    (window_bottom),
+    .replicate (applied_set.edge_replicate),
+    .first     (window_first),
+    .last      (window_last),
+    .window    (window)
   );
 
   osrad_gradient u_gradient (
@@ -360,18 +361,19 @@
 
   // structure tensor, centre line b-2
   osrad_structure u_structure (
-    .clk     (structure_clock),
-    .gx      (gx),
-    .gy      (gy),
-    .grad_b2 (grad_a_capture),
-    .grad_b3 (grad_b_capture),
-    .top     (structure_top),
-    .bottom  (structure_bottom),
-    .first   (structure_first),
-    .last    (structure_last),
-    .j11     (j11),
-    .j12     (j12),
-    .j22     (j22)
+    .clk       (structure_clock),
+    .gx        (gx),
+    .gy        (gy),
+    .grad_b2   (grad_a_capture),
+    .grad_b3   (grad_b_capture),
+    .top       (structure_top),
+    .bottom    (structure_bottom),
+    .replicate (applied_set.edge_replicate),
+    .first     (structure_first),
+    .last      (structure_last),
+    .j11       (j11),
+    .j12       (j12),
+    .j22       (j22)
   );
 
   // line b-2 from capture to the speckle centre and on to the update
--- a/rtl/osrad_structure.sv
+++ b/rtl/osrad_structure.sv
@@ -6,6 +6,7 @@
   input  logic [31:0]        grad_b3,
   input  logic               top,
   input  logic               bottom,
+  input  logic               replicate,
   input  logic               first,
   input  logic               last,
   output logic [33:0]        j11,
@@ -40,16 +41,16 @@
   logic signed [32:0] right12;
   logic [31:0]        right22;
 
-  // beam edge rows, mirror
+  // beam edge rows, mirror or replicate
   always_comb begin
     newest[0] = grad_b3;
     newest[1] = grad_b2;
     newest[2] = {gy, gx};
     if (top) begin
-      newest[0] = {gy, gx};
+      newest[0] = replicate ? grad_b2 : {gy, gx};
     end
     if (bottom) begin
-      newest[2] = grad_b3;
+      newest[2] = replicate ? grad_b2 : grad_b3;
     end
   end
 
--- a/rtl/osrad_window.sv
+++ b/rtl/osrad_window.sv
@@ -5,6 +5,7 @@
   input  logic [15:0]      row2,
   input  logic             top,
   input  logic             bottom,
+  input  logic             replicate,
   input  logic             first,
   input  logic             last,
   output logic [8:0][15:0] window
@@ -18,16 +19,16 @@
   logic             centre_last;
   logic [8:0][15:0] window_next;
 
-  // beam edge rows, mirror
+  // beam edge rows, mirror or replicate
   always_comb begin
     newest[0] = row2;
     newest[1] = row1;
     newest[2] = row0;
     if (top) begin
-      newest[0] = row0;
+      newest[0] = replicate ? row1 : row0;
     end
     if (bottom) begin
-      newest[2] = row2;
+      newest[2] = replicate ? row1 : row2;
     end
   end
 
