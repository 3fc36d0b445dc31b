-- Zone and map-page rules of one cache set, as messages between host, slice, back end and read path

const
  -- The set run has two zones of one set in a single life. The lives run has
  -- one zone with three pages through every generation value.
  LIVES_RUN: false;

  -- review fixes, each can be switched off to see its failure
  FULL_GENERATION: true;
  STORE_REPLACE: true;
  REFUSED_RECORD: true;
  FLUSH_ACK: true;

  -- Release 1.1 record, kept over an append that takes no new page and handed
  -- on to the zones refused for it. Off gives release 1.0.
  FAIR_HANDOVER: true;

  -- a command that can never be admitted (status 1) passes the record on;
  -- off keeps the record with a zone whose host may send nothing else
  OVERCAP_RELEASE: true;

  -- a zone that becomes full, or is answered zone full, lets go of the record
  -- and its flag; off keeps them over an append that fills the zone without
  -- a new page, and over status 2
  FULL_RELEASE: true;

  -- handover to the next waiting zone after the recorded one, off meaning
  -- the waiting zone first in set order
  CYCLIC_HANDOVER: true;

  -- a page is pinned only while its zone has blocks in flight
  PIN_IN_FLIGHT_ONLY: true;

  -- internal check of cached extents, off when a trace that ends at a port is wanted
  CHECK_BASES: true;

  -- lines, flush path and back end store, which the reservation rules never read
  MAP_CACHE: true;

  -- bounded wait also for a zone refused because another zone is recorded
  CHECK_BYSTANDER: false;

  -- ZONE_CAP written between commands, to the end of the first page and back,
  -- so that an append can fill a zone without taking a new page
  CAPACITY_WRITE: false;

  -- sizes
  ZONES: (LIVES_RUN ? 1 : 2);
  WINDOW_BLOCKS: 4;
  EXTENT_BLOCKS: 2;
  PAGE_EXTENTS: 2;
  PAGE_BLOCKS: 4;
  ZONE_PAGES: (LIVES_RUN ? 3 : 2);
  ZONE_CAP: ZONE_PAGES * PAGE_BLOCKS;
  LOW_CAPACITY: PAGE_BLOCKS;
  ZONE_GROUPS: ZONE_PAGES * PAGE_EXTENTS;
  WAYS: 2;
  RESERVATION_LIMIT: 2;
  QUEUE_DEPTH: 2;
  MAX_BLOCKS: 2;
  NO_VICTIM: 3;

  -- full generation 2 bits, page header 1 bit
  GENERATIONS: 4;
  HEADER_GENERATIONS: 2;

  -- Lives of the zone in the lives run. A fill can wait across all of them,
  -- so the generation advances it sees are bounded by ZONE_LIVES - 1.
  ZONE_LIVES: GENERATIONS;
  LIVES: (LIVES_RUN ? ZONE_LIVES : 1);

type
  Zone: scalarset(ZONES);
  Block: 0..ZONE_CAP-1;
  Pointer: 0..ZONE_CAP;
  PageIndex: 0..ZONE_PAGES-1;
  ExtentIndex: 0..PAGE_EXTENTS-1;
  GroupIndex: 0..ZONE_GROUPS-1;
  Epoch: 0..LIVES-1;
  Way: scalarset(WAYS);
  QueueIndex: 0..QUEUE_DEPTH-1;
  PageCount: 0..RESERVATION_LIMIT;
  LapBit: 0..1;

  ZoneStateKind: enum { Empty, Open, Full };
  EntryState: enum { Free, Queued, Sent, Stored };
  Status: enum { Ok, OverCapacity, ZoneFull, WindowFull };
  Outcome: enum { Mapped, InFlight, Unwritten, Miss, Retry };

  -- The epoch counts the zone's lives and stands for the physical base. The
  -- hardware generation is the epoch modulo GENERATIONS.
  Extent: record
    valid: boolean;
    epoch: Epoch;
  end;
  Extents: array[ExtentIndex] of Extent;

  ZoneWord: record
    state: ZoneStateKind;
    wp: Pointer;
    dp: Pointer;
    epoch: Epoch;
    window: array[0..WINDOW_BLOCKS-1] of LapBit;
  end;

  Line: record
    valid: boolean;
    zone: Zone;
    page: PageIndex;
    dirty: boolean;
    extent: Extents;
  end;

  MapPage: record
    valid: boolean;
    zone: Zone;
    page: PageIndex;
    epoch: Epoch;
    extent: Extents;
  end;

  QueueEntry: record
    state: EntryState;
    map: MapPage;
  end;

  StoredPage: record
    valid: boolean;
    epoch: Epoch;
    extent: Extents;
  end;

  -- The pages another zone had in flight at the refusal are complete once
  -- its dp reaches its until value or the zone is idle. Then until is 0.
  Refusal: record
    valid: boolean;
    zone: Zone;
    until: array[Zone] of Pointer;
    -- the recorded zone has had a command answered over capacity since it
    -- was recorded, so the host may never send it one that can be admitted
    overcap: boolean;
  end;

  -- A zone refused for the record of another, and how often the record has
  -- since left a zone without going to it (a cleared record counts too)
  Bystander: record
    valid: boolean;
    passes: 0..ZONES-1;
  end;

