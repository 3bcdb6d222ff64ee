-- Register ring node and its crossing

const
  -- 0 as specified, 1 takes a second request, 2 clears the answer at core
  -- reset, 3 clears the held request at ring reset, 4 skips the drain, 5
  -- never leaves the drain
  FAULT: 0;

type
  Tag: scalarset(2);
  Node: enum { Here, Other };
  Address: enum { Mapped, Unmapped };
  Command: enum { Read, Write, ReadAnswer, WriteAnswer, Failure };
  Code: 1..3;
  Phase: enum { Idle, Crossing, Answer, Drain };
  Status: enum { Free, Sent, Lost };

  Beat: record
    valid: boolean;
    command: Command;
    node: Node;
    address: Address;
    code: Code;
    tag: Tag;
  end;

  Reply: record
    command: Command;
    code: Code;
  end;

  Request: record
    command: Command;
    address: Address;
    tag: Tag;
  end;

var
  -- ring slots, each the output register of the node before it
  to_other: Beat;
  to_here: Beat;
  to_master: Beat;

  -- master
  status: array [Tag] of Status;
  sent: array [Tag] of Request;

  -- other node
  other_pending: boolean;

  -- ring side of this node
  ring_reset: boolean;
  phase: Phase;
  held: Request;
  answer: Reply;
  request: boolean;
  seen_ack: array [1..2] of boolean;
  seen_reset: array [1..2] of boolean;
  outstanding: 0..2;

  -- no further resets once set
  quiet: boolean;

  -- core side of this node
  core_reset: boolean;
  seen_request: array [1..2] of boolean;
  acknowledge: boolean;
  reply: Reply;
  executed: array [Tag] of boolean;

function is_request(beat: Beat): boolean;
begin
  return beat.valid & (beat.command = Read | beat.command = Write);
end;

