-- Slice pipeline S0 to S3, cycle by cycle, with its tables, bypasses and flush credits

const
  -- review fixes, each can be switched off to see its failure
  FIXED_PHASE: true;
  CREDITS_AT_ISSUE: true;
  TWO_FOR_COMPLETION: true;
  REFUSED_RECORD: true;

  -- release 1.1 page reservation with its waiting flags, and their S1 bypass
  FAIR_HANDOVER: true;
  WAITING_BYPASS: true;

  -- S1 keeps a completion's page credit when its block is at dp
  KEEP_PAGE_CREDIT: true;

  -- release 1.3: the flush engine is held off while a completion waits in
  -- its boundary register, which the model has only with COMPLETION_REGISTER
  ENGINE_YIELDS: true;
  COMPLETION_REGISTER: false;

  -- internal checks of what each stage reads, off when a trace that ends at a port is wanted
  CHECK_STAGES: true;

  -- lookups take issue slots but no credits, and are left out where only the credits matter
  LOOKUPS: true;

  -- sizes: two zones share one set of one way, so every completion that
  -- misses evicts the other zone's line
  SLOTS: 2;
  WAYS: 1;
  RESERVATION_LIMIT: 1;
  WINDOW_BLOCKS: 4;
  EXTENT_BLOCKS: 2;
  PAGE_EXTENTS: 2;
  PAGE_BLOCKS: 4;
  ZONE_PAGES: 1;
  ZONE_CAP: 4;
  QUEUE_DEPTH: 4;
  MAX_BLOCKS: 2;
  GENERATIONS: 2;

type
  Slot: scalarset(SLOTS);
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Block: 0..ZONE_CAP-1;
  Pointer: 0..ZONE_CAP;
  PageIndex: 0..ZONE_PAGES-1;
  PageOrNone: 0..ZONE_PAGES;
  ExtentIndex: 0..PAGE_EXTENTS-1;
  Generation: 0..GENERATIONS-1;
  Credit: 0..QUEUE_DEPTH;
  QueueIndex: 0..QUEUE_DEPTH-1;
  PageCount: 0..RESERVATION_LIMIT;
  LapBit: 0..1;

  ZoneStateKind: enum { Empty, Open, Full };
  OpKind: enum { Bubble, Append, Finish, Reset, Complete, Lookup, Fill, FlushLine };

  ZoneWord: record
    state: ZoneStateKind;
    wp: Pointer;
    dp: Pointer;
    generation: Generation;
  end;

  WindowWord: array[0..WINDOW_BLOCKS-1] of LapBit;

  Tag: record
    valid: boolean;
    slot: Slot;
    page: PageIndex;
  end;
  TagSet: array[Way] of Tag;

  Line: array[ExtentIndex] of boolean;

  -- per-set flops, written in S3
  Flags: record
    pinned: array[Way] of boolean;
    dirty: array[Way] of boolean;
    lru: Way;
    reserved: PageCount;
    refused: boolean;
    refusedSlot: Slot;
    waiting: array[Slot] of boolean;
  end;

  Entry: record
    valid: boolean;
    slot: Slot;
    page: PageIndex;
  end;

  -- one pipeline register set; fields a kind or stage does not use stay undefined
  Op: record
    kind: OpKind;
    slot: Slot;
    block: Block;
    count: 1..MAX_BLOCKS;
    page: PageIndex;
    generation: Generation;
    held: Credit;
    word: ZoneWord;
    flags: Flags;
    accept: boolean;
    way: WayOrNone;
    hit: boolean;
    capture: boolean;
    victimSlot: Slot;
    victimPage: PageIndex;
    window: WindowWord;
    owned: array[Way] of PageOrNone;
  end;

