// Match and checks of one candidate entry against a lookup, two register stages.
// request_end and access_given come one cycle after the other inputs, from
// registers that the lane shares between its three checks. A request with no
// access bit fails the rights check.
module kloof_check
  import kloof_pkg::*;
(
  input  logic                                 clk,
  input  logic [ENTRY_W-1:0]                   entry,
  input  logic [INDEX_W-1:0]                   index,
  input  logic [ENT_GEN_HI-ENT_GEN_LO:0]       generation,
  input  logic [ENT_PD_HI-ENT_PD_LO:0]         domain,
  input  logic [ENT_RIGHTS_HI-ENT_RIGHTS_LO:0] access,
  input  logic [ADDR_W-1:0]                    address,
  input  logic [END_W-1:0]                     request_end,
  input  logic                                 access_given,
  output logic                                 hit,
  output logic                                 generation_ok,
  output logic                                 domain_ok,
  output logic                                 rights_ok,
  output logic                                 bounds_ok
);

  logic [ADDR_W-1:0]                    start;
  logic [ENT_LEN_HI-ENT_LEN_LO:0]       length;
  logic [ENT_RIGHTS_HI-ENT_RIGHTS_LO:0] rights;

  assign start = entry[ENT_START_HI:ENT_START_LO];
  assign length = entry[ENT_LEN_HI:ENT_LEN_LO];
  assign rights = entry[ENT_RIGHTS_HI:ENT_RIGHTS_LO];

  // Compares, lower bound and region end
  logic             index_hit;
  logic             generation_equal;
  logic             domain_equal;
  logic             rights_held;
  logic             above_start;
  logic [END_W-1:0] region_end;

  always_ff @(posedge clk) begin
    index_hit <= entry[ENT_VALID] && (entry[ENT_INDEX_HI:ENT_INDEX_LO] == index);
    generation_equal <= (entry[ENT_GEN_HI:ENT_GEN_LO] == generation);
    domain_equal <= (entry[ENT_PD_HI:ENT_PD_LO] == domain);
    rights_held <= ((access & ~rights) == '0);
    above_start <= (address >= start);
    region_end <= {1'b0, start} + END_W'(length);
  end

  // Upper bound
  always_ff @(posedge clk) begin
    hit <= index_hit;
    generation_ok <= generation_equal;
    domain_ok <= domain_equal;
    rights_ok <= rights_held && access_given;
    bounds_ok <= above_start && (request_end <= region_end);
  end

endmodule
