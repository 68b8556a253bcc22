// -----------------------------------------------------------------------------
// jlte_fabric_port.sv  Request register, response register and tag table
// -----------------------------------------------------------------------------

module jlte_fabric_port
  import jlte_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                run_start,
  input  logic [GENERATION_WIDTH-1:0]         generation,
  input  logic [PASS_WIDTH-1:0]               pass,

  // Address of the current iteration
  input  logic [ADDRESS_WIDTH-1:6]            iteration_base,
  input  logic [ADDRESS_WIDTH-1:6]            iteration_next,
  input  logic [5:0]                          base_low,

  // Thread requests
  input  logic [THREADS-1:0]                  select,
  input  logic [THREADS-1:0]                  grant,
  input  logic [THREADS-1:0][3:0]             thread_op,
  input  logic [THREADS-1:0]                  thread_store,
  input  logic [THREADS-1:0][2:0]             thread_slot,
  input  logic [THREADS-1:0][7:0]             thread_value,
  output logic                                port_free,

  // Fabric request
  output logic                                freq_valid,
  input  logic                                freq_ready,
  output logic [REQUEST_WIDTH-1:0]            freq_data,

  // Fabric response, of which data[39:8] is not used
  input  logic                                frsp_valid,
  output logic                                frsp_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RESPONSE_WIDTH-1:0]           frsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Response to capture
  output logic                                accept,
  output logic [1:0]                          response_thread,
  output logic [3:0]                          response_op,
  output logic [7:0]                          response_value,
  output logic [PASS_WIDTH-1:0]               response_pass,
  output logic                                dropped,

  // Tag table state
  output logic [THREADS-1:0]                  outstanding,
  output logic                                table_busy,
  output logic                                table_empty_next
);

  // ---------------------------------------------------------------------------
  // Request formation
  // ---------------------------------------------------------------------------

  // Address = base + {iteration, slot, 3'b000}; the slot carry picks the next iteration base
  logic [THREADS-1:0][ADDRESS_WIDTH-1:0] thread_address;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      logic [3:0] slot_sum;
      slot_sum = {1'b0, base_low[5:3]} + {1'b0, thread_slot[thread]};
      thread_address[thread][2:0]  = base_low[2:0];
      thread_address[thread][5:3]  = slot_sum[2:0];
      thread_address[thread][47:6] = slot_sum[3] ? iteration_next : iteration_base;
    end
  end

  logic [1:0]               select_thread;
  logic [3:0]               select_op;
  logic                     select_store;
  logic [7:0]               select_value;
  logic [ADDRESS_WIDTH-1:0] select_address;

  always_comb begin
    select_op      = '0;
    select_store   = 1'b0;
    select_value   = '0;
    select_address = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      select_op      = select_op      | (thread_op[thread] & {4{select[thread]}});
      select_store   = select_store   | (thread_store[thread] & select[thread]);
      select_value   = select_value   | (thread_value[thread] & {8{select[thread]}});
      select_address = select_address | (thread_address[thread] & {ADDRESS_WIDTH{select[thread]}});
    end
  end

  assign select_thread = {select[3] || select[2], select[3] || select[1]};

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic                        request_valid;
  tag_t                        request_tag;
  logic [1:0]                  request_kind;
  logic [ADDRESS_WIDTH-1:0]    request_address;
  logic [7:0]                  request_value;
  logic [PASS_WIDTH-1:0]       request_pass;
  logic                        issue;

  assign port_free = !request_valid || freq_ready;
  assign issue     = grant != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue || (request_valid && !freq_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_tag     <= '{generation: generation, thread: select_thread, op: select_op};
      request_kind    <= select_store ? REQUEST_STORE : REQUEST_LOAD;
      request_address <= select_address;
      request_value   <= select_store ? select_value : 8'd0;
      request_pass    <= select_store ? pass : '0;
    end
  end

  assign freq_valid = request_valid;

  always_comb begin
    freq_data                                      = '0;
    freq_data[REQ_TAG_LSB +: TAG_WIDTH]            = request_tag;
    freq_data[REQ_KIND_LSB +: 2]                   = request_kind;
    freq_data[REQ_ADDRESS_LSB +: ADDRESS_WIDTH]    = request_address;
    freq_data[REQ_VALUE_LSB +: 8]                  = request_value;
    freq_data[REQ_PASS_LSB +: PASS_WIDTH]          = request_pass;
  end

  // ---------------------------------------------------------------------------
  // Response register
  // ---------------------------------------------------------------------------

  logic                  response_valid;
  tag_t                  response_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frsp_ready     <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      frsp_ready     <= 1'b1;
      response_valid <= frsp_valid && frsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_tag   <= frsp_data[RSP_TAG_LSB +: TAG_WIDTH];
    response_value <= frsp_data[RSP_VALUE_LSB +: 8];
    response_pass  <= frsp_data[RSP_PASS_LSB +: PASS_WIDTH];
  end

  assign response_thread = response_tag.thread;
  assign response_op     = response_tag.op;

  // ---------------------------------------------------------------------------
  // Tag table
  // ---------------------------------------------------------------------------

  logic [THREADS*OPS-1:0] outstanding_tags;
  logic [THREADS*OPS-1:0] set_tags;
  logic [THREADS*OPS-1:0] clear_tags;
  logic [THREADS*OPS-1:0] remaining_tags;
  logic                   current_generation;

  assign current_generation = response_valid && response_tag.generation == generation;

  always_comb begin
    set_tags   = '0;
    clear_tags = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      set_tags[thread*OPS + int'(thread_op[thread])] = grant[thread];
    end
    clear_tags[{response_tag.thread, response_tag.op}] = current_generation;
  end

  assign accept           = current_generation && outstanding_tags[{response_tag.thread, response_tag.op}];
  assign remaining_tags   = outstanding_tags & ~clear_tags;
  assign table_empty_next = remaining_tags == '0;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      outstanding_tags <= '0;
    end else begin
      outstanding_tags <= remaining_tags | set_tags;
    end
  end

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      outstanding[thread] = outstanding_tags[thread*OPS +: OPS] != '0;
    end
  end

  assign table_busy = outstanding_tags != '0;

  // Dropped responses, registered for the counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 1'b0;
    end else begin
      dropped <= response_valid && !accept;
    end
  end

endmodule
