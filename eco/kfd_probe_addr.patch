--- a/rtl/kfd_probe_addr.sv
+++ b/rtl/kfd_probe_addr.sv
@@ -12,32 +12,32 @@
   logic [5:0] tile_y;
   logic [5:0] tile_x_plain;
   logic [5:0] tile_y_plain;
-  logic [5:0] tile_x_up;
-  logic [5:0] tile_y_up;
-  logic [5:0] tile_x_down;
-  logic [5:0] tile_y_down;
+  logic [5:0] tile_x_low;
+  logic [5:0] tile_y_low;
+  logic [5:0] tile_x_high;
+  logic [5:0] tile_y_high;
 
-  // tile pixel for each way the coordinate can wrap, formed beside the range test
+  // tile pixel for each bound, formed beside the range test
   assign tile_x_plain = origin_x + coordinate_x[5:0];
   assign tile_y_plain = origin_y + coordinate_y[5:0];
-  assign tile_x_up = origin_x + coordinate_x[5:0] + 6'd24;
-  assign tile_y_up = origin_y + coordinate_y[5:0] + 6'd24;
-  assign tile_x_down = origin_x + coordinate_x[5:0] - 6'd24;
-  assign tile_y_down = origin_y + coordinate_y[5:0] - 6'd24;
+  assign tile_x_low = origin_x;
+  assign tile_y_low = origin_y;
+  assign tile_x_high = origin_x + 6'd23;
+  assign tile_y_high = origin_y + 6'd23;
 
-  // wrap into the window
+  // clamp into the window
   always_comb begin
     if (coordinate_x[6])
-      tile_x = tile_x_up;
+      tile_x = tile_x_low;
     else if (coordinate_x[5:0] >= 6'd24)
-      tile_x = tile_x_down;
+      tile_x = tile_x_high;
     else
       tile_x = tile_x_plain;
 
     if (coordinate_y[6])
-      tile_y = tile_y_up;
+      tile_y = tile_y_low;
     else if (coordinate_y[5:0] >= 6'd24)
-      tile_y = tile_y_down;
+      tile_y = tile_y_high;
     else
       tile_y = tile_y_plain;
   end
