// Kloof-KVP four-lane derivative: the block at LANES = 4, with 16 SRAMs
module kloof_kvp4
  import kloof_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_clk,
  input  logic                     ring_rst_n,

  input  logic [3:0]               lane_req_valid,
  input  logic [REQ_W*4-1:0]       lane_req_data,
  output logic [3:0]               lane_slot_open,
  output logic [3:0]               lane_rsp_valid,
  output logic [RSP_W*4-1:0]       lane_rsp_data,

  input  logic                     mnt_cmd_valid,
  input  logic [CMD_W-1:0]         mnt_cmd_data,
  output logic                     mnt_cmd_ready,
  output logic                     mnt_cpl_valid,
  output logic [CPL_W-1:0]         mnt_cpl_data,

  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,

  input  logic                     scan_en,
  input  logic [15:0]              scan_in,
  output logic [15:0]              scan_out
);

  kloof_kvp #(
    .LANES (4)
  ) u_kvp (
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

endmodule
