// Kloof-KVP memory-key validation block.
// Each lane checks one remote key per core cycle against its own replica of a
// two-way cuckoo table and the shared stash, and answers exactly ten cycles
// later. The engine owns frame cycle 15 for table updates, and the register
// ring in its own clock domain holds the seeds, the kick bound and counters.
module kloof_kvp
  import kloof_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  input  logic [LANES-1:0]         lane_req_valid,
  input  logic [REQ_W*LANES-1:0]   lane_req_data,
  output logic [LANES-1:0]         lane_slot_open,
  output logic [LANES-1:0]         lane_rsp_valid,
  output logic [RSP_W*LANES-1:0]   lane_rsp_data,

  input  logic                     mnt_cmd_valid,
  input  logic [CMD_W-1:0]         mnt_cmd_data,
  output logic                     mnt_cmd_ready,
  output logic                     mnt_cpl_valid,
  output logic [CPL_W-1:0]         mnt_cpl_data,

  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,

  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  localparam int COUNTERS = 3 * LANES + 6;
  localparam int COMMIT_W = 2 * SEED_W + 8;
  localparam int WAYS = 2 * LANES;

  // The engine reads replica 2, which the floorplan places beside it
  localparam int ENGINE_REPLICA = (LANES > 2) ? 2 : LANES - 1;

  // Reset synchronizers
  logic rst_n_sync;
  logic ring_rst_n_sync;
  logic rst;
  logic ring_rst;

  kloof_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  kloof_sync u_ring_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  assign rst = ~rst_n_sync;
  assign ring_rst = ~ring_rst_n_sync;

  // Frame count and slot
  logic [3:0] frame_cycle;
  logic       slot;
  logic       slot_next;
  logic       table_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 4'd1;
    end
  end

  assign slot = (frame_cycle == SLOT_CYCLE);
  assign slot_next = (frame_cycle == SLOT_CYCLE - 4'd1);

  // One slot-open register per lane, beside its pins
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_slot_open <= '0;
    end else begin
      lane_slot_open <= {LANES{table_ready && !slot_next}};
    end
  end

  // Seeds from the engine
  logic [SEED_W-1:0] seed0;
  logic [SEED_W-1:0] seed1;

  // Lane to way and stash wiring
  logic [LANES-1:0]          lk_valid;
  logic [BUCKET_W-1:0]       lk_bucket0 [LANES];
  logic [BUCKET_W-1:0]       lk_bucket1 [LANES];
  logic [ENTRY_W-1:0]        way_data [WAYS];
  logic [LANES-1:0]          search_valid;
  logic [INDEX_W*LANES-1:0]  search_index;
  logic [ENTRY_W*LANES-1:0]  search_entry;

  // Counter events
  logic [LANES-1:0] ev_accept;
  logic [LANES-1:0] ev_success;
  logic [LANES-1:0] ev_fault;
  logic [LANES-1:0] ev_ignored;
  logic             ev_insert;
  logic             ev_invalidate;
  logic             ev_kick;
  logic             ev_stash_place;
  logic             ev_reject;

  // Engine operation and its fan-out
  logic                  op_valid;
  logic                  op_write;
  logic                  op_all;
  logic                  op_way;
  logic [BUCKET_W-1:0]   op_bucket0;
  logic [BUCKET_W-1:0]   op_bucket1;
  logic [ENTRY_W-1:0]    op_data;
  logic [WAYS-1:0]       fo_valid;
  logic                  fo_write;
  logic                  fo_all;
  logic [BUCKET_W-1:0]   fo_bucket0;
  logic [BUCKET_W-1:0]   fo_bucket1;
  logic [ENTRY_W-1:0]    fo_data;

  // Stash update
  logic                  st_valid;
  logic [1:0]            st_index;
  logic                  st_set;
  logic [ENTRY_W-1:0]    st_entry;
  logic [ENTRY_W*STASH_ENTRIES-1:0] stash_entries;

  // Lanes and their ways
  for (genvar lane = 0; lane < LANES; lane++) begin : g_rep
    kloof_lane u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .req_valid     (lane_req_valid[lane]),
      .req_data      (lane_req_data[REQ_W*lane +: REQ_W]),
      .slot_open     (lane_slot_open[lane]),
      .seed0         (seed0),
      .seed1         (seed1),
      .lk_valid      (lk_valid[lane]),
      .lk_bucket0    (lk_bucket0[lane]),
      .lk_bucket1    (lk_bucket1[lane]),
      .search_valid  (search_valid[lane]),
      .search_index  (search_index[INDEX_W*lane +: INDEX_W]),
      .search_entry  (search_entry[ENTRY_W*lane +: ENTRY_W]),
      .way0_data     (way_data[2*lane]),
      .way1_data     (way_data[2*lane+1]),
      .rsp_valid     (lane_rsp_valid[lane]),
      .rsp_data      (lane_rsp_data[RSP_W*lane +: RSP_W]),
      .ev_accept     (ev_accept[lane]),
      .ev_success    (ev_success[lane]),
      .ev_fault      (ev_fault[lane]),
      .ev_ignored    (ev_ignored[lane])
    );

    kloof_way u_way0 (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .lk_valid   (lk_valid[lane]),
      .lk_bucket  (lk_bucket0[lane]),
      .fo_valid   (fo_valid[2*lane]),
      .fo_write   (fo_write),
      .fo_all     (fo_all),
      .fo_bucket  (fo_bucket0),
      .fo_data    (fo_data),
      .way_data   (way_data[2*lane])
    );

    kloof_way u_way1 (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .lk_valid   (lk_valid[lane]),
      .lk_bucket  (lk_bucket1[lane]),
      .fo_valid   (fo_valid[2*lane+1]),
      .fo_write   (fo_write),
      .fo_all     (fo_all),
      .fo_bucket  (fo_bucket1),
      .fo_data    (fo_data),
      .way_data   (way_data[2*lane+1])
    );
  end

  // Write fan-out
  kloof_write_fanout #(
    .LANES          (LANES),
    .ENGINE_REPLICA (ENGINE_REPLICA)
  ) u_fanout (
    .clk         (clk),
    .rst         (rst),
    .op_valid    (op_valid),
    .op_write    (op_write),
    .op_all      (op_all),
    .op_way      (op_way),
    .op_bucket0  (op_bucket0),
    .op_bucket1  (op_bucket1),
    .op_data     (op_data),
    .fo_valid    (fo_valid),
    .fo_write    (fo_write),
    .fo_all      (fo_all),
    .fo_bucket0  (fo_bucket0),
    .fo_bucket1  (fo_bucket1),
    .fo_data     (fo_data)
  );

  // Stash
  kloof_stash #(
    .LANES (LANES)
  ) u_stash (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .st_valid      (st_valid),
    .st_index      (st_index),
    .st_set        (st_set),
    .st_entry      (st_entry),
    .search_valid  (search_valid),
    .search_index  (search_index),
    .search_entry  (search_entry),
    .entries       (stash_entries)
  );

  // Commit crossing, ring to core
  logic                  commit_start;
  logic [COMMIT_W-1:0]   commit_shadow;
  logic                  commit_idle;
  logic                  commit_done;
  logic                  commit_result;
  logic                  commit_valid;
  logic [COMMIT_W-1:0]   commit_data;
  logic                  commit_take;
  logic                  commit_taken;

  kloof_handshake #(
    .WIDTH    (COMMIT_W),
    .RESULT_W (1)
  ) u_commit_xing (
    .scan_en     (scan_en),
    .src_clk     (ring_clk),
    .src_rst     (ring_rst),
    .src_start   (commit_start),
    .src_data    (commit_shadow),
    .src_idle    (commit_idle),
    .src_done    (commit_done),
    .src_result  (commit_result),
    .dst_clk     (clk),
    .dst_rst     (rst),
    .dst_valid   (commit_valid),
    .dst_data    (commit_data),
    .dst_take    (commit_take),
    .dst_result  (commit_taken)
  );

  // Maintenance landing registers
  // The maintenance pins sit under 86 um of SRAM, so each pin drives exactly
  // one flop D and nothing else. No reset is needed: the engine ignores the
  // landed valid unless mnt_cmd_ready was high in the cycle before, and the
  // data register loads only while ready is high, so it holds a taken command
  // until its completion.
  logic               cmd_landed_valid;
  logic [CMD_W-1:0]   cmd_landed_data;
  logic               cmd_landed_clk;
  logic               cmd_ready_copy;

  always_ff @(posedge clk) begin
    cmd_landed_valid <= mnt_cmd_valid;
  end

  kloof_clock_gate u_cmd_landed_gate (
    .clk         (clk),
    .enable      (cmd_ready_copy),
    .test_enable (scan_en),
    .gated_clk   (cmd_landed_clk)
  );

  always_ff @(posedge cmd_landed_clk) begin
    cmd_landed_data <= mnt_cmd_data;
  end

  // Engine
  kloof_engine #(
    .LANES (LANES)
  ) u_engine (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .slot           (slot),
    .slot_next      (slot_next),
    .landed_valid   (cmd_landed_valid),
    .landed_data    (cmd_landed_data),
    .cmd_ready      (mnt_cmd_ready),
    .cmd_ready_copy (cmd_ready_copy),
    .cpl_valid      (mnt_cpl_valid),
    .cpl_data       (mnt_cpl_data),
    .op_valid       (op_valid),
    .op_write       (op_write),
    .op_all         (op_all),
    .op_way         (op_way),
    .op_bucket0     (op_bucket0),
    .op_bucket1     (op_bucket1),
    .op_data        (op_data),
    .st_valid       (st_valid),
    .st_index       (st_index),
    .st_set         (st_set),
    .st_entry       (st_entry),
    .stash_entries  (stash_entries),
    .rd_way0        (way_data[2*ENGINE_REPLICA]),
    .rd_way1        (way_data[2*ENGINE_REPLICA+1]),
    .seed0          (seed0),
    .seed1          (seed1),
    .table_ready    (table_ready),
    .commit_valid   (commit_valid),
    .commit_data    (commit_data),
    .commit_take    (commit_take),
    .commit_taken   (commit_taken),
    .ev_insert      (ev_insert),
    .ev_invalidate  (ev_invalidate),
    .ev_kick        (ev_kick),
    .ev_stash_place (ev_stash_place),
    .ev_reject      (ev_reject)
  );

  // Counters and their snapshot crossing, core to ring
  logic [32*COUNTERS-1:0] counts;
  logic                   snap_idle;
  logic                   snap_valid;
  logic [32*COUNTERS-1:0] snap_data;
  logic                   snap_take;

  kloof_counters #(
    .LANES (LANES)
  ) u_counters (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lane_accept     (ev_accept),
    .lane_success    (ev_success),
    .lane_fault      (ev_fault),
    .lane_ignored    (ev_ignored),
    .ev_insert       (ev_insert),
    .ev_invalidate   (ev_invalidate),
    .ev_kick         (ev_kick),
    .ev_stash_place  (ev_stash_place),
    .ev_reject       (ev_reject),
    .counts          (counts)
  );

  kloof_handshake #(
    .WIDTH    (32 * COUNTERS),
    .RESULT_W (1)
  ) u_snap_xing (
    .scan_en     (scan_en),
    .src_clk     (clk),
    .src_rst     (rst),
    .src_start   (snap_idle),
    .src_data    (counts),
    .src_idle    (snap_idle),
    .src_done    (),
    .src_result  (),
    .dst_clk     (ring_clk),
    .dst_rst     (ring_rst),
    .dst_valid   (snap_valid),
    .dst_data    (snap_data),
    .dst_take    (snap_take),
    .dst_result  (1'b1)
  );

  // Ring landing registers, without reset for the same reason: the node is
  // held in reset while they may hold anything
  logic               ring_landed_valid;
  logic [RING_W-1:0]  ring_landed_data;

  always_ff @(posedge ring_clk) begin
    ring_landed_valid <= ring_in_valid;
    ring_landed_data <= ring_in_data;
  end

  // Register ring
  kloof_ring_node #(
    .LANES (LANES)
  ) u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .in_valid       (ring_landed_valid),
    .in_data        (ring_landed_data),
    .out_valid      (ring_out_valid),
    .out_data       (ring_out_data),
    .commit_start   (commit_start),
    .commit_shadow  (commit_shadow),
    .commit_idle    (commit_idle),
    .commit_done    (commit_done),
    .commit_result  (commit_result),
    .snap_valid     (snap_valid),
    .snap_data      (snap_data),
    .snap_take      (snap_take)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
