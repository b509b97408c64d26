// Band register of the engine's table operation, with its decode per way
module kloof_write_fanout
  import kloof_pkg::*;
#(
  parameter int LANES = 5,
  parameter int ENGINE_REPLICA = 2
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  op_valid,
  input  logic                  op_write,
  input  logic                  op_all,
  input  logic                  op_way,
  input  logic [BUCKET_W-1:0]   op_bucket0,
  input  logic [BUCKET_W-1:0]   op_bucket1,
  input  logic [ENTRY_W-1:0]    op_data,

  output logic [2*LANES-1:0]    fo_valid,
  output logic                  fo_write,
  output logic                  fo_all,
  output logic [BUCKET_W-1:0]   fo_bucket0,
  output logic [BUCKET_W-1:0]   fo_bucket1,
  output logic [ENTRY_W-1:0]    fo_data
);

  // A read goes to the engine's replica, a write to one way of every replica,
  // and op_all to every way
  logic [2*LANES-1:0] way_select;

  always_comb begin
    for (int replica = 0; replica < LANES; replica++) begin
      for (int way = 0; way < 2; way++) begin
        if (op_write) begin
          way_select[2*replica+way] = op_all || (op_way == way[0]);
        end else begin
          way_select[2*replica+way] = op_all || (replica == ENGINE_REPLICA);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fo_valid <= '0;
    end else begin
      fo_valid <= {2*LANES{op_valid}} & way_select;
    end
  end

  always_ff @(posedge clk) begin
    fo_write <= op_write;
    fo_all <= op_all;
    fo_bucket0 <= op_bucket0;
    fo_bucket1 <= op_bucket1;
    fo_data <= op_data;
  end

endmodule