var
  -- slice
  zone: array[Zone] of ZoneWord;
  line: array[Way] of Line;
  reserved: PageCount;
  refused: Refusal;
  waiting: array[Zone] of boolean;
  capacity: Pointer;
  bystander: array[Zone] of Bystander;
  queue: array[QueueIndex] of QueueEntry;

  -- merger, used only without the flush acknowledgement
  transit: array[QueueIndex] of MapPage;

  -- back end
  programmed: array[Zone] of array[Block] of boolean;
  store: array[Zone] of array[PageIndex] of StoredPage;

  -- read path
  fill: MapPage;

  -- zone's place in its set, fixed at the start
  place: array[Zone] of 0..ZONES-1;

-- zone, page and cache functions

function pages(dp: Pointer; wp: Pointer): 0..ZONE_PAGES;
begin
  if dp = wp then
    return 0;
  end;
  return (wp - 1) / PAGE_BLOCKS - dp / PAGE_BLOCKS + 1;
end;

function lap(b: Block): LapBit;
begin
  return (b / WINDOW_BLOCKS) % 2;
end;

function persisted(z: Zone; b: Block): boolean;
begin
  return zone[z].window[b % WINDOW_BLOCKS] = lap(b);
end;

-- header bits of a page, and the full generation carried by every extent
function headerMatch(a: Epoch; b: Epoch): boolean;
begin
  return a % HEADER_GENERATIONS = b % HEADER_GENERATIONS;
end;

function fullMatch(a: Epoch; b: Epoch): boolean;
begin
  return a % GENERATIONS = b % GENERATIONS;
end;

-- Without the full generation the extents carry none, and the back end and
-- the fill go by the page header alone.
function pageMatch(a: Epoch; b: Epoch): boolean;
begin
  if FULL_GENERATION then
    return fullMatch(a, b);
  end;
  return headerMatch(a, b);
end;

function hasExtent(x: Extents): boolean;
begin
  return exists e: ExtentIndex do x[e].valid end;
end;

function pinned(w: Way): boolean;
var start: Pointer;
    dp: Pointer;
    wp: Pointer;
begin
  if !line[w].valid then
    return false;
  end;
  start := line[w].page * PAGE_BLOCKS;
  dp := zone[line[w].zone].dp;
  wp := zone[line[w].zone].wp;
  return (dp < wp | !PIN_IN_FLIGHT_ONLY)
       & start < wp & start + PAGE_BLOCKS > dp & hasExtent(line[w].extent);
end;

function holds(w: Way; z: Zone; p: PageIndex): boolean;
begin
  return line[w].valid & line[w].zone = z & line[w].page = p;
end;

function resident(z: Zone; p: PageIndex): boolean;
begin
  return exists w: Way do holds(w, z, p) end;
end;

-- victim classes in order: invalid, clean unpinned, dirty unpinned, none
function victimClass(w: Way): 0..NO_VICTIM;
begin
  if !line[w].valid then
    return 0;
  elsif pinned(w) then
    return NO_VICTIM;
  elsif !line[w].dirty then
    return 1;
  end;
  return 2;
end;

function bestClass(): 0..NO_VICTIM;
var best: 0..NO_VICTIM;
begin
  best := NO_VICTIM;
  for w: Way do
    if victimClass(w) < best then
      best := victimClass(w);
    end;
  end;
  return best;
end;

-- The way a completion or fill of page p works on: the line of the page,
-- else any way of the best victim class. LRU order picks one of these, so
-- the model covers every order.
function serves(v: Way; z: Zone; p: PageIndex): boolean;
begin
  if resident(z, p) then
    return holds(v, z, p);
  end;
  return bestClass() = NO_VICTIM | victimClass(v) = bestClass();
