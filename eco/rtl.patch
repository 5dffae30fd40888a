--- a/rtl/rf_bank.v
+++ b/rtl/rf_bank.v
@@ -52,6 +52,7 @@
   wire [81:0] head_value;
   wire [4:0]  occupancy_next;
   wire        buffer_overflow;
+  reg         head_first;
 
   // --------------------------------------------------------------------------
   // Row clear
@@ -76,7 +77,8 @@
   // Write port order
   // --------------------------------------------------------------------------
 
-  // Row clear first, then the lowest new result, then a valid head
+  // Row clear first. While head_first is set, the valid head goes next and
+  // every new result is buffered, else the lowest new result, then the head.
   reg [2:0] write_bus;
   reg [2:0] push;
   reg       write_head;
@@ -87,6 +89,9 @@
     write_head = 1'b0;
     if (clearing) begin
       push = for_bank;
+    end else if (head_first) begin
+      push       = for_bank;
+      write_head = head_valid;
     end else if (for_bank != 3'b000) begin
       write_bus[0] = for_bank[0];
       write_bus[1] = for_bank[1] & ~for_bank[0];
@@ -146,15 +151,20 @@
   // Stall flag and overflow
   // --------------------------------------------------------------------------
 
-  localparam [31:0] STALL_TOTAL     = BUFFER_DEPTH;
+  // Three entries below the depth, so the buffer peaks at BUFFER_DEPTH + 2
+  localparam [31:0] STALL_TOTAL     = BUFFER_DEPTH - 3;
   localparam [4:0]  STALL_THRESHOLD = STALL_TOTAL[4:0];
 
+  wire at_threshold = (occupancy_next >= STALL_THRESHOLD);
+
   always @(posedge clk) begin
     if (!rst_n) begin
       stall_flag <= 1'b1;
+      head_first <= 1'b0;
       overflow   <= 1'b0;
     end else begin
-      stall_flag <= clearing_next | (occupancy_next >= STALL_THRESHOLD);
+      stall_flag <= clearing_next | at_threshold;
+      head_first <= at_threshold;
       overflow   <= buffer_overflow;
     end
   end
