-- L2 link of one bank

-- Design choices under check. The run script builds a copy with one of them
-- false and expects the verifier to report an error.
const
  L2_END_RESET: true;
  INDEX_MATCH: true;
  FLUSH_WAITS: true;
  L2_IN_ORDER: true;
  LOW_IN_TAG: true;

-- Sizes
const
  NINDEX: 2;
  NTAG: 2;
  NLINE: 3;
  NBYTE: 2;
  NENTRY: 2;
  BANK_QUEUE: 2;
  L2_QUEUE: 2;
  NRESET: 1;
  NOPS: 5;

type
  index_t: 0 .. NINDEX - 1;
  tag_t: 0 .. NTAG - 1;
  line_t: 0 .. NLINE - 1;
  byte_t: 0 .. NBYTE - 1;
  value_t: 0 .. 1;
  entry_t: 0 .. NENTRY - 1;
  low_t: 0 .. 3;
  mask_t: 1 .. 3;

  bytes_t: array [byte_t] of value_t;
  flags_t: array [byte_t] of boolean;

  tag_state_t: record
    valid: boolean;
    tag: tag_t;
    low: low_t;
    full: boolean;
    dirty: flags_t;
    data: bytes_t;
  end;

  entry_state_t: enum { FREE, FILL };

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    byte: byte_t;
  end;

  request_t: record
    write: boolean;
    index: index_t;
    tag: tag_t;
    low: low_t;
    id: entry_t;
    mask: flags_t;
    data: bytes_t;
    line: line_t;
  end;

  response_t: record
    valid: boolean;
    line: line_t;
    data: bytes_t;
  end;

  phase_t: enum { RUN, FLUSH_WAIT, FLUSH_WALK, FLUSH_DRAIN, RESET_WALK };

var
  -- bank
  phase: phase_t;
  walk: index_t;
  tags: array [index_t] of tag_state_t;
  entries: array [entry_t] of entry_rec_t;
  bank_queue: array [0 .. BANK_QUEUE - 1] of request_t;
  bank_count: 0 .. BANK_QUEUE;

  -- L2 end of the link and the L2 contents
  l2_queue: array [0 .. L2_QUEUE - 1] of request_t;
  l2_count: 0 .. L2_QUEUE;
  responses: array [entry_t] of response_t;
  memory: array [line_t] of bytes_t;

  -- reference: the value of every byte in arrival order
  truth: array [line_t] of bytes_t;
  resets_left: 0 .. NRESET;
  ops_left: 0 .. NOPS;

-- Address map

-- Lines 0 and 1 share index 0, line 2 has index 1. Each line has its own
-- address bits 6:5, as the bank hash gives different values to lines of one
-- bank.
function line_index(line: line_t): index_t;
begin
  if line = 2 then return 1; end;
  return 0;
end;

function line_tag(line: line_t): tag_t;
begin
  if line = 1 then return 1; end;
  return 0;
end;

function line_low(line: line_t): low_t;
begin
  if line = 0 then return 1; end;
  if line = 1 then return 2; end;
  return 3;
end;

function address_line(index: index_t; tag: tag_t; low: low_t): line_t;
begin
  for line: line_t do
    if line_index(line) = index & line_tag(line) = tag & line_low(line) = low then
      return line;
    end;
  end;
  error "address names no line of this bank";
  return 0;
end;

function in_mask(mask: mask_t; b: byte_t): boolean;
begin
  return ((mask >> b) & 1) = 1;
end;

-- Bank state queries

function hit(line: line_t): boolean;
begin
  return tags[line_index(line)].valid & tags[line_index(line)].tag = line_tag(line);
end;

function index_busy(line: line_t): boolean;
begin
  for e: entry_t do
    if entries[e].state = FILL then
      if INDEX_MATCH then
        if line_index(entries[e].line) = line_index(line) then return true; end;
      else
        if entries[e].line = line then return true; end;
      end;
    end;
  end;
  return false;