end;

function freeEntries(): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for q: QueueIndex do
    if queue[q].state = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

function inQueue(z: Zone; p: PageIndex): boolean;
begin
  return exists q: QueueIndex do
    queue[q].state != Free & queue[q].map.zone = z & queue[q].map.page = p
  end;
end;

function totalPages(): 0..RESERVATION_LIMIT * 2;
var count: 0..RESERVATION_LIMIT * 2;
begin
  count := 0;
  for z: Zone do
    count := count + pages(zone[z].dp, zone[z].wp);
  end;
  return count;
end;

-- extent e of a map page is present and of the zone's current life
function current(m: MapPage; e: ExtentIndex): boolean;
begin
  return m.valid & m.extent[e].valid & m.extent[e].epoch = zone[m.zone].epoch;
end;

-- persisted extent still held by the cache, flush path or back end
function held(z: Zone; g: GroupIndex): boolean;
var p: PageIndex;
    e: ExtentIndex;
    now: Epoch;
begin
  p := g / PAGE_EXTENTS;
  e := g % PAGE_EXTENTS;
  now := zone[z].epoch;
  for w: Way do
    if line[w].valid & line[w].zone = z & line[w].page = p
       & line[w].extent[e].valid & line[w].extent[e].epoch = now then
      return true;
    end;
  end;
  for q: QueueIndex do
    if queue[q].state != Free & queue[q].map.zone = z & queue[q].map.page = p
       & queue[q].map.epoch = now & current(queue[q].map, e) then
      return true;
    end;
    if transit[q].valid & transit[q].zone = z & transit[q].page = p
       & transit[q].epoch = now & current(transit[q], e) then
      return true;
    end;
  end;
  return store[z][p].valid & store[z][p].epoch = now
       & store[z][p].extent[e].valid & store[z][p].extent[e].epoch = now;
end;

-- lookup answer of the slice
function lookup(z: Zone; b: Block): Outcome;
var p: PageIndex;
    e: ExtentIndex;
begin
  p := b / PAGE_BLOCKS;
  e := (b / EXTENT_BLOCKS) % PAGE_EXTENTS;
  if b >= zone[z].wp then
    return Unwritten;
  elsif b >= zone[z].dp then
    return InFlight;
  elsif exists w: Way do holds(w, z, p) & line[w].extent[e].valid end then
    return Mapped;
  elsif inQueue(z, p) then
    return Retry;
  end;
  return Miss;
end;

-- lookups below dp: mapped to the current life, or a miss the back end can serve
function mappedCorrect(z: Zone; g: GroupIndex): boolean;
var p: PageIndex;
    e: ExtentIndex;
begin
  p := g / PAGE_EXTENTS;
  e := g % PAGE_EXTENTS;
  return lookup(z, g * EXTENT_BLOCKS) = Mapped ->
    forall w: Way do
      holds(w, z, p) & line[w].extent[e].valid -> line[w].extent[e].epoch = zone[z].epoch
    end;
end;

function missCorrect(z: Zone; g: GroupIndex): boolean;
var p: PageIndex;
    e: ExtentIndex;
    now: Epoch;
begin
  p := g / PAGE_EXTENTS;
  e := g % PAGE_EXTENTS;
  now := zone[z].epoch;
  return lookup(z, g * EXTENT_BLOCKS) = Miss ->
    store[z][p].valid & store[z][p].epoch = now
    & store[z][p].extent[e].valid & store[z][p].extent[e].epoch = now;
end;

procedure clearLine(var l: Line);
begin
  l.valid := false;
  l.dirty := false;
  undefine l.zone;
  undefine l.page;
  undefine l.extent;
end;

procedure clearPage(var m: MapPage);
begin
  m.valid := false;
  undefine m.zone;
  undefine m.page;
  undefine m.epoch;
  undefine m.extent;
end;

procedure clearEntry(var q: QueueEntry);
begin
  q.state := Free;
  clearPage(q.map);
end;

procedure popQueue();
begin
  for q: 0..QUEUE_DEPTH-2 do
    queue[q] := queue[q + 1];
  end;
  clearEntry(queue[QUEUE_DEPTH - 1]);
end;

-- flush capture, only for pages with no persisted block at or above dp
procedure push(w: Way);
var z: Zone;
    p: PageIndex;
    slot: 0..QUEUE_DEPTH;