var
  -- tables
  zoneRam: array[Slot] of ZoneWord;
  windowRam: array[Slot] of WindowWord;
  tagRam: TagSet;
  dataRam: array[Way] of Line;
  flags: Flags;
  queue: array[QueueIndex] of Entry;
  credits: Credit;

  -- macro read data, held from the read edge
  zoneRead: ZoneWord;
  flagsRead: Flags;
  windowRead: WindowWord;
  tagRead: TagSet;
  dataRead: Line;

  -- operations in S1, S2 and S3 during this cycle
  stage: array[1..3] of Op;
  phase: 0..1;
  sinceIssue: 1..2;

  -- back end: completions already sent, and one waiting in the boundary
  -- register (which block is left to the issue choice)
  issued: array[Slot] of array[Block] of boolean;
  completionWaiting: boolean;

  -- host: offsets handed out in this life of each zone
  given: array[Slot] of Pointer;

  -- Zones that still hold a page they had in flight when the recorded zone
  -- was refused. Kept in transaction order, at S1 and at a completion's S2.
  holding: array[Slot] of boolean;

-- operation classes

function namesSlot(k: OpKind): boolean;
begin
  return k = Append | k = Finish | k = Reset | k = Complete | k = Lookup | k = Fill;
end;

function writesZone(k: OpKind): boolean;
begin
  return k = Append | k = Finish | k = Reset | k = Complete;
end;

function writesFlags(k: OpKind): boolean;
begin
  return k != Bubble;
end;

function readsWindow(k: OpKind): boolean;
begin
  return k = Complete;
end;

function readsTags(k: OpKind): boolean;
begin
  return k != Bubble & k != Finish;
end;

function creditsFor(k: OpKind): Credit;
begin
  if k = Complete then
    return (TWO_FOR_COMPLETION ? 2 : 1);
  elsif k = Fill | k = FlushLine then
    return 1;
  end;
  return 0;
end;

-- zone and page rules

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

function pinOf(p: PageIndex; word: ZoneWord): boolean;
begin
  return word.dp < word.wp & p * PAGE_BLOCKS < word.wp & (p + 1) * PAGE_BLOCKS > word.dp;
end;

function totalPages(): 0..SLOTS * ZONE_PAGES;
var count: 0..SLOTS * ZONE_PAGES;
begin
  count := 0;
  for s: Slot do
    count := count + pages(zoneRam[s].dp, zoneRam[s].wp);
  end;
  return count;
end;

function occupancy(): Credit;
var count: Credit;
begin
  count := 0;
  for q: QueueIndex do
    if queue[q].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- value that transaction order gives: the S3 operation's registers, else the table

function expectedWord(s: Slot): ZoneWord;
begin
  if writesZone(stage[3].kind) & stage[3].slot = s then
    return stage[3].word;
  end;
  return zoneRam[s];
end;

function expectedWp(s: Slot): Pointer;
var word: ZoneWord;
begin
  word := expectedWord(s);
  return word.wp;
end;

function expectedFlags(): Flags;
begin
  if writesFlags(stage[3].kind) then
    return stage[3].flags;
  end;
  return flags;
end;

-- refused-zone record
procedure recordRefusal(s: Slot);
var word: ZoneWord;
begin
  for y: Slot do
    word := expectedWord(y);
    holding[y] := y != s & pages(word.dp, word.wp) > 0;
  end;
end;

procedure clearHolding();
begin
  for y: Slot do
    holding[y] := false;
  end;
end;

function settled(): boolean;
begin
  return forall y: Slot do !holding[y] end;
end;

-- The record passes from slot s, just admitted, reset or finished with its
-- new word, to a waiting zone, or clears. With two slots at most one waits,
-- so the set order of the handover does not arise.
procedure releaseRecord(var f: Flags; s: Slot; word: ZoneWord);
var next: Slot;
    found: boolean;
begin
  found := false;
  if FAIR_HANDOVER then
    for y: Slot do
      if !found & f.waiting[y] then
        next := y;
        found := true;
      end;
    end;
  end;

  if found then
    f.refusedSlot := next;
    f.waiting[next] := false;
    recordRefusal(next);
    holding[s] := pages(word.dp, word.wp) > 0;
  else
    f.refused := false;
    undefine f.refusedSlot;
    clearHolding();
  end;
end;

procedure clearOp(var op: Op);
begin
  undefine op;
  op.kind := Bubble;
  op.held := 0;
end;

procedure clearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

