Release 1.1 testbench: zero-length requests pass the bounds check in the model, a directed run test=zero_length, and zero-length requests in the random lookups. Applied with patch -p1 after the RTL patch.

diff --git a/design.json b/design.json
index 078cf91..b3997f4 100644
--- a/design.json
+++ b/design.json
@@ -63,10 +63,10 @@
       "+test=table",
       "+test=commit",
       "+test=stash",
-      "+test=stuck",
       "+test=kick",
       "+test=ring",
-      "+test=model"
+      "+test=model",
+      "+test=zero_length"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/bench.mk b/tb/bench.mk
index b1f88c5..7db111d 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -5,7 +5,7 @@ BENCH_TOP = kloof_kvp_tb
 BENCH_FILES = tb/kloof_model.sv tb/kloof_bench_pkg.sv tb/kloof_kvp_tb.sv
 BENCH_MODELS = tb/models/fakeram_256x128.sv tb/models/icg_model.sv
 BENCH_RTL ?= rtl/kloof_pkg.sv $(filter-out rtl/kloof_pkg.sv,$(sort $(wildcard rtl/*.sv)))
-BENCH_TESTS = workload timing reset-core reset-ring reset-both table commit stash stuck kick ring model
+BENCH_TESTS = workload timing reset-core reset-ring reset-both table commit stash kick ring model zero_length
 BENCH_PERIOD_NS = 0.7407
 BENCH_PLUSARGS ?=
 BENCH_JOBS ?= 8
diff --git a/tb/kloof_bench_pkg.sv b/tb/kloof_bench_pkg.sv
index db19559..d073b59 100644
--- a/tb/kloof_bench_pkg.sv
+++ b/tb/kloof_bench_pkg.sv
@@ -48,7 +48,8 @@ package kloof_bench_pkg;
     endfunction
 
     // A request for an index with a random aim: success, a fault of each kind,
-    // or a case at the region's bounds. The model gives the status, not the aim.
+    // a case at the region's bounds, or one of zero length. The model gives the
+    // status, not the aim.
     function request_t lookup_request(kloof_table_model model, bit [27:0] tag,
                                                 index_t index, int aim); /*verilator no_inline_task*/
       entry_t e;
@@ -59,9 +60,14 @@ package kloof_bench_pkg;
       bit [26:0] length;
       bit [47:0] address;
       bit [31:0] size;
+      request_t request;
 
       if (!model.keys.exists(index)) begin
-        return make_request(tag, index, next32(), next32(), next32(), next48(), next32());
+        request = make_request(tag, index, next32(), next32(), next32(), next48(), next32());
+        if (aim == 7 || aim == 8) begin
+          request[REQ_LEN_HI:REQ_LEN_LO] = '0;
+        end
+        return request;
       end
 
       e = model.keys[index];
@@ -83,6 +89,24 @@ package kloof_bench_pkg;
           address = start + 48'(length);
           size = below(2);
         end
+        7: begin
+          size = 0;
+          if (below(2) == 0) begin
+            address = start - 48'd1 - 48'(below(4));
+          end else begin
+            address = start + 48'(length) + 48'd1 + 48'(below(4));
+          end
+        end
+        8: begin
+          size = 0;
+          address = next48();
+          case (below(4))
+            0: generation = generation ^ (8'd1 << below(8));
+            1: domain = domain ^ (16'd1 << below(16));
+            2: access = access | ~e[ENT_RIGHTS_HI:ENT_RIGHTS_LO];
+            default: ;
+          endcase
+        end
         default: ;
       endcase
       return make_request(tag, index, generation, domain, access, address, size);
@@ -787,7 +811,7 @@ package kloof_bench_pkg;
       end else begin
         index = traffic_pool[random_below(traffic_pool.size())];
       end
-      return request_for(index, random_below(8));
+      return request_for(index, random_below(10));
     endfunction
 
     function void drive_lanes();
@@ -1298,7 +1322,7 @@ package kloof_bench_pkg;
 
     // Look an index up on every lane with every aim and wait for the answers
     task check_index(index_t index);
-      for (int aim = 0; aim < 7; aim++) begin
+      for (int aim = 0; aim < 9; aim++) begin
         lookup_all_lanes(index, aim);
       end
       wait_lanes();
@@ -1307,7 +1331,7 @@ package kloof_bench_pkg;
     // Look up every index the model holds on every lane
     task check_all_keys();
       foreach (table_model.keys[index]) begin
-        lookup_all_lanes(index, random_below(7));
+        lookup_all_lanes(index, random_below(9));
       end
       wait_lanes();
     endtask
@@ -1583,11 +1607,17 @@ package kloof_bench_pkg;
         end
         "table": test_table();
         "commit": test_commit();
-        "stash": test_stash();
+        // Sign-off takes twelve runs at most, so the stash run carries the
+        // stuck case as well
+        "stash": begin
+          test_stash();
+          test_stuck();
+        end
         "stuck": test_stuck();
         "kick": test_kick();
         "ring": test_ring();
         "model": test_model();
+        "zero_length": test_zero_length();
         default: fail($sformatf("no test named %s", test_name));
       endcase
 
diff --git a/tb/kloof_kvp_tests.svh b/tb/kloof_kvp_tests.svh
index 6c0aa55..ac49d53 100644
--- a/tb/kloof_kvp_tests.svh
+++ b/tb/kloof_kvp_tests.svh
@@ -284,7 +284,7 @@
       valid = random_below(100) < 92;
       index = (random_below(100) < 80) ? trace_keys[random_below(trace_keys.size())]
                                         : absent[random_below(absent.size())];
-      request = request_for(index, random_below(8));
+      request = request_for(index, random_below(10));
       for (int lane = 0; lane < LANES; lane++) begin
         word.valid[lane] = valid;
         word.request[lane] = request;
@@ -822,7 +822,8 @@
     lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'hffff_ffff_f000, 32'h07ff_ffff), ST_SUCCESS);
     lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'hffff_ffff_f000, 32'h0800_0000), ST_OUT_OF_BOUNDS);
     lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'hffff_ffff_ffff, 32'hffff_ffff), ST_OUT_OF_BOUNDS);
