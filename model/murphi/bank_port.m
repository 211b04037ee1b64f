const
  ROWS: 2;
  FORWARD_FROM_COPY: true;       -- B may take the last written row
  HALO_READS_IN_PASSES: false;   -- halo transmit reads while the conv runs

type
  Row: 0..ROWS - 1;
  Pick: 0..ROWS;  -- a row, or ROWS for none
  Version: 0..3;  -- a row holds a version that every writing op advances
  Kind: enum { OP_READ, OP_ADD, OP_WRITE_PART, OP_WRITE_FULL };
  Source: enum { FROM_SRAM, FROM_C, FROM_COPY, NO_OLD };
  Requester: enum { WEST, HALO };
  Mode: enum { SPREAD_ALONE, EXCHANGE_ALONE, CONV_AND_HALO, GATHER_AND_HALO };

  Op: record
    valid: boolean;
    requester: Requester;
    kind: Kind;
    row: Row;
    expect: Version;  -- latest version when presented
    source: Source;   -- chosen in A
    data: Version;    -- read data in B, new row in C
  end;

  Plan: record
    valid: boolean;
    row: Row;
  end;

var
  mode: Mode;
  sram: array [Row] of Version;
  latest: array [Row] of Version;
  stage_a: Op;
  stage_b: Op;
  stage_c: Op;
  copy: Plan;                          -- row written in the previous cycle
  copy_data: Version;
  west_read: array [0..3] of Plan;     -- west READ presented k cycles from now
  west_write: array [0..1] of Plan;    -- west WRITE presented k cycles from now
  spread_last: array [1..2] of Plan;   -- spread ADD presented k cycles ago
  halo_next: Op;                       -- decided last cycle, presented now
  busy_seen: array [0..2] of boolean;  -- registered west_busy, about cycle now + 4 - k

-- OP PROPERTIES
function needs_old(kind: Kind): boolean;
begin
  return kind != OP_WRITE_FULL;
end;

function writes(kind: Kind): boolean;
begin
  return kind != OP_READ;
end;

function next_version(v: Version): Version;
begin
  return (v + 1) % 4;
end;

procedure empty_op(var op: Op);
begin
  undefine op;
  op.valid := false;
end;

procedure empty_plan(var plan: Plan);
begin
  undefine plan;
  plan.valid := false;
end;

function halo_may_issue(kind: Kind): boolean;
begin
  switch mode
    case SPREAD_ALONE:
      return false;
    case EXCHANGE_ALONE:
      return kind != OP_WRITE_FULL;
    case CONV_AND_HALO:
      return kind = OP_WRITE_PART | (kind = OP_READ & HALO_READS_IN_PASSES);
    case GATHER_AND_HALO:
      return kind = OP_WRITE_PART | kind = OP_READ;
  end;
  return false;
end;

-- RESET
ruleset start_mode: Mode do
  startstate "reset"
  begin
    mode := start_mode;
    for r: Row do
      sram[r] := 0;
      latest[r] := 0;
    end;
    empty_op(stage_a);
    empty_op(stage_b);
    empty_op(stage_c);
    empty_plan(copy);
    undefine copy_data;
    for k: 0..3 do empty_plan(west_read[k]); end;
    for k: 0..1 do empty_plan(west_write[k]); end;
    for k: 1..2 do empty_plan(spread_last[k]); end;
    empty_op(halo_next);
    for k: 0..2 do busy_seen[k] := false; end;
  end;
end;

-- ONE CYCLE
procedure cycle(spread_pick: Pick; read_pick: Pick; write_pick: Pick; halo_kind: Kind; halo_pick: Pick);
var presented: Op;
    count: 0..3;
    old: Version;