-- victim order: invalid, LRU clean unpinned, LRU dirty unpinned
function victim(t: TagSet; f: Flags): WayOrNone;
begin
  for w: Way do
    if !t[w].valid then
      return w;
    end;
  end;
  if !f.dirty[f.lru] & !f.pinned[f.lru] then
    return f.lru;
  end;
  for w: Way do
    if !f.dirty[w] & !f.pinned[w] then
      return w;
    end;
  end;
  if !f.pinned[f.lru] then
    return f.lru;
  end;
  for w: Way do
    if !f.pinned[w] then
      return w;
    end;
  end;
  return WAYS;
end;

function findWay(t: TagSet; s: Slot; p: PageIndex): WayOrNone;
begin
  for w: Way do
    if t[w].valid & t[w].slot = s & t[w].page = p then
      return w;
    end;
  end;
  return WAYS;
end;

-- flush capture at the end of S2
procedure push(s: Slot; p: PageIndex);
var placed: boolean;
begin
  placed := false;
  for q: QueueIndex do
    if !placed & !queue[q].valid then
      queue[q].valid := true;
      queue[q].slot := s;
      queue[q].page := p;
      placed := true;
    end;
  end;
  assert placed "flush queue overflow, dirty page lost";
end;

-- S1: bypass, checks, window and tag writes, data read address

procedure stageOne(var op: Op; var writeWindow: boolean; var writeTags: boolean; var newTags: TagSet);
var keep: Credit;
    word: ZoneWord;
    f: Flags;
    t: TagSet;
    need: 0..ZONE_PAGES;
    b: Block;
    v: WayOrNone;
