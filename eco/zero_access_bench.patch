Release 2.1 bench: the reference model's zero-access rule, a zero-access share in the random lookups, and directed zero-access cases in run test=zero_fields (formerly test=zero_length). Applied with patch -p1 after the RTL patch.

--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=kick",
       "+test=ring",
       "+test=model",
-      "+test=zero_length"
+      "+test=zero_fields"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -5,7 +5,7 @@
 BENCH_FILES = tb/kloof_model.sv tb/kloof_bench_pkg.sv tb/kloof_kvp_tb.sv
 BENCH_MODELS = tb/models/fakeram_256x128.sv tb/models/icg_model.sv
 BENCH_RTL ?= rtl/kloof_pkg.sv $(filter-out rtl/kloof_pkg.sv,$(sort $(wildcard rtl/*.sv)))
-BENCH_TESTS = workload timing reset-core reset-ring reset-both table commit stash kick ring model zero_length
+BENCH_TESTS = workload timing reset-core reset-ring reset-both table commit stash kick ring model zero_fields
 BENCH_PERIOD_NS = 0.7407
 BENCH_PLUSARGS ?=
 BENCH_JOBS ?= 8
--- a/tb/kloof_bench_pkg.sv
+++ b/tb/kloof_bench_pkg.sv
@@ -33,8 +33,19 @@
     endfunction
 
 
+    // One draw a statement (Simulator differences, in the testbench module)
     function entry_t random_entry(index_t index); /*verilator no_inline_task*/
-      return make_entry(index, next32(), next32(), next32(), next48(), next32());
+      bit [7:0] generation;
+      bit [15:0] domain;
+      bit [3:0] rights;
+      bit [47:0] start;
+      bit [26:0] length;
+      generation = next32();
+      domain = next32();
+      rights = next32();
+      start = next48();
+      length = next32();
+      return make_entry(index, generation, domain, rights, start, length);
     endfunction
 
     function seed_set_t random_seed_set(bit [7:0] kick_bound); /*verilator no_inline_task*/
@@ -48,8 +59,8 @@
     endfunction
 
     // A request for an index with a random aim: success, a fault of each kind,
-    // a case at the region's bounds, or one of zero length. The model gives the
-    // status, not the aim.
+    // a case at the region's bounds, one of zero length, or one with no access
+    // bit. The model gives the status, not the aim.
     function request_t lookup_request(kloof_table_model model, bit [27:0] tag,
                                                 index_t index, int aim); /*verilator no_inline_task*/
       entry_t e;
@@ -63,10 +74,18 @@
       request_t request;
 
       if (!model.keys.exists(index)) begin
-        request = make_request(tag, index, next32(), next32(), next32(), next48(), next32());
+        generation = next32();
+        domain = next32();
+        access = next32();
+        address = next48();
+        size = next32();
+        request = make_request(tag, index, generation, domain, access, address, size);
         if (aim == 7 || aim == 8) begin
           request[REQ_LEN_HI:REQ_LEN_LO] = '0;
         end
+        if (aim == 9) begin
+          request[REQ_ACC_HI:REQ_ACC_LO] = '0;
+        end
         return request;
       end
 
@@ -79,6 +98,11 @@
       size = below(32'(length) + 1);
       address = start + 48'(below(32'(length) - size + 1));
 
+      // No access bit is aim 9's case, so the other aims ask for some right
+      if (access == 4'h0) begin
+        access = e[ENT_RIGHTS_HI:ENT_RIGHTS_LO];
+      end
+
       case (aim)
         1: generation = generation ^ (8'd1 << below(8));
         2: domain = domain ^ (16'd1 << below(16));
@@ -107,6 +131,19 @@
             default: ;
           endcase
         end
+        9: begin
+          access = 4'h0;
+          case (below(5))
+            0: address = start + 48'(length) - 48'(size) + 48'd1;
+            1: address = start - 48'd1 - 48'(below(4));
+            2: begin
+              size = 0;
+              address = next48();
+            end
+            3: generation = generation ^ (8'd1 << below(8));
+            default: ;
+          endcase
+        end
         default: ;
       endcase
       return make_request(tag, index, generation, domain, access, address, size);
@@ -355,8 +392,12 @@
     function index_list_t bucket_group(seed_set_t s, int n);
       index_list_t list;
       do begin
+        bit [8:0] b0;
+        bit [8:0] b1;
+        b0 = take_bucket(0);
+        b1 = take_bucket(1);
         list.delete();
-        list = indexes_at(s, take_bucket(0), take_bucket(1), n, list);
+        list = indexes_at(s, b0, b1, n, list);
       end while (list.size() < n);
       return list;
     endfunction
@@ -440,12 +481,14 @@
       longint    cycle;
       bit [31:0] response;
       bit        optional;
+      bit        zero_access;
     } expect_t;
 
     request_t lane_queue [LANE_QUEUES][$];
     expect_t  expect_queue [LANE_QUEUES][$];
     longint accepted_total = 0;
     longint responses_total = 0;
+    longint zero_access_total = 0;
 
     // Scheduled stimulus: one word a cycle, driven whatever the slot says
     typedef struct {
@@ -716,6 +759,15 @@
           if (data[3:0] > 4'd5) begin
             fail($sformatf("lane %0d: status code %0d is never returned", lane, data[3:0]));
           end
+
+          // No access bit, checked apart from the model
+          if (e.zero_access) begin
+            zero_access_total++;
+            if (data[3:0] == ST_SUCCESS || data[3:0] == ST_OUT_OF_BOUNDS) begin
+              fail($sformatf("lane %0d: request with no access bit answered status %0d, accepted in cycle %0d",
+                             lane, data[3:0], e.cycle));
+            end
+          end
           count_event((data[3:0] == ST_SUCCESS) ? CNT_SUCCESS + lane : CNT_FAULT + lane, 1'b1);
           responses_total++;
           if (record_active) begin
@@ -848,7 +900,8 @@
         if (lane_slot_open[lane] === 1'b1) begin
           bit [3:0] status;
           status = table_model.lookup(request);
-          expect_queue[lane].push_back('{cycle, {request[REQ_TAG_HI:REQ_TAG_LO], status}, 1'b0});
+          expect_queue[lane].push_back('{cycle, {request[REQ_TAG_HI:REQ_TAG_LO], status}, 1'b0,
+                                         request[REQ_ACC_HI:REQ_ACC_LO] == 4'h0});
           count_event(CNT_ACCEPT + lane, 1'b1);
           accepted_total++;
           if (from_queue) begin
@@ -1322,7 +1375,7 @@
 
     // Look an index up on every lane with every aim and wait for the answers
     task check_index(index_t index);
-      for (int aim = 0; aim < 9; aim++) begin
+      for (int aim = 0; aim < 10; aim++) begin
         lookup_all_lanes(index, aim);
       end
       wait_lanes();
@@ -1331,7 +1384,7 @@
     // Look up every index the model holds on every lane
     task check_all_keys();
       foreach (table_model.keys[index]) begin
-        lookup_all_lanes(index, random_below(9));
+        lookup_all_lanes(index, random_below(10));
       end
       wait_lanes();
     endtask
@@ -1625,7 +1678,7 @@
         "kick": test_kick();
         "ring": test_ring();
         "model": test_model();
-        "zero_length": test_zero_length();
+        "zero_fields": test_zero_fields();
         default: fail($sformatf("no test named %s", test_name));
       endcase
 
@@ -1634,6 +1687,7 @@
       $display("FIGURE latency_cycles %0d", max_latency);
       $display("BENCH cycles %0d accepted %0d responses %0d completions %0d commits taken %0d",
                cycle, accepted_total, responses_total, completions_total, commit_dips);
+      $display("BENCH zero access: %0d responses", zero_access_total);
       finished = 1'b1;
       if (responses_total == 0) begin
         fail("no response was seen");
--- a/tb/kloof_kvp_tb.sv
+++ b/tb/kloof_kvp_tb.sv
@@ -9,15 +9,27 @@
 // flag only when a process waits on it, not at the end of the time step, so
 // a tick that fired while no process waited woke the next @ on it at once,
 // in a time step without that edge. A thread that turned from one clock's
-// tick to the other's then counted one edge too many. In test=zero_length
-// the wait for the ring ended one ring cycle early, so the first insert was
-// taken in frame cycle 8 rather than 14 and completed one frame sooner, and
-// the run took 3,405 cycles against 3,421 in the simulator of tools/sim.mk,
+// tick to the other's then counted one edge too many. In the zero-length
+// cases the wait for the ring ended one ring cycle early, so the first insert
+// was taken in frame cycle 8 rather than 14 and completed one frame sooner,
+// and they took 3,405 cycles against 3,421 in the simulator of tools/sim.mk,
 // which follows the standard. The bench's run task now keeps one process
 // waiting on each tick, so every fired flag is taken in its own time step,
 // and both simulators give the same cycle count in every run. The commit
 // start is still polled through commit_flight, not waited for on
 // commit_started, for the same reason.
+//
+// The arguments of a call are evaluated from right to left in Verilator and
+// from left to right in the simulator of tools/sim.mk. Verilator also
+// evaluates both arms of a ?: whose result is wider than 64 bits, and turns
+// an if and else that assign one such variable into a ?:. Random draws made
+// as arguments of one call, or in both arms of such a choice, gave an
+// entry's or a request's fields other values in each simulator, and the
+// watch of an invalidate drew two tags a lane in each cycle in one of them.
+// Release 2.0's counts agreed by chance. Once requests with no access bit
+// were answered missing rights, test=workload and test=zero_fields ended 10
+// and 16 cycles apart. Every draw now has a statement of its own, outside
+// any such choice.
 
 module kloof_kvp_tb;
 
--- a/tb/kloof_kvp_tests.svh
+++ b/tb/kloof_kvp_tests.svh
@@ -805,7 +805,8 @@
     e = make_entry(spread[0], 8'h5c, 16'h1234, 4'b0101, 48'h0000_1000_0000, 27'h100);
     insert(e, CPL_INSERTED);
     lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0101, 48'h0000_1000_0000, 32'h100), ST_SUCCESS);
-    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0000, 48'h0000_1000_0100, 32'h0), ST_SUCCESS);
+    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0000, 48'h0000_1000_0100, 32'h0), ST_NO_RIGHTS);
+    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0100, 48'h0000_1000_0100, 32'h0), ST_SUCCESS);
     lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0001, 48'h0000_1000_00ff, 32'h1), ST_SUCCESS);
     lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0001, 48'h0000_1000_00ff, 32'h2), ST_OUT_OF_BOUNDS);
     lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0001, 48'h0000_0fff_ffff, 32'h1), ST_OUT_OF_BOUNDS);
