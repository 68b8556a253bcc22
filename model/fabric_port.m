-- -----------------------------------------------------------------------------
-- fabric_port.m  Message model of the tile fabric port
-- -----------------------------------------------------------------------------

-- Switches for the two rules that keep old responses and old idle status out
-- of a new run. Either one set false gives a counterexample.
const
  QUIET_TIME   : true;
  IDLE_HOLD    : true;

  THREADS      : 2;
  PROGRAM_OPS  : 3;
  FABRIC_SLOTS : 4;
  CFG_DEPTH    : 2;
  CORE_RESETS  : 2;
  AXI_RESETS   : 1;

type
  thread_t  : 0..THREADS-1;
  slot_t    : scalarset(FABRIC_SLOTS);
  op_t      : 0..PROGRAM_OPS-1;
  pc_t      : 0..PROGRAM_OPS;
  gen_t     : 0..3;
  kind_t    : enum { LOAD, STORE, FENCE };
  phase_t   : enum { IDLE, RUN, CLASSIFY };
  command_t : enum { CMD_START, CMD_STOP };

  tag_t : record
    gen    : gen_t;
    thread : thread_t;
    op     : op_t;
  end;

  -- live is a checker field: the tag table entry that sent the request still
  -- waits for it. A core reset makes every message in the fabric stale.
  message_t : record
    held : boolean;
    tag  : tag_t;
    live : boolean;
  end;

  cfg_t : record
    command : command_t;
    gen     : gen_t;
  end;

var
  -- tile
  phase       : phase_t;
  stopping    : boolean;
  tile_gen    : gen_t;
  pc          : array [thread_t] of pc_t;
  outstanding : array [thread_t] of array [op_t] of boolean;
  port_valid  : boolean;
  port        : message_t;

  -- fabric, holding requests until it answers them in any order
  fabric      : array [slot_t] of message_t;

  -- top
  top_gen       : gen_t;
  run_active    : boolean;
  busy_seen     : boolean;
  quiet_pending : boolean;
  cfg_count     : 0..CFG_DEPTH;
  cfg           : array [0..CFG_DEPTH-1] of cfg_t;

  -- resets
  core_reset  : boolean;
  core_left   : 0..CORE_RESETS;
  axi_left    : 0..AXI_RESETS;

-- -----------------------------------------------------------------------------
-- Program
-- -----------------------------------------------------------------------------

function length(t : thread_t) : pc_t;
begin
  if t = 0 then return 3; else return 2; endif;
end;

function kind(t : thread_t; op : op_t) : kind_t;
begin
  if t = 0 then
    if op = 0 then return STORE;
    elsif op = 1 then return FENCE;
    else return LOAD;
    endif;
  else
    if op = 0 then return LOAD; else return STORE; endif;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function tag_equal(a : tag_t; b : tag_t) : boolean;
begin
  return a.gen = b.gen & a.thread = b.thread & a.op = b.op;
end;

function copies(tag : tag_t) : 0..FABRIC_SLOTS+1;
var count : 0..FABRIC_SLOTS+1;
begin
  count := 0;
  for s : slot_t do
    if fabric[s].held then
      if tag_equal(fabric[s].tag, tag) then count := count + 1; endif;
    endif;
  endfor;
  if port_valid then
    if tag_equal(port.tag, tag) then count := count + 1; endif;
  endif;
  return count;
end;

function live_copies(t : thread_t; op : op_t) : 0..FABRIC_SLOTS+1;
var count : 0..FABRIC_SLOTS+1;
begin
  count := 0;
  for s : slot_t do
    if fabric[s].held then
      if fabric[s].live & fabric[s].tag.thread = t & fabric[s].tag.op = op then
        count := count + 1;
      endif;
    endif;
  endfor;
  if port_valid then
    if port.live & port.tag.thread = t & port.tag.op = op then count := count + 1; endif;
  endif;
  return count;
end;

function stale_in_fabric() : boolean;
begin
  return exists s : slot_t do fabric[s].held & !fabric[s].live endexists;
end;

procedure empty_slot(s : slot_t);
begin
  undefine fabric[s];
  fabric[s].held := false;
