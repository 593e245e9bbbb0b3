-- Chickweed-ROP slice: one lane's depth loop, edge flag, tracker and color writes, cycle by cycle

const
  -- 0 keeps the specified pipeline. Each value named below puts back one old
  -- rule or moves one read or write, and a check must then fail. The
  -- exception is NO_FORWARDING, which must pass.
  OLD_RULE : 0;

  FRAGMENTS : 2;
  IDLE_CYCLES : 2;
  ENTRIES : 2;
  CREDITS : 2;
  DEPTH_MAX : 1;
  CLEAR_DEPTH : 1;
  FULL_COVERAGE : true;

  -- A coarse pixel at age 6 writes the color bank, so does a fine fragment
  -- under the specified rule.
  COLOR_AGE : 6;
  LAST_AGE : 6;

  FINE_RETESTS_DEPTH : 1;
  NO_ALLOCATION_BYPASS : 12;
  FINE_READS_AT_R : 13;
  FINE_WRITES_AT_W : 14;
  NO_FORWARDING : 15;

type
  Pixel : 0..3;
  Depth : 0..DEPTH_MAX;
  Frag : 0..FRAGMENTS-1;
  FragCount : 0..FRAGMENTS;
  EntryId : 0..ENTRIES-1;
  Age : 0..LAST_AGE;
  Mask : array [Pixel] of boolean;
  Bits : 0..15;

  -- color 0 is the clear color, 1 + f the coarse color of fragment f,
  -- 1 + FRAGMENTS + f its fine color
  Color : 0..2*FRAGMENTS;

  Kind : enum { None, Coarse, Fine };

  Access : record
    kind : Kind;
    frag : Frag;
    pixel : Pixel;
    covered : boolean;
    z : Depth;
    entry : EntryId;
    expect : boolean;
    expectWrite : boolean;
    readDepth : Depth;
    readStencil : boolean;
    earlyRemaining : boolean;
    pass : boolean;
    depth : Depth;
    stencil : boolean;
    unflagged : boolean;
    colorWrite : boolean;
  end;

  Edge : record
    valid : boolean;
    frag : Frag;
    mask : Mask;
    request : Mask;
    seenZero : boolean;
    seenOne : boolean;
    count : 0..4;
    z : array [Pixel] of Depth;
  end;

  Entry : record
    busy : boolean;
    frag : Frag;
    remaining : Mask;
    owed : Mask;
    z : array [Pixel] of Depth;
  end;

var
  pipe : array [Age] of Access;
  sram : array [Pixel] of record depth : Depth; stencil : boolean; end;
  color : array [Pixel] of Color;

  -- edge detector: accumulate over T, compare, flag register
  accumulate : Edge;
  compare : Edge;
  flag : Edge;

  tracker : array [EntryId] of Entry;

  -- source and quad sequencer
  credits : 0..CREDITS;
  idleLeft : 0..IDLE_CYCLES;
  nextFrag : FragCount;
  seqFrag : Frag;
  seqPixel : 0..4;
  seqMask : Mask;
  seqZ : array [Pixel] of Depth;
  seqExpect : Mask;
  toSend : array [EntryId] of Mask;

  -- sequential reference, updated in arrival order
  refDepth : array [Pixel] of Depth;
  refStencil : array [Pixel] of boolean;
  refColor : array [Pixel] of Color;
  refOwner : array [Pixel] of FragCount;
  refFlagged : array [Frag] of boolean;


procedure ClearAccess(var a : Access);
begin
  undefine a;
  a.kind := None;
end;

procedure ClearEdge(var e : Edge);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearEntry(var e : Entry);
begin
  undefine e;
  e.busy := false;
end;

function CoarseColor(f : Frag) : Color;
begin
  return 1 + f;
end;

function FineColor(f : Frag) : Color;
begin
  return 1 + FRAGMENTS + f;
end;

function Bit(b : Bits; k : Pixel) : boolean;
begin
  return (b >> k) % 2 = 1;
end;

function Any(m : Mask) : boolean;
begin
  return exists k : Pixel do m[k] end;
end;

-- Stencil test ALWAYS, depth test less-or-equal, stencil op ZERO on depth
-- fail and INVERT on pass, depth writes on.
function DepthPass(z : Depth; stored : Depth) : boolean;
begin
  return z <= stored;
end;


-- sequential reference

procedure ReferenceCoarse(f : Frag; cov : Mask; z : array [Pixel] of Depth);
var pass : Mask;
    seenZero : boolean;
    seenOne : boolean;
    count : 0..4;
