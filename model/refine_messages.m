-- Chickweed-ROP refinement loop: messages between source, router and slices

const
  -- 0 keeps the specified rules. Each value named below puts back one old
  -- rule, and the check that it breaks must then fail.
  OLD_RULE : 0;

  SLICES : 2;
  ENTRIES : 2;
  PIXELS : 2;
  CREDITS : 2;
  TILE_BEATS : 3;
  TILE_LIMIT : 2;
  FIFO_DEPTH : 1;
  EPOCHS : 2;
  COORDS : 3;
  WORKLOAD : 3;
  RESETS : 2;

  NO_TILE_CREDITS : 2;
  REUSE_BEFORE_RETIRE : 3;
  CONTROL_RESET_CLEARS_EPOCH : 4;
  NO_EPOCH_MESSAGE : 5;
  COARSE_WITHOUT_EPOCH : 6;
  TILE_ON_BOTH_PORTS : 7;
  TAG_WITHOUT_EPOCH : 8;
  RESETS_BACK_TO_BACK : 9;
  LIMIT_ENDED_TILES : 10;
  FULL_RESET_KEEPS_SOURCE : 11;

type
  SliceId : scalarset(SLICES);
  EntryId : scalarset(ENTRIES);
  PixelId : 0..PIXELS-1;
  PortId : scalarset(2);
  Epoch : 0..EPOCHS-1;
  Coord : 0..COORDS-1;
  PixelSet : array [PixelId] of boolean;

  BeatKind : enum { Coarse, Fine };

  -- live is a ghost bit: the cluster still holds what the beat belongs to
  Beat : record
    valid : boolean;
    kind : BeatKind;
    epoch : Epoch;
    live : boolean;
    tile : Coord;
    last : boolean;
    slice : SliceId;
    entry : EntryId;
    pixel : PixelId;
  end;

  TileState : enum { Idle, Open, Closed };

  SourceTile : record
    state : TileState;
    live : boolean;
    port : PortId;
    sent : 0..TILE_BEATS;
    credits : 0..CREDITS;
  end;

  Owed : record
    valid : boolean;
    live : boolean;
    pixels : PixelSet;
  end;

  EntryState : enum { Free, Requested, Issued };

  Entry : record
    state : EntryState;
    owed : PixelSet;
  end;

  TableEntry : record
    state : TileState;
    tile : Coord;
    port : PortId;
  end;

  Slice : record
    state : TileState;
    tile : Coord;
    beats : 0..TILE_BEATS;
    count : 0..FIFO_DEPTH;
    fifo : array [0..FIFO_DEPTH-1] of Beat;
    credits : 0..FIFO_DEPTH;
    entry : array [EntryId] of Entry;
    creditReturn : 0..TILE_BEATS;
    retire : boolean;
    retireTile : Coord;
  end;

var
  -- cluster
  epoch : Epoch;
  newEpochPending : boolean;
  announced : boolean;
  portsOpen : boolean;
  table : array [SliceId] of TableEntry;
  slice : array [SliceId] of Slice;

  -- fragment ports: the beat that the source presents
  port : array [PortId] of Beat;

  -- source
  srcView : Epoch;
  srcNext : 0..WORKLOAD;
  srcTile : array [Coord] of SourceTile;
  srcOwed : array [SliceId] of array [EntryId] of Owed;

  -- ghost: the source knows the cluster's current epoch
  srcSynced : boolean;

  -- environment
  resetsLeft : 0..RESETS;


-- helpers

