// Test sequences of the Kloof-KVP testbench, one task a run

  // Background threads share one stop flag
  bit background_stop = 1'b0;
  int background_running = 0;

  task stop_background();
    background_stop = 1'b1;
    while (background_running > 0) begin
      @(core_tick);
    end
    background_stop = 1'b0;
  endtask

  // A request on every lane whose status the test names, checked against the
  // model as well so that the case is really the one intended
  task lookup_expect(request_t request, bit [3:0] status);
    if (table_model.lookup(request) != status) begin
      fail($sformatf("test case gives status %0d in the model, not %0d", table_model.lookup(request), status));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      request[REQ_TAG_HI:REQ_TAG_LO] = take_tag();
      lane_queue[lane].push_back(request);
    end
    wait_lanes();
  endtask

  // Random maintenance on a pool of indexes until stopped
  task maintenance_thread(index_t pool [$], int max_gap);
    background_running++;
    while (!background_stop) begin
      index_t index;
      int choice;
      core_cycles(random_below(max_gap + 1));
      if (background_stop) begin
        break;
      end
      index = pool[random_below(pool.size())];
      choice = random_below(100);
      if (choice < 60) begin
        issue(OP_INSERT, random_entry(index));
      end else if (choice < 95) begin
        entry_t e;
        e = '0;
        e[ENT_INDEX_HI:ENT_INDEX_LO] = index;
        e[ENT_GEN_HI:ENT_GEN_LO] = random32();
        if (table_model.keys.exists(index) && random_below(100) < 80) begin
          e[ENT_GEN_HI:ENT_GEN_LO] = entry_generation(table_model.keys[index]);
        end
        issue(OP_INVALIDATE, e);
      end else begin
        bit [3:0] opcode;
        opcode = random32();
        if (opcode == OP_INSERT || opcode == OP_INVALIDATE) begin
          opcode = 4'hf;
        end
        issue(opcode, random_entry(index));
      end
      wait_commands();
    end
    background_running--;
  endtask

  // Start of a commit, seen at the ring edge whose step started it
  // Under Verilator a wait on the commit_started event returned tens of cycles
  // before the commit began, so the flag that the same step sets is polled.
  task wait_commit_started();
    do begin
      @(ring_tick);
    end while (!commit_flight);
  endtask

  // Ring reads of random registers until stopped
  task ring_thread();
    background_running++;
    while (!background_stop) begin
      bit [31:0] value;
      int choice;
      choice = random_below(10);
      if (choice < 6) begin
        ring_read(8'(RA_COUNTER_FIRST + random_below(COUNTERS)), value);
      end else if (choice < 8) begin
        ring_read(8'(random_below(RA_SEED_LAST + 1)), value);
      end else if (choice < 9) begin
        ring_read(RA_STATUS, value);
      end else begin
        ring_read(RA_INFO, value);
      end
      ring_cycles(random_below(4));
    end
    background_running--;
  endtask

  // ---------------------------------------------------------------------------
  // Sustained traffic on every lane in every cycle, with maintenance and ring
  // reads going on

  task test_workload();
    index_t pool [$];
    longint start_cycle;
    longint start_accepted;
    longint frames;
    longint accepted;
    real checks_per_kcycle;

    bring_up();
    pool = safe_pool(table_model.seeds, 48, 8, pool);
    foreach (pool[i]) begin
      if (i < 40) begin
        issue(OP_INSERT, random_entry(pool[i]));
      end
    end
    wait_commands();

    traffic_pool = pool;
    traffic_absent_pct = 10;
    traffic_on = 1'b1;
    fork
      maintenance_thread(pool, 24);
      ring_thread();
    join_none

    frame_align(0);
    start_cycle = cycle + 1;
    start_accepted = accepted_total;

    frames = 500;
    core_cycles(frames * FRAME);

    // Every lane offers a request in every cycle, so each must take one in
    // every frame cycle but the slot
    accepted = accepted_total - start_accepted;
    checks_per_kcycle = real'(accepted) * 1000.0 / real'(frames * FRAME);
    $display("BENCH workload: %0d checks accepted on %0d lanes in %0d whole frames", accepted, LANES, frames);
    $display("FIGURE checks_per_kcycle %0.1f", checks_per_kcycle);
    $display("FIGURE cycles %0d", frames * FRAME);
    if (accepted != frames * (FRAME - 1) * LANES) begin
      fail($sformatf("%0d checks accepted in %0d frames, full load on %0d lanes is %0d", accepted, frames,
                     LANES, frames * (FRAME - 1) * LANES));
    end
    if (checks_per_kcycle < 3750.0) begin
      fail($sformatf("%0.1f checks per 1,000 cycles, below the required 3,750", checks_per_kcycle));
    end

    traffic_on = 1'b0;
    stop_background();
    wait_lanes();
    wait_commands();
    settle();
    check_counters_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // One request trace, driven alike on every lane, played once with
  // maintenance idle and once, after a core reset and the same table set-up,
  // with maintenance that inserts, invalidates, kicks and drains. Every
  // response must come in the same cycle with the same data on every lane, in
  // both passes.

  entry_t timing_entries [$];

  seed_set_t timing_seeds;

  task timing_setup();
    bit taken;
    commit_seeds(timing_seeds, taken);
    if (!taken) begin
      fail("commit into an empty table refused");
    end
    foreach (timing_entries[i]) begin
      issue(OP_INSERT, timing_entries[i]);
    end
    wait_commands();
    settle();
  endtask

  // Play the trace from frame cycle 0 and keep every response by its cycle
  // from the trace's start
  task timing_play(schedule_t trace [$]);
    frame_align(0);
    record_log.delete();
    record_start = cycle + 1;
    record_active = 1'b1;
    schedule = trace;
    schedule_active = 1'b1;
  endtask

  task timing_finish(output record_t log [$]);
    while (schedule.size() > 0) begin
      @(core_tick);
    end
    schedule_active = 1'b0;
    wait_lanes();
    record_active = 1'b0;
    log = record_log;
  endtask

  // Cycles in which the lanes' responses differ; a pass records the lanes of
  // one cycle next to each other
  function int timing_lane_mismatches(string pass, record_t log [$]);
    int mismatches;
    int i;
    mismatches = 0;
    i = 0;
    while (i < log.size()) begin
      bit [LANES-1:0] seen;
      bit same;
      int j;
      seen = '0;
      same = 1'b1;
      j = i;
      while (j < log.size() && log[j].offset == log[i].offset) begin
        seen[log[j].lane] = 1'b1;
        same = same && (log[j].response == log[i].response);
        j++;
      end
      if (seen != '1 || !same) begin
        mismatches++;
        if (mismatches <= 4) begin
          string data;
          data = same ? "the same data" : "different data";
          $display("BENCH timing: %s, cycle %0d of the trace: responses on lanes %b with %s", pass, log[i].offset,
                   seen, data);
        end
      end
      i = j;
    end
    return mismatches;
  endfunction

  task test_timing();
    index_t trace_keys [$];
    index_t absent [$];
    index_t movers [$];
    index_t others [$];
    schedule_t trace [$];
    record_t quiet [$];
    record_t busy [$];
    int trace_length;
    int requests;
    int differences;
    int lane_mismatches;
    int bad_opcodes;
    longint inserts;
    longint invalidates;
    longint stashed;
    longint kicks;
    longint drains;
    longint refusals;
    bit [31:0] value;

    // With a kick bound of 2 an insert on a full bucket pair leaves a trace
    // key stuck in the stash, and the mover's invalidate drains it back
    bring_up();
    timing_seeds = random_seed_set(8'd2);

    // Four bucket pairs, each with two trace keys and two maintenance keys
    for (int g = 0; g < 4; g++) begin
      index_t group [$];
      group = bucket_group(timing_seeds, 4);
      trace_keys.push_back(group[0]);
      trace_keys.push_back(group[1]);
      movers.push_back(group[2]);
      movers.push_back(group[3]);
    end
    trace_keys = spread_indexes(timing_seeds, 8, trace_keys);
    for (int i = 0; i < 8; i++) begin
      absent.push_back(random32());
    end
    others = spread_indexes(timing_seeds, 6, others);
    foreach (trace_keys[i]) begin
      timing_entries.push_back(random_entry(trace_keys[i]));
    end
    timing_setup();

    // The trace: one request a cycle, the same on every lane
    trace_length = 4800;
    requests = 0;
    for (int c = 0; c < trace_length; c++) begin
      schedule_t word;
      bit valid;
      request_t request;
      index_t index;
      valid = random_below(100) < 92;
      index = (random_below(100) < 80) ? trace_keys[random_below(trace_keys.size())]
                                        : absent[random_below(absent.size())];
      request = request_for(index, random_below(10));
      for (int lane = 0; lane < LANES; lane++) begin
        word.valid[lane] = valid;
        word.request[lane] = request;
      end
      requests += int'(valid && c % FRAME != FRAME - 1);
      trace.push_back(word);
    end

    // First pass, maintenance idle
    timing_play(trace);
    timing_finish(quiet);

    // Same set-up after a core reset
    core_reset();
    wait_core_open();
    timing_setup();

    // Second pass with maintenance that moves the trace keys around, and a
    // seed commit that the core must refuse
    inserts = count_low[CNT_INSERT];
    invalidates = count_low[CNT_INVALIDATE];
    stashed = count_low[CNT_STASH];
    kicks = table_model.kicks;
    drains = table_model.drains;
    bad_opcodes = 0;
    refusals = 0;
    timing_play(trace);
    fork
      begin
        background_running++;
        while (!background_stop) begin
          int choice;
          index_t index;

          // Each command waits for the drain to go quiet, so that the model
          // follows every kick and drain and can count them
          while (!table_model.settled() && !background_stop) begin
            @(core_tick);
          end
          if (background_stop) begin
            break;
          end
          choice = random_below(100);
          if (choice < 55) begin
            index = movers[random_below(movers.size())];
            if (table_model.keys.exists(index)) begin
              invalidate(index, entry_generation(table_model.keys[index]));
            end else begin
              insert(random_entry(index));
            end
          end else if (choice < 70) begin
            insert(random_entry(others[random_below(others.size())]));
          end else if (choice < 80) begin
            bit [7:0] generation;
            index = others[random_below(others.size())];
            generation = random32();
            if (table_model.keys.exists(index) && random_below(2) == 0) begin
              generation = entry_generation(table_model.keys[index]);
            end
            invalidate(index, generation);
          end else if (choice < 90) begin
            bit [3:0] code;
            command(4'h0, random_entry(movers[0]), code, CPL_BAD_OPCODE);
            bad_opcodes++;
          end else begin
            core_cycles(random_below(3 * FRAME));
          end
        end
        background_running--;
      end
      begin
        background_running++;
        ring_write(RA_STATUS, 32'h6);
        ring_write(RA_CONTROL, 32'h1);
        while (!background_stop) begin
          ring_read(RA_STATUS, value);
          if (value[0] == 1'b0 && value[2]) begin
            refusals++;
            ring_write(RA_STATUS, 32'h6);
            ring_write(RA_CONTROL, 32'h1);
          end
          ring_read(8'(RA_COUNTER_FIRST + random_below(COUNTERS)), value);
        end
        background_running--;
      end
    join_none
    timing_finish(busy);
    stop_background();
    wait_commands();
    inserts = count_low[CNT_INSERT] - inserts;
    invalidates = count_low[CNT_INVALIDATE] - invalidates;
    stashed = count_low[CNT_STASH] - stashed;
    kicks = table_model.kicks - kicks;
    drains = table_model.drains - drains;

    // Every lane alike within each pass, and the passes alike
    lane_mismatches = timing_lane_mismatches("without maintenance", quiet) +
                      timing_lane_mismatches("with maintenance", busy);
    differences = 0;
    for (int i = 0; i < quiet.size() || i < busy.size(); i++) begin
      if (i >= quiet.size() || i >= busy.size() || busy[i] != quiet[i]) begin
        differences++;
        if (differences <= 4) begin
          string with_maintenance;
          string without;
          with_maintenance = "none";
          without = "none";
          if (i < busy.size()) begin
            with_maintenance = $sformatf("cycle %0d lane %0d data %h", busy[i].offset, busy[i].lane, busy[i].response);
          end
          if (i < quiet.size()) begin
            without = $sformatf("cycle %0d lane %0d data %h", quiet[i].offset, quiet[i].lane, quiet[i].response);
          end
          $display("BENCH timing: response %0d: %s with maintenance, %s without", i, with_maintenance, without);
        end
      end
    end

    $display("BENCH timing: trace of %0d cycles, %0d requests on each of %0d lanes, the same on every lane",
             trace_length, requests, LANES);
    $display("BENCH timing: maintenance in the second pass: %0d inserts, %0d invalidates, %0d bad opcodes, %0d stash placements, %0d kicks, %0d drains, %0d seed commits refused",
             inserts, invalidates, bad_opcodes, stashed, kicks, drains, refusals);
    $display("BENCH timing: %0d responses without and %0d with maintenance, %0d differ, %0d cycles with the lanes apart",
             quiet.size(), busy.size(), differences, lane_mismatches);
    if (differences == 0 && lane_mismatches == 0) begin
      $display("BENCH timing: every response came in the same cycle with the same data on all %0d lanes, with and without maintenance",
               LANES);
    end else begin
      fail($sformatf("timing: response timing or data differ: %0d responses between the passes, %0d cycles between the lanes",
                     differences, lane_mismatches));
    end
    if (quiet.size() != requests * LANES) begin
      fail($sformatf("timing: %0d responses to %0d requests on %0d lanes", quiet.size(), requests, LANES));
    end

    // The maintenance pass must really have moved entries
    if (inserts == 0 || invalidates == 0 || stashed == 0 || kicks == 0 || drains == 0) begin
      fail("timing: the maintenance pass lacks inserts, invalidates, stash placements, kicks or drains");
    end
    if (!table_model.kicks_known) begin
      fail("timing: the model lost track of the kicks, so the maintenance pass is not measured");
    end

    settle();
    check_counters_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Core resets: mid-traffic, at minimum length and random offsets, first access
  // after the clear, a commit across a reset, and resets in each cycle of a
  // commit and of the snapshot crossing

  task test_reset_core();
    seed_set_t a;
    string outcomes;
    index_t keys [$];
    bit taken;
    bit [31:0] value;
    int iterations;

    bring_up();
    a = random_seed_set(8'd32);

    // Mid-traffic, three times
    for (int round = 0; round < 3; round++) begin
      index_t pool [$];
      pool = safe_pool(table_model.seeds, 10, 2, pool);
      foreach (pool[i]) begin
        issue(OP_INSERT, random_entry(pool[i]));
      end
      wait_commands();
      ring_write(8'd5, 32'h00a5_5a00 + round);
      traffic_pool = pool;
      traffic_on = 1'b1;
      fork
        maintenance_thread(pool, 8);
        ring_thread();
      join_none
      core_cycles(100 + random_below(400));
      #(random_below(int'(core_period_ps)) / 1000.0);
      core_reset();
      traffic_on = 1'b0;
      background_stop = 1'b1;

      // Requests wait on every lane and a command on the port, so that each is
      // taken in the first cycle that the design opens
      lookup_all_lanes(pool[0], 0);
      lookup_all_lanes(pool[1], 0);
      issue(OP_INSERT, random_entry(pool[2]));
      wait_core_open();
      stop_background();
      wait_lanes();
      wait_commands();
      check_index(pool[2]);
      ring_read(8'd5, value);
      if (value != 32'h00a5_5a00 + round) begin
        fail($sformatf("seed row 5 reads %h after a core reset alone", value));
      end
      empty_table();
    end

    // A commit started during a core reset is answered after the clear, and
    // lookups go in right after the reset
    write_shadow(a);
    ring_write(RA_STATUS, 32'h6);
    fork
      core_reset();
      begin
        core_cycles(6);
        ring_write(RA_CONTROL, 32'h1);
      end
    join
    for (int i = 0; i < 4; i++) begin
      lookup_all_lanes(random32(), 0);
    end
    wait_core_open();
    wait_lanes();
    wait_commit(taken);
    if (!taken) begin
      fail("commit started during a core reset was not taken after the clear");
    end
    verify_seeds(reset_seed_set());

    // A core reset in each cycle of a commit
    iterations = 64;
    outcomes = "";
    for (int k = 0; k < iterations; k++) begin
      ring_write(RA_STATUS, 32'h6);
      fork
        ring_write(RA_CONTROL, 32'h1);
        begin
          wait_commit_started();
          core_cycles(k);
          #(random_below(int'(core_period_ps)) / 1000.0);
          core_reset();
        end
      join
      wait_core_open();
      wait_commit(taken);
      core_cycles(2 * FRAME);
      verify_seeds(table_model.seeds == a ? reset_seed_set() : a);
      outcomes = {outcomes, (table_model.seeds == a) ? "N" : taken ? "t" : "r"};
      if (table_model.seeds == a && !taken) begin
        fail("core holds the committed seeds but the ring reports the commit refused");
      end
    end

    $display("BENCH core reset 0 to %0d cycles after a commit starts: %s (N new seeds, t taken and reset, r refused)",
             iterations - 1, outcomes);

    // A core reset in each cycle of the snapshot crossing, with counts that move
    // before it
    for (int k = 0; k < 40; k++) begin
      longint held_count;
      traffic_pool = keys;
      traffic_on = 1'b1;
      core_cycles(30 + random_below(30));
      traffic_on = 1'b0;
      wait_lanes();
      held_count = count_low[CNT_ACCEPT];
      @(ring_tick);
      core_cycles(k);
      #(random_below(int'(core_period_ps)) / 1000.0);
      core_reset();
      wait_core_open();
      ring_read(RA_COUNTER_FIRST + CNT_ACCEPT, value);
      if (value != 0 && value != 32'(held_count)) begin
        fail($sformatf("lane 0 count reads %0d after a core reset, the core held %0d and then 0", value, held_count));
      end
    end
    check_counters_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Ring resets: mid-traffic, first frames after the reset, a frame cut by a
  // reset, and resets in each cycle of a commit and of the snapshot crossing

  task test_reset_ring();
    seed_set_t a;
    string outcomes;
    seed_set_t target;
    bit taken;
    bit [31:0] value;
    index_t pool [$];

    bring_up();
    a = random_seed_set(8'd20);
    commit_seeds(a, taken);
    if (!taken) begin
      fail("commit into an empty table refused");
    end

    // Mid-traffic, core keeps working
    pool = safe_pool(table_model.seeds, 12, 2, pool);
    foreach (pool[i]) begin
      issue(OP_INSERT, random_entry(pool[i]));
    end
    wait_commands();
    traffic_pool = pool;
    traffic_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      fork
        maintenance_thread(pool, 8);
        ring_thread();
      join_none
      ring_cycles(20 + random_below(40));
      #(random_below(int'(ring_period_ps)) / 1000.0);
      ring_reset();
      stop_background();
      ring_queue.delete();
      wait_ring_open();
      ring_read(8'd0, value);
      if (value != {8'd0, SEED_RESET[23:0]}) begin
        fail($sformatf("seed row 0 reads %h after a ring reset", value));
      end
      ring_read(RA_KICK_BOUND, value);
      if (value != 32'(KICK_BOUND_RESET)) begin
        fail($sformatf("kick bound reads %h after a ring reset", value));
      end
    end
    traffic_on = 1'b0;
    wait_lanes();
    empty_table();
    verify_seeds(reset_seed_set());

    // Words sampled up to the first edge after ring_rst_n rises are dropped,
    // and the node decodes nothing until it has seen an idle word. Round 0
    // lands a frame's header at the first edge that keeps it, round 1 an idle
    // word there and the frame after it, and round 2 the header at the last
    // edge that drops it.
    for (int round = 0; round < 3; round++) begin
      step_clear_of_edges();
      ring_rst_n = 1'b0;
      -> reset_request;
      #(RING_RESET_NS);
      ring_release(round == 2);
      if (round == 1) begin
        ring_queue.push_back('{1'b0, 32'd0, 0});
      end
      void'(ring_frame({RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, 8'd0}, 32'h0012_3456));
      wait_ring_open();
      ring_cycles(6);
      ring_read(8'd0, value);
      if (round != 1 && value != {8'd0, SEED_RESET[23:0]}) begin
        fail($sformatf("a write frame whose header was sampled at edge %0d after a ring reset was decoded",
                       (round == 2) ? 1 : 2));
      end
      if (round == 1 && value != 32'h0012_3456) begin
        fail("a write frame after the first idle cycle following a ring reset was not served");
      end
    end

    // A stream of valid words for other nodes through a ring reset: every
    // word that comes out, and every cycle without one, is checked against
    // the words that the node must drop
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 48; i++) begin
        ring_queue.push_back('{1'b1, {8'h02, 24'(random32())}, 0});
      end
      ring_queue.push_back('{1'b0, 32'd0, 0});
      ring_cycles(6 + round);
      ring_reset();
      while (ring_queue.size() > 0) begin
        @(ring_tick);
      end
      wait_ring_open();
    end

    // A ring reset in each half cycle of a commit
    for (int k = 0; k < 32; k++) begin
      seed_set_t previous;
      previous = table_model.seeds;
      target = reset_seed_set();
      // A row whose change no index trio can show is drawn again
      do begin
        target.way0[23:0] = random32();
      end while (!seeds_apart(target, previous));
      target.kick_bound = 8'(1 + random_below(40));
      ring_write(8'd0, {8'd0, target.way0[23:0]});
      ring_write(RA_KICK_BOUND, {24'd0, target.kick_bound});
      ring_write(RA_STATUS, 32'h6);
      fork
        ring_write(RA_CONTROL, 32'h1);
        begin
          wait_commit_started();
          #((k * ring_period_ps / 2 + random_below(int'(ring_period_ps / 2))) / 1000.0);
          ring_reset();
        end
      join
      wait_ring_open();
      core_cycles(4 * FRAME);
      ring_read(RA_STATUS, value);
      if (value[2:0] != 3'b000) begin
        fail($sformatf("status %h after a ring reset", value));
      end
      verify_seeds(table_model.seeds == target ? previous : target);
      outcomes = {outcomes, (table_model.seeds == target) ? "N" : "o"};
    end

    $display("BENCH ring reset 0 to 15.5 ring cycles after a commit starts: %s (N new seeds, o old)", outcomes);

    // A ring reset in each cycle of the snapshot crossing
    traffic_pool = pool;
    for (int k = 0; k < 40; k++) begin
      traffic_on = 1'b1;
      core_cycles(20 + random_below(20));
      traffic_on = 1'b0;
      ring_cycles(k % 20);
      #(random_below(int'(ring_period_ps)) / 1000.0);
      ring_reset();
      wait_ring_open();
      ring_read(RA_COUNTER_FIRST + CNT_ACCEPT, value);
      ring_read(RA_COUNTER_FIRST + CNT_FAULT, value);
      ring_read(RA_STATUS, value);
    end
    wait_lanes();
    check_counters_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Both resets, together and overlapping, at random offsets

  task test_reset_both();
    seed_set_t a;
    bit taken;
    bit [31:0] value;

    bring_up();
    for (int round = 0; round < 8; round++) begin
      index_t pool [$];
      int mode;
      real gap;
      a = random_seed_set(8'(1 + random_below(60)));
      commit_seeds(a, taken);
      if (!taken) begin
        fail("commit into an empty table refused");
      end
      pool = safe_pool(table_model.seeds, 8, 2, pool);
      foreach (pool[i]) begin
        issue(OP_INSERT, random_entry(pool[i]));
      end
      wait_commands();
      traffic_pool = pool;
      traffic_on = 1'b1;
      fork
        maintenance_thread(pool, 8);
        ring_thread();
      join_none
      core_cycles(50 + random_below(200));
      #(random_below(int'(core_period_ps)) / 1000.0);

      mode = round % 4;
      gap = random_below(20000) / 1000.0;
      case (mode)
        0: fork
          core_reset();
          ring_reset();
        join
        1: fork
          ring_reset();
          begin
            #(gap);
            core_reset();
          end
        join
        2: fork
          core_reset(CORE_RESET_NS + 30.0);
          begin
            #(gap);
            ring_reset();
          end
        join
        default: fork
          core_reset();
          begin
            #(CORE_RESET_NS - 4.0);
            ring_reset();
          end
        join
      endcase
      traffic_on = 1'b0;
      background_stop = 1'b1;
      lookup_all_lanes(pool[0], 0);
      wait_core_open();
      stop_background();
      ring_queue.delete();
      wait_ring_open();
      wait_lanes();
      wait_commands();
      ring_read(8'd9, value);
      if (value != {8'd0, SEED_RESET[10*24-1:9*24]}) begin
        fail($sformatf("seed row 9 reads %h after both resets", value));
      end
      // A command still waiting at the reset is taken after it
      empty_table();
      verify_seeds(a);
    end
    check_counters_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Table cases: lookups of every status and bound, update, invalidate of an
  // absent index and of a wrong generation, bit 75 clear, bad opcodes, a word
  // overwritten with zeros (DR-3), requests in closed slots, the kick bound
  // reached, a full stash and an update in the stash

  task test_table();
    index_t spread [$];
    entry_t e;
    entry_t zero;
    request_t r;
    bit [3:0] code;
    longint ignored_before;

    bring_up();
    spread = spread_indexes(table_model.seeds, 8, spread);
    // Statuses and bounds
    e = make_entry(spread[0], 8'h5c, 16'h1234, 4'b0101, 48'h0000_1000_0000, 27'h100);
    insert(e, CPL_INSERTED);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0101, 48'h0000_1000_0000, 32'h100), ST_SUCCESS);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0000, 48'h0000_1000_0100, 32'h0), ST_NO_RIGHTS);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0100, 48'h0000_1000_0100, 32'h0), ST_SUCCESS);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0001, 48'h0000_1000_00ff, 32'h1), ST_SUCCESS);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0001, 48'h0000_1000_00ff, 32'h2), ST_OUT_OF_BOUNDS);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0001, 48'h0000_0fff_ffff, 32'h1), ST_OUT_OF_BOUNDS);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0001, 48'h0000_1000_0000, 32'hffff_ffff), ST_OUT_OF_BOUNDS);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1234, 4'b0010, 48'h0000_1000_0000, 32'h1), ST_NO_RIGHTS);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h1235, 4'b0010, 48'h0000_0000_0000, 32'h1), ST_WRONG_PD);
    lookup_expect(make_request(0, spread[0], 8'h5d, 16'h1235, 4'b0010, 48'h0000_0000_0000, 32'h1), ST_WRONG_GEN);
    lookup_expect(make_request(0, spread[1], 8'h5c, 16'h1234, 4'b0101, 48'h0000_1000_0000, 32'h1), ST_NO_ENTRY);

    // A region that ends past 2^48 needs the 49th bit
    e = make_entry(spread[1], 8'h01, 16'hbeef, 4'b1111, 48'hffff_ffff_f000, 27'h7ff_ffff);
    insert(e, CPL_INSERTED);
    lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1111, 48'hffff_ffff_fff0, 32'h1000), ST_SUCCESS);
    lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'hffff_ffff_f000, 32'h07ff_ffff), ST_SUCCESS);
    lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'hffff_ffff_f000, 32'h0800_0000), ST_OUT_OF_BOUNDS);
    lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'hffff_ffff_ffff, 32'hffff_ffff), ST_OUT_OF_BOUNDS);
    lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'h0000_0000_0000, 32'h0), ST_SUCCESS);
    lookup_expect(make_request(0, spread[1], 8'h01, 16'hbeef, 4'b1000, 48'h0000_0000_0000, 32'h1), ST_OUT_OF_BOUNDS);

    // Update of a present index: every field changes, the generation too
    e = make_entry(spread[0], 8'h77, 16'h4321, 4'b1010, 48'h0000_2000_0000, 27'h10);
    insert(e, CPL_UPDATED);
    lookup_expect(make_request(0, spread[0], 8'h5c, 16'h4321, 4'b1010, 48'h0000_2000_0000, 32'h1), ST_WRONG_GEN);
    lookup_expect(make_request(0, spread[0], 8'h77, 16'h4321, 4'b1010, 48'h0000_2000_0000, 32'h10), ST_SUCCESS);

    // Invalidate of an absent index and of a wrong generation change nothing
    invalidate(spread[2], 8'h00, CPL_NOT_FOUND);
    invalidate(spread[0], 8'h5c, CPL_NOT_FOUND);
    lookup_expect(make_request(0, spread[0], 8'h77, 16'h4321, 4'b1000, 48'h0000_2000_0008, 32'h8), ST_SUCCESS);
    invalidate(spread[0], 8'h77, CPL_INVALIDATED);
    lookup_expect(make_request(0, spread[0], 8'h77, 16'h4321, 4'b1000, 48'h0000_2000_0008, 32'h8), ST_NO_ENTRY);
    invalidate(spread[0], 8'h77, CPL_NOT_FOUND);

    // Insert with bit 75 clear stores the entry valid
    e = make_entry(spread[2], 8'h33, 16'h0001, 4'b0001, 48'h100, 27'h100);
    e[ENT_VALID] = 1'b0;
    insert(e, CPL_INSERTED);
    lookup_expect(make_request(0, spread[2], 8'h33, 16'h0001, 4'b0001, 48'h100, 32'h100), ST_SUCCESS);

    // Bad opcodes
    for (int op = 0; op < 16; op++) begin
      if (op != OP_INSERT && op != OP_INVALIDATE) begin
        command(4'(op), random_entry(spread[3]), code, CPL_BAD_OPCODE);
      end
    end
    lookup_expect(make_request(0, spread[3], 8'h0, 16'h0, 4'h0, 48'h0, 32'h0), ST_NO_ENTRY);

    // DR-3: words of ones overwritten with zeros
    e = make_entry(spread[3], 8'hff, 16'hffff, 4'hf, 48'hffff_ffff_ffff, 27'h7ff_ffff);
    insert(e, CPL_INSERTED);
    zero = make_entry(spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 27'h0);
    insert(zero, CPL_UPDATED);
    lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_NO_RIGHTS);
    lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h1, 48'h0, 32'h0), ST_NO_RIGHTS);
    lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 32'h1), ST_NO_RIGHTS);
    invalidate(spread[3], 8'h00, CPL_INVALIDATED);
    lookup_expect(make_request(0, spread[3], 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_NO_ENTRY);
    insert(e, CPL_INSERTED);
    invalidate(spread[3], 8'hff, CPL_INVALIDATED);
    lookup_expect(make_request(0, spread[3], 8'hff, 16'hffff, 4'h0, 48'h1, 32'h0), ST_NO_ENTRY);
    e = make_entry(24'h000000, 8'h00, 16'h0000, 4'h0, 48'h0, 27'h0);
    insert(e);
    lookup_expect(make_request(0, 24'h000000, 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_NO_RIGHTS);
    invalidate(24'h000000, 8'h00, CPL_INVALIDATED);
    lookup_expect(make_request(0, 24'h000000, 8'h00, 16'h0000, 4'h0, 48'h0, 32'h0), ST_NO_ENTRY);

    // Requests only in closed slots are ignored and counted
    ignored_before = count_low[CNT_IGNORED];
    frame_align(0);
    for (int c = 0; c < 10 * FRAME; c++) begin
      schedule_t word;
      word.valid = (c % FRAME == 15) ? '1 : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        word.request[lane] = request_for(spread[2], 0);
      end
      schedule.push_back(word);
    end
    schedule_active = 1'b1;
    while (schedule.size() > 0) begin
      @(core_tick);
    end
    schedule_active = 1'b0;
    core_cycles(LATE_LIMIT + 2);
    if (count_low[CNT_IGNORED] - ignored_before != 10 * LANES) begin
      fail($sformatf("%0d requests counted ignored, the test sent %0d in closed slots",
                     count_low[CNT_IGNORED] - ignored_before, 10 * LANES));
    end
    check_counters_quiet();

    // Both buckets full: stash, the kick bound reached, then a full stash
    empty_table();
    begin
      index_t groups [5][$];
      for (int g = 0; g < 5; g++) begin
        groups[g] = bucket_group(table_model.seeds, 3);
      end
      insert(random_entry(groups[0][0]), CPL_INSERTED);
      insert(random_entry(groups[0][1]), CPL_INSERTED);
      insert(random_entry(groups[0][2]), CPL_STASHED);
      settle();
      if (table_model.stuck_count() != 1 || table_model.kicks != table_model.bound()) begin
        fail($sformatf("model: %0d stuck after %0d kicks", table_model.stuck_count(), table_model.kicks));
      end
      check_all_keys();
      check_counters_quiet();

      // An update of the index held in the stash
      for (int s = 0; s < STASH_ENTRIES; s++) begin
        if (table_model.stash_used[s]) begin
          e = random_entry(entry_index(table_model.stash_entry[s]));
          insert(e, CPL_UPDATED);
          check_index(entry_index(e));
        end
      end

      for (int g = 1; g < 4; g++) begin
        insert(random_entry(groups[g][0]), CPL_INSERTED);
        insert(random_entry(groups[g][1]), CPL_INSERTED);
        insert(random_entry(groups[g][2]), CPL_STASHED);
        settle();
      end

      // An update of a resident must land in its own stash entry, in each of
      // the four: once it is invalidated no copy may answer. Each then goes
      // back to the stash entry it left.
      for (int s = 0; s < STASH_ENTRIES; s++) begin
        e = random_entry(entry_index(table_model.stash_entry[s]));
        insert(e, CPL_UPDATED);
        check_index(entry_index(e));
        invalidate(entry_index(e), entry_generation(e), CPL_INVALIDATED);
        check_index(entry_index(e));
        settle();
        insert(e, CPL_STASHED);
        settle();
        if (!table_model.stash_used[s]) begin
          fail($sformatf("model: stash entry %0d not refilled", s));
        end
      end
      insert(random_entry(groups[4][0]), CPL_INSERTED);
      insert(random_entry(groups[4][1]), CPL_INSERTED);
      insert(random_entry(groups[4][2]), CPL_FULL);
      check_index(groups[4][2]);
      check_all_keys();
      check_counters_quiet();
      empty_table();
      check_counters_quiet();
    end
  endtask

  // ---------------------------------------------------------------------------
  // DR-1: a commit at every cycle offset from -20 to +20 around the first
  // insert into an empty table, then lookups on every lane and an invalidate

  task test_commit();
    seed_set_t sets [2];
    seed_set_t changed;
    string outcomes;
    index_t spread [$];
    bit taken;
    bit [31:0] value;
    int which;

    bring_up();
    sets[0] = random_seed_set(8'd32);
    sets[1] = random_seed_set(8'd32);

    for (int k = -20; k <= 20; k++) begin
      seed_set_t target;
      seed_set_t previous;
      index_t index;
      entry_t e;
      longint write_ps;

      target = (table_model.seeds == sets[0]) ? sets[1] : sets[0];
      write_shadow(target);
      ring_write(RA_STATUS, 32'h6);
      index = random32();
      e = random_entry(index);

      // The control write lands one edge after its data word, eight ring
      // cycles after this tick; the insert is placed k core cycles from there
      @(ring_tick);
      write_ps = now_ps() + ring_period_ps / 2 + 8 * ring_period_ps;
      for (int i = 0; i < 5; i++) begin
        ring_queue.push_back('{1'b0, 32'd0, 0});
      end
      void'(ring_frame({RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, RA_CONTROL}, 32'h1));
      while (now_ps() + core_period_ps < write_ps + k * core_period_ps) begin
        @(core_tick);
      end
      previous = table_model.seeds;
      issue(OP_INSERT, e);
      wait_commands();
      wait_commit(taken);

      outcomes = {outcomes, taken ? "T" : "r"};
      check_index(index);
      invalidate(index, entry_generation(e), CPL_INVALIDATED);
      check_index(index);

      // A commit taken in the very slot that the insert was taken in cannot be
      // seen at mnt_cmd_ready; the probe then tells which seeds the core holds
      if (!table_model.seeds_known) begin
        verify_seeds(table_model.seeds == previous ? target : previous);
      end
    end
    $display("BENCH commit at offsets -20 to +20 from the insert: %s (T taken, r refused)", outcomes);
    verify_seeds(table_model.seeds == sets[0] ? sets[1] : sets[0]);

    // Refused with an entry in the table, and bits 1 and 2 clear by writing ones
    spread = spread_indexes(table_model.seeds, 1, spread);
    insert(random_entry(spread[0]), CPL_INSERTED);
    write_shadow(sets[0]);
    ring_write(RA_STATUS, 32'h6);
    ring_write(RA_CONTROL, 32'h1);
    wait_commit(taken);
    if (taken) begin
      fail("commit taken with an entry in the table");
    end
    ring_read(RA_STATUS, value);
    if (value[2:0] != 3'b100) begin
      fail($sformatf("status %h after a refused commit", value));
    end
    ring_write(RA_STATUS, 32'h4);
    ring_read(RA_STATUS, value);
    if (value[2:0] != 3'b000) begin
      fail($sformatf("status %h after clearing", value));
    end
    ring_write(RA_CONTROL, 32'h1);
    wait_commit(taken);
    ring_write(RA_STATUS, 32'h2);
    ring_read(RA_STATUS, value);
    if (value[2:0] != 3'b100) begin
      fail($sformatf("status %h, only bit 2 expected after clearing bit 1", value));
    end
    ring_write(RA_STATUS, 32'h4);
    empty_table();

    // A seed row written while a commit runs waits for the next commit
    write_shadow(sets[1]);
    ring_write(RA_STATUS, 32'h6);
    changed = sets[1];
    do begin
      changed.way0[23:0] = random32();
    end while (!seeds_apart(changed, sets[1]));
    fork
      ring_write(RA_CONTROL, 32'h1);
      begin
        wait_commit_started();
        ring_write(8'd0, {8'd0, changed.way0[23:0]});
      end
    join
    wait_commit(taken);
    if (!taken) begin
      fail("commit into an empty table refused");
    end
    ring_read(8'd0, value);
    if (value[23:0] != changed.way0[23:0]) begin
      fail("seed row written during a commit did not land in the shadow register");
    end
    begin
      probe_seeds(sets[1], changed, which);
      if (which != 0) begin
        fail("commit carried a seed row written after it started");
      end
    end
    check_counters_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // DR-2: kick bound 1, a stash full of stuck residents, an insert with free
  // buckets, and the drain after an invalidate; then a kick bound of 0

  task test_stash();
    seed_set_t s;
    bit taken;
    index_t groups [4][$];
    index_t extra [$];
    index_t fresh [$];

    bring_up();

    // Kick bound 1: four failed inserts fill the stash among a dozen entries
    s = random_seed_set(8'd1);
    commit_seeds(s, taken);
    if (!taken) begin
      fail("commit into an empty table refused");
    end
    for (int g = 0; g < 4; g++) begin
      groups[g] = bucket_group(s, 3);
      insert(random_entry(groups[g][0]), CPL_INSERTED);
      insert(random_entry(groups[g][1]), CPL_INSERTED);
      insert(random_entry(groups[g][2]), CPL_STASHED);
      settle();
    end
    extra = spread_indexes(s, 4, extra);
    foreach (extra[i]) begin
      insert(random_entry(extra[i]), CPL_INSERTED);
    end
    if (table_model.stuck_count() != 4) begin
      fail($sformatf("model: %0d stuck residents, the case needs 4", table_model.stuck_count()));
    end
    check_counters_quiet();

    // An index with free buckets still goes in, and every lane finds it
    fresh = spread_indexes(s, 1, fresh);
    insert(random_entry(fresh[0]), CPL_INSERTED);
    check_index(fresh[0]);
    check_all_keys();

    // Invalidating a table entry frees a bucket and clears the stuck marks:
    // one resident drains, the others kick once more and stick again
    for (int w = 0; w < 2; w++) begin
      int way;
      int position;
      if (table_model.find(groups[0][w], way, position) == 1) begin
        invalidate(groups[0][w], entry_generation(table_model.keys[groups[0][w]]), CPL_INVALIDATED);
        break;
      end
    end
    settle();
    if (table_model.stash_count() != 3) begin
      fail($sformatf("model: %0d residents after the drain, expected 3", table_model.stash_count()));
    end
    check_counters_quiet();
    check_all_keys();
    begin
      index_t more [$];
      more = indexes_at(s, h3(s.way0, groups[1][0]), h3(s.way1, groups[1][0]), 5, more);
      insert(random_entry(more[4]), CPL_STASHED);
    end
    check_counters_quiet();
    empty_table();
    drain_order();
    stash_placements();
    kick_bound_zero();
    kick_bound_high();
  endtask

  // Drain order after an update. Under kick bound 1, r0 is stuck in stash
  // entry 0 and x is placed in entry 1, both with way-0 bucket b. An update
  // and an invalidate that frees b follow back to back, and the lowest
  // resident must then drain first: r0 takes b and x kicks once. Freeing x's
  // way-1 bucket then costs one more kick, so the case ends with two kicks,
  // where a drain run fixed at the update would leave one.
  task drain_order();
    index_t group [$];
    index_t pair [$];
    index_t occupant;
    index_t updated;
    bit [8:0] b;
    longint kicks_before;
    int way;
    int position;

    group = bucket_group(table_model.seeds, 3);
    foreach (group[i]) begin
      insert(random_entry(group[i]));
    end
    settle();
    b = table_model.bucket(0, group[0]);
    if (table_model.stuck_count() != 1 || !table_model.stash_used[0] || !table_model.way_used[0][b]) begin
      fail("drain order: the case needs one stuck resident in stash entry 0 and bucket b taken");
      return;
    end
    occupant = entry_index(table_model.way_entry[0][b]);
    updated = entry_index(table_model.way_entry[1][table_model.bucket(1, group[0])]);

    do begin
      pair.delete();
      pair = indexes_at(table_model.seeds, b, take_bucket(1), 2, pair);
    end while (pair.size() < 2);
    insert(random_entry(pair[0]), CPL_INSERTED);

    // Back to back, so that no slot is left to the drain in between
    kicks_before = table_model.kicks;
    void'(queue_command(OP_INSERT, random_entry(pair[1])));
    void'(queue_command(OP_INSERT, random_entry(updated)));
    void'(queue_command(OP_INVALIDATE, removal(table_model.keys[occupant])));
    wait_commands();
    settle();
    if (table_model.find(pair[1], way, position) != 1) begin
      fail("drain order: x should hold bucket b after the drain");
    end

    invalidate(pair[0], entry_generation(table_model.keys[pair[0]]), CPL_INVALIDATED);
    settle();
    if (table_model.kicks - kicks_before != 2 || !table_model.kicks_known) begin
      fail($sformatf("drain order: the model counts %0d kicks, the case needs 2", table_model.kicks - kicks_before));
    end
    check_all_keys();
    check_counters_quiet();
    empty_table();
  endtask

  // Over 512 stash placements, so that bit 9 of their counter is read set
  task stash_placements();
    index_t group [$];
    longint placed;

    group = bucket_group(table_model.seeds, 3);
    insert(random_entry(group[0]), CPL_INSERTED);
    insert(random_entry(group[1]), CPL_INSERTED);
    placed = count_low[CNT_STASH];
    for (int i = 0; i < 520; i++) begin
      entry_t e;
      e = random_entry(group[2]);
      issue(OP_INSERT, e);
      issue(OP_INVALIDATE, removal(e));
    end
    wait_commands();
    if (count_low[CNT_STASH] - placed != 520) begin
      fail($sformatf("stash placements: %0d of 520 inserts placed in the stash", count_low[CNT_STASH] - placed));
    end
    if (count_low[CNT_STASH] < 512 || count_low[CNT_STASH] > 1023) begin
      fail($sformatf("stash placements: the count %0d does not set bit 9", count_low[CNT_STASH]));
    end
    check_counters_quiet();
    empty_table();
  endtask

  // A kick bound with bit 7 set: one run of 130 kicks
  task kick_bound_high();
    seed_set_t s;
    bit taken;
    index_t trio [$];
    longint kicks_before;

    s = random_seed_set(8'd130);
    commit_seeds(s, taken);
    if (!taken) begin
      fail("commit into an empty table refused");
    end
    trio = bucket_group(s, 3);
    kicks_before = count_low[CNT_KICK];
    foreach (trio[i]) begin
      insert(random_entry(trio[i]));
    end
    settle();
    if (count_low[CNT_KICK] - kicks_before != 130) begin
      fail($sformatf("model: %0d kicks at a kick bound of 130", count_low[CNT_KICK] - kicks_before));
    end
    check_all_keys();
    check_counters_quiet();
    empty_table();
  endtask

  // A kick bound of 0 is taken as 1
  task kick_bound_zero();
    seed_set_t s;
    bit taken;
    index_t trio [$];
    longint kicks_before;

    s = random_seed_set(8'd0);
    commit_seeds(s, taken);
    if (!taken) begin
      fail("commit into an empty table refused");
    end
    trio = bucket_group(s, 3);
    kicks_before = count_low[CNT_KICK];
    foreach (trio[i]) begin
      insert(random_entry(trio[i]));
    end
    settle();
    if (count_low[CNT_KICK] - kicks_before != 1) begin
      fail("model: kick bound 0 not taken as 1");
    end
    check_all_keys();
    check_counters_quiet();
    empty_table();
  endtask

  // ---------------------------------------------------------------------------
  // SR-1: four residents stuck at the kick bound, each on four buckets held by
  // five indexes. Invalidating all but the residents and their eight occupants
  // frees a path, so an insert on two occupied buckets is not rejected.

  task test_stuck();
    seed_set_t s;
    bit taken;
    index_t groups [4][$];
    index_t fresh [$];
    bit [3:0] code;

    bring_up();
    s = random_seed_set(8'd6);
    commit_seeds(s, taken);
    if (!taken) begin
      fail("commit into an empty table refused");
    end
    for (int g = 0; g < 4; g++) begin
      groups[g] = bucket_square(s);
    end
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < groups[g].size(); i++) begin
        insert(random_entry(groups[g][i]));
        settle();
      end
    end
    if (table_model.stuck_count() != 4) begin
      fail($sformatf("model: %0d stuck residents, the case needs 4", table_model.stuck_count()));
    end
    check_all_keys();
    check_counters_quiet();

    for (int pass = 0; pass < 2; pass++) begin
      index_t keep [$];
      index_t drop [$];
      index_t target;
      int way;
      int position;
      entry_t resident;

      // Residents and their occupants stay
      for (int st = 0; st < STASH_ENTRIES; st++) begin
        resident = table_model.stash_entry[st];
        keep.push_back(entry_index(resident));
        for (int w = 0; w < 2; w++) begin
          bit [8:0] b;
          b = table_model.bucket(w, entry_index(resident));
          keep.push_back(entry_index(table_model.way_entry[w][b]));
        end
      end
      foreach (table_model.keys[index]) begin
        bit kept;
        kept = 1'b0;
        foreach (keep[i]) begin
          kept = kept || (keep[i] == index);
        end
        if (!kept) begin
          drop.push_back(index);
        end
      end
      resident = table_model.stash_entry[0];
      fresh = indexes_at(s, table_model.bucket(0, entry_index(resident)),
                         table_model.bucket(1, entry_index(resident)), 8, fresh);
      target = fresh[$];

      // Back to back: the insert meets the cleared marks before any drain runs;
      // on the second pass the drain settles first
      foreach (drop[i]) begin
        entry_t e;
        e = '0;
        e[ENT_INDEX_HI:ENT_INDEX_LO] = drop[i];
        e[ENT_GEN_HI:ENT_GEN_LO] = entry_generation(table_model.keys[drop[i]]);
        issue(OP_INVALIDATE, e);
      end
      if (pass == 1) begin
        wait_commands();
        settle();
      end
      command(OP_INSERT, random_entry(target), code);
      if (code == CPL_FULL) begin
        fail("insert on two occupied buckets rejected after the stuck residents were freed");
      end
      settle();
      check_all_keys();
      check_counters_quiet();
      empty_table();
      if (pass == 0) begin
        for (int g = 0; g < 4; g++) begin
          for (int i = 0; i < groups[g].size(); i++) begin
            insert(random_entry(groups[g][i]));
            settle();
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // DR-4: lookups of the keys being kicked, in every frame cycle on every lane

  task test_kick();
    seed_set_t s;
    bit taken;
    index_t group [$];
    index_t ring_group [$];
    longint kicks_before;

    bring_up();
    s = random_seed_set(8'd24);
    commit_seeds(s, taken);

    // Three indexes on one bucket pair and five on a cycle of four buckets
    group = bucket_group(s, 3);
    ring_group = bucket_square(s);
    foreach (ring_group[i]) begin
      group.push_back(ring_group[i]);
    end

    // Every lane looks up the group in every open cycle. The key a lane takes
    // moves on by one each cycle and by one more each frame, so that each key
    // meets each lane in each frame cycle.
    traffic_on = 1'b0;
    for (int round = 0; round < 3; round++) begin
      kicks_before = table_model.kicks;
      fork
        begin
          background_running++;
          while (!background_stop) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (lane_queue[lane].size() == 0) begin
                lane_queue[lane].push_back(request_for(group[(cycle + cycle / FRAME + lane + round) %
                                                             group.size()], random_below(10)));
              end
            end
            @(core_tick);
          end
          background_running--;
        end
      join_none
      foreach (group[i]) begin
        if (!table_model.keys.exists(group[i])) begin
          insert(random_entry(group[i]));
        end
      end
      settle();
      if (table_model.kicks - kicks_before < s.kick_bound) begin
        fail($sformatf("model: %0d kicks in round %0d, the case needs at least %0d",
                       table_model.kicks - kicks_before, round, s.kick_bound));
      end
      // An invalidate clears the stuck marks and the drain runs again
      invalidate(group[round], entry_generation(table_model.keys[group[round]]), CPL_INVALIDATED);
      settle();
      stop_background();
      wait_lanes();
    end
    check_counters_quiet();
    empty_table();
    interrupted_run(s);
    run_keeps_entry(s);
  endtask

  // A run keeps its stash entry when an invalidate frees the residents below
  // it: the resident of entry 2 still makes the whole kick bound, then the
  // drain places the resident of entry 0 and runs entry 1 to the bound again
  task run_keeps_entry(seed_set_t s);
    index_t groups [3][$];
    index_t victim;
    longint kicks_start;
    bit [31:0] value;

    for (int g = 0; g < 3; g++) begin
      groups[g] = bucket_group(s, 3);
      insert(random_entry(groups[g][0]), CPL_INSERTED);
      insert(random_entry(groups[g][1]), CPL_INSERTED);
      if (g < 2) begin
        insert(random_entry(groups[g][2]), CPL_STASHED);
        settle();
      end
    end
    if (table_model.stuck_count() != 2 || !table_model.stash_used[0] || !table_model.stash_used[1]) begin
      fail("model: the case needs stuck residents in stash entries 0 and 1");
    end
    victim = groups[0][0];
    for (int i = 0; i < 3; i++) begin
      int way;
      int position;
      if (table_model.find(groups[0][i], way, position) == 1) begin
        victim = groups[0][i];
      end
    end
    check_counters_quiet();
    kicks_start = count_low[CNT_KICK];

    // The invalidate lands a few kicks into the run of entry 2
    insert(random_entry(groups[2][2]), CPL_STASHED);
    core_cycles(6 * FRAME);
    invalidate(victim, entry_generation(table_model.keys[victim]), CPL_INVALIDATED);
    core_cycles((4 * s.kick_bound + 8) * FRAME);

    core_cycles(snapshot_window + 16);
    ring_read(RA_COUNTER_FIRST + CNT_KICK, value);
    if (longint'(value) - kicks_start != 2 * longint'(s.kick_bound)) begin
      fail($sformatf("%0d kicks after a run whose lower residents were freed, expected twice the kick bound of %0d",
                     longint'(value) - kicks_start, s.kick_bound));
    end
    check_all_keys();
    check_counters_quiet();
    empty_table();
  endtask

  // A drain run that a command elsewhere interrupts goes on afterwards from
  // its stash entry, so it still stops at exactly the kick bound
  task interrupted_run(seed_set_t s);
    index_t trio [$];
    index_t other [$];
    longint kicks_start;
    bit [31:0] value;

    other = spread_indexes(s, 2, other);
    insert(random_entry(other[0]), CPL_INSERTED);
    insert(random_entry(other[1]), CPL_INSERTED);
    do begin
      trio = bucket_group(s, 3);
    end while (table_model.way_used[0][h3(s.way0, trio[0])] || table_model.way_used[1][h3(s.way1, trio[0])]);
    check_counters_quiet();
    kicks_start = count_low[CNT_KICK];

    foreach (trio[i]) begin
      insert(random_entry(trio[i]));
    end
    core_cycles(10 * FRAME);
    frame_align(1);
    invalidate(other[0], entry_generation(table_model.keys[other[0]]), CPL_INVALIDATED);
    core_cycles(3 * FRAME);
    frame_align(1);
    insert(random_entry(other[0]), CPL_INSERTED);
    core_cycles((4 * s.kick_bound + 8) * FRAME);

    core_cycles(snapshot_window + 16);
    ring_read(RA_COUNTER_FIRST + CNT_KICK, value);
    if (longint'(value) - kicks_start != longint'(s.kick_bound)) begin
      fail($sformatf("drain run interrupted by commands elsewhere made %0d kicks, the kick bound is %0d",
                     longint'(value) - kicks_start, s.kick_bound));
    end
    check_all_keys();
    check_counters_quiet();
    empty_table();
  endtask

  // Frames cut by a ring reset between header and data: no register changes,
  // and no commit starts
  task cut_frames();
    bit [31:0] value;
    for (int round = 0; round < 3; round++) begin
      bit [7:0] address;
      address = (round == 0) ? RA_KICK_BOUND : (round == 1) ? RA_CONTROL : 8'd3;
      fork
        begin
          ring_queue.push_back('{1'b1, {RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, address}, 0});
          ring_cycles(1);
          ring_reset();
        end
        begin
          // The data word arrives right after the reset ends
          ring_cycles(2);
          while (ring_rst_n == 1'b0) begin
            @(ring_tick);
          end
          ring_cycles(round);
          ring_queue.push_back('{1'b1, 32'hffff_ffff, 0});
          ring_queue.push_back('{1'b0, 32'd0, 0});
        end
      join
      wait_ring_open();
      ring_cycles(4);
      ring_read(address, value);
      if (address == RA_KICK_BOUND && value != 32'(KICK_BOUND_RESET)) begin
        fail($sformatf("kick bound reads %h after a frame cut by a ring reset", value));
      end
      if (address == 8'd3 && value != {8'd0, SEED_RESET[4*24-1:3*24]}) begin
        fail($sformatf("seed row 3 reads %h after a frame cut by a ring reset", value));
      end
      ring_read(RA_STATUS, value);
      if (value[2:0] != 3'b000) begin
        fail($sformatf("status %h after a control frame cut by a ring reset", value));
      end
    end
    core_cycles(2 * FRAME);
    if (commit_flight) begin
      fail("a cut frame started a commit");
    end
  endtask

  // Lane 0's accepted count read through the ring as it crosses 0x0000ffff
  task counter_crossing();
    bit [31:0] value;
    bit [31:0] previous;
    bit seen_below;
    bit seen_above;
    index_t pool [$];

    pool = safe_pool(table_model.seeds, 16, 0, pool);
    foreach (pool[i]) begin
      issue(OP_INSERT, random_entry(pool[i]));
    end
    wait_commands();
    traffic_pool = pool;
    traffic_on = 1'b1;
    while (count_low[CNT_ACCEPT] < 64'h0000_ff00) begin
      core_cycles(FRAME);
    end
    seen_below = 1'b0;
    seen_above = 1'b0;
    previous = 0;
    while (count_low[CNT_ACCEPT] < 64'h0001_0300) begin
      ring_read(RA_COUNTER_FIRST + CNT_ACCEPT, value);
      if (value < previous) begin
        fail($sformatf("lane 0 accepted count went back from %h to %h", previous, value));
      end
      previous = value;
      seen_below = seen_below || (value >= 32'h0000_ff00 && value <= 32'h0000_ffff);
      seen_above = seen_above || (value >= 32'h0001_0000 && value <= 32'h0001_0300);
    end
    if (!seen_below || !seen_above) begin
      fail("ring reads did not see lane 0's count on both sides of 0x0000ffff");
    end
    traffic_on = 1'b0;
    wait_lanes();
    empty_table();
  endtask

  // ---------------------------------------------------------------------------
  // Register ring: reset values, writes and reads, frames of other nodes or
  // already served, abandoned and overlong frames, status bits, counters

  task test_ring();
    bit [31:0] value;
    bit taken;
    seed_set_t s;

    bring_up();
    s = reset_seed_set();

    for (int r = 0; r < ROWS; r++) begin
      ring_read(8'(r), value);
      if (value != {8'd0, s.way0[INDEX_W*r +: INDEX_W]}) begin
        fail($sformatf("way 0 seed row %0d reads %h after reset", r, value));
      end
      ring_read(8'(ROWS + r), value);
      if (value != {8'd0, s.way1[INDEX_W*r +: INDEX_W]}) begin
        fail($sformatf("way 1 seed row %0d reads %h after reset", r, value));
      end
    end
    ring_read(RA_KICK_BOUND, value);
    if (value != 32'd32) begin
      fail($sformatf("kick bound reads %h after reset", value));
    end
    ring_read(RA_CONTROL, value);
    ring_read(RA_INFO, value);
    if (value != {16'd0, 8'(COUNTERS), 4'd0, 4'(LANES)}) begin
      fail($sformatf("information register reads %h", value));
    end
    for (int a = RA_INFO + 1; a < RA_COUNTER_FIRST; a++) begin
      ring_read(8'(a), value);
    end
    for (int a = RA_COUNTER_FIRST + COUNTERS; a < 256; a += 7) begin
      ring_read(8'(a), value);
    end
    ring_read(8'hff, value);

    // Writes: seed bits 31:24 and kick bound bits 31:8 read 0; read-only and
    // unused addresses ignore writes
    for (int r = 0; r < 2 * ROWS; r++) begin
      ring_write(8'(r), random32());
    end
    for (int r = 0; r < 2 * ROWS; r++) begin
      ring_read(8'(r), value);
    end
    ring_write(RA_KICK_BOUND, 32'hffff_ff05);
    ring_read(RA_KICK_BOUND, value);
    ring_write(RA_INFO, 32'hffff_ffff);
    ring_read(RA_INFO, value);
    ring_write(RA_STATUS, 32'hffff_fff9);
    ring_read(RA_STATUS, value);
    ring_write(RA_CONTROL, 32'hffff_fffe);
    ring_read(RA_STATUS, value);
    for (int a = RA_INFO + 1; a < 256; a += 13) begin
      ring_write(8'(a), random32());
      ring_read(8'(a), value);
    end
    ring_write(RA_COUNTER_FIRST, 32'h1234_5678);
    ring_read(RA_COUNTER_FIRST, value);

    // Frames that other nodes answer, or already served, pass unchanged
    for (int i = 0; i < 8; i++) begin
      bit [7:0] node;
      bit [23:0] rest;
      node = (i < 4) ? 8'(random_below(256)) : RING_NODE_DEFAULT;
      if (node == RING_NODE_DEFAULT && i < 4) begin
        node = 8'h02;
      end
      rest = (24'(random32()) & 24'hbf_ffff) | ((i >= 4) ? 24'h40_0000 : 24'h0);
      void'(ring_frame({node, rest}, random32()));
    end
    ring_write(8'd4, 32'h0000_0444);
    void'(ring_frame({8'h02, 1'b1, 1'b0, 14'd0, 8'd4}, 32'h0000_0555));
    void'(ring_frame({RING_NODE_DEFAULT, 1'b1, 1'b1, 14'd0, 8'd4}, 32'h0000_0666));
    ring_read(8'd4, value);
    if (value != 32'h0000_0444) begin
      fail("a frame of another node or an already served frame wrote a register");
    end

    // A header followed by an idle cycle is abandoned; a third valid word is
    // passed on and not decoded
    ring_queue.push_back('{1'b1, {RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, 8'd4}, 0});
    ring_queue.push_back('{1'b0, 32'd0, 0});
    ring_queue.push_back('{1'b1, 32'h0000_0777, 0});
    ring_queue.push_back('{1'b0, 32'd0, 0});
    ring_queue.push_back('{1'b1, {RING_NODE_DEFAULT, 1'b0, 1'b0, 14'd0, 8'd4}, 0});
    ring_queue.push_back('{1'b1, 32'h0, 0});
    ring_queue.push_back('{1'b1, {RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, 8'd4}, 0});
    ring_queue.push_back('{1'b1, 32'h0000_0888, 0});
    ring_queue.push_back('{1'b0, 32'd0, 0});
    ring_read(8'd4, value);
    if (value != 32'h0000_0444) begin
      fail("an abandoned frame or a third word wrote a register");
    end

    // Frames back to back with one idle cycle, reads straight after writes
    for (int i = 0; i < 12; i++) begin
      void'(ring_frame({RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, 8'(i)}, 32'(i * 32'h0001_0101)));
      void'(ring_frame({RING_NODE_DEFAULT, 1'b0, 1'b0, 14'd0, 8'(i)}, 32'h0));
    end
    ring_read(RA_STATUS, value);

    // Commit taken, then refused with an entry in the table
    s = random_seed_set(8'd17);
    commit_seeds(s, taken);
    if (!taken) begin
      fail("commit into an empty table refused");
    end
    verify_seeds(reset_seed_set());
    begin
      index_t one [$];
      one = spread_indexes(table_model.seeds, 1, one);
      insert(random_entry(one[0]), CPL_INSERTED);
      ring_write(RA_STATUS, 32'h6);
      ring_write(RA_CONTROL, 32'h1);
      ring_read(RA_STATUS, value);
      wait_commit(taken);
      if (taken) begin
        fail("commit taken with an entry in the table");
      end
      empty_table();
    end

    cut_frames();
    counter_crossing();

    // Counters under traffic
    begin
      index_t pool [$];
      pool = safe_pool(table_model.seeds, 16, 0, pool);
      foreach (pool[i]) begin
        issue(OP_INSERT, random_entry(pool[i]));
      end
      wait_commands();
      traffic_pool = pool;
      traffic_on = 1'b1;
      for (int i = 0; i < 60; i++) begin
        ring_read(8'(RA_COUNTER_FIRST + (i % COUNTERS)), value);
      end
      traffic_on = 1'b0;
      wait_lanes();
    end
    check_counters_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Protocol model counterexamples, one case each: the situation that the
  // checker reported on a faulty copy of the model, replayed at the ports

  string model_case = "";
  int    model_case_errors = 0;

  function void case_begin(string name);
    model_case = name;
    model_case_errors = errors;
  endfunction

  function void case_end();
    $display("CASE model/%s %s", model_case, (errors == model_case_errors) ? "PASS" : "FAIL");
  endfunction

  // A request that succeeds on exactly this entry
  function request_t hit_request(entry_t e);
    return make_request(take_tag(), entry_index(e), entry_generation(e), e[ENT_PD_HI:ENT_PD_LO],
                        e[ENT_RIGHTS_HI:ENT_RIGHTS_LO], e[ENT_START_HI:ENT_START_LO],
                        32'(e[ENT_LEN_HI:ENT_LEN_LO]));
  endfunction

  // A random entry with at least one right, so that a lookup can succeed on it
  function entry_t hit_entry(index_t index);
    entry_t e;
    e = random_entry(index);
    if (e[ENT_RIGHTS_HI:ENT_RIGHTS_LO] == 4'h0) begin
      e[ENT_RIGHTS_LO + int'(index[1:0])] = 1'b1;
    end
    return e;
  endfunction

  // A request with this entry's generation, domain and rights
  function request_t entry_request(entry_t e, bit [47:0] address, bit [31:0] length);
    return make_request(take_tag(), entry_index(e), entry_generation(e), e[ENT_PD_HI:ENT_PD_LO],
                        e[ENT_RIGHTS_HI:ENT_RIGHTS_LO], address, length);
  endfunction

  // Zero length, one byte below the entry's region
  function request_t outside_request(entry_t e);
    return entry_request(e, e[ENT_START_HI:ENT_START_LO] - 48'd1, 32'd0);
  endfunction

  function command_t queue_command(bit [3:0] opcode, entry_t e);
    command_t c;
    c = new_command(opcode, e);
    command_queue.push_back(c);
    return c;
  endfunction

  function entry_t removal(entry_t e);
    entry_t r;
    r = '0;
    r[ENT_INDEX_HI:ENT_INDEX_LO] = entry_index(e);
    r[ENT_GEN_HI:ENT_GEN_LO] = entry_generation(e);
    return r;
  endfunction

  // Wait for every queued command; code and completion cycle of one of them
  task await_command(command_t c, output bit [3:0] code, output longint done, input int expect_code = 15);
    wait_commands();
    code = 4'hf;
    done = -1;
    foreach (completion_log[i]) begin
      if (completion_log[i].command == c) begin
        code = completion_log[i].code;
        done = completion_log[i].cycle;
      end
    end
    if (done < 0) begin
      fail($sformatf("command tag %h never completed", c[139:128]));
    end else if (expect_code != 15 && code != 4'(expect_code)) begin
      fail($sformatf("command opcode %0d index %h completed with %0d, the case expects %0d",
                     c[143:140], c[ENT_INDEX_HI:ENT_INDEX_LO], code, expect_code));
    end
  endtask

  task await_taken(command_t c);
    longint start;
    start = cycle;
    while (!(held && held_command == c)) begin
      @(core_tick);
      if (cycle - start > 20 * FRAME) begin
        fail("command not taken");
        return;
      end
    end
  endtask

  // Lookups of one entry on every lane in every open cycle until stopped, with
  // their responses recorded by acceptance cycle
  task watch_start(entry_t e, bit zero_length = 1'b0, bit zero_access = 1'b0);
    record_log.delete();
    record_start = LATENCY;
    record_active = 1'b1;
    fork
      begin
        background_running++;
        while (!background_stop) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (lane_queue[lane].size() == 0) begin
              request_t request;
              request = hit_request(e);
              if (zero_length) begin
                request[REQ_ADDR_HI:REQ_ADDR_LO] = e[ENT_START_HI:ENT_START_LO] - 48'd1;
                request[REQ_LEN_HI:REQ_LEN_LO] = '0;
              end
              if (zero_access) begin
                request[REQ_ACC_HI:REQ_ACC_LO] = 4'h0;
              end
              lane_queue[lane].push_back(request);
            end
          end
          @(core_tick);
        end
        background_running--;
      end
    join_none
  endtask

  // Every watched lookup accepted before the completion cycle must give the
  // old status and every later one the new. The completion cycle and the cycle
  // before the slot must each hold one lookup on every lane.
  task watch_finish(longint done, bit [3:0] old_status, bit [3:0] new_status);
    int in_completion;
    int ahead_of_slot;
    int wrong;
    core_cycles(3 * FRAME);
    stop_background();
    wait_lanes();
    record_active = 1'b0;
    in_completion = 0;
    ahead_of_slot = 0;
    wrong = 0;
    foreach (record_log[i]) begin
      longint accepted;
      bit [3:0] wanted;
      accepted = record_log[i].offset;
      wanted = (accepted < done) ? old_status : new_status;
      in_completion += int'(accepted == done);
      ahead_of_slot += int'(accepted == done - 2);
      if (record_log[i].response[3:0] != wanted) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: lookup accepted in cycle %0d (%0d from the completion) on lane %0d gives status %0d, expected %0d",
                         model_case, accepted, accepted - done, record_log[i].lane,
                         record_log[i].response[3:0], wanted));
        end
      end
    end
    if (in_completion != LANES || ahead_of_slot != LANES) begin
      fail($sformatf("%s: %0d lookups accepted in the completion cycle and %0d in the cycle before the slot, expected %0d each",
                     model_case, in_completion, ahead_of_slot, LANES));
    end
  endtask

  longint commit_land_cycle = -1;

  function int frame_of(longint c);
    return int'(((c - cycle) % FRAME + FRAME + frame) % FRAME);
  endfunction

  // Queue a commit's control write behind six idle words, at a ring tick from
  // which it lands in a core cycle of frame count first to last. The landing
  // cycle is estimated here and measured as the ring takes the write.
  task launch_commit(int first, int last, output longint land, output int id);
    forever begin
      longint land_ps;
      int land_frame;
      @(ring_tick);
      land_ps = now_ps() + 9 * ring_period_ps + ring_period_ps / 2;
      land = cycle + (land_ps - now_ps() + core_period_ps / 2) / core_period_ps;
      land_frame = frame_of(land);
      if (land_frame >= first && land_frame <= last) begin
        break;
      end
    end
    for (int i = 0; i < 6; i++) begin
      ring_queue.push_back('{1'b0, 32'd0, 0});
    end
    id = ring_frame({RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, RA_CONTROL}, 32'h1);
    commit_land_cycle = -1;
    fork
      begin
        do begin
          @(ring_tick);
        end while (!commit_flight);
        commit_land_cycle = cycle + (ring_period_ps / 2 + core_period_ps / 2) / core_period_ps;
      end
    join_none
  endtask

  task test_model();
    seed_set_t s;
    bit taken;

    bring_up();
    s = random_seed_set(8'd2);
    commit_seeds(s, taken);
    if (!taken) begin
      fail("commit into an empty table refused");
    end

    model_stash_at_completion(s);
    model_bucket_at_completion(s);
    model_drain_write_first(s);
    model_invalidate_clears_stuck(s);
    model_drain_before_full(s);
    model_commit_while_held(s);
    check_counters_quiet();
  endtask

  // Stash update at s+4: an insert that goes to the stash, looked up on every
  // lane in every open cycle around its slot
  task model_stash_at_completion(seed_set_t s);
    index_t trio [$];
    entry_t e;
    command_t c;
    bit [3:0] code;
    longint done;

    case_begin("stash_at_completion");
    trio = bucket_group(s, 3);
    insert(random_entry(trio[0]), CPL_INSERTED);
    insert(random_entry(trio[1]), CPL_INSERTED);
    e = hit_entry(trio[2]);
    watch_start(e);
    c = queue_command(OP_INSERT, e);
    await_command(c, code, done, CPL_STASHED);
    watch_finish(done, ST_NO_ENTRY, ST_SUCCESS);
    settle();
    check_all_keys();
    empty_table();
    settle();
    case_end();
  endtask

  // Bucket write and stash update at s+4: an insert into a free bucket, then
  // its invalidate, each watched around its slot
  task model_bucket_at_completion(seed_set_t s);
    index_t one [$];
    entry_t e;
    command_t c;
    bit [3:0] code;
    longint done;

    case_begin("bucket_at_completion");
    one = spread_indexes(s, 1, one);
    e = hit_entry(one[0]);
    watch_start(e);
    c = queue_command(OP_INSERT, e);
    await_command(c, code, done, CPL_INSERTED);
    watch_finish(done, ST_NO_ENTRY, ST_SUCCESS);
    watch_start(e);
    c = queue_command(OP_INVALIDATE, removal(e));
    await_command(c, code, done, CPL_INVALIDATED);
    watch_finish(done, ST_SUCCESS, ST_NO_ENTRY);
    settle();
    case_end();
  endtask

  // A command ahead of the drain write decided before it: the key that a
  // decided kick evicts is invalidated between the kick's read and its write.
  // Served in the wrong order, the kick puts the key back into the stash.
  task model_drain_write_first(seed_set_t s);
    index_t trio [$];
    entry_t victim;
    command_t c;
    bit [3:0] code;
    longint done;
    longint read_slot;

    case_begin("drain_write_first");
    trio = bucket_group(s, 3);
    insert(hit_entry(trio[0]), CPL_INSERTED);
    insert(hit_entry(trio[1]), CPL_INSERTED);
    insert(random_entry(trio[2]), CPL_STASHED);

    // The slot of the first kick's read
    read_slot = cycle;
    while (!(table_model.exact && table_model.drain_active && table_model.drain_write_next &&
             table_model.drain_kick)) begin
      @(core_tick);
      if (cycle - read_slot > 4 * FRAME) begin
        fail("model: no kick under way after the stash insert");
        break;
      end
    end
    read_slot = cycle;
    begin
      entry_t resident;
      int way;
      resident = table_model.stash_entry[table_model.drain_stash];
      way = table_model.drain_way;
      victim = table_model.way_entry[way][table_model.bucket(way, entry_index(resident))];
    end

    watch_start(victim);
    c = queue_command(OP_INVALIDATE, removal(victim));
    await_taken(c);
    if (held_cycle <= read_slot || held_cycle >= read_slot + FRAME) begin
      fail($sformatf("invalidate taken %0d cycles after the kick's read, not before its write",
                     held_cycle - read_slot));
    end
    await_command(c, code, done, CPL_INVALIDATED);
    watch_finish(done, ST_SUCCESS, ST_NO_ENTRY);
    settle();
    check_index(entry_index(victim));
    check_all_keys();
    empty_table();
    settle();
    case_end();
  endtask

  // An invalidate that clears no stuck marks: four stuck residents, the
  // occupant of one resident's way 1 bucket invalidated, and right behind it
  // an insert on two full buckets. Full would be wrong, since the resident now
  // has a free bucket.
  task model_invalidate_clears_stuck(seed_set_t s);
    index_t groups [4][$];
    index_t more [$];
    entry_t resident;
    entry_t occupant;
    entry_t fresh;
    command_t c;
    bit [3:0] code;
    longint done;

    case_begin("invalidate_clears_stuck");
    for (int g = 0; g < 4; g++) begin
      groups[g] = bucket_group(s, 3);
      insert(random_entry(groups[g][0]), CPL_INSERTED);
      insert(random_entry(groups[g][1]), CPL_INSERTED);
      insert(random_entry(groups[g][2]), CPL_STASHED);
      settle();
    end
    if (table_model.stuck_count() != STASH_ENTRIES) begin
      fail($sformatf("model: %0d stuck residents, the case needs %0d", table_model.stuck_count(), STASH_ENTRIES));
    end
    check_all_keys();

    resident = table_model.stash_entry[0];
    occupant = table_model.way_entry[1][table_model.bucket(1, entry_index(resident))];
    more = indexes_at(s, table_model.bucket(0, groups[1][0]), table_model.bucket(1, groups[1][0]), 4, more);
    if (more.size() < 4) begin
      fail("no fourth index on the bucket pair");
      return;
    end
    fresh = random_entry(more[3]);

    void'(queue_command(OP_INVALIDATE, removal(occupant)));
    c = queue_command(OP_INSERT, fresh);
    await_taken(c);
    if (table_model.stash_count() != STASH_ENTRIES || table_model.stuck_count() != 0 ||
        table_model.way_used[1][table_model.bucket(1, entry_index(resident))]) begin
      fail("model: the insert does not meet a full stash of unmarked residents, one with a free bucket");
    end
    await_command(c, code, done, CPL_STASHED);
    check_index(entry_index(fresh));
    check_index(entry_index(resident));
    settle();
    check_all_keys();
    empty_table();
    settle();
    case_end();
  endtask

  // Full without the drain of step 4: four residents that are not stuck fill
  // the stash, each able to move by one kick, and an insert on two full
  // buckets follows at once. The drain must make room for it.
  task model_drain_before_full(seed_set_t s);
    index_t pairs [4][$];
    index_t sides [4][$];
    entry_t fresh;
    command_t c;
    bit [3:0] code;
    longint done;

    case_begin("drain_before_full");

    // Per group: the side index on (a0, c1) takes a0, the first on (a0, a1)
    // takes a1, and the second goes to the stash; its kick into a0 moves the
    // side index on to c1
    for (int g = 0; g < 4; g++) begin
      do begin
        bit [8:0] a0;
        bit [8:0] a1;
        bit [8:0] c1;
        a0 = take_bucket(0);
        a1 = take_bucket(1);
        c1 = take_bucket(1);
        pairs[g].delete();
        sides[g].delete();
        pairs[g] = indexes_at(s, a0, a1, 3, pairs[g]);
        sides[g] = indexes_at(s, a0, c1, 1, sides[g]);
      end while (pairs[g].size() < 3 || sides[g].size() < 1);
      insert(random_entry(sides[g][0]), CPL_INSERTED);
      insert(random_entry(pairs[g][0]), CPL_INSERTED);
    end
    check_all_keys();

    for (int g = 0; g < 4; g++) begin
      issue(OP_INSERT, random_entry(pairs[g][1]));
    end
    fresh = random_entry(pairs[0][2]);
    c = queue_command(OP_INSERT, fresh);
    await_taken(c);
    if (table_model.stash_count() != STASH_ENTRIES || table_model.stuck_count() != 0) begin
      fail($sformatf("model: the insert meets %0d residents, %0d stuck; the case needs a full stash with none stuck",
                     table_model.stash_count(), table_model.stuck_count()));
    end
    await_command(c, code, done, CPL_STASHED);
    for (int i = completion_log.size() - 5; i < completion_log.size() - 1; i++) begin
      if (i >= 0 && completion_log[i].code != CPL_STASHED) begin
        fail($sformatf("resident insert completed with %0d, the case needs stashed", completion_log[i].code));
      end
    end
    check_index(entry_index(fresh));
    settle();
    check_all_keys();
    empty_table();
    settle();
    case_end();
  endtask

  // Commit while a command is held: an insert into the empty table, with the
  // commit request reaching the core first in the slot after the insert was
  // taken but before its read, then between its read and its write, and last
  // with the insert taken in the cycle just before the slot that decides
  task model_commit_while_held(seed_set_t s);
    seed_set_t target;
    bit [31:0] value;

    case_begin("commit_while_held");
    for (int step = 0; step < 3; step++) begin
      index_t one [$];
      entry_t e;
      command_t c;
      bit [3:0] code;
      longint done;
      longint land;
      longint take;
      int id;
      bit taken;

      // Other seeds at each step, so that a wrong take at the first does not
      // hide one at the second
      target = random_seed_set(8'(3 + step));
      write_shadow(target);
      ring_write(RA_STATUS, 32'h6);
      one = spread_indexes(s, 1, one);
      e = random_entry(one[0]);

      // Before the read: taken in frame cycle 12 or 13, after the engine has
      // chosen its next read, and the request lands 2 to 11 cycles ahead of it
      if (step == 0) begin
        launch_commit(2, 10, land, id);
        take = land + 12 - frame_of(land);
      end else if (step == 1) begin
        // Between read and write: taken in frame cycle 1 or 2, read in the
        // slot ahead of the landing, written in the slot after it
        launch_commit(1, 10, land, id);
        take = land - frame_of(land) - 1 - 14;
      end else begin
        // In frame cycle 14, so that the insert lands in the deciding slot
        launch_commit(2, 10, land, id);
        take = land + 14 - frame_of(land);
      end
      while (cycle + 1 < take) begin
        @(core_tick);
      end

      // An idle port is ready in every other cycle, so a take that falls on a
      // low cycle moves one on. After a slot with no completion since, an
      // idle port is ready in every even frame cycle, so frame cycle 14 is
      // always reached.
      if (mnt_cmd_ready === 1'b1) begin
        if (step == 2) begin
          fail("the case needs mnt_cmd_ready low in frame cycle 13");
        end
        take++;
        @(core_tick);
      end
      c = queue_command(OP_INSERT, e);
      await_taken(c);
      if (held_cycle != take) begin
        fail($sformatf("insert taken in cycle %0d, the case needs cycle %0d", held_cycle, take));
      end
      await_command(c, code, done, CPL_INSERTED);
      ring_wait(id);
      ring_result.delete(id);
      ring_result.delete(id + 1);
      ring_result_valid.delete(id);
      ring_result_valid.delete(id + 1);
      wait_commit(taken);
      if (commit_land_cycle < land - 1 || commit_land_cycle > land + 1) begin
        fail($sformatf("commit write landed in cycle %0d, the case planned %0d", commit_land_cycle, land));
      end
      if (taken) begin
        fail($sformatf("commit taken while an insert was held (taken in cycle %0d, completed in %0d, request landed in %0d)",
                       held_cycle, done, commit_land_cycle));
      end
      ring_read(RA_STATUS, value);
      if (value[2:0] != 3'b100) begin
        fail($sformatf("status %h after a commit refused for a held command", value));
      end
      check_index(entry_index(e));
      empty_table();
      verify_seeds(target);
    end
    case_end();
  endtask

  // ---------------------------------------------------------------------------
  // Zero-length requests: in and out of the region, with codes 1 to 4, on
  // keys in both ways and in the stash, and beside an invalidate of the key.
  // Requests with no access bit: against every earlier code, on keys in both
  // ways and in the stash, with and without maintenance, and beside an insert
  // and an invalidate of the key.

  request_t zero_cases [$];
  int       zero_total = 0;

  // A case for the next batch, held to the model first so that the case is
  // really the one intended
  function void zero_case(request_t request, bit [3:0] status);
    if (table_model.lookup(request) != status) begin
      fail($sformatf("zero_fields: case %0d gives status %0d in the model, not %0d", zero_total,
                     table_model.lookup(request), status));
    end
    zero_cases.push_back(request);
    zero_total++;
  endfunction

  // The batch back to back on every lane. Lane k starts k cases on, so that
  // the lanes carry different cases in every cycle.
  task zero_batch();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < zero_cases.size(); i++) begin
        request_t request;
        request = zero_cases[(i + lane) % zero_cases.size()];
        request[REQ_TAG_HI:REQ_TAG_LO] = take_tag();
        lane_queue[lane].push_back(request);
      end
    end
    wait_lanes();
    zero_cases.delete();
  endtask

  // Zero length outside the region with each fault ahead of the bounds check
  function void zero_faults(entry_t e);
    request_t request;
    bit [47:0] above;
    above = e[ENT_START_HI:ENT_START_LO] + 48'(e[ENT_LEN_HI:ENT_LEN_LO]) + 48'd1;
    request = entry_request(e, above, 32'd0);
    request[REQ_GEN_HI:REQ_GEN_LO] = ~entry_generation(e);
    zero_case(request, ST_WRONG_GEN);
    request = outside_request(e);
    request[REQ_PD_LO] = !request[REQ_PD_LO];
    zero_case(request, ST_WRONG_PD);
    request = entry_request(e, above, 32'd0);
    request[REQ_ACC_HI:REQ_ACC_LO] = ~e[ENT_RIGHTS_HI:ENT_RIGHTS_LO];
    zero_case(request, ST_NO_RIGHTS);
  endfunction

  // Zero-length lookups of the key in every open cycle while it is
  // invalidated. The model decides each response at acceptance, and the
  // ordering rule must hold: the entry answers up to the write slot and is
  // gone from the completion cycle on.
  task zero_invalidate(entry_t e, string name);
    command_t c;
    bit [3:0] code;
    bit [3:0] after;
    longint done;

    model_case = name;
    if (table_model.lookup(outside_request(e)) != ST_SUCCESS) begin
      fail($sformatf("%s: the model gives status %0d ahead of the invalidate, not %0d", name,
                     table_model.lookup(outside_request(e)), ST_SUCCESS));
    end
    watch_start(e, 1'b1);
    c = queue_command(OP_INVALIDATE, removal(e));
    await_command(c, code, done, CPL_INVALIDATED);
    after = table_model.lookup(outside_request(e));
    if (after != ST_NO_ENTRY) begin
      fail($sformatf("%s: the model gives status %0d after the invalidate, not %0d", name, after, ST_NO_ENTRY));
    end
    watch_finish(done, ST_SUCCESS, after);
  endtask

  // Every access value against the entry: inside its region, across each
  // end, and of zero length inside and outside
  function void zero_access_sweep(entry_t e);
    bit [47:0] start;
    bit [47:0] stop;
    bit [3:0] rights;
    bit flat;
    start = e[ENT_START_HI:ENT_START_LO];
    stop = start + 48'(e[ENT_LEN_HI:ENT_LEN_LO]);
    rights = e[ENT_RIGHTS_HI:ENT_RIGHTS_LO];
    flat = (e[ENT_LEN_HI:ENT_LEN_LO] == '0);
    for (int access = 0; access < 16; access++) begin
      request_t request [5];
      bit held;
      held = (access != 0) && ((4'(access) & ~rights) == 4'h0);
      request[0] = entry_request(e, start, flat ? 32'd1 : 32'(e[ENT_LEN_HI:ENT_LEN_LO]));
      request[1] = entry_request(e, start - 48'd1, 32'd1);
      request[2] = entry_request(e, stop, 32'd1);
      request[3] = entry_request(e, start + 48'(e[ENT_LEN_HI:ENT_LEN_LO] / 2), 32'd0);
      request[4] = entry_request(e, stop + 48'd1, 32'd0);
      for (int i = 0; i < 5; i++) begin
        request[i][REQ_ACC_HI:REQ_ACC_LO] = 4'(access);
      end
      zero_case(request[0], !held ? ST_NO_RIGHTS : flat ? ST_OUT_OF_BOUNDS : ST_SUCCESS);
      zero_case(request[1], held ? ST_OUT_OF_BOUNDS : ST_NO_RIGHTS);
      zero_case(request[2], held ? ST_OUT_OF_BOUNDS : ST_NO_RIGHTS);
      zero_case(request[3], held ? ST_SUCCESS : ST_NO_RIGHTS);
      zero_case(request[4], held ? ST_SUCCESS : ST_NO_RIGHTS);
    end
  endfunction

  // No access bit behind a wrong generation and a wrong domain, inside the
  // region and of zero length outside it
  function void zero_access_faults(entry_t e);
    request_t request;
    bit [47:0] above;
    above = e[ENT_START_HI:ENT_START_LO] + 48'(e[ENT_LEN_HI:ENT_LEN_LO]) + 48'd1;
    for (int i = 0; i < 2; i++) begin
      request = hit_request(e);
      if (i == 1) begin
        request[REQ_ADDR_HI:REQ_ADDR_LO] = above;
        request[REQ_LEN_HI:REQ_LEN_LO] = '0;
      end
      request[REQ_ACC_HI:REQ_ACC_LO] = 4'h0;
      request[REQ_GEN_HI:REQ_GEN_LO] = ~entry_generation(e);
      zero_case(request, ST_WRONG_GEN);
      request[REQ_GEN_HI:REQ_GEN_LO] = entry_generation(e);
      request[REQ_PD_LO] = !request[REQ_PD_LO];
      zero_case(request, ST_WRONG_PD);
    end
  endfunction

  // No access bit on an index that no entry has, inside and outside the
  // region of a key that it shares its buckets with
  function void zero_access_absent(entry_t e, index_t index);
    request_t request;
    for (int i = 0; i < 2; i++) begin
      request = hit_request(e);
      if (i == 1) begin
        request[REQ_ADDR_HI:REQ_ADDR_LO] = e[ENT_START_HI:ENT_START_LO] - 48'd1;
        request[REQ_LEN_HI:REQ_LEN_LO] = '0;
      end
      request[REQ_INDEX_HI:REQ_INDEX_LO] = index;
      request[REQ_ACC_HI:REQ_ACC_LO] = 4'h0;
      zero_case(request, ST_NO_ENTRY);
    end
  endfunction

  // The batch with its lane order and tags fixed, so that it can be played
  // twice with the same responses
  request_t zero_played [$];

  function void zero_freeze();
    zero_played.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < zero_cases.size(); i++) begin
        request_t request;
        request = zero_cases[(i + lane) % zero_cases.size()];
        request[REQ_TAG_HI:REQ_TAG_LO] = take_tag();
        zero_played.push_back(request);
      end
    end
    zero_cases.delete();
  endfunction

  // Play the fixed batch from frame cycle 0 and keep every response by its
  // cycle from the start
  task zero_play(output record_t log [$]);
    int n;
    n = zero_played.size() / LANES;
    frame_align(0);
    record_log.delete();
    record_start = cycle + 1;
    record_active = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < n; i++) begin
        lane_queue[lane].push_back(zero_played[lane * n + i]);
      end
    end
    wait_lanes();
    record_active = 1'b0;
    log = record_log;
  endtask

  // Lookups with no access bit in every open cycle while the key is inserted
  // and then invalidated: no entry up to the insert's completion, missing
  // rights from it on, and no entry again from the invalidate's completion
  task zero_access_watch(entry_t e);
    command_t c;
    bit [3:0] code;
    longint done;

    model_case = "zero_fields no-access insert";
    watch_start(e, 1'b0, 1'b1);
    c = queue_command(OP_INSERT, e);
    await_command(c, code, done, CPL_INSERTED);
    watch_finish(done, ST_NO_ENTRY, ST_NO_RIGHTS);

    model_case = "zero_fields no-access invalidate";
    watch_start(e, 1'b1, 1'b1);
    c = queue_command(OP_INVALIDATE, removal(e));
    await_command(c, code, done, CPL_INVALIDATED);
    watch_finish(done, ST_NO_RIGHTS, ST_NO_ENTRY);
  endtask

  task test_zero_fields();
    index_t spread [$];
    index_t group [$];
    entry_t e;
    entry_t flat;
    entry_t members [3];
    request_t request;
    bit [47:0] start;
    bit [47:0] stop;
    int resident;
    int in_way [2];
    index_t pool [$];
    index_t others [$];
    entry_t keys [3];
    bit [3:0] rights [3];
    record_t quiet [$];
    record_t busy [$];
    int played;
    int no_access;
    int differences;
    longint inserts;
    longint invalidates;
    longint stashed;
    longint completions;

    bring_up();
    spread = spread_indexes(table_model.seeds, 3, spread);

    // One region of 4 KiB
    start = 48'h0000_4000_0000;
    stop = start + 48'h1000;
    e = make_entry(spread[0], 8'h3a, 16'h0c51, 4'b0110, start, 27'h1000);
    insert(e, CPL_INSERTED);
    zero_case(entry_request(e, start - 48'd1, 32'd0), ST_SUCCESS);
    zero_case(entry_request(e, start - 48'd1, 32'd1), ST_OUT_OF_BOUNDS);
    zero_case(entry_request(e, 48'd0, 32'd0), ST_SUCCESS);
    zero_case(entry_request(e, stop + 48'd1, 32'd0), ST_SUCCESS);
    zero_case(entry_request(e, stop + 48'd1, 32'd1), ST_OUT_OF_BOUNDS);
    zero_case(entry_request(e, 48'hffff_ffff_ffff, 32'd0), ST_SUCCESS);
    zero_case(entry_request(e, stop, 32'd0), ST_SUCCESS);
    zero_case(entry_request(e, stop, 32'd1), ST_OUT_OF_BOUNDS);
    zero_case(entry_request(e, stop - 48'd1, 32'd1), ST_SUCCESS);
    zero_case(entry_request(e, start, 32'd0), ST_SUCCESS);
    zero_case(entry_request(e, start, 32'h8000_0000), ST_OUT_OF_BOUNDS);
    request = entry_request(e, 48'd0, 32'd0);
    request[REQ_INDEX_HI:REQ_INDEX_LO] = spread[1];
    zero_case(request, ST_NO_ENTRY);
    zero_faults(e);
    zero_batch();

    // A region of zero length
    flat = make_entry(spread[2], 8'h01, 16'h0002, 4'b1111, 48'h0000_0000_8000, 27'h0);
    insert(flat, CPL_INSERTED);
    zero_case(entry_request(flat, 48'h0000_0000_8000, 32'd0), ST_SUCCESS);
    zero_case(entry_request(flat, 48'h0000_0000_8001, 32'd0), ST_SUCCESS);
    zero_case(entry_request(flat, 48'h0000_0000_8000, 32'd1), ST_OUT_OF_BOUNDS);
    zero_case(entry_request(flat, 48'h0000_0000_7fff, 32'd1), ST_OUT_OF_BOUNDS);
    zero_batch();

    // Three keys on one bucket pair: both ways and a stuck stash resident
    group = bucket_group(table_model.seeds, 3);
    for (int i = 0; i < 3; i++) begin
      members[i] = make_entry(group[i], 8'(16 * i + 5), 16'(16'h0a00 + i), 4'b1001,
                              48'h0000_0001_0000 * (i + 1), 27'h100);
      insert(members[i], (i < 2) ? CPL_INSERTED : CPL_STASHED);
    end
    settle();
    resident = -1;
    in_way[0] = -1;
    in_way[1] = -1;
    for (int i = 0; i < 3; i++) begin
      int way;
      int position;
      if (table_model.find(group[i], way, position) == 2) begin
        resident = i;
      end else if (way >= 0) begin
        in_way[way] = i;
      end
    end
    if (resident < 0 || in_way[0] < 0 || in_way[1] < 0) begin
      fail("zero_fields: the case needs one key in each way and one in the stash");
      return;
    end
    for (int i = 0; i < 3; i++) begin
      bit [47:0] above;
      above = members[i][ENT_START_HI:ENT_START_LO] + 48'h101;
      zero_case(outside_request(members[i]), ST_SUCCESS);
      zero_case(entry_request(members[i], above, 32'd0), ST_SUCCESS);
      zero_case(entry_request(members[i], above - 48'd1, 32'd0), ST_SUCCESS);
      zero_case(entry_request(members[i], above - 48'd1, 32'd1), ST_OUT_OF_BOUNDS);
      zero_faults(members[i]);
    end
    begin
      index_t more [$];
      more = indexes_at(table_model.seeds, table_model.bucket(0, group[0]), table_model.bucket(1, group[0]), 4, more);
      if (more.size() < 4) begin
        fail("zero_fields: no fourth index on the bucket pair");
      end else begin
        request = outside_request(members[0]);
        request[REQ_INDEX_HI:REQ_INDEX_LO] = more[3];
        zero_case(request, ST_NO_ENTRY);
      end
    end
    zero_batch();

    // Invalidates in the frame of the lookups: the stash resident first, while
    // it is stuck, then a key in a way
    zero_invalidate(members[resident], "zero_fields stash invalidate");
    settle();
    zero_invalidate(members[in_way[0]], "zero_fields way invalidate");
    settle();
    $display("BENCH zero_fields: %0d zero-length cases on each of %0d lanes, and two invalidates watched in every open cycle",
             zero_total, LANES);

    // No access bit: three keys on one bucket pair, with no, some and every
    // right, in both ways and the stash. The buckets of the keys still in the
    // table are kept out of the draw.
    foreach (table_model.keys[index]) begin
      bucket_taken[0][table_model.bucket(0, index)] = 1'b1;
      bucket_taken[1][table_model.bucket(1, index)] = 1'b1;
    end
    group = bucket_group(table_model.seeds, 6);
    rights = '{4'b0000, 4'b1001, 4'b1111};
    for (int i = 0; i < 3; i++) begin
      keys[i] = make_entry(group[i], 8'(16 * i + 9), 16'(16'h0b00 + i), rights[i],
                           48'h0000_0010_0000 * (i + 1), 27'h1000);
      insert(keys[i], (i < 2) ? CPL_INSERTED : CPL_STASHED);
    end
    settle();
    resident = -1;
    in_way[0] = -1;
    in_way[1] = -1;
    for (int i = 0; i < 3; i++) begin
      int way;
      int position;
      if (table_model.find(group[i], way, position) == 2) begin
        resident = i;
      end else if (way >= 0) begin
        in_way[way] = i;
      end
    end
    if (resident < 0 || in_way[0] < 0 || in_way[1] < 0) begin
      fail("zero_fields: the no-access case needs one key in each way and one in the stash");
      return;
    end

    // Every earlier code with no access bit, next to every other access value
    zero_total = 0;
    for (int i = 0; i < 3; i++) begin
      zero_access_sweep(keys[i]);
      zero_access_faults(keys[i]);
    end
    zero_access_sweep(e);
    zero_access_sweep(flat);
    zero_access_faults(flat);
    zero_access_absent(keys[0], group[3]);
    zero_access_absent(e, spread[1]);
    played = zero_total;
    no_access = 0;
    foreach (zero_cases[i]) begin
      no_access += int'(zero_cases[i][REQ_ACC_HI:REQ_ACC_LO] == 4'h0);
    end

    // Played without maintenance, then with inserts, invalidates and stash
    // placements on the same bucket pair and elsewhere, with the same responses
    zero_freeze();
    zero_play(quiet);
    pool.push_back(group[4]);
    pool.push_back(group[5]);
    pool = spread_indexes(table_model.seeds, 4, pool);
    inserts = count_low[CNT_INSERT];
    invalidates = count_low[CNT_INVALIDATE];
    stashed = count_low[CNT_STASH];
    completions = completions_total;
    fork
      maintenance_thread(pool, 8);
    join_none
    zero_play(busy);
    stop_background();
    wait_commands();
    inserts = count_low[CNT_INSERT] - inserts;
    invalidates = count_low[CNT_INVALIDATE] - invalidates;
    stashed = count_low[CNT_STASH] - stashed;
    completions = completions_total - completions;
    differences = 0;
    for (int i = 0; i < quiet.size() || i < busy.size(); i++) begin
      if (i >= quiet.size() || i >= busy.size() || busy[i] != quiet[i]) begin
        differences++;
        if (differences <= 4 && i < quiet.size() && i < busy.size()) begin
          $display("BENCH zero_fields: response %0d: cycle %0d lane %0d data %h with maintenance, cycle %0d lane %0d data %h without",
                   i, busy[i].offset, busy[i].lane, busy[i].response, quiet[i].offset, quiet[i].lane,
                   quiet[i].response);
        end
      end
    end
    if (differences != 0 || quiet.size() != played * LANES) begin
      fail($sformatf("zero_fields: %0d of %0d access case responses differ with maintenance, %0d without it for %0d requests",
                     differences, busy.size(), quiet.size(), played * LANES));
    end
    if (inserts == 0 || invalidates == 0 || stashed == 0) begin
      fail("zero_fields: the maintenance pass lacks inserts, invalidates or stash placements");
    end
    settle();

    // Insert and invalidate under lookups with no access bit
    others = spread_indexes(table_model.seeds, 1, others);
    zero_access_watch(make_entry(others[0], 8'h6e, 16'h0d0d, 4'b1111, 48'h0000_0200_0000, 27'h40));
    settle();
    $display("BENCH zero_fields: %0d access cases (%0d with no access bit) on each of %0d lanes, played without and with maintenance (%0d commands: %0d inserts, %0d of them to the stash, %0d invalidates), and an insert and an invalidate watched in every open cycle",
             played, no_access, LANES, completions, inserts, stashed, invalidates);

    empty_table();
    check_counters_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // Cases added since release 3.0. Each runs after its test's own cases and
  // the summary, and draws only from then on, so the earlier part of every
  // run is unchanged. They print only lines that start with ADDED.

  task added_cases();
    longint start_cycle;
    longint start_accepted;
    longint start_completions;
    int start_errors;

    start_cycle = cycle;
    start_accepted = accepted_total;
    start_completions = completions_total;
    start_errors = errors;
    case (test_name)
      "reset": begin
        if (domain != "core") begin
          return;
        end
        reset_commit_status();
      end
      "table": table_bounds_subset();
      "model": model_step4_order();
      "zero_fields": zero_fields_stash_pass();
      default: return;
    endcase
    wait_lanes();
    wait_commands();
    $display("ADDED cycles %0d accepted %0d completions %0d errors %0d", cycle - start_cycle,
             accepted_total - start_accepted, completions_total - start_completions, errors - start_errors);
  endtask

  // DR-3 with a right left: since a request with no access bit is answered
  // missing rights, the case of test=table that overwrites a word of ones
  // with zeros stops ahead of the bounds check. Here every overwrite keeps
  // one right, and the requests ask for a subset of the rights held, so the
  // bounds check decides each status.
  int bounds_inside = 0;
  int bounds_outside = 0;

  task bounds_expect(request_t request, bit [3:0] status);
    bounds_inside += int'(status == ST_SUCCESS);
    bounds_outside += int'(status == ST_OUT_OF_BOUNDS);
    lookup_expect(request, status);
  endtask

  task table_bounds_subset();
    index_t spread [$];
    entry_t ones;
    entry_t zeros;
    index_t index;

    spread = spread_indexes(table_model.seeds, 1, spread);
    index = spread[0];

    // A word of ones: the region runs from 2^48 - 1 over 2^27 - 1 bytes
    ones = make_entry(index, 8'hff, 16'hffff, 4'hf, 48'hffff_ffff_ffff, 27'h7ff_ffff);
    insert(ones, CPL_INSERTED);
    bounds_expect(make_request(0, index, 8'hff, 16'hffff, 4'h4, 48'hffff_ffff_ffff, 32'h1), ST_SUCCESS);
    bounds_expect(make_request(0, index, 8'hff, 16'hffff, 4'h6, 48'hffff_ffff_ffff, 32'h07ff_ffff), ST_SUCCESS);
    bounds_expect(make_request(0, index, 8'hff, 16'hffff, 4'h4, 48'hffff_ffff_ffff, 32'h0800_0000), ST_OUT_OF_BOUNDS);
    bounds_expect(make_request(0, index, 8'hff, 16'hffff, 4'h4, 48'hffff_ffff_fffe, 32'h1), ST_OUT_OF_BOUNDS);
    bounds_expect(make_request(0, index, 8'hff, 16'hffff, 4'h4, 48'h0, 32'h1), ST_OUT_OF_BOUNDS);

    // Zeros but one right: start and length are zero, so only a request of
    // zero length is inside
    zeros = make_entry(index, 8'h00, 16'h0000, 4'h4, 48'h0, 27'h0);
    insert(zeros, CPL_UPDATED);
    bounds_expect(make_request(0, index, 8'h00, 16'h0000, 4'h4, 48'hffff_ffff_ffff, 32'h1), ST_OUT_OF_BOUNDS);
    bounds_expect(make_request(0, index, 8'h00, 16'h0000, 4'h4, 48'h0, 32'h1), ST_OUT_OF_BOUNDS);
    bounds_expect(make_request(0, index, 8'h00, 16'h0000, 4'h4, 48'h0, 32'h0), ST_SUCCESS);
    lookup_expect(make_request(0, index, 8'h00, 16'h0000, 4'h1, 48'h0, 32'h0), ST_NO_RIGHTS);
    lookup_expect(make_request(0, index, 8'hff, 16'h0000, 4'h4, 48'h0, 32'h0), ST_WRONG_GEN);
    lookup_expect(make_request(0, index, 8'h00, 16'hffff, 4'h4, 48'h0, 32'h0), ST_WRONG_PD);

    // Zeros with one right and one byte of length at address 0
    zeros = make_entry(index, 8'h00, 16'h0000, 4'h8, 48'h0, 27'h1);
    insert(zeros, CPL_UPDATED);
    bounds_expect(make_request(0, index, 8'h00, 16'h0000, 4'h8, 48'h0, 32'h1), ST_SUCCESS);
    bounds_expect(make_request(0, index, 8'h00, 16'h0000, 4'h8, 48'h0, 32'h2), ST_OUT_OF_BOUNDS);
    bounds_expect(make_request(0, index, 8'h00, 16'h0000, 4'h8, 48'h1, 32'h1), ST_OUT_OF_BOUNDS);
    bounds_expect(make_request(0, index, 8'h00, 16'h0000, 4'h8, 48'hffff_ffff_ffff, 32'h1), ST_OUT_OF_BOUNDS);
    lookup_expect(make_request(0, index, 8'h00, 16'h0000, 4'h4, 48'h0, 32'h1), ST_NO_RIGHTS);

    // Back to ones: every start and length bit set again
    insert(ones, CPL_UPDATED);
    bounds_expect(make_request(0, index, 8'hff, 16'hffff, 4'h1, 48'hffff_ffff_ffff, 32'h1), ST_SUCCESS);
    bounds_expect(make_request(0, index, 8'hff, 16'hffff, 4'h9, 48'h0, 32'h1), ST_OUT_OF_BOUNDS);
    bounds_expect(make_request(0, index, 8'hff, 16'hffff, 4'h1, 48'hffff_ffff_ffff, 32'h0800_0000), ST_OUT_OF_BOUNDS);

    invalidate(index, 8'hff, CPL_INVALIDATED);
    lookup_expect(make_request(0, index, 8'hff, 16'hffff, 4'h1, 48'hffff_ffff_ffff, 32'h1), ST_NO_ENTRY);
    check_counters_quiet();
    $display("ADDED table: a word of ones overwritten with zeros but one right, and back: %0d requests for a subset of the rights on each of %0d lanes, %0d in bounds and %0d out of bounds",
             bounds_inside + bounds_outside, LANES, bounds_inside, bounds_outside);
  endtask

  // A maintenance pass with many stash placements: under a kick bound of 3,
  // six bucket pairs of three keys each and four keys of their own, with
  // random inserts, invalidates and bad opcodes, while every lane looks the
  // keys up in every open cycle with every aim, zero length and no access bit
  // among them. The model decides every response, completion, kick and
  // drain, and the counters are read against it at the end.
  localparam int STASH_PASS_COMMANDS = 240;

  // Each command waits for the drain to go quiet, so that the model follows
  // every kick and drain. A key in the table is mostly invalidated, else
  // updated, and a key not in it inserted.
  task stash_pass_thread(index_t pool [$]);
    background_running++;
    while (!background_stop) begin
      index_t index;
      int choice;
      bit [3:0] code;
      while (!table_model.settled() && !background_stop) begin
        @(core_tick);
      end
      if (background_stop) begin
        break;
      end
      index = pool[random_below(pool.size())];
      choice = random_below(100);
      if (choice < 3) begin
        command(4'h0, random_entry(index), code, CPL_BAD_OPCODE);
      end else if (table_model.keys.exists(index) && choice < 45) begin
        invalidate(index, entry_generation(table_model.keys[index]), CPL_INVALIDATED);
      end else begin
        insert(random_entry(index));
      end
    end
    background_running--;
  endtask

  task zero_fields_stash_pass();
    seed_set_t s;
    bit taken;
    index_t pool [$];
    longint inserts;
    longint invalidates;
    longint stashed;
    longint fulls;
    longint kicks;
    longint drains;
    longint completions;
    longint zero_access;
    longint start;

    s = random_seed_set(8'd3);
    commit_seeds(s, taken);
    if (!taken) begin
      fail("zero_fields stash pass: commit into an empty table refused");
    end
    for (int g = 0; g < 6; g++) begin
      index_t group [$];
      group = bucket_group(s, 3);
      foreach (group[i]) begin
        pool.push_back(group[i]);
      end
    end
    pool = spread_indexes(s, 4, pool);

    inserts = count_low[CNT_INSERT];
    invalidates = count_low[CNT_INVALIDATE];
    stashed = count_low[CNT_STASH];
    fulls = count_low[CNT_FULL];
    kicks = count_low[CNT_KICK];
    drains = table_model.drains;
    completions = completions_total;
    zero_access = zero_access_total;
    start = cycle;

    traffic_pool = pool;
    traffic_on = 1'b1;
    fork
      stash_pass_thread(pool);
    join_none
    while (completions_total - completions < STASH_PASS_COMMANDS) begin
      @(core_tick);
      if (cycle - start > 100000) begin
        fail("zero_fields stash pass: commands not done after 100000 cycles");
        break;
      end
    end
    traffic_on = 1'b0;
    stop_background();
    wait_lanes();
    wait_commands();
    settle();
    check_all_keys();
    check_counters_quiet();

    inserts = count_low[CNT_INSERT] - inserts;
    invalidates = count_low[CNT_INVALIDATE] - invalidates;
    stashed = count_low[CNT_STASH] - stashed;
    fulls = count_low[CNT_FULL] - fulls;
    kicks = count_low[CNT_KICK] - kicks;
    drains = table_model.drains - drains;
    completions = completions_total - completions;
    zero_access = zero_access_total - zero_access;
    $display("ADDED zero_fields: stash pass of %0d commands under kick bound 3: %0d inserts, %0d of them to the stash, %0d full, %0d invalidates, %0d kicks, %0d drains; %0d responses with no access bit",
             completions, inserts, stashed, fulls, invalidates, kicks, drains, zero_access);
    if (stashed < 20 || kicks == 0 || drains == 0) begin
      fail("zero_fields stash pass: fewer than 20 stash placements, or no kick or drain");
    end
    empty_table();
    check_counters_quiet();
  endtask

  // Step 4 in order: an insert that meets a full stash with no resident
  // stuck keeps its command while the drain run of the lowest resident goes
  // to its end, and only then reads its buckets again. Built as in
  // drain_before_full, the run takes one kick and one placement, so the
  // insert takes seven slots from its first read: its read, two drain steps
  // of a read and a write each, its second read and its stash write. An
  // engine that reads the command again between drain steps completes a
  // frame or more later.
  task model_step4_order();
    index_t pairs [4][$];
    index_t sides [4][$];
    entry_t fresh;
    command_t c;
    bit [3:0] code;
    longint done;
    longint first_slot;
    longint expected;
    int take_frame;

    case_begin("step4_order");
    for (int g = 0; g < 4; g++) begin
      do begin
        bit [8:0] a0;
        bit [8:0] a1;
        bit [8:0] c1;
        a0 = take_bucket(0);
        a1 = take_bucket(1);
        c1 = take_bucket(1);
        pairs[g].delete();
        sides[g].delete();
        pairs[g] = indexes_at(table_model.seeds, a0, a1, 3, pairs[g]);
        sides[g] = indexes_at(table_model.seeds, a0, c1, 1, sides[g]);
      end while (pairs[g].size() < 3 || sides[g].size() < 1);
      insert(random_entry(sides[g][0]), CPL_INSERTED);
      insert(random_entry(pairs[g][0]), CPL_INSERTED);
    end

    // Back to back, so that the drain gets no slot before the insert's read
    for (int g = 0; g < 4; g++) begin
      issue(OP_INSERT, random_entry(pairs[g][1]));
    end
    fresh = random_entry(pairs[0][2]);
    c = queue_command(OP_INSERT, fresh);
    await_taken(c);
    take_frame = frame_of(held_cycle);
    if (table_model.stash_count() != STASH_ENTRIES || table_model.stuck_count() != 0 || table_model.drain_active ||
        !table_model.exact || take_frame > 9) begin
      fail($sformatf("step4_order: the insert meets %0d residents, %0d stuck, drain %0d, in frame cycle %0d; the case needs a full stash with none stuck, no drain and frame cycle 9 or earlier",
                     table_model.stash_count(), table_model.stuck_count(), table_model.drain_active, take_frame));
    end
    first_slot = held_cycle + (FRAME - 1 - take_frame);
    expected = first_slot + 6 * FRAME + 1;
    await_command(c, code, done, CPL_STASHED);
    if (done != expected) begin
      fail($sformatf("step4_order: the insert completed %0d cycles after its first slot, the drain run ahead of its second read gives %0d",
                     done - first_slot, expected - first_slot));
    end
    $display("ADDED model/step4_order: an insert under step 4 completed %0d cycles after its first slot, %0d expected",
             done - first_slot, expected - first_slot);
    check_index(entry_index(fresh));
    settle();
    check_all_keys();
    empty_table();
    settle();
    model_case = "";
    if (errors != model_case_errors) begin
      $display("ADDED model/step4_order FAIL");
    end else begin
      $display("ADDED model/step4_order PASS");
    end
  endtask

  // Commit status across a core reset just after the decision. A commit is
  // decided in a slot that the control write's landing cycle names, rst_n
  // falls 1 to 6 core cycles after the start of that slot for its minimum
  // length, and the ring reads the status back to back from before the
  // decision until the result shows. No read may show bit 0 clear before bit
  // 1 or 2 is set, and the result must show.
  //
  // Reads come only every third ring cycle, so each commit reads at its own
  // phase. Phases count from the first ring edge after the cycle that follows
  // the slot: the decision is registered at the end of the slot, and the
  // answer that crosses to the ring is registered from it a cycle later.
  localparam int STATUS_TRIALS = 12;
  localparam int STATUS_READ_LIMIT = 160;
  localparam int STATUS_SPAN = 12;

  // Status values read in each ring cycle from that edge on, one bit a
  // value: commits without a reset, then those answered before the reset's
  // table clear ended
  bit [15:0] status_seen [2][STATUS_SPAN];
  int status_bad_reads = 0;
  int status_reads = 0;
  int status_stay_max [2] = '{0, 0};
  int status_in_window = 0;
  int status_after_clear = 0;

  function longint cycle_start_ps(longint c);
    return c * core_period_ps - core_high_ps;
  endfunction

  // One commit into an empty table (taken) or beside one entry (refused).
  // With reset_cycles above 0, rst_n falls that many cycles and
  // reset_percent of a cycle after the start of the deciding slot.
  task status_commit(bit with_entry, int reset_cycles, int reset_percent, int phase, output string report);
    longint tick_ps;
    longint land_ps;
    longint land_cycle;
    longint slot;
    longint edge_ps;
    longint first_ps;
    longint fall_ps;
    int control;
    int pad;
    int pending [$];
    int reads;
    int stay;
    int kind;
    bit result_seen;
    bit cleared;
    bit dip;
    bit after_clear;
    string values;
    string shown;
    string planned;
    bit [15:0] seen [STATUS_SPAN];

    ring_write(RA_STATUS, 32'h6);
    wait_core_open();
    if (with_entry) begin
      insert(random_entry(random32()));
    end

    // Control write landing in frame cycles 0 to 10: the core sees it within
    // three cycles, so the slot of the same frame decides. Queued at a tick
    // with the ring idle, it lands three and a half ring cycles later.
    forever begin
      @(ring_tick);
      tick_ps = now_ps();
      land_ps = tick_ps + 3 * ring_period_ps + ring_period_ps / 2;
      land_cycle = (land_ps + core_high_ps) / core_period_ps;
      if (ring_queue.size() == 0 && frame_of(land_cycle) <= 10) begin
        break;
      end
    end
    slot = land_cycle + 15 - frame_of(land_cycle);
    edge_ps = ring_offset_ps + ((cycle_start_ps(slot + 2) - ring_offset_ps) / ring_period_ps + 1) * ring_period_ps;
    control = ring_frame({RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, RA_CONTROL}, 32'h1);

    // Status reads back to back, the first one as soon as the phase allows.
    // A read queued behind the control write samples the status in the ring
    // cycle that starts five and a half ring cycles after the tick.
    first_ps = tick_ps + 5 * ring_period_ps + ring_period_ps / 2;
    pad = int'(((edge_ps + phase * ring_period_ps - first_ps) / ring_period_ps % 3 + 3) % 3);
    repeat (pad) begin
      ring_queue.push_back('{1'b0, 32'd0, 0});
    end
    pending.push_back(ring_frame({RING_NODE_DEFAULT, 1'b0, 1'b0, 14'd0, RA_STATUS}, 32'hdead_beef));

    fall_ps = 0;
    dip = 1'b0;
    reads = 0;
    stay = 0;
    result_seen = 1'b0;
    cleared = 1'b0;
    after_clear = 1'b0;
    values = "";
    shown = "";
    kind = (reset_cycles > 0) ? 1 : 0;
    for (int offset = 0; offset < STATUS_SPAN; offset++) begin
      seen[offset] = '0;
    end
    fork
      begin
        if (reset_cycles > 0) begin
          while (cycle < slot + reset_cycles - 1) begin
            @(core_tick);
          end
          #((core_period_ps - core_high_ps + reset_percent * core_period_ps / 100) / 1000.0);
          step_clear_of_edges();
          fall_ps = now_ps();
          core_reset();
        end
      end
      begin
        while (cycle < slot + 1) begin
          @(core_tick);
        end
        dip = (dip_end == slot + 4);
      end
      begin
        while (pending.size() > 0) begin
          @(ring_tick);
          if (ring_result_valid.exists(pending[0] + 1)) begin
            int id;
            bit [31:0] value;
            longint offset;
            id = pending.pop_front();
            value = ring_result[id + 1];
            ring_result.delete(id);
            ring_result.delete(id + 1);
            ring_result_valid.delete(id);
            ring_result_valid.delete(id + 1);
            // The node read the status one and a half ring cycles before this tick
            offset = (now_ps() - ring_period_ps - ring_period_ps / 2 - edge_ps) / ring_period_ps;
            reads++;
            values = {values, $sformatf("%h", value[3:0])};
            if (!result_seen && value[2:1] != 2'b00) begin
              result_seen = 1'b1;
              after_clear = (reset_cycles > 0) && core_known && !core_resetting && table_open;
              shown = value[1] ? "T" : "R";
              if (after_clear) begin
                shown = value[1] ? "t" : "r";
              end
            end
            if (!result_seen && !value[0]) begin
              status_bad_reads++;
              fail($sformatf("status read %h in ring cycle %0d: no commit running and no result", value, offset));
            end
            if (result_seen && value[0]) begin
              stay++;
            end
            if (result_seen && !value[0]) begin
              cleared = 1'b1;
            end
            if (offset >= 0 && offset < STATUS_SPAN) begin
              seen[offset][value[3:0]] = 1'b1;
            end
          end
          if (!cleared && reads + pending.size() < STATUS_READ_LIMIT && ring_queue.size() < 3) begin
            pending.push_back(ring_frame({RING_NODE_DEFAULT, 1'b0, 1'b0, 14'd0, RA_STATUS}, 32'hdead_beef));
          end
        end
      end
    join
    status_reads += reads;
    ring_result.delete(control);
    ring_result.delete(control + 1);
    ring_result_valid.delete(control);
    ring_result_valid.delete(control + 1);

    // A commit whose answer the reset cut off before the ring saw it is
    // answered again after the clear, and taken, since the reset has emptied
    // the table
    planned = with_entry ? "R" : "T";
    if (after_clear) begin
      planned = "t";
    end
    if (!cleared) begin
      fail($sformatf("commit status still running or without a result after %0d reads", reads));
    end else if (shown != planned) begin
      fail($sformatf("commit %s planned, the status shows %s", with_entry ? "refused" : "taken", shown));
    end
    if (dip == with_entry) begin
      fail($sformatf("commit %s planned in the slot of cycle %0d, but mnt_cmd_ready %s after it",
                     with_entry ? "refused" : "taken", slot, dip ? "dipped" : "did not dip"));
    end
    if (!after_clear) begin
      for (int offset = 0; offset < STATUS_SPAN; offset++) begin
        status_seen[kind][offset] |= seen[offset];
      end
      if (stay > status_stay_max[kind]) begin
        status_stay_max[kind] = stay;
      end
    end
    status_after_clear += int'(after_clear);

    report = $sformatf("%s, ring edge %0.2f ns after the cycle after the slot, reads %s", shown,
                       (edge_ps - cycle_start_ps(slot + 2)) / 1000.0, values);
    if (reset_cycles > 0) begin
      real after;
      after = real'(fall_ps - cycle_start_ps(slot)) / real'(core_period_ps);
      status_in_window += int'(after >= 1.0 && after < 7.0);
      report = $sformatf("rst_n fell %0.2f cycles (%0.2f ns) after the slot start, %s", after,
                         (fall_ps - cycle_start_ps(slot)) / 1000.0, report);
    end
  endtask

  // Status values of each ring cycle from the edge on, '.' where none was read
  function string status_line(int kind);
    string line;
    line = "";
    for (int offset = 0; offset < STATUS_SPAN; offset++) begin
      string seen;
      seen = "";
      for (int value = 0; value < 16; value++) begin
        if (status_seen[kind][offset][value]) begin
          seen = {seen, $sformatf("%h", 4'(value))};
        end
      end
      if (seen == "") begin
        seen = ".";
      end
      line = {line, " ", seen};
    end
    return line;
  endfunction

  task reset_commit_status();
    string report;
    int start_errors;

    start_errors = errors;
    empty_table();

    // Without a reset, one commit at each read phase
    for (int phase = 0; phase < 3; phase++) begin
      status_commit(1'b0, 0, 0, phase, report);
      $display("ADDED reset/commit_status: no reset, reads from phase %0d: %s", phase, report);
    end

    // rst_n 1 to 6 cycles after the slot start, taken and refused, at three
    // sub-cycle offsets and each read phase
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      bit with_entry;
      int after;
      int percent;
      int phase;
      string outcome;
      with_entry = trial % 2;
      after = 1 + (trial / 2) % 6;
      percent = 20 + 30 * ((trial + trial / 6) % 3);
      phase = (trial / 2 + trial % 2) % 3;
      outcome = "taken";
      if (with_entry) begin
        outcome = "refused";
      end
      $display("ADDED reset/commit_status trial %0d: %s, rst_n %0d.%0d cycles after the slot start, reads from phase %0d",
               trial, outcome, after, percent / 10, phase);
      status_commit(with_entry, after, percent, phase, report);
      $display("ADDED reset/commit_status trial %0d: %s", trial, report);
    end
    wait_core_open();

    $display("ADDED reset/commit_status: %0d resets, %0d of them 1 to 6 core cycles after the slot start, %0d answered after the table clear; %0d status reads, %0d with bit 0 clear before bit 1 or 2",
             STATUS_TRIALS, status_in_window, status_after_clear, status_reads, status_bad_reads);
    $display("ADDED reset/commit_status: status by ring cycle from the edge, no reset:%s", status_line(0));
    $display("ADDED reset/commit_status: status by ring cycle from the edge, reset:%s", status_line(1));
    $display("ADDED reset/commit_status: bit 0 still set in at most %0d reads from the first with a result, %0d after a reset",
             status_stay_max[0], status_stay_max[1]);
    if (status_in_window != STATUS_TRIALS) begin
      fail("a reset of the commit status case fell outside 1 to 6 cycles after the slot start");
    end
    if (errors != start_errors) begin
      $display("ADDED reset/commit_status FAIL");
    end else begin
      $display("ADDED reset/commit_status PASS");
    end
  endtask