procedure empty(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure error_answer(var beat: Beat; code: Code);
begin
  beat.command := Failure;
  beat.code := code;
end;

-- Mark a request or answer of this node as dropped
procedure lose(beat: Beat);
begin
  if beat.valid & beat.node = Here then
    assert status[beat.tag] = Sent "dropped beat belongs to a sent request";
    status[beat.tag] := Lost;
  end;
end;

-- Take an answer at the master
procedure receive(beat: Beat);
var
  request: Request;
begin
  if !beat.valid then
    return;
  end;
  assert !is_request(beat) "request went round the ring untaken";
  if beat.node = Other then
    return;
  end;

  -- check it against the request it answers
  assert status[beat.tag] = Sent "answer to a request that is not outstanding";
  request := sent[beat.tag];
  assert beat.address = request.address "answer carries the request address";
  switch beat.command
  case ReadAnswer:
    assert request.command = Read & request.address = Mapped "read answer fits the request";
  case WriteAnswer:
    assert request.command = Write & request.address = Mapped "write answer fits the request";
  case Failure:
    assert beat.code != 1 | request.address = Unmapped "code 1 only for an unmapped address";
  else
    error "answer with a request command";
  end;
  status[beat.tag] := Free;
end;

-- Pass a beat through the other node
procedure other_node(incoming: Beat; var outgoing: Beat);
begin
  outgoing := incoming;
  if is_request(incoming) & incoming.node = Other then
    if other_pending then
      error_answer(outgoing, 3);
    else
      other_pending := true;
      empty(outgoing);
    end;
  elsif !incoming.valid & other_pending then
    outgoing.valid := true;
    outgoing.command := ReadAnswer;
    outgoing.node := Other;
    outgoing.address := Mapped;
    other_pending := false;
  end;
end;

-- Step the ring side of this node
procedure this_node(incoming: Beat; var outgoing: Beat);
var
  takes: boolean;
begin
  if ring_reset then
    lose(incoming);
    empty(outgoing);
    return;
  end;

  outgoing := incoming;
  takes := is_request(incoming) & incoming.node = Here;

  switch phase
  case Idle:
    assert !seen_ack[2] "acknowledge with no request";
    if takes & seen_reset[2] then
      error_answer(outgoing, 2);
    elsif takes then
      held.command := incoming.command;
      held.address := incoming.address;
      held.tag := incoming.tag;
      request := true;
      outstanding := outstanding + 1;
      phase := Crossing;
      empty(outgoing);
    end;

  case Crossing:
    if takes & FAULT = 1 then
      held.command := incoming.command;
      held.address := incoming.address;
      held.tag := incoming.tag;
      outstanding := outstanding + 1;
      empty(outgoing);
    elsif takes then
      error_answer(outgoing, 3);
    end;

    -- take the core answer, or give up on a core in reset
    if seen_reset[2] then
      answer.command := Failure;
      answer.code := 2;
      request := false;
      phase := Answer;
    elsif seen_ack[2] then
      answer.command := reply.command;
      if reply.command = Failure then
        answer.code := reply.code;
      end;
      request := false;
      phase := Answer;
    end;

  case Answer:
    if takes then
      error_answer(outgoing, 3);
    elsif !incoming.valid then
      outgoing.valid := true;
      outgoing.command := answer.command;
      outgoing.node := Here;
      outgoing.address := held.address;
      outgoing.tag := held.tag;
      if answer.command = Failure then
        outgoing.code := answer.code;
      end;
      outstanding := outstanding - 1;
      undefine answer;
      phase := (seen_ack[2] & FAULT != 4 ? Drain : Idle);
    end;

  case Drain:
    if takes then
      error_answer(outgoing, 3);
    end;
    if !seen_ack[2] & FAULT != 5 then
      phase := Idle;
    end;
  end;

  -- sample the core side through two flops
  -- The acknowledge and the core reset share the flops' timing, so the reset
  -- is never seen ahead of an acknowledge that it cleared.
  seen_ack[2] := seen_ack[1];
  seen_reset[2] := seen_reset[1];
  seen_ack[1] := acknowledge;
  seen_reset[1] := core_reset;
end;

-- Power up with both resets asserted
startstate "power up"
  empty(to_other);
  empty(to_here);
  empty(to_master);
  for tag: Tag do
    status[tag] := Free;
    undefine sent[tag];
    executed[tag] := false;
  end;
  other_pending := false;

  ring_reset := true;
  phase := Idle;
  undefine held;
  undefine answer;
  request := false;
  for stage: 1..2 do
    seen_ack[stage] := false;
    seen_reset[stage] := false;
  end;
  outstanding := 0;

  quiet := false;
  core_reset := true;
  for stage: 1..2 do
    seen_request[stage] := false;
  end;
  acknowledge := false;
  undefine reply;
end;

-- One ring clock with a request from the master
ruleset node: Node; command: Command; address: Address; tag: Tag do
  rule "ring clock, master sends"
    (command = Read | command = Write)
    & (node = Here -> status[tag] = Free)
    & (node = Other -> command = Read & address = Mapped)
  ==>
  var
    outgoing: Beat;
    next_here: Beat;
  begin
    receive(to_master);
    this_node(to_here, to_master);
    other_node(to_other, next_here);
    to_here := next_here;

    -- send the new request
    outgoing.valid := true;
    outgoing.command := command;
    outgoing.node := node;
    outgoing.address := address;
    undefine outgoing.code;
    if node = Here then
      outgoing.tag := tag;
      status[tag] := Sent;
      sent[tag].command := command;
      sent[tag].address := address;
      sent[tag].tag := tag;
      executed[tag] := false;
    else
      undefine outgoing.tag;
    end;
    to_other := outgoing;
  end;
end;

-- One ring clock with an empty slot from the master
rule "ring clock, master idle"
  true
==>
var
  next_here: Beat;
begin
  receive(to_master);
  this_node(to_here, to_master);
  other_node(to_other, next_here);
  to_here := next_here;
  empty(to_other);
end;

-- One core clock
rule "core clock"
  !core_reset
==>
begin
  if seen_request[2] & !acknowledge then
    assert !executed[held.tag] "request executed twice in the core";
    executed[held.tag] := true;
    if held.address = Unmapped then
      reply.command := Failure;
      reply.code := 1;
    elsif held.command = Read then
      reply.command := ReadAnswer;
      undefine reply.code;
    else
      reply.command := WriteAnswer;
      undefine reply.code;
    end;
    acknowledge := true;
  elsif !seen_request[2] & acknowledge then
    acknowledge := false;
  end;

  -- sample the request through two flops
  seen_request[2] := seen_request[1];
  seen_request[1] := request;
end;

-- Core reset, held until the ring side has seen it and dropped its request
rule "core reset asserted"
  !core_reset & !quiet
==>
begin
  core_reset := true;
  acknowledge := false;
  seen_request[1] := false;
  seen_request[2] := false;

  -- keep the reply, which an acknowledge in the ring flops may still fetch
  if FAULT = 2 then
    undefine reply;
  end;
end;

rule "core reset released"
  core_reset & seen_reset[2] & !request
==>
begin
  core_reset := false;
end;

-- Ring reset, held until the core side has seen the request fall
rule "ring reset asserted"
  !ring_reset & !quiet
==>
begin
  ring_reset := true;
  if phase = Crossing | phase = Answer then
    status[held.tag] := Lost;
    outstanding := outstanding - 1;
  end;
  lose(to_master);
  empty(to_master);
  phase := Idle;
  request := false;
  undefine answer;

  -- keep the held request, which the core may still perform
  if FAULT = 3 then
    undefine held;
  end;
  for stage: 1..2 do
    seen_ack[stage] := false;
    seen_reset[stage] := false;
  end;
end;

rule "ring reset released"
  ring_reset & !seen_request[1] & !seen_request[2] & !acknowledge
==>
begin
  ring_reset := false;
end;

-- Let the master time out a dropped request once nothing carries it
ruleset tag: Tag do
  rule "master time-out"
    status[tag] = Lost
    & !(to_other.valid & to_other.node = Here & to_other.tag = tag)
    & !(to_here.valid & to_here.node = Here & to_here.tag = tag)
    & !(to_master.valid & to_master.node = Here & to_master.tag = tag)
    & !(phase != Idle & held.tag = tag)
    & !request & !seen_request[1] & !seen_request[2] & !acknowledge
  ==>
  begin
    status[tag] := Free;
  end;
end;

-- Stop the resets so that recovery cannot lean on one
rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

invariant "at most one request outstanding"
  outstanding <= 1;

liveness "every request is answered and the node returns to idle"
  quiet & phase = Idle & !request & !acknowledge
  & forall tag: Tag do status[tag] != Sent end;