begin
  if namesSlot(op.kind) then
    if namesSlot(stage[3].kind) & stage[3].slot = op.slot then
      word := stage[3].word;
    else
      word := zoneRead;
    end;
    assert !CHECK_STAGES | word = expectedWord(op.slot) "S1 zone word differs from transaction order";
    op.word := word;
  end;

  if writesFlags(op.kind) then
    if writesFlags(stage[3].kind) then
      f := stage[3].flags;
      if !WAITING_BYPASS then
        f.waiting := flagsRead.waiting;
      end;
    else
      f := flagsRead;
    end;
    assert !CHECK_STAGES | f = expectedFlags() "S1 set flags differ from transaction order";
  end;

  if readsTags(op.kind) then
    assert !CHECK_STAGES | tagRead = tagRam "S1 tags differ from transaction order";
    t := tagRead;
  end;

  if readsWindow(op.kind) then
    assert !CHECK_STAGES | windowRead = windowRam[op.slot] "S1 window word differs from transaction order";
    op.window := windowRead;
  end;

  newTags := t;

  keep := 0;
  switch op.kind
  case Append:
    op.accept := false;
    need := 0;
    if word.state != Full & word.wp + op.count <= ZONE_CAP
       & word.wp + op.count - word.dp <= WINDOW_BLOCKS then
      need := pages(word.dp, word.wp + op.count) - pages(word.dp, word.wp);
      if REFUSED_RECORD & need > 0 & f.refused & f.refusedSlot != op.slot then
        op.accept := false;
        if FAIR_HANDOVER then
          f.waiting[op.slot] := true;
        end;
      elsif f.reserved + need > RESERVATION_LIMIT then
        assert !(f.refused & f.refusedSlot = op.slot & settled())
          "recorded zone admitted within one retry once its set's earlier pages complete";
        if !f.refused then
          f.refused := true;
          f.refusedSlot := op.slot;
          recordRefusal(op.slot);
        end;
      else
        op.accept := true;
      end;
    end;

    -- an append that can never be admitted moves the record and clears its zone's flag
    if FAIR_HANDOVER & (word.state = Full | word.wp + op.count > ZONE_CAP) then
      f.waiting[op.slot] := false;
      if f.refused & f.refusedSlot = op.slot then
        releaseRecord(f, op.slot, word);
      end;
    end;

    if op.accept then
      assert word.wp >= given[op.slot] "append address handed out twice";
      word.wp := word.wp + op.count;
      given[op.slot] := word.wp;
      word.state := (word.wp = ZONE_CAP ? Full : Open);
      f.reserved := f.reserved + need;
      if FAIR_HANDOVER & word.state = Full then
        f.waiting[op.slot] := false;
      end;
      if f.refused & f.refusedSlot = op.slot & (need > 0 | !FAIR_HANDOVER | word.state = Full) then
        releaseRecord(f, op.slot, word);
      end;
      for w: Way do
        if t[w].valid & t[w].slot = op.slot then
          f.pinned[w] := pinOf(t[w].page, word);
        end;
      end;
    end;
    op.word := word;

  case Finish:
    word.state := Full;
    f.waiting[op.slot] := false;
    if f.refused & f.refusedSlot = op.slot then
      releaseRecord(f, op.slot, word);
    end;
    op.word := word;

  case Reset:
    op.accept := word.dp = word.wp;
    if op.accept then
      if word.wp > 0 then
        word.generation := (word.generation + 1) % GENERATIONS;
      end;
      word.state := Empty;
      word.wp := 0;
      word.dp := 0;
      for i: 0..WINDOW_BLOCKS-1 do
        op.window[i] := 1;
      end;
      writeWindow := true;
      for w: Way do
        if t[w].valid & t[w].slot = op.slot then
          newTags[w].valid := false;
          undefine newTags[w].slot;
          undefine newTags[w].page;
          f.pinned[w] := false;
          f.dirty[w] := false;
          writeTags := true;
        end;
      end;
      f.waiting[op.slot] := false;
      if f.refused & f.refusedSlot = op.slot then
        releaseRecord(f, op.slot, word);
      end;
      given[op.slot] := 0;
      holding[op.slot] := false;
    end;
    op.word := word;

  case Complete:
    b := op.block;
    assert b < word.wp & b >= word.dp & op.window[b % WINDOW_BLOCKS] != lap(b)
      "completion of a block not in flight";
    op.window[b % WINDOW_BLOCKS] := lap(b);
    writeWindow := true;
    op.page := b / PAGE_BLOCKS;
    op.way := findWay(t, op.slot, op.page);
    op.hit := op.way < WAYS;
    op.capture := false;
    if !op.hit then
      v := victim(t, f);
      assert v < WAYS "completion found no unpinned way";
      op.way := v;
      if t[v].valid & f.dirty[v] then
        op.capture := true;
        op.victimSlot := t[v].slot;
        op.victimPage := t[v].page;
      end;
      newTags[v].valid := true;
      newTags[v].slot := op.slot;
      newTags[v].page := op.page;
      writeTags := true;
    end;
    for w: Way do
      if newTags[w].valid & newTags[w].slot = op.slot then
        op.owned[w] := newTags[w].page;
      else
        op.owned[w] := ZONE_PAGES;
      end;
    end;
    -- one credit for a dirty victim, one for the own page only when dp can move
    keep := (op.capture ? 1 : 0) + (KEEP_PAGE_CREDIT & b = word.dp ? 1 : 0);

  case Lookup:
    if op.block < word.dp then
      op.way := findWay(t, op.slot, op.block / PAGE_BLOCKS);
    else
      op.way := WAYS;
    end;

  case Fill:
    op.accept := op.generation = word.generation;
    op.capture := false;
    op.way := WAYS;
    if op.accept then
      op.way := findWay(t, op.slot, op.page);
      op.hit := op.way < WAYS;
      if !op.hit then
        v := victim(t, f);
        op.way := v;
        op.accept := v < WAYS;
        if v < WAYS then
          if t[v].valid & f.dirty[v] then
            op.capture := true;
            op.victimSlot := t[v].slot;
            op.victimPage := t[v].page;
          end;
          newTags[v].valid := true;
          newTags[v].slot := op.slot;
          newTags[v].page := op.page;
          writeTags := true;
        end;
      end;
    end;
    keep := (op.capture ? 1 : 0);

  case FlushLine:
    -- the finder's offer is checked again with the bypassed flags
    if t[op.way].valid & f.dirty[op.way] & !f.pinned[op.way] then
      op.victimSlot := t[op.way].slot;
      op.victimPage := t[op.way].page;
      keep := 1;
    else
      op.way := WAYS;
      keep := 0;
    end;

  else
  end;

  if writesFlags(op.kind) then
    op.flags := f;
  end;

  -- credits the operation cannot use come back at the end of S1
  if CREDITS_AT_ISSUE then
    -- an operation keeps no more than it took, which matters only with one credit for a completion
    if keep > op.held then
      keep := op.held;
    end;
    credits := credits + (op.held - keep);
    op.held := keep;
  end;