begin
  z := line[w].zone;
  p := line[w].page;
  assert forall i: 0..PAGE_BLOCKS-1 do
    programmed[z][p * PAGE_BLOCKS + i] -> p * PAGE_BLOCKS + i < zone[z].dp
  end "page flushed with a persisted block at or above dp";

  slot := QUEUE_DEPTH;
  for q: QueueIndex do
    if slot = QUEUE_DEPTH & queue[q].state = Free then
      slot := q;
    end;
  end;
  assert slot < QUEUE_DEPTH "flush queue overflow";

  queue[slot].state := Queued;
  queue[slot].map.valid := true;
  queue[slot].map.zone := z;
  queue[slot].map.page := p;
  queue[slot].map.epoch := zone[z].epoch;
  queue[slot].map.extent := line[w].extent;
  line[w].dirty := false;
end;

-- back end store: merge under mask within a generation, replace across
procedure storePage(m: MapPage);
begin
  alias s: store[m.zone][m.page] do
    if s.valid & (pageMatch(s.epoch, m.epoch) | !STORE_REPLACE) then
      for e: ExtentIndex do
        if m.extent[e].valid then
          s.extent[e] := m.extent[e];
        end;
      end;
    else
      s.valid := true;
      s.extent := m.extent;
    end;
    s.epoch := m.epoch;
  end;
end;

procedure clearBystander(z: Zone);
begin
  bystander[z].valid := false;
  undefine bystander[z].passes;
end;

procedure clearRefusal();
begin
  refused.valid := false;
  undefine refused.zone;
  undefine refused.until;
  undefine refused.overcap;
end;

-- pages of zone y held at the refusal are complete once y is idle or dp has passed them
procedure settle(y: Zone);
begin
  if refused.valid & y != refused.zone then
    if zone[y].dp = zone[y].wp | zone[y].dp >= refused.until[y] then
      refused.until[y] := 0;
    end;
  end;
end;

function settled(): boolean;
begin
  return forall y: Zone do refused.until[y] = 0 end;
end;

procedure recordRefusal(z: Zone);
begin
  clearBystander(z);
  refused.valid := true;
  refused.zone := z;
  refused.overcap := false;
  for y: Zone do
    if y != z & pages(zone[y].dp, zone[y].wp) > 0 then
      refused.until[y] := ((zone[y].wp - 1) / PAGE_BLOCKS + 1) * PAGE_BLOCKS;
    else
      refused.until[y] := 0;
    end;
  end;
end;

-- places after r, or from the first place of the set
function distance(r: Zone; y: Zone): 0..ZONES-1;
begin
  if CYCLIC_HANDOVER then
    return (place[y] + ZONES - place[r]) % ZONES;
  end;
  return place[y];
end;

-- The record leaves zone r for the first waiting zone after r in set order,
-- or clears when none waits. Every other waiting zone is passed by once more.
procedure releaseRecord(r: Zone);
var nearest: 0..ZONES;
    next: Zone;
begin
  nearest := ZONES;
  for y: Zone do
    if waiting[y] & distance(r, y) < nearest then
      nearest := distance(r, y);
      next := y;
    end;
  end;

  for y: Zone do
    if bystander[y].valid & bystander[y].passes < ZONES - 1 then
      if nearest = ZONES then
        bystander[y].passes := bystander[y].passes + 1;
      elsif y != next then
        bystander[y].passes := bystander[y].passes + 1;
      end;
    end;
  end;

  if FAIR_HANDOVER & nearest < ZONES then
    waiting[next] := false;
    recordRefusal(next);
  else
    clearRefusal();
  end;
end;

procedure emptyZone(z: Zone);
begin
  zone[z].state := Empty;
  zone[z].wp := 0;
  zone[z].dp := 0;
  for i: 0..WINDOW_BLOCKS-1 do
    zone[z].window[i] := 1;
  end;
  for b: Block do
    programmed[z][b] := false;
  end;
end;

-- append admission
procedure admit(z: Zone; n: 1..MAX_BLOCKS);
var status: Status;
    need: 0..ZONE_PAGES;