end;

function table_empty() : boolean;
begin
  for t : thread_t do
    for op : op_t do
      if outstanding[t][op] then return false; endif;
    endfor;
  endfor;
  return true;
end;

function thread_waiting(t : thread_t) : boolean;
begin
  for op : op_t do
    if outstanding[t][op] then return true; endif;
  endfor;
  return false;
end;

function all_retired() : boolean;
begin
  for t : thread_t do
    if pc[t] != length(t) then return false; endif;
  endfor;
  return true;
end;

function start_queued() : boolean;
begin
  for i : 0..CFG_DEPTH-1 do
    if i < cfg_count then
      if cfg[i].command = CMD_START then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure go_idle();
begin
  phase := IDLE;
  stopping := false;
  undefine tile_gen;
  undefine pc;
end;

procedure begin_iteration();
begin
  phase := RUN;
  for t : thread_t do pc[t] := 0; endfor;
end;

procedure cfg_pop();
begin
  for i : 0..CFG_DEPTH-2 do cfg[i] := cfg[i+1]; endfor;
  undefine cfg[CFG_DEPTH-1];
  cfg_count := cfg_count - 1;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate "power up"
  for s : slot_t do empty_slot(s); endfor;
  undefine port;
  port_valid := false;
  for t : thread_t do
    for op : op_t do outstanding[t][op] := false; endfor;
  endfor;
  go_idle();
  top_gen := 0;
  run_active := false;
  busy_seen := false;
  quiet_pending := false;
  cfg_count := 0;
  undefine cfg;
  core_reset := false;
  core_left := CORE_RESETS;
  axi_left := AXI_RESETS;
end;

-- -----------------------------------------------------------------------------
-- Threads and issue
-- -----------------------------------------------------------------------------

-- Skew, arbitration and port backpressure are left to the interleaving: any
-- thread may issue in any order once the port register is free.
ruleset t : thread_t do
  rule "issue"
    !core_reset & phase = RUN & !stopping & pc[t] < length(t)
    & kind(t, pc[t]) != FENCE & !port_valid
  ==>
  var tag : tag_t;
  begin
    tag.gen := tile_gen;
    tag.thread := t;
    tag.op := pc[t];
    assert !outstanding[t][pc[t]] "tag reissued while outstanding";
    assert copies(tag) = 0 "tag reissued while a message with it is in the fabric";
    port.tag := tag;
    port.live := true;
    port_valid := true;
    outstanding[t][pc[t]] := true;
    pc[t] := pc[t] + 1;
  end;

  rule "fence completes"
    !core_reset & phase = RUN & !stopping & pc[t] < length(t)
    & kind(t, pc[t]) = FENCE & !thread_waiting(t)
  ==>
  begin
    for op : op_t do
      assert live_copies(t, op) = 0 "fence released before its thread's responses";
    endfor;
    pc[t] := pc[t] + 1;
  end;
end;

ruleset s : slot_t do
  rule "fabric accepts request"
    !core_reset & port_valid & !fabric[s].held
  ==>
  begin
    fabric[s].held := true;
    fabric[s].tag := port.tag;
    fabric[s].live := port.live;
    port_valid := false;
    undefine port;
  end;
end;

-- -----------------------------------------------------------------------------
-- Responses
-- -----------------------------------------------------------------------------

-- The response port is ready in every cycle out of reset. A response whose tag
-- is not outstanding in the current generation is taken and dropped.
ruleset s : slot_t do
  rule "response"
    !core_reset & fabric[s].held
  ==>
  var message : message_t;
      credited : boolean;
  begin
    message := fabric[s];
    empty_slot(s);
    credited := false;
    if phase != IDLE then
      if message.tag.gen = tile_gen & outstanding[message.tag.thread][message.tag.op] then
        credited := true;
      endif;
    endif;
    if credited then
      assert message.live "response credited to a request that did not cause it";
      outstanding[message.tag.thread][message.tag.op] := false;
    else
      assert !message.live "response of an outstanding request dropped";
    endif;
  end;
end;

