`timescale 1ns/1ps
// Reference model of Kloof-KVP at its ports: key table, placement, drain and register ring
//
// Every call of a function is inlined by the bench's simulator, and the unrolled
// loops here would grow the bench to tens of megabytes of C++, so the larger
// functions carry a metacomment that keeps them out of line.
package kloof_model_pkg;

  import kloof_pkg::*;

  localparam int BUCKETS = 512;
  localparam int RING_REGISTERS = 256;
  localparam int DRAIN_MARGIN = 3;

  typedef bit [ENTRY_W-1:0] entry_t;
  typedef bit [INDEX_W-1:0] index_t;
  typedef bit [SEED_W-1:0] seed_t;
  typedef bit [REQ_W-1:0] request_t;
  typedef bit [CMD_W-1:0] command_t;

  // One commit: both ways' seed rows and the kick bound
  typedef struct packed {
    bit [7:0] kick_bound;
    seed_t    way1;
    seed_t    way0;
  } seed_set_t;

  function automatic seed_set_t reset_seed_set(); /*verilator no_inline_task*/
    seed_set_t s;
    s.way0 = SEED_RESET[SEED_W-1:0];
    s.way1 = SEED_RESET[2*SEED_W-1:SEED_W];
    s.kick_bound = KICK_BOUND_RESET;
    return s;
  endfunction

  // Field access
  function automatic index_t entry_index(entry_t e);
    return e[ENT_INDEX_HI:ENT_INDEX_LO];
  endfunction

  function automatic bit [7:0] entry_generation(entry_t e);
    return e[ENT_GEN_HI:ENT_GEN_LO];
  endfunction

  function automatic entry_t make_entry(index_t index, bit [7:0] generation, bit [15:0] domain,
                                        bit [3:0] rights, bit [47:0] start, bit [26:0] length); /*verilator no_inline_task*/
    entry_t e;
    e = '0;
    e[ENT_INDEX_HI:ENT_INDEX_LO] = index;
    e[ENT_GEN_HI:ENT_GEN_LO] = generation;
    e[ENT_PD_HI:ENT_PD_LO] = domain;
    e[ENT_RIGHTS_HI:ENT_RIGHTS_LO] = rights;
    e[ENT_VALID] = 1'b1;
    e[ENT_START_HI:ENT_START_LO] = start;
    e[ENT_LEN_HI:ENT_LEN_LO] = length;
    return e;
  endfunction

  function automatic request_t make_request(bit [27:0] tag, index_t index, bit [7:0] generation,
                                            bit [15:0] domain, bit [3:0] access,
                                            bit [47:0] address, bit [31:0] length); /*verilator no_inline_task*/
    request_t r;
    r[REQ_TAG_HI:REQ_TAG_LO] = tag;
    r[REQ_INDEX_HI:REQ_INDEX_LO] = index;
    r[REQ_GEN_HI:REQ_GEN_LO] = generation;
    r[REQ_PD_HI:REQ_PD_LO] = domain;
    r[REQ_ACC_HI:REQ_ACC_LO] = access;
    r[REQ_ADDR_HI:REQ_ADDR_LO] = address;
    r[REQ_LEN_HI:REQ_LEN_LO] = length;
    return r;
  endfunction

  function automatic command_t make_command(bit [3:0] opcode, bit [11:0] tag, entry_t e);
    return {opcode, tag, e};
  endfunction

  // H3 hash: bit j is the parity of the index under seed row j
  function automatic bit [BUCKET_W-1:0] h3(seed_t seed, index_t index); /*verilator no_inline_task*/
    bit [BUCKET_W-1:0] bucket;
    for (int row = 0; row < ROWS; row++) begin
      bucket[row] = ^(index & seed[INDEX_W*row +: INDEX_W]);
    end
    return bucket;
  endfunction

  // Index number k of those that hash to buckets b0 and b1, by elimination over GF(2);
  // returns 0 when no index or fewer than k+1 indexes map there
  function automatic bit solve_index(seed_set_t s, bit [8:0] b0, bit [8:0] b1, int unsigned k,
                                     output index_t index); /*verilator no_inline_task*/
    bit [INDEX_W:0] rows [18];
    int pivot [18];
    bit [INDEX_W-1:0] is_pivot;
    int rank;
    int free_bits;
    int bit_number;

    for (int r = 0; r < ROWS; r++) begin
      rows[r] = {b0[r], s.way0[INDEX_W*r +: INDEX_W]};
      rows[ROWS+r] = {b1[r], s.way1[INDEX_W*r +: INDEX_W]};
    end

    rank = 0;
    is_pivot = '0;
    for (int c = 0; c < INDEX_W; c++) begin
      int p;
      p = -1;
      for (int r = rank; r < 18; r++) begin
        if (p < 0 && rows[r][c]) begin
          p = r;
        end
      end
      if (p >= 0) begin
        bit [INDEX_W:0] t;
        t = rows[p];
        rows[p] = rows[rank];
        rows[rank] = t;
        for (int r = 0; r < 18; r++) begin
          if (r != rank && rows[r][c]) begin
            rows[r] = rows[r] ^ rows[rank];
          end
        end
        pivot[rank] = c;
        is_pivot[c] = 1'b1;
        rank++;
      end
    end

    index = '0;
    for (int r = rank; r < 18; r++) begin
      if (rows[r][INDEX_W]) begin
        return 0;
      end
    end

    free_bits = INDEX_W - rank;
    if (free_bits < 32 && k >= (32'd1 << free_bits)) begin
      return 0;
    end

    bit_number = 0;
    for (int c = 0; c < INDEX_W; c++) begin
      if (!is_pivot[c]) begin
        index[c] = (bit_number < 32) ? k[bit_number] : 1'b0;
        bit_number++;
      end
    end
    for (int r = 0; r < rank; r++) begin
      index[pivot[r]] = rows[r][INDEX_W] ^ (^(rows[r][INDEX_W-1:0] & ~is_pivot & index));
    end
    return 1;
  endfunction

  // Lookup status of a request against the entry that has its index
  function automatic bit [3:0] lookup_status(bit present, entry_t e, request_t r); /*verilator no_inline_task*/
    bit [END_W-1:0] request_end;
    bit [END_W-1:0] region_end;

    if (!present) begin
      return ST_NO_ENTRY;
    end
    if (e[ENT_GEN_HI:ENT_GEN_LO] != r[REQ_GEN_HI:REQ_GEN_LO]) begin
      return ST_WRONG_GEN;
    end
    if (e[ENT_PD_HI:ENT_PD_LO] != r[REQ_PD_HI:REQ_PD_LO]) begin
      return ST_WRONG_PD;
    end

    // No access bit counts as missing rights
    if (r[REQ_ACC_HI:REQ_ACC_LO] == 4'h0 || (r[REQ_ACC_HI:REQ_ACC_LO] & ~e[ENT_RIGHTS_HI:ENT_RIGHTS_LO]) != 4'h0) begin
      return ST_NO_RIGHTS;
    end

    // Zero length passes the bounds check
    if (r[REQ_LEN_HI:REQ_LEN_LO] == 32'd0) begin
      return ST_SUCCESS;
    end

    request_end = {1'b0, r[REQ_ADDR_HI:REQ_ADDR_LO]} + {17'd0, r[REQ_LEN_HI:REQ_LEN_LO]};
    region_end = {1'b0, e[ENT_START_HI:ENT_START_LO]} + {22'd0, e[ENT_LEN_HI:ENT_LEN_LO]};
    if (r[REQ_ADDR_HI:REQ_ADDR_LO] < e[ENT_START_HI:ENT_START_LO] || request_end > region_end) begin
      return ST_OUT_OF_BOUNDS;
    end
    return ST_SUCCESS;
  endfunction

  // Key table: the logical map that lookups see, and the placement that the engine keeps.
  // The placement is exact while the drain's progress is known; otherwise completion codes
  // are checked by class only until the table is empty again.
  class kloof_table_model;

    seed_set_t seeds;
    bit seeds_known;

    entry_t keys [index_t];

    entry_t way_entry [2][BUCKETS];
    bit     way_used [2][BUCKETS];
    entry_t stash_entry [STASH_ENTRIES];
    bit     stash_used [STASH_ENTRIES];
    bit     stuck [STASH_ENTRIES];

    bit exact;
    longint kicks;
    bit kicks_known;
    longint drains;

    // Drain in progress
    bit drain_active;
    int drain_stash;
    int drain_kicks;
    int drain_last_way;
    bit drain_write_next;
    int drain_way;
    bit drain_kick;
    bit drain_touched;
    int quiet_slots;

    function new();
      reset();
    endfunction

    function void clear_placement(); /*verilator no_inline_task*/
      for (int w = 0; w < 2; w++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          way_entry[w][b] = '0;
          way_used[w][b] = 1'b0;
        end
      end
      for (int s = 0; s < STASH_ENTRIES; s++) begin
        stash_entry[s] = '0;
        stash_used[s] = 1'b0;
        stuck[s] = 1'b0;
      end
      drain_active = 1'b0;
      drain_stash = 0;
      drain_kicks = 0;
      drain_last_way = -1;
      drain_write_next = 1'b0;
      drain_way = 0;
      drain_kick = 1'b0;
      drain_touched = 1'b0;
      quiet_slots = DRAIN_MARGIN;
    endfunction

    // Core reset: empty table, reset seeds, counters of the model cleared
    function void reset(); /*verilator no_inline_task*/
      seeds = reset_seed_set();
      seeds_known = 1'b1;
      keys.delete();
      clear_placement();
      exact = 1'b1;
      kicks = 0;
      kicks_known = 1'b1;
      drains = 0;
    endfunction

    function void commit(seed_set_t s);
      seeds = s;
      seeds_known = 1'b1;
      if (keys.num() == 0) begin
        clear_placement();
        exact = 1'b1;
      end else begin
        exact = 1'b0;
      end
    endfunction

    function void forget_seeds();
      seeds_known = 1'b0;
      exact = 1'b0;
    endfunction

    function int bound();
      return (seeds.kick_bound == 8'd0) ? 1 : int'(seeds.kick_bound);
    endfunction

    function bit [8:0] bucket(int way, index_t index); /*verilator no_inline_task*/
      return h3(way == 0 ? seeds.way0 : seeds.way1, index);
    endfunction

    function bit [3:0] lookup(request_t r); /*verilator no_inline_task*/
      index_t index;
      index = r[REQ_INDEX_HI:REQ_INDEX_LO];
      if (keys.exists(index)) begin
        return lookup_status(1'b1, keys[index], r);
      end
      return lookup_status(1'b0, '0, r);
    endfunction

    function int lowest_unstuck(); /*verilator no_inline_task*/
      for (int s = 0; s < STASH_ENTRIES; s++) begin
        if (stash_used[s] && !stuck[s]) begin
          return s;
        end
      end
      return -1;
    endfunction

    function int stash_count(); /*verilator no_inline_task*/
      int n;
      n = 0;
      for (int s = 0; s < STASH_ENTRIES; s++) begin
        n += int'(stash_used[s]);
      end
      return n;
    endfunction

    function int stuck_count(); /*verilator no_inline_task*/
      int n;
      n = 0;
      for (int s = 0; s < STASH_ENTRIES; s++) begin
        n += int'(stash_used[s] && stuck[s]);
      end
      return n;
    endfunction

    // Where an index is placed: 0 absent, 1 in way 'way' at 'position', 2 in stash entry 'position'
    function int find(index_t index, output int way, output int position); /*verilator no_inline_task*/
      for (int w = 0; w < 2; w++) begin
        bit [8:0] b;
        b = bucket(w, index);
        if (way_used[w][b] && entry_index(way_entry[w][b]) == index) begin
          way = w;
          position = int'(b);
          return 1;
        end
      end
      for (int s = 0; s < STASH_ENTRIES; s++) begin
        if (stash_used[s] && entry_index(stash_entry[s]) == index) begin
          way = -1;
          position = s;
          return 2;
        end
      end
      way = -1;
      position = -1;
      return 0;
    endfunction

    // One drain run on a stash entry, to placement or stuck, all at once
    function void drain_run(int s); /*verilator no_inline_task*/
      int kick_count;
      int last_way;
      kick_count = 0;
      last_way = -1;
      forever begin
        entry_t current;
        bit [8:0] b0;
        bit [8:0] b1;
        current = stash_entry[s];
        b0 = bucket(0, entry_index(current));
        b1 = bucket(1, entry_index(current));
        if (!way_used[0][b0]) begin
          way_entry[0][b0] = current;
          way_used[0][b0] = 1'b1;
          stash_used[s] = 1'b0;
          stash_entry[s] = '0;
          drains++;
          return;
        end
        if (!way_used[1][b1]) begin
          way_entry[1][b1] = current;
          way_used[1][b1] = 1'b1;
          stash_used[s] = 1'b0;
          stash_entry[s] = '0;
          drains++;
          return;
        end
        if (kick_count >= bound()) begin
          stuck[s] = 1'b1;
          return;
        end
        begin
          int w;
          bit [8:0] b;
          w = (kick_count == 0) ? 0 : 1 - last_way;
          b = (w == 0) ? b0 : b1;
          stash_entry[s] = way_entry[w][b];
          way_entry[w][b] = current;
          last_way = w;
          kick_count++;
          kicks++;
        end
      end
    endfunction

    // Insert with the placement rules; returns the completion code
    function bit [3:0] insert_exact(entry_t e); /*verilator no_inline_task*/
      index_t index;
      bit [8:0] b0;
      bit [8:0] b1;
      int way;
      int position;
      int where;

      e[ENT_VALID] = 1'b1;
      index = entry_index(e);
      b0 = bucket(0, index);
      b1 = bucket(1, index);

      forever begin
        where = find(index, way, position);
        if (where == 1) begin
          way_entry[way][position] = e;
          return CPL_UPDATED;
        end
        if (where == 2) begin
          stash_entry[position] = e;
          return CPL_UPDATED;
        end
        if (!way_used[0][b0]) begin
          way_entry[0][b0] = e;
          way_used[0][b0] = 1'b1;
          return CPL_INSERTED;
        end
        if (!way_used[1][b1]) begin
          way_entry[1][b1] = e;
          way_used[1][b1] = 1'b1;
          return CPL_INSERTED;
        end
        for (int s = 0; s < STASH_ENTRIES; s++) begin
          if (!stash_used[s]) begin
            stash_entry[s] = e;
            stash_used[s] = 1'b1;
            stuck[s] = 1'b0;
            return CPL_STASHED;
          end
        end
        if (lowest_unstuck() < 0) begin
          return CPL_FULL;
        end
        drain_run(lowest_unstuck());
      end
    endfunction

    function bit [3:0] invalidate_exact(index_t index, bit [7:0] generation); /*verilator no_inline_task*/
      int way;
      int position;
      int where;
      where = find(index, way, position);
      if (where == 1 && entry_generation(way_entry[way][position]) == generation) begin
        way_entry[way][position] = '0;
        way_used[way][position] = 1'b0;
      end else if (where == 2 && entry_generation(stash_entry[position]) == generation) begin
        stash_entry[position] = '0;
        stash_used[position] = 1'b0;
        if (drain_active && drain_stash == position) begin
          drain_active = 1'b0;
        end
      end else begin
        return CPL_NOT_FOUND;
      end
      for (int s = 0; s < STASH_ENTRIES; s++) begin
        stuck[s] = 1'b0;
      end
      return CPL_INVALIDATED;
    endfunction

    // A command has been taken; late means close enough to the next slot that
    // the engine may already have given that slot to the drain
    function void command_taken(bit late); /*verilator no_inline_task*/
      bit work;
      work = drain_active || lowest_unstuck() >= 0;
      if (!exact) begin
        return;
      end
      if ((drain_touched && (work || quiet_slots < DRAIN_MARGIN)) || (late && work)) begin
        exact = 1'b0;
        kicks_known = 1'b0;
      end
      drain_active = 1'b0;
      drain_touched = 1'b0;
    endfunction

    // One slot: the drain steps when the engine holds no command
    function void slot(bit busy); /*verilator no_inline_task*/
      if (busy || !exact) begin
        return;
      end
      if (!drain_active) begin
        int s;
        s = lowest_unstuck();
        if (s < 0) begin
          if (quiet_slots < DRAIN_MARGIN) begin
            quiet_slots++;
          end
          if (quiet_slots >= DRAIN_MARGIN) begin
            drain_touched = 1'b0;
          end
          return;
        end
        drain_active = 1'b1;
        drain_stash = s;
        drain_kicks = 0;
        drain_last_way = -1;
        drain_write_next = 1'b0;
      end
      drain_touched = 1'b1;
      quiet_slots = 0;

      if (!drain_write_next) begin
        entry_t current;
        bit [8:0] b0;
        bit [8:0] b1;
        current = stash_entry[drain_stash];
        b0 = bucket(0, entry_index(current));
        b1 = bucket(1, entry_index(current));
        if (!way_used[0][b0]) begin
          drain_way = 0;
          drain_kick = 1'b0;
        end else if (!way_used[1][b1]) begin
          drain_way = 1;
          drain_kick = 1'b0;
        end else if (drain_kicks < bound()) begin
          drain_way = (drain_kicks == 0) ? 0 : 1 - drain_last_way;
          drain_kick = 1'b1;
        end else begin
          stuck[drain_stash] = 1'b1;
          drain_active = 1'b0;
          return;
        end
        drain_write_next = 1'b1;
      end else begin
        entry_t current;
        bit [8:0] b;
        current = stash_entry[drain_stash];
        b = bucket(drain_way, entry_index(current));
        if (drain_kick) begin
          stash_entry[drain_stash] = way_entry[drain_way][b];
          way_entry[drain_way][b] = current;
          drain_last_way = drain_way;
          drain_kicks++;
          kicks++;
        end else begin
          way_entry[drain_way][b] = current;
          way_used[drain_way][b] = 1'b1;
          stash_entry[drain_stash] = '0;
          stash_used[drain_stash] = 1'b0;
          drain_active = 1'b0;
          drains++;
        end
        drain_write_next = 1'b0;
      end
    endfunction

    // No drain work is left and the margin has passed
    function bit settled();
      return !exact || (!drain_active && lowest_unstuck() < 0 && quiet_slots >= DRAIN_MARGIN);
    endfunction

    // A completion: checks the observed code and follows it.
    // Returns 1 when the code is right; expected is the model's code.
    function bit complete(command_t command, bit [3:0] observed, output bit [3:0] expected); /*verilator no_inline_task*/
      bit [3:0] opcode;
      entry_t e;
      index_t index;
      bit ok;

      opcode = command[CMD_W-1:CMD_W-4];
      e = command[ENTRY_W-1:0];
      index = entry_index(e);
      ok = 1'b1;

      if (opcode == OP_INSERT) begin
        if (exact) begin
          expected = insert_exact(e);
          ok = (observed == expected);
        end else if (keys.exists(index)) begin
          expected = CPL_UPDATED;
          ok = (observed == expected);
        end else begin
          expected = observed;
          ok = (observed == CPL_INSERTED || observed == CPL_STASHED || observed == CPL_FULL);
          if (!ok) begin
            expected = CPL_INSERTED;
          end
        end
        if (observed == CPL_INSERTED || observed == CPL_UPDATED || observed == CPL_STASHED) begin
          e[ENT_VALID] = 1'b1;
          keys[index] = e;
        end
      end else if (opcode == OP_INVALIDATE) begin
        if (keys.exists(index) && entry_generation(keys[index]) == entry_generation(e)) begin
          expected = CPL_INVALIDATED;
        end else begin
          expected = CPL_NOT_FOUND;
        end
        if (exact) begin
          void'(invalidate_exact(index, entry_generation(e)));
        end
        ok = (observed == expected);
        if (observed == CPL_INVALIDATED) begin
          keys.delete(index);
        end
      end else begin
        expected = CPL_BAD_OPCODE;
        ok = (observed == expected);
      end

      if (!ok) begin
        exact = 1'b0;
        kicks_known = 1'b0;
      end
      if (keys.num() == 0) begin
        clear_placement();
        exact = seeds_known;
      end
      return ok;
    endfunction

  endclass

  // Register ring node: frame decoding, shadow registers and status
  class kloof_ring_model;

    bit [23:0] shadow_seed [18];
    bit [7:0]  shadow_bound;
    bit        status_taken;
    bit        status_refused;
    int        snapshot_state;
    bit        commit_running;
    bit        result_taken;
    bit        result_refused;
    seed_set_t commit_copy;

    bit        seen_idle;
    int        position;
    bit        ours;
    bit [31:0] header;

    function new();
      reset();
    endfunction

    function void reset(); /*verilator no_inline_task*/
      seed_set_t s;
      s = reset_seed_set();
      for (int r = 0; r < ROWS; r++) begin
        shadow_seed[r] = s.way0[INDEX_W*r +: INDEX_W];
        shadow_seed[ROWS+r] = s.way1[INDEX_W*r +: INDEX_W];
      end
      shadow_bound = KICK_BOUND_RESET;
      status_taken = 1'b0;
      status_refused = 1'b0;
      snapshot_state = 0;
      commit_running = 1'b0;
      result_taken = 1'b0;
      result_refused = 1'b0;
      commit_copy = s;
      seen_idle = 1'b0;
      position = 0;
      ours = 1'b0;
      header = '0;
    endfunction

    function seed_set_t shadow_set();
      seed_set_t s;
      for (int r = 0; r < ROWS; r++) begin
        s.way0[INDEX_W*r +: INDEX_W] = shadow_seed[r];
        s.way1[INDEX_W*r +: INDEX_W] = shadow_seed[ROWS+r];
      end
      s.kick_bound = shadow_bound;
      return s;
    endfunction

    // Value of a register as the model knows it, with the bits it cannot know
    function void read(bit [7:0] address, int counters, output bit [31:0] value,
                       output bit [31:0] unknown, output int counter); /*verilator no_inline_task*/
      value = '0;
      unknown = '0;
      counter = -1;
      if (address <= RA_SEED_LAST) begin
        value = {8'd0, shadow_seed[address]};
      end else if (address == RA_KICK_BOUND) begin
        value = {24'd0, shadow_bound};
      end else if (address == RA_STATUS) begin
        value = {28'd0, snapshot_state == 2, status_refused, status_taken, commit_running};
        if (commit_running) begin
          unknown[0] = 1'b1;
          unknown[1] = !status_taken;
          unknown[2] = !status_refused;
        end
        unknown[3] = (snapshot_state == 1);
      end else if (address == RA_INFO) begin
        value = {16'd0, 8'(counters), 4'd0, 4'(counters / 3 - 2)};
      end else if (address >= RA_COUNTER_FIRST && int'(address) < int'(RA_COUNTER_FIRST) + counters) begin
        counter = int'(address) - int'(RA_COUNTER_FIRST);
        unknown = '1;
      end
    endfunction

    // What a status read shows settles the commit and snapshot state
    function void observe_status(bit [31:0] value); /*verilator no_inline_task*/
      if (commit_running && !value[0]) begin
        commit_running = 1'b0;
        result_taken = value[1] && !status_taken;
        result_refused = value[2] && !status_refused;
        status_taken = value[1];
        status_refused = value[2];
      end
      if (snapshot_state == 1 && value[3]) begin
        snapshot_state = 2;
      end
    endfunction

    // Register write at the end of a data cycle; returns 1 when it starts a commit
    function bit write(bit [7:0] address, bit [31:0] data); /*verilator no_inline_task*/
      if (address <= RA_SEED_LAST) begin
        shadow_seed[address] = data[23:0];
      end else if (address == RA_KICK_BOUND) begin
        shadow_bound = data[7:0];
      end else if (address == RA_CONTROL) begin
        if (data[0] && !commit_running) begin
          commit_running = 1'b1;
          commit_copy = shadow_set();
          return 1;
        end
      end else if (address == RA_STATUS) begin
        if (data[1]) begin
          status_taken = 1'b0;
        end
        if (data[2]) begin
          status_refused = 1'b0;
        end
      end
      return 0;
    endfunction

    // One ring cycle. in_* is the word at the input in a cycle whose reset state is rst;
    // out_* is what the node must send in the next cycle. A read's data word comes back
    // as read_address with is_read set, for the caller to fill in.
    function void step(bit rst, bit in_valid, bit [31:0] in_data,
                       output bit out_valid, output bit [31:0] out_data,
                       output bit is_read, output bit [7:0] read_address,
                       output bit started_commit); /*verilator no_inline_task*/
      out_valid = 1'b0;
      out_data = '0;
      is_read = 1'b0;
      read_address = '0;
      started_commit = 1'b0;

      if (rst) begin
        reset();
        return;
      end
      if (snapshot_state == 0) begin
        snapshot_state = 1;
      end

      if (!in_valid) begin
        seen_idle = 1'b1;
        position = 0;
        ours = 1'b0;
        return;
      end

      out_valid = 1'b1;
      out_data = in_data;
      if (position < 3) begin
        position++;
      end
      if (!seen_idle) begin
        return;
      end

      if (position == 1) begin
        header = in_data;
        ours = (in_data[31:24] == RING_NODE_DEFAULT) && !in_data[22];
        if (ours) begin
          out_data[22] = 1'b1;
        end
      end else if (position == 2 && ours) begin
        if (header[23]) begin
          started_commit = write(header[7:0], in_data);
        end else begin
          is_read = 1'b1;
          read_address = header[7:0];
        end
      end
    endfunction

  endclass

endpackage
