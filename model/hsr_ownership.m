const
  WINDOW:    3;
  POSITIONS: 3;        -- positions 0 and 1 share index 0, position 2 has index 1
  PIXELS:    2;
  DEPTHS:    3;
  FAR:       3;        -- late-depth value after a clear
  LANES:     2;
  CAPACITY:  2;        -- receiver buffers per lane

  -- Set false, killable and observer quads release nothing and an older
  -- owner is killed through a nearer blended depth write or across a
  -- zfail-effects test (DR-12).
  RELEASE_OWNER: true;

type
  slot_t:  0..WINDOW-1;
  pos_t:   0..POSITIONS-1;
  pixel_t: 0..PIXELS-1;
  depth_t: 0..DEPTHS-1;
  zbuf_t:  0..FAR;
  index_t: 0..1;
  tag_t:   0..1;
  lane_t:  0..LANES-1;
  credit_t: 0..CAPACITY;
  cover_t: 0..3;       -- coverage as a bit mask

  mode_t:  enum { WINDOW_MODE, CREDIT_MODE };

  -- KILLER       ztest, zwrite, opaque
  -- KILLABLE     ztest, blend
  -- BLENDZ       ztest, zwrite, blend (killable)
  -- OBSERVER     ztest, zfail effects, no zwrite
  -- POISON       zwrite without ztest, no coverage in this slice
  -- DEPTH_CLEAR  quad of a clear stamp, killer coverage or none
  kind_t:  enum { KILLER, KILLABLE, BLENDZ, OBSERVER, POISON, DEPTH_CLEAR };

  -- late-depth view of an owned pixel: failed or overwritten by an opaque
  -- pass, still visible, or seen by a zfail-effects test while visible
  sight_t: enum { HIDDEN, SHOWN, PINNED };

  mask_t:  array [pixel_t] of boolean;

  slot_rec: record
    pos:   pos_t;                          -- defined while it owns a pixel
    own:   mask_t;
    sight: array [pixel_t] of sight_t;     -- defined where owned
  end;

  pixel_rec: record
    valid: boolean;
    owner: slot_t;
    depth: depth_t;
  end;

  entry_rec: record
    valid: boolean;
    tag:   tag_t;
    pixel: array [pixel_t] of pixel_rec;
  end;

  kill_rec: record
    pending: mask_t;
    target:  array [pixel_t] of slot_t;
    index:   index_t;
    killer:  slot_t;                       -- slot of the killing or releasing quad
    release: boolean;                      -- clears own bits only
  end;

var
  mode: mode_t;

  -- WINDOW
  wptr:  slot_t;
  slot:  array [slot_t] of slot_rec;
  sb:    array [index_t] of entry_rec;
  zbuf:  array [pos_t] of array [pixel_t] of zbuf_t;   -- undefined where nothing refers to it
  kreg:  kill_rec;

  -- CREDITS
  a0, a1, a2: boolean;
  count:    array [lane_t] of credit_t;
  returned: array [lane_t] of boolean;     -- credit_return sampled, added next edge
  disp:     array [lane_t] of boolean;     -- disp_valid
  held:     array [lane_t] of credit_t;    -- receiver buffers not yet returned

function index_of(pos: pos_t): index_t;
begin
  return (pos = 2 ? 1 : 0);
end;

function tag_of(pos: pos_t): tag_t;
begin
  return (pos = 1 ? 1 : 0);
end;

function covers(cov: cover_t; p: pixel_t): boolean;
begin
  return ((cov >> p) & 1) = 1;
end;

function owns_any(s: slot_t): boolean;
begin
  return exists p: pixel_t do slot[s].own[p] endexists;
end;

-- OWN BITS

procedure drop_own(s: slot_t; p: pixel_t);
begin
  slot[s].own[p] := false;
  undefine slot[s].sight[p];
  if !owns_any(s) then
    undefine slot[s].pos;
  endif;
end;

procedure drop_index(i: index_t; p: pixel_t; except: slot_t);
begin
  for s: slot_t do
    if s != except & slot[s].own[p] then
      if index_of(slot[s].pos) = i then
        drop_own(s, p);
      endif;
    endif;
  endfor;
end;

procedure invalidate_pixel(i: index_t; p: pixel_t);
begin
  sb[i].pixel[p].valid := false;
  undefine sb[i].pixel[p].owner;
  undefine sb[i].pixel[p].depth;
