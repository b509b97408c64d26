// Core event counters, 32 bits each, wrapping
module kloof_counters #(
  parameter int LANES = 5
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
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

  logic [LANES-1:0]          accept_q;
  logic [LANES-1:0]          success_q;
  logic [LANES-1:0]          fault_q;
  logic [LANES-1:0]          ignored_q;
  logic [4:0]                engine_q;
  logic [SUM_W-1:0]          ignored_sum;
  logic [31:0]               step [COUNTERS];

  // Packed, so that each counter stays a register of its own under its gate
  logic [COUNTERS-1:0][31:0] count;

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

  // Counter gates
  // Each counter is clocked in the cycles that its event register is set, and
  // in reset. The event register is the one that drives the increment, so a
  // count is never a cycle late, and a zero step still holds the count.
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0] count_clk;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      count_event[lane] = accept_q[lane];
      count_event[LANES+lane] = success_q[lane];
      count_event[2*LANES+lane] = fault_q[lane];
    end
    count_event[IGNORED] = ignored_q != '0;
    for (int event_index = 0; event_index < 5; event_index++) begin
      count_event[IGNORED+1+event_index] = engine_q[event_index];
    end
  end

  // Counters
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counts
    kloof_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[index] || rst),
      .test_enable (scan_en),
      .gated_clk   (count_clk[index])
    );

    always_ff @(posedge count_clk[index]) begin
      if (rst) begin
        count[index] <= '0;
      end else begin
        count[index] <= count[index] + step[index];
      end
    end

    assign counts[32*index +: 32] = count[index];
  end

endmodule