begin
  seenZero := false;
  seenOne := false;
  count := 0;
  for k : Pixel do
    pass[k] := false;
    if cov[k] then
      if DepthPass(z[k], refDepth[k]) then
        pass[k] := true;
        refDepth[k] := z[k];
        refStencil[k] := !refStencil[k];
        count := count + 1;
        if z[k] = 0 then seenZero := true; else seenOne := true; end;
      else
        refStencil[k] := false;
      end;
    end;
  end;
  refFlagged[f] := count >= 2 & seenZero & seenOne;
  for k : Pixel do
    if pass[k] then
      if refFlagged[f] then
        refOwner[k] := f;
      else
        refOwner[k] := FRAGMENTS;
        refColor[k] := CoarseColor(f);
      end;
    end;
  end;
end;

procedure ReferenceFine(f : Frag; k : Pixel);
begin
  if refOwner[k] = f then
    refColor[k] := FineColor(f);
  end;
end;


-- one core cycle of the lane

function Flagged(e : Edge) : boolean;
begin
  return e.count >= 2 & e.seenZero & e.seenOne;
end;

procedure ClearRemaining(k : Pixel);
begin
  for e : EntryId do
    if tracker[e].busy then
      tracker[e].remaining[k] := false;
    end;
  end;
  -- the quads between their compare and their allocation lose it too
  if OLD_RULE != NO_ALLOCATION_BYPASS then
    if compare.valid then
      if Flagged(compare) then
        compare.mask[k] := false;
      end;
    end;
    if flag.valid then
      if Flagged(flag) then
        flag.mask[k] := false;
      end;
    end;
  end;
end;

-- Newest in-flight write of the same word half, one to three accesses
-- older than the one in T, else the SRAM data read in R.
procedure StoredValue(var a : Access; var depth : Depth; var stencil : boolean);
var found : boolean;
    oldest : Age;
begin
  found := false;
  depth := a.readDepth;
  stencil := a.readStencil;
  if OLD_RULE = NO_FORWARDING then
    oldest := 1;
  else
    oldest := 4;
  end;
  for age : 2..4 do
    if !found & age <= oldest & pipe[age].kind = Coarse then
      if pipe[age].covered & pipe[age].pixel = a.pixel then
        found := true;
        depth := pipe[age].depth;
        stencil := pipe[age].stencil;
      end;
    end;
  end;
end;

procedure StageT(var done : boolean);
var depth : Depth;
    stencil : boolean;
begin
  done := false;
  alias a : pipe[1] do
    if a.kind = Coarse & a.pixel = 0 then
      accumulate.valid := true;
      accumulate.frag := a.frag;
      accumulate.seenZero := false;
      accumulate.seenOne := false;
      accumulate.count := 0;
      for k : Pixel do
        accumulate.mask[k] := false;
        accumulate.request[k] := false;
      end;
      undefine accumulate.z;
    end;
    if a.kind = Coarse & a.covered then
      StoredValue(a, depth, stencil);
      a.pass := DepthPass(a.z, depth);
      assert a.pass = a.expect "depth test differs from the in-order result";
      if a.pass then
        a.depth := a.z;
        a.stencil := !stencil;
      else
        a.depth := depth;
        a.stencil := false;
      end;
      if a.pass then
        ClearRemaining(a.pixel);
        accumulate.mask[a.pixel] := true;
        accumulate.request[a.pixel] := true;
        accumulate.count := accumulate.count + 1;
        if a.z = 0 then
          accumulate.seenZero := true;
        else
          accumulate.seenOne := true;
        end;
      end;
      if OLD_RULE = FINE_RETESTS_DEPTH then
        accumulate.z[a.pixel] := a.z;
      end;
    end;
    if a.kind = Coarse then
      undefine a.readDepth;
      undefine a.readStencil;
      undefine a.expect;
      if !a.covered then
        undefine a.z;
      end;
    end;

    if a.kind = Fine then
      alias en : tracker[a.entry] do
        assert en.busy "fine fragment for a free entry";
        assert en.frag = a.frag "fine fragment matched another request";
        assert en.owed[a.pixel] "fine fragment for a settled pixel";
        if OLD_RULE = FINE_RETESTS_DEPTH then
          StoredValue(a, depth, stencil);
          a.colorWrite := depth = en.z[a.pixel];
        elsif OLD_RULE = FINE_READS_AT_R then
          a.colorWrite := a.earlyRemaining;
        else
          a.colorWrite := en.remaining[a.pixel];
        end;
        assert a.colorWrite = a.expectWrite "fine fragment's write differs from the in-order result";
        en.owed[a.pixel] := false;
        if !Any(en.owed) then
          ClearEntry(en);
          credits := credits + 1;
        end;
      end;
      undefine a.readDepth;
      undefine a.readStencil;
      undefine a.earlyRemaining;
      undefine a.expectWrite;
      undefine a.z;
      undefine a.entry;
    end;

    done := a.kind = Coarse & a.pixel = 3;
  end;