end;

procedure invalidate_entry(i: index_t);
begin
  sb[i].valid := false;
  undefine sb[i].tag;
  for p: pixel_t do
    invalidate_pixel(i, p);
  endfor;
end;

-- KILL REGISTER

procedure clear_kills();
begin
  for p: pixel_t do
    kreg.pending[p] := false;
    undefine kreg.target[p];
  endfor;
  undefine kreg.index;
  undefine kreg.killer;
  undefine kreg.release;
end;

-- A release to the slot overwritten at this advance is dropped, as it would
-- only clear own bits of the leaving quad.
procedure apply_kills();
begin
  for p: pixel_t do
    if kreg.pending[p] then
      alias o: kreg.target[p] do
        if slot[o].own[p] & o != kreg.killer then
          if index_of(slot[o].pos) = kreg.index then
            if !kreg.release then
              assert slot[o].sight[p] != SHOWN "visible pixel killed";
              assert slot[o].sight[p] != PINNED "pixel killed after a zfail-effects test saw its depth";
              drop_own(o, p);
            elsif o != wptr then
              drop_own(o, p);
            endif;
          endif;
        endif;
      endalias;
    endif;
  endfor;
  clear_kills();
end;

-- SLOT OVERWRITE

procedure retire(s: slot_t);
begin
  for p: pixel_t do
    if slot[s].own[p] then
      drop_own(s, p);
    endif;
  endfor;
end;

-- REFERENCE LATE-DEPTH UNIT

procedure hide(pos: pos_t; p: pixel_t);
begin
  for s: slot_t do
    if slot[s].own[p] then
      if slot[s].pos = pos & slot[s].sight[p] = SHOWN then
        slot[s].sight[p] := HIDDEN;
      endif;
    endif;
  endfor;
end;

procedure pin(pos: pos_t; p: pixel_t);
begin
  for s: slot_t do
    if slot[s].own[p] then
      if slot[s].pos = pos & slot[s].sight[p] = SHOWN then
        slot[s].sight[p] := PINNED;
      endif;
    endif;
  endfor;
end;

function referenced(pos: pos_t; p: pixel_t): boolean;
begin
  if sb[index_of(pos)].valid then
    if sb[index_of(pos)].tag = tag_of(pos) & sb[index_of(pos)].pixel[p].valid then
      return true;
    endif;
  endif;
  return exists s: slot_t do slot[s].own[p] & slot[s].pos = pos endexists;
end;

-- A quad that can change nothing but the late depth of pixels that nothing
-- refers to behaves as a bubble.
function matters(kind: kind_t; pos: pos_t; cov: cover_t): boolean;
begin
  if kind = KILLABLE | kind = BLENDZ | kind = OBSERVER then
    return exists p: pixel_t do covers(cov, p) & referenced(pos, p) endexists;
  endif;
  return true;
end;

-- ONE ADVANCE

procedure advance(kind: kind_t; pos: pos_t; cov: cover_t; depth: depth_t;
                  guess: zbuf_t);
var
  s: slot_t;
  i: index_t;
  t: tag_t;
  stored: depth_t;
  pass, take, lose, kill, release: mask_t;
  killer, releaser, tested, replace: boolean;
  owner: array [pixel_t] of slot_t;
