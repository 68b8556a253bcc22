// -----------------------------------------------------------------------------
// jlte_capture.sv  Outcome capture of observed load values
// -----------------------------------------------------------------------------

module jlte_capture
  import jlte_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             clear,
  input  logic [PASS_WIDTH-1:0]            pass,

  // Accepted response
  input  logic                             accept,
  input  logic [1:0]                       response_thread,
  input  logic [3:0]                       response_op,
  input  logic [7:0]                       response_value,
  input  logic [PASS_WIDTH-1:0]            response_pass,

  // Program lookup
  input  logic [THREADS-1:0][OPS-1:0]      op_load,
  input  logic [THREADS-1:0][OPS-1:0][2:0] op_byte,

  output logic [TUPLE_WIDTH-1:0]           tuple
);

  // ---------------------------------------------------------------------------
  // Observed value
  // ---------------------------------------------------------------------------

  // A value written in an earlier pass reads as the initial value 0
  logic       load;
  logic [2:0] tuple_byte;
  logic [7:0] observed;

  assign load       = accept && op_load[response_thread][response_op];
  assign tuple_byte = op_byte[response_thread][response_op];
  assign observed   = (response_pass == pass) ? response_value : 8'd0;

  // ---------------------------------------------------------------------------
  // Tuple register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tuple <= '0;
    end else begin
      for (int index = 0; index < TUPLE_BYTES; index++) begin
        if (load && tuple_byte == 3'(index)) begin
          tuple[index*8 +: 8] <= observed;
        end
      end
    end
  end

endmodule
