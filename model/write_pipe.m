-- ============================================================================
-- write_pipe.m
-- One bank's write pipeline, arbitration and bypass by cycle
-- ============================================================================

-- Bank 0 holds r0 and r4 (rows 0 and 1). One clk edge is two rule firings,
-- the pipeline update and then the inputs sampled at that edge. A partial
-- write has the zero mask, so it stores the previous value again through
-- the old-value read.
--
-- A value is kept relative to its register's reference value. CUR equals
-- it, OLD is an earlier value, NEW is the data of a full write not yet
-- committed and VX is undefined. Every full write is taken to change the
-- value, which is the data choice that exposes a stale copy.
--
-- Writes reach the macro arrays one edge after the commit. The model
-- applies them at the commit edge, since the only access that could tell
-- the difference is a side-macro read of the same row, modelled as a read
-- during write (VX) unless it is bypassed.

-- The input buffer has two entries in the design and one here, so that
-- the run finishes within five minutes. LIMIT stands for rule 5's 16, and
-- BOUND is the most consecutive refusals that one request may see.
const
  FAULT:  0;
  BUFFER: 1;
  LIMIT:  2;
  BOUND:  LIMIT + 2;
  CAP:    BOUND + 1;

type
  port_t:  0..1;
  reg_t:   0..1;
  slot_t:  0..BUFFER-1;
  form_t:  enum { COMP, FULL };
  value_t: enum { CUR, OLD, NEW, VX };
  age_t:   0..BUFFER+2;
  wait_t:  0..CAP;

  -- elder counts the other port's writes in flight that are older
  buffer_t: record
    reg:   reg_t;
    full:  boolean;
    elder: age_t;
  end;

  tag_stage_t: record
    valid: boolean;
    reg:   reg_t;
    full:  boolean;
    old:   form_t;
    elder: age_t;
    wait:  wait_t;
  end;

  commit_stage_t: record
    valid:   boolean;
    encoded: boolean;
    reg:     reg_t;
    full:    boolean;
    form:    form_t;
    value:   value_t;
    elder:   age_t;
    wait:    wait_t;
  end;

  read_t: record
    valid: boolean;
    reg:   reg_t;
  end;

var
  buffer:       array[port_t] of array[slot_t] of buffer_t;
  buffered:     array[port_t] of 0..BUFFER;
  tag_stage:    array[port_t] of tag_stage_t;
  commit_stage: array[port_t] of commit_stage_t;
  request:      read_t;
  ready:        array[port_t] of boolean;
  sampling:     boolean;

  tag:          array[reg_t] of form_t;
  main:         array[reg_t] of value_t;
  side:         array[reg_t] of value_t;

  defined:      array[reg_t] of boolean;
  golden_form:  array[reg_t] of form_t;

-- ============================================================================
-- Helpers
-- ============================================================================

function other(p: port_t): port_t;
begin
  return 1 - p;
end;

function in_flight(p: port_t): age_t;
var n: age_t;
begin
  n := buffered[p];
  if tag_stage[p].valid then
    n := n + 1;
  end;
  if commit_stage[p].valid then
    n := n + 1;
  end;
  return n;
end;

-- Register of port p's j-th oldest write in flight
function reg_at(p: port_t; j: age_t): reg_t;
var k: age_t;
begin
  k := j;
  if commit_stage[p].valid then
    if k = 0 then
      return commit_stage[p].reg;
    end;
    k := k - 1;
  end;
  if tag_stage[p].valid then
    if k = 0 then
      return tag_stage[p].reg;
    end;
    k := k - 1;
  end;
  return buffer[p][k].reg;
end;

-- An older write to the same register in either port holds the buffer head.
function hazard(p: port_t): boolean;
var q: port_t; r: reg_t;
begin
  q := other(p);
  r := buffer[p][0].reg;
  if commit_stage[p].valid then
    if commit_stage[p].reg = r then
      return true;
    end;
  end;
  if tag_stage[p].valid then
    if tag_stage[p].reg = r then
      return true;
    end;
  end;
  for j: age_t do
    if j < buffer[p][0].elder then
      if reg_at(q, j) = r then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure age_after_commit(q: port_t);
