// Four-phase request and acknowledge crossing between two asynchronous clocks.
// The source copies its data into hold registers as it raises the request, and
// the destination reads them while the synchronized request is high, answers
// with a result and raises the acknowledge. Both sides recover from a reset of
// their own alone, provided the reset lasts the specified minimum.
module kloof_handshake #(
  parameter int WIDTH = 32,
  parameter int RESULT_W = 1
) (
  input  logic                scan_en,

  input  logic                src_clk,
  input  logic                src_rst,
  input  logic                src_start,
  input  logic [WIDTH-1:0]    src_data,
  output logic                src_idle,
  output logic                src_done,
  output logic [RESULT_W-1:0] src_result,

  input  logic                dst_clk,
  input  logic                dst_rst,
  output logic                dst_valid,
  output logic [WIDTH-1:0]    dst_data,
  input  logic                dst_take,
  input  logic [RESULT_W-1:0] dst_result
);

  logic                request;
  logic                request_seen;
  logic                acknowledge;
  logic                acknowledge_seen;
  logic                launch;
  logic                finish;
  logic [WIDTH-1:0]    hold;
  logic [RESULT_W-1:0] answer;

  // Source side
  kloof_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // src_idle is low in reset, so a start cannot reload the hold registers while
  // the destination may still read an abandoned request. After the reset the
  // source also waits for that request's acknowledge to fall. It is also low
  // while src_done is high, so a user that registers the outcome from src_done
  // has it before the source shows idle or takes a new start, even where a
  // reset of the destination cuts the acknowledge to one source cycle.
  assign src_idle = ~src_rst & ~request & ~acknowledge_seen & ~src_done;
  assign launch = src_start & src_idle;
  assign finish = request & acknowledge_seen;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
      src_done <= 1'b0;
    end else begin
      request <= launch | (request & ~acknowledge_seen);
      src_done <= finish;
    end
  end

  // Hold and result registers, no reset
  // The hold register keeps launch in its data path as well as on its gate,
  // so a gate stuck open changes nothing.
  logic hold_clk;

  kloof_clock_gate u_hold_gate (
    .clk         (src_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (launch) begin
      hold <= src_data;
    end
  end

  always_ff @(posedge src_clk) begin
    if (finish) begin
      src_result <= answer;
    end
  end

  // Destination side
  kloof_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign dst_valid = ~dst_rst & request_seen & ~acknowledge;
  assign dst_data = hold;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen & (acknowledge | dst_take);
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_take & dst_valid) begin
      answer <= dst_result;
    end
  end

endmodule
