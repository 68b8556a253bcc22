-- -----------------------------------------------------------------------------
-- classify_drain.m  Cycle model of classification, counting and drain
-- -----------------------------------------------------------------------------

-- PAIR_HOLD holds the even bin for one cycle so that each word is read once
-- and written once. Set false, every bin does its own read-modify-write.
-- FEEDBACK_AFTER_WRITES starts the feedback reads after the last drain write
-- instead of after the last drain request.
const
  PAIR_HOLD             : true;
  FEEDBACK_AFTER_WRITES : true;

  TILES     : 1;
  BINS      : 4;
  WORDS     : 2;
  ENTRIES   : 3;
  COUNT_MAX : 2;
  RUN_LIMIT : 3;
  PAIR_GAP  : 2;

  FORBIDDEN : BINS - 1;
  SEQ_LAST  : WORDS * (2 + PAIR_GAP) - 1;

type
  tile_t  : 0..TILES-1;
  bin_t   : 0..BINS-1;
  word_t  : 0..WORDS-1;
  half_t  : 0..1;
  entry_t : 0..ENTRIES-1;
  count_t : 0..COUNT_MAX;
  total_t : 0..(TILES + 6) * COUNT_MAX;
  tuple_t : 0..3;
  seq_t   : 0..SEQ_LAST;

  -- drain attributes carried beside the index
  drain_t : record
    valid    : boolean;
    bin      : bin_t;
    first    : boolean;
    feedback : boolean;
    last     : boolean;
  end;

  stage_t : record
    valid    : boolean;
    bin      : bin_t;
    value    : count_t;
    first    : boolean;
    feedback : boolean;
    last     : boolean;
  end;

  write_t : record
    valid    : boolean;
    word     : word_t;
    data     : array [half_t] of count_t;
    feedback : boolean;
    last     : boolean;
  end;

var
  -- tile classification pipeline
  running   : array [tile_t] of boolean;
  received  : array [tile_t] of array [half_t] of boolean;
  in_valid  : array [tile_t] of boolean;
  in_byte   : array [tile_t] of half_t;
  in_value  : array [tile_t] of half_t;
  in_last   : array [tile_t] of boolean;
  tuple     : array [tile_t] of tuple_t;
  token_a   : array [tile_t] of boolean;
  match     : array [tile_t] of array [entry_t] of boolean;
  token_b   : array [tile_t] of boolean;
  bin_reg   : array [tile_t] of bin_t;
  token_c   : array [tile_t] of boolean;
  count     : array [tile_t] of array [bin_t] of count_t;
  drn_data  : array [tile_t] of count_t;

  -- top drain pipeline
  seq_active   : boolean;
  seq_pos      : seq_t;
  seq_first    : boolean;
  seq_feedback : boolean;
  seq          : drain_t;
  line1      : drain_t;
  line2      : drain_t;
  sum        : stage_t;
  hold       : stage_t;
  pend       : stage_t;
  wr         : write_t;
  rd         : array [half_t] of count_t;
  sram       : array [word_t] of array [half_t] of count_t;

  -- run control and readers
  run_active   : boolean;
  feedback_on  : boolean;
  iterations   : 0..RUN_LIMIT;
  first        : boolean;
  final_due    : boolean;
  fb_left      : 0..WORDS;
  axi_valid    : boolean;
  axi_word     : word_t;

  -- checker state
  started      : boolean;
  inc          : array [bin_t] of count_t;
  fresh        : array [word_t] of boolean;
  reads        : array [word_t] of 0..2;
  ghost_tuple  : array [tile_t] of tuple_t;
  expected_bin : array [tile_t] of bin_t;

-- -----------------------------------------------------------------------------
-- Allowed set
-- -----------------------------------------------------------------------------

-- Tuple bit k is load k. Entry 1 is a subset of entry 2 and wins over it.
function entry_value(e : entry_t) : tuple_t;
begin
  if e = 0 then return 1; elsif e = 1 then return 2; else return 2; endif;
end;

function entry_mask(e : entry_t) : tuple_t;
begin
  if e = 0 then return 3; elsif e = 1 then return 3; else return 2; endif;
end;

function entry_bin(e : entry_t) : bin_t;
begin
  if e = 0 then return 2; elsif e = 1 then return 0; else return 1; endif;
end;

function bit_of(value : tuple_t; k : half_t) : half_t;
begin
  if k = 0 then return value % 2; else return value / 2; endif;
end;

function entry_matches(e : entry_t; value : tuple_t) : boolean;
begin
  for k : half_t do
    if bit_of(entry_mask(e), k) = 1 & bit_of(entry_value(e), k) != bit_of(value, k) then
      return false;
    endif;
  endfor;
  return true;
end;

