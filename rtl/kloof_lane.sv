// One lookup lane, from the request port to the response port.
// An accepted request is hashed into one bucket per way, and the ways and the
// stash return their candidates four cycles later. Three check units compare
// the candidates with the request, the first one with the index decides the
// status, and the response leaves exactly LATENCY cycles after acceptance.
module kloof_lane
  import kloof_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                req_valid,
  input  logic [REQ_W-1:0]    req_data,
  input  logic                slot_open,
  input  logic [SEED_W-1:0]   seed0,
  input  logic [SEED_W-1:0]   seed1,

  output logic                lk_valid,
  output logic [BUCKET_W-1:0] lk_bucket0,
  output logic [BUCKET_W-1:0] lk_bucket1,
  output logic                search_valid,
  output logic [INDEX_W-1:0]  search_index,
  input  logic [ENTRY_W-1:0]  search_entry,
  input  logic [ENTRY_W-1:0]  way0_data,
  input  logic [ENTRY_W-1:0]  way1_data,

  output logic                rsp_valid,
  output logic [RSP_W-1:0]    rsp_data,
  output logic                ev_accept,
  output logic                ev_success,
  output logic                ev_fault,
  output logic                ev_ignored
);

  localparam int CANDIDATES = 3;
  localparam int TAG_W = REQ_TAG_HI - REQ_TAG_LO + 1;
  localparam int CODE_W = 3;

  typedef struct packed {
    logic [TAG_W-1:0]               tag;
    logic [INDEX_W-1:0]             index;
    logic [REQ_GEN_HI-REQ_GEN_LO:0] generation;
    logic [REQ_PD_HI-REQ_PD_LO:0]   domain;
    logic [REQ_ACC_HI-REQ_ACC_LO:0] access;
    logic [ADDR_W-1:0]              address;
    logic [REQ_LEN_HI-REQ_LEN_LO:0] length;
  } lookup_t;

  typedef struct packed {
    logic [TAG_W-1:0]               tag;
    logic [INDEX_W-1:0]             index;
    logic [REQ_GEN_HI-REQ_GEN_LO:0] generation;
    logic [REQ_PD_HI-REQ_PD_LO:0]   domain;
    logic [REQ_ACC_HI-REQ_ACC_LO:0] access;
    logic [ADDR_W-1:0]              address;
  } check_t;

  // Valid of the register loaded at n+k is in_flight[k]
  logic                accept;
  logic [LATENCY-1:0]  in_flight;

  assign accept = req_valid && slot_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      ev_ignored <= 1'b0;
    end else begin
      in_flight <= {in_flight[LATENCY-2:0], accept};
      ev_ignored <= req_valid && !slot_open;
    end
  end

  assign ev_accept = in_flight[0];
  assign lk_valid = in_flight[1];
  assign search_valid = in_flight[2];
  assign rsp_valid = in_flight[LATENCY-1];

  // Request register
  // The register loads in every cycle. A cycle with no request loads data
  // that in_flight marks as not valid. A clock gate here saved at most one
  // cycle in sixteen once its enable could no longer come from the request
  // valid port, and its own tree clocked the register apart from stage1.
  logic [REQ_W-1:0] request;

  always_ff @(posedge clk) begin
    request <= req_data;
  end

  // n+1: buckets
  logic [BUCKET_W-1:0] bucket0;
  logic [BUCKET_W-1:0] bucket1;
  lookup_t             stage1;

  kloof_hash u_hash0 (
    .seed   (seed0),
    .index  (request[REQ_INDEX_HI:REQ_INDEX_LO]),
    .bucket (bucket0)
  );

  kloof_hash u_hash1 (
    .seed   (seed1),
    .index  (request[REQ_INDEX_HI:REQ_INDEX_LO]),
    .bucket (bucket1)
  );

  always_ff @(posedge clk) begin
    lk_bucket0 <= bucket0;
    lk_bucket1 <= bucket1;
    stage1.tag <= request[REQ_TAG_HI:REQ_TAG_LO];
    stage1.index <= request[REQ_INDEX_HI:REQ_INDEX_LO];
    stage1.generation <= request[REQ_GEN_HI:REQ_GEN_LO];
    stage1.domain <= request[REQ_PD_HI:REQ_PD_LO];
    stage1.access <= request[REQ_ACC_HI:REQ_ACC_LO];
    stage1.address <= request[REQ_ADDR_HI:REQ_ADDR_LO];
    stage1.length <= request[REQ_LEN_HI:REQ_LEN_LO];
  end

  // n+2 to n+4: wait for the table and stash reads
  // The request end is added in two steps, after the request register has
  // left the pins: the low 32 bits with their carry at n+3, and the high
  // address bits plus that carry at n+4. The length is not carried past n+3.
  localparam int LOW_W = REQ_LEN_HI - REQ_LEN_LO + 1;

  lookup_t            stage2;
  check_t             stage3;
  check_t             stage4;
  logic [LOW_W-1:0]   request_end_low3;
  logic               request_end_carry3;
  logic               zero_length3;
  logic [END_W-1:0]   request_end4;
  logic               zero_length4;
  logic [ENTRY_W-1:0] stash_candidate;

  always_ff @(posedge clk) begin
    stage2 <= stage1;
    stage3.tag <= stage2.tag;
    stage3.index <= stage2.index;
    stage3.generation <= stage2.generation;
    stage3.domain <= stage2.domain;
    stage3.access <= stage2.access;
    stage3.address <= stage2.address;
    {request_end_carry3, request_end_low3} <= {1'b0, stage2.address[LOW_W-1:0]} + {1'b0, stage2.length};
    zero_length3 <= (stage2.length == '0);
    stage4 <= stage3;
    request_end4 <= {{1'b0, stage3.address[ADDR_W-1:LOW_W]} + (END_W-LOW_W)'(request_end_carry3), request_end_low3};
    zero_length4 <= zero_length3;
    stash_candidate <= search_entry;
  end

  assign search_index = stage2.index;

  // n+5 and n+6: checks of way 0, way 1 and stash candidates
  logic [ENTRY_W-1:0]    candidate [CANDIDATES];
  logic [CANDIDATES-1:0] hit;
  logic [CANDIDATES-1:0] generation_ok;
  logic [CANDIDATES-1:0] domain_ok;
  logic [CANDIDATES-1:0] rights_ok;
  logic [CANDIDATES-1:0] bounds_ok;
  logic                  zero_length5;
  logic                  access_given5;

  assign candidate[0] = way0_data;
  assign candidate[1] = way1_data;
  assign candidate[2] = stash_candidate;

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    kloof_check u_check (
      .clk           (clk),
      .entry         (candidate[c]),
      .index         (stage4.index),
      .generation    (stage4.generation),
      .domain        (stage4.domain),
      .access        (stage4.access),
      .address       (stage4.address),
      .request_end   (request_end4),
      .access_given  (access_given5),
      .hit           (hit[c]),
      .generation_ok (generation_ok[c]),
      .domain_ok     (domain_ok[c]),
      .rights_ok     (rights_ok[c]),
      .bounds_ok     (bounds_ok[c])
    );
  end

  logic [TAG_W-1:0] tag5;
  logic [TAG_W-1:0] tag6;
  logic             zero_length6;

  always_ff @(posedge clk) begin
    access_given5 <= (stage4.access != '0);
    zero_length5 <= zero_length4;
    zero_length6 <= zero_length5;
    tag5 <= stage4.tag;
    tag6 <= tag5;
  end

  // n+7: merge, the first matching candidate decides
  // A request of zero length passes the bounds check wherever its address
  // lies. The rule joins here, after the bounds register, so that the bounds
  // compare into that register keeps its depth.
  logic [CANDIDATES-1:0] bounds_pass;
  logic [CODE_W-1:0]     code;

  assign bounds_pass = bounds_ok | {CANDIDATES{zero_length6}};

  always_comb begin
    code = CODE_W'(ST_NO_ENTRY);
    for (int c = CANDIDATES - 1; c >= 0; c--) begin
      if (hit[c]) begin
        if (!generation_ok[c]) begin
          code = CODE_W'(ST_WRONG_GEN);
        end else if (!domain_ok[c]) begin
          code = CODE_W'(ST_WRONG_PD);
        end else if (!rights_ok[c]) begin
          code = CODE_W'(ST_NO_RIGHTS);
        end else if (!bounds_pass[c]) begin
          code = CODE_W'(ST_OUT_OF_BOUNDS);
        end else begin
          code = CODE_W'(ST_SUCCESS);
        end
      end
    end
  end

  logic [TAG_W-1:0]  merged_tag;
  logic [CODE_W-1:0] merged_code;

  always_ff @(posedge clk) begin
    merged_tag <= tag6;
    merged_code <= code;
  end

  // n+8 and n+9: transport east and the response register
  logic [TAG_W-1:0]  transport_tag;
  logic [CODE_W-1:0] transport_code;
  logic [TAG_W-1:0]  response_tag;
  logic [CODE_W-1:0] response_code;

  always_ff @(posedge clk) begin
    transport_tag <= merged_tag;
    transport_code <= merged_code;
  end

  always_ff @(posedge clk) begin
    if (rst || !in_flight[LATENCY-2]) begin
      response_tag <= '0;
      response_code <= '0;
      ev_success <= 1'b0;
      ev_fault <= 1'b0;
    end else begin
      response_tag <= transport_tag;
      response_code <= transport_code;
      ev_success <= (transport_code == CODE_W'(ST_SUCCESS));
      ev_fault <= (transport_code != CODE_W'(ST_SUCCESS));
    end
  end

  // Status codes stop at 5, so bit 3 of the status is tied low, not registered
  assign rsp_data = {response_tag, 1'b0, response_code};

endmodule