begin
  s := wptr;
  i := index_of(pos);
  t := tag_of(pos);
  killer := kind = KILLER | kind = DEPTH_CLEAR;
  releaser := kind = KILLABLE | kind = BLENDZ | kind = OBSERVER;
  tested := (killer | releaser) & cov != 0;
  replace := false;
  for p: pixel_t do
    pass[p] := false;
    take[p] := false;
    lose[p] := false;
    kill[p] := false;
    release[p] := false;
    undefine owner[p];
  endfor;

  -- kills of the previous quad, then the slot leaves
  apply_kills();
  retire(s);

  -- reference draw
  if kind = DEPTH_CLEAR then
    for x: pos_t do
      for p: pixel_t do
        zbuf[x][p] := FAR;
      endfor;
    endfor;
  endif;
  for p: pixel_t do
    if covers(cov, p) then
      if isundefined(zbuf[pos][p]) then
        zbuf[pos][p] := guess;
      endif;
      switch kind
      case KILLER, DEPTH_CLEAR:
        pass[p] := depth < zbuf[pos][p];
        if pass[p] then
          zbuf[pos][p] := depth;
          hide(pos, p);
        endif;
      case KILLABLE:
        pass[p] := depth < zbuf[pos][p];
      case BLENDZ:
        pass[p] := depth < zbuf[pos][p];
        if pass[p] then
          zbuf[pos][p] := depth;
        endif;
      case OBSERVER:
        pin(pos, p);
      endswitch;
    endif;
  endfor;

  -- scoreboard test
  if kind = DEPTH_CLEAR | kind = POISON then
    for e: index_t do
      invalidate_entry(e);
    endfor;
    for x: slot_t do
      for p: pixel_t do
        if slot[x].own[p] then
          drop_own(x, p);
        endif;
      endfor;
    endfor;
  endif;

  if tested then
    if !sb[i].valid | sb[i].tag != t then
      if killer then
        replace := true;
        for p: pixel_t do
          take[p] := covers(cov, p);
        endfor;
      endif;
    else
      for p: pixel_t do
        if covers(cov, p) then
          if !sb[i].pixel[p].valid then
            take[p] := killer;
          else
            stored := sb[i].pixel[p].depth;
            if releaser & RELEASE_OWNER then
              release[p] := true;
              owner[p] := sb[i].pixel[p].owner;
            endif;
            if stored < depth & kind != OBSERVER then
              lose[p] := true;
            elsif stored > depth & killer then
              take[p] := true;
              kill[p] := true;
              owner[p] := sb[i].pixel[p].owner;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- a lost pixel must fail the late depth test
  for p: pixel_t do
    if lose[p] then
      assert !pass[p] "pixel lost at the test passes the late depth test";
    endif;
  endfor;

  -- slot write
  if replace then
    for p: pixel_t do
      drop_index(i, p, s);
    endfor;
  endif;
  for p: pixel_t do
    slot[s].own[p] := take[p];
    if take[p] then
      slot[s].pos := pos;
      slot[s].sight[p] := (pass[p] ? SHOWN : HIDDEN);
    endif;
  endfor;

  -- scoreboard write
  if replace then
    sb[i].valid := true;
    sb[i].tag := t;
    for p: pixel_t do
      invalidate_pixel(i, p);
    endfor;
  endif;
  for p: pixel_t do
    if take[p] then
      sb[i].pixel[p].valid := true;
      sb[i].pixel[p].owner := s;
      sb[i].pixel[p].depth := depth;
    endif;
  endfor;

  -- kill register
  for p: pixel_t do
    if kill[p] | release[p] then
      kreg.pending[p] := true;
      kreg.target[p] := owner[p];
      kreg.index := i;
      kreg.killer := s;
      kreg.release := release[p];
    endif;
  endfor;

  -- forget late depth that nothing refers to
  for x: pos_t do
    for p: pixel_t do
      if !isundefined(zbuf[x][p]) then
        if !referenced(x, p) then
          undefine zbuf[x][p];
        endif;
      endif;
    endfor;
  endfor;

  wptr := (s + 1) % WINDOW;
end;

-- START

procedure clear_credits();
begin
  undefine a0;
  undefine a1;
  undefine a2;
  undefine count;
  undefine returned;
  undefine disp;
  undefine held;
end;

startstate "window"
begin
  mode := WINDOW_MODE;
  wptr := 0;
  for s: slot_t do
    undefine slot[s].pos;
    for p: pixel_t do
      slot[s].own[p] := false;
      undefine slot[s].sight[p];
    endfor;
  endfor;
  for e: index_t do
    invalidate_entry(e);
  endfor;
  undefine zbuf;
  clear_kills();
  clear_credits();
end;

-- The receiver holds its whole capacity at the end of reset and returns it.
startstate "credits"
begin
  mode := CREDIT_MODE;
  undefine wptr;
  undefine slot;
  undefine sb;
  undefine zbuf;
  undefine kreg;
  a0 := false;
  a1 := false;
  a2 := false;
  for l: lane_t do
    count[l] := 0;
    returned[l] := false;
    disp[l] := false;
    held[l] := CAPACITY;
  endfor;
end;

-- WINDOW RULES

-- Nothing in the window moves without advance, so every step is one advance.
rule "bubble"
  mode = WINDOW_MODE
==>
begin
  advance(KILLER, 0, 0, 0, FAR);
end;