function classify(value : tuple_t) : bin_t;
begin
  for e : entry_t do
    if entry_matches(e, value) then return entry_bin(e); endif;
  endfor;
  return FORBIDDEN;
end;

function set_bit(value : tuple_t; k : half_t; b : half_t) : tuple_t;
begin
  if k = 0 then return (value / 2) * 2 + b; else return b * 2 + value % 2; endif;
end;

-- -----------------------------------------------------------------------------
-- Functions
-- -----------------------------------------------------------------------------

function saturate(value : total_t) : count_t;
begin
  if value > COUNT_MAX then return COUNT_MAX; else return value; endif;
end;

function word_of(b : bin_t) : word_t;
begin
  return b / 2;
end;

function half_of(b : bin_t) : half_t;
begin
  return b % 2;
end;

-- Drain order: one pair, then PAIR_GAP cycles in which the drain serves the
-- other banks or the registers of indices 32 to 34, then the next pair.
function seq_is_bin(pos : seq_t) : boolean;
begin
  return pos % (2 + PAIR_GAP) < 2;
end;

function seq_bin(pos : seq_t) : bin_t;
begin
  return (pos / (2 + PAIR_GAP)) * 2 + pos % (2 + PAIR_GAP);
end;

function tile_busy(t : tile_t) : boolean;
begin
  return running[t] | in_valid[t] | token_a[t] | token_b[t] | token_c[t];
end;

function pipeline_empty() : boolean;
begin
  return !seq_active & !line1.valid & !line2.valid & !sum.valid & !hold.valid
         & !pend.valid & !wr.valid;
end;

function pending_in(d : drain_t; w : word_t) : boolean;
begin
  return d.valid & word_of(d.bin) = w;
end;

function stage_pending(s : stage_t; w : word_t) : boolean;
begin
  return s.valid & word_of(s.bin) = w;
end;

-- A drain write of word w is still to come.
function drain_pending_for(w : word_t) : boolean;
begin
  return seq_active | pending_in(seq, w) | pending_in(line1, w) | pending_in(line2, w)
         | stage_pending(sum, w) | stage_pending(hold, w) | stage_pending(pend, w)
         | (wr.valid & wr.word = w);
end;

-- Count of bin b held anywhere: tiles, drain registers and the histogram.
function held(b : bin_t) : total_t;
var total : total_t;
begin
  total := 0;
  for t : tile_t do total := total + count[t][b]; endfor;
  if line2.valid & line2.bin = b then
    for t : tile_t do total := total + drn_data[t]; endfor;
  endif;
  if sum.valid & sum.bin = b then total := total + sum.value; endif;
  if hold.valid & hold.bin = b then total := total + hold.value; endif;
  if pend.valid & pend.bin = b then total := total + pend.value; endif;
  if wr.valid & wr.word = word_of(b) then
    total := total + wr.data[half_of(b)];
  elsif fresh[word_of(b)] then
    total := total + sram[word_of(b)][half_of(b)];
  endif;
  return total;
end;

-- After a drain that is followed by feedback, the next drain waits until the
-- feedback pass has read every word, so that the pass sees exactly one drain.
function feedback_due() : boolean;
begin
  return fb_left > 0 | (seq_active & seq_feedback)
         | (line1.valid & line1.feedback) | (line2.valid & line2.feedback)
         | (sum.valid & sum.feedback) | (hold.valid & hold.feedback)
         | (pend.valid & pend.feedback) | (wr.valid & wr.feedback);
end;

function conserved(b : bin_t) : boolean;
begin
  return !started | saturate(held(b)) = inc[b];
end;

