// Register ring node of the ring clock domain. Every ring word passes through
// one register. A header for this node followed at once by a data word reads a
// register into the data word or writes the data word into a register. The
// node holds the shadow seeds and kick bound that a commit carries to the core,
// the commit status, and the latest counter snapshot from the core.
module kloof_ring_node
  import kloof_pkg::*;
#(
  parameter int         LANES = 5,
  parameter logic [7:0] NODE = RING_NODE_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic [RING_W-1:0]           in_data,
  output logic                        out_valid,
  output logic [RING_W-1:0]           out_data,

  output logic                        commit_start,
  output logic [2*SEED_W+7:0]         commit_shadow,
  input  logic                        commit_idle,
  input  logic                        commit_done,
  input  logic                        commit_result,

  input  logic                        snap_valid,
  input  logic [32*(3*LANES+6)-1:0]   snap_data,
  output logic                        snap_take
);

  localparam int COUNTERS = 3 * LANES + 6;
  localparam int SEED_ROWS = 2 * ROWS;
  localparam int HEADER_WRITE = 23;
  localparam int HEADER_SERVED = 22;

  logic                    frame_open;
  logic                    selected;
  logic                    selected_write;
  logic [7:0]              selected_address;
  logic                    header_hit;
  logic                    data_cycle;
  logic                    write_cycle;
  logic [RING_W-1:0]       read_data;
  logic [RING_W-1:0]       out_word;

  logic [SEED_ROWS-1:0]    seed_write;
  logic [SEED_ROWS-1:0]    seed_clk;
  logic [INDEX_W-1:0]      seed_row [SEED_ROWS];
  logic                    kick_write;
  logic                    kick_clk;
  logic [7:0]              kick_bound;
  logic                    status_write;
  logic                    running;
  logic                    taken;
  logic                    refused;
  logic                    arrived;
  logic                    snapshot_clk;
  logic [32*COUNTERS-1:0]  snapshot;

  // Frame decode
  assign header_hit = in_valid & frame_open & (in_data[31:24] == NODE) & ~in_data[HEADER_SERVED];
  assign data_cycle = in_valid & selected;
  assign write_cycle = data_cycle & selected_write;

  // frame_open stays low after a reset until the first idle cycle, so a node
  // reset in mid-frame cannot take a data word for a header.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      selected <= 1'b0;
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      frame_open <= ~in_valid;
      selected <= header_hit;
      out_valid <= in_valid;
      out_data <= out_word;
    end
  end

  // Header fields, used only in the cycle after a hit
  always_ff @(posedge clk) begin
    selected_write <= in_data[HEADER_WRITE];
    selected_address <= in_data[7:0];
  end

  // The served bit is set as the header passes, before the data word is seen,
  // so the header of a frame that is then abandoned still goes on as served.
  always_comb begin
    out_word = in_data;
    if (!in_valid) begin
      out_word = '0;
    end else if (header_hit) begin
      out_word[HEADER_SERVED] = 1'b1;
    end else if (data_cycle && !selected_write) begin
      out_word = read_data;
    end
  end

  // Register read
  always_comb begin
    read_data = '0;
    for (int row = 0; row < SEED_ROWS; row++) begin
      if (selected_address == RA_SEED_FIRST + 8'(row)) begin
        read_data[INDEX_W-1:0] = seed_row[row];
      end
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (selected_address == RA_COUNTER_FIRST + 8'(index)) begin
        read_data = snapshot[32*index +: 32];
      end
    end
    case (selected_address)
      RA_KICK_BOUND: begin
        read_data[7:0] = kick_bound;
      end
      RA_STATUS: begin
        read_data[3:0] = {arrived, refused, taken, running};
      end
      RA_INFO: begin
        read_data[3:0] = 4'(LANES);
        read_data[15:8] = 8'(COUNTERS);
      end
      default: begin
      end
    endcase
  end

  // Shadow seed rows
  for (genvar row = 0; row < SEED_ROWS; row++) begin : g_seed
    logic [INDEX_W-1:0] shadow;

    assign seed_write[row] = write_cycle & (selected_address == RA_SEED_FIRST + 8'(row));

    kloof_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | seed_write[row]),
      .test_enable (scan_en),
      .gated_clk   (seed_clk[row])
    );

    always_ff @(posedge seed_clk[row]) begin
      if (rst) begin
        shadow <= SEED_RESET[INDEX_W*row +: INDEX_W];
      end else begin
        shadow <= in_data[INDEX_W-1:0];
      end
    end

    assign seed_row[row] = shadow;
    assign commit_shadow[INDEX_W*row +: INDEX_W] = shadow;
  end

  // Shadow kick bound
  assign kick_write = write_cycle & (selected_address == RA_KICK_BOUND);

  kloof_clock_gate u_kick_gate (
    .clk         (clk),
    .enable      (rst | kick_write),
    .test_enable (scan_en),
    .gated_clk   (kick_clk)
  );

  always_ff @(posedge kick_clk) begin
    if (rst) begin
      kick_bound <= KICK_BOUND_RESET;
    end else begin
      kick_bound <= in_data[7:0];
    end
  end

  assign commit_shadow[2*SEED_W +: 8] = kick_bound;

  // Commit control and status
  assign commit_start = write_cycle & (selected_address == RA_CONTROL) & in_data[0];
  assign status_write = write_cycle & (selected_address == RA_STATUS);

  // running follows the handshake, not the outcome bits. The handshake shows
  // no idle before the cycle in which taken or refused is set. At the
  // specified clocks it stays busy for one cycle after that, while the
  // acknowledge falls, unless a core reset has already cleared the
  // acknowledge. A start while it is busy is ignored.
  assign running = ~commit_idle;

  // A completion in the cycle of a write-1-to-clear wins, so no outcome is lost
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      refused <= 1'b0;
      arrived <= 1'b0;
    end else begin
      taken <= (commit_done & commit_result) | (taken & ~(status_write & in_data[1]));
      refused <= (commit_done & ~commit_result) | (refused & ~(status_write & in_data[2]));
      arrived <= arrived | snap_valid;
    end
  end

  // Counter snapshots
  kloof_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (rst | snap_valid),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot <= '0;
    end else begin
      snapshot <= snap_data;
    end
  end

  assign snap_take = snap_valid;

endmodule