begin
  alias word: zone[z] do
    need := 0;
    if word.state = Full then
      status := ZoneFull;
    elsif word.wp + n > capacity then
      status := OverCapacity;
    elsif word.wp + n - word.dp > WINDOW_BLOCKS then
      status := WindowFull;
    else
      need := pages(word.dp, word.wp + n) - pages(word.dp, word.wp);
      if REFUSED_RECORD & need > 0 & refused.valid & refused.zone != z then
        status := WindowFull;
        assert !refused.overcap
          "no zone refused for the record of a zone answered over capacity";
        assert zone[refused.zone].state != Full
          "no zone refused for the record of a full zone";
        assert !(bystander[z].valid & bystander[z].passes = ZONES - 1)
          "zone refused for another zone's record is recorded within ZONES-1 handovers";
        if FAIR_HANDOVER then
          waiting[z] := true;
        end;
        if CHECK_BYSTANDER & !bystander[z].valid then
          bystander[z].valid := true;
          bystander[z].passes := 0;
        end;
      elsif reserved + need > RESERVATION_LIMIT then
        status := WindowFull;
        assert need <= RESERVATION_LIMIT "append needs more pages than an idle set has";
        assert !(refused.valid & refused.zone = z & settled())
          "recorded zone admitted within one retry once its set's earlier pages complete";
        if !refused.valid then
          recordRefusal(z);
        end;
      else
        status := Ok;
      end;
    end;

    -- an append that can never be admitted moves the record and clears its zone's flag
    if FAIR_HANDOVER & status = OverCapacity then
      waiting[z] := false;
      clearBystander(z);
      if refused.valid & refused.zone = z then
        if OVERCAP_RELEASE then
          releaseRecord(z);
        else
          refused.overcap := true;
        end;
      end;
    end;

    -- a full zone, however it became full, holds neither the record nor a flag
    if FAIR_HANDOVER & FULL_RELEASE & status = ZoneFull then
      waiting[z] := false;
      clearBystander(z);
      if refused.valid & refused.zone = z then
        releaseRecord(z);
      end;
    end;

    if status = Ok then
      for b: Block do
        if b >= word.wp & b < word.wp + n then
          assert !programmed[z][b] "append address handed out twice";
        end;
      end;
      word.wp := word.wp + n;
      word.state := (word.wp = capacity ? Full : Open);
      reserved := reserved + need;
      if need > 0 | FULL_RELEASE & word.state = Full then
        clearBystander(z);
      end;
      if FAIR_HANDOVER & FULL_RELEASE & word.state = Full then
        waiting[z] := false;
      end;
      if refused.valid & refused.zone = z
         & (need > 0 | !FAIR_HANDOVER | FULL_RELEASE & word.state = Full) then
        releaseRecord(z);
      end;
    end;
  end;
end;

startstate
var count: 0..ZONES;
begin
  for z: Zone do
    emptyZone(z);
    zone[z].epoch := 0;
    for p: PageIndex do
      store[z][p].valid := false;
      undefine store[z][p].epoch;
      undefine store[z][p].extent;
    end;
  end;
  for w: Way do
    clearLine(line[w]);
  end;
  reserved := 0;
  clearRefusal();
  for z: Zone do
    waiting[z] := false;
    clearBystander(z);
  end;
  for q: QueueIndex do
    clearEntry(queue[q]);
    clearPage(transit[q]);
  end;
  clearPage(fill);
  capacity := ZONE_CAP;

  -- With two zones the order cannot matter, so both places stay 0 and the
  -- zones stay interchangeable, which halves the states.
  count := 0;
  for z: Zone do
    place[z] := (ZONES > 2 ? count : 0);
    count := count + 1;
  end;
end;

-- host commands

ruleset z: Zone; n: 1..MAX_BLOCKS do
  rule "append"
    true
  ==>
  begin
    admit(z, n);
  end;
end;

ruleset z: Zone do
  rule "reset"
    zone[z].dp = zone[z].wp & (zone[z].wp = 0 | zone[z].epoch < LIVES - 1)
  ==>
  begin
    if zone[z].wp > 0 then
      zone[z].epoch := zone[z].epoch + 1;
    end;
    emptyZone(z);
    for w: Way do
      if line[w].valid & line[w].zone = z then
        clearLine(line[w]);
      end;
    end;
    waiting[z] := false;
    clearBystander(z);
    if refused.valid & refused.zone = z then
      releaseRecord(z);
    end;
    settle(z);
  end;

  rule "finish"
    zone[z].state != Full
  ==>
  begin
    zone[z].state := Full;
    waiting[z] := false;
    clearBystander(z);
    if refused.valid & refused.zone = z then
      releaseRecord(z);
    end;
  end;