end;

procedure Normalize(var e : Edge);
begin
  if e.valid then
    if Flagged(e) then
      e.count := 2;
    else
      e.count := 0;
      e.seenZero := false;
      e.seenOne := false;
      undefine e.mask;
      undefine e.request;
      undefine e.z;
    end;
  end;
end;

-- The flag register is read in the cycle after the compare stage: the
-- tracker allocates an entry, or the broadcast unit learns that the quad's
-- passing pixels take the coarse color.
procedure FlagDecision();
var free : boolean;
begin
  if flag.valid then
    assert Flagged(flag) = refFlagged[flag.frag] "flag differs from the in-order result";
    undefine refFlagged[flag.frag];
    if Flagged(flag) then
      free := false;
      for e : EntryId do
        if !free & !tracker[e].busy then
          free := true;
          tracker[e].busy := true;
          tracker[e].frag := flag.frag;
          tracker[e].remaining := flag.mask;
          tracker[e].owed := flag.request;
          if OLD_RULE = FINE_RETESTS_DEPTH then
            tracker[e].z := flag.z;
          end;
          toSend[e] := flag.request;
        end;
      end;
      assert free "flag dropped with the tracker full";
    else
      credits := credits + 1;
      for age : Age do
        if pipe[age].kind = Coarse then
          if pipe[age].frag = flag.frag then
            pipe[age].unflagged := true;
          end;
        end;
      end;
    end;
  end;
end;

procedure FlagAdvance(done : boolean);
begin
  flag := compare;
  if done then
    compare := accumulate;
    Normalize(compare);
    ClearEdge(accumulate);
  else
    ClearEdge(compare);
  end;
end;

procedure ColorPort();
var writes : 0..2;
    colorAge : Age;
begin
  writes := 0;
  if OLD_RULE = FINE_WRITES_AT_W then
    colorAge := 2;
  else
    colorAge := COLOR_AGE;
  end;
  alias a : pipe[COLOR_AGE] do
    if a.kind = Coarse then
      if a.covered then
        if a.pass & a.unflagged then
          color[a.pixel] := CoarseColor(a.frag);
          writes := writes + 1;
        end;
      end;
    end;
  end;
  alias a : pipe[colorAge] do
    if a.kind = Fine then
      if a.colorWrite then
        color[a.pixel] := FineColor(a.frag);
        writes := writes + 1;
      end;
    end;
  end;
  assert writes <= 1 "two writes to the single-port color bank in one cycle";
end;

-- A write commits at the end of the cycle in which its access is three
-- cycles old, and a read issued in R that cycle still returns the old data,
-- so the SRAM alone serves an access four or more cycles after a write.
procedure Commit();
begin
  alias a : pipe[3] do
    if a.kind = Coarse then
      if a.covered then
        sram[a.pixel].depth := a.depth;
        sram[a.pixel].stencil := a.stencil;
      end;
    end;
  end;
end;

procedure Shift(var next : Access);
begin
  for age : Age do
    if LAST_AGE - age > 0 then
      pipe[LAST_AGE - age] := pipe[LAST_AGE - age - 1];
    end;
  end;
  pipe[0] := next;

  -- drop what no later stage reads
  for age : Age do
    alias a : pipe[age] do
      if a.kind = Coarse & age > 4 then
        if !a.covered then
          ClearAccess(a);
        elsif !a.pass then
          ClearAccess(a);
        else
          undefine a.depth;
          undefine a.stencil;
          undefine a.z;
        end;
      end;
      if a.kind = Fine & age > COLOR_AGE then
        ClearAccess(a);
      end;
    end;
  end;
end;

procedure Cycle(var next : Access);
var done : boolean;
begin
  Shift(next);
  alias a : pipe[0] do
    if a.kind != None then
      a.readDepth := sram[a.pixel].depth;
      a.readStencil := sram[a.pixel].stencil;
    end;
    if a.kind = Fine & OLD_RULE = FINE_READS_AT_R then
      a.earlyRemaining := tracker[a.entry].remaining[a.pixel];
    end;
  end;
  StageT(done);
  FlagDecision();
  ColorPort();
  FlagAdvance(done);
  Commit();
