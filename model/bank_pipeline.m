-- =============================================================================
-- bank_pipeline.m
-- Bank scheduler and pipeline, cycle by cycle
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  REQUESTERS : 2;
  COUNTERS   : 2;
  VALUES     : 2;
  WAIT_LIMIT : 17;

type
  Requester : 0..REQUESTERS-1;
  Counter   : scalarset(COUNTERS);
  Value     : 0..VALUES-1;
  Stage     : 1..6;

  -- POISON is an initialization write with two codeword bits inverted.
  Op     : enum { READ, WRITE, INC, POISON };
  Status : enum { OK, UNCORRECTABLE };

  Word : record
    value : Value;
    bad   : boolean;
  end;

  Request : record
    valid   : boolean;
    op      : Op;
    counter : Counter;
  end;

  -- Stage n holds the request issued n cycles ago. Stage 6 is the SRAM input
  -- register carrying its write.
  Slot : record
    valid     : boolean;
    op        : Op;
    counter   : Counter;
    forwarded : boolean;
    data      : Word;
    status    : Status;
    result    : Value;
    write     : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  sram     : array [Counter] of Word;
  serial   : array [Counter] of Word;
  pipe     : array [Stage] of Slot;
  head     : array [Requester] of Request;
  waiting  : array [Requester] of boolean;
  turn     : Requester;
  watched  : 0..REQUESTERS;
  age      : 0..WAIT_LIMIT;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function writer(s : Slot) : boolean;
begin
  return s.valid & s.op != READ;
end;

function reads(op : Op; forwarded : boolean) : boolean;
begin
  return op = READ | (op = INC & !forwarded);
end;

-- An INC follows the INC issued in the cycle before to the same counter
-- without a read, unless another request to that counter is waiting.
function forwardable(r : Requester) : boolean;
begin
  if head[r].op != INC | !pipe[1].valid | pipe[1].op != INC
     | pipe[1].counter != head[r].counter then
    return false;
  endif;
  for other : Requester do
    if other != r & head[other].valid & waiting[other]
       & head[other].counter = head[r].counter then
      return false;
    endif;
  endfor;
  return true;
end;

-- In-flight table: INC and WRITE in S1 to S5 hold back their counter.
function blocked(r : Requester) : boolean;
begin
  if forwardable(r) then
    return false;
  endif;
  for n : 1..5 do
    if writer(pipe[n]) & pipe[n].counter = head[r].counter then
      return true;
    endif;
  endfor;
  return false;
end;

-- The read slot of an issue at t is t+1, the write slot of the request
-- issued at t-5.
function slot_free(r : Requester) : boolean;
begin
  return !reads(head[r].op, forwardable(r)) | !writer(pipe[5]);
end;

procedure clear_slot(var s : Slot);
begin
  undefine s;
  s.valid := false;
end;

-- -----------------------------------------------------------------------------
-- Serial reference
-- -----------------------------------------------------------------------------

procedure check_serial(s : Slot);
var expect_value : Value;
var expect_status : Status;
begin
  if (s.op = READ | s.op = INC) & serial[s.counter].bad then
    expect_value := 0;
    expect_status := UNCORRECTABLE;
  else
    expect_status := OK;
    switch s.op
    case READ:
      expect_value := serial[s.counter].value;
    case INC:
      expect_value := (serial[s.counter].value + 1) % VALUES;
      serial[s.counter].value := expect_value;
    else
      expect_value := 0;
      serial[s.counter].value := 0;
      serial[s.counter].bad := s.op = POISON;
    endswitch;
  endif;

  assert s.status = expect_status "response status differs from the serial order";
  assert s.result = expect_value "response value differs from the serial order";
end;

-- -----------------------------------------------------------------------------
-- Pipeline stages
-- -----------------------------------------------------------------------------

-- S3 decode and S4 execute are one step here, because nothing reads the
-- decoded word in between.
procedure execute(var s : Slot; var held : Slot);
var source : Word;
var source_status : Status;
begin
  if s.forwarded then
    assert held.valid & held.op = INC & held.counter = s.counter
      "forwarded INC without its source in the result register";
    source.value := held.result;
    if held.status = UNCORRECTABLE then
      source_status := UNCORRECTABLE;
    else
      source_status := OK;
    endif;
  elsif s.op = READ | s.op = INC then
    source := s.data;
    if s.data.bad then
      source_status := UNCORRECTABLE;
    else
      source_status := OK;
    endif;
  endif;

  switch s.op
  case READ:
    s.status := source_status;
    if source_status = UNCORRECTABLE then
      s.result := 0;
    else
      s.result := source.value;
    endif;
    s.write := false;
  case INC:
    s.status := source_status;
    if source_status = UNCORRECTABLE then
      s.result := 0;
      s.write := false;
    else
      s.result := (source.value + 1) % VALUES;
      s.write := true;
    endif;
  else
    s.status := OK;
    s.result := 0;
    s.write := true;
  endswitch;
  undefine s.data;

  check_serial(s);