procedure ClearBeat(var b : Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearSourceTile(var t : SourceTile);
begin
  undefine t;
  t.state := Idle;
end;

procedure ClearOwed(var o : Owed);
begin
  undefine o;
  o.valid := false;
end;

procedure ClearEntry(var e : Entry);
begin
  undefine e;
  e.state := Free;
end;

procedure ClearTable(var t : TableEntry);
begin
  undefine t;
  t.state := Idle;
end;

procedure ClearSlice(var s : Slice);
begin
  undefine s;
  s.state := Idle;
  s.count := 0;
  for i : 0..FIFO_DEPTH-1 do
    ClearBeat(s.fifo[i]);
  end;
  s.credits := FIFO_DEPTH;
  for e : EntryId do
    ClearEntry(s.entry[e]);
  end;
  s.creditReturn := 0;
  s.retire := false;
end;

function NextEpoch(e : Epoch) : Epoch;
begin
  if e = EPOCHS - 1 then
    return 0;
  end;
  return e + 1;
end;

-- The workload draws tiles 0, 1, 0, so the third reuses the first's
-- coordinates. Where the old tile limit is put back it draws 0, 1, 2.
function WorkloadCoord(n : 0..WORKLOAD) : Coord;
begin
  if OLD_RULE = LIMIT_ENDED_TILES then
    return n;
  end;
  return n % 2;
end;

function Unretired() : 0..COORDS;
var n : 0..COORDS;
begin
  n := 0;
  for c : Coord do
    if srcTile[c].state = Open | (srcTile[c].state = Closed & OLD_RULE != LIMIT_ENDED_TILES) then
      n := n + 1;
    end;
  end;
  return n;
end;

function InTable(c : Coord) : boolean;
begin
  return exists s : SliceId do table[s].state != Idle & table[s].tile = c end;
end;

function SliceFree(s : SliceId) : boolean;
begin
  return table[s].state = Idle & slice[s].state = Idle;
end;

function EpochChecked(b : Beat) : boolean;
begin
  if b.kind = Coarse then
    return OLD_RULE != NO_EPOCH_MESSAGE & OLD_RULE != COARSE_WITHOUT_EPOCH;
  end;
  return OLD_RULE != TAG_WITHOUT_EPOCH;
end;

function Stale(b : Beat) : boolean;
begin
  return EpochChecked(b) & b.epoch != epoch;
end;

function StaleAtPort() : boolean;
begin
  return exists p : PortId do port[p].valid & port[p].epoch != epoch end;
end;

function AnyPixel(set : PixelSet) : boolean;
begin
  return exists x : PixelId do set[x] end;
end;

procedure ResetCluster(nextEpoch : Epoch);
begin
  for s : SliceId do
    ClearTable(table[s]);
    ClearSlice(slice[s]);
  end;
  epoch := nextEpoch;
  newEpochPending := OLD_RULE != NO_EPOCH_MESSAGE;
  announced := false;
  portsOpen := false;

  -- ghost: nothing outside the cluster belongs to it any more
  srcSynced := false;
  for c : Coord do
    if srcTile[c].state != Idle then
      srcTile[c].live := false;
    end;
  end;
  for p : PortId do
    if port[p].valid then
      port[p].live := false;
    end;
  end;
  for s : SliceId do
    for e : EntryId do
      if srcOwed[s][e].valid then
        srcOwed[s][e].live := false;
      end;
    end;
  end;
end;

procedure ResetSource();
begin
  for p : PortId do
    ClearBeat(port[p]);
  end;
  for c : Coord do
    ClearSourceTile(srcTile[c]);
  end;
  for s : SliceId do
    for e : EntryId do
      ClearOwed(srcOwed[s][e]);
    end;
  end;
  srcView := 0;
  srcSynced := true;
end;


startstate "after both resets"
begin
  srcNext := 0;
  resetsLeft := RESETS;
  ResetSource();
  ResetCluster(0);
  srcSynced := true;
end;


-- source: tiles and coarse beats

ruleset p : PortId do
  rule "source opens a tile"
    srcNext < WORKLOAD
    & (srcTile[WorkloadCoord(srcNext)].state = Idle
       | (OLD_RULE = REUSE_BEFORE_RETIRE & srcTile[WorkloadCoord(srcNext)].state = Closed))
    & (Unretired() < TILE_LIMIT | srcTile[WorkloadCoord(srcNext)].state = Closed)
  ==>
  begin
    alias t : srcTile[WorkloadCoord(srcNext)] do
      if t.state = Idle then
        t.live := srcSynced;
        t.credits := CREDITS;
      end;
      t.state := Open;
      t.port := p;
      t.sent := 0;
    end;
    srcNext := srcNext + 1;
  end;
end;

ruleset c : Coord; p : PortId do
  rule "source sends a coarse beat"
    srcTile[c].state = Open
    & (p = srcTile[c].port | OLD_RULE = TILE_ON_BOTH_PORTS)
    & (srcTile[c].credits > 0 | OLD_RULE = NO_TILE_CREDITS)
    & !port[p].valid
  ==>
  begin
    alias t : srcTile[c]; b : port[p] do
      b.valid := true;
      b.kind := Coarse;
      b.epoch := srcView;
      b.live := t.live;
      b.tile := c;
      b.last := t.sent + 1 = TILE_BEATS;
      t.sent := t.sent + 1;
      if OLD_RULE != NO_TILE_CREDITS then
        t.credits := t.credits - 1;
      end;
      if b.last then
        t.state := Closed;
        undefine t.port;
        undefine t.sent;
      end;
    end;
  end;
end;


-- source: fine fragments, one per owed pixel, on either port

ruleset s : SliceId; e : EntryId; x : PixelId; p : PortId do
  rule "source sends a fine fragment"
    srcOwed[s][e].valid & srcOwed[s][e].pixels[x] & !port[p].valid
  ==>
  begin
    alias o : srcOwed[s][e]; b : port[p] do
      cover "fine fragments of one request on both ports"
        exists q : PortId do
          port[q].valid & port[q].kind = Fine & port[q].slice = s & port[q].entry = e
        end;
      b.valid := true;
      b.kind := Fine;
      b.epoch := srcView;
      b.live := o.live;
      b.slice := s;
      b.entry := e;
      b.pixel := x;
      o.pixels[x] := false;
      if !AnyPixel(o.pixels) then
        ClearOwed(o);
      end;
    end;
  end;
end;


-- source: messages on req_*

rule "source takes the new-epoch message"
  newEpochPending
==>
begin
  if srcView != epoch then
    for c : Coord do
      ClearSourceTile(srcTile[c]);
    end;
    for s : SliceId do
      for e : EntryId do
        ClearOwed(srcOwed[s][e]);
      end;
    end;
  end;
  srcView := epoch;
  newEpochPending := false;
  announced := true;
  srcSynced := true;
end;

ruleset s : SliceId; e : EntryId do
  rule "source takes a refinement request"
    !newEpochPending & slice[s].entry[e].state = Requested
  ==>
  begin
    assert srcView = epoch "request of another epoch";
    assert !srcOwed[s][e].valid "request for a tag that is still owed";
    srcOwed[s][e].valid := true;
    srcOwed[s][e].live := true;
    srcOwed[s][e].pixels := slice[s].entry[e].owed;
    slice[s].entry[e].state := Issued;
  end;
end;

ruleset s : SliceId do
  rule "source takes a credit return"
    !newEpochPending & slice[s].creditReturn > 0
  ==>
  begin
    alias t : srcTile[slice[s].tile] do
      assert srcView = epoch "credit return of another epoch";
      assert t.state != Idle "credit return for a tile that the source does not hold";
      if OLD_RULE != NO_TILE_CREDITS then
        assert t.credits + slice[s].creditReturn <= CREDITS "more credits returned than spent";
        t.credits := t.credits + slice[s].creditReturn;
      end;
    end;
    slice[s].creditReturn := 0;
  end;

  rule "source takes a tile-retired message"
    !newEpochPending & slice[s].retire
  ==>
  begin
    assert srcView = epoch "tile-retired of another epoch";
    assert srcTile[slice[s].retireTile].state = Closed "tile-retired for a tile that is not closed";
    ClearSourceTile(srcTile[slice[s].retireTile]);
    slice[s].retire := false;
    undefine slice[s].retireTile;
  end;
end;


-- router

-- Under the specified rules the epoch filter is exact, so the router must
-- never accept a beat of discarded state. The old rules are judged by what
-- such a beat does further on, so this check is off for them.
procedure Forward(p : PortId; s : SliceId);
begin
  alias b : port[p]; sl : slice[s] do
    assert b.live | OLD_RULE != 0 "a beat of discarded state was accepted";
    if b.kind = Coarse & b.last then
      table[s].state := Closed;
    end;
    sl.fifo[sl.count] := b;
    sl.count := sl.count + 1;
    sl.credits := sl.credits - 1;
    ClearBeat(b);
  end;
end;

ruleset p : PortId do
  rule "router discards a beat of an old epoch"
    portsOpen & port[p].valid & Stale(port[p])
  ==>
  begin
    assert !port[p].live "a beat that the cluster still expects was discarded as stale";
    cover "fine fragment of an old epoch discarded" port[p].kind = Fine;
    cover "coarse beat of an old epoch discarded" port[p].kind = Coarse;
    ClearBeat(port[p]);
  end;

  rule "router discards a fine fragment for a slice with no tile"
    portsOpen & port[p].valid & !Stale(port[p]) & port[p].kind = Fine
    & table[port[p].slice].state = Idle
  ==>
  begin
    assert !port[p].live "fine fragment of a live request found its slice without a tile";
    ClearBeat(port[p]);
  end;

  rule "router discards a coarse beat of a closed tile"
    portsOpen & port[p].valid & !Stale(port[p]) & port[p].kind = Coarse
    & OLD_RULE != REUSE_BEFORE_RETIRE
    & exists s : SliceId do table[s].state = Closed & table[s].tile = port[p].tile end
  ==>
  begin
    assert false "coarse beat discarded under source rule 3";
    ClearBeat(port[p]);
  end;
end;

ruleset p : PortId; s : SliceId do
  rule "router forwards a fine fragment"
    portsOpen & port[p].valid & !Stale(port[p]) & port[p].kind = Fine
    & port[p].slice = s & table[s].state != Idle & slice[s].credits > 0
  ==>
  begin
    cover "fine fragment on the other port than its tile" table[s].port != p;
    Forward(p, s);
  end;

  rule "router forwards a coarse beat of an open tile"
    portsOpen & port[p].valid & !Stale(port[p]) & port[p].kind = Coarse
    & (table[s].state = Open | (table[s].state = Closed & OLD_RULE = REUSE_BEFORE_RETIRE))
    & table[s].tile = port[p].tile
    & slice[s].credits > 0
  ==>
  begin
    Forward(p, s);
  end;

  rule "router opens a tile in a free slice"
    portsOpen & port[p].valid & !Stale(port[p]) & port[p].kind = Coarse
    & !InTable(port[p].tile) & SliceFree(s) & slice[s].credits > 0
  ==>
  begin
    cover "new tile in a slice whose tile-retired message is pending" slice[s].retire;
    cover "tile coordinates reused after retire" srcNext = WORKLOAD;
    table[s].state := Open;
    table[s].tile := port[p].tile;
    table[s].port := p;
    Forward(p, s);
  end;
end;


-- slice: input FIFO, tile, tracker

procedure PopFifo(var sl : Slice);
begin
  for i : 0..FIFO_DEPTH-1 do
    if i + 1 < FIFO_DEPTH then
      sl.fifo[i] := sl.fifo[i + 1];
    end;
  end;
  ClearBeat(sl.fifo[FIFO_DEPTH - 1]);
  sl.count := sl.count - 1;
  sl.credits := sl.credits + 1;
end;

procedure TakeCoarse(var sl : Slice);
var b : Beat;
begin
  b := sl.fifo[0];
  PopFifo(sl);
  assert sl.state != Closed "coarse beat after the tile's end of tile";
  if sl.state = Idle then
    sl.state := Open;
    sl.tile := b.tile;
    sl.beats := 0;
  end;
  assert sl.tile = b.tile "coarse beat of another tile";
  assert sl.beats < TILE_BEATS "more coarse beats than the tile has";
  sl.beats := sl.beats + 1;
  if b.last then
    assert sl.beats = TILE_BEATS "end of tile before all the tile's beats";
    sl.state := Closed;
  end;
end;

ruleset s : SliceId do
  rule "slice finds a coarse fragment unflagged"
    slice[s].count > 0 & slice[s].fifo[0].kind = Coarse
  ==>
  begin
    TakeCoarse(slice[s]);
    slice[s].creditReturn := slice[s].creditReturn + 1;
  end;

  rule "slice flags a coarse fragment with the tracker full"
    slice[s].count > 0 & slice[s].fifo[0].kind = Coarse
    & forall e : EntryId do slice[s].entry[e].state != Free end
  ==>
  begin
    assert false "flag dropped with the tracker full";
  end;
end;

ruleset s : SliceId; e : EntryId do
  rule "slice flags a coarse fragment"
    slice[s].count > 0 & slice[s].fifo[0].kind = Coarse & slice[s].entry[e].state = Free
  ==>
  begin
    TakeCoarse(slice[s]);
    slice[s].entry[e].state := Requested;
    for x : PixelId do
      slice[s].entry[e].owed[x] := true;
    end;
    cover "flag takes the last free entry"
      forall f : EntryId do slice[s].entry[f].state != Free end;
  end;
end;

ruleset s : SliceId do
  rule "slice takes a fine fragment"
    slice[s].count > 0 & slice[s].fifo[0].kind = Fine
  ==>
  var b : Beat;
  begin
    alias sl : slice[s] do
      b := sl.fifo[0];
      PopFifo(sl);
      alias en : sl.entry[b.entry] do
        if b.live then
          assert en.state = Issued "fine fragment for an entry with no request out";
          assert en.owed[b.pixel] "fine fragment for a pixel already settled";
          en.owed[b.pixel] := false;
          if !AnyPixel(en.owed) then
            ClearEntry(en);
            sl.creditReturn := sl.creditReturn + 1;
          end;
        else
          -- a fine fragment whose request a core reset discarded: harmless
          -- where the slice discards it, an alias where it matches
          assert en.state = Free | !en.owed[b.pixel] "fine fragment matched a reused tag";
        end;
      end;
    end;
  end;

  -- One retire slot per slice: a second flush waits until the source has
  -- taken the first tile-retired message.
  rule "slice flushes and resolves its tile"
    slice[s].state = Closed & !slice[s].retire
    & forall e : EntryId do slice[s].entry[e].state = Free end
  ==>
  begin
    alias sl : slice[s] do
      assert sl.count = 0 "beats behind a tile whose refinements are complete";
      assert table[s].state = Closed "flush of a tile that the router has not closed";
      sl.retire := true;
      sl.retireTile := sl.tile;
      sl.state := Idle;
      undefine sl.tile;
      undefine sl.beats;
      sl.creditReturn := 0;
      ClearTable(table[s]);
    end;
  end;
end;


-- resets and port opening

rule "fragment ports open after the configuration rewrite"
  !portsOpen
==>
begin
  portsOpen := true;
end;

-- A core reset starts only once the last one is absorbed: the source has
-- taken its new-epoch message and no beat of an older epoch waits at a port.
rule "core reset"
  resetsLeft > 0
  & (OLD_RULE = RESETS_BACK_TO_BACK
     | (portsOpen & (announced | OLD_RULE = NO_EPOCH_MESSAGE) & !StaleAtPort()))
==>
begin
  cover "core reset with a refinement owed"
    exists s : SliceId do exists e : EntryId do srcOwed[s][e].valid end end;
  cover "core reset while a tile waits for its refinements"
    exists s : SliceId do
      slice[s].state = Closed & exists e : EntryId do slice[s].entry[e].state != Free end
    end;
  cover "core reset with a beat waiting at a port"
    exists p : PortId do port[p].valid end;
  cover "core reset wraps the epoch" NextEpoch(epoch) = 0;
  resetsLeft := resetsLeft - 1;
  ResetCluster(NextEpoch(epoch));
end;

-- A control reset alone leaves everything that the model holds, but it
-- takes a reset from the budget, so that it is not a step that can repeat.
rule "control reset alone"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  if OLD_RULE = CONTROL_RESET_CLEARS_EPOCH then
    epoch := 0;
  end;
end;

-- Both resets together reset the whole GPU, the source included.
rule "core and control reset together"
  resetsLeft > 0
==>
begin
  cover "both resets in mid-tile" exists s : SliceId do slice[s].state = Open end;
  resetsLeft := resetsLeft - 1;
  ResetCluster(0);
  if OLD_RULE != FULL_RESET_KEEPS_SOURCE then
    ResetSource();
  end;
end;


-- checks

invariant "slice credits conserved"
  forall s : SliceId do slice[s].credits + slice[s].count = FIFO_DEPTH end;

function CreditsOut(c : Coord) : 0..TILE_BEATS * 4;
var n : 0..TILE_BEATS * 4;
begin
  n := 0;
  for p : PortId do
    if port[p].valid then
      if port[p].kind = Coarse & port[p].tile = c & port[p].epoch = epoch then
        n := n + 1;
      end;
    end;
  end;
  for s : SliceId do
    if table[s].state != Idle & table[s].tile = c then
      for i : 0..FIFO_DEPTH-1 do
        if i < slice[s].count then
          if slice[s].fifo[i].kind = Coarse then
            n := n + 1;
          end;
        end;
      end;
      for e : EntryId do
        if slice[s].entry[e].state != Free then
          n := n + 1;
        end;
      end;
      n := n + slice[s].creditReturn;
    end;
  end;
  return n;
end;

invariant "tile credits conserved"
  OLD_RULE = NO_TILE_CREDITS
  | newEpochPending | srcView != epoch
  | forall c : Coord do
      srcTile[c].state = Idle
      | (exists s : SliceId do slice[s].retire & slice[s].retireTile = c end)
      | srcTile[c].credits + CreditsOut(c) = CREDITS
    end;

invariant "a new tile always finds a free slice"
  forall p : PortId do
    !(port[p].valid & port[p].kind = Coarse & !Stale(port[p])
      & !InTable(port[p].tile) & !exists s : SliceId do SliceFree(s) end)
  end;

invariant "one tile per slice"
  forall s : SliceId do
    slice[s].state = Idle | (table[s].state != Idle & table[s].tile = slice[s].tile)
  end;

function Quiet() : boolean;
begin
  return srcNext = WORKLOAD & !newEpochPending
    & (forall c : Coord do srcTile[c].state = Idle end)
    & (forall p : PortId do !port[p].valid end)
    & (forall s : SliceId do
         slice[s].state = Idle & table[s].state = Idle & slice[s].count = 0
         & slice[s].creditReturn = 0 & !slice[s].retire
         & (forall e : EntryId do slice[s].entry[e].state = Free & !srcOwed[s][e].valid end)
       end);
end;

cover "source waits for a credit"
  exists c : Coord do srcTile[c].state = Open & srcTile[c].credits = 0 end;

-- The state graph has no cycle, so a state with no rule left that is not
-- quiet is a deadlock, which the verifier reports as such.
rule "quiet"
  Quiet()
==>
begin
end;