end;


startstate
begin
  for age : Age do
    ClearAccess(pipe[age]);
  end;
  for k : Pixel do
    sram[k].depth := CLEAR_DEPTH;
    sram[k].stencil := false;
    color[k] := 0;
    refDepth[k] := CLEAR_DEPTH;
    refStencil[k] := false;
    refColor[k] := 0;
    refOwner[k] := FRAGMENTS;
  end;
  undefine refFlagged;
  ClearEdge(accumulate);
  ClearEdge(compare);
  ClearEdge(flag);
  for e : EntryId do
    ClearEntry(tracker[e]);
    for k : Pixel do
      toSend[e][k] := false;
    end;
  end;
  credits := CREDITS;
  idleLeft := IDLE_CYCLES;
  nextFrag := 0;
  seqPixel := 4;
  undefine seqFrag;
  undefine seqMask;
  undefine seqZ;
  undefine seqExpect;
end;


-- input: each cycle a coarse pixel of the quad in progress, a new coarse
-- fragment, a fine fragment for an owed pixel, or nothing

function NextCoarsePixel() : Access;
var a : Access;
begin
  undefine a;
  a.kind := Coarse;
  a.frag := seqFrag;
  a.pixel := seqPixel;
  a.covered := seqMask[seqPixel];
  a.unflagged := false;
  if a.covered then
    a.z := seqZ[seqPixel];
    a.expect := seqExpect[seqPixel];
  end;
  return a;
end;

rule "cycle: next pixel of the quad"
  seqPixel < 4
==>
var a : Access;
begin
  a := NextCoarsePixel();
  seqPixel := seqPixel + 1;
  if seqPixel = 4 then
    undefine seqFrag;
    undefine seqMask;
    undefine seqZ;
    undefine seqExpect;
  end;
  Cycle(a);
end;

-- An idle cycle is free when no fragment can be sent. Idle cycles that
-- the source chooses come from a small budget, which bounds the run.
function CanSend() : boolean;
begin
  return (nextFrag < FRAGMENTS & credits > 0)
    | exists e : EntryId do exists k : Pixel do toSend[e][k] end end;
end;

rule "cycle: nothing"
  seqPixel = 4 & (idleLeft > 0 | !CanSend())
==>
var a : Access;
begin
  if CanSend() then
    idleLeft := idleLeft - 1;
  end;
  ClearAccess(a);
  Cycle(a);
end;

ruleset cov : Bits; zBits : Bits do
  rule "cycle: a coarse fragment starts"
    seqPixel = 4 & nextFrag < FRAGMENTS & credits > 0
    & (cov = 15 | !FULL_COVERAGE)
    & forall k : Pixel do Bit(zBits, k) -> Bit(cov, k) end
  ==>
  var a : Access;
  begin
    credits := credits - 1;
    seqFrag := nextFrag;
    nextFrag := nextFrag + 1;
    for k : Pixel do
      seqMask[k] := Bit(cov, k);
      if Bit(zBits, k) then seqZ[k] := 1; else seqZ[k] := 0; end;
      seqExpect[k] := seqMask[k] & DepthPass(seqZ[k], refDepth[k]);
    end;
    seqPixel := 0;
    a := NextCoarsePixel();
    ReferenceCoarse(seqFrag, seqMask, seqZ);
    seqPixel := 1;
    Cycle(a);
  end;
end;

ruleset e : EntryId; k : Pixel do
  rule "cycle: a fine fragment"
    seqPixel = 4 & toSend[e][k]
  ==>
  var a : Access;
  begin
    undefine a;
    a.kind := Fine;
    a.frag := tracker[e].frag;
    a.entry := e;
    a.pixel := k;
    a.unflagged := false;
    toSend[e][k] := false;
    a.expectWrite := refOwner[k] = a.frag;
    ReferenceFine(a.frag, k);
    Cycle(a);
  end;
end;


-- checks

function Drained() : boolean;
begin
  return nextFrag = FRAGMENTS & seqPixel = 4
    & (forall age : Age do pipe[age].kind = None end)
    & !accumulate.valid & !compare.valid & !flag.valid
    & (forall e : EntryId do !tracker[e].busy end);
end;

invariant "stored depth, stencil and color equal the in-order result"
  Drained() ->
    forall k : Pixel do
      sram[k].depth = refDepth[k] & sram[k].stencil = refStencil[k] & color[k] = refColor[k]
    end;