end;

-- S5 encode into the SRAM input register
procedure encode(var s : Slot);
begin
  if s.write then
    s.data.value := s.result;
    s.data.bad := s.op = POISON;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Rules: requesters
-- -----------------------------------------------------------------------------

procedure present(r : Requester; op : Op; c : Counter);
begin
  head[r].valid := true;
  head[r].op := op;
  head[r].counter := c;
  waiting[r] := false;
end;

-- Either requester may send every operation. One stands for a port, the
-- other for a second port or the init requester, which alone sends POISON.
ruleset r : Requester; op : Op; c : Counter do
  rule "request arrives"
    !head[r].valid
  ==>
  begin
    present(r, op, c);
  end;

  -- The wait of one request, chosen at arrival, is measured.
  rule "watched request arrives"
    !head[r].valid & watched = REQUESTERS
  ==>
  begin
    present(r, op, c);
    watched := r;
    age := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Rule: one cycle
-- -----------------------------------------------------------------------------

rule "cycle"
  true
==>
var choice : 0..REQUESTERS;
var skipped : 0..REQUESTERS;
var hold : boolean;
var issue : Slot;
var r : Requester;
begin
  -- S0 round-robin
  choice := REQUESTERS;
  skipped := REQUESTERS;
  hold := false;
  for j : 0..REQUESTERS-1 do
    r := (turn + j) % REQUESTERS;
    if choice = REQUESTERS & head[r].valid then
      if blocked(r) then
        if skipped = REQUESTERS then
          skipped := r;
        endif;
      else
        choice := r;
        hold := !slot_free(r);
      endif;
    endif;
  endfor;

  clear_slot(issue);
  if choice != REQUESTERS & !hold then
    issue.valid := true;
    issue.op := head[choice].op;
    issue.counter := head[choice].counter;
    issue.forwarded := forwardable(choice);
  endif;

  -- A waiting request keeps its turn, and a choice that lacks only its SRAM
  -- slot holds the bank.
  if skipped != REQUESTERS then
    turn := skipped;
  elsif choice != REQUESTERS then
    if hold then
      turn := choice;
    else
      turn := (choice + 1) % REQUESTERS;
    endif;
  endif;

  for other : Requester do
    if head[other].valid & blocked(other) then
      waiting[other] := true;
    endif;
  endfor;

  -- SRAM access of this cycle
  if pipe[6].valid & pipe[6].write then
    sram[pipe[6].counter] := pipe[6].data;
  endif;
  if pipe[1].valid & reads(pipe[1].op, pipe[1].forwarded) then
    assert !pipe[6].valid "read and write in one SRAM cycle";
    pipe[1].data := sram[pipe[1].counter];
  endif;

  -- S4 execute, with the previous result still in stage 5
  if pipe[4].valid then
    execute(pipe[4], pipe[5]);
  endif;
  if pipe[5].valid then
    encode(pipe[5]);
  endif;

  -- Shift
  for n := 6 to 2 by -1 do
    pipe[n] := pipe[n - 1];
  endfor;
  pipe[1] := issue;
  if pipe[6].valid & !pipe[6].write then
    clear_slot(pipe[6]);
  endif;

  -- Heads
  if issue.valid then
    undefine head[choice];
    head[choice].valid := false;
    waiting[choice] := false;
    if watched = choice then
      watched := REQUESTERS;
      undefine age;
    endif;
  endif;
  if watched != REQUESTERS then
    assert age < WAIT_LIMIT "a request waits too long";
    age := age + 1;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "bank idle"
begin
  for c : Counter do
    sram[c].value := 0;
    sram[c].bad := false;
  endfor;
  serial := sram;
  for n : Stage do
    clear_slot(pipe[n]);
  endfor;
  for r : Requester do
    undefine head[r];
    head[r].valid := false;
    waiting[r] := false;
  endfor;
  turn := 0;
  watched := REQUESTERS;
  undefine age;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------

invariant "counters equal the serial result when the pipeline is empty"
  (forall n : Stage do !pipe[n].valid endforall) -> sram = serial;
