Release 2.1: a request with no access bit fails the rights check. Applied with patch -p1 to a copy of the sources.

--- a/rtl/kloof_check.sv
+++ b/rtl/kloof_check.sv
@@ -1,6 +1,7 @@
 // Match and checks of one candidate entry against a lookup, two register stages.
-// request_end comes one cycle after the other inputs, from a register that the
-// lane shares between its three checks.
+// request_end and access_given come one cycle after the other inputs, from
+// registers that the lane shares between its three checks. A request with no
+// access bit fails the rights check.
 module kloof_check
   import kloof_pkg::*;
 (
@@ -12,6 +13,7 @@
   input  logic [ENT_RIGHTS_HI-ENT_RIGHTS_LO:0] access,
   input  logic [ADDR_W-1:0]                    address,
   input  logic [END_W-1:0]                     request_end,
+  input  logic                                 access_given,
   output logic                                 hit,
   output logic                                 generation_ok,
   output logic                                 domain_ok,
@@ -49,7 +51,7 @@
     hit <= index_hit;
     generation_ok <= generation_equal;
     domain_ok <= domain_equal;
-    rights_ok <= rights_held;
+    rights_ok <= rights_held && access_given;
     bounds_ok <= above_start && (request_end <= region_end);
   end
 
--- a/rtl/kloof_lane.sv
+++ b/rtl/kloof_lane.sv
@@ -152,6 +152,7 @@
   logic [CANDIDATES-1:0] bounds_ok;
   logic [END_W-1:0]      request_end5;
   logic                  zero_length5;
+  logic                  access_given5;
 
   assign candidate[0] = way0_data;
   assign candidate[1] = way1_data;
@@ -167,6 +168,7 @@
       .access        (stage4.access),
       .address       (stage4.address),
       .request_end   (request_end5),
+      .access_given  (access_given5),
       .hit           (hit[c]),
       .generation_ok (generation_ok[c]),
       .domain_ok     (domain_ok[c]),
@@ -181,6 +183,7 @@
 
   always_ff @(posedge clk) begin
     request_end5 <= request_end4;
+    access_given5 <= (stage4.access != '0);
     zero_length5 <= zero_length4;
     zero_length6 <= zero_length5;
     tag5 <= stage4.tag;