end;

-- S2: scan, data merge and write, flush capture, flag results

procedure stageTwo(var op: Op; var writeData: boolean; var newLine: Line; var lineWay: WayOrNone);
var captured: Credit;
    e: ExtentIndex;
    dirty: boolean;
    oldDp: Pointer;
begin
  captured := 0;
  writeData := false;
  lineWay := WAYS;
  if (op.kind = Complete | op.kind = Lookup | op.kind = Fill & op.accept | op.kind = FlushLine)
     & op.way < WAYS then
    assert !CHECK_STAGES | dataRead = dataRam[op.way] "S2 data differs from transaction order";
  end;

  switch op.kind
  case Complete:
    if op.capture then
      push(op.victimSlot, op.victimPage);
      captured := captured + 1;
    end;
    if op.hit then
      newLine := dataRead;
      dirty := op.flags.dirty[op.way];
    else
      for i: ExtentIndex do
        newLine[i] := false;
      end;
      dirty := false;
    end;
    e := (op.block / EXTENT_BLOCKS) % PAGE_EXTENTS;
    if !newLine[e] then
      newLine[e] := true;
      dirty := true;
    end;
    writeData := true;

    oldDp := op.word.dp;
    while op.word.dp < op.word.wp & op.window[op.word.dp % WINDOW_BLOCKS] = lap(op.word.dp) do
      op.word.dp := op.word.dp + 1;
    end;
    op.flags.reserved := op.flags.reserved
                       - (pages(oldDp, op.word.wp) - pages(op.word.dp, op.word.wp));
    if op.word.dp = op.word.wp then
      holding[op.slot] := false;
    end;

    if oldDp < (op.page + 1) * PAGE_BLOCKS & op.word.dp >= (op.page + 1) * PAGE_BLOCKS & dirty then
      push(op.slot, op.page);
      captured := captured + 1;
      dirty := false;
    end;
    op.flags.dirty[op.way] := dirty;
    op.flags.lru := (op.way + 1) % WAYS;
    for w: Way do
      if op.owned[w] < ZONE_PAGES then
        op.flags.pinned[w] := pinOf(op.owned[w], op.word);
      end;
    end;

  case Fill:
    if op.accept then
      if op.capture then
        push(op.victimSlot, op.victimPage);
        captured := captured + 1;
      end;
      -- a fill that adds no extent leaves the line and the LRU order alone
      if !op.hit | exists i: ExtentIndex do !dataRead[i] end then
        for i: ExtentIndex do
          newLine[i] := true;
        end;
        writeData := true;
        op.flags.lru := (op.way + 1) % WAYS;
      end;
      if !op.hit then
        op.flags.dirty[op.way] := false;
      end;
      op.flags.pinned[op.way] := pinOf(op.page, op.word);
    end;

  case Lookup:
    if op.way < WAYS then
      if dataRead[(op.block / EXTENT_BLOCKS) % PAGE_EXTENTS] then
        op.flags.lru := (op.way + 1) % WAYS;
      end;
    end;

  case Reset:
    -- back end may complete the zone's blocks again once the reset is in the zone word
    if op.accept then
      for b: Block do
        issued[op.slot][b] := false;
      end;
    end;

  case FlushLine:
    if op.way < WAYS then
      push(op.victimSlot, op.victimPage);
      captured := captured + 1;
      op.flags.dirty[op.way] := false;
    end;

  else
  end;

  if CREDITS_AT_ISSUE then
    assert captured <= op.held "operation captured more pages than its credits";
    credits := credits + (op.held - captured);
  end;
  op.held := 0;

  if writeData then
    lineWay := op.way;
  end;

  -- S2 registers keep only what S3 writes and the bypass reads
  undefine op.block;
  undefine op.count;
  undefine op.page;
  undefine op.generation;
  undefine op.accept;
  undefine op.way;
  undefine op.hit;
  undefine op.capture;
  undefine op.victimSlot;
  undefine op.victimPage;
  undefine op.window;
  undefine op.owned;
  if !namesSlot(op.kind) then
    undefine op.word;
  end;
end;

-- one clock edge, with the operation chosen for S0 (a bubble if none)

