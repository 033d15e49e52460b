--- a/rtl/fmap_ring_head.sv
+++ b/rtl/fmap_ring_head.sv
@@ -40,7 +40,7 @@
   input  logic [31:0] mirror_idle_frames
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h464d_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h464d_0101;
 
   logic        reset_done;
   logic        head_accept;
--- a/rtl/fmap_xbar.sv
+++ b/rtl/fmap_xbar.sv
@@ -1,5 +1,5 @@
 // Tributary crossbar and output registers. In superframe m, tributary k carries
-// lane pair (k + m) mod 4, with valid and sfm from the pair's even lane. The
+// lane pair (k - m) mod 4, with valid and sfm from the pair's even lane. The
 // select follows the calendar's rotation three lane clocks late, which is the
 // lanes' delay from the calendar to their egress registers, so it changes
 // exactly between the last word of one superframe and the first of the next.
@@ -49,7 +49,7 @@
         if (stop) begin
           select[k][h] <= 4'b0001 << k;
         end else begin
-          select[k][h] <= 4'b0001 << (2'(k) + rotation_delay2);
+          select[k][h] <= 4'b0001 << (2'(k) - rotation_delay2);
         end
       end
     end
