-- Combine pipeline of one bank

const
  ROWS: 2;
  TOP: 3;
  LLR_TOP: 1;

  -- 0 as specified, 1 forwards the oldest match, 2 issues every read
  FAULT: 0;

type
  Row: scalarset(ROWS);
  Value: 0..TOP;
  Llr: 0..LLR_TOP;
  Kind: enum { Add, Overwrite, FreshFill, Fill };

  Beat: record
    kind: Kind;
    row: Row;
    llr: Llr;
    expected_old: Value;
    expected: Value;
  end;

  Stage: record
    valid: boolean;
    beat: Beat;
    match: array [1..3] of boolean;
    data: Value;
  end;

  Write: record
    valid: boolean;
    row: Row;
    word: Value;
  end;

var
  sram: array [Row] of Value;
  reference: array [Row] of Value;
  read: Stage;
  access: Stage;
  combine: Stage;
  write: Stage;
  written: array [1..2] of Write;
  conflict: boolean;

function writes(kind: Kind): boolean;
begin
  return kind != Fill;
end;

function saturate(sum: 0..TOP + LLR_TOP): Value;
begin
  if sum > TOP then
    return TOP;
  end;
  return sum;
end;

function apply(kind: Kind; llr: Llr; old: Value): Value;
begin
  switch kind
  case Add:
    return saturate(old + llr);
  case Overwrite:
    return llr;
  case FreshFill:
    return 0;
  else
    return old;
  end;
end;

function hits(stage: Stage; row: Row): boolean;
begin
  return stage.valid & writes(stage.beat.kind) & stage.beat.row = row;
end;

procedure empty(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

-- Advance every stage at one clock edge
procedure clock(incoming: Stage);
var
  next_access: Stage;
  next_combine: Stage;
  next_write: Stage;
  old: Value;
begin
  -- match the request against the writes in flight
  next_access := read;
  if read.valid then
    next_access.match[1] := hits(access, read.beat.row);
    next_access.match[2] := hits(combine, read.beat.row);
    next_access.match[3] := hits(write, read.beat.row);

    -- drop the read when the write of this edge hits its row
    if next_access.match[3] & FAULT != 2 then
      undefine next_access.data;
    elsif hits(write, read.beat.row) then
      conflict := true;
      undefine next_access.data;
    else
      next_access.data := sram[read.beat.row];
    end;
  end;

  -- register the read data beside the macro
  next_combine := access;

  -- select the youngest write in flight over the read data
  next_write := combine;
  if combine.valid then
    if FAULT = 1 & combine.match[3] then
      old := written[2].word;
    elsif FAULT = 1 & combine.match[2] then
      old := written[1].word;
    elsif combine.match[1] then
      old := write.data;
    elsif combine.match[2] then
      old := written[1].word;
    elsif combine.match[3] then
      old := written[2].word;
    else
      old := combine.data;
    end;
    assert old = combine.beat.expected_old "combine reads the word as the reference left it";
    next_write.data := apply(combine.beat.kind, combine.beat.llr, old);
  end;

  -- write the SRAM and check the output register
  written[2] := written[1];
  if hits(write, write.beat.row) then
    if conflict then
      undefine sram[write.beat.row];
    else
      sram[write.beat.row] := write.data;
    end;
    written[1].valid := true;
    written[1].row := write.beat.row;
    written[1].word := write.data;
  else
    undefine written[1];
    written[1].valid := false;
  end;
  if write.valid then
    assert write.data = write.beat.expected "output equals the sequential reference";
  end;

  read := incoming;
  access := next_access;
  combine := next_combine;
  write := next_write;
end;

-- Start from any SRAM contents
ruleset first: Value; second: Value do
  startstate "power up"
  var
    count: 0..ROWS;
  begin
    count := 0;
    for row: Row do
      sram[row] := (count = 0 ? first : second);
      count := count + 1;
    end;
    reference := sram;
    empty(read);
    empty(access);
    empty(combine);
    empty(write);
    for index: 1..2 do
      undefine written[index];
      written[index].valid := false;
    end;
    conflict := false;
  end;
end;

-- Idle cycle at the bank
rule "idle"
  true
==>
var
  incoming: Stage;
begin
  empty(incoming);
  clock(incoming);
end;

-- Beat that touches one word of the bank
ruleset kind: Kind; row: Row; llr: Llr do
  rule "beat"
    (kind = Add | kind = Overwrite | llr = 0)
  ==>
  var
    incoming: Stage;
  begin
    empty(incoming);
    incoming.valid := true;
    incoming.beat.kind := kind;
    incoming.beat.row := row;
    if kind = Add | kind = Overwrite then
      incoming.beat.llr := llr;
    else
      incoming.beat.llr := 0;
    end;

    -- process the beat at once in the reference
    incoming.beat.expected_old := reference[row];
    incoming.beat.expected := apply(kind, incoming.beat.llr, reference[row]);
    if writes(kind) then
      reference[row] := incoming.beat.expected;
    end;

    clock(incoming);
  end;
end;

invariant "no SRAM read and write of one row at one edge"
  !conflict;

invariant "SRAM equals the reference once the pipeline is empty"
  (read.valid | access.valid | combine.valid | write.valid)
  | forall row: Row do sram[row] = reference[row] end;
