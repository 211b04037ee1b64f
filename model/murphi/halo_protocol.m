const
  EVALS: 2;
  TOKEN_MAX: 3;
  SEND_BEFORE_OVERWRITE: true;  -- pass and clear wait until the engine's own messages are read

type
  -- Two engines in a ring along x, so both directions of an engine lead to
  -- the other one. The x planes and the x pass stand for all three axes.
  Engine: 0..1;
  Direction: 0..1;  -- 0 toward -x, 1 toward +x
  DataType: 1..3;   -- header type code
  Eval: 0..EVALS - 1;
  Token: 0..TOKEN_MAX;
  Phase: enum { SPREADING, EXCHANGING, FILTERING, GATHERING, CLEARING, FINISHED };

  Flags: array [DataType] of array [Direction] of boolean;

  EngineState: record
    phase: Phase;
    eval: Eval;
    tokens: array [DataType] of array [Direction] of Token;
    ready_sent: Flags;
    sent: Flags;
    received: Flags;
    shell_fresh: array [Direction] of boolean;  -- shell region still holds this evaluation's spread
    gathered: boolean;
  end;

  -- One slot per message that can be in flight, indexed by sender, type,
  -- direction sent toward and the sender's evaluation. Delivery picks any
  -- full slot, which gives every order between whole messages.
  Network: array [Engine] of array [DataType] of array [Direction] of array [Eval] of boolean;

var
  engine: array [Engine] of EngineState;
  ready_net: Network;
  data_net: Network;

-- CONSTANTS AS FUNCTIONS
function SHELL_SUM(): DataType; begin return 1; end;
function PLANE(): DataType; begin return 2; end;
function FINAL(): DataType; begin return 3; end;

function other(e: Engine): Engine; begin return 1 - e; end;
function origin(d: Direction): Direction; begin return 1 - d; end;

function all_set(f: Flags; t: DataType): boolean;
begin
  return forall d: Direction do f[t][d] end;
end;

function network_empty(): boolean;
begin
  return forall e: Engine do forall t: DataType do forall d: Direction do forall v: Eval do
    !ready_net[e][t][d][v] & !data_net[e][t][d][v] end end end end;
end;

-- ENGINE STATE
procedure clear_flags(var s: EngineState);
begin
  for t: DataType do
    for d: Direction do
      s.ready_sent[t][d] := false;
      s.sent[t][d] := false;
      s.received[t][d] := false;
    end;
  end;
  for d: Direction do
    s.shell_fresh[d] := false;
  end;
  undefine s.gathered;
end;

procedure reset_all();
begin
  for e: Engine do
    engine[e].phase := SPREADING;
    engine[e].eval := 0;
    for t: DataType do
      for d: Direction do
        engine[e].tokens[t][d] := 0;
      end;
    end;
    clear_flags(engine[e]);
  end;
  for e: Engine do for t: DataType do for d: Direction do for v: Eval do
    ready_net[e][t][d][v] := false;
    data_net[e][t][d][v] := false;
  end end end end;
end;

procedure send_ready(e: Engine; t: DataType);
begin
  for d: Direction do
    assert !ready_net[e][t][d][engine[e].eval] "second READY of one evaluation in flight";
    ready_net[e][t][d][engine[e].eval] := true;
    engine[e].ready_sent[t][d] := true;
  end;
end;

procedure send_data(e: Engine; t: DataType; d: Direction);
begin
  assert !data_net[e][t][d][engine[e].eval] "second data message of one evaluation in flight";
  data_net[e][t][d][engine[e].eval] := true;
  engine[e].tokens[t][d] := engine[e].tokens[t][d] - 1;
  engine[e].sent[t][d] := true;
end;

startstate "reset"
begin
  reset_all();
end;

