-- ============================================================================
-- write_order.m
-- Write, read and done ordering at message level
-- ============================================================================

-- Values are not stored. Each register keeps whether the slice holds the
-- reference value, and a full write is assumed to change the value, which
-- is the data choice that exposes a stale merge. A partial write has the
-- zero mask, which stores the previous value again through the same
-- old-value read.

const
  FAULT:  0;
  PORTS:  2;
  REGS:   2;
  BUFFER: 2;
  PIPE:   1;
  DEPTH:  BUFFER + PIPE;

type
  port_t:  0..PORTS-1;
  reg_t:   0..REGS-1;
  slot_t:  0..DEPTH-1;
  count_t: 0..DEPTH;
  owed_t:  0..DEPTH+1;

  -- elder counts the other port's writes in flight that are older
  write_t: record
    reg:    reg_t;
    full:   boolean;
    elder:  count_t;
    issued: boolean;
    merged: boolean;
    stale:  boolean;
  end;

  read_t: record
    valid:   boolean;
    correct: boolean;
  end;

var
  -- slice
  queue:      array[port_t] of array[slot_t] of write_t;
  count:      array[port_t] of count_t;
  fresh:      array[reg_t] of boolean;
  read_pipe:  read_t;
  in_reset:   boolean;

  -- done pulses on their way to the collector
  done_msg:   array[port_t] of boolean;

  -- collector
  owed:       array[port_t] of owed_t;
  reads_owed: 0..1;
  seen_reset: boolean;

  quiet:      boolean;

function other(p: port_t): port_t;
begin
  return PORTS - 1 - p;
end;