end;

function dirty_line(index: index_t): boolean;
begin
  return tags[index].valid & exists b: byte_t do tags[index].dirty[b] end;
end;

function byte_valid(line: line_t; b: byte_t): boolean;
begin
  return hit(line) & (tags[line_index(line)].full | tags[line_index(line)].dirty[b]);
end;

-- Requests that a miss on the line sends: a fill, after an eviction of a dirty victim
function miss_requests(line: line_t): 1 .. 2;
begin
  if !hit(line) & dirty_line(line_index(line)) then return 2; end;
  return 1;
end;

function table_empty(): boolean;
begin
  return forall e: entry_t do entries[e].state = FREE end;
end;

function quiet(): boolean;
begin
  return phase = RUN & table_empty() & bank_count = 0 & l2_count = 0
         & forall e: entry_t do !responses[e].valid end;
end;

-- The L2's view of a line: memory with the accepted evictions applied
function l2_view(line: line_t): bytes_t;
var view: bytes_t;
begin
  view := memory[line];
  for i := 0 to L2_QUEUE - 1 do
    if i < l2_count then
      if l2_queue[i].write & l2_queue[i].line = line then
        for b: byte_t do
          if l2_queue[i].mask[b] then view[b] := l2_queue[i].data[b]; end;
        end;
      end;
    end;
  end;
  return view;
end;

-- Bank actions

procedure send(request: request_t);
begin
  assert bank_count < BANK_QUEUE "bank request queue overflow";
  bank_queue[bank_count] := request;
  bank_count := bank_count + 1;
end;

-- Send the dirty bytes of the line at an index
procedure evict(index: index_t);
var request: request_t;
begin
  undefine request;
  request.write := true;
  request.index := index;
  request.tag := tags[index].tag;
  if LOW_IN_TAG then
    request.low := tags[index].low;
  else
    -- an address rebuilt from a bank number, as one hardened netlist of bank 0 does
    request.low := 1;
  end;
  request.line := address_line(index, tags[index].tag, tags[index].low);
  for b: byte_t do
    request.mask[b] := tags[index].dirty[b];
    if tags[index].dirty[b] then
      request.data[b] := tags[index].data[b];
    else
      request.data[b] := 0;
    end;
  end;
  send(request);
end;

-- Allocate a line, not full, with no valid byte
procedure allocate(line: line_t);
var index: index_t;
begin
  index := line_index(line);
  undefine tags[index];
  tags[index].valid := true;
  tags[index].tag := line_tag(line);
  tags[index].low := line_low(line);
  tags[index].full := false;
  for b: byte_t do tags[index].dirty[b] := false; end;
end;

-- Execute an atomic on a valid byte: flip it and check the prior value
procedure execute(line: line_t; b: byte_t);
var index: index_t;
begin
  index := line_index(line);
  assert tags[index].full | tags[index].dirty[b] "atomic on a byte that is not valid";
  assert tags[index].data[b] = truth[line][b] "atomic returned a stale value";
  tags[index].data[b] := 1 - tags[index].data[b];
  tags[index].dirty[b] := true;
  truth[line][b] := 1 - truth[line][b];
end;

procedure clear_bank();
begin
  for i: index_t do
    undefine tags[i];
    tags[i].valid := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
  end;
  undefine bank_queue;
  bank_count := 0;
end;

startstate
begin
  clear_bank();
  phase := RUN;
  undefine walk;
  undefine l2_queue;
  l2_count := 0;
  for e: entry_t do
    undefine responses[e];
    responses[e].valid := false;
  end;
  for line: line_t do
    for b: byte_t do
      memory[line][b] := 0;
      truth[line][b] := 0;
    end;
  end;
  resets_left := NRESET;
  ops_left := NOPS;
end;

