// -----------------------------------------------------------------------------
// jlte_axi_slave.sv  AXI4-Lite slave, one transaction at a time
// -----------------------------------------------------------------------------

module jlte_axi_slave
  import jlte_top_pkg::*;
(
  input  logic        aclk,
  input  logic        rst_n,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [19:2] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [19:2] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Register access
  output logic        access_req,
  output logic        access_write,
  output logic        access_strobe,
  output logic [17:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_WRITE,
    SLAVE_READ,
    SLAVE_ACCESS,
    SLAVE_WRITE_RESPONSE,
    SLAVE_READ_RESPONSE
  } slave_state_t;

  slave_state_t state;

  // ---------------------------------------------------------------------------
  // Handshakes
  // ---------------------------------------------------------------------------

  // The ready outputs come from flops and are raised for one cycle after
  // the valids are seen. A write waits for both address and data and is
  // served before a read that waits with it.
  always_ff @(posedge aclk) begin
    if (!rst_n) begin
      state       <= SLAVE_IDLE;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= RESP_OKAY;
      axi_rvalid  <= 1'b0;
      axi_rresp   <= RESP_OKAY;
      axi_rdata   <= 32'd0;
      access_req  <= 1'b0;
    end else begin
      case (state)
        SLAVE_IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready  <= 1'b1;
            state       <= SLAVE_WRITE;
          end else if (axi_arvalid) begin
            axi_arready <= 1'b1;
            state       <= SLAVE_READ;
          end
        end
        SLAVE_WRITE: begin
          axi_awready <= 1'b0;
          axi_wready  <= 1'b0;
          access_req  <= 1'b1;
          state       <= SLAVE_ACCESS;
        end
        SLAVE_READ: begin
          axi_arready <= 1'b0;
          access_req  <= 1'b1;
          state       <= SLAVE_ACCESS;
        end
        SLAVE_ACCESS: begin
          if (access_ack && access_write) begin
            access_req <= 1'b0;
            axi_bvalid <= 1'b1;
            axi_bresp  <= access_error ? RESP_SLVERR : RESP_OKAY;
            state      <= SLAVE_WRITE_RESPONSE;
          end else if (access_ack) begin
            access_req <= 1'b0;
            axi_rvalid <= 1'b1;
            axi_rresp  <= access_error ? RESP_SLVERR : RESP_OKAY;
            axi_rdata  <= access_error ? 32'd0 : access_rdata;
            state      <= SLAVE_READ_RESPONSE;
          end
        end
        SLAVE_WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state      <= SLAVE_IDLE;
          end
        end
        default: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state      <= SLAVE_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Address and data
  // ---------------------------------------------------------------------------

  always_ff @(posedge aclk) begin
    if (state == SLAVE_WRITE) begin
      access_write  <= 1'b1;
      access_addr   <= axi_awaddr[19:2];
      access_wdata  <= axi_wdata;
      access_strobe <= |axi_wstrb;
    end else if (state == SLAVE_READ) begin
      access_write  <= 1'b0;
      access_addr   <= axi_araddr[19:2];
      access_strobe <= 1'b0;
    end
  end

endmodule
