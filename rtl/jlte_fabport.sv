// -----------------------------------------------------------------------------
// jlte_fabport.sv  Fabric port stage of one tile channel
// -----------------------------------------------------------------------------

module jlte_fabport
  import jlte_top_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_next_n,
  input  logic            test_mode,

  // Spine side
  input  logic            up_valid,
  output logic            up_ready,
  input  spine_request_t  up_data,
  output logic            down_valid,
  output spine_response_t down_data,

  // Fabric side
  output logic            fab_req_valid,
  input  logic            fab_req_ready,
  output logic [127:0]    fab_req_data,
  input  logic            fab_rsp_valid,
  output logic            fab_rsp_ready,
  input  logic [71:0]     fab_rsp_data
);

  spine_request_t request;
  logic           response_clk;
  logic [31:0]    unused_response_bits;

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  // The request stage is cleared from the stage before the channel's tap, so
  // that fab_req_valid is 0 from the first cycle of a reset, as fab_rsp_ready
  // is. Its reset also ends one cycle ahead of the attach stage's, in a cycle
  // in which the attach stage's valid is still 0.
  jlte_skid #(
    .WIDTH (SPINE_REQUEST_WIDTH)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_next_n),
    .test_mode (test_mode),
    .in_valid  (up_valid),
    .in_ready  (up_ready),
    .in_data   (up_data),
    .out_valid (fab_req_valid),
    .out_ready (fab_req_ready),
    .out_data  (request)
  );

  // Bits [15:10] and [103:72] of the request format are driven 0
  assign fab_req_data = request_word(request);

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------

  // The ready flop loads the same reset stage as the channel's tap, so it is
  // 1 exactly in the cycles in which the channel is out of reset. It is a
  // flop of its own to keep the tap's fanout off the port.
  always_ff @(posedge clk) begin
    fab_rsp_ready <= rst_next_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
    end else begin
      down_valid <= fab_rsp_valid;
    end
  end

  jlte_clkgate u_response_gate (
    .clk       (clk),
    .enable    (fab_rsp_valid),
    .test_mode (test_mode),
    .gated_clk (response_clk)
  );

  // Data bits [39:8] of a response are not carried
  assign unused_response_bits = fab_rsp_data[47:16];

  always_ff @(posedge response_clk) begin
    down_data <= response_fields(fab_rsp_data);
  end

endmodule