procedure clock(var incoming: Op);
var one: Op;
    two: Op;
    three: Op;
    writeWindow: boolean;
    writeTags: boolean;
    writeData: boolean;
    newTags: TagSet;
    newLine: Line;
    dataWay: WayOrNone;
    lineWay: WayOrNone;
begin
  writeWindow := false;
  writeTags := false;
  writeData := false;
  undefine newTags;
  undefine newLine;

  three := stage[3];
  two := stage[2];
  one := stage[1];

  if two.kind != Bubble then
    stageTwo(two, writeData, newLine, lineWay);
  end;
  if one.kind != Bubble then
    stageOne(one, writeWindow, writeTags, newTags);
  end;

  -- data read address is decided in S1
  dataWay := WAYS;
  if one.kind != Bubble & !isundefined(one.way) then
    dataWay := one.way;
  end;

  -- one access per cycle on each 1RW macro
  assert !(writeWindow & readsWindow(incoming.kind)) "window macro read and written in one cycle";
  assert !(writeTags & readsTags(incoming.kind)) "tag macro read and written in one cycle";
  assert !(writeData & dataWay < WAYS) "data macro read and written in one cycle";

  -- reads sample the tables before this edge's writes
  if namesSlot(incoming.kind) then
    zoneRead := zoneRam[incoming.slot];
  else
    undefine zoneRead;
  end;
  if writesFlags(incoming.kind) then
    flagsRead := flags;
  else
    undefine flagsRead;
  end;
  if readsWindow(incoming.kind) then
    windowRead := windowRam[incoming.slot];
  else
    undefine windowRead;
  end;
  if readsTags(incoming.kind) then
    tagRead := tagRam;
  else
    undefine tagRead;
  end;
  if dataWay < WAYS then
    dataRead := dataRam[dataWay];
  else
    undefine dataRead;
  end;

  -- writes at the edge: window and tags from S1, data from S2, zone word and flags from S3
  if writeWindow then
    windowRam[one.slot] := one.window;
  end;
  if writeTags then
    tagRam := newTags;
  end;
  if writeData then
    dataRam[lineWay] := newLine;
  end;
  if writesZone(three.kind) then
    zoneRam[three.slot] := three.word;
  end;
  if writesFlags(three.kind) then
    flags := three.flags;
  end;

  -- A completion short of its second credit raises no request, so a
  -- flush-engine operation would take the credit it waits for.
  assert !(completionWaiting & credits < 2 & incoming.kind = FlushLine)
    "flush engine took a credit that a waiting completion needs";

  -- credits taken at issue
  if CREDITS_AT_ISSUE then
    credits := credits - creditsFor(incoming.kind);
    incoming.held := creditsFor(incoming.kind);
  else
    incoming.held := 0;
  end;

  stage[3] := two;
  stage[2] := one;
  stage[1] := incoming;
  if stage[3].kind != Bubble then
    undefine stage[3].held;
  end;

  if FIXED_PHASE then
    phase := 1 - phase;
  elsif incoming.kind != Bubble then
    sinceIssue := 1;
  else
    sinceIssue := 2;
  end;
end;

function canIssue(k: OpKind): boolean;
begin
  if FIXED_PHASE & phase != 0 then
    return false;
  end;
  if !FIXED_PHASE & sinceIssue < 2 then
    return false;
  end;
  if CREDITS_AT_ISSUE then
    return credits >= creditsFor(k);
  end;
  -- one free entry checked at issue, as before the review
  return creditsFor(k) = 0 | occupancy() < QUEUE_DEPTH;
end;

procedure newOp(var op: Op; k: OpKind; s: Slot);
begin
  undefine op;
  op.kind := k;
  op.slot := s;
end;