-- Line write
ruleset line: line_t; mask: mask_t; value: value_t do
  rule "line write"
    phase = RUN & ops_left > 0 & !index_busy(line)
    & (hit(line) | !dirty_line(line_index(line)) | bank_count < BANK_QUEUE)
  ==>
  var index: index_t;
  begin
    ops_left := ops_left - 1;
    index := line_index(line);
    if !hit(line) then
      if dirty_line(index) then evict(index); end;
      allocate(line);
    end;
    for b: byte_t do
      if in_mask(mask, b) then
        tags[index].data[b] := value;
        tags[index].dirty[b] := true;
        truth[line][b] := value;
      end;
    end;
  end;
end;

-- Atomic on a valid byte
ruleset line: line_t; b: byte_t do
  rule "atomic hit"
    phase = RUN & ops_left > 0 & !index_busy(line) & byte_valid(line, b)
  ==>
  begin
    ops_left := ops_left - 1;
    execute(line, b);
  end;
end;

-- Atomic miss: evict a dirty victim, allocate, and send a fill with the entry
ruleset line: line_t; b: byte_t; e: entry_t do
  rule "atomic miss"
    phase = RUN & ops_left > 0 & !index_busy(line) & !byte_valid(line, b) & entries[e].state = FREE
    & bank_count + miss_requests(line) <= BANK_QUEUE
  ==>
  var index: index_t;
      request: request_t;
  begin
    ops_left := ops_left - 1;
    index := line_index(line);
    if !hit(line) then
      if dirty_line(index) then evict(index); end;
      allocate(line);
    end;
    entries[e].state := FILL;
    entries[e].line := line;
    entries[e].byte := b;
    undefine request;
    request.write := false;
    request.index := index;
    request.tag := line_tag(line);
    request.low := line_low(line);
    request.id := e;
    request.line := line;
    for k: byte_t do
      request.mask[k] := false;
      request.data[k] := 0;
    end;
    send(request);
  end;
end;

-- FLUSH: wait for the table, walk the indices, then drain the evictions
rule "flush"
  phase = RUN & ops_left > 0
==>
begin
  ops_left := ops_left - 1;
  phase := FLUSH_WAIT;
end;

rule "flush start"
  phase = FLUSH_WAIT & (table_empty() | !FLUSH_WAITS)
==>
begin
  phase := FLUSH_WALK;
  walk := 0;
end;

rule "flush step"
  phase = FLUSH_WALK & (!dirty_line(walk) | bank_count < BANK_QUEUE)
==>
begin
  cover "FLUSH evicts a dirty line" dirty_line(walk);
  if dirty_line(walk) then evict(walk); end;
  undefine tags[walk];
  tags[walk].valid := false;
  if walk = NINDEX - 1 then
    phase := FLUSH_DRAIN;
    undefine walk;
  else
    walk := walk + 1;
  end;
end;

rule "flush done"
  phase = FLUSH_DRAIN & bank_count = 0
==>
begin
  for line: line_t do
    assert l2_view(line) = truth[line] "FLUSH response before the L2 holds every dirty byte";
  end;
  phase := RUN;
end;

-- Link transfer of the oldest bank request
rule "l2 accept"
  bank_count > 0 & l2_count < L2_QUEUE & phase != RESET_WALK
==>
begin
  l2_queue[l2_count] := bank_queue[0];
  l2_count := l2_count + 1;
  for i := 0 to BANK_QUEUE - 2 do
    bank_queue[i] := bank_queue[i + 1];
  end;
  undefine bank_queue[BANK_QUEUE - 1];
  bank_count := bank_count - 1;
end;