begin
  if commit_stage[q].valid then
    if commit_stage[q].elder > 0 then
      commit_stage[q].elder := commit_stage[q].elder - 1;
    end;
  end;
  if tag_stage[q].valid then
    if tag_stage[q].elder > 0 then
      tag_stage[q].elder := tag_stage[q].elder - 1;
    end;
  end;
  for i: slot_t do
    if i < buffered[q] then
      if buffer[q][i].elder > 0 then
        buffer[q][i].elder := buffer[q][i].elder - 1;
      end;
    end;
  end;
end;

function first_elder(p: port_t): age_t;
begin
  if commit_stage[p].valid then
    return commit_stage[p].elder;
  elsif tag_stage[p].valid then
    return tag_stage[p].elder;
  end;
  return buffer[p][0].elder;
end;

function counted(n: wait_t): wait_t;
begin
  if n < CAP then
    return n + 1;
  end;
  return n;
end;

startstate
begin
  undefine buffer;
  undefine tag_stage;
  undefine commit_stage;
  for p: port_t do
    buffered[p] := 0;
    tag_stage[p].valid := false;
    commit_stage[p].valid := false;
  end;
  undefine request;
  request.valid := false;
  for p: port_t do
    ready[p] := true;
  end;
  sampling := false;

  -- After reset every tag is uniform and the contents are undefined.
  for r: reg_t do
    tag[r] := COMP;
    main[r] := VX;
    side[r] := VX;
    defined[r] := false;
    golden_form[r] := COMP;
  end;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

rule "edge"
  !sampling
==>
var
  -- requests seen in this cycle
  want_side_write: array[port_t] of boolean;
  want_main:       array[port_t] of boolean;
  want_side_read:  array[port_t] of boolean;
  main_is_commit:  array[port_t] of boolean;
  blocked:         array[port_t] of boolean;
  older:           array[port_t] of boolean;

  -- grants
  side_write:      array[port_t] of boolean;
  main_grant:      array[port_t] of boolean;
  side_read_grant: array[port_t] of boolean;
  starved:         boolean;
  first:           port_t;

  -- read
  read_form:       form_t;
  read_bypass:     boolean;
  bypass_port:     port_t;
  read_main:       boolean;
  read_side:       boolean;
  read_conflict:   boolean;
  side_row_write:  boolean;
  got:             value_t;

  -- commit
  main_data:       port_t;
  side_data:       port_t;
  side_row:        reg_t;
  committed:       array[port_t] of boolean;
  committed_reg:   array[port_t] of reg_t;
  committed_full:  array[port_t] of boolean;
  moved:           array[port_t] of boolean;
  entered:         array[port_t] of boolean;
  oldest:          port_t;
  oldest_stage:    0..3;
  oldest_full:     boolean;
  r:               reg_t;
  q:               port_t;
  n:               age_t;