@@ -858,9 +859,9 @@
     insert(e, CPL_INSERTED);
     zero = make_entry(spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 27'h0);
     insert(zero, CPL_UPDATED);
-    lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_SUCCESS);
+    lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_NO_RIGHTS);
     lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h1, 48'h0, 32'h0), ST_NO_RIGHTS);
-    lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 32'h1), ST_OUT_OF_BOUNDS);
+    lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 32'h1), ST_NO_RIGHTS);
     invalidate(spread[3], 8'h00, CPL_INVALIDATED);
     lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_NO_ENTRY);
     insert(e, CPL_INSERTED);
@@ -868,7 +869,7 @@
     lookup_expect(make_request(0, spread[3], 8'hff, 16'hffff, 4'h0, 48'h1, 32'h0), ST_NO_ENTRY);
     e = make_entry(24'h000000, 8'h00, 16'h0000, 4'h0, 48'h0, 27'h0);
     insert(e);
-    lookup_expect(make_request(0, 24'h000000, 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_SUCCESS);
+    lookup_expect(make_request(0, 24'h000000, 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_NO_RIGHTS);
     invalidate(24'h000000, 8'h00, CPL_INVALIDATED);
     lookup_expect(make_request(0, 24'h000000, 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_NO_ENTRY);
 
@@ -1676,11 +1677,13 @@
     // Frames that other nodes answer, or already served, pass unchanged
     for (int i = 0; i < 8; i++) begin
       bit [7:0] node;
+      bit [23:0] rest;
       node = (i < 4) ? 8'(random_below(256)) : RING_NODE_DEFAULT;
       if (node == RING_NODE_DEFAULT && i < 4) begin
         node = 8'h02;
       end
-      void'(ring_frame({node, (24'(random32()) & 24'hbf_ffff) | ((i >= 4) ? 24'h40_0000 : 24'h0)}, random32()));
+      rest = (24'(random32()) & 24'hbf_ffff) | ((i >= 4) ? 24'h40_0000 : 24'h0);
+      void'(ring_frame({node, rest}, random32()));
     end
     ring_write(8'd4, 32'h0000_0444);
     void'(ring_frame({8'h02, 1'b1, 1'b0, 14'd0, 8'd4}, 32'h0000_0555));
@@ -1779,6 +1782,16 @@
                         32'(e[ENT_LEN_HI:ENT_LEN_LO]));
   endfunction
 
+  // A random entry with at least one right, so that a lookup can succeed on it
+  function entry_t hit_entry(index_t index);
+    entry_t e;
+    e = random_entry(index);
+    if (e[ENT_RIGHTS_HI:ENT_RIGHTS_LO] == 4'h0) begin
+      e[ENT_RIGHTS_LO + int'(index[1:0])] = 1'b1;
+    end
+    return e;
+  endfunction
+
   // A request with this entry's generation, domain and rights
   function request_t entry_request(entry_t e, bit [47:0] address, bit [31:0] length);
     return make_request(take_tag(), entry_index(e), entry_generation(e), e[ENT_PD_HI:ENT_PD_LO],
@@ -1838,7 +1851,7 @@
 
   // Lookups of one entry on every lane in every open cycle until stopped, with
   // their responses recorded by acceptance cycle
-  task watch_start(entry_t e, bit zero_length = 1'b0);
+  task watch_start(entry_t e, bit zero_length = 1'b0, bit zero_access = 1'b0);
     record_log.delete();
     record_start = LATENCY;
     record_active = 1'b1;
@@ -1848,7 +1861,16 @@
         while (!background_stop) begin
           for (int lane = 0; lane < LANES; lane++) begin
             if (lane_queue[lane].size() == 0) begin
-              lane_queue[lane].push_back(zero_length ? outside_request(e) : hit_request(e));
+              request_t request;
+              request = hit_request(e);
+              if (zero_length) begin
+                request[REQ_ADDR_HI:REQ_ADDR_LO] = e[ENT_START_HI:ENT_START_LO] - 48'd1;
+                request[REQ_LEN_HI:REQ_LEN_LO] = '0;
+              end
+              if (zero_access) begin
+                request[REQ_ACC_HI:REQ_ACC_LO] = 4'h0;
+              end
+              lane_queue[lane].push_back(request);
             end
           end
           @(core_tick);
@@ -1963,7 +1985,7 @@
     trio = bucket_group(s, 3);
     insert(random_entry(trio[0]), CPL_INSERTED);
     insert(random_entry(trio[1]), CPL_INSERTED);
-    e = random_entry(trio[2]);
+    e = hit_entry(trio[2]);
     watch_start(e);
     c = queue_command(OP_INSERT, e);
     await_command(c, code, done, CPL_STASHED);
@@ -1986,7 +2008,7 @@
 
     case_begin("bucket_at_completion");
     one = spread_indexes(s, 1, one);
-    e = random_entry(one[0]);
+    e = hit_entry(one[0]);
     watch_start(e);
     c = queue_command(OP_INSERT, e);
     await_command(c, code, done, CPL_INSERTED);
@@ -2012,8 +2034,8 @@
 
     case_begin("drain_write_first");
     trio = bucket_group(s, 3);
-    insert(random_entry(trio[0]), CPL_INSERTED);
-    insert(random_entry(trio[1]), CPL_INSERTED);
+    insert(hit_entry(trio[0]), CPL_INSERTED);
+    insert(hit_entry(trio[1]), CPL_INSERTED);
     insert(random_entry(trio[2]), CPL_STASHED);
 
     // The slot of the first kick's read
@@ -2253,7 +2275,10 @@
 
   // ---------------------------------------------------------------------------
   // Zero-length requests: in and out of the region, with codes 1 to 4, on
-  // keys in both ways and in the stash, and beside an invalidate of the key
+  // keys in both ways and in the stash, and beside an invalidate of the key.
+  // Requests with no access bit: against every earlier code, on keys in both
+  // ways and in the stash, with and without maintenance, and beside an insert
+  // and an invalidate of the key.
 
   request_t zero_cases [$];
   int       zero_total = 0;
@@ -2262,7 +2287,7 @@
   // really the one intended
   function void zero_case(request_t request, bit [3:0] status);
     if (table_model.lookup(request) != status) begin
-      fail($sformatf("zero_length: case %0d gives status %0d in the model, not %0d", zero_total,
+      fail($sformatf("zero_fields: case %0d gives status %0d in the model, not %0d", zero_total,
                      table_model.lookup(request), status));
     end
     zero_cases.push_back(request);
@@ -2325,7 +2350,132 @@
     watch_finish(done, ST_SUCCESS, after);
   endtask
 
-  task test_zero_length();
+  // Every access value against the entry: inside its region, across each
+  // end, and of zero length inside and outside
+  function void zero_access_sweep(entry_t e);
+    bit [47:0] start;
+    bit [47:0] stop;
+    bit [3:0] rights;
+    bit flat;
+    start = e[ENT_START_HI:ENT_START_LO];
+    stop = start + 48'(e[ENT_LEN_HI:ENT_LEN_LO]);
+    rights = e[ENT_RIGHTS_HI:ENT_RIGHTS_LO];
+    flat = (e[ENT_LEN_HI:ENT_LEN_LO] == '0);
+    for (int access = 0; access < 16; access++) begin
+      request_t request [5];
+      bit held;
+      held = (access != 0) && ((4'(access) & ~rights) == 4'h0);
+      request[0] = entry_request(e, start, flat ? 32'd1 : 32'(e[ENT_LEN_HI:ENT_LEN_LO]));
+      request[1] = entry_request(e, start - 48'd1, 32'd1);
+      request[2] = entry_request(e, stop, 32'd1);
+      request[3] = entry_request(e, start + 48'(e[ENT_LEN_HI:ENT_LEN_LO] / 2), 32'd0);
+      request[4] = entry_request(e, stop + 48'd1, 32'd0);
+      for (int i = 0; i < 5; i++) begin
+        request[i][REQ_ACC_HI:REQ_ACC_LO] = 4'(access);
+      end
+      zero_case(request[0], !held ? ST_NO_RIGHTS : flat ? ST_OUT_OF_BOUNDS : ST_SUCCESS);
+      zero_case(request[1], held ? ST_OUT_OF_BOUNDS : ST_NO_RIGHTS);
+      zero_case(request[2], held ? ST_OUT_OF_BOUNDS : ST_NO_RIGHTS);
+      zero_case(request[3], held ? ST_SUCCESS : ST_NO_RIGHTS);
+      zero_case(request[4], held ? ST_SUCCESS : ST_NO_RIGHTS);
+    end
+  endfunction
+
+  // No access bit behind a wrong generation and a wrong domain, inside the
+  // region and of zero length outside it
+  function void zero_access_faults(entry_t e);
+    request_t request;
+    bit [47:0] above;
+    above = e[ENT_START_HI:ENT_START_LO] + 48'(e[ENT_LEN_HI:ENT_LEN_LO]) + 48'd1;
+    for (int i = 0; i < 2; i++) begin
+      request = hit_request(e);
+      if (i == 1) begin
+        request[REQ_ADDR_HI:REQ_ADDR_LO] = above;
+        request[REQ_LEN_HI:REQ_LEN_LO] = '0;
+      end
+      request[REQ_ACC_HI:REQ_ACC_LO] = 4'h0;
+      request[REQ_GEN_HI:REQ_GEN_LO] = ~entry_generation(e);
+      zero_case(request, ST_WRONG_GEN);
+      request[REQ_GEN_HI:REQ_GEN_LO] = entry_generation(e);
+      request[REQ_PD_LO] = !request[REQ_PD_LO];
+      zero_case(request, ST_WRONG_PD);
+    end
+  endfunction
+
+  // No access bit on an index that no entry has, inside and outside the
+  // region of a key that it shares its buckets with
+  function void zero_access_absent(entry_t e, index_t index);
+    request_t request;
+    for (int i = 0; i < 2; i++) begin
+      request = hit_request(e);
+      if (i == 1) begin
+        request[REQ_ADDR_HI:REQ_ADDR_LO] = e[ENT_START_HI:ENT_START_LO] - 48'd1;
+        request[REQ_LEN_HI:REQ_LEN_LO] = '0;
+      end
+      request[REQ_INDEX_HI:REQ_INDEX_LO] = index;
+      request[REQ_ACC_HI:REQ_ACC_LO] = 4'h0;
+      zero_case(request, ST_NO_ENTRY);
+    end
+  endfunction
+
+  // The batch with its lane order and tags fixed, so that it can be played
+  // twice with the same responses
+  request_t zero_played [$];
+
+  function void zero_freeze();
+    zero_played.delete();
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int i = 0; i < zero_cases.size(); i++) begin
+        request_t request;
+        request = zero_cases[(i + lane) % zero_cases.size()];
+        request[REQ_TAG_HI:REQ_TAG_LO] = take_tag();
+        zero_played.push_back(request);
+      end
+    end
+    zero_cases.delete();
+  endfunction
+
+  // Play the fixed batch from frame cycle 0 and keep every response by its
+  // cycle from the start
+  task zero_play(output record_t log [$]);
+    int n;
+    n = zero_played.size() / LANES;
+    frame_align(0);
+    record_log.delete();
+    record_start = cycle + 1;
+    record_active = 1'b1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      for (int i = 0; i < n; i++) begin
+        lane_queue[lane].push_back(zero_played[lane * n + i]);
+      end
+    end
+    wait_lanes();
+    record_active = 1'b0;
+    log = record_log;
+  endtask
+
+  // Lookups with no access bit in every open cycle while the key is inserted
+  // and then invalidated: no entry up to the insert's completion, missing
+  // rights from it on, and no entry again from the invalidate's completion
+  task zero_access_watch(entry_t e);
+    command_t c;
+    bit [3:0] code;
+    longint done;
+
+    model_case = "zero_fields no-access insert";
+    watch_start(e, 1'b0, 1'b1);
+    c = queue_command(OP_INSERT, e);
+    await_command(c, code, done, CPL_INSERTED);
+    watch_finish(done, ST_NO_ENTRY, ST_NO_RIGHTS);
+
+    model_case = "zero_fields no-access invalidate";
+    watch_start(e, 1'b1, 1'b1);
+    c = queue_command(OP_INVALIDATE, removal(e));
+    await_command(c, code, done, CPL_INVALIDATED);
+    watch_finish(done, ST_NO_RIGHTS, ST_NO_ENTRY);
+  endtask
+
+  task test_zero_fields();
     index_t spread [$];
     index_t group [$];
     entry_t e;
@@ -2336,6 +2486,19 @@
     bit [47:0] stop;
     int resident;
     int in_way [2];
+    index_t pool [$];
+    index_t others [$];
+    entry_t keys [3];
+    bit [3:0] rights [3];
+    record_t quiet [$];
+    record_t busy [$];
+    int played;
+    int no_access;
+    int differences;
+    longint inserts;
+    longint invalidates;
+    longint stashed;
+    longint completions;
 
     bring_up();
     spread = spread_indexes(table_model.seeds, 3, spread);
@@ -2392,7 +2555,7 @@
       end
     end
     if (resident < 0 || in_way[0] < 0 || in_way[1] < 0) begin
-      fail("zero_length: the case needs one key in each way and one in the stash");
+      fail("zero_fields: the case needs one key in each way and one in the stash");
       return;
     end
     for (int i = 0; i < 3; i++) begin
@@ -2408,7 +2571,7 @@
       index_t more [$];
       more = indexes_at(table_model.seeds, table_model.bucket(0, group[0]), table_model.bucket(1, group[0]), 4, more);
       if (more.size() < 4) begin
-        fail("zero_length: no fourth index on the bucket pair");
+        fail("zero_fields: no fourth index on the bucket pair");
       end else begin
         request = outside_request(members[0]);
         request[REQ_INDEX_HI:REQ_INDEX_LO] = more[3];
@@ -2419,13 +2582,110 @@
 
     // Invalidates in the frame of the lookups: the stash resident first, while
     // it is stuck, then a key in a way
-    zero_invalidate(members[resident], "zero_length stash invalidate");
+    zero_invalidate(members[resident], "zero_fields stash invalidate");
     settle();
-    zero_invalidate(members[in_way[0]], "zero_length way invalidate");
+    zero_invalidate(members[in_way[0]], "zero_fields way invalidate");
     settle();
-    $display("BENCH zero_length: %0d cases on each of %0d lanes, and two invalidates watched in every open cycle",
+    $display("BENCH zero_fields: %0d zero-length cases on each of %0d lanes, and two invalidates watched in every open cycle",
              zero_total, LANES);
 
+    // No access bit: three keys on one bucket pair, with no, some and every
+    // right, in both ways and the stash. The buckets of the keys still in the
+    // table are kept out of the draw.
+    foreach (table_model.keys[index]) begin
+      bucket_taken[0][table_model.bucket(0, index)] = 1'b1;
+      bucket_taken[1][table_model.bucket(1, index)] = 1'b1;
+    end
+    group = bucket_group(table_model.seeds, 6);
+    rights = '{4'b0000, 4'b1001, 4'b1111};
+    for (int i = 0; i < 3; i++) begin
+      keys[i] = make_entry(group[i], 8'(16 * i + 9), 16'(16'h0b00 + i), rights[i],
+                           48'h0000_0010_0000 * (i + 1), 27'h1000);
+      insert(keys[i], (i < 2) ? CPL_INSERTED : CPL_STASHED);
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
+      fail("zero_fields: the no-access case needs one key in each way and one in the stash");
+      return;
+    end
+
+    // Every earlier code with no access bit, next to every other access value
+    zero_total = 0;
+    for (int i = 0; i < 3; i++) begin
+      zero_access_sweep(keys[i]);
+      zero_access_faults(keys[i]);
+    end
+    zero_access_sweep(e);
+    zero_access_sweep(flat);
+    zero_access_faults(flat);
+    zero_access_absent(keys[0], group[3]);
+    zero_access_absent(e, spread[1]);
+    played = zero_total;
+    no_access = 0;
+    foreach (zero_cases[i]) begin
+      no_access += int'(zero_cases[i][REQ_ACC_HI:REQ_ACC_LO] == 4'h0);
+    end
+
+    // Played without maintenance, then with inserts, invalidates and stash
+    // placements on the same bucket pair and elsewhere, with the same responses
+    zero_freeze();
+    zero_play(quiet);
+    pool.push_back(group[4]);
+    pool.push_back(group[5]);
+    pool = spread_indexes(table_model.seeds, 4, pool);
+    inserts = count_low[CNT_INSERT];
+    invalidates = count_low[CNT_INVALIDATE];
+    stashed = count_low[CNT_STASH];
+    completions = completions_total;
+    fork
+      maintenance_thread(pool, 8);
+    join_none
+    zero_play(busy);
+    stop_background();
+    wait_commands();
+    inserts = count_low[CNT_INSERT] - inserts;
+    invalidates = count_low[CNT_INVALIDATE] - invalidates;
+    stashed = count_low[CNT_STASH] - stashed;
+    completions = completions_total - completions;
+    differences = 0;
+    for (int i = 0; i < quiet.size() || i < busy.size(); i++) begin
+      if (i >= quiet.size() || i >= busy.size() || busy[i] != quiet[i]) begin
+        differences++;
+        if (differences <= 4 && i < quiet.size() && i < busy.size()) begin
+          $display("BENCH zero_fields: response %0d: cycle %0d lane %0d data %h with maintenance, cycle %0d lane %0d data %h without",
+                   i, busy[i].offset, busy[i].lane, busy[i].response, quiet[i].offset, quiet[i].lane,
+                   quiet[i].response);
+        end
+      end
+    end
+    if (differences != 0 || quiet.size() != played * LANES) begin
+      fail($sformatf("zero_fields: %0d of %0d access case responses differ with maintenance, %0d without it for %0d requests",
+                     differences, busy.size(), quiet.size(), played * LANES));
+    end
+    if (inserts == 0 || invalidates == 0 || stashed == 0) begin
+      fail("zero_fields: the maintenance pass lacks inserts, invalidates or stash placements");
+    end
+    settle();
+
+    // Insert and invalidate under lookups with no access bit
+    others = spread_indexes(table_model.seeds, 1, others);
+    zero_access_watch(make_entry(others[0], 8'h6e, 16'h0d0d, 4'b1111, 48'h0000_0200_0000, 27'h40));
+    settle();
+    $display("BENCH zero_fields: %0d access cases (%0d with no access bit) on each of %0d lanes, played without and with maintenance (%0d commands: %0d inserts, %0d of them to the stash, %0d invalidates), and an insert and an invalidate watched in every open cycle",
+             played, no_access, LANES, completions, inserts, stashed, invalidates);
+
     empty_table();
     check_counters_quiet();
   endtask
--- a/tb/kloof_model.sv
+++ b/tb/kloof_model.sv
@@ -164,7 +164,9 @@
     if (e[ENT_PD_HI:ENT_PD_LO] != r[REQ_PD_HI:REQ_PD_LO]) begin
       return ST_WRONG_PD;
     end
-    if ((r[REQ_ACC_HI:REQ_ACC_LO] & ~e[ENT_RIGHTS_HI:ENT_RIGHTS_LO]) != 4'h0) begin
+
+    // No access bit counts as missing rights
+    if (r[REQ_ACC_HI:REQ_ACC_LO] == 4'h0 || (r[REQ_ACC_HI:REQ_ACC_LO] & ~e[ENT_RIGHTS_HI:ENT_RIGHTS_LO]) != 4'h0) begin
       return ST_NO_RIGHTS;
     end
 
