// One way of one replica: address and write register, two banks, bank mux and
// way register, all in the pair channel
module kloof_way
  import kloof_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                lk_valid,
  input  logic [BUCKET_W-1:0] lk_bucket,

  input  logic                fo_valid,
  input  logic                fo_write,
  input  logic                fo_all,
  input  logic [BUCKET_W-1:0] fo_bucket,
  input  logic [ENTRY_W-1:0]  fo_data,

  output logic [ENTRY_W-1:0]  way_data
);

  // The slot keeps lookups and engine operations apart. Checks wait for a
  // known low reset, since four-state simulation starts with it unknown.
  a_one_source : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lk_valid && fo_valid));

  // Access decode
  logic                access;
  logic                write;
  logic [BUCKET_W-1:0] bucket;
  logic [1:0]          bank_enable;

  assign access = lk_valid || fo_valid;
  assign write = fo_valid && fo_write;
  assign bucket = lk_valid ? lk_bucket : fo_bucket;
  assign bank_enable[0] = access && (!bucket[BUCKET_W-1] || (write && fo_all));
  assign bank_enable[1] = access && (bucket[BUCKET_W-1] || (write && fo_all));

  // Address and write register
  logic [1:0]         chip_enable;
  logic               write_enable;
  logic               address_clk;
  logic               write_clk;
  logic [7:0]         address;
  logic [ENTRY_W-1:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      chip_enable <= '0;
      write_enable <= 1'b0;
    end else begin
      chip_enable <= bank_enable;
      write_enable <= write;
    end
  end

  kloof_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (access || rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= bucket[7:0];
  end

  kloof_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= fo_data;
  end

  // Banks
  // Each bank is clocked only in the cycles its chip enable is high, since the
  // SRAM's clock pin draws its full energy on every edge even with ce_in low.
  logic [ENTRY_W-1:0] read_data0;
  logic [ENTRY_W-1:0] read_data1;
  logic               bank0_clk;
  logic               bank1_clk;

  kloof_sram_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (chip_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (bank0_clk)
  );

  kloof_sram_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (chip_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (bank1_clk)
  );

  kloof_sram u_bank0 (
    .clk   (bank0_clk),
    .ce    (chip_enable[0]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data0)
  );

  kloof_sram u_bank1 (
    .clk   (bank1_clk),
    .ce    (chip_enable[1]),
    .we    (write_enable),
    .addr  (address),
    .wdata (write_data),
    .rdata (read_data1)
  );

  // Read tracking alongside the SRAM capture
  logic read_done;
  logic bank_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= (chip_enable != '0) && !write_enable;
    end
  end

  always_ff @(posedge clk) begin
    bank_select <= chip_enable[1];
  end

  // Way register
  logic way_clk;

  kloof_clock_gate u_way_gate (
    .clk         (clk),
    .enable      (read_done || rst),
    .test_enable (scan_en),
    .gated_clk   (way_clk)
  );

  always_ff @(posedge way_clk) begin
    way_data <= bank_select ? read_data1 : read_data0;
  end

endmodule