begin
  -- ------------------------------------------------------------------------
  -- Requests
  -- ------------------------------------------------------------------------

  -- Each port's requester is its oldest write, so age between the two
  -- requesters is decided by elder alone.
  for p: port_t do
    want_side_write[p] := commit_stage[p].valid & commit_stage[p].form = COMP;
    main_is_commit[p] := commit_stage[p].valid & commit_stage[p].form = FULL;
    want_main[p] := main_is_commit[p];
    want_side_read[p] := false;
    if tag_stage[p].valid & !commit_stage[p].valid then
      if !tag_stage[p].full then
        want_main[p] := tag_stage[p].old = FULL;
        want_side_read[p] := tag_stage[p].old = COMP;
      end;
    end;
    if buffered[p] > 0 then
      blocked[p] := hazard(p);
    else
      blocked[p] := true;
    end;
    side_write[p] := false;
    main_grant[p] := false;
    side_read_grant[p] := false;
  end;
  for p: port_t do
    if commit_stage[other(p)].valid then
      older[p] := commit_stage[other(p)].elder > 0;
    elsif tag_stage[other(p)].valid then
      older[p] := tag_stage[other(p)].elder > 0;
    else
      older[p] := true;
    end;
  end;

  -- Oldest write in flight, which must move, commit or be refused
  oldest_stage := 0;
  if in_flight(0) > 0 | in_flight(1) > 0 then
    if in_flight(1) = 0 then
      oldest := 0;
    elsif in_flight(0) = 0 then
      oldest := 1;
    elsif first_elder(1) > 0 then
      oldest := 0;
    else
      oldest := 1;
    end;
    if commit_stage[oldest].valid then
      oldest_stage := 3;
    elsif tag_stage[oldest].valid then
      oldest_stage := 2;
      oldest_full := tag_stage[oldest].full;
    else
      oldest_stage := 1;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Side write port
  -- ------------------------------------------------------------------------

  -- Fault 1 grants every compressed commit.
  if want_side_write[0] & want_side_write[1] & FAULT != 1 then
    if older[0] then
      side_write[0] := true;
    else
      side_write[1] := true;
    end;
  else
    for p: port_t do
      side_write[p] := want_side_write[p];
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Read lookup, tag bypass from a granted commit
  -- ------------------------------------------------------------------------

  read_conflict := false;
  read_bypass := false;
  if request.valid then
    -- Fault 4 also bypasses a commit that was not granted.
    read_form := tag[request.reg];
    for p: port_t do
      if want_side_write[p] & commit_stage[p].reg = request.reg then
        if side_write[p] | FAULT = 4 then
          read_form := COMP;
          read_bypass := true;
          bypass_port := p;
        end;
      end;
    end;
    read_main := read_form = FULL;
    read_side := read_form = COMP;
  else
    read_main := false;
    read_side := false;
  end;

  -- ------------------------------------------------------------------------
  -- Main port
  -- ------------------------------------------------------------------------

  if want_main[0] | want_main[1] then
    if want_main[0] & want_main[1] then
      if older[0] then
        first := 0;
      else
        first := 1;
      end;
    elsif want_main[0] then
      first := 0;
    else
      first := 1;
    end;

    -- Fault 2 removes rule 5.
    starved := false;
    if FAULT != 2 then
      for p: port_t do
        if want_main[p] then
          if main_is_commit[p] then
            starved := starved | commit_stage[p].wait >= LIMIT;
          else
            starved := starved | tag_stage[p].wait >= LIMIT;
          end;
        end;
      end;
    end;

    if starved then
      main_grant[first] := true;
      if read_main then
        read_conflict := true;
      end;
      if main_is_commit[first] & request.valid then
        if commit_stage[first].reg = request.reg then
          read_conflict := true;
        end;
      end;
    elsif read_main then
      -- the read keeps the port
    elsif main_is_commit[first] & request.valid &
          commit_stage[first].reg = request.reg then
      -- Hold-back. Fault 3 passes the port to the younger requester.
      if FAULT = 3 & want_main[other(first)] then
        if !(main_is_commit[other(first)] &
             commit_stage[other(first)].reg = request.reg) then
          main_grant[other(first)] := true;
        end;
      end;
    else
      main_grant[first] := true;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Side read port
  -- ------------------------------------------------------------------------

  if want_side_read[0] | want_side_read[1] then
    if want_side_read[0] & want_side_read[1] then
      if older[0] then
        first := 0;
      else
        first := 1;
      end;
    elsif want_side_read[0] then
      first := 0;
    else
      first := 1;
    end;

    starved := false;
    if FAULT != 2 then
      for p: port_t do
        if want_side_read[p] then
          starved := starved | tag_stage[p].wait >= LIMIT;
        end;
      end;
    end;

    if starved then
      side_read_grant[first] := true;
      if read_side then
        read_conflict := true;
      end;
    elsif !read_side then
      side_read_grant[first] := true;
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Commit
  -- ------------------------------------------------------------------------

  -- The main data registers follow the oldest full commit, not the grant.
  -- The side write port takes address and data from the oldest
  -- compressed commit.
  if main_is_commit[0] & main_is_commit[1] then
    if older[0] then
      main_data := 0;
    else
      main_data := 1;
    end;
  elsif main_is_commit[0] then
    main_data := 0;
  elsif main_is_commit[1] then
    main_data := 1;
  end;
  side_row_write := false;
  if side_write[0] & side_write[1] then
    if older[0] then
      side_data := 0;
    else
      side_data := 1;
    end;
    side_row_write := true;
  else
    for p: port_t do
      if side_write[p] then
        side_data := p;
        side_row_write := true;
      end;
    end;
  end;
  if side_row_write then
    side_row := commit_stage[side_data].reg;
  end;

  for p: port_t do
    committed[p] := side_write[p] | (main_grant[p] & main_is_commit[p]);
    if committed[p] then
      q := other(p);
      r := commit_stage[p].reg;
      committed_reg[p] := r;
      committed_full[p] := commit_stage[p].full;
      for j: age_t do
        if j < commit_stage[p].elder then
          assert reg_at(q, j) != r "writes to one register commit out of order";
        end;
      end;

      -- A full write replaces the reference, so every copy of the
      -- previous one becomes OLD.
      if commit_stage[p].full then
        defined[r] := true;
        if main[r] = CUR then
          main[r] := OLD;
        end;
        if side[r] = CUR then
          side[r] := OLD;
        end;
        if commit_stage[q].valid then
          if commit_stage[q].reg = r & commit_stage[q].value = CUR then
            commit_stage[q].value := OLD;
          end;
        end;
        commit_stage[p].value := CUR;
      end;
      tag[r] := commit_stage[p].form;
      golden_form[r] := commit_stage[p].form;
    end;
  end;

  -- Storage writes, with the data each port actually drives
  for p: port_t do
    if committed[p] then
      r := committed_reg[p];
      if commit_stage[p].form = FULL then
        if main_data = p then
          main[r] := commit_stage[p].value;
        else
          main[r] := OLD;
        end;
        side[r] := VX;
      else
        main[r] := VX;
      end;
    end;
  end;
  if side_row_write then
    side[side_row] := commit_stage[side_data].value;
  end;

  -- ------------------------------------------------------------------------
  -- Read data
  -- ------------------------------------------------------------------------

  if request.valid & !read_conflict then
    r := request.reg;
    if read_form = FULL then
      got := main[r];
    elsif read_bypass then
      got := commit_stage[bypass_port].value;
    elsif side_row_write & side_row = r then
      got := VX;
    else
      got := side[r];
    end;
    assert read_form = golden_form[r] "read returns the wrong tag";
    assert !defined[r] | got = CUR
      "read returns a value other than the last committed write";
  end;

  for p: port_t do
    if committed[p] then
      undefine commit_stage[p];
      commit_stage[p].valid := false;
      age_after_commit(other(p));
    end;
  end;

  -- ------------------------------------------------------------------------
  -- Pipeline
  -- ------------------------------------------------------------------------

  for p: port_t do
    moved[p] := false;

    if commit_stage[p].valid & !committed[p] then
      commit_stage[p].wait := counted(commit_stage[p].wait);
      assert commit_stage[p].wait <= BOUND "commit waits past the bound";
    end;

    -- The old-value read and merge are one step. Older writes to the
    -- register have committed, so the row cannot change before the
    -- write commits.
    if tag_stage[p].valid & !commit_stage[p].valid then
      r := tag_stage[p].reg;
      if tag_stage[p].full then
        moved[p] := true;
      elsif main_grant[p] | side_read_grant[p] then
        for s: port_t do
          if committed[s] then
            assert committed_reg[s] != r "old-value read meets a commit to its row";
          end;
        end;
        moved[p] := true;
      elsif !committed[p] then
        tag_stage[p].wait := counted(tag_stage[p].wait);
        assert tag_stage[p].wait <= BOUND "old-value read waits past the bound";
      end;
    end;

    if moved[p] then
      commit_stage[p].valid := true;
      commit_stage[p].encoded := false;
      commit_stage[p].reg := tag_stage[p].reg;
      commit_stage[p].full := tag_stage[p].full;
      if tag_stage[p].full then
        commit_stage[p].value := NEW;
      elsif tag_stage[p].old = FULL then
        commit_stage[p].value := main[tag_stage[p].reg];
      else
        commit_stage[p].value := side[tag_stage[p].reg];
      end;
      commit_stage[p].elder := tag_stage[p].elder;
      commit_stage[p].wait := 0;
      undefine tag_stage[p];
      tag_stage[p].valid := false;
    end;

    entered[p] := !blocked[p] & !tag_stage[p].valid;
    if entered[p] then
      tag_stage[p].valid := true;
      tag_stage[p].reg := buffer[p][0].reg;
      tag_stage[p].full := buffer[p][0].full;
      tag_stage[p].old := tag[buffer[p][0].reg];
      tag_stage[p].elder := buffer[p][0].elder;
      tag_stage[p].wait := 0;
      for i: slot_t do
        if i < BUFFER - 1 then
          buffer[p][i] := buffer[p][i + 1];
        end;
      end;
      undefine buffer[p][BUFFER - 1];
      buffered[p] := buffered[p] - 1;
    end;
  end;

  if oldest_stage = 1 then
    assert entered[oldest] "oldest write in flight is held in its buffer";
  elsif oldest_stage = 2 & oldest_full then
    assert moved[oldest] "oldest write in flight is held in its tag stage";
  end;

  sampling := true;
