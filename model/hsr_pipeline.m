const
  WINDOW:    3;
  POSITIONS: 3;        -- positions 0 and 1 share index 0, position 2 has index 1
  PIXELS:    2;
  DEPTHS:    2;

  -- Set false, killable and observer quads release nothing (DR-12).
  RELEASE_OWNER: true;

  -- W4 holds the write of the last advance edge. A W4 that only holds the
  -- write of the edge that started this cycle is empty after a stall.
  W4_ON_ADVANCE: true;

type
  slot_t:  0..WINDOW-1;
  pos_t:   0..POSITIONS-1;
  pixel_t: 0..PIXELS-1;
  depth_t: 0..DEPTHS-1;
  index_t: 0..1;
  tag_t:   0..1;
  cover_t: 0..3;

  -- KILLER        ztest, zwrite, opaque
  -- KILLABLE      ztest, blend or discard, no zfail effects
  -- OBSERVER      ztest, zfail effects
  -- DEPTH_CLEAR   quad of a clear or poisoning stamp, killer coverage or none
  kind_t:  enum { KILLER, KILLABLE, OBSERVER, DEPTH_CLEAR };

  mask_t:  array [pixel_t] of boolean;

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

  write_rec: record
    enable: boolean;
    index:  index_t;
    entry:  boolean;                       -- writes valid and tag
    tag:    tag_t;
    mask:   mask_t;
    pixel:  array [pixel_t] of pixel_rec;
  end;

  outcome_rec: record
    cov:     mask_t;                       -- coverage after losses
    take:    mask_t;
    kill:    mask_t;
    release: mask_t;
    target:  array [pixel_t] of slot_t;    -- owner of each kill or release
    replace: boolean;
  end;

  r2_rec: record
    live:   boolean;
    kind:   kind_t;
    pos:    pos_t;
    cov:    cover_t;
    depth:  depth_t;
    read:   entry_rec;                     -- SRAM word and registered tag and valid
  end;

  r3_rec: record
    live:    boolean;
    kind:    kind_t;
    pos:     pos_t;
    result:  outcome_rec;
    write:   write_rec;
  end;

  -- Only owned pixels can still change, so a slot keeps nothing else.
  slot_rec: record
    pos:  pos_t;                           -- defined while it owns a pixel
    own:  mask_t;
    ref_own, ref_cov: mask_t;              -- in-order state of the owned pixels
    covered: mask_t;                       -- a killable or observer quad covered it, in order
  end;

  kill_rec: record
    pending: mask_t;
    target:  array [pixel_t] of slot_t;
    index:   index_t;
    killer:  slot_t;                       -- slot of the killing or releasing quad
    release: boolean;                      -- clears own bits only
  end;

var
  wptr:   slot_t;                          -- slot written at the next advance
  r2:     r2_rec;
  r3:     r3_rec;
  w4:     write_rec;
  kreg:   kill_rec;
  slot:   array [slot_t] of slot_rec;
  sb:     array [index_t] of entry_rec;
  ref_sb: array [index_t] of entry_rec;    -- scoreboard of in-order processing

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

function invalidates(kind: kind_t): boolean;
begin
  return kind = DEPTH_CLEAR;
end;

-- RECORD HELPERS

procedure clear_pixel(var x: pixel_rec);
begin
  x.valid := false;
  undefine x.owner;
  undefine x.depth;
end;

procedure clear_entry(var e: entry_rec);
begin
  e.valid := false;
  undefine e.tag;
  for p: pixel_t do
    clear_pixel(e.pixel[p]);
  endfor;
end;

procedure clear_write(var w: write_rec);
begin
  undefine w;
  w.enable := false;
end;

procedure clear_kills(var k: kill_rec);
begin
  undefine k;
  for p: pixel_t do
    k.pending[p] := false;
  endfor;
end;

procedure clear_slot(var x: slot_rec);
begin
  undefine x;
  for p: pixel_t do
    x.own[p] := false;
  endfor;
end;

procedure apply_write(var e: entry_rec; w: write_rec);
begin
  if w.entry then
    e.valid := true;
    e.tag := w.tag;
  endif;
  for p: pixel_t do
    if w.mask[p] then
      if w.pixel[p].valid then
        e.pixel[p] := w.pixel[p];
      else
        clear_pixel(e.pixel[p]);
      endif;
    endif;
  endfor;