function issued_count(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: slot_t do
    if i < count[p] then
      if queue[p][i].issued then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Entry j of the other port is older than entry i of port p exactly when
-- j < queue[p][i].elder. Fault 1 ignores the other port's buffered writes.
function hazard(p: port_t; i: slot_t): boolean;
var q: port_t;
begin
  q := other(p);
  for j: slot_t do
    if j < i then
      if queue[p][j].reg = queue[p][i].reg then
        return true;
      end;
    end;
    if j < queue[p][i].elder & j < count[q] then
      if queue[q][j].reg = queue[p][i].reg then
        if FAULT != 1 | queue[q][j].issued then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  for p: port_t do
    if count[p] != 0 | done_msg[p] | owed[p] != 0 then
      return false;
    end;
  end;
  return !read_pipe.valid & reads_owed = 0 & !in_reset;
end;

startstate
begin
  undefine queue;
  for p: port_t do
    count[p] := 0;
    done_msg[p] := false;
    owed[p] := 0;
  end;
  for r: reg_t do
    fresh[r] := true;
  end;
  undefine read_pipe;
  read_pipe.valid := false;
  in_reset := false;
  reads_owed := 0;
  seen_reset := false;
  quiet := false;
end;

-- ============================================================================
-- Writes
-- ============================================================================

-- Fault 2 keeps wbN_ready high in reset, and the buffer held in reset
-- loses the write.
ruleset p: port_t; r: reg_t; full: boolean do
  rule "accept"
    !quiet & (!in_reset | FAULT = 2) &
    count[p] - issued_count(p) < BUFFER & owed[p] < DEPTH + 1
  ==>
  var n: count_t;
  begin
    owed[p] := owed[p] + 1;
    if !in_reset then
      n := count[p];
      queue[p][n].reg := r;
      queue[p][n].full := full;
      queue[p][n].elder := count[other(p)];
      queue[p][n].issued := false;
      queue[p][n].merged := false;
      count[p] := n + 1;
    end;
  end;
end;

-- The oldest buffered write enters the pipeline once no older write to
-- its register is outstanding.
ruleset p: port_t do
  rule "issue"
    issued_count(p) < count[p] & issued_count(p) < PIPE &
    !hazard(p, issued_count(p))
  ==>
  var i: slot_t;
  begin
    i := issued_count(p);
    queue[p][i].issued := true;
    if queue[p][i].full then
      queue[p][i].merged := true;
      queue[p][i].stale := false;
    end;
  end;
end;

ruleset p: port_t; i: slot_t do
  rule "old-value read and merge"
    i < count[p] & queue[p][i].issued & !queue[p][i].merged
  ==>
  begin
    queue[p][i].merged := true;
    queue[p][i].stale := !fresh[queue[p][i].reg];
  end;
end;

ruleset p: port_t do
  rule "commit"
    count[p] > 0 & queue[p][0].merged & !done_msg[p]
  ==>
  var q: port_t; r: reg_t;
  begin
    q := other(p);
    r := queue[p][0].reg;
    for j: slot_t do
      if j < queue[p][0].elder then
        assert queue[q][j].reg != r "writes to one register commit out of order";
      end;
    end;

    fresh[r] := !queue[p][0].stale;
    if queue[p][0].full then
      for s: port_t do
        for j: slot_t do
          if j < count[s] & (s != p | j != 0) then
            if queue[s][j].reg = r & !queue[s][j].full & queue[s][j].merged then
              queue[s][j].stale := true;
            end;
          end;
        end;
      end;
    end;
    done_msg[p] := true;

    for j: slot_t do
      if j < DEPTH - 1 then
        queue[p][j] := queue[p][j + 1];
      end;
    end;
    undefine queue[p][DEPTH - 1];
    count[p] := count[p] - 1;
    for j: slot_t do
      if j < count[q] then
        if queue[q][j].elder > 0 then
          queue[q][j].elder := queue[q][j].elder - 1;
        end;
      end;
    end;
  end;

  rule "done delivered"
    done_msg[p]
  ==>
  begin
    assert owed[p] > 0 "done with no write outstanding";
    owed[p] := owed[p] - 1;
    done_msg[p] := false;
  end;
end;

-- ============================================================================
-- Reads
-- ============================================================================

-- The value and the reference are compared at lookup, and the outcome
-- travels with the result.
ruleset r: reg_t do
  rule "read lookup"
    !quiet & !in_reset & !read_pipe.valid & reads_owed = 0
  ==>
  begin
    reads_owed := 1;
    read_pipe.valid := true;
    read_pipe.correct := fresh[r];
  end;
end;

rule "result delivered"
  read_pipe.valid
==>
begin
  assert reads_owed > 0 "result with no read outstanding";
  assert read_pipe.correct
    "read returns a value other than the last committed write";
  reads_owed := 0;
  undefine read_pipe;
  read_pipe.valid := false;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

-- Writes not yet committed and reads in flight are dropped. Done pulses
-- already sent are still delivered.
rule "reset asserted"
  !in_reset & !quiet
==>
begin
  in_reset := true;
  seen_reset := false;
  undefine queue;
  for p: port_t do
    count[p] := 0;
  end;
  undefine read_pipe;
  read_pipe.valid := false;
  for r: reg_t do
    fresh[r] := true;
  end;
end;

-- The collector sees the reset once the last done pulse before it has
-- arrived, and forgets what it was owed.
rule "collector sees reset"
  in_reset & !seen_reset & forall p: port_t do !done_msg[p] end
==>
begin
  for p: port_t do
    owed[p] := 0;
  end;
  reads_owed := 0;
  seen_reset := true;
end;

rule "reset released"
  in_reset & seen_reset
==>
begin
  in_reset := false;
  seen_reset := false;
end;

-- ============================================================================
-- Checks
-- ============================================================================

-- Every write the collector still waits for is in the slice or its done
-- pulse is on its way.
invariant "no write is lost"
  (in_reset & !seen_reset) |
  forall p: port_t do
    owed[p] = count[p] + (done_msg[p] ? 1 : 0)
  end;

-- After quiet no write, read or reset starts, so every write in flight
-- must commit by itself.
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "idle"
  quiet & drained()
==>
begin
end;

liveness "every write commits"
  !quiet | drained();