procedure clear_drain(var d : drain_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure begin_iteration(t : tile_t);
begin
  for k : half_t do received[t][k] := false; endfor;
  tuple[t] := 0;
  ghost_tuple[t] := 0;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

-- The histogram powers up all ones, which only the first drain may overwrite.
startstate "power up"
  for t : tile_t do
    running[t] := false;
    undefine received[t];
    in_valid[t] := false;
    undefine in_byte[t];
    undefine in_value[t];
    undefine in_last[t];
    tuple[t] := 0;
    token_a[t] := false;
    for e : entry_t do match[t][e] := false; endfor;
    token_b[t] := false;
    undefine bin_reg[t];
    token_c[t] := false;
    for b : bin_t do count[t][b] := 0; endfor;
    undefine drn_data[t];
    undefine ghost_tuple[t];
    undefine expected_bin[t];
  endfor;
  seq_active := false;
  undefine seq_pos;
  undefine seq_first;
  undefine seq_feedback;
  clear_drain(seq);
  clear_drain(line1);
  clear_drain(line2);
  clear_stage(sum);
  clear_stage(hold);
  clear_stage(pend);
  clear_write(wr);
  undefine rd;
  for w : word_t do
    for h : half_t do sram[w][h] := COUNT_MAX; endfor;
    fresh[w] := false;
    reads[w] := 0;
  endfor;
  run_active := false;
  feedback_on := false;
  undefine iterations;
  first := false;
  final_due := false;
  fb_left := 0;
  axi_valid := false;
  undefine axi_word;
  started := false;
  undefine inc;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

-- One firing is one clock cycle. The parameters are the inputs of the cycle:
-- a load response (0 none, else byte and value), the end of the run at the
-- counter write (forced at the RUN_LIMIT-th iteration, like ITER_LIMIT), a drain start, an AXI histogram read, and a START with or
-- without feedback after the periodic drains.
ruleset response : 0..4; finish : boolean; drain_go : boolean;
        axi_request : 0..WORDS; start : boolean; fb_enable : boolean do
rule "cycle"
  (response = 0 | (running[0] & !received[0][(response - 1) / 2]))
  & (!finish | token_c[0])
  & (finish | !token_c[0] | iterations < RUN_LIMIT - 1)
  & (!drain_go | (!seq_active & !feedback_due() & (run_active | final_due)))
  & (axi_request = 0 | !axi_valid)
  & (!start | (!run_active & !final_due & pipeline_empty() & !tile_busy(0)))
  & (start | !fb_enable)
==>
var
  read_word   : word_t;
  drain_read  : boolean;
  drain_write : boolean;
  new_rd      : array [half_t] of count_t;
  new_wr      : write_t;
  new_sum     : stage_t;
  new_hold    : stage_t;
  new_pend    : stage_t;
  new_data    : array [tile_t] of count_t;
  addend      : total_t;
  run_done    : boolean;
  byte        : half_t;
  value       : half_t;
begin
  undefine new_rd;
  undefine new_data;
  clear_write(new_wr);
  clear_stage(new_sum);
  clear_stage(new_hold);
  clear_stage(new_pend);

  -- histogram port: the drain owns it, then feedback, then AXI
  drain_write := wr.valid;
  drain_read := false;
  if sum.valid & !sum.first then
    if !PAIR_HOLD | half_of(sum.bin) = 0 then
      drain_read := true;
      read_word := word_of(sum.bin);
    endif;
  endif;
  assert !(drain_read & drain_write) "histogram bank port conflict";

  if drain_write then
    sram[wr.word] := wr.data;
    fresh[wr.word] := true;
    reads[wr.word] := 0;
    if FEEDBACK_AFTER_WRITES & wr.last & wr.feedback then fb_left := WORDS; endif;
  elsif drain_read then
    assert !PAIR_HOLD | reads[read_word] = 0 "word read twice before it is written";
    new_rd := sram[read_word];
    if reads[read_word] < 2 then reads[read_word] := reads[read_word] + 1; endif;
  elsif fb_left > 0 then
    assert !drain_pending_for(WORDS - fb_left) "feedback read ahead of the drain write";
    new_rd := sram[WORDS - fb_left];
    fb_left := fb_left - 1;
  elsif axi_valid then
    new_rd := sram[axi_word];
    axi_valid := false;
    undefine axi_word;
  endif;

  -- pair stage
  if PAIR_HOLD then
    if sum.valid & half_of(sum.bin) = 0 then
      new_hold := sum;
    elsif sum.valid then
      assert hold.valid & word_of(hold.bin) = word_of(sum.bin) "odd bin without its even bin";
      new_wr.valid := true;
      new_wr.word := word_of(sum.bin);
      new_wr.feedback := sum.feedback;
      new_wr.last := sum.last;
      if sum.first then
        new_wr.data[0] := hold.value;
        new_wr.data[1] := sum.value;
      else
        new_wr.data[0] := saturate(rd[0] + hold.value);
        new_wr.data[1] := saturate(rd[1] + sum.value);
      endif;
    endif;
  else
    if pend.valid then
      new_wr.valid := true;
      new_wr.word := word_of(pend.bin);
      new_wr.feedback := pend.feedback;
      new_wr.last := pend.last;
      for h : half_t do
        if pend.first then
          new_wr.data[h] := 0;
        else
          new_wr.data[h] := rd[h];
        endif;
      endfor;
      if pend.first then
        new_wr.data[half_of(pend.bin)] := pend.value;
      else
        new_wr.data[half_of(pend.bin)] := saturate(rd[half_of(pend.bin)] + pend.value);
      endif;
    endif;
    if sum.valid then new_pend := sum; endif;
  endif;

  -- tile sum
  if line2.valid then
    addend := 0;
    for t : tile_t do addend := addend + drn_data[t]; endfor;
    new_sum.valid := true;
    new_sum.bin := line2.bin;
    new_sum.value := saturate(addend);
    new_sum.first := line2.first;
    new_sum.feedback := line2.feedback;
    new_sum.last := line2.last;
  endif;

  -- tiles
  run_done := false;
  for t : tile_t do
    -- counter update and drain read-and-clear
    if line1.valid then new_data[t] := count[t][line1.bin]; endif;
    if token_c[t] then
      assert bin_reg[t] = expected_bin[t] "bin differs from the final tuple";
      inc[bin_reg[t]] := saturate(inc[bin_reg[t]] + 1);
    endif;
    if line1.valid then count[t][line1.bin] := 0; endif;
    if token_c[t] then
      count[t][bin_reg[t]] := saturate(count[t][bin_reg[t]] + 1);
      undefine expected_bin[t];
    endif;

    -- match reduction
    if token_b[t] then
      bin_reg[t] := FORBIDDEN;
      for e : entry_t do
        if match[t][ENTRIES - 1 - e] then bin_reg[t] := entry_bin(ENTRIES - 1 - e); endif;
      endfor;
    else
      undefine bin_reg[t];
    endif;

    -- iteration hold: restart in the cycle the counter is written
    if token_c[t] then
      assert !in_valid[t] & !token_a[t] & !token_b[t] "response inside the iteration hold";
      if finish then
        running[t] := false;
        undefine received[t];
        undefine ghost_tuple[t];
        tuple[t] := 0;
        run_done := true;
      else
        begin_iteration(t);
      endif;
    endif;
    token_c[t] := token_b[t];

    -- CAM compare of the tuple register, every cycle
    for e : entry_t do match[t][e] := entry_matches(e, tuple[t]); endfor;
    token_b[t] := token_a[t];

    -- tuple update
    if in_valid[t] then
      tuple[t] := set_bit(tuple[t], in_byte[t], in_value[t]);
    endif;
    token_a[t] := in_valid[t] & in_last[t];

    -- input register
    if response != 0 then
      byte := (response - 1) / 2;
      value := (response - 1) % 2;
      in_valid[t] := true;
      in_byte[t] := byte;
      in_value[t] := value;
      received[t][byte] := true;
      ghost_tuple[t] := set_bit(ghost_tuple[t], byte, value);
      in_last[t] := received[t][0] & received[t][1];
      if in_last[t] then expected_bin[t] := classify(ghost_tuple[t]); endif;
    else
      in_valid[t] := false;
      undefine in_byte[t];
      undefine in_value[t];
      undefine in_last[t];
    endif;
  endfor;

  -- top drain registers
  wr := new_wr;
  sum := new_sum;
  hold := new_hold;
  pend := new_pend;
  rd := new_rd;
  drn_data := new_data;
  line2 := line1;
  line1 := seq;

  -- drain sequencer
  if drain_go then
    seq_active := true;
    seq_pos := 0;
    seq_first := first;
    seq_feedback := feedback_on & !final_due;
    first := false;
    final_due := false;
  endif;
  clear_drain(seq);
  if seq_active then
    if seq_is_bin(seq_pos) then
      seq.valid := true;
      seq.bin := seq_bin(seq_pos);
      seq.first := seq_first;
      seq.feedback := seq_feedback;
      seq.last := seq_bin(seq_pos) = BINS - 1;
    endif;
    if seq_pos = SEQ_LAST then
      if !FEEDBACK_AFTER_WRITES & seq_feedback then fb_left := WORDS; endif;
      seq_active := false;
      undefine seq_pos;
      undefine seq_first;
      undefine seq_feedback;
    else
      seq_pos := seq_pos + 1;
    endif;
  endif;

  -- run control
  if token_c[0] & !run_done then iterations := iterations + 1; endif;
  if run_done then
    run_active := false;
    feedback_on := false;
    undefine iterations;
    final_due := true;
  endif;
  if start then
    for b : bin_t do
      assert count[0][b] = 0 "START with counts left in the tile";
      inc[b] := 0;
    endfor;
    for w : word_t do fresh[w] := false; endfor;
    started := true;
    run_active := true;
    feedback_on := fb_enable;
    iterations := 0;
    first := true;
    for t : tile_t do
      running[t] := true;
      begin_iteration(t);
    endfor;
  endif;

  -- AXI read request
  if axi_request != 0 then
    axi_valid := true;
    axi_word := axi_request - 1;
  endif;
end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "count conserved, even bins"
  forall b : bin_t do half_of(b) = 1 | conserved(b) endforall;

invariant "count conserved, odd bins"
  forall b : bin_t do half_of(b) = 0 | conserved(b) endforall;

liveness "AXI read served"
  !axi_valid;

liveness "iterations keep completing"
  exists t : tile_t do token_c[t] endexists;