end;

-- SCOREBOARD RULES

procedure test(kind: kind_t; pos: pos_t; cov: cover_t; depth: depth_t; view: entry_rec;
               s: slot_t; var out: outcome_rec);
var
  killer, releaser: boolean;
begin
  undefine out;
  out.replace := false;
  for p: pixel_t do
    out.cov[p] := covers(cov, p);
    out.take[p] := false;
    out.kill[p] := false;
    out.release[p] := false;
  endfor;
  killer := kind = KILLER | kind = DEPTH_CLEAR;
  releaser := kind = KILLABLE | kind = OBSERVER;

  if cov != 0 then
    if !view.valid | view.tag != tag_of(pos) then
      if killer then
        out.replace := true;
        for p: pixel_t do
          out.take[p] := covers(cov, p);
        endfor;
      endif;
    else
      for p: pixel_t do
        if covers(cov, p) then
          if !view.pixel[p].valid then
            out.take[p] := killer;
          else
            if releaser & RELEASE_OWNER then
              out.release[p] := true;
              out.target[p] := view.pixel[p].owner;
            endif;
            if view.pixel[p].depth < depth & kind != OBSERVER then
              out.cov[p] := false;
            elsif view.pixel[p].depth > depth & killer then
              out.take[p] := true;
              out.kill[p] := true;
              out.target[p] := view.pixel[p].owner;
            endif;
          endif;
        endif;
      endfor;
    endif;
  endif;
end;

procedure make_write(pos: pos_t; depth: depth_t; out: outcome_rec; s: slot_t; var w: write_rec);
begin
  clear_write(w);
  w.enable := out.replace | (exists p: pixel_t do out.take[p] endexists);
  if w.enable then
    w.index := index_of(pos);
    w.entry := out.replace;
    if out.replace then
      w.tag := tag_of(pos);
    endif;
    for p: pixel_t do
      w.mask[p] := out.replace | out.take[p];
      if out.take[p] then
        w.pixel[p].valid := true;
        w.pixel[p].owner := s;
        w.pixel[p].depth := depth;
      elsif w.mask[p] then
        clear_pixel(w.pixel[p]);
      endif;
    endfor;
  endif;
end;

function same_outcome(a: outcome_rec; b: outcome_rec): boolean;
begin
  return forall p: pixel_t do
    a.cov[p] = b.cov[p] & a.take[p] = b.take[p] & a.kill[p] = b.kill[p]
    & a.release[p] = b.release[p]
    & (!(a.kill[p] | a.release[p]) | a.target[p] = b.target[p])
  endforall & a.replace = b.replace;
end;

-- IN-ORDER REFERENCE

-- The quad leaving R2 is processed against ref_sb. Its kills reach the
-- quads 1 to WINDOW-1 advances older, which are in the slots by then,
-- except the slot that it will overwrite.
procedure ref_drop(x: slot_t; p: pixel_t; i: index_t; killed: boolean; own_slot: slot_t);
begin
  if x != own_slot & slot[x].own[p] then
    if slot[x].ref_own[p] & index_of(slot[x].pos) = i then
      assert !killed | !slot[x].covered[p] "pixel killed after a killable or observer quad covered it";
      slot[x].ref_own[p] := false;
      undefine slot[x].covered[p];
      if killed then
        slot[x].ref_cov[p] := false;
      endif;
    endif;
  endif;
end;

procedure reference(kind: kind_t; pos: pos_t; cov: cover_t; depth: depth_t; s: slot_t;
                    var expect: outcome_rec);
var
  w: write_rec;
begin
  if invalidates(kind) then
    for e: index_t do
      clear_entry(ref_sb[e]);
    endfor;
    for x: slot_t do
      for p: pixel_t do
        ref_drop(x, p, 0, false, s);
        ref_drop(x, p, 1, false, s);
      endfor;
    endfor;
  endif;

  -- mark owners that a later killer must not kill, whatever the rule
  if kind = KILLABLE | kind = OBSERVER then
    for x: slot_t do
      for p: pixel_t do
        if x != s & covers(cov, p) & slot[x].own[p] then
          if slot[x].ref_own[p] & slot[x].pos = pos then
            slot[x].covered[p] := true;
          endif;
        endif;
      endfor;
    endfor;
  endif;

  test(kind, pos, cov, depth, ref_sb[index_of(pos)], s, expect);

  for p: pixel_t do
    if expect.kill[p] then
      ref_drop(expect.target[p], p, index_of(pos), true, s);
    endif;
    if expect.release[p] then
      ref_drop(expect.target[p], p, index_of(pos), false, s);
    endif;
    if expect.replace then
      for x: slot_t do
        ref_drop(x, p, index_of(pos), false, s);
      endfor;
    endif;
  endfor;

  make_write(pos, depth, expect, s, w);
  if w.enable then
    apply_write(ref_sb[w.index], w);
  endif;
