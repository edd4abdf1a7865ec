// Four-phase request and acknowledge crossing. The source holds its data in
// registers while the request is high, and request and acknowledge cross
// through two-flop synchronizers, so the data cross as one qualified group.
// The destination can answer with a response, held until the request falls,
// and can keep a copy of the last data it took.
//
// The held data and the response are read by the other clock domain, which
// may still copy them when a reset of the holding domain asserts, at any time.
// Neither register has a reset, so a reset never changes them under that
// copy. Each is loaded before the other side can read it: the data at the
// start of a transfer, the response when the destination takes it.
module cdc_handshake #(
  parameter int DATA_BITS = 1,
  parameter int RESP_BITS = 1,
  parameter bit RESPONSE = 1'b0,
  parameter bit CAPTURE = 1'b0,
  parameter logic [DATA_BITS-1:0] CAPTURE_RESET = '0
) (
  input  logic test_enable,

  // Source side
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_send,
  input  logic src_abort,
  input  logic [DATA_BITS-1:0] src_data,
  output logic src_busy,
  output logic src_done,
  output logic [RESP_BITS-1:0] src_resp,

  // Destination side
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_request,
  output logic [DATA_BITS-1:0] dst_data,
  output logic [DATA_BITS-1:0] dst_held,
  input  logic dst_respond,
  input  logic [RESP_BITS-1:0] dst_resp
);

  logic src_req;
  logic src_ack;
  logic src_start;
  logic src_data_clk;
  logic [DATA_BITS-1:0] src_data_q;

  logic dst_req;
  logic dst_ack;
  logic dst_take;

  // Source request
  assign src_start = src_send & ~src_req & ~src_ack;
  assign src_busy = src_req | src_ack;
  assign src_done = src_req & src_ack;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_req <= 1'b0;
    end else if (src_start) begin
      src_req <= 1'b1;
    end else if (src_ack | src_abort) begin
      src_req <= 1'b0;
    end
  end

  // The source sends only when the previous transfer is over
  assert property (@(posedge src_clk) disable iff (!src_rst_n) !(src_send && src_busy));

  // Held data
  clock_gate u_src_gate (
    .clk         (src_clk),
    .enable      (src_start),
    .test_enable (test_enable),
    .gated_clk   (src_data_clk)
  );

  always_ff @(posedge src_data_clk) begin
    src_data_q <= src_data;
  end

  // Synchronizers
  sync_2ff u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_req),
    .q     (dst_req)
  );

  sync_2ff u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_ack),
    .q     (src_ack)
  );

  // Destination acknowledge
  assign dst_request = dst_req & ~dst_ack;
  assign dst_take = dst_request & dst_respond;
  assign dst_data = src_data_q;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_ack <= 1'b0;
    end else begin
      dst_ack <= dst_req & (dst_ack | dst_respond);
    end
  end

  // Response, held from the take until the next take. The acknowledge rises
  // only with a take, so a source that sees it reads the answer to its own
  // request, also when a destination reset clears the acknowledge after the
  // source's synchronizer has taken it.
  if (RESPONSE) begin : g_response
    logic resp_clk;
    logic [RESP_BITS-1:0] resp_q;

    clock_gate u_resp_gate (
      .clk         (dst_clk),
      .enable      (dst_take),
      .test_enable (test_enable),
      .gated_clk   (resp_clk)
    );

    always_ff @(posedge resp_clk) begin
      resp_q <= dst_resp;
    end

    assign src_resp = resp_q;
  end else begin : g_no_response
    assign src_resp = '0;
  end

  // Destination copy
  if (CAPTURE) begin : g_capture
    logic held_clk;
    logic [DATA_BITS-1:0] held_q;

    clock_gate u_held_gate (
      .clk         (dst_clk),
      .enable      (dst_take),
      .test_enable (test_enable),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge dst_rst_n) begin
      if (!dst_rst_n) begin
        held_q <= CAPTURE_RESET;
      end else begin
        held_q <= src_data_q;
      end
    end

    assign dst_held = held_q;
  end else begin : g_no_capture
    assign dst_held = src_data_q;
  end

endmodule
