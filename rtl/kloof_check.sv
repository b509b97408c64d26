// Match and checks of one candidate entry against a lookup, two register stages.
// access_given comes one cycle after the other inputs, from a register that the
// lane shares between its three checks, and a request with no access bit fails
// the rights check. Neither bound is compared in one piece. The first stage
// registers the carries of short bit groups, of address minus start for the
// lower bound and of start plus length minus request end in carry-save form
// for the upper, and the second stage resolves the two carry outs.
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

  localparam int GROUPS = 7;
  localparam int GROUP_W = END_W / GROUPS;
  localparam int LOWER_GROUPS = 6;
  localparam int LOWER_GROUP_W = ADDR_W / LOWER_GROUPS;

  logic [ADDR_W-1:0]                    start;
  logic [ENT_LEN_HI-ENT_LEN_LO:0]       length;
  logic [ENT_RIGHTS_HI-ENT_RIGHTS_LO:0] rights;

  assign start = entry[ENT_START_HI:ENT_START_LO];
  assign length = entry[ENT_LEN_HI:ENT_LEN_LO];
  assign rights = entry[ENT_RIGHTS_HI:ENT_RIGHTS_LO];

  // Upper bound in carry-save form
  // request_end <= start + length holds exactly when
  // start + length + ~request_end + 1 reaches 2^49. The three operands reduce
  // to a sum and a carry vector, and the +1 takes the carry vector's free
  // bit 0. The top carry bit has weight 2^49 by itself.
  logic [END_W-1:0] operand_start;
  logic [END_W-1:0] operand_length;
  logic [END_W-1:0] operand_end;
  logic [END_W-1:0] save_sum;
  logic [END_W-1:0] save_carry;
  logic [END_W-1:0] add_a;
  logic [END_W-1:0] add_b;

  assign operand_start = {1'b0, start};
  assign operand_length = END_W'(length);
  assign operand_end = ~request_end;
  assign save_sum = operand_start ^ operand_length ^ operand_end;
  assign save_carry = (operand_start & operand_length) | (operand_start & operand_end) | (operand_length & operand_end);
  assign add_a = save_sum;
  assign add_b = {save_carry[END_W-2:0], 1'b1};

  // Carry out of each group, without and with a carry in
  // With a carry in, a group also carries out when every bit propagates.
  logic [GROUPS-1:0] group_carry;
  logic [GROUPS-1:0] group_carry_in;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_W:0] plain;

    assign plain = {1'b0, add_a[g*GROUP_W +: GROUP_W]} + {1'b0, add_b[g*GROUP_W +: GROUP_W]};
    assign group_carry[g] = plain[GROUP_W];
    assign group_carry_in[g] = plain[GROUP_W] || (&(add_a[g*GROUP_W +: GROUP_W] | add_b[g*GROUP_W +: GROUP_W]));
  end

  // Lower bound
  // address >= start holds exactly when address + ~start + 1 carries out of
  // 48 bits.
  logic [ADDR_W-1:0]       start_inverted;
  logic [LOWER_GROUPS-1:0] lower_group_carry;
  logic [LOWER_GROUPS-1:0] lower_group_carry_in;

  assign start_inverted = ~start;

  for (genvar g = 0; g < LOWER_GROUPS; g++) begin : g_lower_group
    logic [LOWER_GROUP_W:0] plain;

    assign plain = {1'b0, address[g*LOWER_GROUP_W +: LOWER_GROUP_W]} + {1'b0, start_inverted[g*LOWER_GROUP_W +: LOWER_GROUP_W]};
    assign lower_group_carry[g] = plain[LOWER_GROUP_W];
    assign lower_group_carry_in[g] = plain[LOWER_GROUP_W] || (&(address[g*LOWER_GROUP_W +: LOWER_GROUP_W] | start_inverted[g*LOWER_GROUP_W +: LOWER_GROUP_W]));
  end

  // Compares and group carries
  logic                    index_hit;
  logic                    generation_equal;
  logic                    domain_equal;
  logic                    rights_held;
  logic [LOWER_GROUPS-1:0] start_carry;
  logic [LOWER_GROUPS-1:0] start_carry_in;
  logic [GROUPS-1:0]       end_carry;
  logic [GROUPS-1:0]       end_carry_in;
  logic                    end_top;

  always_ff @(posedge clk) begin
    index_hit <= entry[ENT_VALID] && (entry[ENT_INDEX_HI:ENT_INDEX_LO] == index);
    generation_equal <= (entry[ENT_GEN_HI:ENT_GEN_LO] == generation);
    domain_equal <= (entry[ENT_PD_HI:ENT_PD_LO] == domain);
    rights_held <= ((access & ~rights) == '0);
    start_carry <= lower_group_carry;
    start_carry_in <= lower_group_carry_in;
    end_carry <= group_carry;
    end_carry_in <= group_carry_in;
    end_top <= save_carry[END_W-1];
  end

  // Carry out of each bound
  logic above_start;
  logic end_carry_out;

  always_comb begin
    above_start = 1'b1;
    for (int g = 0; g < LOWER_GROUPS; g++) begin
      above_start = above_start ? start_carry_in[g] : start_carry[g];
    end
  end

  always_comb begin
    end_carry_out = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      end_carry_out = end_carry_out ? end_carry_in[g] : end_carry[g];
    end
  end

  // Results
  always_ff @(posedge clk) begin
    hit <= index_hit;
    generation_ok <= generation_equal;
    domain_ok <= domain_equal;
    rights_ok <= rights_held && access_given;
    bounds_ok <= above_start && (end_top || end_carry_out);
  end

endmodule