end;

-- register write of ZONE_CAP, which a core reset alone leaves as it is

ruleset c: Pointer do
  rule "capacity write"
    CAPACITY_WRITE & (c = ZONE_CAP | c = LOW_CAPACITY) & c != capacity
  ==>
  begin
    capacity := c;
  end;
end;

-- back end completions, any order; every block of a group reports the group's base

ruleset z: Zone; b: Block; v: Way do
  rule "complete"
    b < zone[z].wp & !programmed[z][b]
    & (!MAP_CACHE | freeEntries() >= 2 & serves(v, z, b / PAGE_BLOCKS))
  ==>
  var p: PageIndex;
      e: ExtentIndex;
      oldDp: Pointer;
  begin
    p := b / PAGE_BLOCKS;
    e := (b / EXTENT_BLOCKS) % PAGE_EXTENTS;
    assert b >= zone[z].dp & !persisted(z, b) "completion of a persisted block";

    -- hit or victim, on the pins before this completion
    if MAP_CACHE & !holds(v, z, p) then
      assert victimClass(v) < NO_VICTIM "completion found no unpinned way";
      if line[v].valid & line[v].dirty then
        push(v);
      end;
      clearLine(line[v]);
      line[v].valid := true;
      line[v].zone := z;
      line[v].page := p;
      for i: ExtentIndex do
        line[v].extent[i].valid := false;
      end;
    end;

    -- window merge and contiguity scan
    programmed[z][b] := true;
    alias word: zone[z] do
      word.window[b % WINDOW_BLOCKS] := lap(b);
      oldDp := word.dp;
      while word.dp < word.wp & persisted(z, word.dp) do
        word.dp := word.dp + 1;
      end;
      assert forall i: Block do
        programmed[z][i] = (i < word.dp | i < word.wp & persisted(z, i))
      end & (word.dp < word.wp -> !programmed[z][word.dp])
        "dp moved over a block that is not persisted, or stopped short";
    end;
    settle(z);

    -- extent merge; a different base is counted and the cached one kept
    if MAP_CACHE & !line[v].extent[e].valid then
      line[v].extent[e].valid := true;
      line[v].extent[e].epoch := zone[z].epoch;
      line[v].dirty := true;
    end;

    reserved := reserved - (pages(oldDp, zone[z].wp) - pages(zone[z].dp, zone[z].wp));

    -- own page finished; a window no longer than a page lets dp pass no other page end
    assert zone[z].dp < (p + 2) * PAGE_BLOCKS "dp passed the end of a page it did not complete";
    if MAP_CACHE & oldDp < (p + 1) * PAGE_BLOCKS & zone[z].dp >= (p + 1) * PAGE_BLOCKS & line[v].dirty then
      push(v);
    end;
  end;
end;

-- read path: a lookup that misses fetches the page from the back end

ruleset z: Zone; p: PageIndex do
  rule "fetch missed page"
    !fill.valid & store[z][p].valid
    & exists g: 0..PAGE_EXTENTS-1 do lookup(z, (p * PAGE_EXTENTS + g) * EXTENT_BLOCKS) = Miss end
  ==>
  begin
    fill.valid := true;
    fill.zone := z;
    fill.page := p;
    fill.epoch := store[z][p].epoch;
    fill.extent := store[z][p].extent;
  end;
end;

-- fill from the back end, at any later time

ruleset v: Way do
  rule "fill"
    fill.valid & freeEntries() >= 1 & serves(v, fill.zone, fill.page)
  ==>
  var z: Zone;
      take: Extents;
  begin
    z := fill.zone;
    if headerMatch(fill.epoch, zone[z].epoch) then
      for e: ExtentIndex do
        take[e] := fill.extent[e];
        if take[e].valid & (FULL_GENERATION & !fullMatch(take[e].epoch, zone[z].epoch)
                            | holds(v, z, fill.page) & line[v].extent[e].valid) then
          take[e].valid := false;
          undefine take[e].epoch;
        end;
      end;

      -- merge into the line, or install in a victim way; with none the fill is dropped
      if holds(v, z, fill.page) then
        for e: ExtentIndex do
          if take[e].valid then
            line[v].extent[e] := take[e];
          end;
        end;
      elsif hasExtent(take) & victimClass(v) < NO_VICTIM then
        if line[v].valid & line[v].dirty then
          push(v);
        end;
        clearLine(line[v]);
        line[v].valid := true;
        line[v].zone := z;
        line[v].page := fill.page;
        line[v].extent := take;
      end;
    end;
    clearPage(fill);
  end;
