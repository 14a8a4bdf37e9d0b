-- Sequence-number pipeline of the edit partition

-- Use the smallest size at which requests collide: two words of two
-- halves, numbers modulo 4. BYPASS_DEPTH below 2 or WRITE_MASKED false
-- builds a broken pipeline that the checks must catch.
const
  WORDS : 2;
  SEQUENCE_MODULUS : 4;
  BYPASS_DEPTH : 2;
  WRITE_MASKED : true;

type
  word_t : 0 .. WORDS - 1;
  half_t : 0 .. 1;
  dest_t : 0 .. 2 * WORDS - 1;
  number_t : 0 .. SEQUENCE_MODULUS - 1;
  kind_t : enum { HEADER, SKIP, CFG_READ, CFG_WRITE };

  -- Request in I2 and I3, with the half of the word read for its destination
  request_t : record
    valid : boolean;
    kind : kind_t;
    dest : dest_t;
    wdata : number_t;
    rdata : number_t;
  end;

  -- Update held in I4 and I5 for the bypass
  update_t : record
    valid : boolean;
    dest : dest_t;
    number : number_t;
  end;

var
  rf : array [word_t] of array [half_t] of number_t;
  stage2 : request_t;
  stage3 : request_t;
  stage4 : update_t;
  stage5 : update_t;
  expected : array [dest_t] of number_t;

function word_of(d : dest_t) : word_t;
begin
  return d / 2;
end;

function half_of(d : dest_t) : half_t;
begin
  return d % 2;
end;

function next_number(n : number_t) : number_t;
begin
  return (n + 1) % SEQUENCE_MODULUS;
end;

-- Bypass entry at the given distance that matches a destination
function hits(u : update_t; d : dest_t; distance : 1 .. 2) : boolean;
begin
  return BYPASS_DEPTH >= distance & u.valid & u.dest = d;
end;

function updates(r : request_t) : boolean;
begin
  return r.valid & r.kind != CFG_READ;
end;

-- Clock one edge. The argument is the request in the input register (I1),
-- whose word the register file samples at this edge. The input register
-- only delays a free choice, so it is folded into the rule. The write of
-- the request in I3 lands on the same edge, so the read sees the old word.
procedure clock(incoming : request_t);
var
  current : number_t;
  result : number_t;
  write_enable : boolean;
  word_read : array [half_t] of number_t;
  next4 : update_t;
begin
  -- Bypass and new number in I3
  undefine next4;
  next4.valid := false;
  write_enable := false;
  if stage3.valid then
    if hits(stage4, stage3.dest, 1) then
      current := stage4.number;
    elsif hits(stage5, stage3.dest, 2) then
      current := stage5.number;
    elsif stage3.kind != CFG_WRITE then
      current := stage3.rdata;
    end;

    switch stage3.kind
    case HEADER:
      assert current = expected[stage3.dest] "header number out of sequence";
      result := next_number(current);
      write_enable := true;
    case SKIP:
      assert current = expected[stage3.dest] "skip advances a wrong number";
      result := next_number(current);
      write_enable := true;
    case CFG_READ:
      assert current = expected[stage3.dest] "register read returns a stale number";
    case CFG_WRITE:
      result := stage3.wdata;
      write_enable := true;
    end;

    if write_enable then
      expected[stage3.dest] := result;
      next4.valid := true;
      next4.dest := stage3.dest;
      next4.number := result;
    end;
  end;

  -- Sample the read port for I1 before the write of this edge
  if incoming.valid then
    word_read := rf[word_of(incoming.dest)];
  end;

  -- Write the word on the same edge, masked to one half
  if write_enable then
    if WRITE_MASKED then
      rf[word_of(stage3.dest)][half_of(stage3.dest)] := result;
    else
      for h : half_t do
        rf[word_of(stage3.dest)][h] := result;
      end;
    end;
  end;

  -- Advance the stages
  stage5 := stage4;
  stage4 := next4;
  stage3 := stage2;
  stage2 := incoming;
  if incoming.valid then
    stage2.rdata := word_read[half_of(incoming.dest)];
  end;

  -- Forget values that no later edge reads, or the states explode
  if !(stage3.valid & hits(stage5, stage3.dest, 2)) then
    undefine stage5;
    stage5.valid := false;
  end;
  if !(stage3.valid & hits(stage4, stage3.dest, 1)) & !(stage2.valid & hits(stage4, stage2.dest, 2)) then
    undefine stage4;
    stage4.valid := false;
  end;
  if stage3.valid & (stage3.kind = CFG_WRITE | hits(stage4, stage3.dest, 1) | hits(stage5, stage3.dest, 2)) then
    undefine stage3.rdata;
  end;
  if stage2.valid & (stage2.kind = CFG_WRITE | (BYPASS_DEPTH >= 1 & updates(stage3) & stage3.dest = stage2.dest) | hits(stage4, stage2.dest, 2)) then
    undefine stage2.rdata;
  end;
end;

function idle_request() : request_t;
var
  r : request_t;
begin
  undefine r;
  r.valid := false;
  return r;
end;

function new_request(k : kind_t; d : dest_t; w : number_t) : request_t;
var
  r : request_t;
begin
  undefine r;
  r.valid := true;
  r.kind := k;
  r.dest := d;
  if k = CFG_WRITE then
    r.wdata := w;
  end;
  return r;
end;

startstate "reset"
begin
  for w : word_t do
    for h : half_t do
      rf[w][h] := 0;
    end;
  end;
  for d : dest_t do
    expected[d] := 0;
  end;
  stage2 := idle_request();
  stage3 := idle_request();
  undefine stage4;
  stage4.valid := false;
  undefine stage5;
  stage5.valid := false;
end;

rule "bubble"
  true ==>
begin
  clock(idle_request());
end;

ruleset d : dest_t do
  rule "header"
    true ==>
  begin
    clock(new_request(HEADER, d, 0));
  end;

  rule "skip"
    true ==>
  begin
    clock(new_request(SKIP, d, 0));
  end;

  rule "sequence read"
    true ==>
  begin
    clock(new_request(CFG_READ, d, 0));
  end;

  ruleset w : number_t do
    rule "sequence write"
      true ==>
    begin
      clock(new_request(CFG_WRITE, d, w));
    end;
  end;
end;

-- Check every stored number against the order of issue
invariant "stored numbers match the issue order"
  forall d : dest_t do
    rf[word_of(d)][half_of(d)] = expected[d]
  end;
