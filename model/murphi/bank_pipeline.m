-- Bank pipeline, cycle by cycle

-- Design choices under check. The run script builds a copy with one of them
-- false and expects the verifier to report an error.
const
  STORE_WAITS_ATOMIC: true;
  EVICT_WAITS_ATOMIC: true;
  EVICT_FORWARD: true;
  MISS_WINDOW: true;
  REPLAY_AGE: true;
  TAG_FORWARD: true;
  LAST_WRITE: true;
  EARLY_READY: true;
  READY_COUNTS_GRANT: true;
  RESERVATION: true;
  LATE_RETURN: true;
  INDEX_MATCH: true;
  LOW_IN_TAG: true;

-- Sizes: two lines on the one index that is modelled
const
  NLINE: 2;
  NWORD: 2;
  NENTRY: 3;
  NSLOT: 2;
  NINPUT: 3;
  NOPS: 5;
  NCHOICE: 10;

type
  line_t: 0 .. NLINE - 1;
  word_t: 0 .. NWORD - 1;
  value_t: 0 .. NOPS;
  id_t: 1 .. NOPS + 1;
  entry_t: 0 .. NENTRY - 1;
  low_t: 0 .. 3;
  words_t: array [word_t] of value_t;
  flags_t: array [word_t] of boolean;

  kind_t: enum { STORE, IADD, FADD, MERGE };

  op_t: record
    kind: kind_t;
    line: line_t;
    word: word_t;
    mask: flags_t;
    id: value_t;
    expect: value_t;
    replay: boolean;
    entry: entry_t;
    fill: words_t;
  end;

  tag_state_t: record
    valid: boolean;
    tag: line_t;
    low: low_t;
    full: boolean;
    dirty: flags_t;
  end;

  decision_t: enum { GO, WAIT, MISS };

  -- tag compare stage: the op with what it read from the macros
  tc_t: record
    valid: boolean;
    op: op_t;
    tag: tag_state_t;
    data: words_t;
  end;

  -- operand register stage
  ex_t: record
    valid: boolean;
    op: op_t;
    decision: decision_t;
    tag_write: boolean;
    new_tag: tag_state_t;
    operand: value_t;
    write_mask: flags_t;
    evict: boolean;
    victim: line_t;
    victim_low: low_t;
    victim_mask: flags_t;
    victim_data: words_t;
  end;

  -- result registers: integer result, float stages, and the last write. Every
-- atomic passes the float stages and writes its word from F3.
  result_t: record
    valid: boolean;
    kind: kind_t;
    mask: flags_t;
    data: words_t;
    returns: boolean;
    old: value_t;
    expect: value_t;
  end;

  tag_write_t: record
    valid: boolean;
    tag: tag_state_t;
  end;

  entry_state_t: enum { FREE, FILL, BEHIND, READY, ISSUED };

  entry_rec_t: record
    state: entry_state_t;
    op: op_t;
  end;

  response_t: record
    valid: boolean;
    id: entry_t;
    line: line_t;
    data: words_t;
  end;

var
  -- crossbar side: xb_ready of this cycle, and the one of the cycle before
  xb_ready: boolean;
  grant: boolean;
  next_id: id_t;
  input: array [0 .. NINPUT - 1] of op_t;
  input_count: 0 .. NINPUT;

  -- pipeline registers
  tc: tc_t;
  ex: ex_t;
  wb: result_t;
  f1: result_t;
  f2: result_t;
  f3: result_t;
  last_write: result_t;
  last_tag: tag_write_t;
  reservation: array [0 .. 2] of boolean;

  -- macros and table
  tag_macro: tag_state_t;
  data_macro: words_t;
  table: array [entry_t] of entry_rec_t;

  -- L2 link
  rsp: response_t;
  pending: array [entry_t] of response_t;
  memory: array [line_t] of words_t;

  -- reference: every word in arrival order
  truth: array [line_t] of words_t;

-- Address map: lines 0 and 1 share the index and have different addr[6:5]
function line_low(line: line_t): low_t;
begin
  if line = 0 then return 0; end;
  return 3;
end;

function address_line(tag: line_t; low: low_t): line_t;
begin
  assert low = line_low(tag) "eviction address names no line of this bank";
  return tag;
end;

-- Crossbar operation for a choice number
function choice_op(choice: 1 .. NCHOICE): op_t;
var op: op_t;
    k: 0 .. NCHOICE;
