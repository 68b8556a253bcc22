// -----------------------------------------------------------------------------
// jlte_attach.sv  Spine attach stage in front of one tile
// -----------------------------------------------------------------------------

module jlte_attach
  import jlte_top_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  // Spine side
  input  logic            spine_cfg_valid,
  input  logic            spine_cfg_all,
  input  logic [2:0]      spine_cfg_tile,
  input  logic [11:0]     spine_cfg_addr,
  input  logic [31:0]     spine_cfg_data,
  output logic            spine_req_valid,
  input  logic            spine_req_ready,
  output spine_request_t  spine_req_data,
  input  logic            spine_rsp_valid,
  input  spine_response_t spine_rsp_data,
  input  logic            spine_drn_req,
  input  logic [5:0]      spine_drn_index,
  output logic [31:0]     spine_drn_data,
  output logic            spine_busy,
  output logic            spine_forbidden,

  // Tile side, in tile pin order
  output logic            cfg_valid,
  output logic            cfg_all,
  output logic [2:0]      cfg_tile,
  output logic [11:0]     cfg_addr,
  output logic [31:0]     cfg_data,
  input  logic            freq_valid,
  output logic            freq_ready,
  input  logic [127:0]    freq_data,
  output logic            frsp_valid,
  output logic [71:0]     frsp_data,
  output logic            drn_req,
  output logic [5:0]      drn_index,
  input  logic [31:0]     drn_data,
  input  logic            sts_busy,
  input  logic            sts_forbidden
);

  spine_response_t response;
  logic [37:0]     unused_request_bits;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= spine_cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_all  <= spine_cfg_all;
    cfg_tile <= spine_cfg_tile;
    cfg_addr <= spine_cfg_addr;
    cfg_data <= spine_cfg_data;
  end

  // ---------------------------------------------------------------------------
  // Fabric request
  // ---------------------------------------------------------------------------

  // Format bits that are always 0
  assign unused_request_bits = {freq_data[103:72], freq_data[15:10]};

  jlte_skid #(
    .WIDTH (SPINE_REQUEST_WIDTH)
  ) u_request (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (freq_valid),
    .in_ready  (freq_ready),
    .in_data   (request_fields(freq_data)),
    .out_valid (spine_req_valid),
    .out_ready (spine_req_ready),
    .out_data  (spine_req_data)
  );

  // ---------------------------------------------------------------------------
  // Fabric response
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frsp_valid <= 1'b0;
    end else begin
      frsp_valid <= spine_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response <= spine_rsp_data;
  end

  // The tile ignores the data bits between the value byte and the pass
  // number, so its pins for them are tied to 0.
  assign frsp_data = response_word(response);

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drn_req <= 1'b0;
    end else begin
      drn_req <= spine_drn_req;
    end
  end

  // The histogram times the answer from its own copy of the request, so the
  // tile's drn_valid is not carried and the count register loads in every
  // cycle.
  always_ff @(posedge clk) begin
    drn_index      <= spine_drn_index;
    spine_drn_data <= drn_data;
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_busy      <= 1'b0;
      spine_forbidden <= 1'b0;
    end else begin
      spine_busy      <= sts_busy;
      spine_forbidden <= sts_forbidden;
    end
  end

endmodule
