-- ============================================================================
-- ring_handshake.m
-- Ring update, capture and reload handshakes under resets
-- ============================================================================

-- One rule firing is one rising edge of clk or clk_ring. A register that
-- changed since the last edge of the other clock may be sampled as either
-- value there, which covers metastability in the first synchronizer stage.
-- Resets can start at any point between edges.

-- RATIO is the fewest clk edges between two clk_ring edges, against 10.67
-- at the nominal periods. Four samples of rst_ring_n low, which rst_n waits
-- for after power-up, reach the ring's flops at POWER_UP_EDGES edges.
const
  FAULT:            0;
  RATIO:            4;
  RING_RESET_EDGES: 4;
  POWER_UP_EDGES:   3;
  VALUES:           2;
  GENS:             2;

type
  kind_t:  enum { UPDATE, CAPTURE };

  -- Enable settings, 0 standing for all 1, VALUES for no setting
  value_t: 0..VALUES;

  -- Capture request number, GENS for none
  gen_t:   0..GENS;

var
  -- ring side
  ring_reset:        boolean;
  ring_reset_edges:  0..RING_RESET_EDGES;
  request:           array[kind_t] of boolean;
  shadow:            value_t;
  shadow_valid:      boolean;
  pending:           boolean;
  ack_sync1:         array[kind_t] of boolean;
  ack_sync2:         array[kind_t] of boolean;
  reload_sync1:      boolean;
  reload_sync2:      boolean;
  reload_before:     boolean;
  reset_ended:       boolean;

  -- core side
  core_reset:        boolean;
  core_reset_edge:   boolean;
  request_sync1:     array[kind_t] of boolean;
  request_sync2:     array[kind_t] of boolean;
  ack:               array[kind_t] of boolean;
  reload_request:    boolean;
  applied:           value_t;
  snapshot_gen:      gen_t;

  -- clock ratio
  core_edges:        0..RATIO;

  -- changed since the last edge of the other clock
  request_fresh:     array[kind_t] of boolean;
  shadow_fresh:      boolean;
  ack_fresh:         array[kind_t] of boolean;
  reload_fresh:      boolean;
  snapshot_fresh:    boolean;

  -- observer
  quiet:             boolean;
  powered:           boolean;
  unseen:            array[kind_t] of boolean;
  raise_value:       value_t;
  capture_gen:       gen_t;
  last_update:       value_t;
  target:            value_t;
  reload_target:     boolean;
  owed:              boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

-- Fault 5 lets clk_ring edges come two clk edges apart.
function ratio(): 0..RATIO;
begin
  if FAULT = 5 then
    return 2;
  end;
  return RATIO;
end;

-- Fault 1 ends a ring reset after one edge.
function ring_reset_min(): 0..RING_RESET_EDGES;
begin
  if FAULT = 1 then
    return 1;
  end;
  return RING_RESET_EDGES;
end;

-- Value the core takes from the shadow
function shadow_value(value: value_t; valid: boolean): value_t;
begin
  if valid then
    return value;
  end;
  return 0;
end;

-- Value a reload must give, from the last update since the ring reset
function reload_value(): value_t;
begin
  if last_update = VALUES then
    return 0;
  end;
  return last_update;
end;

procedure set_level(var level: boolean; var fresh: boolean; value: boolean);
begin
  if level != value then
    level := value;
    fresh := true;
  end;
end;

-- ============================================================================
-- Power-up
-- ============================================================================

-- Registers without reset start with any value, both resets asserted.
ruleset update_level: boolean; capture_level: boolean;
        update_ack: boolean; capture_ack: boolean;
        core_view: boolean; ring_view: boolean; reload_level: boolean do
startstate
begin
  ring_reset := true;
  ring_reset_edges := 0;
  request[UPDATE] := update_level;
  request[CAPTURE] := capture_level;
  shadow := 0;
  shadow_valid := false;
  pending := false;
  ack[UPDATE] := update_ack;
  ack[CAPTURE] := capture_ack;
  for k: kind_t do
    request_sync1[k] := core_view;
    request_sync2[k] := request[k];
    ack_sync1[k] := ring_view;
    ack_sync2[k] := ack[k];
    request_fresh[k] := false;
    ack_fresh[k] := false;
    unseen[k] := false;
  end;
  reload_request := reload_level;
  reload_sync1 := reload_level;
  reload_sync2 := ring_view;
  reload_before := ring_view;
  reset_ended := false;

  core_reset := true;
  core_reset_edge := false;
  applied := 0;
  snapshot_gen := GENS;
  core_edges := 0;
  shadow_fresh := false;
  reload_fresh := false;
  snapshot_fresh := false;

  quiet := false;
  powered := false;
  raise_value := 0;
  capture_gen := 0;
  last_update := VALUES;
  target := 0;
  reload_target := true;
  owed := false;
