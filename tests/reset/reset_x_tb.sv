`timescale 1ns/1ps
// Four-state power-up of the block: both resets at their minimum lengths from
// an all-X start, then a lookup and a seed commit right after the table clear,
// an insert, and a lookup that hits. No control output may be unknown once
// its domain's reset has acted.
`ifndef KLOOF_DUT
`define KLOOF_DUT kloof_kvp
`endif
`ifndef KLOOF_LANES
`define KLOOF_LANES 5
`endif

module reset_x_tb;

  import kloof_pkg::*;

  localparam int LANES = `KLOOF_LANES;

  // Minimum reset lengths from the interface page (Kloof-KVP interface, Resets)
  localparam real CORE_RESET_NS = 24.0;
  localparam real RING_RESET_NS = 64.0;

  // A reset input passes two synchronizer flops, and the output registers
  // load the synchronized reset at the third edge of their clock
  localparam int ACT_EDGES = 3;

  localparam int CLEAR_TIMEOUT = 300;
  localparam int POLL_LIMIT = 40;

  logic                     clk = 1'b0;
  logic                     ring_clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     ring_rst_n = 1'b0;
  logic [LANES-1:0]         lane_req_valid = '0;
  logic [REQ_W*LANES-1:0]   lane_req_data = 'x;
  logic [LANES-1:0]         lane_slot_open;
  logic [LANES-1:0]         lane_rsp_valid;
  logic [RSP_W*LANES-1:0]   lane_rsp_data;
  logic                     mnt_cmd_valid = 1'b0;
  logic [CMD_W-1:0]         mnt_cmd_data = 'x;
  logic                     mnt_cmd_ready;
  logic                     mnt_cpl_valid;
  logic [CPL_W-1:0]         mnt_cpl_data;
  logic                     ring_in_valid = 1'b0;
  logic [RING_W-1:0]        ring_in_data = 'x;
  logic                     ring_out_valid;
  logic [RING_W-1:0]        ring_out_data;
  logic                     scan_en = 1'b0;
  logic [15:0]              scan_in = 'x;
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

  // Clocks and resets
  always #0.370 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  initial begin
    #(CORE_RESET_NS) rst_n = 1'b1;
  end

  initial begin
    #(RING_RESET_NS) ring_rst_n = 1'b1;
  end

  // Edge counts since each reset fell at power-up
  int core_edges = 0;
  int ring_edges = 0;
  int core_cycle = 0;

  always @(posedge clk) begin
    core_edges++;
    core_cycle++;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  int failures = 0;
  int unknown_reports = 0;

  task automatic fail(string message);
    failures++;
    $error("%s", message);
  endtask

  task automatic report_unknown(string name, string value, string domain, int edges);
    unknown_reports++;
    if (unknown_reports <= 20) begin
      fail($sformatf("%s is unknown (%s) at %0.3f ns, %0d %s edges after its reset fell", name, value, $realtime,
                     edges, domain));
    end else begin
      failures++;
    end
  endtask

  // Unknown outputs
  // Outputs are sampled at the falling edge, half a cycle after they load
  always @(negedge clk) begin
    if (core_edges >= ACT_EDGES) begin
      if ($isunknown(lane_slot_open)) report_unknown("lane_slot_open", $sformatf("%b", lane_slot_open), "clk", core_edges);
      if ($isunknown(lane_rsp_valid)) report_unknown("lane_rsp_valid", $sformatf("%b", lane_rsp_valid), "clk", core_edges);
      if ($isunknown(lane_rsp_data)) report_unknown("lane_rsp_data", $sformatf("%b", lane_rsp_data), "clk", core_edges);
      if ($isunknown(mnt_cmd_ready)) report_unknown("mnt_cmd_ready", $sformatf("%b", mnt_cmd_ready), "clk", core_edges);
      if ($isunknown(mnt_cpl_valid)) report_unknown("mnt_cpl_valid", $sformatf("%b", mnt_cpl_valid), "clk", core_edges);
      if ($isunknown(mnt_cpl_data)) report_unknown("mnt_cpl_data", $sformatf("%b", mnt_cpl_data), "clk", core_edges);
      if ($isunknown(scan_out[13:0])) report_unknown("scan_out[13:0]", $sformatf("%b", scan_out[13:0]), "clk", core_edges);
      if (!rst_n && (lane_slot_open != '0 || mnt_cmd_ready)) begin
        fail($sformatf("a core port is open at %0.3f ns with rst_n low", $realtime));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= ACT_EDGES) begin
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", $sformatf("%b", ring_out_valid), "ring_clk", ring_edges);
      if ($isunknown(ring_out_data)) report_unknown("ring_out_data", $sformatf("%b", ring_out_data), "ring_clk", ring_edges);
      if ($isunknown(scan_out[15:14])) report_unknown("scan_out[15:14]", $sformatf("%b", scan_out[15:14]), "ring_clk", ring_edges);
      if (!ring_rst_n && ring_out_valid) begin
        fail($sformatf("ring_out_valid is high at %0.3f ns with ring_rst_n low", $realtime));
      end
    end
  end

  // Responses
  // Each accepted lookup expects its response exactly LATENCY cycles later
  logic [RSP_W-1:0] expected_rsp [int][LANES];
  logic [LANES-1:0] expected_valid [int];

  always @(negedge clk) begin
    if (rst_n && core_edges >= ACT_EDGES) begin
      logic [LANES-1:0] want;
      want = expected_valid.exists(core_cycle) ? expected_valid[core_cycle] : '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_rsp_valid[lane] !== want[lane]) begin
          fail($sformatf("lane %0d: lane_rsp_valid %b in cycle %0d, expected %b", lane,
                         lane_rsp_valid[lane], core_cycle, want[lane]));
        end else if (want[lane] && lane_rsp_data[RSP_W*lane +: RSP_W] !== expected_rsp[core_cycle][lane]) begin
          fail($sformatf("lane %0d: response %h in cycle %0d, expected %h", lane,
                         lane_rsp_data[RSP_W*lane +: RSP_W], core_cycle, expected_rsp[core_cycle][lane]));
        end
      end
    end
  end

  // Stimulus
  localparam logic [INDEX_W-1:0] KEY_INDEX = 24'h3c5a71;
  localparam logic [7:0] KEY_GEN = 8'h05;
  localparam logic [15:0] KEY_PD = 16'h0042;
  localparam logic [ADDR_W-1:0] KEY_START = 48'h0000_0001_0000;

  function automatic logic [REQ_W-1:0] request(int lane, int number);
    logic [REQ_W-1:0] word;
    word = '0;
    word[REQ_TAG_HI:REQ_TAG_LO] = 28'(number * 16 + lane);
    word[REQ_INDEX_HI:REQ_INDEX_LO] = KEY_INDEX;
    word[REQ_GEN_HI:REQ_GEN_LO] = KEY_GEN;
    word[REQ_PD_HI:REQ_PD_LO] = KEY_PD;
    word[REQ_ACC_HI:REQ_ACC_LO] = 4'h1;
    word[REQ_ADDR_HI:REQ_ADDR_LO] = KEY_START + 48'h40;
    word[REQ_LEN_HI:REQ_LEN_LO] = 32'h80;
    return word;
  endfunction

  // A lookup on every lane in the current cycle, which must be open
  task automatic lookup_all(int number, logic [3:0] status);
    if (lane_slot_open !== '1) begin
      fail($sformatf("lookup %0d: lanes not open in cycle %0d", number, core_cycle));
    end
    lane_req_valid = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_req_data[REQ_W*lane +: REQ_W] = request(lane, number);
      expected_rsp[core_cycle + LATENCY][lane] = {28'(number * 16 + lane), status};
    end
    expected_valid[core_cycle + LATENCY] = '1;
    @(negedge clk);
    lane_req_valid = '0;
    lane_req_data = 'x;
  endtask

  // Ring frames are driven and read in the ring domain
  logic [RING_W-1:0] ring_words [$];

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      ring_words.push_back(ring_out_data);
    end
  end

  task automatic ring_frame(logic write, logic [7:0] address, logic [31:0] data, output logic [31:0] answer);
    ring_words.delete();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {RING_NODE_DEFAULT, write, 1'b0, 14'd0, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    repeat (2) @(negedge ring_clk);
    if (ring_words.size() != 2 || ring_words[0][22] !== 1'b1) begin
      fail($sformatf("ring frame to 0x%h came back as %p", address, ring_words));
      answer = 'x;
    end else begin
      answer = ring_words[1];
    end
  endtask

  task automatic commit_and_wait();
    logic [31:0] status;
    ring_frame(1'b1, RA_CONTROL, 32'h1, status);
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      ring_frame(1'b0, RA_STATUS, '0, status);
      if (status[0] === 1'b0) begin
        break;
      end
    end
    if (status[2:0] !== 3'b010) begin
      fail($sformatf("commit after the table clear: status %b, expected taken (010)", status[2:0]));
    end else begin
      $display("commit after the table clear: taken by %0.3f ns", $realtime);
    end
  endtask

  task automatic insert(logic [11:0] tag);
    logic [ENTRY_W-1:0] entry;
    int waited;
    entry = '0;
    entry[ENT_INDEX_HI:ENT_INDEX_LO] = KEY_INDEX;
    entry[ENT_GEN_HI:ENT_GEN_LO] = KEY_GEN;
    entry[ENT_PD_HI:ENT_PD_LO] = KEY_PD;
    entry[ENT_RIGHTS_HI:ENT_RIGHTS_LO] = 4'hf;
    entry[ENT_VALID] = 1'b1;
    entry[ENT_START_HI:ENT_START_LO] = KEY_START;
    entry[ENT_LEN_HI:ENT_LEN_LO] = 27'h1000;
    @(negedge clk);
    mnt_cmd_valid = 1'b1;
    mnt_cmd_data = {OP_INSERT, tag, entry};
    while (mnt_cmd_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    mnt_cmd_valid = 1'b0;
    mnt_cmd_data = 'x;
    waited = 0;
    while (mnt_cpl_valid !== 1'b1 && waited < 20 * FRAME) begin
      @(negedge clk);
      waited++;
    end
    if (mnt_cpl_data !== {tag, CPL_INSERTED}) begin
      fail($sformatf("insert: completion %h after %0d cycles, expected %h", mnt_cpl_data, waited, {tag, CPL_INSERTED}));
    end
  endtask

  // The design's assertions are disabled by its synchronized resets, which
  // are unknown until the synchronizers fill. They are held off until both
  // resets have acted.
  initial begin
    $assertoff(0, dut);
    wait (core_edges >= ACT_EDGES && ring_edges >= ACT_EDGES);
    $asserton(0, dut);
  end

  initial begin
    int waited;

    // Table clear
    wait (rst_n);
    @(negedge clk);
    waited = 0;
    while (lane_slot_open !== '1 && waited < CLEAR_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (lane_slot_open !== '1) begin
      fail($sformatf("lanes still closed %0d cycles after the core reset", waited));
    end
    $display("lanes open %0d cycles after the core reset, at %0.3f ns", waited, $realtime);

    // Lookup and commit in the first open cycle; the table and stash are empty
    fork
      lookup_all(1, ST_NO_ENTRY);
      commit_and_wait();
    join

    // Insert, then a lookup that hits
    insert(12'h0a5);
    @(negedge clk);
    while (lane_slot_open !== '1) begin
      @(negedge clk);
    end
    lookup_all(2, ST_SUCCESS);
    repeat (LATENCY + 4) @(negedge clk);

    $display("RESET %s: %0d failures, %0d unknown output samples", failures == 0 ? "PASS" : "FAIL",
             failures, unknown_reports);
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "time-out at %0.3f ns", $realtime);
  end

endmodule