end;

-- flush engine, any dirty unpinned line

ruleset w: Way do
  rule "flush engine"
    line[w].valid & line[w].dirty & !pinned(w) & freeEntries() >= 1
  ==>
  begin
    push(w);
  end;
end;

-- flush port, merger and back end

rule "send page"
  (exists q: QueueIndex do queue[q].state = Queued end)
  & (FLUSH_ACK | !transit[QUEUE_DEPTH - 1].valid)
==>
var slot: 0..QUEUE_DEPTH;
    placed: boolean;
begin
  slot := QUEUE_DEPTH;
  for q: QueueIndex do
    if slot = QUEUE_DEPTH & queue[q].state = Queued then
      slot := q;
    end;
  end;
  if FLUSH_ACK then
    queue[slot].state := Sent;
  else
    -- entry and credit freed as the page leaves the slice
    assert slot = 0 "flush queue out of order";
    placed := false;
    for t: QueueIndex do
      if !placed & !transit[t].valid then
        transit[t] := queue[0].map;
        placed := true;
      end;
    end;
    popQueue();
  end;
end;

rule "back end takes page"
  (FLUSH_ACK & exists q: QueueIndex do queue[q].state = Sent end)
  | (!FLUSH_ACK & transit[0].valid)
==>
var slot: 0..QUEUE_DEPTH;
begin
  if FLUSH_ACK then
    slot := QUEUE_DEPTH;
    for q: QueueIndex do
      if slot = QUEUE_DEPTH & queue[q].state = Sent then
        slot := q;
      end;
    end;
    storePage(queue[slot].map);
    queue[slot].state := Stored;
  else
    storePage(transit[0]);
    for t: 0..QUEUE_DEPTH-2 do
      transit[t] := transit[t + 1];
    end;
    clearPage(transit[QUEUE_DEPTH - 1]);
  end;
end;

rule "flush ack"
  FLUSH_ACK & queue[0].state = Stored
==>
begin
  popQueue();
end;

-- core reset: slice, merger and flush path cleared; store and fills in flight kept

rule "core reset"
  forall z: Zone do zone[z].epoch < LIVES - 1 end
==>
begin
  for z: Zone do
    emptyZone(z);
    zone[z].epoch := zone[z].epoch + 1;
  end;
  for w: Way do
    clearLine(line[w]);
  end;
  reserved := 0;
  clearRefusal();
  for z: Zone do
    waiting[z] := false;
    clearBystander(z);
  end;
  for q: QueueIndex do
    clearEntry(queue[q]);
    clearPage(transit[q]);
  end;
end;

-- invariants

invariant "window agrees with the blocks in flight"
  forall z: Zone do forall i: 0..WINDOW_BLOCKS-1 do
    zone[z].dp + i < zone[z].wp -> persisted(z, zone[z].dp + i) = programmed[z][zone[z].dp + i]
  end end;

invariant "lookup answered mapped gives the current life's address"
  forall z: Zone do forall g: GroupIndex do
    g * EXTENT_BLOCKS < zone[z].dp -> mappedCorrect(z, g)
  end end;

invariant "lookup answered miss only when the back end holds the extent"
  MAP_CACHE -> forall z: Zone do forall g: GroupIndex do
    g * EXTENT_BLOCKS < zone[z].dp -> missCorrect(z, g)
  end end;

invariant "reservation count equals pages in flight"
  reserved = totalPages();

invariant "zones wait only behind another zone's record"
  forall z: Zone do
    waiting[z] -> refused.valid & refused.zone != z
  end;

invariant "no dirty page lost"
  MAP_CACHE -> forall z: Zone do forall g: GroupIndex do
    (exists i: 0..EXTENT_BLOCKS-1 do programmed[z][g * EXTENT_BLOCKS + i] end) -> held(z, g)
  end end;

invariant "cached extents belong to the zone's current life"
  CHECK_BASES ->
    forall w: Way do forall e: ExtentIndex do
      line[w].valid & line[w].extent[e].valid -> line[w].extent[e].epoch = zone[line[w].zone].epoch
    end end;

liveness "in-flight blocks and flush queue can drain"
  (forall z: Zone do zone[z].dp = zone[z].wp end)
  & (forall q: QueueIndex do queue[q].state = Free end);
