// -----------------------------------------------------------------------------
// jlte_command.sv  Core-clock end of the AXI command handshake
// -----------------------------------------------------------------------------

module jlte_command (
  input  logic        clk,
  input  logic        rst_n,

  // From the AXI registers, held while command_req is high
  input  logic        command_req,
  input  logic        command_write,
  input  logic [15:0] command_addr,
  input  logic [31:0] command_data,
  output logic        command_ack,
  output logic [31:0] command_rdata,

  // CONFIG write to the broadcast
  output logic        config_req,
  output logic        config_all,
  output logic [2:0]  config_tile,
  output logic [11:0] config_addr,
  output logic [31:0] config_data,
  input  logic        config_grant,

  // HIST read from the histogram
  output logic        read_req,
  output logic [5:0]  read_test,
  output logic [4:0]  read_bin,
  input  logic        read_done,
  input  logic [31:0] read_data
);

  logic waiting;

  // command_req and its fields are AXI-clock flops that change together, so
  // the requests below use them live: a command dropped by an AXI reset is
  // abandoned in the same cycle and never sends a partly reset word.
  assign waiting = command_req && !command_ack;

  // ---------------------------------------------------------------------------
  // Requests to the core units
  // ---------------------------------------------------------------------------

  assign config_req  = waiting && command_write;
  assign config_all  = command_addr[15];
  assign config_tile = command_addr[14:12];
  assign config_addr = command_addr[11:0];
  assign config_data = command_data;

  assign read_req  = waiting && !command_write;
  assign read_test = command_addr[10:5];
  assign read_bin  = command_addr[4:0];

  // ---------------------------------------------------------------------------
  // Four-phase acknowledge
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ack <= 1'b0;
    end else if (!command_req) begin
      command_ack <= 1'b0;
    end else if (config_grant || (read_req && read_done)) begin
      command_ack <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      command_rdata <= read_data;
    end
  end

endmodule
