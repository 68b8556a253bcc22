// -----------------------------------------------------------------------------
// jlte_fabric_model.sv  Fabric memory model for the eight channels
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module jlte_fabric_model #(
  parameter int CHANNELS = 8
) (
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic [CHANNELS-1:0]     req_valid,
  output logic [CHANNELS-1:0]     req_ready,
  input  logic [128*CHANNELS-1:0] req_data,
  output logic [CHANNELS-1:0]     rsp_valid,
  input  logic [CHANNELS-1:0]     rsp_ready,
  output logic [72*CHANNELS-1:0]  rsp_data
);

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int MAX_ITER = 1024;

  int          latency        = 4;
  int          latency_spread = 0;
  bit          random_order   = 1'b0;
  int          stretch_pct    = 0;
  int          slow_thread    = -1;
  int          slow_kind      = 2;
  int          slow_extra     = 0;
  bit          tuple_mode     = 1'b0;
  bit          check_skew     = 1'b1;
  bit          trace          = 1'b0;
  bit          allow_partial  = 1'b0;
  logic [23:0] pass           = 24'h0;
  logic [1:0]  generation     = 2'd0;
  int          run_id         = 0;
  longint      cycle          = 0;
  int          errors         = 0;
  int          reset_window   = 0;

  // program image, identical in every tile
  logic [1:0]  op_kind  [0:3][0:15];
  logic [2:0]  op_slot  [0:3][0:15];
  logic [2:0]  op_byte  [0:3][0:15];
  logic [7:0]  op_value [0:3][0:15];
  logic [5:0]  op_mask  [0:3][0:15];
  int          length   [0:3];
  int          bias     [0:3];
  logic [15:0] seed     [0:3];
  logic [47:0] base     [0:CHANNELS-1];
  logic [63:0] case_tuple [0:MAX_ITER-1];

  // memory of 64-bit words, keyed by {channel, address}
  logic [63:0] memory [logic [50:0]];

  // ---------------------------------------------------------------------------
  // Outstanding requests, indexed by channel and tag
  // ---------------------------------------------------------------------------
  bit          entry_busy   [0:CHANNELS-1][0:255];
  logic [1:0]  entry_kind   [0:CHANNELS-1][0:255];
  logic [47:0] entry_addr   [0:CHANNELS-1][0:255];
  logic [63:0] entry_store  [0:CHANNELS-1][0:255];
  logic [63:0] entry_data   [0:CHANNELS-1][0:255];
  longint      entry_due    [0:CHANNELS-1][0:255];
  int          entry_iter   [0:CHANNELS-1][0:255];
  int          entry_run    [0:CHANNELS-1][0:255];
  bit          entry_bogus  [0:CHANNELS-1][0:255];
  int          order_queue  [CHANNELS][$];

  // requests taken around a core reset, answered in order and never judged
  logic [7:0]  stale_tag    [CHANNELS][$];
  longint      stale_due    [CHANNELS][$];

  // presented response per channel
  bit          presenting   [0:CHANNELS-1];
  bit          present_stale[0:CHANNELS-1];
  logic [63:0] present_word [0:CHANNELS-1];
  logic [7:0]  present_tag  [0:CHANNELS-1];
  int          stretch_left [0:CHANNELS-1];

  // ---------------------------------------------------------------------------
  // Per-run records
  // ---------------------------------------------------------------------------
  int          cur_iter          [0:CHANNELS-1];
  int          iter_requests     [0:CHANNELS-1];
  int          run_outstanding   [0:CHANNELS-1];
  int          thread_last_op    [0:CHANNELS-1][0:3];
  longint      thread_last_cycle [0:CHANNELS-1][0:3];
  int          thread_outstanding[0:CHANNELS-1][0:3];
  bit          thread_started    [0:CHANNELS-1][0:3];
  longint      iter_start        [0:CHANNELS-1][0:MAX_ITER-1];
  longint      iter_last_rsp     [0:CHANNELS-1][0:MAX_ITER-1];
  int          thread_gap        [0:CHANNELS-1][0:MAX_ITER-1][0:3];
  logic [63:0] tuple_seen        [0:CHANNELS-1][0:MAX_ITER-1];
  int          requests_seen     [0:CHANNELS-1];
  int          responses_done    [0:CHANNELS-1];
  int          stale_accepted    [0:CHANNELS-1];
  int          bogus_accepted    [0:CHANNELS-1];
  int          dropped_total     [0:CHANNELS-1];
  longint      first_request     [0:CHANNELS-1];
  longint      last_request      [0:CHANNELS-1];

  // ---------------------------------------------------------------------------
  // Issue timing, predicted from the program, the seeds and the responses
  // ---------------------------------------------------------------------------
  // Cycles are the tile's: a request granted in cycle g is taken here in
  // g + 3, and a response taken here in m is at the tile port in m + 2.
  localparam int REQUEST_DELAY  = 3;
  localparam int FENCE_CLEAR    = 4;
  localparam int RESTART_DELAY  = 4;
  localparam int LAUNCH_DELAY   = 3;

  bit          timing_known      [0:CHANNELS-1];
  longint      timing_origin     [0:CHANNELS-1];
  int          timing_checked    [0:CHANNELS-1];
  longint      slips_expected    [0:CHANNELS-1];
  longint      grant_cycle       [0:CHANNELS-1][0:255];
  int          thread_op         [0:CHANNELS-1][0:3];
  longint      thread_current    [0:CHANNELS-1][0:3];
  longint      thread_last_rsp   [0:CHANNELS-1][0:3];
  longint      lfsr_index        [0:CHANNELS-1][0:3];
  logic [15:0] lfsr_state        [0:CHANNELS-1][0:3];

  initial begin
    if ($value$plusargs("fab_latency=%d", latency)) ;
    if ($test$plusargs("fab_trace"))
      trace = 1'b1;
    for (int k = 0; k < CHANNELS; k++) begin
      base[k] = 48'h0;
      presenting[k] = 1'b0;
      present_stale[k] = 1'b0;
      present_word[k] = 64'h0;
      present_tag[k] = 8'h0;
      stretch_left[k] = 0;
      dropped_total[k] = 0;
      for (int tag = 0; tag < 256; tag++)
        entry_busy[k][tag] = 1'b0;
    end
    for (int t = 0; t < 4; t++) begin
      length[t] = 0;
      bias[t] = 0;
      seed[t] = 16'h1;
      for (int o = 0; o < 16; o++) begin
        op_kind[t][o] = 2'd0;
        op_slot[t][o] = 3'd0;
        op_byte[t][o] = 3'd0;
        op_value[t][o] = 8'd0;
        op_mask[t][o] = 6'd0;
      end
    end
    for (int i = 0; i < MAX_ITER; i++)
      case_tuple[i] = 64'h0;
    clear_run();
  end

  // ---------------------------------------------------------------------------
  // Control from the bench
  // ---------------------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t fabric: %s", $time, message);
  endfunction

  function automatic void clear_run();
    run_id++;
    for (int k = 0; k < CHANNELS; k++) begin
      cur_iter[k] = -1;
      iter_requests[k] = 0;
      run_outstanding[k] = 0;
      requests_seen[k] = 0;
      responses_done[k] = 0;
      stale_accepted[k] = 0;
      bogus_accepted[k] = 0;
      first_request[k] = -1;
      last_request[k] = -1;
      timing_known[k] = 1'b0;
      timing_origin[k] = -1;
      timing_checked[k] = 0;
      slips_expected[k] = 0;
      for (int c = 0; c < 256; c++)
        grant_cycle[k][c] = -1;
      for (int t = 0; t < 4; t++) begin
        thread_last_op[k][t] = -1;
        thread_last_cycle[k][t] = 0;
        thread_outstanding[k][t] = 0;
        thread_started[k][t] = 1'b0;
      end
      for (int i = 0; i < MAX_ITER; i++) begin
        iter_start[k][i] = -1;
        iter_last_rsp[k][i] = -1;
        tuple_seen[k][i] = 64'h0;
        for (int t = 0; t < 4; t++)
          thread_gap[k][i][t] = -1;
      end
    end
  endfunction

  function automatic void set_op(int thread, int op, logic [1:0] kind, logic [2:0] slot,
                                 logic [2:0] tuple_byte, logic [7:0] value, logic [5:0] mask);
    op_kind[thread][op] = kind;
    op_slot[thread][op] = slot;
    op_byte[thread][op] = tuple_byte;
    op_value[thread][op] = value;
    op_mask[thread][op] = mask;
  endfunction

  function automatic void preload(int channel, logic [47:0] address, logic [63:0] word);
    memory[{channel[2:0], address}] = word;
  endfunction

  function automatic logic [63:0] peek(int channel, logic [47:0] address);
    if (memory.exists({channel[2:0], address}))
      return memory[{channel[2:0], address}];
    return 64'h0;
  endfunction

  function automatic void clear_memory();
    memory.delete();
  endfunction

  function automatic int ops_per_iteration();
    int count = 0;
    for (int t = 0; t < 4; t++)
      for (int o = 0; o < length[t] && o < 16; o++)
        if (op_kind[t][o] == 2'd0 || op_kind[t][o] == 2'd1)
          count++;
    return count;
  endfunction

  function automatic int pending_count(int channel);
    return order_queue[channel].size() + stale_tag[channel].size();
  endfunction

  // A response with a tag that was never issued; the caller picks a tag that
  // cannot be outstanding in the tile.
  function automatic void inject(int channel, logic [7:0] tag, logic [63:0] data);
    if (entry_busy[channel][tag]) begin
      fail($sformatf("bench injects tag %02x on channel %0d while it is outstanding", tag, channel));
      return;
    end
    entry_busy[channel][tag] = 1'b1;
    entry_kind[channel][tag] = 2'b01;
    entry_addr[channel][tag] = 48'h0;
    entry_store[channel][tag] = 64'h0;
    entry_data[channel][tag] = data;
    entry_due[channel][tag] = cycle;
    entry_iter[channel][tag] = -1;
    entry_run[channel][tag] = run_id;
    entry_bogus[channel][tag] = 1'b1;
    order_queue[channel].push_back(int'(tag));
  endfunction

  // Checks that an iteration-limited run issued every operation exactly once.
  function automatic void check_complete(int channel, int iterations);
    int expected = ops_per_iteration();
    if (cur_iter[channel] != iterations - 1)
      fail($sformatf("channel %0d issued %0d iterations, expected %0d",
                     channel, cur_iter[channel] + 1, iterations));
    else if (iterations > 0 && iter_requests[channel] != expected && !allow_partial)
      fail($sformatf("channel %0d last iteration has %0d requests, expected %0d",
                     channel, iter_requests[channel], expected));
    if (run_outstanding[channel] != 0)
      fail($sformatf("channel %0d ends the run with %0d responses outstanding",
                     channel, run_outstanding[channel]));
  endfunction

  // Longest interval between iteration starts on one channel.
  function automatic longint max_iteration_interval(int channel);
    longint longest = 0;
    for (int i = 1; i <= cur_iter[channel] && i < MAX_ITER; i++)
      if (iter_start[channel][i] - iter_start[channel][i-1] > longest)
        longest = iter_start[channel][i] - iter_start[channel][i-1];
    return longest;
  endfunction

  // Slips of the run, when every request of the run was timed exactly
  function automatic bit slips_known(int channel);
    return timing_known[channel] && timing_checked[channel] == requests_seen[channel];
  endfunction

  // Skew of an operation that becomes current in cycle C: the LFSR holds the
  // seed in the cycle after START and shifts once per cycle from there.
  function automatic int skew_at(int k, int thread, int op, longint current);
    longint index = current - timing_origin[k];
    if (index < lfsr_index[k][thread]) begin
      lfsr_index[k][thread] = 0;
      lfsr_state[k][thread] = (seed[thread] == 16'h0) ? 16'h1 : seed[thread];
    end
    while (lfsr_index[k][thread] < index) begin
      lfsr_state[k][thread] = {lfsr_state[k][thread][14:0],
                               lfsr_state[k][thread][15] ^ lfsr_state[k][thread][13] ^
                               lfsr_state[k][thread][12] ^ lfsr_state[k][thread][10]};
      lfsr_index[k][thread]++;
    end
    return bias[thread] + int'(lfsr_state[k][thread][5:0] & op_mask[thread][op]);
  endfunction

  // Retires the fences ahead of op 'upto' of a thread. A fence completes in
  // the first cycle after its skew in which its thread has nothing outstanding.
  function automatic void walk_fences(int k, int thread, int upto);
    longint ready;
    longint clear;
    while (thread_op[k][thread] < upto && thread_op[k][thread] < 16 &&
           op_kind[thread][thread_op[k][thread]] >= 2'd2) begin
      ready = thread_current[k][thread] +
              longint'(skew_at(k, thread, thread_op[k][thread], thread_current[k][thread]));
      clear = (thread_last_rsp[k][thread] < 0) ? ready :
              thread_last_rsp[k][thread] + longint'(FENCE_CLEAR);
      thread_current[k][thread] = ((ready > clear) ? ready : clear) + 1;
      thread_op[k][thread]++;
    end
  endfunction

  // First request of a run: the thread whose first load or store became
  // eligible earliest was granted in that cycle, which fixes the cycle after
  // START. Leading fences complete after their skew, with nothing outstanding.
  function automatic void timing_begin(int k, longint granted);
    longint least = -1;
    longint eligible;
    int     first;
    timing_origin[k] = 0;
    for (int t = 0; t < 4; t++) begin
      lfsr_index[k][t] = 0;
      lfsr_state[k][t] = (seed[t] == 16'h0) ? 16'h1 : seed[t];
      thread_op[k][t] = 0;
      thread_current[k][t] = 0;
      thread_last_rsp[k][t] = -1;
      first = 0;
      while (first < length[t] && first < 16 && op_kind[t][first] >= 2'd2)
        first++;
      if (first >= length[t] || first >= 16)
        continue;
      walk_fences(k, t, first);
      eligible = thread_current[k][t] + longint'(skew_at(k, t, first, thread_current[k][t]));
      if (least < 0 || eligible < least)
        least = eligible;
    end
    timing_known[k] = (least >= 0) && stretch_pct == 0;
    timing_origin[k] = granted - least;
    for (int t = 0; t < 4; t++) begin
      lfsr_index[k][t] = 0;
      lfsr_state[k][t] = (seed[t] == 16'h0) ? 16'h1 : seed[t];
      thread_op[k][t] = 0;
      thread_current[k][t] = timing_origin[k];
      thread_last_rsp[k][t] = -1;
    end
  endfunction

  // A new iteration starts 4 cycles after the launch of the last one's
  // classification, which waits for the last response and every thread.
  function automatic void timing_restart(int k, int previous);
    longint launch;
    if (previous < 0 || previous >= MAX_ITER || iter_last_rsp[k][previous] < 0) begin
      timing_known[k] = 1'b0;
      return;
    end
    launch = iter_last_rsp[k][previous] + longint'(LAUNCH_DELAY);
    for (int t = 0; t < 4; t++) begin
      if (length[t] == 0)
        continue;
      walk_fences(k, t, length[t]);
      if (thread_current[k][t] > launch)
        launch = thread_current[k][t];
    end
    for (int t = 0; t < 4; t++) begin
      thread_op[k][t] = 0;
      thread_current[k][t] = launch + longint'(RESTART_DELAY);
      thread_last_rsp[k][t] = -1;
    end
  endfunction

  // An eligible operation is granted in its first cycle in which no other
  // thread is; each cycle that it waits is one slip.
  function automatic void timing_check(int k, int thread, int op, longint granted, string where);
    longint eligible;
    walk_fences(k, thread, op);
    eligible = thread_current[k][thread] +
               longint'(skew_at(k, thread, op, thread_current[k][thread]));
    if (granted < eligible) begin
      fail($sformatf("%s: granted in cycle %0d, %0d cycles before its skew expires (op current in %0d)",
                     where, granted, eligible - granted, thread_current[k][thread]));
    end else begin
      for (longint c = eligible; c < granted && c > granted - 256; c++)
        if (grant_cycle[k][c % 256] != c) begin
          fail($sformatf("%s: eligible from cycle %0d but not granted in cycle %0d, when no thread was",
                         where, eligible, c));
          break;
        end
      slips_expected[k] += granted - eligible;
    end
    thread_op[k][thread] = op + 1;
    thread_current[k][thread] = granted + 1;
    timing_checked[k]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Request acceptance and checks
  // ---------------------------------------------------------------------------
  function automatic void accept_request(int k, logic [127:0] data);
    logic [7:0]  tag        = data[7:0];
    logic [1:0]  kind       = data[9:8];
    logic [47:0] address    = data[63:16];
    logic [63:0] store_data = data[127:64];
    int          thread     = int'(tag[5:4]);
    int          op         = int'(tag[3:0]);
    logic [47:0] offset     = address - base[k];
    int          iter       = int'(offset[21:6]);
    int          extra      = 0;
    string       where      = $sformatf("channel %0d tag %02x", k, tag);

    // A request taken in the cycles around a core reset belongs to no run and
    // is not judged: at power-up the channel may show any word before the
    // reset arrives, one tag several times. Each is answered once, as stale.
    if (reset_window > 0) begin
      stale_tag[k].push_back(tag);
      stale_due[k].push_back(cycle + longint'(latency - 1));
      return;
    end

    requests_seen[k]++;
    if (first_request[k] < 0)
      first_request[k] = cycle;
    last_request[k] = cycle;

    // format
    if (data[15:10] != 6'h0)
      fail($sformatf("%s: request bits [15:10] are %02x", where, data[15:10]));
    if (tag[7:6] != generation)
      fail($sformatf("%s: generation %0d, expected %0d", where, tag[7:6], generation));
    if (kind != 2'b01 && kind != 2'b10)
      fail($sformatf("%s: kind %b", where, kind));
    if (op >= length[thread])
      fail($sformatf("%s: op %0d beyond length %0d of thread %0d", where, op, length[thread], thread));
    else if ((op_kind[thread][op] == 2'd0 && kind != 2'b01) ||
             (op_kind[thread][op] == 2'd1 && kind != 2'b10) ||
             op_kind[thread][op] >= 2'd2)
      fail($sformatf("%s: kind %b for program op of kind %0d", where, kind, op_kind[thread][op]));
    if (offset[47:22] != 26'h0 || offset[2:0] != 3'h0)
      fail($sformatf("%s: address %012x is not base %012x plus an iteration and slot",
                     where, address, base[k]));
    else if (offset[5:3] != op_slot[thread][op])
      fail($sformatf("%s: slot %0d, program says %0d", where, offset[5:3], op_slot[thread][op]));
    if (kind == 2'b01 && store_data != 64'h0)
      fail($sformatf("%s: load carries data %016x", where, store_data));
    if (kind == 2'b10 && store_data != {pass, 32'h0, op_value[thread][op]})
      fail($sformatf("%s: store data %016x, expected %016x", where, store_data,
                     {pass, 32'h0, op_value[thread][op]}));

    // tag reuse
    if (entry_busy[k][tag]) begin
      fail($sformatf("%s: tag reissued while its response is outstanding", where));
      return;
    end

    // iteration order
    if (iter != cur_iter[k]) begin
      if (iter != cur_iter[k] + 1)
        fail($sformatf("%s: iteration %0d follows iteration %0d", where, iter, cur_iter[k]));
      if (cur_iter[k] >= 0 && iter_requests[k] != ops_per_iteration())
        fail($sformatf("%s: iteration %0d ended after %0d of %0d requests", where,
                       cur_iter[k], iter_requests[k], ops_per_iteration()));
      if (run_outstanding[k] != 0)
        fail($sformatf("%s: iteration %0d starts with %0d responses of the last outstanding",
                       where, iter, run_outstanding[k]));
      if (cur_iter[k] < 0)
        timing_begin(k, cycle - longint'(REQUEST_DELAY));
      else if (timing_known[k])
        timing_restart(k, cur_iter[k]);
      cur_iter[k] = iter;
      iter_requests[k] = 0;
      for (int t = 0; t < 4; t++) begin
        thread_last_op[k][t] = -1;
        thread_started[k][t] = 1'b0;
      end
      if (iter >= 0 && iter < MAX_ITER) begin
        iter_start[k][iter] = cycle;
        tuple_seen[k][iter] = 64'h0;
      end
    end
    iter_requests[k]++;

    // program order, fences and skew floor within the thread
    if (op <= thread_last_op[k][thread])
      fail($sformatf("%s: op %0d after op %0d of the same iteration", where, op,
                     thread_last_op[k][thread]));
    for (int o = thread_last_op[k][thread] + 1; o <= op && o < 16; o++) begin
      if (o < op && op_kind[thread][o] >= 2'd2 && thread_outstanding[k][thread] != 0)
        fail($sformatf("%s: op %0d issued past the fence at op %0d with %0d responses outstanding",
                       where, op, o, thread_outstanding[k][thread]));
      if (o < op && op_kind[thread][o] < 2'd2)
        fail($sformatf("%s: op %0d issued, op %0d of the thread skipped", where, op, o));
    end
    if (check_skew && timing_known[k] && op < 16)
      timing_check(k, thread, op, cycle - longint'(REQUEST_DELAY), where);
    grant_cycle[k][(cycle - longint'(REQUEST_DELAY)) % 256] = cycle - longint'(REQUEST_DELAY);
    if (!thread_started[k][thread] && iter > 0 && iter < MAX_ITER &&
        iter_last_rsp[k][iter-1] >= 0)
      thread_gap[k][iter][thread] = int'(cycle - iter_last_rsp[k][iter-1]);
    thread_started[k][thread] = 1'b1;
    thread_last_op[k][thread] = op;
    thread_last_cycle[k][thread] = cycle;

    // schedule the response
    if (latency_spread > 0)
      extra = $urandom_range(latency_spread);
    if (thread == slow_thread && kind == slow_kind[1:0])
      extra += slow_extra;
    entry_busy[k][tag] = 1'b1;
    entry_kind[k][tag] = kind;
    entry_addr[k][tag] = address;
    entry_store[k][tag] = store_data;
    entry_data[k][tag] = 64'h0;
    // decided at the edge before cycle c + L, so the response is presented in it
    entry_due[k][tag] = cycle + longint'(latency + extra - 1);
    entry_iter[k][tag] = iter;
    entry_run[k][tag] = run_id;
    entry_bogus[k][tag] = 1'b0;
    order_queue[k].push_back(int'(tag));
    run_outstanding[k]++;
    thread_outstanding[k][thread]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Response acceptance
  // ---------------------------------------------------------------------------
  function automatic void retire_response(int k, logic [7:0] tag);
    int thread = int'(tag[5:4]);
    int op     = int'(tag[3:0]);
    int iter   = entry_iter[k][tag];
    logic [63:0] word = entry_data[k][tag];
    logic [7:0]  seen;

    presenting[k] = 1'b0;
    if (present_stale[k]) begin
      present_stale[k] = 1'b0;
      stale_accepted[k]++;
      dropped_total[k]++;
      return;
    end
    entry_busy[k][tag] = 1'b0;
    if (entry_bogus[k][tag]) begin
      bogus_accepted[k]++;
      dropped_total[k]++;
      return;
    end
    if (entry_run[k][tag] != run_id) begin
      stale_accepted[k]++;
      dropped_total[k]++;
      return;
    end
    responses_done[k]++;
    run_outstanding[k]--;
    thread_outstanding[k][thread]--;
    thread_last_rsp[k][thread] = cycle;
    if (iter >= 0 && iter < MAX_ITER) begin
      iter_last_rsp[k][iter] = cycle;
      if (entry_kind[k][tag] == 2'b01) begin
        seen = (word[63:40] == pass) ? word[7:0] : 8'h0;
        tuple_seen[k][iter][8*op_byte[thread][op] +: 8] = seen;
      end
    end
  endfunction

  // Picks the response to present and performs its memory access.
  function automatic void choose_response(int k);
    int pick = -1;
    int due_count = 0;
    logic [7:0] tag;
    logic [50:0] key;
    int thread;
    int op;

    if (stale_tag[k].size() > 0 && stale_due[k][0] <= cycle) begin
      presenting[k] = 1'b1;
      present_stale[k] = 1'b1;
      present_tag[k] = stale_tag[k].pop_front();
      present_word[k] = {pass ^ 24'h800001, $urandom, 8'($urandom)};
      void'(stale_due[k].pop_front());
      return;
    end
    if (order_queue[k].size() == 0)
      return;
    if (!random_order) begin
      tag = 8'(order_queue[k][0]);
      if (entry_due[k][tag] <= cycle)
        pick = 0;
    end else begin
      for (int n = 0; n < order_queue[k].size(); n++)
        if (entry_due[k][8'(order_queue[k][n])] <= cycle) begin
          due_count++;
          if ($urandom_range(due_count - 1) == 0)
            pick = n;
        end
    end
    if (pick < 0)
      return;

    tag = 8'(order_queue[k][pick]);
    order_queue[k].delete(pick);
    presenting[k] = 1'b1;
    present_tag[k] = tag;
    if (entry_bogus[k][tag])
      return;

    key = {k[2:0], entry_addr[k][tag]};
    thread = int'(tag[5:4]);
    op = int'(tag[3:0]);
    if (entry_kind[k][tag] == 2'b10) begin
      memory[key] = entry_store[k][tag];
      entry_data[k][tag] = {$urandom, $urandom};
    end else if (tuple_mode && entry_run[k][tag] == run_id) begin
      entry_data[k][tag] = {pass, 32'h0,
                            case_tuple[entry_iter[k][tag] % MAX_ITER][8*op_byte[thread][op] +: 8]};
    end else if (memory.exists(key)) begin
      entry_data[k][tag] = memory[key];
    end else begin
      // unwritten location: a word of another pass, so it reads as the initial value
      entry_data[k][tag] = {pass ^ 24'h800001, $urandom, 8'($urandom)};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port process
  // ---------------------------------------------------------------------------
  logic [CHANNELS-1:0]     req_ready_next = '0;
  logic [CHANNELS-1:0]     rsp_valid_next = '0;
  logic [72*CHANNELS-1:0]  rsp_data_next  = '0;
  logic [CHANNELS-1:0]     last_req_valid = '0;
  logic [CHANNELS-1:0]     last_req_ready = '0;
  logic [128*CHANNELS-1:0] last_req_data  = '0;
  logic [CHANNELS-1:0][31:0] ignored_bits = '0;

  initial begin
    req_ready = '0;
    rsp_valid = '0;
    rsp_data  = '0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!core_rst_n)
      reset_window = 8;
    else if (reset_window > 0)
      reset_window--;

    for (int k = 0; k < CHANNELS; k++) begin
      // request held under backpressure
      if (last_req_valid[k] && !last_req_ready[k] && reset_window == 0) begin
        if (!req_valid[k])
          fail($sformatf("channel %0d request valid dropped before ready", k));
        else if (req_data[128*k +: 128] != last_req_data[128*k +: 128])
          fail($sformatf("channel %0d request data changed before ready", k));
      end
      if (!req_ready[k] && reset_window == 0)
        timing_known[k] = 1'b0;
      if (req_valid[k] && req_ready[k]) begin
        if (trace)
          $display("fab %0d ch %0d req tag %02x kind %0d addr %012x window %0d", cycle, k,
                   req_data[128*k +: 8], req_data[128*k+8 +: 2], req_data[128*k+16 +: 48], reset_window);
        accept_request(k, req_data[128*k +: 128]);
      end
    end

    for (int k = 0; k < CHANNELS; k++) begin
      if (rsp_valid[k] && rsp_ready[k]) begin
        if (trace)
          $display("fab %0d ch %0d rsp tag %02x run %0d bogus %0d window %0d", cycle, k, present_tag[k],
                   entry_run[k][present_tag[k]], entry_bogus[k][present_tag[k]], reset_window);
        retire_response(k, present_tag[k]);
      end
      if (!presenting[k])
        choose_response(k);
    end

    last_req_valid <= req_valid;
    last_req_ready <= req_ready;
    last_req_data  <= req_data;

    for (int k = 0; k < CHANNELS; k++) begin
      rsp_valid_next[k] = presenting[k];
      if (!presenting[k])
        rsp_data_next[72*k +: 72] = 72'h0;
      else if (present_stale[k])
        rsp_data_next[72*k +: 72] = {present_word[k], present_tag[k]};
      else
        rsp_data_next[72*k +: 72] = {entry_data[k][present_tag[k]], present_tag[k]};

      // data bits [39:8] are ignored by the block, so each response carries
      // random ones there, held while it waits for ready
      if (!rsp_valid[k] || rsp_ready[k])
        ignored_bits[k] = $urandom;
      if (presenting[k])
        rsp_data_next[72*k+16 +: 32] = ignored_bits[k];

      if (stretch_left[k] > 0) begin
        stretch_left[k]--;
        req_ready_next[k] = 1'b0;
      end else if (stretch_pct > 0 && $urandom_range(99) < stretch_pct) begin
        stretch_left[k] = $urandom_range(7);
        req_ready_next[k] = 1'b0;
      end else begin
        req_ready_next[k] = 1'b1;
      end
    end
  end

  // Outputs change on the falling edge, half a cycle after the decision, so
  // that no flip-flop on a delayed copy of clk samples a same-edge update.
  always @(negedge clk) begin
    req_ready = req_ready_next;
    rsp_valid = rsp_valid_next;
    rsp_data  = rsp_data_next;
  end

endmodule
