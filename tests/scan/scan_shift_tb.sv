`timescale 1ns/1ps
// Shifts a known pattern through every scan chain of a netlist and checks it
// at scan_out after exactly the chain's length
`ifndef KLOOF_DUT
`define KLOOF_DUT kloof_kvp
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 64;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs are held still; resets are released
  `KLOOF_DUT dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .lane_req_valid ('0),
    .lane_req_data  ('0),
    .lane_slot_open (),
    .lane_rsp_valid (),
    .lane_rsp_data  (),
    .mnt_cmd_valid  (1'b0),
    .mnt_cmd_data   ('0),
    .mnt_cmd_ready  (),
    .mnt_cpl_valid  (),
    .mnt_cpl_data   (),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift mode: both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int expected_length [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [15:0] applied [$];

  // Expected lengths from the stitching report's chain lines
  task automatic read_chains(output int total);
    string path;
    string line;
    string clock_name;
    int file;
    int chain;
    int length;
    total = 0;
    foreach (expected_length[c]) begin
      expected_length[c] = -1;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains= file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d clock %s length %d", chain, clock_name, length) == 3) begin
        if (chain < 0 || chain >= CHAINS) begin
          $fatal(1, "chain %0d in %s is out of range", chain, path);
        end
        expected_length[chain] = length;
        total += length;
      end
    end
    $fclose(file);
  endtask

  initial begin
    int scan_flops;
    int listed;
    int longest;
    int failures;
    bit [31:0] state;

    read_chains(listed);
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "no +scan_flops= count");
    end
    failures = 0;
    longest = 0;
    foreach (expected_length[c]) begin
      if (expected_length[c] < 1) begin
        $error("chain %0d has no length in the chain file", c);
        failures++;
      end
      longest = expected_length[c] > longest ? expected_length[c] : longest;
      first_known[c] = -1;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end
    if (listed != scan_flops) begin
      $error("the chains list %0d flops, the netlist has %0d scan flops", listed, scan_flops);
      failures++;
    end

    // Shift: drive after the falling edge, sample before the next one
    scan_en = 1'b1;
    state = 32'h2545f491;
    for (int cycle = 1; cycle <= longest + EXTRA_CYCLES; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      scan_in = state[15:0];
      applied.push_back(scan_in);
      @(negedge clk);
      // scan_out now shows the flops after rising edge number cycle.
      // Every scan flop has only QN, so a chain of L flops inverts the
      // pattern when L is odd.
      foreach (expected_length[c]) begin
        int length;
        logic want;
        length = expected_length[c];
        if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
          first_known[c] = cycle;
        end
        if (length > 0 && cycle >= length) begin
          want = applied[cycle - length][c] ^ length[0];
          if (scan_out[c] !== want) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = cycle;
            end
          end
        end
      end
    end

    // Verdict by chain
    foreach (expected_length[c]) begin
      if (first_known[c] == expected_length[c] && mismatches[c] == 0) begin
        $display("chain %2d: length %0d, pattern intact over %0d cycles", c, expected_length[c],
                 longest + EXTRA_CYCLES - expected_length[c] + 1);
      end else begin
        $error("chain %0d: expected length %0d, output %s, %0d mismatches from edge %0d", c, expected_length[c],
               first_known[c] < 0 ? "never known" : $sformatf("known after %0d edges", first_known[c]),
               mismatches[c], first_mismatch[c]);
        failures++;
      end
    end
    $display("SCAN %s: %0d chains, %0d scan flops, %0d failures", failures == 0 ? "PASS" : "FAIL",
             CHAINS, scan_flops, failures);
    $finish;
  end

endmodule