begin
  undefine op;
  op.line := (choice - 1) / 5;
  k := (choice - 1) % 5;
  op.replay := false;
  op.word := 0;
  op.mask[0] := false;
  op.mask[1] := false;
  if k = 0 then
    op.kind := STORE;
    op.mask[0] := true;
  elsif k = 1 then
    op.kind := STORE;
    op.mask[0] := true;
    op.mask[1] := true;
  elsif k = 2 then
    op.kind := IADD;
  elsif k = 3 then
    op.kind := IADD;
    op.word := 1;
  else
    op.kind := FADD;
  end;
  if op.kind != STORE then
    op.mask[op.word] := true;
  end;
  return op;
end;

-- Line writes and fill merges write from WB, atomics from F3
function writes_port(kind: kind_t): boolean;
begin
  return kind = STORE | kind = MERGE;
end;

function atomic(kind: kind_t): boolean;
begin
  return kind = IADD | kind = FADD;
end;

function any(mask: flags_t): boolean;
begin
  return exists w: word_t do mask[w] end;
end;

function overlap(a: flags_t; b: flags_t): boolean;
begin
  return exists w: word_t do a[w] & b[w] end;
end;

function same_index(a: line_t; b: line_t): boolean;
begin
  return INDEX_MATCH | a = b;
end;

-- An older atomic that may still write its word: in TC, or in EX about to
-- execute. An IADD hands its result to a younger atomic on its word from WB or
-- from F2, so it holds only line writes, fill merges and evictions.
function atomic_blocks(older: op_t; kind: kind_t; line: line_t; mask: flags_t): boolean;
begin
  if !atomic(older.kind) then return false; end;
  if older.line != line then return EVICT_WAITS_ATOMIC; end;
  if !overlap(older.mask, mask) then return false; end;
  if older.kind = IADD & atomic(kind) then return false; end;
  return true;
end;

-- Whether an op may be issued to the macro read in this cycle
function can_issue(op: op_t): boolean;
var mask: flags_t;
begin
  if writes_port(op.kind) & RESERVATION & reservation[2] then return false; end;
  if op.kind = MERGE then
    mask[0] := true;
    mask[1] := true;
  else
    mask := op.mask;
  end;
  if op.kind = STORE & !STORE_WAITS_ATOMIC then
    -- a naive line write still waits for an atomic it would evict
    if tc.valid then
      if atomic(tc.op.kind) & tc.op.line != op.line & EVICT_WAITS_ATOMIC then return false; end;
    end;
    if ex.valid then
      if atomic(ex.op.kind) & ex.decision = GO & ex.op.line != op.line & EVICT_WAITS_ATOMIC then return false; end;
    end;
    return true;
  end;
  if tc.valid then
    if atomic_blocks(tc.op, op.kind, op.line, mask) then return false; end;
  end;
  if ex.valid then
    if ex.decision = GO & atomic_blocks(ex.op, op.kind, op.line, mask) then return false; end;
  end;
  return true;
end;

function free_entries(): 0 .. NENTRY;
var count: 0 .. NENTRY;
begin
  count := 0;
  for e: entry_t do
    if table[e].state = FREE then count := count + 1; end;
  end;
  return count;
end;

function free_slots(): 0 .. NENTRY;
var count: 0 .. NENTRY;
begin
  count := 0;
  for e: entry_t do
    if table[e].state != FREE then
      if table[e].op.kind = STORE then count := count + 1; end;
    end;
  end;
  if count >= NSLOT then return 0; end;
  return NSLOT - count;
end;

function waiting(state: entry_state_t): boolean;
begin
  return state = FILL | state = BEHIND | state = READY;
end;

-- Oldest entry that has not been replayed, if it may replay now
function replay_entry(): 0 .. NENTRY;
var best: 0 .. NENTRY;
begin
  best := NENTRY;
  for e: entry_t do
    if waiting(table[e].state) then
      if best = NENTRY then
        best := e;
      elsif table[e].op.id < table[best].op.id then
        best := e;
      end;
    end;
  end;
  if best < NENTRY then
    if table[best].state = FILL then return NENTRY; end;
  end;
  return best;
end;

function visible(line: line_t; w: word_t): value_t;
begin
  if tag_macro.valid & tag_macro.tag = line & (tag_macro.full | tag_macro.dirty[w]) then
    return data_macro[w];
  end;
  return memory[line][w];