-- -----------------------------------------------------------------------------
-- Iteration hold and classification
-- -----------------------------------------------------------------------------

rule "iteration complete"
  !core_reset & phase = RUN & !stopping & all_retired() & table_empty()
==>
begin
  phase := CLASSIFY;
end;

rule "counter written, next iteration"
  !core_reset & phase = CLASSIFY & !stopping
==>
begin
  begin_iteration();
end;

rule "counter written, iteration limit"
  !core_reset & phase = CLASSIFY
==>
begin
  go_idle();
end;

rule "stopped tile empties"
  !core_reset & phase = RUN & stopping & table_empty()
==>
begin
  go_idle();
end;

-- -----------------------------------------------------------------------------
-- Run control in the top
-- -----------------------------------------------------------------------------

rule "software start"
  !core_reset & !run_active & !busy_seen & !quiet_pending & cfg_count < CFG_DEPTH
==>
begin
  top_gen := (top_gen + 1) % 4;
  cfg[cfg_count].command := CMD_START;
  cfg[cfg_count].gen := top_gen;
  cfg_count := cfg_count + 1;
  run_active := true;
  if IDLE_HOLD then busy_seen := true; endif;
end;

rule "software stop"
  !core_reset & run_active & cfg_count < CFG_DEPTH
==>
begin
  cfg[cfg_count].command := CMD_STOP;
  undefine cfg[cfg_count].gen;
  cfg_count := cfg_count + 1;
end;

rule "run command reaches tile"
  !core_reset & cfg_count > 0
==>
begin
  if cfg[0].command = CMD_START then
    assert phase = IDLE & table_empty() "START reached a busy tile";
    tile_gen := cfg[0].gen;
    stopping := false;
    begin_iteration();
  elsif phase != IDLE then
    stopping := true;
  endif;
  cfg_pop();
end;

-- The top's view of sts_busy lags the tile by the status pipeline. With
-- IDLE_HOLD the view is forced busy at a start and follows the tile only after
-- the start has arrived.
rule "top samples busy"
  !core_reset & (!IDLE_HOLD | !start_queued())
==>
begin
  busy_seen := phase != IDLE;
end;

rule "run ends"
  !core_reset & run_active & !busy_seen
==>
begin
  run_active := false;
end;

-- -----------------------------------------------------------------------------
-- Resets
-- -----------------------------------------------------------------------------

-- The fabric is not reset and keeps every message. The tile, its attach stage
-- and the run pipeline clear, the run is aborted and the quiet time begins.
rule "core reset asserted"
  !core_reset & core_left > 0
==>
begin
  core_reset := true;
  core_left := core_left - 1;
  port_valid := false;
  undefine port;
  for t : thread_t do
    for op : op_t do outstanding[t][op] := false; endfor;
  endfor;
  go_idle();
  for s : slot_t do
    if fabric[s].held then fabric[s].live := false; endif;
  endfor;
  run_active := false;
  busy_seen := false;
  cfg_count := 0;
  undefine cfg;
  quiet_pending := true;
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
end;

-- Expiry stands for the 1,024-cycle bound: every response to a request taken
-- before the reset has then been presented and dropped.
rule "quiet time expires"
  !core_reset & quiet_pending & (!QUIET_TIME | !stale_in_fabric())
==>
begin
  quiet_pending := false;
end;

-- AXI reset alone clears the generation counter and leaves the core running.
rule "AXI reset"
  axi_left > 0
==>
begin
  axi_left := axi_left - 1;
  top_gen := 0;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "each outstanding request has exactly one response in flight"
  forall t : thread_t do
    forall op : op_t do
      live_copies(t, op) = (outstanding[t][op] ? 1 : 0)
    endforall
  endforall;

invariant "no two messages share a tag"
  forall s : slot_t do
    fabric[s].held -> copies(fabric[s].tag) = 1
  endforall;

invariant "live messages carry the tile generation"
  forall s : slot_t do
    (fabric[s].held & fabric[s].live) -> fabric[s].tag.gen = tile_gen
  endforall;

liveness "iterations keep completing"
  phase = CLASSIFY;