end;

-- OWN BITS

-- The pipeline lags in-order processing, so an own bit that the pipeline
-- drops must already be gone there, with the same coverage left.
procedure lose_own(x: slot_t; p: pixel_t; killed: boolean);
begin
  assert !slot[x].ref_own[p] "own bit dropped before in-order processing dropped it";
  assert slot[x].ref_cov[p] = !killed "kill differs from in-order processing";
  slot[x].own[p] := false;
  undefine slot[x].ref_own[p];
  undefine slot[x].ref_cov[p];
  undefine slot[x].covered[p];
  if !(exists q: pixel_t do slot[x].own[q] endexists) then
    undefine slot[x].pos;
  endif;
end;

procedure drop_own(i: index_t; p: pixel_t; except: slot_t);
begin
  for x: slot_t do
    if x != except & slot[x].own[p] then
      if index_of(slot[x].pos) = i then
        lose_own(x, p, false);
      endif;
    endif;
  endfor;
end;

-- ONE ADVANCE EDGE

-- A release is not applied on the exit path.
procedure apply_kills(leaving: slot_t);
begin
  for p: pixel_t do
    if kreg.pending[p] then
      alias o: kreg.target[p] do
        if slot[o].own[p] & o != kreg.killer then
          if index_of(slot[o].pos) = kreg.index then
            if !kreg.release then
              lose_own(o, p, true);
            elsif o != leaving then
              lose_own(o, p, false);
            endif;
          endif;
        endif;
      endalias;
    endif;
  endfor;
end;

procedure advance(live: boolean; kind: kind_t; pos: pos_t; cov: cover_t; depth: depth_t);
var
  w: slot_t;
  clearing: boolean;
  view, read: entry_rec;
  expect: outcome_rec;
  next: r3_rec;
begin
  w := wptr;
  clearing := live & invalidates(kind);

  -- An SRAM read and write of one word at one edge returns the old word.
  if live then
    read := sb[index_of(pos)];
  endif;

  -- K: kills and releases of the quad written at the last advance
  apply_kills(w);

  -- exit register: the slot overwritten at this edge leaves
  for p: pixel_t do
    if slot[w].own[p] then
      assert slot[w].ref_cov[p] "quad leaves with a pixel that in-order processing killed";
    endif;
  endfor;
  clear_slot(slot[w]);

  -- R3: slot write, own bits and scoreboard write
  if r3.live then
    for p: pixel_t do
      if r3.result.replace then
        drop_own(index_of(r3.pos), p, w);
      endif;
      if invalidates(r3.kind) then
        drop_own(0, p, w);
        drop_own(1, p, w);
      endif;
    endfor;
    slot[w].own := r3.result.take;
    for p: pixel_t do
      if r3.result.take[p] then
        slot[w].pos := r3.pos;
        slot[w].ref_own[p] := true;
        slot[w].ref_cov[p] := true;
        slot[w].covered[p] := false;
      endif;
    endfor;
  endif;
  if r3.write.enable & !clearing then
    apply_write(sb[r3.write.index], r3.write);
  endif;

  clear_kills(kreg);
  if r3.live then
    for p: pixel_t do
      if r3.result.kill[p] | r3.result.release[p] then
        kreg.pending[p] := true;
        kreg.target[p] := r3.result.target[p];
        kreg.index := index_of(r3.pos);
        kreg.killer := w;
        kreg.release := r3.result.release[p];
      endif;
    endfor;
  endif;

  -- R2 to R3: depth test on the bypassed view, and the same quad in order
  undefine next;
  next.live := r2.live;
  next.write.enable := false;
  if r2.live then
    view := r2.read;
    if !invalidates(r2.kind) then
      if w4.enable & w4.index = index_of(r2.pos) then
        apply_write(view, w4);
      endif;
      if r3.write.enable & r3.write.index = index_of(r2.pos) then
        apply_write(view, r3.write);
      endif;
    endif;
    next.kind := r2.kind;
    next.pos := r2.pos;
    test(r2.kind, r2.pos, r2.cov, r2.depth, view, (w + 1) % WINDOW, next.result);
    reference(r2.kind, r2.pos, r2.cov, r2.depth, (w + 1) % WINDOW, expect);
    assert same_outcome(next.result, expect) "test result differs from in-order processing";
    make_write(r2.pos, r2.depth, next.result, (w + 1) % WINDOW, next.write);
    if clearing then
      next.write.enable := false;
    endif;
  endif;

  -- W4: the write made at this edge
  if r3.write.enable & !clearing then
    w4 := r3.write;
  else
    clear_write(w4);
  endif;

  r3 := next;
  wptr := (w + 1) % WINDOW;

  -- R1 to R2: scoreboard read, or invalidation by a clear
  undefine r2;
  r2.live := live;
  if live then
    r2.kind := kind;
    r2.pos := pos;
    r2.cov := cov;
    r2.depth := depth;
    if clearing then
      for e: index_t do
        clear_entry(sb[e]);
      endfor;
    endif;
    r2.read := read;
    if clearing | !r2.read.valid | r2.read.tag != tag_of(pos) then
      clear_entry(r2.read);
    endif;
    for p: pixel_t do
      if !covers(cov, p) & r2.read.valid then
        undefine r2.read.pixel[p];
      endif;
    endfor;
  endif;