end;
end;

-- ============================================================================
-- Ring clock edge
-- ============================================================================

ruleset start_update: boolean; start_capture: boolean; value: 0..VALUES-1;
        update_meta: boolean; capture_meta: boolean; reload_meta: boolean do
rule "ring edge"
  core_edges >= ratio() & (!quiet | !start_update & !start_capture)
==>
var
  sampled:        array[kind_t] of boolean;
  reload_sampled: boolean;
  reload_wanted:  boolean;
  idle:           array[kind_t] of boolean;
  owed_before:    boolean;
  update_busy:    boolean;
  started:        boolean;
begin
  sampled[UPDATE] := ack_fresh[UPDATE] ? update_meta : ack[UPDATE];
  sampled[CAPTURE] := ack_fresh[CAPTURE] ? capture_meta : ack[CAPTURE];
  reload_sampled := reload_fresh ? reload_meta : reload_request;

  if ring_reset then
    for k: kind_t do
      set_level(request[k], request_fresh[k], false);
    end;
    if shadow != 0 | shadow_valid then
      shadow := 0;
      shadow_valid := false;
      shadow_fresh := true;
    end;
    -- Fault 9 keeps a pending update through a ring reset.
    if FAULT != 9 then
      pending := false;
    end;
    -- The dropped update leaves the value of the handshake that was busy.
    if owed & !reload_target then
      target := raise_value;
    end;
    owed := false;
    last_update := VALUES;
    if ring_reset_edges < RING_RESET_EDGES then
      ring_reset_edges := ring_reset_edges + 1;
    end;
    if ring_reset_edges >= POWER_UP_EDGES then
      powered := true;
    end;
  else
    -- Fault 4 starts a request without waiting for the acknowledge to fall.
    for k: kind_t do
      idle[k] := !request[k] & !ack_sync2[k];
      if FAULT = 4 then
        idle[k] := !request[k];
      end;
      assert !reset_ended | idle[k] "handshake busy at the first edge after a ring reset";
    end;

    -- Fault 7 starts the reload only where the synchronized request rises.
    reload_wanted := reload_sync2;
    if FAULT = 7 then
      reload_wanted := reload_sync2 & !reload_before;
    end;

    -- Every update loads the shadow, also on a busy handshake, where the
    -- observer owes it a handshake of its own.
    owed_before := owed;
    update_busy := request[UPDATE] | ack_sync2[UPDATE];
    started := false;
    if start_update then
      if shadow != value | !shadow_valid then
        shadow := value;
        shadow_valid := true;
        shadow_fresh := true;
      end;
      last_update := value;
      if update_busy then
        owed := true;
      end;
      if !reload_target then
        target := value;
      end;
    end;

    -- update handshake
    -- Fault 8 drops an update that finds the handshake busy.
    if request[UPDATE] & ack_sync2[UPDATE] then
      assert !unseen[UPDATE] "ring sees an acknowledge that was not given";
      set_level(request[UPDATE], request_fresh[UPDATE], false);
      if start_update & FAULT != 8 then
        pending := true;
      end;
    elsif (start_update | pending | reload_wanted) & idle[UPDATE] then
      assert !unseen[UPDATE] "core misses a request";
      set_level(request[UPDATE], request_fresh[UPDATE], true);
      unseen[UPDATE] := true;
      raise_value := shadow_value(shadow, shadow_valid);
      pending := false;
      started := true;
      owed := false;
    elsif start_update & FAULT != 8 then
      pending := true;
    end;
    assert !owed_before | update_busy | started
      "update sampled while busy is lost";

    -- capture handshake
    if request[CAPTURE] & ack_sync2[CAPTURE] then
      assert !unseen[CAPTURE] & snapshot_gen = capture_gen
        "segment loads a snapshot not taken for its request";
      assert !snapshot_fresh "segment loads the snapshot while it changes";
      set_level(request[CAPTURE], request_fresh[CAPTURE], false);
    elsif start_capture & idle[CAPTURE] then
      assert !unseen[CAPTURE] "core misses a request";
      capture_gen := (capture_gen + 1) % GENS;
      set_level(request[CAPTURE], request_fresh[CAPTURE], true);
      unseen[CAPTURE] := true;
    end;
  end;

  ack_sync2 := ack_sync1;
  ack_sync1 := sampled;
  reset_ended := false;
  reload_before := reload_sync2;
  reload_sync2 := reload_sync1;
  reload_sync1 := reload_sampled;
  for k: kind_t do
    ack_fresh[k] := false;
  end;
  reload_fresh := false;
  snapshot_fresh := false;
  core_edges := 0;
end;
end;