-- L2 handles a request, the oldest unless the order is under test
ruleset i: 0 .. L2_QUEUE - 1 do
  rule "l2 handle"
    i < l2_count & (i = 0 | !L2_IN_ORDER)
  ==>
  var request: request_t;
      line: line_t;
  begin
    request := l2_queue[i];
    line := address_line(request.index, request.tag, request.low);
    assert line = request.line "L2 request names another line";
    if request.write then
      assert exists b: byte_t do request.mask[b] end "eviction with an empty mask";
      cover "eviction followed by a fill of the same line" exists k: 0 .. L2_QUEUE - 1 do
        k > i & k < l2_count & !l2_queue[k].write & l2_queue[k].line = line end
        | exists k: 0 .. BANK_QUEUE - 1 do
        k < bank_count & !bank_queue[k].write & bank_queue[k].line = line end;
      for b: byte_t do
        if request.mask[b] then memory[line][b] := request.data[b]; end;
      end;
    else
      assert !responses[request.id].valid "fill request reuses an rsp_id in flight";
      responses[request.id].valid := true;
      responses[request.id].line := line;
      responses[request.id].data := memory[line];
    end;
    for k := 0 to L2_QUEUE - 2 do
      if k >= i then l2_queue[k] := l2_queue[k + 1]; end;
    end;
    undefine l2_queue[L2_QUEUE - 1];
    l2_count := l2_count - 1;
  end;
end;

-- Fill response, in any order; l2_rsp_ready is low while the bank clears its lines
ruleset id: entry_t do
  rule "fill response"
    responses[id].valid & phase != RESET_WALK
  ==>
  var line: line_t;
      index: index_t;
  begin
    assert entries[id].state = FILL "fill response for an entry that is not waiting";
    line := entries[id].line;
    assert responses[id].line = line "fill response of another line";
    cover "fill answered while another fill is out" exists k: entry_t do k != id & entries[k].state = FILL end;
    cover "fill of an entry reused after a reset" resets_left = 0 & id = 0;
    index := line_index(line);
    assert hit(line) & !tags[index].full "fill response for a line that is no longer allocated";
    for b: byte_t do
      if !tags[index].dirty[b] then
        assert responses[id].data[b] = truth[line][b] "fill returned a stale byte";
        tags[index].data[b] := responses[id].data[b];
      end;
    end;
    tags[index].full := true;
    execute(line, entries[id].byte);
    undefine entries[id];
    entries[id].state := FREE;
    undefine responses[id];
    responses[id].valid := false;
  end;
end;

-- Reset of the bank, and of the L2 end of the link unless that is under test
rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  cover "reset with a fill outstanding" exists e: entry_t do entries[e].state = FILL end;
  clear_bank();
  if L2_END_RESET then
    for i := 0 to L2_QUEUE - 1 do
      if i < l2_count then
        if l2_queue[i].write then
          for b: byte_t do
            if l2_queue[i].mask[b] then memory[l2_queue[i].line][b] := l2_queue[i].data[b]; end;
          end;
        end;
      end;
    end;
    undefine l2_queue;
    l2_count := 0;
    for e: entry_t do
      undefine responses[e];
      responses[e].valid := false;
    end;
  end;
  for line: line_t do
    truth[line] := l2_view(line);
  end;
  phase := RESET_WALK;
  walk := 0;
end;

rule "reset walk"
  phase = RESET_WALK
==>
begin
  if walk = NINDEX - 1 then
    phase := RUN;
    undefine walk;
  else
    walk := walk + 1;
  end;
end;

-- Properties
invariant "a line that is not full holds valid bytes only where it is dirty"
  forall i: index_t do
    tags[i].valid -> forall b: byte_t do
      (tags[i].full | tags[i].dirty[b]) -> tags[i].data[b] = truth[address_line(i, tags[i].tag, tags[i].low)][b]
    end
  end;

function clean_bytes_match(index: index_t): boolean;
var view: bytes_t;
begin
  if !(tags[index].valid & tags[index].full) then return true; end;
  view := l2_view(address_line(index, tags[index].tag, tags[index].low));
  return forall b: byte_t do tags[index].dirty[b] | view[b] = tags[index].data[b] end;
end;

invariant "a clean byte of a full line matches the L2"
  forall i: index_t do clean_bytes_match(i) end;

liveness "the link drains" quiet();