end;

function drained(): boolean;
begin
  return next_id = NOPS + 1 & input_count = 0 & !tc.valid & !ex.valid & !wb.valid
         & !f1.valid & !f2.valid & !f3.valid & !rsp.valid
         & forall e: entry_t do table[e].state = FREE & !pending[e].valid end;
end;

procedure clear_result(var r: result_t);
begin
  undefine r;
  r.valid := false;
end;

startstate
begin
  xb_ready := true;
  grant := false;
  next_id := 1;
  undefine input;
  input_count := 0;
  undefine tc;
  tc.valid := false;
  undefine ex;
  ex.valid := false;
  clear_result(wb);
  clear_result(f1);
  clear_result(f2);
  clear_result(f3);
  clear_result(last_write);
  undefine last_tag;
  last_tag.valid := false;
  for i := 0 to 2 do reservation[i] := false; end;
  undefine tag_macro;
  tag_macro.valid := false;
  for w: word_t do data_macro[w] := 0; end;
  for e: entry_t do
    undefine table[e];
    table[e].state := FREE;
    undefine pending[e];
    pending[e].valid := false;
  end;
  undefine rsp;
  rsp.valid := false;
  for line: line_t do
    for w: word_t do
      memory[line][w] := 0;
      truth[line][w] := 0;
    end;
  end;
end;