-- ENGINE EVENTS
ruleset e: Engine do

  rule "spread done"
    engine[e].phase = SPREADING
  ==>
  begin
    engine[e].phase := EXCHANGING;
    for d: Direction do
      engine[e].shell_fresh[d] := true;
    end;
    send_ready(e, SHELL_SUM());
  end;

  ruleset d: Direction do

    rule "send SHELL_SUM"
      engine[e].phase = EXCHANGING & !engine[e].sent[SHELL_SUM()][d]
      & engine[e].tokens[SHELL_SUM()][d] > 0
    ==>
    begin
      assert engine[e].shell_fresh[d] "shell sum read after its region was overwritten";
      send_data(e, SHELL_SUM(), d);
      if all_set(engine[e].sent, SHELL_SUM()) then
        send_ready(e, PLANE());
      end;
    end;

    -- The guard leaves out the phase so that a plane read after the pass
    -- has started is reached and reported.
    rule "send PLANE"
      engine[e].phase != SPREADING & engine[e].phase != FINISHED
      & all_set(engine[e].received, SHELL_SUM()) & !engine[e].sent[PLANE()][d]
      & engine[e].tokens[PLANE()][d] > 0
    ==>
    begin
      assert engine[e].phase = EXCHANGING "plane read after the pass overwrote it";
      send_data(e, PLANE(), d);
    end;

    rule "send FINAL"
      (engine[e].phase = GATHERING | engine[e].phase = CLEARING)
      & !engine[e].sent[FINAL()][d] & engine[e].tokens[FINAL()][d] > 0
    ==>
    begin
      assert engine[e].phase = GATHERING "final shell read after the clear started";
      send_data(e, FINAL(), d);
    end;

  end;

  rule "pass start"
    engine[e].phase = EXCHANGING & all_set(engine[e].received, SHELL_SUM())
    & all_set(engine[e].received, PLANE())
    & (all_set(engine[e].sent, PLANE()) | !SEND_BEFORE_OVERWRITE)
  ==>
  begin
    engine[e].phase := FILTERING;
  end;

  rule "pass done"
    engine[e].phase = FILTERING
  ==>
  begin
    engine[e].phase := GATHERING;
    engine[e].gathered := false;
    send_ready(e, FINAL());
  end;

  rule "gather done"
    engine[e].phase = GATHERING & !engine[e].gathered
  ==>
  begin
    engine[e].gathered := true;
  end;

  rule "clear start"
    engine[e].phase = GATHERING & engine[e].gathered & all_set(engine[e].received, FINAL())
    & (all_set(engine[e].sent, FINAL()) | !SEND_BEFORE_OVERWRITE)
  ==>
  begin
    engine[e].phase := CLEARING;
  end;

  rule "clear done"
    engine[e].phase = CLEARING
  ==>
  begin
    clear_flags(engine[e]);
    if engine[e].eval = EVALS - 1 then
      engine[e].phase := FINISHED;
      undefine engine[e].eval;
    else
      engine[e].eval := engine[e].eval + 1;
      engine[e].phase := SPREADING;
    end;
  end;

end;

-- DELIVERY
ruleset s: Engine; t: DataType; d: Direction; v: Eval do

  rule "deliver READY"
    ready_net[s][t][d][v]
  ==>
  var r: Engine; o: Direction;
  begin
    r := other(s);
    o := origin(d);
    ready_net[s][t][d][v] := false;
    assert engine[r].tokens[t][o] < TOKEN_MAX "token counter overflow";
    engine[r].tokens[t][o] := engine[r].tokens[t][o] + 1;
  end;

  rule "deliver data"
    data_net[s][t][d][v]
  ==>
  var r: Engine; o: Direction;
  begin
    r := other(s);
    o := origin(d);
    data_net[s][t][d][v] := false;

    -- unexpected headers
    assert engine[r].phase != FINISHED "data message after the last evaluation";
    assert engine[r].eval = v "data message with the wrong parity";
    assert engine[r].ready_sent[t][o] "data message before its READY";
    assert !engine[r].received[t][o] "data message received twice";

    -- destination free
    if t = SHELL_SUM() then
      assert engine[r].phase = EXCHANGING & !engine[r].sent[PLANE()][0] & !engine[r].sent[PLANE()][1]
        "shell sum arrived after the home planes were read";
    elsif t = PLANE() then
      assert engine[r].sent[SHELL_SUM()][o] "plane overwrote a shell region not yet sent";
      assert engine[r].phase = EXCHANGING "plane arrived after the pass started";
    else
      assert engine[r].phase = GATHERING "final shell arrived outside the gather";
    end;

    engine[r].received[t][o] := true;
    if t != SHELL_SUM() then
      engine[r].shell_fresh[o] := false;
    end;
  end;

end;

rule "next run"
  engine[0].phase = FINISHED & engine[1].phase = FINISHED & network_empty()
==>
begin
  reset_all();
end;

-- PROPERTIES
invariant "every READY is used by a data message"
  (engine[0].phase = FINISHED & engine[1].phase = FINISHED & network_empty())
  -> forall e: Engine do forall t: DataType do forall d: Direction do
       engine[e].tokens[t][d] = 0 end end end;

invariant "a counter never holds more than one token"
  forall e: Engine do forall t: DataType do forall d: Direction do
    engine[e].tokens[t][d] <= 1 end end end;

liveness "both engines finish"
  engine[0].phase = FINISHED & engine[1].phase = FINISHED;