startstate
var bubble: Op;
begin
  for s: Slot do
    zoneRam[s].state := Empty;
    zoneRam[s].wp := 0;
    zoneRam[s].dp := 0;
    zoneRam[s].generation := 0;
    for i: 0..WINDOW_BLOCKS-1 do
      windowRam[s][i] := 1;
    end;
    for b: Block do
      issued[s][b] := false;
    end;
    given[s] := 0;
    holding[s] := false;
  end;
  for w: Way do
    tagRam[w].valid := false;
    undefine tagRam[w].slot;
    undefine tagRam[w].page;
    undefine dataRam[w];
    flags.pinned[w] := false;
    flags.dirty[w] := false;
  end;
  flags.lru := 0;
  flags.reserved := 0;
  flags.refused := false;
  undefine flags.refusedSlot;
  for s: Slot do
    flags.waiting[s] := false;
  end;
  for q: QueueIndex do
    clearEntry(queue[q]);
  end;
  credits := QUEUE_DEPTH;
  undefine zoneRead;
  undefine flagsRead;
  undefine windowRead;
  undefine tagRead;
  undefine dataRead;
  clearOp(bubble);
  for i: 1..3 do
    stage[i] := bubble;
  end;
  phase := 0;
  sinceIssue := 2;
  completionWaiting := false;
end;

-- issue choices

rule "idle cycle"
  true
==>
var op: Op;
begin
  clearOp(op);
  clock(op);
end;

ruleset s: Slot; n: 1..MAX_BLOCKS do
  rule "issue append"
    canIssue(Append)
  ==>
  var op: Op;
  begin
    newOp(op, Append, s);
    op.count := n;
    clock(op);
  end;
end;

ruleset s: Slot do
  rule "issue finish"
    canIssue(Finish)
  ==>
  var op: Op;
  begin
    newOp(op, Finish, s);
    clock(op);
  end;

  rule "issue reset"
    canIssue(Reset)
  ==>
  var op: Op;
  begin
    newOp(op, Reset, s);
    clock(op);
  end;
end;

ruleset w: Way do
  rule "issue flush engine"
    canIssue(FlushLine) & !(ENGINE_YIELDS & completionWaiting)
  ==>
  var op: Op;
  begin
    clearOp(op);
    op.kind := FlushLine;
    op.way := w;
    clock(op);
  end;
end;

ruleset s: Slot; b: Block do
  rule "issue completion"
    canIssue(Complete) & b < expectedWp(s) & !issued[s][b] & (completionWaiting | !COMPLETION_REGISTER)
  ==>
  var op: Op;
  begin
    issued[s][b] := true;
    completionWaiting := false;
    newOp(op, Complete, s);
    op.block := b;
    clock(op);
  end;
end;

ruleset s: Slot; g: 0..ZONE_CAP / EXTENT_BLOCKS - 1 do
  rule "issue lookup"
    LOOKUPS & canIssue(Lookup)
  ==>
  var op: Op;
  begin
    newOp(op, Lookup, s);
    op.block := g * EXTENT_BLOCKS;
    clock(op);
  end;
end;

ruleset s: Slot; p: PageIndex; gen: Generation do
  rule "issue fill"
    canIssue(Fill)
  ==>
  var op: Op;
  begin
    newOp(op, Fill, s);
    op.page := p;
    op.generation := gen;
    clock(op);
  end;
end;

rule "completion offered"
  COMPLETION_REGISTER & !completionWaiting
  & exists s: Slot do exists b: Block do b < expectedWp(s) & !issued[s][b] end end
==>
begin
  completionWaiting := true;
end;

-- flush port and acknowledgement, between edges; sending and acknowledging
-- are one step here because only the credit return is seen by the pipeline

rule "flush ack"
  queue[0].valid
==>
begin
  for q: 0..QUEUE_DEPTH-2 do
    queue[q] := queue[q + 1];
  end;
  clearEntry(queue[QUEUE_DEPTH - 1]);
  if CREDITS_AT_ISSUE then
    credits := credits + 1;
  end;
end;

-- invariants

invariant "flush credits neither negative nor leaked"
  CREDITS_AT_ISSUE -> credits + occupancy() + stage[1].held + stage[2].held = QUEUE_DEPTH;

invariant "idle slice flags agree with its tables"
  (forall i: 1..3 do stage[i].kind = Bubble end) ->
    (forall w: Way do
       flags.pinned[w] = (tagRam[w].valid & pinOf(tagRam[w].page, zoneRam[tagRam[w].slot]))
       & (flags.dirty[w] -> tagRam[w].valid)
     end)
    & flags.reserved = totalPages();

invariant "zones wait only behind another zone's record"
  forall s: Slot do
    flags.waiting[s] -> flags.refused & flags.refusedSlot != s
  end;