end;

-- ============================================================================
-- Inputs sampled at the edge
-- ============================================================================

-- The encoder's form is chosen when a write reaches its commit stage, port
-- 0 first, before the edge's other inputs.
ruleset p: port_t; f: form_t do
  rule "encode"
    sampling & commit_stage[p].valid & !commit_stage[p].encoded &
    (p = 0 | !commit_stage[0].valid | commit_stage[0].encoded)
  ==>
  begin
    commit_stage[p].form := f;
    commit_stage[p].encoded := true;
  end;
end;

-- rd: 0 no read, 1 + r read of register r
-- w0, w1: 0 no write, 1 + 2r + full write to register r
ruleset rd: 0..2; w0: 0..4; w1: 0..4 do
  rule "inputs"
    sampling & (w0 = 0 | ready[0]) & (w1 = 0 | ready[1]) &
    (!commit_stage[0].valid | commit_stage[0].encoded) &
    (!commit_stage[1].valid | commit_stage[1].encoded)
  ==>
  var n: age_t;
  begin
    -- Port 0 goes first, so a write of port 1 accepted at the same edge
    -- counts it as older.
    if w0 != 0 then
      n := buffered[0];
      buffer[0][n].reg := (w0 - 1) / 2;
      buffer[0][n].full := (w0 - 1) % 2 = 1;
      buffer[0][n].elder := in_flight(1);
      buffered[0] := n + 1;
    end;
    if w1 != 0 then
      n := buffered[1];
      buffer[1][n].reg := (w1 - 1) / 2;
      buffer[1][n].full := (w1 - 1) % 2 = 1;
      buffer[1][n].elder := in_flight(0);
      buffered[1] := n + 1;
    end;

    if rd = 0 then
      undefine request;
      request.valid := false;
    else
      request.valid := true;
      request.reg := rd - 1;
    end;

    for p: port_t do
      ready[p] := buffered[p] < BUFFER;
    end;
    sampling := false;
  end;
end;

-- ============================================================================
-- Checks
-- ============================================================================

invariant "no write is lost"
  forall r: reg_t do
    tag[r] = golden_form[r] &
    (!defined[r] |
     (tag[r] = FULL & main[r] = CUR) |
     (tag[r] = COMP & side[r] = CUR))
  end;
