--- a/rtl/top/voc_arbiter.sv
+++ b/rtl/top/voc_arbiter.sv
@@ -3,10 +3,11 @@
 // ===========================================================================
 
 module voc_arbiter (
-  input  logic       clk,
-  input  logic       reset,
-  input  logic [7:0] request,
-  output logic [7:0] grant
+  input  logic            clk,
+  input  logic            reset,
+  input  logic [7:0]      request,
+  input  logic [7:0][3:0] level,
+  output logic [7:0]      grant
 );
 
   // Tile i has priority when i >= first. The mask holds that thermometer
@@ -40,7 +41,21 @@
     return granted;
   endfunction
 
-  assign grant = first_grant(request, mask);
+  // A tile whose output FIFO is at least three quarters full (level 6 or
+  // more, one cycle old) goes ahead of the others, and such tiles share by
+  // the same rotation. Both grants are formed in parallel, so the urgent
+  // select adds one mux level to the loop.
+  logic [7:0] urgent;
+  logic [7:0] urgent_request;
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      urgent[i] = (level[i] >= 4'd6);
+    end
+  end
+
+  assign urgent_request = request & urgent;
+  assign grant          = (|urgent_request) ? first_grant(urgent_request, mask) : first_grant(request, mask);
 
   // after a grant to tile t, tile t + 1 comes first
   always_ff @(posedge clk) begin
--- a/rtl/top/voc_bus_centre.sv
+++ b/rtl/top/voc_bus_centre.sv
@@ -35,10 +35,13 @@
   localparam int BEAT_W = 85;
 
   // arbiter
+  logic [7:0][3:0] level;
+
   voc_arbiter u_arbiter (
     .clk     (clk),
     .reset   (reset),
     .request (tile_request),
+    .level   (level),
     .grant   (tile_grant)
   );
 
@@ -111,8 +114,7 @@
   assign rx_data  = centre[63:0];
 
   // tile status registers
-  logic [7:0][3:0] level;
-  logic [7:0]      busy;
+  logic [7:0] busy;
 
   always_ff @(posedge clk) begin
     if (reset) begin