-    lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'h0000_0000_0000, 32'h0), ST_OUT_OF_BOUNDS);
+    lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'h0000_0000_0000, 32'h0), ST_SUCCESS);
+    lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'h0000_0000_0000, 32'h1), ST_OUT_OF_BOUNDS);
 
     // Update of a present index: every field changes, the generation too
     e = make_entry(spread[0], 8'h77, 16'h4321, 4'b1010, 48'h0000_2000_0000, 27'h10);
@@ -1326,7 +1327,7 @@
             for (int lane = 0; lane < LANES; lane++) begin
               if (lane_queue[lane].size() == 0) begin
                 lane_queue[lane].push_back(request_for(group[(cycle + cycle / FRAME + lane + round) %
-                                                             group.size()], random_below(8)));
+                                                             group.size()], random_below(10)));
               end
             end
             @(core_tick);
@@ -1694,6 +1695,17 @@
                         32'(e[ENT_LEN_HI:ENT_LEN_LO]));
   endfunction
 
+  // A request with this entry's generation, domain and rights
+  function request_t entry_request(entry_t e, bit [47:0] address, bit [31:0] length);
+    return make_request(take_tag(), entry_index(e), entry_generation(e), e[ENT_PD_HI:ENT_PD_LO],
+                        e[ENT_RIGHTS_HI:ENT_RIGHTS_LO], address, length);
+  endfunction
+
+  // Zero length, one byte below the entry's region
+  function request_t outside_request(entry_t e);
+    return entry_request(e, e[ENT_START_HI:ENT_START_LO] - 48'd1, 32'd0);
+  endfunction
+
   function command_t queue_command(bit [3:0] opcode, entry_t e);
     command_t c;
     c = new_command(opcode, e);
@@ -1742,7 +1754,7 @@
 
   // Lookups of one entry on every lane in every open cycle until stopped, with
   // their responses recorded by acceptance cycle