-- ============================================================================
-- Core clock edge
-- ============================================================================

ruleset update_meta: boolean; capture_meta: boolean do
rule "core edge"
  true
==>
var
  sampled: array[kind_t] of boolean;
  arrived: array[kind_t] of boolean;
  value:   value_t;
begin
  sampled[UPDATE] := request_fresh[UPDATE] ? update_meta : request[UPDATE];
  sampled[CAPTURE] := request_fresh[CAPTURE] ? capture_meta : request[CAPTURE];
  for k: kind_t do
    arrived[k] := request_sync2[k] & !ack[k];
  end;

  if core_reset then
    -- Requests seen in reset are taken without effect, captures answered
    -- with an invalid snapshot.
    -- Fault 3 has no reload.
    applied := 0;
    if FAULT != 3 then
      set_level(reload_request, reload_fresh, true);
    end;
    target := 0;
    reload_target := true;
    if arrived[UPDATE] then
      unseen[UPDATE] := false;
    end;
    if arrived[CAPTURE] then
      snapshot_gen := unseen[CAPTURE] ? capture_gen : GENS;
      snapshot_fresh := true;
      unseen[CAPTURE] := false;
    end;
    -- Fault 6 clears the snapshot.
    if FAULT = 6 & snapshot_gen != GENS then
      snapshot_gen := GENS;
      snapshot_fresh := true;
    end;
    core_reset_edge := true;
  else
    if arrived[UPDATE] then
      assert unseen[UPDATE] "core sees a request that was not made";
      assert !shadow_fresh "core samples the shadow while it changes";
      value := shadow_value(shadow, shadow_valid);
      assert value = raise_value "core applies a value that was not requested";
      applied := value;
      if reload_request then
        set_level(reload_request, reload_fresh, false);
      end;
      if reload_target then
        target := reload_value();
        reload_target := false;
      end;
      unseen[UPDATE] := false;
    end;
    if arrived[CAPTURE] then
      assert unseen[CAPTURE] "core sees a request that was not made";
      snapshot_gen := capture_gen;
      snapshot_fresh := true;
      unseen[CAPTURE] := false;
    end;
  end;

  -- Fault 2 clears the acknowledges in core reset.
  for k: kind_t do
    if FAULT = 2 & core_reset then
      set_level(ack[k], ack_fresh[k], false);
    else
      set_level(ack[k], ack_fresh[k], request_sync2[k]);
    end;
  end;
  request_sync2 := request_sync1;
  request_sync1 := sampled;
  for k: kind_t do
    request_fresh[k] := false;
  end;
  shadow_fresh := false;
  if core_edges < RATIO then
    core_edges := core_edges + 1;
  end;
end;
end;

-- ============================================================================
-- Resets
-- ============================================================================

rule "ring reset asserted"
  !ring_reset & !quiet
==>
begin
  ring_reset := true;
  ring_reset_edges := 0;
end;

rule "ring reset released"
  ring_reset & ring_reset_edges >= ring_reset_min()
==>
begin
  ring_reset := false;
  reset_ended := true;
end;

rule "core reset asserted"
  !core_reset & !quiet
==>
begin
  core_reset := true;
  core_reset_edge := false;
end;

-- After power-up rst_n waits for the ring reset.
rule "core reset released"
  core_reset & core_reset_edge & powered
==>
begin
  core_reset := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- With the core out of reset, its reload done and no update outstanding or
-- pending, the enables are the last update applied. A ring reset leaves them
-- alone and drops a pending update, and a core reset makes them the
-- shadow's value as the reload finds it.
invariant "enables keep the last update"
  core_reset | reload_request | unseen[UPDATE] | owed
  | applied = (reload_target ? reload_value() : target);

-- ============================================================================
-- End of traffic
-- ============================================================================

-- After quiet no request or reset starts and both clocks keep running, so
-- every handshake and the reload must finish without help.
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

liveness "handshakes finish and the reload is applied"
  !quiet
  | !ring_reset & !core_reset & !reload_request & !reload_sync2 & !pending & !owed
    & forall k: kind_t do
        !request[k] & !ack[k] & !ack_sync2[k] & !request_sync2[k] & !unseen[k]
      end;

-- Not errors. They show that the cases the rules are for are reached.
cover "core leaves reset with an update waiting in the shadow"
  !core_reset & reload_request & shadow_valid & shadow != 0;

cover "reload started while the core is still in reset"
  core_reset & powered & request[UPDATE] & reload_sync2;

cover "capture abandoned by a ring reset, answered by the core"
  ring_reset & ack[CAPTURE] & !request[CAPTURE];

cover "update pending behind a reload"
  pending & request[UPDATE] & reload_request;

cover "pending update met by a ring reset"
  pending & ring_reset;
