`timescale 1ns/1ps
// Random numbers, stimulus and index construction for the Kloof-KVP testbench

// Lane count of the design under test, which its design description gives
`ifndef KLOOF_LANES
`define KLOOF_LANES 5
`endif

package kloof_bench_pkg;

  import kloof_pkg::*;
  import kloof_model_pkg::*;

  typedef index_t index_list_t [$];

  // The bench's own random numbers, so that every simulator draws the same,
  // and the stimulus and indexes built from them
  class kloof_stimulus;

    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed | 64'h1;
    endfunction

    function bit [31:0] next32(); /*verilator no_inline_task*/
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned n); /*verilator no_inline_task*/
      return (n == 0) ? 0 : next32() % n;
    endfunction

    function bit [47:0] next48(); /*verilator no_inline_task*/
      return {next32(), next32()} & 48'hffff_ffff_ffff;
    endfunction


    // One draw a statement (Simulator differences, in the testbench module)
    function entry_t random_entry(index_t index); /*verilator no_inline_task*/
      bit [7:0] generation;
      bit [15:0] domain;
      bit [3:0] rights;
      bit [47:0] start;
      bit [26:0] length;
      generation = next32();
      domain = next32();
      rights = next32();
      start = next48();
      length = next32();
      return make_entry(index, generation, domain, rights, start, length);
    endfunction

    function seed_set_t random_seed_set(bit [7:0] kick_bound); /*verilator no_inline_task*/
      seed_set_t s;
      for (int r = 0; r < ROWS; r++) begin
        s.way0[INDEX_W*r +: INDEX_W] = next32();
        s.way1[INDEX_W*r +: INDEX_W] = next32();
      end
      s.kick_bound = kick_bound;
      return s;
    endfunction

    // A request for an index with a random aim: success, a fault of each kind,
    // a case at the region's bounds, one of zero length, or one with no access
    // bit. The model gives the status, not the aim.
    function request_t lookup_request(kloof_table_model model, bit [27:0] tag,
                                                index_t index, int aim); /*verilator no_inline_task*/
      entry_t e;
      bit [7:0] generation;
      bit [15:0] domain;
      bit [3:0] access;
      bit [47:0] start;
      bit [26:0] length;
      bit [47:0] address;
      bit [31:0] size;
      request_t request;

      if (!model.keys.exists(index)) begin
        generation = next32();
        domain = next32();
        access = next32();
        address = next48();
        size = next32();
        request = make_request(tag, index, generation, domain, access, address, size);
        if (aim == 7 || aim == 8) begin
          request[REQ_LEN_HI:REQ_LEN_LO] = '0;
        end
        if (aim == 9) begin
          request[REQ_ACC_HI:REQ_ACC_LO] = '0;
        end
        return request;
      end

      e = model.keys[index];
      generation = e[ENT_GEN_HI:ENT_GEN_LO];
      domain = e[ENT_PD_HI:ENT_PD_LO];
      access = e[ENT_RIGHTS_HI:ENT_RIGHTS_LO] & 4'(next32());
      start = e[ENT_START_HI:ENT_START_LO];
      length = e[ENT_LEN_HI:ENT_LEN_LO];
      size = below(32'(length) + 1);
      address = start + 48'(below(32'(length) - size + 1));

      // No access bit is aim 9's case, so the other aims ask for some right
      if (access == 4'h0) begin
        access = e[ENT_RIGHTS_HI:ENT_RIGHTS_LO];
      end

      case (aim)
        1: generation = generation ^ (8'd1 << below(8));
        2: domain = domain ^ (16'd1 << below(16));
        3: access = access | ~e[ENT_RIGHTS_HI:ENT_RIGHTS_LO];
        4: address = start - 48'd1 - 48'(below(4));
        5: address = start + 48'(length) - 48'(size) + 48'd1;
        6: begin
          address = start + 48'(length);
          size = below(2);
        end
        7: begin
          size = 0;
          if (below(2) == 0) begin
            address = start - 48'd1 - 48'(below(4));
          end else begin
            address = start + 48'(length) + 48'd1 + 48'(below(4));
          end
        end
        8: begin
          size = 0;
          address = next48();
          case (below(4))
            0: generation = generation ^ (8'd1 << below(8));
            1: domain = domain ^ (16'd1 << below(16));
            2: access = access | ~e[ENT_RIGHTS_HI:ENT_RIGHTS_LO];
            default: ;
          endcase
        end
        9: begin
          access = 4'h0;
          case (below(5))
            0: address = start + 48'(length) - 48'(size) + 48'd1;
            1: address = start - 48'd1 - 48'(below(4));
            2: begin
              size = 0;
              address = next48();
            end
            3: generation = generation ^ (8'd1 << below(8));
            default: ;
          endcase
        end
        default: ;
      endcase
      return make_request(tag, index, generation, domain, access, address, size);
    endfunction

    // Up to n indexes that share the bucket pair (b0, b1), appended to list
    function index_list_t indexes_at(seed_set_t s, bit [8:0] b0, bit [8:0] b1, int n,
                                               index_list_t list); /*verilator no_inline_task*/
      int found;
      found = 0;
      for (int k = 0; found < n && k < 64; k++) begin
        index_t index;
        if (solve_index(s, b0, b1, k, index)) begin
          list.push_back(index);
          found++;
        end
      end
      return list;
    endfunction

    // n indexes appended to list, each absent from the model's table and in a
    // way-0 bucket that neither the list nor the model's table uses
    function index_list_t spread_indexes(kloof_table_model model, seed_set_t s,
                                                   int n, index_list_t list); /*verilator no_inline_task*/
      bit used [BUCKETS];
      for (int b = 0; b < BUCKETS; b++) begin
        used[b] = 1'b0;
      end
      foreach (list[i]) begin
        used[h3(s.way0, list[i])] = 1'b1;
      end
      while (n > 0) begin
        index_t index;
        index = next32();
        if (!used[h3(s.way0, index)] && !model.keys.exists(index) &&
          !(model.exact && model.seeds == s && model.way_used[0][h3(s.way0, index)])) begin
          used[h3(s.way0, index)] = 1'b1;
          list.push_back(index);
          n--;
        end
      end
      return list;
    endfunction

    // A pool of indexes that never needs the stash: each way-1 bucket is used
    // once, and each way-0 bucket once, but for 'pairs' pairs that share one
    function index_list_t safe_pool(seed_set_t s, int singles, int pairs,
                                              index_list_t pool); /*verilator no_inline_task*/
      bit used0 [BUCKETS];
      bit used1 [BUCKETS];
      for (int b = 0; b < BUCKETS; b++) begin
        used0[b] = 1'b0;
        used1[b] = 1'b0;
      end
      while (singles + pairs > 0) begin
        index_t index;
        index_t partner;
        bit [8:0] b0;
        bit [8:0] b1;
        bit [8:0] p1;
        index = next32();
        b0 = h3(s.way0, index);
        b1 = h3(s.way1, index);
        p1 = next32();
        if (used0[b0] || used1[b1]) begin
          continue;
        end
        if (singles > 0) begin
          used0[b0] = 1'b1;
          used1[b1] = 1'b1;
          pool.push_back(index);
          singles--;
        end else if (p1 != b1 && !used1[p1] && solve_index(s, b0, p1, 0, partner) && partner != index) begin
          used0[b0] = 1'b1;
          used1[b1] = 1'b1;
          used1[p1] = 1'b1;
          pool.push_back(index);
          pool.push_back(partner);
          pairs--;
        end
      end
      return pool;
    endfunction

    // True when the third of three inserts into an empty table goes to the stash
    function bit third_stashed(seed_set_t s, index_list_t trio); /*verilator no_inline_task*/
      kloof_table_model scratch;
      bit [3:0] code;
      scratch = new();
      scratch.commit(s);
      code = CPL_INSERTED;
      foreach (trio[i]) begin
        code = scratch.insert_exact(make_entry(trio[i], 8'd0, 16'd0, 4'd0, 48'd0, 27'd0));
      end
      return code == CPL_STASHED;
    endfunction

    // Three indexes on one bucket pair under seeds a, whose third insert does not
    // go to the stash under seeds b; empty when no such three are found
    function index_list_t colliding_trio(seed_set_t a, seed_set_t b); /*verilator no_inline_task*/
      index_list_t none;
      for (int attempt = 0; attempt < 2000; attempt++) begin
        index_list_t trio;
        bit [8:0] b0;
        bit [8:0] b1;
        int k [3];
        b0 = next32();
        b1 = next32();
        k[0] = below(64);
        k[1] = (k[0] + 1 + below(63)) % 64;
        k[2] = below(64);
        if (k[2] == k[0] || k[2] == k[1]) begin
          continue;
        end
        for (int i = 0; i < 3; i++) begin
          index_t index;
          if (solve_index(a, b0, b1, k[i], index)) begin
            trio.push_back(index);
          end
        end
        if (trio.size() == 3 && !third_stashed(b, trio)) begin
          return trio;
        end
      end
      return none;
    endfunction

  endclass

  localparam int LANES = `KLOOF_LANES;

  // Under Verilator, push_back, pop_front and delete through a variable index
  // into an array of queues whose size is not a power of two act on a copy,
  // so the lane queues are sized up to one
  localparam int LANE_QUEUES = 1 << $clog2(LANES);
  localparam int COUNTERS = 3 * LANES + 6;
  localparam int HISTORY = 1024;
  localparam int LATE_LIMIT = 12;
  localparam int CLEAR_MIN = 256;
  localparam int CLEAR_MAX = 260;
  localparam real CORE_RESET_NS = 24.5;
  localparam real RING_RESET_NS = 64.5;

  // Counter numbers
  localparam int CNT_ACCEPT = 0;
  localparam int CNT_SUCCESS = LANES;
  localparam int CNT_FAULT = 2 * LANES;
  localparam int CNT_IGNORED = 3 * LANES;
  localparam int CNT_INSERT = 3 * LANES + 1;
  localparam int CNT_INVALIDATE = 3 * LANES + 2;
  localparam int CNT_KICK = 3 * LANES + 3;
  localparam int CNT_STASH = 3 * LANES + 4;
  localparam int CNT_FULL = 3 * LANES + 5;
  localparam longint UNBOUNDED = 64'h0000_7fff_ffff_ffff;

  // The testbench: monitors of every port, the reference model beside the
  // design, stimulus helpers and the test sequences. The module around the
  // design copies the ports in and out at every falling clock edge.
  class kloof_bench;

    // Run settings
    string test_name = "workload";
    string domain = "core";
    int unsigned seed = 1;
    real core_period_ns = 0.7407;
    real ring_period_ns = 4.0;
    longint core_period_ps = 741;
    longint core_high_ps = 370;
    longint ring_period_ps = 4000;
    longint ring_offset_ps = 1130;
    int errors = 0;
    int max_latency = 0;
    bit finished = 1'b0;

    // Design ports as the module last copied them
    logic [LANES-1:0]         lane_slot_open;
    logic [LANES-1:0]         lane_rsp_valid;
    logic [RSP_W*LANES-1:0]   lane_rsp_data;
    logic                     mnt_cmd_ready;
    logic                     mnt_cpl_valid;
    logic [CPL_W-1:0]         mnt_cpl_data;
    logic                     ring_out_valid;
    logic [RING_W-1:0]        ring_out_data;
    logic [LANES-1:0]         lane_req_valid = '0;
    logic [REQ_W*LANES-1:0]   lane_req_data = '0;
    logic                     mnt_cmd_valid = 1'b0;
    logic [CMD_W-1:0]         mnt_cmd_data = '0;
    logic                     ring_in_valid = 1'b0;
    logic [RING_W-1:0]        ring_in_data = '0;
    logic                     rst_n = 1'b0;
    logic                     ring_rst_n = 1'b0;
    event                     reset_request;

    // The module's copies of both reset synchronizers
    bit core_sync1 = 1'b1;
    bit core_sync2 = 1'b1;
    bit ring_sync1 = 1'b1;
    bit ring_sync2 = 1'b1;

    function new();
      clear_history();
      for (int b = 0; b < BUCKETS; b++) begin
        bucket_taken[0][b] = 1'b0;
        bucket_taken[1][b] = 1'b0;
      end
    endfunction

    // Reporting

    function void fail(string message);
      errors++;
      $error("[%0t] %s", $realtime, message);
    endfunction

    // Random numbers

    kloof_stimulus stimulus = new(64'h9e3779b97f4a7c15);

    function bit [31:0] random32();
      return stimulus.next32();
    endfunction

    function int unsigned random_below(int unsigned n);
      return stimulus.below(n);
    endfunction

    function bit [8:0] random_bucket();
      return stimulus.next32();
    endfunction

    // Buckets that a test builds its groups on, each drawn once in a run so
    // that no two groups share one
    bit bucket_taken [2][BUCKETS];

    function bit [8:0] take_bucket(int way);
      bit [8:0] b;
      do begin
        b = stimulus.next32();
      end while (bucket_taken[way][b]);
      bucket_taken[way][b] = 1'b1;
      return b;
    endfunction

    // n indexes on one bucket pair of their own. Seeds of rank below 18 leave
    // some pairs with no index, so pairs are drawn until one has enough.
    function index_list_t bucket_group(seed_set_t s, int n);
      index_list_t list;
      do begin
        bit [8:0] b0;
        bit [8:0] b1;
        b0 = take_bucket(0);
        b1 = take_bucket(1);
        list.delete();
        list = indexes_at(s, b0, b1, n, list);
      end while (list.size() < n);
      return list;
    endfunction

    // Five indexes on four buckets of their own, a0 and d0 in way 0, a1 and c1
    // in way 1: one each on (a0, a1), (a0, c1), (d0, a1) and (d0, c1), and a
    // fifth on (a0, a1), so that one of them can never be placed
    function index_list_t bucket_square(seed_set_t s);
      index_list_t k;
      do begin
        bit [8:0] a0;
        bit [8:0] a1;
        bit [8:0] c1;
        bit [8:0] d0;
        a0 = take_bucket(0);
        d0 = take_bucket(0);
        a1 = take_bucket(1);
        c1 = take_bucket(1);
        k.delete();
        k = indexes_at(s, a0, a1, 2, k);
        k = indexes_at(s, a0, c1, 1, k);
        k = indexes_at(s, d0, a1, 1, k);
        k = indexes_at(s, d0, c1, 1, k);
      end while (k.size() < 5);
      return {k[0], k[2], k[3], k[4], k[1]};
    endfunction

    // The time goes through a variable because Verilator cuts $realtime to
    // whole nanoseconds inside a longer expression
    function longint now_ps();
      real now_ns;
      now_ns = $realtime;
      return longint'(now_ns * 1000.0);
    endfunction

    // True when a time lies within 30 ps of a rising edge of either clock
    function bit near_edge(longint t);
      longint core_phase;
      longint ring_phase;
      core_phase = (t - (core_period_ps - core_high_ps)) % core_period_ps;
      if (core_phase < 0) begin
        core_phase += core_period_ps;
      end
      ring_phase = (t - ring_offset_ps) % ring_period_ps;
      if (ring_phase < 0) begin
        ring_phase += ring_period_ps;
      end
      return core_phase < 30 || core_phase > core_period_ps - 30 ||
             ring_phase < 30 || ring_phase > ring_period_ps - 30;
    endfunction

    // Move to a time clear of every rising edge, so that the bench's view of a
    // reset synchronizer is exactly the design's
    task step_clear_of_edges();
      while (near_edge(now_ps())) begin
        #0.011;
      end
    endtask

    // ---------------------------------------------------------------------------
    // Core side state

    kloof_table_model table_model = new();

    event core_tick;
    longint cycle = 0;

    // Core reset as the synchronizer delivers it
    bit core_rst_prev = 1'b0;
    bit core_known = 1'b0;
    bit core_resetting = 1'b0;
    longint reset_seen_cycle = 0;
    longint reset_end_cycle = 0;

    int frame = 0;
    bit table_open = 1'b0;
    bit ready_open = 1'b0;

    // Lanes
    typedef struct {
      longint    cycle;
      bit [31:0] response;
      bit        optional;
      bit        zero_access;
    } expect_t;

    request_t lane_queue [LANE_QUEUES][$];
    expect_t  expect_queue [LANE_QUEUES][$];
    longint accepted_total = 0;
    longint responses_total = 0;
    longint zero_access_total = 0;

    // Scheduled stimulus: one word a cycle, driven whatever the slot says
    typedef struct {
      bit [LANES-1:0] valid;
      request_t       request [LANES];
    } schedule_t;

    schedule_t schedule [$];
    bit        schedule_active = 1'b0;

    // Responses recorded for the timing comparison
    typedef struct {
      longint    offset;
      int        lane;
      bit [31:0] response;
    } record_t;

    record_t record_log [$];
    bit      record_active = 1'b0;
    longint  record_start = 0;

    // Random traffic
    bit       traffic_on = 1'b0;
    index_t   traffic_pool [$];
    int       traffic_absent_pct = 15;

    // Maintenance
    command_t command_queue [$];
    bit       held = 1'b0;
    bit       held_optional = 1'b0;
    command_t held_command = '0;
    longint   held_cycle = 0;
    bit       ready_prev = 1'b0;
    longint   dip_end = -1;
    bit [11:0] next_command_tag = 12'd1;

    typedef struct {
      command_t  command;
      bit [3:0]  code;
      longint    cycle;
    } completion_t;

    completion_t completion_log [$];
    longint      completions_total = 0;

    // Counters: lower and upper bound of every count, and their history by cycle
    longint count_low [COUNTERS];
    longint count_high [COUNTERS];
    longint history_low [HISTORY][COUNTERS];
    longint history_high [HISTORY][COUNTERS];
    bit     history_reset [HISTORY];
    int     snapshot_window = 280;
    bit     kick_flight = 1'b0;

    // Seed commits seen from the core side
    bit        commit_flight = 1'b0;
    bit        commit_dip_seen = 1'b0;
    bit        commit_hidden = 1'b0;
    longint    commit_possible_until = -1;
    seed_set_t commit_copy;
    longint    commit_dips = 0;
    event      commit_started;

    function void clear_history();
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        history_reset[h] = 1'b1;
        for (int c = 0; c < COUNTERS; c++) begin
          history_low[h][c] = 0;
          history_high[h][c] = 0;
        end
      end
      commit_copy = reset_seed_set();
    endfunction

    function void count_event(int number, bit certain);
      count_high[number]++;
      if (certain) begin
        count_low[number]++;
      end
    endfunction

    function bit [31:0] lane_response(int lane);
      return lane_rsp_data[RSP_W*lane +: RSP_W];
    endfunction

    // ---------------------------------------------------------------------------
    // Core cycle: check the outputs of this cycle, then drive its inputs

    function void core_reset_begins();
      // Responses due two cycles on meet the reset; the next two may still leave
      for (int lane = 0; lane < LANES; lane++) begin
        expect_t kept [$];
        for (int i = 0; i < expect_queue[lane].size(); i++) begin
          longint due;
          due = expect_queue[lane][i].cycle + LATENCY;
          if (due < cycle + 2) begin
            expect_t e;
            e = expect_queue[lane][i];
            e.optional = e.optional || (due >= cycle);
            kept.push_back(e);
          end
        end
        expect_queue[lane] = kept;
      end
      if (held) begin
        held_optional = 1'b1;
      end
    endfunction

    function void core_reset_acts();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_queue[lane].delete();
      end
      held = 1'b0;
      held_optional = 1'b0;
      kick_flight = 1'b0;
      ready_prev = 1'b0;
      dip_end = -1;
      table_model.reset();
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
      end
      commit_dip_seen = 1'b0;
      if (commit_flight) begin
        commit_hidden = 1'b1;
      end
    endfunction

    function void check_completion();
      bit [3:0] code;
      bit [3:0] expected;
      bit [11:0] tag;
      bit ok;
      longint kicks_start;

      if (!mnt_cpl_valid) begin
        if (mnt_cpl_data !== '0) begin
          fail($sformatf("mnt_cpl_data is %h while mnt_cpl_valid is low", mnt_cpl_data));
        end
        return;
      end
      if (mnt_cpl_valid !== 1'b1) begin
        fail("mnt_cpl_valid is unknown");
        return;
      end

      code = mnt_cpl_data[3:0];
      tag = mnt_cpl_data[15:4];
      if (!held) begin
        fail($sformatf("completion %h with no command held", mnt_cpl_data));
        return;
      end
      if (tag != held_command[139:128]) begin
        fail($sformatf("completion tag %h, the command held has tag %h", tag, held_command[139:128]));
      end

      kicks_start = table_model.kicks;
      ok = table_model.complete(held_command, code, expected);
      if (!ok) begin
        fail($sformatf("command %h (opcode %0d, index %h) completed with %0d, expected %0d",
                       held_command[139:128], held_command[143:140],
                       held_command[ENT_INDEX_HI:ENT_INDEX_LO], code, expected));
      end
      if (table_model.kicks > kicks_start) begin
        for (longint k = kicks_start; k < table_model.kicks; k++) begin
          count_event(CNT_KICK, 1'b1);
        end
      end

      case (code)
        CPL_INSERTED, CPL_UPDATED, CPL_STASHED, CPL_INVALIDATED: begin
          if (frame != 0) begin
            fail($sformatf("completion %0d that changes the table in frame cycle %0d, not the cycle after the slot",
                           code, frame));
          end
        end
        CPL_BAD_OPCODE: begin
          if (cycle - held_cycle != 3) begin
            fail($sformatf("bad opcode completed %0d cycles after it was taken, not 3", cycle - held_cycle));
          end
        end
        CPL_NOT_FOUND: begin
          if (cycle - held_cycle > 3 * FRAME) begin
            fail($sformatf("not found completed %0d cycles after it was taken", cycle - held_cycle));
          end
        end
        default: ;
      endcase

      if (code == CPL_INSERTED || code == CPL_UPDATED || code == CPL_STASHED) begin
        count_event(CNT_INSERT, 1'b1);
      end
      if (code == CPL_INVALIDATED) begin
        count_event(CNT_INVALIDATE, 1'b1);
      end
      if (code == CPL_STASHED) begin
        count_event(CNT_STASH, 1'b1);
      end
      if (code == CPL_FULL) begin
        count_event(CNT_FULL, 1'b1);
      end

      completion_log.push_back('{held_command, code, cycle});
      completions_total++;
      held = 1'b0;
      held_optional = 1'b0;
      kick_flight = 1'b0;
    endfunction

    function void check_responses();
      for (int lane = 0; lane < LANES; lane++) begin
        bit [31:0] data;
        data = lane_response(lane);

        while (expect_queue[lane].size() > 0 &&
               expect_queue[lane][0].cycle + LATE_LIMIT < cycle) begin
          if (!expect_queue[lane][0].optional) begin
            fail($sformatf("lane %0d: no response to the request accepted in cycle %0d (tag %h)",
                           lane, expect_queue[lane][0].cycle, expect_queue[lane][0].response[31:4]));
            // A lost response counts as later than the limit in the latency figure
            if (max_latency < LATE_LIMIT + 1) begin
              max_latency = LATE_LIMIT + 1;
            end
          end
          void'(expect_queue[lane].pop_front());
        end
        while (expect_queue[lane].size() > 0 && expect_queue[lane][0].optional &&
               expect_queue[lane][0].cycle + LATENCY < cycle) begin
          void'(expect_queue[lane].pop_front());
        end

        if (lane_rsp_valid[lane] !== 1'b1) begin
          if (lane_rsp_valid[lane] !== 1'b0) begin
            fail($sformatf("lane %0d: lane_rsp_valid is unknown", lane));
          end else if (data !== '0) begin
            fail($sformatf("lane %0d: response data %h while lane_rsp_valid is low", lane, data));
          end
          continue;
        end

        if (expect_queue[lane].size() == 0) begin
          fail($sformatf("lane %0d: response %h with no request outstanding", lane, data));
          continue;
        end

        begin
          expect_t e;
          int latency;
          e = expect_queue[lane].pop_front();
          latency = int'(cycle - e.cycle);
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency != LATENCY) begin
            fail($sformatf("lane %0d: response after %0d cycles, the specification says %0d",
                           lane, latency, LATENCY));
          end
          if (data !== e.response) begin
            fail($sformatf("lane %0d: response %h (tag %h status %0d), expected %h (tag %h status %0d), accepted in cycle %0d",
                           lane, data, data[31:4], data[3:0], e.response, e.response[31:4], e.response[3:0],
                           e.cycle));
          end
          if (data[3:0] > 4'd5) begin
            fail($sformatf("lane %0d: status code %0d is never returned", lane, data[3:0]));
          end

          // No access bit, checked apart from the model
          if (e.zero_access) begin
            zero_access_total++;
            if (data[3:0] == ST_SUCCESS || data[3:0] == ST_OUT_OF_BOUNDS) begin
              fail($sformatf("lane %0d: request with no access bit answered status %0d, accepted in cycle %0d",
                             lane, data[3:0], e.cycle));
            end
          end
          count_event((data[3:0] == ST_SUCCESS) ? CNT_SUCCESS + lane : CNT_FAULT + lane, 1'b1);
          responses_total++;
          if (record_active) begin
            record_log.push_back('{cycle - record_start, lane, data});
          end
        end
      end
    endfunction

    function void check_open_and_ready(bit regs_reset);
      bit open;
      bit due;
      bit in_dip;

      if (lane_slot_open !== '0 && lane_slot_open !== '1) begin
        fail($sformatf("lanes disagree on lane_slot_open: %b", lane_slot_open));
      end
      open = (lane_slot_open === '1);

      if (regs_reset) begin
        if (lane_slot_open !== '0) begin
          fail("lane_slot_open is high while the core is in reset");
        end
        if (mnt_cmd_ready !== 1'b0) begin
          fail("mnt_cmd_ready is high while the core is in reset");
        end
        ready_prev = 1'b0;
        return;
      end

      if (!table_open) begin
        if (open) begin
          if (frame == 15) begin
            fail("lanes open in a slot");
          end
          if (cycle - reset_end_cycle < CLEAR_MIN || cycle - reset_end_cycle > CLEAR_MAX) begin
            fail($sformatf("lanes open %0d cycles after the reset ended, the table clear takes %0d to %0d",
                           cycle - reset_end_cycle, CLEAR_MIN, CLEAR_MAX));
          end
          table_open = 1'b1;
        end else if (lane_slot_open !== '0) begin
          fail("lane_slot_open is unknown during the table clear");
        end else if (cycle - reset_end_cycle == CLEAR_MAX + 1) begin
          fail("lanes still closed after the table clear");
        end
      end else if (open != (frame != 15)) begin
        fail($sformatf("lane_slot_open is %0d in frame cycle %0d", open, frame));
      end

      // mnt_cmd_ready is predicted in every cycle: high exactly when the lanes
      // are open, it was low in the cycle before, no command is outstanding
      // and no taken commit holds it low
      if (mnt_cmd_ready !== 1'b0 && mnt_cmd_ready !== 1'b1) begin
        fail("mnt_cmd_ready is unknown");
        ready_prev = 1'b0;
        return;
      end
      due = open && !ready_prev && !held;
      in_dip = cycle <= dip_end;

      // A low in the cycle after a slot in which ready was due is a taken commit
      if (due && !in_dip && !mnt_cmd_ready && frame == 0) begin
        if (!commit_flight && cycle > commit_possible_until) begin
          fail("mnt_cmd_ready dropped after a slot with no commit under way");
        end
        if (table_model.keys.num() != 0) begin
          fail($sformatf("seed commit taken while the table holds %0d entries", table_model.keys.num()));
        end
        if (commit_dip_seen) begin
          fail("a second seed commit taken for one request");
        end
        commit_dip_seen = 1'b1;
        commit_dips++;
        table_model.commit(commit_copy);
        dip_end = cycle + 3;
        in_dip = 1'b1;
      end

      if (mnt_cmd_ready != (due && !in_dip)) begin
        fail($sformatf("mnt_cmd_ready is %0d in frame cycle %0d, expected %0d (lanes open %0d, ready before %0d, command outstanding %0d, after a taken commit %0d)",
                       mnt_cmd_ready, frame, due && !in_dip, open, ready_prev, held, in_dip));
      end
      if (mnt_cmd_ready) begin
        ready_open = 1'b1;
      end
      ready_prev = mnt_cmd_ready;
    endfunction

    function request_t traffic_request(int lane);
      index_t index;
      if (traffic_pool.size() == 0 || random_below(100) < traffic_absent_pct) begin
        index = random32();
      end else begin
        index = traffic_pool[random_below(traffic_pool.size())];
      end
      return request_for(index, random_below(10));
    endfunction

    function void drive_lanes();
      for (int lane = 0; lane < LANES; lane++) begin
        bit valid;
        request_t request;
        bit from_queue;
        valid = 1'b0;
        request = '0;
        from_queue = 1'b0;

        if (schedule_active) begin
          if (schedule.size() > 0) begin
            valid = schedule[0].valid[lane];
            request = schedule[0].request[lane];
          end
        end else begin
          if (lane_queue[lane].size() == 0 && traffic_on && core_known && !core_resetting) begin
            lane_queue[lane].push_back(traffic_request(lane));
          end
          if (lane_queue[lane].size() > 0) begin
            valid = 1'b1;
            request = lane_queue[lane][0];
            from_queue = 1'b1;
          end
        end

        lane_req_valid[lane] = valid;
        lane_req_data[REQ_W*lane +: REQ_W] = valid ? request : '0;

        if (!valid || !core_known) begin
          continue;
        end
        if (lane_slot_open[lane] === 1'b1) begin
          bit [3:0] status;
          status = table_model.lookup(request);
          expect_queue[lane].push_back('{cycle, {request[REQ_TAG_HI:REQ_TAG_LO], status}, 1'b0,
                                         request[REQ_ACC_HI:REQ_ACC_LO] == 4'h0});
          count_event(CNT_ACCEPT + lane, 1'b1);
          accepted_total++;
          if (from_queue) begin
            void'(lane_queue[lane].pop_front());
          end
        end else if (core_sync2) begin
          // Ignored requests count unless the counters are held in reset; near the
          // reset's end the first ones may or may not count
          count_event(CNT_IGNORED, cycle - reset_end_cycle > 2);
        end
      end
      if (schedule_active && schedule.size() > 0) begin
        void'(schedule.pop_front());
      end
    endfunction

    function void drive_command();
      bit late;
      if (command_queue.size() == 0) begin
        mnt_cmd_valid = 1'b0;
        mnt_cmd_data = '0;
        return;
      end
      mnt_cmd_valid = 1'b1;
      mnt_cmd_data = command_queue[0];
      if (!core_known || mnt_cmd_ready !== 1'b1) begin
        return;
      end
      if (held) begin
        fail("mnt_cmd_ready high while a command is held");
      end
      held_command = command_queue.pop_front();
      held = 1'b1;
      held_optional = 1'b0;
      held_cycle = cycle;
      // The interface leaves open how far ahead the engine plans a slot. The
      // bench allows four cycles, so a command taken in frame cycle 10 or
      // later may find that slot already given to the drain.
      late = (frame >= 10 && frame <= 14);
      table_model.command_taken(late);

      // An insert that meets a full stash with residents free to move drains
      // them while it is held, so the kicks count before its completion
      kick_flight = table_model.stash_count() == STASH_ENTRIES && table_model.lowest_unstuck() >= 0;
    endfunction

    function void save_history(bit in_reset);
      int h;
      h = int'(cycle % HISTORY);
      for (int c = 0; c < COUNTERS; c++) begin
        history_low[h][c] = count_low[c];
        history_high[h][c] = count_high[c];
      end
      history_reset[h] = in_reset;
    endfunction

    function void core_step();
      bit rst_now;
      bit regs_reset;
      cycle++;
      rst_now = !core_sync2;
      regs_reset = core_rst_prev;

      // Reset as the synchronizer delivers it: seen at the first stage, acting
      // on the registers two edges later
      if (!core_sync1 && !core_resetting) begin
        core_resetting = 1'b1;
        reset_seen_cycle = cycle;
        if (core_known) begin
          core_reset_begins();
        end
      end
      if (regs_reset) begin
        if (!core_known || reset_end_cycle != cycle - 1) begin
          core_reset_acts();
        end
        core_known = 1'b1;
        reset_end_cycle = cycle;
        frame = 0;
        table_open = 1'b0;
        ready_open = 1'b0;
      end else if (core_known) begin
        frame = (frame + 1) % FRAME;
      end
      if (core_sync1 && !rst_now && !regs_reset) begin
        core_resetting = 1'b0;
      end

      if (core_known) begin
        check_open_and_ready(regs_reset);
        check_completion();
        check_responses();
        if (frame == 15 && table_open) begin
          longint kicks_start;
          kicks_start = table_model.kicks;
          table_model.slot(held);
          for (longint k = kicks_start; k < table_model.kicks; k++) begin
            count_event(CNT_KICK, 1'b1);
          end
        end
      end

      drive_command();
      drive_lanes();

      // Kicks the model cannot follow leave the count unbounded above, in the
      // history as well, until a reset or a quiet read settles it
      if (!table_model.kicks_known || kick_flight) begin
        count_high[CNT_KICK] = UNBOUNDED;
      end else if (count_high[CNT_KICK] >= UNBOUNDED) begin
        count_high[CNT_KICK] = count_low[CNT_KICK];
      end
      save_history(regs_reset || rst_now);
      core_rst_prev = rst_now;
    endfunction


    // ---------------------------------------------------------------------------
    // Ring side state

    kloof_ring_model ring_model = new();

    event ring_tick;
    longint ring_cycle = 0;

    bit ring_known = 1'b0;
    longint ring_snapshot_wait = 0;


    typedef struct {
      bit        valid;
      bit [31:0] data;
      int        id;
    } ring_word_t;

    ring_word_t ring_queue [$];
    ring_word_t ring_landed = '{1'b0, 32'd0, 0};
    int         next_ring_id = 1;
    bit [31:0]  ring_result [int];
    bit         ring_result_valid [int];

    // Expectation for the word at the output in the next cycle
    bit        ring_expect_valid = 1'b0;
    bit [31:0] ring_expect_data = '0;
    bit        ring_expect_read = 1'b0;
    bit [7:0]  ring_expect_address = '0;
    int        ring_expect_id = 0;

    function void check_counter_read(int counter, bit [31:0] value);
      longint low;
      longint high;
      int counted;
      longint c;

      if (value == 0 && ring_model.snapshot_state != 2) begin
        return;
      end

      // Walk back over the window of cycles that a snapshot may date from, skipping
      // cycles with the core in reset, when no snapshot is taken
      low = count_low[counter];
      high = count_high[counter];
      counted = 0;
      c = cycle;
      while (counted < snapshot_window + 3 && c > 0 && cycle - c < HISTORY - 1) begin
        int h;
        h = int'(c % HISTORY);
        if (history_low[h][counter] < low) begin
          low = history_low[h][counter];
        end
        if (history_high[h][counter] > high) begin
          high = history_high[h][counter];
        end
        if (!history_reset[h]) begin
          counted++;
        end
        c--;
      end

      // No run comes near 2^32 events, so the counts need no wrap here
      if (longint'(value) < low || longint'(value) > high) begin
        fail($sformatf("counter %0d reads %0d, the core held %0d to %0d in the last snapshot window",
                       counter, value, low, high));
      end
    endfunction

    function void ring_step();
      bit rst_now;
      ring_word_t word;
      ring_word_t landed;
      bit out_valid;
      bit [31:0] out_data;
      bit is_read;
      bit [7:0] read_address;
      bit started;

      ring_cycle++;
      rst_now = !ring_sync2;

      // Output of this cycle
      if (ring_known) begin
        if (ring_out_valid !== ring_expect_valid) begin
          fail($sformatf("ring_out_valid is %b, expected %b", ring_out_valid, ring_expect_valid));
        end else if (!ring_expect_valid) begin
          if (ring_out_data !== '0) begin
            fail($sformatf("ring_out_data is %h while ring_out_valid is low", ring_out_data));
          end
        end else if (ring_expect_read) begin
          bit [31:0] value;
          bit [31:0] unknown;
          int counter;
          ring_model.read(ring_expect_address, COUNTERS, value, unknown, counter);
          if ((ring_out_data & ~unknown) !== (value & ~unknown)) begin
            fail($sformatf("ring read of register %h gives %h, expected %h (mask %h)",
                           ring_expect_address, ring_out_data, value, ~unknown));
          end
          if (counter >= 0) begin
            check_counter_read(counter, ring_out_data);
          end
          if (ring_expect_address == RA_STATUS) begin
            bit was_running;
            was_running = ring_model.commit_running;
            ring_model.observe_status(ring_out_data);
            if (was_running && !ring_model.commit_running) begin
              commit_result(ring_model.result_taken, ring_model.result_refused);
            end
          end
        end else if (ring_out_data !== ring_expect_data) begin
          fail($sformatf("ring word %h, expected %h", ring_out_data, ring_expect_data));
        end
        if (ring_expect_id != 0) begin
          ring_result[ring_expect_id] = ring_out_data;
          ring_result_valid[ring_expect_id] = ring_out_valid;
        end
      end

      // Input of this cycle
      word = '{1'b0, 32'd0, 0};
      if (ring_queue.size() > 0) begin
        word = ring_queue.pop_front();
      end
      ring_in_valid = word.valid;
      ring_in_data = word.valid ? word.data : '0;

      // The node decodes a word one edge after its landing register takes it,
      // under the reset state that follows that edge
      landed = ring_landed;
      ring_landed = word;

      if (rst_now) begin
        ring_known = 1'b1;
        if (commit_flight) begin
          commit_flight = 1'b0;
          commit_possible_until = cycle + 80;
        end
        ring_snapshot_wait = 0;
      end else if (core_known && !core_resetting && table_open) begin
        ring_snapshot_wait++;
        if (ring_snapshot_wait > 60 && ring_model.snapshot_state == 1) begin
          ring_model.snapshot_state = 2;
        end
      end

      ring_model.step(rst_now, landed.valid, landed.data, out_valid, out_data, is_read, read_address, started);
      ring_expect_valid = out_valid;
      ring_expect_data = out_data;
      ring_expect_read = is_read;
      ring_expect_address = read_address;
      ring_expect_id = landed.id;
      if (started) begin
        commit_flight = 1'b1;
        commit_dip_seen = 1'b0;
        commit_hidden = 1'b0;
        commit_copy = ring_model.commit_copy;
        -> commit_started;
      end
    endfunction

    // The ring has told how the commit ended
    function void commit_result(bit taken, bit refused);
      if (taken == refused) begin
        fail($sformatf("commit ended with taken %0d and refused %0d newly set in the status", taken, refused));
      end
      if (taken && !commit_dip_seen) begin
        if (commit_hidden) begin
          table_model.forget_seeds();
        end else begin
          fail("commit reported taken, but mnt_cmd_ready never dropped for it");
        end
      end
      if (refused && commit_dip_seen) begin
        fail("commit reported refused, but the core took it");
      end
      commit_flight = 1'b0;
    endfunction


    // ---------------------------------------------------------------------------
    // Stimulus helpers

    // Tags are drawn at random so that every tag bit moves; responses are
    // matched in order, not by tag
    function bit [27:0] take_tag();
      return random32();
    endfunction

    function request_t request_for(index_t index, int aim);
      return stimulus.lookup_request(table_model, take_tag(), index, aim);
    endfunction

    function entry_t random_entry(index_t index);
      return stimulus.random_entry(index);
    endfunction

    function seed_set_t random_seed_set(bit [7:0] kick_bound);
      return stimulus.random_seed_set(kick_bound);
    endfunction

    function index_list_t spread_indexes(seed_set_t s, int n, index_list_t list);
      return stimulus.spread_indexes(table_model, s, n, list);
    endfunction

    function index_list_t safe_pool(seed_set_t s, int singles, int pairs, index_list_t pool);
      return stimulus.safe_pool(s, singles, pairs, pool);
    endfunction

    function index_list_t indexes_at(seed_set_t s, bit [8:0] b0, bit [8:0] b1, int n, index_list_t list);
      return stimulus.indexes_at(s, b0, b1, n, list);
    endfunction

    task core_cycles(longint n);
      repeat (n) @(core_tick);
    endtask

    task ring_cycles(longint n);
      repeat (n) @(ring_tick);
    endtask

    // Wait for a core cycle whose frame count is f at the next drive
    task frame_align(int f);
      do begin
        @(core_tick);
      end while ((frame + 1) % FRAME != f);
    endtask

    // Commands

    function command_t new_command(bit [3:0] opcode, entry_t e);
      command_t c;
      c = make_command(opcode, next_command_tag, e);
      next_command_tag = next_command_tag + 12'd1;
      if (next_command_tag == 12'd0) begin
        next_command_tag = 12'd1;
      end
      return c;
    endfunction

    function void issue(bit [3:0] opcode, entry_t e);
      command_queue.push_back(new_command(opcode, e));
    endfunction

    task wait_commands(longint limit = 200000);
      longint start;
      start = cycle;
      while (command_queue.size() > 0 || held) begin
        @(core_tick);
        if (cycle - start > limit) begin
          fail($sformatf("commands not done after %0d cycles", limit));
          return;
        end
      end
    endtask

    // One command, waited for; expect 15 takes whatever comes
    task command(bit [3:0] opcode, entry_t e, output bit [3:0] code, input int expect_code = 15);
      command_t c;
      longint done;
      c = new_command(opcode, e);
      done = completions_total;
      command_queue.push_back(c);
      code = 4'hf;
      wait_commands();
      foreach (completion_log[i]) begin
        if (completion_log[i].command == c) begin
          code = completion_log[i].code;
        end
      end
      while (completion_log.size() > 64) begin
        void'(completion_log.pop_front());
      end
      if (expect_code != 15 && code != 4'(expect_code)) begin
        fail($sformatf("command opcode %0d index %h completed with %0d, the test expects %0d",
                       opcode, entry_index(e), code, expect_code));
      end
    endtask

    task insert(entry_t e, input int expect_code = 15);
      bit [3:0] code;
      command(OP_INSERT, e, code, expect_code);
    endtask

    task invalidate(index_t index, bit [7:0] generation, input int expect_code = 15);
      bit [3:0] code;
      entry_t e;
      e = '0;
      e[ENT_INDEX_HI:ENT_INDEX_LO] = index;
      e[ENT_GEN_HI:ENT_GEN_LO] = generation;
      command(OP_INVALIDATE, e, code, expect_code);
    endtask

    // Invalidate every entry that the model holds, back to back
    task empty_table();
      index_t indexes [$];
      foreach (table_model.keys[index]) begin
        indexes.push_back(index);
      end
      foreach (indexes[i]) begin
        entry_t e;
        e = '0;
        e[ENT_INDEX_HI:ENT_INDEX_LO] = indexes[i];
        e[ENT_GEN_HI:ENT_GEN_LO] = entry_generation(table_model.keys[indexes[i]]);
        issue(OP_INVALIDATE, e);
      end
      wait_commands();
      if (table_model.keys.num() != 0) begin
        fail("table not empty after invalidating every entry");
      end
    endtask

    // Let the drain finish with a margin for an engine slower than the model
    task settle();
      longint start;
      start = cycle;
      while (!table_model.settled()) begin
        @(core_tick);
        if (cycle - start > 200000) begin
          fail("drain did not settle");
          return;
        end
      end
      core_cycles((cycle - start) / 2 + 4 * FRAME);
    endtask

    // Lookups

    function void lookup_all_lanes(index_t index, int aim);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_queue[lane].push_back(request_for(index, aim));
      end
    endfunction

    task wait_lanes();
      longint start;
      start = cycle;
      forever begin
        bit busy;
        busy = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          busy = busy || lane_queue[lane].size() > 0 || expect_queue[lane].size() > 0;
        end
        if (!busy) begin
          return;
        end
        @(core_tick);
        if (cycle - start > 100000) begin
          fail("lane requests not answered");
          return;
        end
      end
    endtask

    // Look an index up on every lane with every aim and wait for the answers
    task check_index(index_t index);
      for (int aim = 0; aim < 10; aim++) begin
        lookup_all_lanes(index, aim);
      end
      wait_lanes();
    endtask

    // Look up every index the model holds on every lane
    task check_all_keys();
      foreach (table_model.keys[index]) begin
        lookup_all_lanes(index, random_below(10));
      end
      wait_lanes();
    endtask

    // Ring frames

    function int ring_frame(bit [31:0] header, bit [31:0] data);
      int id;
      id = next_ring_id;
      next_ring_id += 2;
      ring_queue.push_back('{1'b1, header, id});
      ring_queue.push_back('{1'b1, data, id + 1});
      ring_queue.push_back('{1'b0, 32'd0, 0});
      return id;
    endfunction

    task ring_wait(int id);
      longint start;
      start = ring_cycle;
      while (!ring_result_valid.exists(id + 1)) begin
        @(ring_tick);
        if (ring_cycle - start > 4000) begin
          fail("ring frame never came back");
          return;
        end
      end
    endtask

    task ring_read(bit [7:0] address, output bit [31:0] value);
      int id;
      id = ring_frame({RING_NODE_DEFAULT, 1'b0, 1'b0, 14'd0, address}, 32'hdead_beef);
      ring_wait(id);
      value = ring_result[id + 1];
      ring_result.delete(id);
      ring_result.delete(id + 1);
      ring_result_valid.delete(id);
      ring_result_valid.delete(id + 1);
    endtask

    task ring_write(bit [7:0] address, bit [31:0] value);
      int id;
      id = ring_frame({RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, address}, value);
      ring_wait(id);
      ring_result.delete(id);
      ring_result.delete(id + 1);
      ring_result_valid.delete(id);
      ring_result_valid.delete(id + 1);
    endtask

    task write_shadow(seed_set_t s);
      for (int r = 0; r < ROWS; r++) begin
        void'(ring_frame({RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, 8'(r)},
                         {8'(random32()), s.way0[INDEX_W*r +: INDEX_W]}));
        void'(ring_frame({RING_NODE_DEFAULT, 1'b1, 1'b0, 14'd0, 8'(ROWS + r)},
                         {8'(random32()), s.way1[INDEX_W*r +: INDEX_W]}));
      end
      ring_write(RA_KICK_BOUND, {24'(random32()), s.kick_bound});
    endtask

    // Poll the status until the commit has ended; returns 1 when it was taken
    task wait_commit(output bit taken);
      bit [31:0] status;
      longint start;
      start = ring_cycle;
      taken = 1'b0;
      do begin
        ring_read(RA_STATUS, status);
        if (ring_cycle - start > 2000) begin
          fail("seed commit still running after 2000 ring cycles");
          return;
        end
      end while (status[0]);
      taken = status[1];
    endtask

    task commit_seeds(seed_set_t s, output bit taken);
      write_shadow(s);
      ring_write(RA_STATUS, 32'h6);
      ring_write(RA_CONTROL, 32'h1);
      wait_commit(taken);
      core_cycles(8);
    endtask

    // Resets

    task core_reset(real length_ns = CORE_RESET_NS);
      step_clear_of_edges();
      rst_n = 1'b0;
      -> reset_request;
      #(length_ns);
      step_clear_of_edges();
      rst_n = 1'b1;
      -> reset_request;
    endtask

    task ring_reset(real length_ns = RING_RESET_NS);
      step_clear_of_edges();
      ring_rst_n = 1'b0;
      -> reset_request;
      #(length_ns);
      step_clear_of_edges();
      ring_rst_n = 1'b1;
      -> reset_request;
    endtask

    // Release ring_rst_n in the high or the low half of a ring_clk cycle. A
    // word queued straight after a release in the high half is sampled at the
    // first rising edge after it, and one queued after a release in the low
    // half at the second.
    task ring_release(bit high_half);
      forever begin
        longint phase;
        step_clear_of_edges();
        phase = (now_ps() - ring_offset_ps) % ring_period_ps;
        if (phase < 0) begin
          phase += ring_period_ps;
        end
        if (high_half ? (phase > 100 && phase < ring_period_ps / 2 - 100)
                      : (phase > ring_period_ps / 2 + 100 && phase < ring_period_ps - 100)) begin
          break;
        end
        #0.1;
      end
      ring_rst_n = 1'b1;
      -> reset_request;
    endtask

    task wait_core_open();
      longint start;
      start = cycle;
      while (!(core_known && table_open && ready_open && rst_n)) begin
        @(core_tick);
        if (cycle - start > 5000) begin
          fail("core did not open after reset");
          return;
        end
      end
    endtask

    task wait_ring_open();
      ring_cycles(4);
      while (!ring_rst_n || !ring_sync2) begin
        @(ring_tick);
      end
      ring_cycles(2);
    endtask

    // Both resets at their minimum length from the start of the run
    task bring_up();
      fork
        core_reset(CORE_RESET_NS + 10.0);
        ring_reset(RING_RESET_NS + 10.0);
      join
      wait_core_open();
      wait_ring_open();
    endtask

    // ---------------------------------------------------------------------------
    // Seeds in the core

    // True when index trios can tell two seed sets apart both ways
    function bit seeds_apart(seed_set_t a, seed_set_t b);
      index_list_t trio;
      trio = stimulus.colliding_trio(a, b);
      if (trio.size() != 3) begin
        return 0;
      end
      trio = stimulus.colliding_trio(b, a);
      return trio.size() == 3;
    endfunction

    // Find out which of two seed sets the core holds, with three indexes that
    // collide under one of them only. Needs an empty table. Returns 0 for a, 1 for b.
    task probe_seeds(seed_set_t a, seed_set_t b, output int which);
      bit [3:0] codes [2];
      seed_set_t candidate [2];
      candidate[0] = a;
      candidate[1] = b;
      which = -1;
      if (table_model.keys.num() != 0) begin
        fail("seed probe needs an empty table");
        return;
      end
      for (int c = 0; c < 2; c++) begin
        index_t trio [$];
        command_t third;
        trio = stimulus.colliding_trio(candidate[c], candidate[1-c]);
        if (trio.size() != 3) begin
          fail($sformatf("no index trio tells seed set %h from %h", candidate[c], candidate[1-c]));
          return;
        end
        issue(OP_INSERT, random_entry(trio[0]));
        issue(OP_INSERT, random_entry(trio[1]));
        third = new_command(OP_INSERT, random_entry(trio[2]));
        command_queue.push_back(third);
        wait_commands();
        codes[c] = 4'hf;
        foreach (completion_log[i]) begin
          if (completion_log[i].command == third) begin
            codes[c] = completion_log[i].code;
          end
        end
        foreach (trio[i]) begin
          lookup_all_lanes(trio[i], 0);
        end
        wait_lanes();
        empty_table();
      end
      if (codes[0] == CPL_STASHED && codes[1] != CPL_STASHED) begin
        which = 0;
      end else if (codes[1] == CPL_STASHED && codes[0] != CPL_STASHED) begin
        which = 1;
      end else begin
        fail($sformatf("core seeds are neither of the two the design held (third inserts gave %0d and %0d)",
                       codes[0], codes[1]));
      end
    endtask

    // Confirm the seeds that the model believes the core holds, or settle which of
    // two it holds when the model lost track
    task verify_seeds(seed_set_t other);
      int which;
      seed_set_t believed;
      believed = table_model.seeds;
      probe_seeds(believed, other, which);
      if (which == 1) begin
        if (table_model.seeds_known) begin
          fail("core holds other seeds than the ones it took last");
        end
        table_model.commit(other);
      end else if (which == 0) begin
        table_model.commit(believed);
      end
    endtask

    // Quiet counter check: no events for longer than a snapshot's age, then every
    // counter must read exactly what the model counted
    task check_counters_quiet();
      bit [31:0] value;
      core_cycles(snapshot_window + 16);
      for (int c = 0; c < COUNTERS; c++) begin
        ring_read(8'(RA_COUNTER_FIRST + c), value);
        if (longint'(value) < count_low[c] || longint'(value) > count_high[c]) begin
          fail($sformatf("counter %0d reads %0d, the model counted %0d to %0d", c, value,
                         count_low[c], count_high[c]));
        end
        if (c == CNT_KICK && !table_model.kicks_known) begin
          table_model.kicks = value;
          table_model.kicks_known = table_model.exact;
          count_low[c] = value;
          count_high[c] = value;
        end
      end
    endtask

    `include "kloof_kvp_tests.svh"

    task run();
      snapshot_window = int'((48.0 * ring_period_ns) / core_period_ns) + 8;

      // One process waits on each tick at all times, so that Verilator takes
      // every fired flag in its own time step (Simulator differences, in the
      // testbench module)
      fork
        forever @(core_tick);
        forever @(ring_tick);
      join_none
      $display("BENCH test %s domain %s seed %0d core period %0d ps ring period %0d ps",
               test_name, domain, seed, core_period_ps, ring_period_ps);

      case (test_name)
        "workload": test_workload();
        "timing": test_timing();
        "reset": begin
          case (domain)
            "core": test_reset_core();
            "ring": test_reset_ring();
            "both": test_reset_both();
            default: fail($sformatf("no reset domain named %s", domain));
          endcase
        end
        "table": test_table();
        "commit": test_commit();
        // Sign-off takes twelve runs at most, so the stash run carries the
        // stuck case as well
        "stash": begin
          test_stash();
          test_stuck();
        end
        "stuck": test_stuck();
        "kick": test_kick();
        "ring": test_ring();
        "model": test_model();
        "zero_fields": test_zero_fields();
        default: fail($sformatf("no test named %s", test_name));
      endcase

      wait_lanes();
      wait_commands();
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("BENCH cycles %0d accepted %0d responses %0d completions %0d commits taken %0d",
               cycle, accepted_total, responses_total, completions_total, commit_dips);
      $display("BENCH zero access: %0d responses", zero_access_total);

      // Cases added since release 3.0 come after the summary, so that every
      // line and random draw before it stays as that release had it
      added_cases();
      finished = 1'b1;
      if (responses_total == 0) begin
        fail("no response was seen");
      end
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
    endtask

  endclass

endpackage
