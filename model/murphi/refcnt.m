-- ----------------------------------------------------------------------------
-- refcnt.m : count bank pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- Three segments share one bank. Every rule below is one clk_core cycle: the
-- arbiter offers at most one operation, the modify stage computes, and then the
-- SRAM edge reads the row of the read stage and writes the row of the write
-- stage. A read at the edge of a write to the same row returns the old count.

const
  SEGMENTS           : 3;
  COUNT_MAX          : 3;

  -- Second bypass, from the count written at the previous edge. Without it an
  -- operation two behind another on the same segment reads a stale count.
  FORWARD_LAST_WRITE : true;

type
  segment_t : scalarset(SEGMENTS);
  count_t   : 0..COUNT_MAX;
  kind_t    : enum { INCREMENT, RELEASE, INCREMENT_RELEASE, ALLOCATE };

  operation_t : record
    valid    : boolean;
    segment  : segment_t;
    kind     : kind_t;
    stale    : boolean;
    expected : count_t;
  end;

  write_t : record
    valid    : boolean;
    segment  : segment_t;
    count    : count_t;
    expected : count_t;
  end;

var
  -- Tables
  counts       : array [segment_t] of count_t;
  free_map     : array [segment_t] of boolean;

  -- Pipeline registers
  read_stage   : operation_t;
  modify_stage : operation_t;
  read_data    : count_t;
  write_stage  : write_t;
  last_write   : write_t;

  -- Operations issued so far, per segment
  applied      : array [segment_t] of count_t;

-- ============================================================================
-- One cycle
-- ============================================================================

procedure clear_operation(var operation : operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure clear_write(var stage : write_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clock(incoming : operation_t);
var
  base       : count_t;
  result     : count_t;
  next_data  : count_t;
  next_write : write_t;
begin
  clear_write(next_write);

  -- Modify stage: select, apply, test for zero
  if modify_stage.valid then
    base := read_data;
    if write_stage.valid & write_stage.segment = modify_stage.segment then
      base := write_stage.count;
    elsif FORWARD_LAST_WRITE & last_write.valid & last_write.segment = modify_stage.segment then
      base := last_write.count;
    end;

    switch modify_stage.kind
    case ALLOCATE:
      result := 1;
    case INCREMENT:
      assert base < COUNT_MAX "increment of a full count";
      result := base + 1;
    case INCREMENT_RELEASE:
      assert base < COUNT_MAX "increment of a full count";
      result := base;
    case RELEASE:
      if base = 0 then
        assert modify_stage.stale "live release dropped as stale";
        result := 0;
      else
        assert !modify_stage.stale "stale release applied to a live count";
        result := base - 1;
        if result = 0 then
          assert !free_map[modify_stage.segment] "zero reported twice";
          free_map[modify_stage.segment] := true;
        end;
      end;
    end;

    assert result = modify_stage.expected "count differs from the operations applied";

    next_write.valid    := true;
    next_write.segment  := modify_stage.segment;
    next_write.count    := result;
    next_write.expected := modify_stage.expected;
  end;

  -- SRAM edge, read before write
  if read_stage.valid then
    next_data := counts[read_stage.segment];
  end;

  if write_stage.valid then
    assert write_stage.count = write_stage.expected "written count differs from the operations applied";
    counts[write_stage.segment] := write_stage.count;
  end;

  -- Shift
  if FORWARD_LAST_WRITE then
    last_write := write_stage;
  end;
  write_stage  := next_write;
  modify_stage := read_stage;
  read_stage   := incoming;
  if modify_stage.valid then
    read_data := next_data;
  else
    undefine read_data;
  end;
end;

procedure issue(segment : segment_t; kind : kind_t);
var
  operation : operation_t;
begin
  operation.valid   := true;
  operation.segment := segment;
  operation.kind    := kind;
  operation.stale   := false;

  switch kind
  case ALLOCATE:
    free_map[segment] := false;
    applied[segment]  := 1;
  case INCREMENT:
    applied[segment] := applied[segment] + 1;
  case INCREMENT_RELEASE:
  case RELEASE:
    if applied[segment] = 0 then
      operation.stale := true;
    else
      applied[segment] := applied[segment] - 1;
    end;
  end;

  operation.expected := applied[segment];
  clock(operation);
end;

-- ============================================================================
-- Arbiter output
-- ============================================================================

rule "idle cycle"
  true
==>
var
  nothing : operation_t;
begin
  clear_operation(nothing);
  clock(nothing);
end;

ruleset segment : segment_t do

  rule "allocate"
    free_map[segment]
  ==>
  begin
    issue(segment, ALLOCATE);
  end;

  rule "increment"
    applied[segment] >= 1 & applied[segment] < COUNT_MAX
  ==>
  begin
    issue(segment, INCREMENT);
  end;

  rule "release"
    true
  ==>
  begin
    issue(segment, RELEASE);
  end;

  rule "increment and release together"
    applied[segment] >= 1 & applied[segment] < COUNT_MAX
  ==>
  begin
    issue(segment, INCREMENT_RELEASE);
  end;

end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "after initialisation"
begin
  for segment : segment_t do
    counts[segment]   := 0;
    free_map[segment] := true;
    applied[segment]  := 0;
  end;
  clear_operation(read_stage);
  clear_operation(modify_stage);
  undefine read_data;
  clear_write(write_stage);
  clear_write(last_write);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a free segment has count zero"
  forall segment : segment_t do
    free_map[segment] -> applied[segment] = 0
  end;

invariant "a drained pipeline holds every count"
  (!read_stage.valid & !modify_stage.valid & !write_stage.valid)
  ->
  forall segment : segment_t do
    counts[segment] = applied[segment]
  end;