ruleset kind: kind_t do
  rule "invalidation without coverage"
    (kind = DEPTH_CLEAR | kind = POISON) & mode = WINDOW_MODE
  ==>
  begin
    advance(kind, 0, 0, 0, FAR);
  end;
end;

-- Two covered pixels carry one depth. An unknown late depth under a killer
-- is guessed, and every value beyond the killer's depth acts as FAR.
ruleset kind: kind_t; pos: pos_t; cov: 1..3; depth: depth_t; guess: zbuf_t do
  rule "stamp"
    kind != POISON
    & (pos != 1 | (kind = KILLER & cov = 1 & depth = 1))
    & (pos != 2 | (kind = KILLER & cov = 1))
    & (kind != DEPTH_CLEAR | (pos = 0 & cov = 3))
    & (kind != KILLABLE | cov = 1)
    & (kind != BLENDZ | cov = 1)
    & (kind != OBSERVER | (cov = 1 & depth = 0))
    & (guess = FAR | (kind = KILLER & guess <= depth))
    & mode = WINDOW_MODE
    & matters(kind, pos, cov)
    & (guess = FAR
       | (covers(cov, 0) & isundefined(zbuf[pos][0]))
       | (covers(cov, 1) & isundefined(zbuf[pos][1])))
  ==>
  begin
    advance(kind, pos, cov, depth, guess);
  end;
end;

-- CREDIT RULES

-- One clk cycle. live is the coverage of each lane's D1 quad, give the
-- receiver's credit_return pulses in this cycle.
ruleset live0: boolean; live1: boolean; give0: boolean; give1: boolean do
  rule "cycle"
    mode = CREDIT_MODE
    & (!give0 | held[0] > 0)
    & (!give1 | held[1] > 0)
    & (a2 | (!live0 & !live1))
  ==>
  var
    decide: boolean;
    live, give: array [lane_t] of boolean;
    next: 0..CAPACITY+3;
  begin
    live[0] := live0;
    live[1] := live1;
    give[0] := give0;
    give[1] := give1;
    decide := forall l: lane_t do count[l] > 0 endforall;

    for l: lane_t do
      -- receiver
      if give[l] then
        held[l] := held[l] - 1;
      endif;
      if disp[l] then
        assert held[l] < CAPACITY "quad sent to a receiver without a free buffer";
        held[l] := held[l] + 1;
      endif;

      -- counter: reservation, give-back and return add up
      next := count[l];
      if decide then
        next := next - 1;
      endif;
      if a2 & !live[l] then
        next := next + 1;
      endif;
      if returned[l] then
        next := next + 1;
      endif;
      assert next <= CAPACITY "credit counter overflow";
      count[l] := next;
      returned[l] := give[l];
      disp[l] := a2 & live[l];
    endfor;

    a2 := a1;
    a1 := a0;
    a0 := decide;
  end;
end;

-- PROPERTIES

invariant "one owner per scoreboard pixel"
  mode = CREDIT_MODE |
  forall p: pixel_t do forall s1: slot_t do forall s2: slot_t do
    (s1 < s2 & slot[s1].own[p] & slot[s2].own[p]) ->
      (index_of(slot[s1].pos) != index_of(slot[s2].pos)
       | (kreg.pending[p] & !kreg.release & (kreg.target[p] = s1 | kreg.target[p] = s2)
          & kreg.index = index_of(slot[s1].pos)))
  endforall endforall endforall;

invariant "an owned pixel is named by its scoreboard entry"
  mode = CREDIT_MODE |
  forall s: slot_t do forall p: pixel_t do
    slot[s].own[p] ->
      ((kreg.pending[p] & !kreg.release & kreg.target[p] = s
        & kreg.index = index_of(slot[s].pos))
       | (sb[index_of(slot[s].pos)].valid
          & sb[index_of(slot[s].pos)].tag = tag_of(slot[s].pos)
          & sb[index_of(slot[s].pos)].pixel[p].valid
          & sb[index_of(slot[s].pos)].pixel[p].owner = s))
  endforall endforall;

invariant "credits are conserved"
  mode = WINDOW_MODE |
  forall l: lane_t do
    count[l] + (a0 ? 1 : 0) + (a1 ? 1 : 0) + (a2 ? 1 : 0) + (disp[l] ? 1 : 0)
      + held[l] + (returned[l] ? 1 : 0) = CAPACITY
  endforall;

liveness "advance is always reachable"
  mode = WINDOW_MODE | a2;