end;

-- START

startstate
begin
  wptr := 0;
  undefine r2;
  r2.live := false;
  undefine r3;
  r3.live := false;
  clear_write(r3.write);
  clear_write(w4);
  clear_kills(kreg);
  for x: slot_t do
    clear_slot(slot[x]);
  endfor;
  for e: index_t do
    clear_entry(sb[e]);
    clear_entry(ref_sb[e]);
  endfor;
end;

-- RULES

-- Every register of the slice is enabled by advance, so a stall can only
-- change a W4 that is not.
rule "stall"
  !W4_ON_ADVANCE & w4.enable
==>
begin
  if !W4_ON_ADVANCE then
    clear_write(w4);
  endif;
end;

rule "bubble"
  true
==>
begin
  advance(false, KILLER, 0, 0, 0);
end;

ruleset kind: kind_t; pos: pos_t; cov: cover_t; depth: depth_t do
  rule "stamp"
    (cov != 0 | (kind = DEPTH_CLEAR & pos = 0 & depth = 0))
    & (pos != 1 | (kind = KILLER & cov = 1 & depth = 1))
    & (pos != 2 | (kind = KILLER & cov = 1 & depth = 1))
    & (kind != KILLABLE | cov = 1)
    & (kind != OBSERVER | (cov = 1 & depth = 0))
    & (kind != DEPTH_CLEAR | (pos = 0 & depth = 0 & (cov = 0 | cov = 3)))
  ==>
  begin
    advance(true, kind, pos, cov, depth);
  end;
end;

-- PROPERTIES

invariant "one owner per scoreboard pixel"
  forall p: pixel_t do forall s1: slot_t do forall s2: slot_t do
    (s1 < s2 & slot[s1].own[p] & slot[s2].own[p]) ->
      (index_of(slot[s1].pos) != index_of(slot[s2].pos)
       | (kreg.pending[p] & !kreg.release & (kreg.target[p] = s1 | kreg.target[p] = s2)
          & kreg.index = index_of(slot[s1].pos)))
  endforall endforall endforall;

-- Outside a clear in flight, an owned pixel is the one its entry names.
invariant "an owned pixel is named by its scoreboard entry"
  (r2.live & invalidates(r2.kind)) | (r3.live & invalidates(r3.kind)) |
  forall x: slot_t do forall p: pixel_t do
    slot[x].own[p] ->
      ((kreg.pending[p] & !kreg.release & kreg.target[p] = x
        & kreg.index = index_of(slot[x].pos))
       | (sb[index_of(slot[x].pos)].valid
          & sb[index_of(slot[x].pos)].tag = tag_of(slot[x].pos)
          & sb[index_of(slot[x].pos)].pixel[p].valid
          & sb[index_of(slot[x].pos)].pixel[p].owner = x))
  endforall endforall;