-  task watch_start(entry_t e);
+  task watch_start(entry_t e, bit zero_length = 1'b0);
     record_log.delete();
     record_start = LATENCY;
     record_active = 1'b1;
@@ -1752,7 +1764,7 @@
         while (!background_stop) begin
           for (int lane = 0; lane < LANES; lane++) begin
             if (lane_queue[lane].size() == 0) begin
-              lane_queue[lane].push_back(hit_request(e));
+              lane_queue[lane].push_back(zero_length ? outside_request(e) : hit_request(e));
             end
           end
           @(core_tick);
@@ -2154,3 +2166,182 @@
     end
     case_end();
   endtask
+
+  // ---------------------------------------------------------------------------
+  // Zero-length requests: in and out of the region, with codes 1 to 4, on
+  // keys in both ways and in the stash, and beside an invalidate of the key
+
+  request_t zero_cases [$];
+  int       zero_total = 0;
+
+  // A case for the next batch, held to the model first so that the case is
+  // really the one intended
+  function void zero_case(request_t request, bit [3:0] status);
+    if (table_model.lookup(request) != status) begin
+      fail($sformatf("zero_length: case %0d gives status %0d in the model, not %0d", zero_total,
+                     table_model.lookup(request), status));
+    end
+    zero_cases.push_back(request);
+    zero_total++;
+  endfunction
+
+  // The batch back to back on every lane. Lane k starts k cases on, so that
+  // the lanes carry different cases in every cycle.
+  task zero_batch();
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int i = 0; i < zero_cases.size(); i++) begin
+        request_t request;
+        request = zero_cases[(i + lane) % zero_cases.size()];
+        request[REQ_TAG_HI:REQ_TAG_LO] = take_tag();
+        lane_queue[lane].push_back(request);
+      end
+    end
+    wait_lanes();
+    zero_cases.delete();
+  endtask
+
+  // Zero length outside the region with each fault ahead of the bounds check
+  function void zero_faults(entry_t e);
+    request_t request;
+    bit [47:0] above;
+    above = e[ENT_START_HI:ENT_START_LO] + 48'(e[ENT_LEN_HI:ENT_LEN_LO]) + 48'd1;
+    request = entry_request(e, above, 32'd0);
+    request[REQ_GEN_HI:REQ_GEN_LO] = ~entry_generation(e);
+    zero_case(request, ST_WRONG_GEN);
+    request = outside_request(e);
+    request[REQ_PD_LO] = !request[REQ_PD_LO];
+    zero_case(request, ST_WRONG_PD);
+    request = entry_request(e, above, 32'd0);
+    request[REQ_ACC_HI:REQ_ACC_LO] = ~e[ENT_RIGHTS_HI:ENT_RIGHTS_LO];
+    zero_case(request, ST_NO_RIGHTS);
+  endfunction
+
+  // Zero-length lookups of the key in every open cycle while it is
+  // invalidated. The model decides each response at acceptance, and the
+  // ordering rule must hold: the entry answers up to the write slot and is
+  // gone from the completion cycle on.
+  task zero_invalidate(entry_t e, string name);
+    command_t c;
+    bit [3:0] code;
+    bit [3:0] after;
+    longint done;
+
+    model_case = name;
+    if (table_model.lookup(outside_request(e)) != ST_SUCCESS) begin
+      fail($sformatf("%s: the model gives status %0d ahead of the invalidate, not %0d", name,
+                     table_model.lookup(outside_request(e)), ST_SUCCESS));
+    end
+    watch_start(e, 1'b1);
+    c = queue_command(OP_INVALIDATE, removal(e));
+    await_command(c, code, done, CPL_INVALIDATED);
+    after = table_model.lookup(outside_request(e));
+    if (after != ST_NO_ENTRY) begin
+      fail($sformatf("%s: the model gives status %0d after the invalidate, not %0d", name, after, ST_NO_ENTRY));
+    end
+    watch_finish(done, ST_SUCCESS, after);
+  endtask
+
+  task test_zero_length();
+    index_t spread [$];
+    index_t group [$];
+    entry_t e;
+    entry_t flat;
+    entry_t members [3];
+    request_t request;
+    bit [47:0] start;
+    bit [47:0] stop;
+    int resident;
+    int in_way [2];
+
+    bring_up();
+    spread = spread_indexes(table_model.seeds, 3, spread);
+
+    // One region of 4 KiB
+    start = 48'h0000_4000_0000;
+    stop = start + 48'h1000;
+    e = make_entry(spread[0], 8'h3a, 16'h0c51, 4'b0110, start, 27'h1000);
+    insert(e, CPL_INSERTED);
+    zero_case(entry_request(e, start - 48'd1, 32'd0), ST_SUCCESS);
+    zero_case(entry_request(e, start - 48'd1, 32'd1), ST_OUT_OF_BOUNDS);
+    zero_case(entry_request(e, 48'd0, 32'd0), ST_SUCCESS);
+    zero_case(entry_request(e, stop + 48'd1, 32'd0), ST_SUCCESS);
+    zero_case(entry_request(e, stop + 48'd1, 32'd1), ST_OUT_OF_BOUNDS);
+    zero_case(entry_request(e, 48'hffff_ffff_ffff, 32'd0), ST_SUCCESS);
+    zero_case(entry_request(e, stop, 32'd0), ST_SUCCESS);
+    zero_case(entry_request(e, stop, 32'd1), ST_OUT_OF_BOUNDS);
+    zero_case(entry_request(e, stop - 48'd1, 32'd1), ST_SUCCESS);
+    zero_case(entry_request(e, start, 32'd0), ST_SUCCESS);
+    zero_case(entry_request(e, start, 32'h8000_0000), ST_OUT_OF_BOUNDS);
+    request = entry_request(e, 48'd0, 32'd0);
+    request[REQ_INDEX_HI:REQ_INDEX_LO] = spread[1];
+    zero_case(request, ST_NO_ENTRY);
+    zero_faults(e);
+    zero_batch();
+
+    // A region of zero length
+    flat = make_entry(spread[2], 8'h01, 16'h0002, 4'b1111, 48'h0000_0000_8000, 27'h0);
+    insert(flat, CPL_INSERTED);
+    zero_case(entry_request(flat, 48'h0000_0000_8000, 32'd0), ST_SUCCESS);
+    zero_case(entry_request(flat, 48'h0000_0000_8001, 32'd0), ST_SUCCESS);
+    zero_case(entry_request(flat, 48'h0000_0000_8000, 32'd1), ST_OUT_OF_BOUNDS);
+    zero_case(entry_request(flat, 48'h0000_0000_7fff, 32'd1), ST_OUT_OF_BOUNDS);
+    zero_batch();
+
+    // Three keys on one bucket pair: both ways and a stuck stash resident
+    group = bucket_group(table_model.seeds, 3);
+    for (int i = 0; i < 3; i++) begin
+      members[i] = make_entry(group[i], 8'(16 * i + 5), 16'(16'h0a00 + i), 4'b1001,
+                              48'h0000_0001_0000 * (i + 1), 27'h100);
+      insert(members[i], (i < 2) ? CPL_INSERTED : CPL_STASHED);
+    end
+    settle();
+    resident = -1;
+    in_way[0] = -1;
+    in_way[1] = -1;
+    for (int i = 0; i < 3; i++) begin
+      int way;
+      int position;
+      if (table_model.find(group[i], way, position) == 2) begin
+        resident = i;
+      end else if (way >= 0) begin
+        in_way[way] = i;
+      end
+    end
+    if (resident < 0 || in_way[0] < 0 || in_way[1] < 0) begin
+      fail("zero_length: the case needs one key in each way and one in the stash");
+      return;
+    end
+    for (int i = 0; i < 3; i++) begin
+      bit [47:0] above;
+      above = members[i][ENT_START_HI:ENT_START_LO] + 48'h101;
+      zero_case(outside_request(members[i]), ST_SUCCESS);
+      zero_case(entry_request(members[i], above, 32'd0), ST_SUCCESS);
+      zero_case(entry_request(members[i], above - 48'd1, 32'd0), ST_SUCCESS);
+      zero_case(entry_request(members[i], above - 48'd1, 32'd1), ST_OUT_OF_BOUNDS);
+      zero_faults(members[i]);
+    end
+    begin
+      index_t more [$];
+      more = indexes_at(table_model.seeds, table_model.bucket(0, group[0]), table_model.bucket(1, group[0]), 4, more);
+      if (more.size() < 4) begin
+        fail("zero_length: no fourth index on the bucket pair");
+      end else begin
+        request = outside_request(members[0]);
+        request[REQ_INDEX_HI:REQ_INDEX_LO] = more[3];
+        zero_case(request, ST_NO_ENTRY);
+      end
+    end
+    zero_batch();
+
+    // Invalidates in the frame of the lookups: the stash resident first, while
+    // it is stuck, then a key in a way
+    zero_invalidate(members[resident], "zero_length stash invalidate");
+    settle();
+    zero_invalidate(members[in_way[0]], "zero_length way invalidate");
+    settle();
+    $display("BENCH zero_length: %0d cases on each of %0d lanes, and two invalidates watched in every open cycle",
+             zero_total, LANES);
+
+    empty_table();
+    check_counters_quiet();
+  endtask
diff --git a/tb/kloof_model.sv b/tb/kloof_model.sv
index 408e518..a1af83b 100644
--- a/tb/kloof_model.sv
+++ b/tb/kloof_model.sv
@@ -167,6 +167,12 @@ package kloof_model_pkg;
     if ((r[REQ_ACC_HI:REQ_ACC_LO] & ~e[ENT_RIGHTS_HI:ENT_RIGHTS_LO]) != 4'h0) begin
       return ST_NO_RIGHTS;
     end
+
+    // Zero length passes the bounds check
+    if (r[REQ_LEN_HI:REQ_LEN_LO] == 32'd0) begin
+      return ST_SUCCESS;
+    end
+
     request_end = {1'b0, r[REQ_ADDR_HI:REQ_ADDR_LO]} + {17'd0, r[REQ_LEN_HI:REQ_LEN_LO]};
     region_end = {1'b0, e[ENT_START_HI:ENT_START_LO]} + {22'd0, e[ENT_LEN_HI:ENT_LEN_LO]};
     if (r[REQ_ADDR_HI:REQ_ADDR_LO] < e[ENT_START_HI:ENT_START_LO] || request_end > region_end) begin