begin
  -- STAGE A
  if stage_a.valid then
    if !needs_old(stage_a.kind) then
      stage_a.source := NO_OLD;
    elsif stage_b.valid & writes(stage_b.kind) & stage_b.row = stage_a.row then
      stage_a.source := FROM_C;
    elsif stage_c.valid & writes(stage_c.kind) & stage_c.row = stage_a.row & FORWARD_FROM_COPY then
      stage_a.source := FROM_COPY;
    else
      stage_a.source := FROM_SRAM;
      assert !(stage_c.valid & writes(stage_c.kind) & stage_c.row != stage_a.row)
        "read in A meets a write in C of another row";
      stage_a.data := sram[stage_a.row];
    end;
  end;

  -- STAGE B
  if stage_b.valid then
    if stage_b.source != NO_OLD then
      switch stage_b.source
        case FROM_C:
          old := stage_c.data;
        case FROM_COPY:
          assert copy.valid & copy.row = stage_b.row "forwarded copy holds another row";
          old := copy_data;
        else
          old := stage_b.data;
      end;
      assert old = stage_b.expect "op saw a stale row";
    end;
    if writes(stage_b.kind) then
      if stage_b.kind = OP_WRITE_FULL then
        stage_b.data := next_version(stage_b.expect);
      else
        stage_b.data := next_version(old);
      end;
    else
      undefine stage_b.data;
    end;
  end;

  -- STAGE C
  if stage_c.valid & writes(stage_c.kind) then
    sram[stage_c.row] := stage_c.data;
    copy.valid := true;
    copy.row := stage_c.row;
    copy_data := stage_c.data;
  else
    empty_plan(copy);
    undefine copy_data;
  end;

  stage_c := stage_b;
  stage_b := stage_a;

  -- PRESENT
  count := 0;
  empty_op(presented);
  if spread_pick != ROWS then
    count := count + 1;
    presented.valid := true;
    presented.requester := WEST;
    presented.kind := OP_ADD;
    presented.row := spread_pick;
  end;
  if west_read[0].valid then
    count := count + 1;
    presented.valid := true;
    presented.requester := WEST;
    presented.kind := OP_READ;
    presented.row := west_read[0].row;
  end;
  if west_write[0].valid then
    count := count + 1;
    presented.valid := true;
    presented.requester := WEST;
    presented.kind := OP_WRITE_FULL;
    presented.row := west_write[0].row;
  end;
  if halo_next.valid then
    count := count + 1;
    presented := halo_next;
  end;
  assert count <= 1 "two requests reach the port in one cycle";
  if presented.valid then
    presented.expect := latest[presented.row];
    if writes(presented.kind) then
      latest[presented.row] := next_version(latest[presented.row]);
    end;
  end;
  stage_a := presented;

  -- SPREAD HISTORY
  spread_last[2] := spread_last[1];
  if spread_pick != ROWS then
    spread_last[1].valid := true;
    spread_last[1].row := spread_pick;
  else
    empty_plan(spread_last[1]);
  end;

  -- WEST PLANS
  for k: 0..2 do west_read[k] := west_read[k + 1]; end;
  if read_pick != ROWS then
    west_read[3].valid := true;
    west_read[3].row := read_pick;
  else
    empty_plan(west_read[3]);
  end;
  west_write[0] := west_write[1];
  if write_pick != ROWS then
    west_write[1].valid := true;
    west_write[1].row := write_pick;
  else
    empty_plan(west_write[1]);
  end;

  -- HALO DECISION
  if halo_pick != ROWS then
    empty_op(halo_next);
    halo_next.valid := true;
    halo_next.requester := HALO;
    halo_next.kind := halo_kind;
    halo_next.row := halo_pick;
  else
    empty_op(halo_next);
  end;

  busy_seen[2] := busy_seen[1];
  busy_seen[1] := busy_seen[0];
  busy_seen[0] := read_pick != ROWS | write_pick != ROWS;
end;

-- A halo op decided now has its read in A two cycles later and its write in
-- C four cycles later, so it checks the busy bits about those cycles and
-- its own op that writes in C when its read is in A.
function halo_allowed(kind: Kind; pick: Pick): boolean;
begin
  return pick = ROWS
    | (halo_may_issue(kind)
       & !busy_seen[2]
       & (writes(kind) -> !busy_seen[0])
       & !(needs_old(kind) & stage_a.valid & stage_a.requester = HALO
           & writes(stage_a.kind) & stage_a.row != pick));
end;

-- REQUESTERS
ruleset spread_pick: Pick do
  rule "spread cycle"
    mode = SPREAD_ALONE
    & (spread_pick != ROWS & spread_last[2].valid -> spread_last[2].row = spread_pick)
  ==>
  begin
    cycle(spread_pick, ROWS, ROWS, OP_READ, ROWS);
  end;
end;

ruleset read_pick: Pick; write_pick: Pick; halo_kind: Kind; halo_pick: Pick do
  rule "shared cycle"
    mode != SPREAD_ALONE
    & (read_pick != ROWS -> mode != EXCHANGE_ALONE)
    & (write_pick != ROWS -> (mode = CONV_AND_HALO & !west_read[2].valid))
    & (read_pick != ROWS & write_pick != ROWS -> read_pick = write_pick)
    & (halo_pick = ROWS -> halo_kind = OP_READ)
    & halo_allowed(halo_kind, halo_pick)
  ==>
  begin
    cycle(ROWS, read_pick, write_pick, halo_kind, halo_pick);
  end;
end;
