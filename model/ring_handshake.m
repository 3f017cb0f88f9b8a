-- ============================================================================
-- ring_handshake.m
-- Ring update and capture handshakes under resets
-- ============================================================================

-- Each synchronizer is one view register that catches up with its source at
-- a time of its own choosing, so every delay and every interleaving of the
-- two clocks is covered.

const
  FAULT: 0;
  GENS:  4;
  NONE:  GENS;

type
  kind_t: enum { UPDATE, CAPTURE };

  -- Request number carried by a toggle level, NONE when no request set it
  gen_t:  0..GENS;

var
  -- ring side
  ring_reset:      boolean;
  ring_reset_edge: boolean;
  req:             array[kind_t] of boolean;
  busy:            array[kind_t] of boolean;
  ack_view:        array[kind_t] of boolean;

  -- core side
  core_reset:      boolean;
  core_reset_edge: boolean;
  ack:             array[kind_t] of boolean;
  req_view:        array[kind_t] of boolean;
  snapshot_valid:  boolean;

  -- observer
  req_gen:          array[kind_t] of gen_t;
  view_gen:         array[kind_t] of gen_t;
  ack_gen:          array[kind_t] of gen_t;
  ack_view_gen:     array[kind_t] of gen_t;
  next_gen:         array[kind_t] of 0..GENS-1;
  answered_gen:     array[kind_t] of gen_t;
  snapshot_gen:     gen_t;
  snapshot_changed: boolean;
  live:             array[kind_t] of boolean;
  quiet:            boolean;

function settled(): boolean;
begin
  if ring_reset | core_reset then
    return false;
  end;
  for k: kind_t do
    if live[k] | busy[k] then
      return false;
    end;
    if req[k] != ack[k] | req_view[k] != req[k] | ack_view[k] != ack[k] then
      return false;
    end;
  end;
  return true;
end;

-- The core answers a request, outside reset with its event, in reset
-- without one.
procedure core_answer(k: kind_t; in_reset: boolean);
begin
  assert view_gen[k] != NONE "core sees a request that was not made";
  assert view_gen[k] != answered_gen[k] "core sees one request twice";
  answered_gen[k] := view_gen[k];
  ack[k] := req_view[k];
  ack_gen[k] := view_gen[k];
  if k = CAPTURE then
    snapshot_valid := !in_reset;
    snapshot_gen := view_gen[k];
    snapshot_changed := false;
  end;
end;

-- A toggle moved by a reset carries no request.
procedure set_toggle(var level: boolean; var gen: gen_t; value: boolean);
begin
  if level != value then
    level := value;
    gen := NONE;
  end;
end;

startstate
begin
  ring_reset := false;
  ring_reset_edge := false;
  core_reset := false;
  core_reset_edge := false;
  for k: kind_t do
    req[k] := false;
    busy[k] := false;
    ack_view[k] := false;
    ack[k] := false;
    req_view[k] := false;
    req_gen[k] := NONE;
    view_gen[k] := NONE;
    ack_gen[k] := NONE;
    ack_view_gen[k] := NONE;
    next_gen[k] := 0;
    answered_gen[k] := NONE;
    live[k] := false;
  end;
  snapshot_valid := false;
  snapshot_gen := NONE;
  snapshot_changed := false;
  quiet := false;
end;

-- ============================================================================
-- Handshakes
-- ============================================================================

ruleset k: kind_t do

  rule "ring request"
    !ring_reset & !quiet & req[k] = ack_view[k]
  ==>
  begin
    req[k] := !req[k];
    req_gen[k] := next_gen[k];
    next_gen[k] := (next_gen[k] + 1) % GENS;
    busy[k] := true;
    live[k] := true;
  end;

  rule "ring acknowledge"
    !ring_reset & busy[k] & req[k] = ack_view[k]
  ==>
  begin
    assert live[k] & ack_view_gen[k] = req_gen[k]
      "ring sees an acknowledge that was not given";
    if k = CAPTURE then
      assert snapshot_gen = req_gen[k] & !snapshot_changed
        "segment loads a snapshot that changed in flight";
    end;
    busy[k] := false;
    live[k] := false;
  end;

  rule "core answer"
    !core_reset & req_view[k] != ack[k]
  ==>
  begin
    core_answer(k, false);
  end;

  rule "request crosses"
    req_view[k] != req[k]
  ==>
  begin
    req_view[k] := req[k];
    view_gen[k] := req_gen[k];
  end;

  rule "acknowledge crosses"
    ack_view[k] != ack[k]
  ==>
  begin
    ack_view[k] := ack[k];
    ack_view_gen[k] := ack_gen[k];
  end;

end;

-- ============================================================================
-- Resets
-- ============================================================================

-- Fault 1 clears toggles and synchronizers like other registers. Fault 2
-- lets the ring take its toggle from its view of the acknowledge.
rule "ring edge in reset"
  ring_reset
==>
begin
  for k: kind_t do
    busy[k] := false;
    live[k] := false;
    if FAULT = 1 then
      set_toggle(req[k], req_gen[k], false);
      set_toggle(ack_view[k], ack_view_gen[k], false);
    elsif FAULT = 2 then
      set_toggle(req[k], req_gen[k], ack_view[k]);
    end;
  end;
  ring_reset_edge := true;
end;

-- Fault 3 clears the snapshot like other registers.
rule "core edge in reset"
  core_reset
==>
begin
  for k: kind_t do
    if FAULT = 1 then
      set_toggle(ack[k], ack_gen[k], false);
      set_toggle(req_view[k], view_gen[k], false);
    elsif req_view[k] != ack[k] then
      core_answer(k, true);
    end;
  end;
  if FAULT = 3 & snapshot_valid then
    snapshot_valid := false;
    snapshot_changed := true;
  end;
  core_reset_edge := true;
end;

rule "ring reset asserted"
  !ring_reset & !quiet
==>
begin
  ring_reset := true;
  ring_reset_edge := false;
end;

rule "ring reset released"
  ring_reset & ring_reset_edge
==>
begin
  ring_reset := false;
  ring_reset_edge := false;
end;

rule "core reset asserted"
  !core_reset & !quiet
==>
begin
  core_reset := true;
  core_reset_edge := false;
end;

rule "core reset released"
  core_reset & core_reset_edge
==>
begin
  core_reset := false;
  core_reset_edge := false;
end;

-- ============================================================================
-- End of traffic
-- ============================================================================

-- After quiet no request or reset starts, so every open handshake must
-- finish by itself.
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

rule "idle"
  quiet & settled()
==>
begin
end;

liveness "every request is acknowledged"
  !quiet | forall k: kind_t do !live[k] end;

-- Not errors. They show that an abandoned request can still be answered.
cover "core answers an abandoned update"
  !live[UPDATE] & req_view[UPDATE] != ack[UPDATE] & !core_reset;

cover "capture answered in core reset"
  core_reset & req_view[CAPTURE] != ack[CAPTURE];
