// Core event counters, 32 bits each, wrapping
module kloof_counters #(
  parameter int LANES = 5
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [LANES-1:0]            lane_accept,
  input  logic [LANES-1:0]            lane_success,
  input  logic [LANES-1:0]            lane_fault,
  input  logic [LANES-1:0]            lane_ignored,
  input  logic                        ev_insert,
  input  logic                        ev_invalidate,
  input  logic                        ev_kick,
  input  logic                        ev_stash_place,
  input  logic                        ev_reject,
  output logic [32*(3*LANES+6)-1:0]   counts
);

  localparam int COUNTERS = 3 * LANES + 6;
  localparam int IGNORED = 3 * LANES;
  localparam int SUM_W = $clog2(LANES + 1);

  logic [LANES-1:0] accept_q;
  logic [LANES-1:0] success_q;
  logic [LANES-1:0] fault_q;
  logic [LANES-1:0] ignored_q;
  logic [4:0]       engine_q;
  logic [SUM_W-1:0] ignored_sum;
  logic [31:0]      step  [COUNTERS];
  logic [31:0]      count [COUNTERS];

  // Event registers
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q <= '0;
      success_q <= '0;
      fault_q <= '0;
      ignored_q <= '0;
      engine_q <= '0;
    end else begin
      accept_q <= lane_accept;
      success_q <= lane_success;
      fault_q <= lane_fault;
      ignored_q <= lane_ignored;
      engine_q <= {ev_reject, ev_stash_place, ev_kick, ev_invalidate, ev_insert};
    end
  end

  // Ignored requests of all lanes
  always_comb begin
    ignored_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      ignored_sum = ignored_sum + SUM_W'(ignored_q[lane]);
    end
  end

  // Increment of each counter
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      step[lane] = {31'd0, accept_q[lane]};
      step[LANES+lane] = {31'd0, success_q[lane]};
      step[2*LANES+lane] = {31'd0, fault_q[lane]};
    end
    step[IGNORED] = 32'(ignored_sum);
    for (int event_index = 0; event_index < 5; event_index++) begin
      step[IGNORED+1+event_index] = {31'd0, engine_q[event_index]};
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst) begin
        count[index] <= '0;
      end else begin
        count[index] <= count[index] + step[index];
      end
    end
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counts
    assign counts[32*index +: 32] = count[index];
  end

endmodule