-- One clock cycle. choice is the crossbar's operation (0: none), deliver the
-- L2 fill response that reaches the response register (0: none). The crossbar
-- may send only under the grant, the xb_ready of the cycle before, and the bank
-- must take whatever arrives then.
ruleset choice: 0 .. NCHOICE; deliver: 0 .. NENTRY do
  rule "cycle"
    !drained()
    & (choice = 0 | (grant & next_id <= NOPS))
    & (deliver = 0 | (!rsp.valid & pending[deliver - 1].valid))
  ==>
  var
    tag: tag_state_t;
    data: words_t;
    op: op_t;
    hit: boolean;
    wait: boolean;
    port: 0 .. 2;
    returned: 0 .. 2;
    late: boolean;
    next_tc: tc_t;
    next_ex: ex_t;
    next_wb: result_t;
    next_f1: result_t;
    next_write: result_t;
    next_tag: tag_write_t;
    operand: value_t;
    victim_data: words_t;
    e: 0 .. NENTRY;
    line: line_t;
    issued: boolean;
    pending_ops: 0 .. NINPUT + 2;
    pending_writes: 0 .. NINPUT + 2;
    granted: 0 .. 1;
    may_wait: boolean;
  begin
    -- Check returns and the write port
    port := 0;
    returned := 0;
    clear_result(next_write);
    if wb.valid then
      if wb.returns then
        assert wb.old = wb.expect "integer atomic returned a wrong prior value";
        returned := returned + 1;
      end;
      if writes_port(wb.kind) & any(wb.mask) then
        port := port + 1;
        next_write := wb;
      end;
    end;
    if f3.valid then
      if f3.returns then
        assert f3.old = f3.expect "atomic returned a wrong prior value from F3";
        cover "integer atomic returns with its write" f3.kind = IADD;
        returned := returned + 1;
      end;
      port := port + 1;
      next_write := f3;
    end;
    assert port <= 1 "two writes meet at the write port";
    assert returned <= 1 "two results meet at the return port";

    -- Tag compare: forward tag state and data, then decide
    undefine next_ex;
    next_ex.valid := false;
    if tc.valid then
      op := tc.op;
      tag := tc.tag;
      if TAG_FORWARD then
        if last_tag.valid then tag := last_tag.tag; end;
        if ex.valid then
          if ex.tag_write then
            cover "tag state taken from EX" tag != ex.new_tag;
            tag := ex.new_tag;
          end;
        end;
      end;
      data := tc.data;
      if LAST_WRITE & last_write.valid then
        for w: word_t do
          if last_write.mask[w] then
            cover "word taken from the last-write register" data[w] != last_write.data[w];
            data[w] := last_write.data[w];
          end;
        end;
      end;
      if wb.valid then
        if writes_port(wb.kind) then
          for w: word_t do
            if wb.mask[w] then data[w] := wb.data[w]; end;
          end;
        end;
      end;
      if f3.valid then
        for w: word_t do
          if f3.mask[w] then data[w] := f3.data[w]; end;
        end;
      end;

      next_ex.valid := true;
      next_ex.op := op;
      next_ex.tag_write := false;
      next_ex.evict := false;
      for w: word_t do next_ex.write_mask[w] := false; end;

      if op.kind = MERGE then
        assert tag.valid & tag.tag = op.line & !tag.full "fill merge finds another line at its index";
        next_ex.decision := GO;
        next_ex.tag_write := true;
        next_ex.new_tag := tag;
        next_ex.new_tag.full := true;
        for w: word_t do next_ex.write_mask[w] := !tag.dirty[w]; end;
      else
        -- hazard check: older waiting entries, and the older op in EX
        wait := false;
        for k: entry_t do
          if waiting(table[k].state) then
            if same_index(table[k].op.line, op.line) & (!op.replay | table[k].op.id < op.id) then
              wait := true;
            end;
          end;
        end;
        cover "hazard table full" free_entries() = 0;
        cover "new op waits behind a waiting entry" wait & !op.replay;
        if MISS_WINDOW & ex.valid then
          if ex.op.kind != MERGE & ex.decision != GO & same_index(ex.op.line, op.line)
             & (!REPLAY_AGE | !op.replay | (ex.op.replay & ex.op.id < op.id)) then
            cover "op waits behind the older op in EX" !wait;
            wait := true;
          end;
        end;

        hit := tag.valid & tag.tag = op.line;
        if wait then
          next_ex.decision := WAIT;
        elsif op.kind = STORE | (hit & (tag.full | tag.dirty[op.word])) then
          next_ex.decision := GO;
          next_ex.tag_write := true;
          if op.kind != STORE then next_ex.operand := data[op.word]; end;
          next_ex.write_mask := op.mask;
        else
          next_ex.decision := MISS;
        end;

        -- evict a dirty victim and allocate on a miss
        if !wait & !hit & (op.kind = STORE | next_ex.decision = MISS) then
          if tag.valid & any(tag.dirty) then
            next_ex.evict := true;
            next_ex.victim := tag.tag;
            next_ex.victim_low := tag.low;
            next_ex.victim_mask := tag.dirty;
            if EVICT_FORWARD then
              next_ex.victim_data := data;
            else
              next_ex.victim_data := tc.data;
            end;
          end;
          next_ex.tag_write := true;
          next_ex.new_tag.valid := true;
          next_ex.new_tag.tag := op.line;
          next_ex.new_tag.low := line_low(op.line);
          next_ex.new_tag.full := false;
          for w: word_t do next_ex.new_tag.dirty[w] := false; end;
        elsif next_ex.tag_write then
          next_ex.new_tag := tag;
        end;
        if next_ex.decision = GO then
          for w: word_t do
            if op.mask[w] then next_ex.new_tag.dirty[w] := true; end;
          end;
        end;
      end;
    end;

    -- EX: operand forwards, eviction, table update, fill request
    clear_result(next_wb);
    clear_result(next_f1);
    undefine next_tag;
    next_tag.valid := false;
    if ex.valid then
      op := ex.op;
      if ex.tag_write then
        next_tag.valid := true;
        next_tag.tag := ex.new_tag;
      end;

      if ex.evict then
        victim_data := ex.victim_data;
        if EVICT_FORWARD then
          for w: word_t do
            if wb.valid then
              if writes_port(wb.kind) & wb.mask[w] & ex.victim_mask[w] then
                cover "eviction takes a word from WB" victim_data[w] != wb.data[w];
                victim_data[w] := wb.data[w];
              end;
            end;
            if f3.valid then
              if f3.mask[w] & ex.victim_mask[w] then
                cover "eviction takes a float result" victim_data[w] != f3.data[w];
                victim_data[w] := f3.data[w];
              end;
            end;
          end;
        end;
        if LOW_IN_TAG then
          line := address_line(ex.victim, ex.victim_low);
        else
          line := address_line(ex.victim, line_low(0));
        end;
        for w: word_t do
          if ex.victim_mask[w] then memory[line][w] := victim_data[w]; end;
        end;
      end;

      if ex.decision = GO then
        if op.kind = MERGE then
          assert table[op.entry].state = FILL "fill merge for an entry that is not waiting";
          table[op.entry].state := READY;
          next_wb.valid := true;
          next_wb.kind := MERGE;
          next_wb.mask := ex.write_mask;
          next_wb.data := op.fill;
          next_wb.returns := false;
        else
          operand := 0;
          if op.kind != STORE then
            operand := ex.operand;
            if f3.valid then
              if f3.mask[op.word] then
                cover "operand taken from the float result" operand != f3.data[op.word];
                operand := f3.data[op.word];
              end;
            end;
            if f2.valid then
              if f2.kind = IADD & f2.mask[op.word] then
                cover "operand taken from an integer result in F2" operand != f2.data[op.word];
                operand := f2.data[op.word];
              end;
            end;
            if wb.valid then
              if wb.mask[op.word] then
                cover "operand taken from the ALU result register" wb.kind = IADD & operand != wb.data[op.word];
                operand := wb.data[op.word];
              end;
            end;
          end;

          -- An atomic writes from F3. An IADD returns from WB, or from F3 when
          -- the result now in F2 returns from F3 in the cycle after this one.
          late := op.kind = FADD;
          if op.kind = IADD & LATE_RETURN & f2.valid then
            late := f2.returns;
          end;
          if atomic(op.kind) then
            next_f1.valid := true;
            next_f1.kind := op.kind;
            next_f1.mask := op.mask;
            for w: word_t do next_f1.data[w] := op.id; end;
            next_f1.returns := late;
            next_f1.old := operand;
            next_f1.expect := op.expect;
          end;
          if op.kind != FADD then
            next_wb.valid := true;
            next_wb.kind := op.kind;
            next_wb.mask := op.mask;
            for w: word_t do next_wb.data[w] := op.id; end;
            next_wb.returns := op.kind = IADD & !late;
            if op.kind = IADD then
              next_wb.old := operand;
              next_wb.expect := op.expect;
            end;
          end;
          if op.replay then
            undefine table[op.entry];
            table[op.entry].state := FREE;
          end;
        end;
      else
        -- insert into the table, or back into its own entry
        if op.replay then
          e := op.entry;
        else
          e := NENTRY;
          for k: entry_t do
            if e = NENTRY & table[k].state = FREE then e := k; end;
          end;
          assert e < NENTRY "hazard table overflow";
          if op.kind = STORE then
            assert free_slots() > 0 "store-data buffer overflow";
          end;
        end;
        table[e].op := op;
        table[e].op.replay := false;
        undefine table[e].op.entry;
        if ex.decision = WAIT then
          table[e].state := BEHIND;
        else
          table[e].state := FILL;
          assert !pending[e].valid "fill request reuses an rsp_id in flight";
          pending[e].valid := true;
          pending[e].id := e;
          pending[e].line := op.line;
          pending[e].data := memory[op.line];
        end;
      end;
    end;

    -- Read select: fill merge, then the oldest replay, then the input register
    undefine next_tc;
    next_tc.valid := false;
    issued := false;
    if rsp.valid then
      assert table[rsp.id].state = FILL "fill response for an entry that is not waiting";
      assert table[rsp.id].op.line = rsp.line "fill response of another line";
      undefine op;
      op.kind := MERGE;
      op.line := rsp.line;
      op.entry := rsp.id;
      op.fill := rsp.data;
      op.replay := false;
      if can_issue(op) then
        next_tc.valid := true;
        next_tc.op := op;
        undefine rsp;
        rsp.valid := false;
      end;
    end;
    e := NENTRY;
    if !next_tc.valid then
      e := replay_entry();
      if e < NENTRY then
        op := table[e].op;
        op.replay := true;
        op.entry := e;
        if can_issue(op) then
          cover "replay issued directly behind an older replay"
                exists k: entry_t do table[k].state = ISSUED & table[k].op.id < op.id end;
          next_tc.valid := true;
          next_tc.op := op;
          table[e].state := ISSUED;
        end;
      end;
    end;
    if !next_tc.valid & input_count > 0 then
      cover "line write held by a float on its word" input[0].kind = STORE & !can_issue(input[0])
            & !(RESERVATION & reservation[2]);
      cover "line write held by the reservation register" input[0].kind = STORE & reservation[2]
            & ex.op.line = input[0].line & !overlap(ex.op.mask, input[0].mask);
      cover "new op held by a replay" e < NENTRY;
      if can_issue(input[0]) then
        next_tc.valid := true;
        next_tc.op := input[0];
        issued := true;
      end;
    end;
    if next_tc.valid then
      next_tc.tag := tag_macro;
      next_tc.data := data_macro;
    end;

    -- Clock edge: macro writes, stage registers, reservation
    if next_write.valid then
      for w: word_t do
        if next_write.mask[w] then data_macro[w] := next_write.data[w]; end;
      end;
    end;
    if next_tag.valid then tag_macro := next_tag.tag; end;
    last_write := next_write;
    last_tag := next_tag;
    wb := next_wb;
    f3 := f2;
    f2 := f1;
    f1 := next_f1;
    ex := next_ex;
    tc := next_tc;
    reservation[0] := reservation[1];
    reservation[1] := reservation[2];
    reservation[2] := false;
    if next_ex.valid then
      if atomic(next_ex.op.kind) & next_ex.decision = GO then reservation[2] := true; end;
    end;

    -- Input register and skid entries
    if issued then
      for i := 1 to NINPUT - 1 do input[i - 1] := input[i]; end;
      undefine input[NINPUT - 1];
      input_count := input_count - 1;
    end;

    -- Note an atomic held before this edge's arrival, behind which a line write may wait
    may_wait := false;
    for i := 0 to NINPUT - 1 do
      if i < input_count then
        if input[i].kind != STORE then may_wait := true; end;
      end;
    end;
    if choice > 0 then
      cover "arrival under a grant with xb_ready low" !xb_ready;
      op := choice_op(choice);
      op.id := next_id;
      if op.kind != STORE then
        op.expect := truth[op.line][op.word];
      end;
      for w: word_t do
        if op.mask[w] then truth[op.line][w] := next_id; end;
      end;
      next_id := next_id + 1;
      assert input_count < NINPUT "input skid overflow";
      input[input_count] := op;
      input_count := input_count + 1;
    end;

    -- With three entries the table count alone keeps the input at two operations,
    -- so this cover needs the run with four.
    cover "input register and both skid entries full" NENTRY < 4 | input_count = NINPUT;

    -- Fill response into the response register
    if deliver > 0 then
      rsp := pending[deliver - 1];
      undefine pending[deliver - 1];
      pending[deliver - 1].valid := false;
    end;

    -- xb_ready for the next cycle: count the new ops that have no entry yet
    pending_ops := 0;
    pending_writes := 0;
    for i := 0 to NINPUT - 1 do
      if i < input_count then
        pending_ops := pending_ops + 1;
        if input[i].kind = STORE then pending_writes := pending_writes + 1; end;
      end;
    end;
    if tc.valid then
      if !tc.op.replay & tc.op.kind != MERGE then
        pending_ops := pending_ops + 1;
        if tc.op.kind = STORE then pending_writes := pending_writes + 1; end;
        if tc.op.kind != STORE then may_wait := true; end;
      end;
    end;
    if ex.valid then
      if !ex.op.replay & ex.op.kind != MERGE then
        pending_ops := pending_ops + 1;
        if ex.op.kind = STORE then pending_writes := pending_writes + 1; end;
        if ex.op.kind != STORE then may_wait := true; end;
      end;
    end;
    if free_entries() < NENTRY then may_wait := true; end;
    cover "two new operations back to back" tc.valid & ex.valid & !tc.op.replay & !ex.op.replay
          & tc.op.kind != MERGE & ex.op.kind != MERGE;
    cover "line writes not counted against the slots" !may_wait & pending_writes > 0;

    -- Count the arrival the grant still allows, of any kind
    granted := 0;
    if xb_ready & READY_COUNTS_GRANT then granted := 1; end;
    grant := xb_ready;

    -- Check the table, the store-data slots and the input registers
    if EARLY_READY then
      xb_ready := free_entries() > pending_ops + granted
                  & (!may_wait | free_slots() > pending_writes + granted)
                  & input_count + granted <= NINPUT - 1;
    else
      xb_ready := free_entries() > 0 & free_slots() > 0 & input_count + granted <= NINPUT - 1;
    end;
  end;
end;

-- Properties
invariant "every word ends with the value of the last operation in arrival order"
  drained() -> forall line: line_t do forall w: word_t do visible(line, w) = truth[line][w] end end;

invariant "the reservation register follows the float unit"
  reservation[1] = f1.valid & reservation[0] = f2.valid;

liveness "every operation completes" drained();
