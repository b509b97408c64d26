// Four-entry stash with a registered search port per lane.
// An update that the engine issues in slot s passes two registers and lands in
// its entry at the end of cycle s+3, the edge at which a lookup accepted in the
// slot would register its search. Each lane compares its search index with
// every valid entry and registers the matching entry, or zero, at the same edge
// as its SRAM read, so a lookup sees the stash and the table at one moment.
module kloof_stash
  import kloof_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  input  logic                               st_valid,
  input  logic [1:0]                         st_index,
  input  logic                               st_set,
  input  logic [ENTRY_W-1:0]                 st_entry,

  input  logic [LANES-1:0]                   search_valid,
  input  logic [INDEX_W*LANES-1:0]           search_index,
  output logic [ENTRY_W*LANES-1:0]           search_entry,

  output logic [ENTRY_W*STASH_ENTRIES-1:0]   entries
);

  // Update pipeline, a clear travels as a zero entry
  logic               update1_valid;
  logic [1:0]         update1_index;
  logic [ENTRY_W-1:0] update1_data;
  logic               update2_valid;
  logic [1:0]         update2_index;
  logic [ENTRY_W-1:0] update2_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      update1_valid <= 1'b0;
      update2_valid <= 1'b0;
    end else begin
      update1_valid <= st_valid;
      update2_valid <= update1_valid;
    end
  end

  always_ff @(posedge clk) begin
    update1_index <= st_index;
    update1_data <= st_set ? st_entry : '0;
    update2_index <= update1_index;
    update2_data <= update1_data;
  end

  // Entries
  for (genvar e = 0; e < STASH_ENTRIES; e++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry;

    kloof_clock_gate u_gate (
      .clk         (clk),
      .enable      ((update2_valid && (update2_index == e)) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        entry <= '0;
      end else begin
        entry <= update2_data;
      end
    end

    assign entries[ENTRY_W*e +: ENTRY_W] = entry;
  end

  // Search, one port a lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_search
    logic [STASH_ENTRIES-1:0] hit;
    logic [ENTRY_W-1:0]       found;
    logic [ENTRY_W-1:0]       result;

    for (genvar e = 0; e < STASH_ENTRIES; e++) begin : g_compare
      assign hit[e] = search_valid[lane]
                   && entries[ENTRY_W*e + ENT_VALID]
                   && (entries[ENTRY_W*e + ENT_INDEX_LO +: INDEX_W] == search_index[INDEX_W*lane +: INDEX_W]);
    end

    // At most one entry holds an index, so the matches are ORed
    always_comb begin
      found = '0;
      for (int e = 0; e < STASH_ENTRIES; e++) begin
        found = found | (entries[ENTRY_W*e +: ENTRY_W] & {ENTRY_W{hit[e]}});
      end
    end

    always_ff @(posedge clk) begin
      result <= found;
    end

    assign search_entry[ENTRY_W*lane +: ENTRY_W] = result;
  end

endmodule
