`timescale 1ns/1ps
// Top-level testbench of Kloof-KVP: the design, its clocks, and the port
// copies to and from the bench object

// Simulator differences
//
// The test threads step on the events core_tick and ring_tick, which this
// module fires at each falling edge. Verilator clears a class event's fired
// flag only when a process waits on it, not at the end of the time step, so
// a tick that fired while no process waited woke the next @ on it at once,
// in a time step without that edge. A thread that turned from one clock's
// tick to the other's then counted one edge too many. In the zero-length
// cases the wait for the ring ended one ring cycle early, so the first insert
// was taken in frame cycle 8 rather than 14 and completed one frame sooner,
// and they took 3,405 cycles against 3,421 in the simulator of tools/sim.mk,
// which follows the standard. The bench's run task now keeps one process
// waiting on each tick, so every fired flag is taken in its own time step,
// and both simulators give the same cycle count in every run. The commit
// start is still polled through commit_flight, not waited for on
// commit_started, for the same reason.
//
// The arguments of a call are evaluated from right to left in Verilator and
// from left to right in the simulator of tools/sim.mk. Verilator also
// evaluates both arms of a ?: whose result is wider than 64 bits, and turns
// an if and else that assign one such variable into a ?:. Random draws made
// as arguments of one call, or in both arms of such a choice, gave an
// entry's or a request's fields other values in each simulator, and the
// watch of an invalidate drew two tags a lane in each cycle in one of them.
// Release 2.0's counts agreed by chance. Once requests with no access bit
// were answered missing rights, test=workload and test=zero_fields ended 10
// and 16 cycles apart. Every draw now has a statement of its own, outside
// any such choice.

// Module name of the design under test
`ifndef KLOOF_DUT
`define KLOOF_DUT kloof_kvp
`endif

module kloof_kvp_tb;

  import kloof_pkg::*;
  import kloof_model_pkg::*;
  import kloof_bench_pkg::*;

  kloof_bench bench = new();

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     ring_clk = 1'b0;
  logic                     ring_rst_n = 1'b0;
  logic [LANES-1:0]         lane_req_valid = '0;
  logic [REQ_W*LANES-1:0]   lane_req_data = '0;
  logic [LANES-1:0]         lane_slot_open;
  logic [LANES-1:0]         lane_rsp_valid;
  logic [RSP_W*LANES-1:0]   lane_rsp_data;
  logic                     mnt_cmd_valid = 1'b0;
  logic [CMD_W-1:0]         mnt_cmd_data = '0;
  logic                     mnt_cmd_ready;
  logic                     mnt_cpl_valid;
  logic [CPL_W-1:0]         mnt_cpl_data;
  logic                     ring_in_valid = 1'b0;
  logic [RING_W-1:0]        ring_in_data = '0;
  logic                     ring_out_valid;
  logic [RING_W-1:0]        ring_out_data;
  logic                     scan_en = 1'b0;
  logic [15:0]              scan_in = '0;
  logic [15:0]              scan_out;

  `KLOOF_DUT dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .lane_req_valid (lane_req_valid),
    .lane_req_data  (lane_req_data),
    .lane_slot_open (lane_slot_open),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_data  (lane_rsp_data),
    .mnt_cmd_valid  (mnt_cmd_valid),
    .mnt_cmd_data   (mnt_cmd_data),
    .mnt_cmd_ready  (mnt_cmd_ready),
    .mnt_cpl_valid  (mnt_cpl_valid),
    .mnt_cpl_data   (mnt_cpl_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run settings and clocks, on a picosecond grid so that the bench knows
  // every edge
  initial begin
    bit [63:0] mix;
    void'($value$plusargs("test=%s", bench.test_name));
    void'($value$plusargs("domain=%s", bench.domain));
    void'($value$plusargs("seed=%d", bench.seed));
    void'($value$plusargs("period_ns=%f", bench.core_period_ns));
    void'($value$plusargs("ring_period_ns=%f", bench.ring_period_ns));
    bench.core_period_ps = longint'(bench.core_period_ns * 1000.0);
    bench.core_high_ps = bench.core_period_ps / 2;
    bench.ring_period_ps = longint'(bench.ring_period_ns * 1000.0);
    mix = 64'h9e3779b97f4a7c15 ^ (64'(bench.seed) * 64'h2545f4914f6cdd1d);
    for (int i = 0; i < bench.test_name.len(); i++) begin
      mix = (mix ^ 64'(bench.test_name[i])) * 64'h0000_0100_0000_01b3;
    end
    for (int i = 0; i < bench.domain.len(); i++) begin
      mix = (mix ^ 64'(bench.domain[i])) * 64'h0000_0100_0000_01b3;
    end
    bench.stimulus = new(mix);

    fork
      forever begin
        #((bench.core_period_ps - bench.core_high_ps) / 1000.0);
        clk = 1'b1;
        #(bench.core_high_ps / 1000.0);
        clk = 1'b0;
      end
      begin
        #(bench.ring_offset_ps / 1000.0);
        forever begin
          ring_clk = 1'b1;
          #((bench.ring_period_ps / 2) / 1000.0);
          ring_clk = 1'b0;
          #((bench.ring_period_ps - bench.ring_period_ps / 2) / 1000.0);
        end
      end
    join_none
  end

  // The bench's copies of the reset synchronizers
  bit core_sync1 = 1'b1;
  bit core_sync2 = 1'b1;
  bit ring_sync1 = 1'b1;
  bit ring_sync2 = 1'b1;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
  end

  always @(posedge ring_clk) begin
    ring_sync1 <= ring_rst_n;
    ring_sync2 <= ring_sync1;
  end

  // Port copies: outputs in, the bench's step, inputs out
  always @(negedge clk) begin
    bench.core_sync1 = core_sync1;
    bench.core_sync2 = core_sync2;
    bench.lane_slot_open = lane_slot_open;
    bench.lane_rsp_valid = lane_rsp_valid;
    bench.lane_rsp_data = lane_rsp_data;
    bench.mnt_cmd_ready = mnt_cmd_ready;
    bench.mnt_cpl_valid = mnt_cpl_valid;
    bench.mnt_cpl_data = mnt_cpl_data;
    bench.core_step();
    lane_req_valid = bench.lane_req_valid;
    lane_req_data = bench.lane_req_data;
    mnt_cmd_valid = bench.mnt_cmd_valid;
    mnt_cmd_data = bench.mnt_cmd_data;
    -> bench.core_tick;
  end

  always @(negedge ring_clk) begin
    bench.ring_sync1 = ring_sync1;
    bench.ring_sync2 = ring_sync2;
    bench.ring_out_valid = ring_out_valid;
    bench.ring_out_data = ring_out_data;
    bench.ring_step();
    ring_in_valid = bench.ring_in_valid;
    ring_in_data = bench.ring_in_data;
    -> bench.ring_tick;
  end

  always @(bench.reset_request) begin
    rst_n = bench.rst_n;
    ring_rst_n = bench.ring_rst_n;
  end

  // Watchdog
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    if (!bench.finished) begin
      bench.fail("watchdog: the run did not finish");
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    #0;
    bench.run();
    $finish;
  end

endmodule
