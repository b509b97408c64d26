Release 1.1: a request of zero length passes the bounds check. Applied with patch -p1 to a copy of the sources.

diff --git a/rtl/kloof_check.sv b/rtl/kloof_check.sv
index ae702d4..b2865f2 100644
--- a/rtl/kloof_check.sv
+++ b/rtl/kloof_check.sv
@@ -1,6 +1,7 @@
 // Match and checks of one candidate entry against a lookup, two register stages.
-// request_end comes one cycle after the other inputs, from a register that the
-// lane shares between its three checks.
+// request_end and zero_length come one cycle after the other inputs, from
+// registers that the lane shares between its three checks. A request of zero
+// length passes the bounds check wherever its address lies.
 module kloof_check
   import kloof_pkg::*;
 (
@@ -12,6 +13,7 @@ module kloof_check
   input  logic [ENT_RIGHTS_HI-ENT_RIGHTS_LO:0] access,
   input  logic [ADDR_W-1:0]                    address,
   input  logic [END_W-1:0]                     request_end,
+  input  logic                                 zero_length,
   output logic                                 hit,
   output logic                                 generation_ok,
   output logic                                 domain_ok,
@@ -50,7 +52,7 @@ module kloof_check
     generation_ok <= generation_equal;
     domain_ok <= domain_equal;
     rights_ok <= rights_held;
-    bounds_ok <= above_start && (request_end <= region_end);
+    bounds_ok <= zero_length || (above_start && (request_end <= region_end));
   end
 
 endmodule
diff --git a/rtl/kloof_lane.sv b/rtl/kloof_lane.sv
index 0523ab5..23181a4 100644
--- a/rtl/kloof_lane.sv
+++ b/rtl/kloof_lane.sv
@@ -124,6 +124,7 @@ module kloof_lane
   lookup_t            stage3;
   check_t             stage4;
   logic [END_W-1:0]   request_end4;
+  logic               zero_length4;
   logic [ENTRY_W-1:0] stash_candidate;
 
   always_ff @(posedge clk) begin
@@ -136,6 +137,7 @@ module kloof_lane
     stage4.access <= stage3.access;
     stage4.address <= stage3.address;
     request_end4 <= {1'b0, stage3.address} + END_W'(stage3.length);
+    zero_length4 <= (stage3.length == '0);
     stash_candidate <= search_entry;
   end
 
@@ -149,6 +151,7 @@ module kloof_lane
   logic [CANDIDATES-1:0] rights_ok;
   logic [CANDIDATES-1:0] bounds_ok;
   logic [END_W-1:0]      request_end5;
+  logic                  zero_length5;
 
   assign candidate[0] = way0_data;
   assign candidate[1] = way1_data;
@@ -164,6 +167,7 @@ module kloof_lane
       .access        (stage4.access),
       .address       (stage4.address),
       .request_end   (request_end5),
+      .zero_length   (zero_length5),
       .hit           (hit[c]),
       .generation_ok (generation_ok[c]),
       .domain_ok     (domain_ok[c]),
@@ -177,6 +181,7 @@ module kloof_lane
 
   always_ff @(posedge clk) begin
     request_end5 <= request_end4;
+    zero_length5 <= zero_length4;
     tag5 <= stage4.tag;
     tag6 <= tag5;
   end
