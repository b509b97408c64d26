// Maintenance engine: table clear, commands, stash drain and seed commit.
// After a core reset it clears every table address, one a cycle, and from then
// on issues at most one table operation in each slot, a read of both buckets
// of one index or a write of one bucket together with a stash update. Read data
// returns in s+5, and a few registered steps plan the next operation well
// before the following slot. Slots that no command needs go to the drain,
// which moves stash residents back into the table. Commands arrive through the
// top's landing registers, one cycle after the transfer at the port.
module kloof_engine
  import kloof_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic                             slot,
  input  logic                             slot_next,

  input  logic                             landed_valid,
  input  logic [CMD_W-1:0]                 landed_data,
  output logic                             cmd_ready,
  output logic                             cmd_ready_copy,
  output logic                             cpl_valid,
  output logic [CPL_W-1:0]                 cpl_data,

  output logic                             op_valid,
  output logic                             op_write,
  output logic                             op_all,
  output logic                             op_way,
  output logic [BUCKET_W-1:0]              op_bucket0,
  output logic [BUCKET_W-1:0]              op_bucket1,
  output logic [ENTRY_W-1:0]               op_data,

  output logic                             st_valid,
  output logic [1:0]                       st_index,
  output logic                             st_set,
  output logic [ENTRY_W-1:0]               st_entry,
  input  logic [ENTRY_W*STASH_ENTRIES-1:0] stash_entries,

  input  logic [ENTRY_W-1:0]               rd_way0,
  input  logic [ENTRY_W-1:0]               rd_way1,

  output logic [SEED_W-1:0]                seed0,
  output logic [SEED_W-1:0]                seed1,
  output logic                             table_ready,

  input  logic                             commit_valid,
  input  logic [2*SEED_W+7:0]              commit_data,
  output logic                             commit_take,
  output logic                             commit_taken,

  output logic                             ev_insert,
  output logic                             ev_invalidate,
  output logic                             ev_kick,
  output logic                             ev_stash_place,
  output logic                             ev_reject
);

  localparam int COUNT_W = BUCKET_W + 2;

  // Frame position: 0 in the slot, k in cycle s+k
  localparam logic [3:0] READ_RETURN = 4'd5;
  localparam logic [3:0] CHOOSE = 4'd12;
  localparam logic [2:0] COMMIT_HOLD = 3'd4;

  typedef enum logic [2:0] {
    S_IDLE,
    S_TARGET,
    S_PLANNED,
    S_READ,
    S_COMPARE,
    S_DECIDE
  } state_t;

  typedef enum logic {
    READ_COMMAND,
    READ_DRAIN
  } read_kind_t;

  // Stash view
  logic [STASH_ENTRIES-1:0] stash_valid;
  logic [INDEX_W-1:0]       stash_index [STASH_ENTRIES];
  logic [7:0]               stash_gen [STASH_ENTRIES];

  for (genvar e = 0; e < STASH_ENTRIES; e++) begin : g_stash_view
    assign stash_valid[e] = stash_entries[ENTRY_W*e + ENT_VALID];
    assign stash_index[e] = stash_entries[ENTRY_W*e + ENT_INDEX_LO +: INDEX_W];
    assign stash_gen[e] = stash_entries[ENTRY_W*e + ENT_GEN_LO +: 8];
  end

  // Sequence and counts
  state_t                   state;
  read_kind_t               read_kind;
  logic [3:0]               position;
  logic [7:0]               clear_address;
  logic                     clearing;
  logic [7:0]               kick_bound;
  logic [2:0]               commit_hold;
  logic [COUNT_W-1:0]       valid_count;

  // Command
  logic                     ready_delayed;
  logic                     command_held;
  logic                     command_insert;
  logic                     command_invalidate;
  logic                     bad_pending;
  logic [11:0]              command_tag;
  logic [ENTRY_W-1:0]       command_entry;

  // Drain
  logic                     step4;
  logic                     drain_active;
  logic [1:0]               drain_entry;
  logic [7:0]               drain_kicks;
  logic                     drain_way;
  logic [STASH_ENTRIES-1:0] stuck;

  // Read and its results
  logic [INDEX_W-1:0]       target_index;
  logic [BUCKET_W-1:0]      bucket0;
  logic [BUCKET_W-1:0]      bucket1;
  logic [ENTRY_W-1:0]       read0;
  logic [ENTRY_W-1:0]       read1;
  logic [ENTRY_W-1:0]       resident;
  logic                     hit0;
  logic                     hit1;
  logic                     generation0;
  logic                     generation1;
  logic                     kick_below_bound;
  logic [STASH_ENTRIES-1:0] stash_hit;
  logic [STASH_ENTRIES-1:0] stash_match;

  // Plan for the next slot
  logic                     plan_valid;
  logic                     plan_write;
  logic                     plan_way;
  logic [ENTRY_W-1:0]       plan_data;
  logic                     plan_st_valid;
  logic [1:0]               plan_st_index;
  logic                     plan_st_set;
  logic [ENTRY_W-1:0]       plan_st_entry;
  logic                     plan_cpl_valid;
  logic [3:0]               plan_cpl_status;
  logic                     plan_ev_kick;
  logic                     plan_ev_stash_place;

  // Hashes of the index in hand
  logic [BUCKET_W-1:0] hash0;
  logic [BUCKET_W-1:0] hash1;

  kloof_hash u_hash0 (
    .seed   (seed0),
    .index  (target_index),
    .bucket (hash0)
  );

  kloof_hash u_hash1 (
    .seed   (seed1),
    .index  (target_index),
    .bucket (hash1)
  );

  // Command fields
  logic [3:0]         cmd_opcode;
  logic [INDEX_W-1:0] command_index;
  logic [7:0]         command_gen;
  logic [ENTRY_W-1:0] insert_entry;
  logic               command_work;

  // The landing register loads only while cmd_ready is high, so it holds a
  // taken command until its completion and serves as the command register
  assign cmd_opcode = landed_data[CMD_W-1 -: 4];
  assign command_tag = landed_data[CMD_W-5 -: 12];
  assign command_entry = landed_data[ENTRY_W-1:0];
  assign command_index = command_entry[ENT_INDEX_HI:ENT_INDEX_LO];
  assign command_gen = command_entry[ENT_GEN_HI:ENT_GEN_LO];
  assign command_work = command_held && (command_insert || command_invalidate);

  always_comb begin
    insert_entry = command_entry;
    insert_entry[ENT_VALID] = 1'b1;
  end

  // Stash searches
  logic [STASH_ENTRIES-1:0] stash_movable;
  logic [1:0]               lowest_free;
  logic [1:0]               lowest_movable;
  logic [1:0]               hit_entry;
  logic [1:0]               match_entry;
  logic                     drain_continues;

  assign stash_movable = stash_valid & ~stuck;
  assign drain_continues = drain_active && stash_movable[drain_entry];

  always_comb begin
    lowest_free = '0;
    lowest_movable = '0;
    hit_entry = '0;
    match_entry = '0;
    for (int e = STASH_ENTRIES - 1; e >= 0; e--) begin
      if (!stash_valid[e]) begin
        lowest_free = 2'(e);
      end
      if (stash_movable[e]) begin
        lowest_movable = 2'(e);
      end
      if (stash_hit[e]) begin
        hit_entry = 2'(e);
      end
      if (stash_match[e]) begin
        match_entry = 2'(e);
      end
    end
  end

  // Command port and commit decision
  logic take;
  logic slot_work;
  logic commit_ok;
  logic commit_now;

  assign take = landed_valid && ready_delayed;
  assign slot_work = slot && table_ready;

  // A command that lands in the slot cycle counts as held, so that its read
  // never straddles a seed change. The decision reads registers only, since
  // the port's own valid arrives late across the SRAM tier.
  assign commit_ok = !command_held && !take && state == S_IDLE && valid_count == '0
                     && stash_valid == '0;
  assign commit_now = slot_work && commit_valid && commit_ok;

  // Frame position
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
    end else if (slot) begin
      position <= 4'd1;
    end else begin
      position <= position + 4'd1;
    end
  end

  // Table clear after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_address <= '0;
      table_ready <= 1'b0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff) begin
        clearing <= 1'b0;
        table_ready <= 1'b1;
      end
    end
  end

  // Seeds and kick bound
  logic seed_clk;

  kloof_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (commit_now || rst),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (rst) begin
      seed0 <= SEED_RESET[SEED_W-1:0];
      seed1 <= SEED_RESET[2*SEED_W-1:SEED_W];
      kick_bound <= KICK_BOUND_RESET;
    end else if (commit_now) begin
      seed0 <= commit_data[SEED_W-1:0];
      seed1 <= commit_data[2*SEED_W-1:SEED_W];
      kick_bound <= (commit_data[2*SEED_W +: 8] == 8'd0) ? 8'd1 : commit_data[2*SEED_W +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_take <= 1'b0;
      commit_taken <= 1'b0;
      commit_hold <= '0;
    end else begin
      commit_take <= slot_work && commit_valid;
      commit_taken <= commit_now;
      if (commit_now) begin
        commit_hold <= COMMIT_HOLD;
      end else if (commit_hold != '0) begin
        commit_hold <= commit_hold - 3'd1;
      end
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (rst) begin
      command_held <= 1'b0;
      command_insert <= 1'b0;
      command_invalidate <= 1'b0;
      bad_pending <= 1'b0;
    end else begin
      bad_pending <= take && cmd_opcode != OP_INSERT && cmd_opcode != OP_INVALIDATE;
      if (take) begin
        command_held <= 1'b1;
        command_insert <= cmd_opcode == OP_INSERT;
        command_invalidate <= cmd_opcode == OP_INVALIDATE;
      end else if (cpl_valid) begin
        command_held <= 1'b0;
        command_insert <= 1'b0;
        command_invalidate <= 1'b0;
      end
    end
  end

  // The engine sees a transfer only when it lands, so ready is never high in
  // two cycles in a row. It is low in the slot, so that no transfer meets the
  // commit decision, from the landing until the cycle after the completion,
  // and for the four cycles after a taken commit. A copy of the register
  // serves the logic inside, so the port's flop drives the port alone.
  logic ready_next;

  assign ready_next = table_ready && !slot_next && !cmd_ready_copy && !take
                      && !(command_held && !cpl_valid) && !commit_now && commit_hold <= 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
      cmd_ready_copy <= 1'b0;
      ready_delayed <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
      cmd_ready_copy <= ready_next;
      ready_delayed <= cmd_ready_copy;
    end
  end

  // Next read: the held command, the drain run of step 4, the run under way,
  // or a new run on the lowest-numbered movable resident. A command taken
  // after a drain read still lets that step's write go first, because a write
  // planned from an older read could undo the command's change.
  logic       choose;
  logic       choose_read;
  read_kind_t choose_kind;
  logic       choose_new_run;
  logic [1:0] choose_entry;

  assign choose = state == S_IDLE && table_ready && position == CHOOSE;

  always_comb begin
    choose_read = 1'b1;
    choose_kind = READ_DRAIN;
    choose_new_run = 1'b0;
    if (command_work) begin
      if (!(step4 && drain_active)) begin
        choose_kind = READ_COMMAND;
      end
    end else if (!drain_continues) begin
      choose_new_run = 1'b1;
      choose_read = stash_movable != '0;
    end
    choose_entry = choose_new_run ? lowest_movable : drain_entry;
  end

  // Decision on the registered read and compare results
  logic       free0;
  logic       free1;
  logic       kick_way;
  logic       do_write;
  logic       do_stash;
  logic       do_kick;
  logic       do_stuck;
  logic       do_step4;
  logic       do_complete;
  logic       do_finish;
  logic       count_up;
  logic       count_down;
  logic       ends_run;
  logic       unstick;
  logic       place_new;
  logic       decide_way;
  logic [3:0] decide_status;

  assign free0 = !read0[ENT_VALID];
  assign free1 = !read1[ENT_VALID];
  assign kick_way = drain_kicks != '0 && !drain_way;

  always_comb begin
    do_write = 1'b0;
    do_stash = 1'b0;
    do_kick = 1'b0;
    do_stuck = 1'b0;
    do_step4 = 1'b0;
    do_complete = 1'b0;
    do_finish = 1'b0;
    count_up = 1'b0;
    count_down = 1'b0;
    ends_run = 1'b0;
    unstick = 1'b0;
    place_new = 1'b0;
    decide_way = 1'b0;
    decide_status = CPL_UPDATED;

    if (read_kind == READ_DRAIN) begin
      if (free0 || free1) begin
        do_write = 1'b1;
        do_stash = 1'b1;
        count_up = 1'b1;
        ends_run = 1'b1;
        decide_way = !free0;
      end else if (kick_below_bound) begin
        do_write = 1'b1;
        do_stash = 1'b1;
        do_kick = 1'b1;
        decide_way = kick_way;
      end else begin
        do_stuck = 1'b1;
        ends_run = 1'b1;
      end
    end else if (command_insert) begin
      if (hit0 || hit1) begin
        do_write = 1'b1;
        do_complete = 1'b1;
        decide_way = hit1;
      end else if (stash_hit != '0) begin
        do_stash = 1'b1;
        do_complete = 1'b1;
        ends_run = 1'b1;
      end else if (free0 || free1) begin
        do_write = 1'b1;
        do_complete = 1'b1;
        count_up = 1'b1;
        decide_way = !free0;
        decide_status = CPL_INSERTED;
      end else if (stash_valid != '1) begin
        do_stash = 1'b1;
        do_complete = 1'b1;
        ends_run = 1'b1;
        place_new = 1'b1;
        decide_status = CPL_STASHED;
      end else if (stash_movable != '0) begin
        do_step4 = 1'b1;
      end else begin
        do_finish = 1'b1;
        decide_status = CPL_FULL;
      end
    end else begin
      decide_status = CPL_INVALIDATED;
      if ((hit0 && generation0) || (hit1 && generation1)) begin
        do_write = 1'b1;
        do_complete = 1'b1;
        count_down = 1'b1;
        unstick = 1'b1;
        decide_way = !(hit0 && generation0);
      end else if (stash_match != '0) begin
        do_stash = 1'b1;
        do_complete = 1'b1;
        ends_run = 1'b1;
        unstick = 1'b1;
      end else begin
        do_finish = 1'b1;
        decide_status = CPL_NOT_FOUND;
      end
    end
  end

  // Control sequence
  logic deciding;

  assign deciding = state == S_DECIDE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      read_kind <= READ_COMMAND;
      step4 <= 1'b0;
      drain_active <= 1'b0;
      drain_entry <= '0;
      drain_kicks <= '0;
      drain_way <= 1'b0;
      stuck <= '0;
      valid_count <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (choose && choose_read) begin
            state <= S_TARGET;
            read_kind <= choose_kind;
            if (choose_new_run) begin
              drain_active <= 1'b1;
              drain_entry <= lowest_movable;
              drain_kicks <= '0;
            end
          end
        end

        S_TARGET: begin
          state <= S_PLANNED;
        end

        S_PLANNED: begin
          if (slot_work) begin
            state <= plan_write ? S_IDLE : S_READ;
          end
        end

        S_READ: begin
          if (position == READ_RETURN) begin
            state <= S_COMPARE;
          end
        end

        S_COMPARE: begin
          state <= S_DECIDE;
        end

        S_DECIDE: begin
          state <= (do_write || do_stash) ? S_PLANNED : S_IDLE;
          if (ends_run) begin
            drain_active <= 1'b0;
          end
          if (do_kick) begin
            drain_kicks <= drain_kicks + 8'd1;
            drain_way <= kick_way;
          end
          if (do_stuck) begin
            stuck[drain_entry] <= 1'b1;
          end
          if (unstick) begin
            stuck <= '0;
          end
          if (do_step4) begin
            step4 <= 1'b1;
            if (!drain_continues) begin
              drain_active <= 1'b1;
              drain_entry <= lowest_movable;
              drain_kicks <= '0;
            end
          end
          if (count_up) begin
            valid_count <= valid_count + COUNT_W'(1);
          end
          if (count_down) begin
            valid_count <= valid_count - COUNT_W'(1);
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (cpl_valid) begin
        step4 <= 1'b0;
      end
    end
  end

  // Index of the next read, then its buckets
  // Each register of the read and plan steps below keeps its load condition
  // under its gate, so a gate stuck open changes no output.
  logic target_clk;
  logic bucket_clk;

  kloof_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (choose),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (choose) begin
      if (choose_kind == READ_COMMAND) begin
        target_index <= command_index;
      end else begin
        target_index <= stash_index[choose_entry];
      end
    end
  end

  kloof_clock_gate u_bucket_gate (
    .clk         (clk),
    .enable      (state == S_TARGET),
    .test_enable (scan_en),
    .gated_clk   (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    if (state == S_TARGET) begin
      bucket0 <= hash0;
      bucket1 <= hash1;
    end
  end

  // Read data, then compares, one registered step each
  logic read_clk;

  kloof_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (state == S_READ && position == READ_RETURN),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == S_READ && position == READ_RETURN) begin
      read0 <= rd_way0;
      read1 <= rd_way1;
      resident <= stash_entries[ENTRY_W*drain_entry +: ENTRY_W];
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_COMPARE) begin
      hit0 <= read0[ENT_VALID] && read0[ENT_INDEX_HI:ENT_INDEX_LO] == command_index;
      hit1 <= read1[ENT_VALID] && read1[ENT_INDEX_HI:ENT_INDEX_LO] == command_index;
      generation0 <= read0[ENT_GEN_HI:ENT_GEN_LO] == command_gen;
      generation1 <= read1[ENT_GEN_HI:ENT_GEN_LO] == command_gen;
      kick_below_bound <= drain_kicks < kick_bound;
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        stash_hit[e] <= stash_valid[e] && stash_index[e] == command_index;
        stash_match[e] <= stash_valid[e] && stash_index[e] == command_index
                          && stash_gen[e] == command_gen;
      end
    end
  end

  // Plan for the next slot: a read from the target, or the decided write
  always_ff @(posedge clk) begin
    if (rst) begin
      plan_valid <= 1'b0;
      plan_write <= 1'b0;
      plan_st_valid <= 1'b0;
      plan_cpl_valid <= 1'b0;
      plan_ev_kick <= 1'b0;
      plan_ev_stash_place <= 1'b0;
    end else if (state == S_TARGET) begin
      plan_valid <= 1'b1;
      plan_write <= 1'b0;
      plan_st_valid <= 1'b0;
      plan_cpl_valid <= 1'b0;
      plan_ev_kick <= 1'b0;
      plan_ev_stash_place <= 1'b0;
    end else if (deciding) begin
      plan_valid <= do_write;
      plan_write <= 1'b1;
      plan_st_valid <= do_stash;
      plan_cpl_valid <= do_complete;
      plan_ev_kick <= do_kick;
      plan_ev_stash_place <= place_new;
    end
  end

  logic plan_clk;

  kloof_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (deciding),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (deciding) begin
      plan_way <= decide_way;
      plan_cpl_status <= decide_status;
      if (read_kind == READ_DRAIN) begin
        plan_data <= resident;
        plan_st_index <= drain_entry;
        plan_st_set <= do_kick;
        plan_st_entry <= kick_way ? read1 : read0;
      end else if (command_insert) begin
        plan_data <= insert_entry;
        plan_st_index <= (stash_hit != '0) ? hit_entry : lowest_free;
        plan_st_set <= 1'b1;
        plan_st_entry <= insert_entry;
      end else begin
        plan_data <= '0;
        plan_st_index <= match_entry;
        plan_st_set <= 1'b0;
        plan_st_entry <= insert_entry;
      end
    end
  end

  // Table operation, stash update, completion and events
  logic issue;

  assign issue = slot_work && state == S_PLANNED;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_all <= 1'b0;
      op_way <= 1'b0;
      st_valid <= 1'b0;
      st_set <= 1'b0;
      cpl_valid <= 1'b0;
      cpl_data <= '0;
      ev_insert <= 1'b0;
      ev_invalidate <= 1'b0;
      ev_kick <= 1'b0;
      ev_stash_place <= 1'b0;
      ev_reject <= 1'b0;
    end else begin
      op_valid <= 1'b0;
      st_valid <= 1'b0;
      cpl_valid <= 1'b0;
      cpl_data <= '0;
      ev_insert <= 1'b0;
      ev_invalidate <= 1'b0;
      ev_kick <= 1'b0;
      ev_stash_place <= 1'b0;
      ev_reject <= 1'b0;

      if (clearing) begin
        op_valid <= 1'b1;
        op_write <= 1'b1;
        op_all <= 1'b1;
        op_way <= 1'b0;
      end else if (issue) begin
        op_valid <= plan_valid;
        op_write <= plan_write;
        op_all <= 1'b0;
        op_way <= plan_way;
        st_valid <= plan_st_valid;
        st_set <= plan_st_set;
        cpl_valid <= plan_cpl_valid;
        cpl_data <= plan_cpl_valid ? {command_tag, plan_cpl_status} : '0;
        ev_insert <= plan_cpl_valid && command_insert;
        ev_invalidate <= plan_cpl_valid && command_invalidate;
        ev_kick <= plan_ev_kick;
        ev_stash_place <= plan_ev_stash_place;
      end

      // Full and not found complete after the read, bad opcode at once
      if (deciding && do_finish) begin
        cpl_valid <= 1'b1;
        cpl_data <= {command_tag, decide_status};
        ev_reject <= command_insert;
      end
      if (bad_pending) begin
        cpl_valid <= 1'b1;
        cpl_data <= {command_tag, CPL_BAD_OPCODE};
      end
    end
  end

  logic operation_clk;

  kloof_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (clearing || issue),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    if (clearing) begin
      op_bucket0 <= {1'b0, clear_address};
      op_bucket1 <= {1'b0, clear_address};
      op_data <= '0;
    end else if (issue) begin
      op_bucket0 <= bucket0;
      op_bucket1 <= bucket1;
      op_data <= plan_data;
      st_index <= plan_st_index;
      st_entry <= plan_st_entry;
    end
  end

  // Checks, held off until the reset is a known low, since four-state
  // simulation starts with it unknown
  a_one_completion : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(bad_pending && ((deciding && do_finish) || (issue && plan_cpl_valid))));

  a_ready_not_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cmd_ready |-> !command_held);

  a_ready_copy : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cmd_ready == cmd_ready_copy);

  a_ready_alternates : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    cmd_ready |=> !cmd_ready);

  a_no_ready_in_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    slot |-> !cmd_ready);

  a_command_stable : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    command_held |-> $stable(landed_data));

  a_commit_when_empty : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit_taken |-> valid_count == '0 && stash_valid == '0 && !command_held);

  a_stuck_on_residents : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (stuck & ~stash_valid) == '0);

  a_plan_before_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    slot_work |-> state inside {S_IDLE, S_PLANNED, S_READ});

endmodule
