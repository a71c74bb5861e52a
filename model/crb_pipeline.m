const
  WAYS : 2;
  SETS : 2;
  -- lines below SET0_LINES share set 0 with line A, the others share set 1
  LINES : 4;
  SET0_LINES : 3;
  PAGES : LINES + 1;
  NO_LINE : LINES;
  MISS_ENTRIES : 2;
  REPLAY_DEPTH : 2;
  META_DEPTH : 3;
  LINE_DEPTH : 2;
  LOOKUPS : 3;
  MAPS : 1;
  RELOCS : 1;
  INVALIDATES : 0;
  VERSIONS : 3;
  EPOCHS : 2;

  -- deliberately broken variants, each false in the normal run
  BUG_NO_REPLAY_ON_WRITE : false;
  BUG_NO_WAKE_CHECK : false;
  BUG_NO_SET_HOLD : false;
  BUG_FILL_NO_REUSE : false;
  BUG_NO_STALE_MARK : false;
  BUG_SPLIT_META_QUEUES : false;
  BUG_COMPACTOR_USES_REPLAY : false;
  BUG_ADMIT_ON_ONE_SLOT : false;
  BUG_NO_MISS_RETRY : false;
  BUG_NO_META_CREDIT : false;
  BUG_REPLAY_ANY_ORDER : false;
  BUG_PARK_ORDER_AGE : false;
  BUG_HAZARD_AT_L1 : false;
  BUG_NO_L0_BUSY : false;
  BUG_RELOC_PASSES_MAP : false;

type
  Way : 0..WAYS-1;
  SetIndex : 0..SETS-1;
  Line : 0..LINES-1;
  -- page 0 is the page that is mapped and relocated, page 1 shares its line A, and page
  -- n above 1 is the only page of line n-1
  Page : 0..PAGES-1;
  MissId : 0..MISS_ENTRIES-1;
  ReplaySlot : 0..REPLAY_DEPTH-1;
  Version : 0..VERSIONS-1;
  Epoch : 0..EPOCHS-1;

  Op : enum { OpLookup, OpMap, OpReloc, OpInvalidate, OpCompactor, OpFill, OpCommit, OpRelease };

  Tag : record
    valid : boolean;
    line : Line;
  end;

  TagRow : array [Way] of Tag;

  -- line and epoch are reference fields that the hardware does not store
  DataRow : record
    line : 0..LINES;
    version : Version;
    epoch : Epoch;
  end;

  -- after_map and after_reloc are reference marks of a LOOKUP sent after a MAP or a RELOC
  Stage : record
    valid : boolean;
    op : Op;
    page : Page;
    again : boolean;
    slot : ReplaySlot;
    busy : boolean;
    held : boolean;
    killed : boolean;
    hit : boolean;
    way : Way;
    data : DataRow;
    tags : TagRow;
    miss : MissId;
    after_map : boolean;
    after_reloc : boolean;
  end;

  LineWrite : record
    valid : boolean;
    op : Op;
    set : SetIndex;
    tags : TagRow;
    way : Way;
    data : DataRow;
    miss : MissId;
  end;

  MissEntry : record
    valid : boolean;
    line : Line;
    stale : boolean;
    epoch : Epoch;
  end;

  Wake : enum { Ready, WaitMiss, WaitAnyMiss, WaitRelease };

  -- an issued entry keeps its slot, and so its age, until it leaves L3
  ReplayEntry : record
    valid : boolean;
    issued : boolean;
    op : Op;
    page : Page;
    wake : Wake;
    miss : MissId;
    after_map : boolean;
    after_reloc : boolean;
  end;

  MetaKind : enum { ReadLine, WriteEntry };

  MetaRequest : record
    kind : MetaKind;
    miss : MissId;
    epoch : Epoch;
    version : Version;
  end;

  LineResponse : record
    miss : MissId;
    data : DataRow;
  end;

  CompactorState : enum { CompIdle, CompQueued, CompLookup, CompInPipe, CompWaitFill,
                          CompMoving, CompCommit, CompCommitInPipe, CompRelease,
                          CompReleaseInPipe, CompDone };

  Compactor : record
    state : CompactorState;
    fill_seen : boolean;
  end;

  -- a lookup leaving L3 for the replay queue
  Parking : record
    valid : boolean;
    again : boolean;
    slot : ReplaySlot;
    op : Op;
    page : Page;
    wake : Wake;
    miss : MissId;
    after_map : boolean;
    after_reloc : boolean;
  end;

  HostRequest : record
    valid : boolean;
    op : Op;
    page : Page;
    busy : boolean;
    after_map : boolean;
    after_reloc : boolean;
  end;

  Select : enum { SelNone, SelWrite, SelFill, SelReread, SelCommit, SelRelease,
                  SelCompactor, SelReplay, SelHost };

  RelocPhase : enum { RelocNone, RelocMoving, RelocEnding, RelocEnded };

var
  -- host port
  request : HostRequest;
  lookups_left : 0..LOOKUPS;
  maps_left : 0..MAPS;
  relocs_left : 0..RELOCS;
  invalidates_left : 0..INVALIDATES;

  -- cache
  tags : array [SetIndex] of TagRow;
  data : array [SetIndex] of array [Way] of DataRow;
  victim : Way;

  -- pipeline registers
  l2 : Stage;
  l3 : Stage;
  line_write : LineWrite;

  -- tables
  miss : array [MissId] of MissEntry;
  replay : array [ReplaySlot] of ReplayEntry;
  tracker_valid : boolean;
  compactor : Compactor;

  -- registered L0 condition of a RELOC, kept only while a RELOC is at L0
  reloc_in_order : boolean;

  -- metadata port and engine
  meta_queue : array [0..META_DEPTH-1] of MetaRequest;
  meta_count : 0..META_DEPTH;
  lines : array [0..LINE_DEPTH-1] of LineResponse;
  line_count : 0..LINE_DEPTH;
  meta_version : Version;

  -- reference state
  map_pending : boolean;
  map_overlaps : boolean;
  map_met_reloc : boolean;
  map_ahead_of_reloc : boolean;
  reloc_phase : RelocPhase;
  current : Version;
  next_version : 0..VERSIONS;
  epoch : Epoch;

function line_of(p : Page) : Line;
begin
  if p <= 1 then
    return 0;
  end;
  return p - 1;
end;

function page_of(l : Line) : Page;
begin
  if l = 0 then
    return 0;
  end;
  return l + 1;
end;

function set_of(p : Page) : SetIndex;
begin
  if line_of(p) >= SET0_LINES then
    return 1;
  end;
  return 0;
end;

function is_lookup(s : Stage) : boolean;
begin
  return s.valid & (s.op = OpLookup | s.op = OpMap | s.op = OpCompactor);
end;

-- a host LOOKUP or MAP holds a replay slot from L1 on
function is_admitted(s : Stage) : boolean;
begin
  return s.valid & !s.again & (s.op = OpLookup | (s.op = OpMap & !s.busy));
end;

function may_send_meta(s : Stage) : boolean;
begin
  return s.valid & (s.op = OpLookup | (s.op = OpMap & !s.busy) | s.op = OpCompactor | s.op = OpCommit);
end;

function reloc_in_flight() : boolean;
begin
  return reloc_phase = RelocMoving | reloc_phase = RelocEnding;
end;

-- an L2 MAP counts as a change until L3 knows whether it is answered busy
function holds_set(s : Stage; at_l2 : boolean; set : SetIndex) : boolean;
begin
  if !s.valid then
    return false;
  end;
  if set_of(s.page) != set then
    return false;
  end;
  if s.op = OpFill | s.op = OpCommit | s.op = OpInvalidate then
    return true;
  end;
  if s.op = OpMap then
    if at_l2 then
      return !s.busy;
    end;
    return !s.held;
  end;
  return false;
end;

-- the set is held from the read of a line change to its write
function set_held(set : SetIndex) : boolean;
begin
  if BUG_NO_SET_HOLD then
    return false;
  end;
  return holds_set(l2, true, set) | holds_set(l3, false, set);
end;

function replay_used() : 0..REPLAY_DEPTH;
var count : 0..REPLAY_DEPTH;
begin
  count := 0;
  for s : ReplaySlot do
    if replay[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- a host LOOKUP or MAP needs a replay slot for itself and each one admitted in L2 and L3
function replay_credit() : boolean;
var ahead : 0..2;
begin
  ahead := 0;
  if is_admitted(l2) then
    ahead := ahead + 1;
  end;
  if is_admitted(l3) then
    ahead := ahead + 1;
  end;
  if BUG_ADMIT_ON_ONE_SLOT then
    return replay_used() < REPLAY_DEPTH;
  end;
  return replay_used() + ahead < REPLAY_DEPTH;
end;

function meta_credit() : boolean;
var ahead : 0..2;
begin
  if BUG_NO_META_CREDIT then
    return meta_count < META_DEPTH;
  end;
  ahead := 0;
  if may_send_meta(l2) then
    ahead := ahead + 1;
  end;
  if may_send_meta(l3) then
    ahead := ahead + 1;
  end;
  return meta_count + ahead < META_DEPTH;
end;

function find_way(row : TagRow; l : Line; var w : Way) : boolean;
begin
  for x : Way do
    if row[x].valid then
      if row[x].line = l then
        w := x;
        return true;
      end;
    end;
  end;
  return false;
end;

function miss_of(l : Line; var m : MissId) : boolean;
begin
  for x : MissId do
    if miss[x].valid then
      if miss[x].line = l then
        m := x;
        return true;
      end;
    end;
  end;
  return false;
end;

function free_miss(var m : MissId) : boolean;
begin
  for x : MissId do
    if !miss[x].valid then
      m := x;
      return true;
    end;
  end;
  return false;
end;

procedure send_meta(kind : MetaKind; m : MissId; v : Version);
begin
  assert meta_count < META_DEPTH "metadata request queue overflow";
  undefine meta_queue[meta_count];
  meta_queue[meta_count].kind := kind;
  if kind = ReadLine then
    meta_queue[meta_count].miss := m;
    meta_queue[meta_count].epoch := miss[m].epoch;
  else
    meta_queue[meta_count].version := v;
  end;
  meta_count := meta_count + 1;
end;

procedure mark_stale(l : Line);
begin
  if !BUG_NO_STALE_MARK then
    for x : MissId do
      if miss[x].valid then
        if miss[x].line = l then
          miss[x].stale := true;
        end;
      end;
    end;
  end;
end;

-- the marks are needed only while the MAP or the relocation is outstanding
procedure map_done();
begin
  map_pending := false;
  undefine map_overlaps;
  undefine map_met_reloc;
  undefine map_ahead_of_reloc;
  if request.valid then
    undefine request.after_map;
  end;
  undefine l2.after_map;
  undefine l3.after_map;
  for s : ReplaySlot do
    undefine replay[s].after_map;
  end;
end;

procedure reloc_done();
begin
  reloc_phase := RelocEnded;
  if request.valid then
    undefine request.after_reloc;
  end;
  undefine l2.after_reloc;
  undefine l3.after_reloc;
  for s : ReplaySlot do
    undefine replay[s].after_reloc;
  end;
end;

function waiting(s : ReplaySlot) : boolean;
begin
  return replay[s].valid & !replay[s].issued;
end;

-- wake-up of entries already waiting
procedure wake_miss(m : MissId);
begin
  for s : ReplaySlot do
    if waiting(s) then
      if replay[s].wake = WaitAnyMiss then
        cover "a fill releases a miss entry while a lookup waits for one" true;
        if !BUG_NO_MISS_RETRY then
          replay[s].wake := Ready;
        end;
      elsif replay[s].wake = WaitMiss then
        if replay[s].miss = m then
          replay[s].wake := Ready;
          undefine replay[s].miss;
        end;
      end;
    end;
  end;
end;

procedure wake_release();
begin
  for s : ReplaySlot do
    if waiting(s) then
      if replay[s].wake = WaitRelease then
        replay[s].wake := Ready;
      end;
    end;
  end;
end;

-- true when the condition has already happened, checked as the entry is written
function satisfied(wake : Wake; var m : MissId; l : Line) : boolean;
var spare : MissId;
begin
  switch wake
  case Ready:
    return true;
  case WaitMiss:
    return !miss[m].valid | miss[m].line != l;
  case WaitAnyMiss:
    return free_miss(spare);
  case WaitRelease:
    return !tracker_valid;
  end;
  return false;
end;

-- entries stay in age order, oldest in slot 0, and the slot of an issued operation follows its entry
procedure remove_slot(s : ReplaySlot; var next_l2 : Stage);
begin
  for x : ReplaySlot do
    if x >= s & x < REPLAY_DEPTH - 1 then
      replay[x] := replay[x + 1];
    end;
  end;
  undefine replay[REPLAY_DEPTH - 1];
  replay[REPLAY_DEPTH - 1].valid := false;
  if l2.valid then
    if l2.again then
      if l2.slot > s then
        l2.slot := l2.slot - 1;
      end;
    end;
  end;
  if next_l2.valid then
    if next_l2.again then
      if next_l2.slot > s then
        next_l2.slot := next_l2.slot - 1;
      end;
    end;
  end;
end;

function free_slot(var slot : ReplaySlot) : boolean;
begin
  for s : ReplaySlot do
    if !replay[s].valid then
      slot := s;
      return true;
    end;
  end;
  return false;
end;

-- miss at L3: join the entry of the line, take a free one, or wait for a release
procedure take_miss(l : Line; var wake : Wake; var m : MissId);
begin
  if miss_of(l, m) then
    wake := WaitMiss;
  elsif free_miss(m) then
    miss[m].valid := true;
    miss[m].line := l;
    miss[m].stale := false;
    miss[m].epoch := 0;
    if l = 0 then
      miss[m].epoch := epoch;
    end;
    send_meta(ReadLine, m, 0);
    wake := WaitMiss;
  else
    cover "miss waits for a free miss entry" true;
    undefine m;
    wake := WaitAnyMiss;
  end;
end;

procedure leave(var parking : Parking; wake : Wake; var m : MissId);
begin
  parking.valid := true;
  parking.again := l3.again;
  if l3.again then
    parking.slot := l3.slot;
  end;
  parking.op := l3.op;
  parking.page := l3.page;
  if !isundefined(l3.after_map) then
    parking.after_map := l3.after_map;
  end;
  if !isundefined(l3.after_reloc) then
    parking.after_reloc := l3.after_reloc;
  end;
  parking.wake := wake;
  if wake = WaitMiss then
    parking.miss := m;
  end;
end;

procedure done(var next_l2 : Stage);
begin
  if l3.again then
    remove_slot(l3.slot, next_l2);
  end;
end;

procedure stage_l3(pending : LineWrite; var parking : Parking; var next_l2 : Stage);
var wake : Wake;
var m : MissId;
var w : Way;
var row : TagRow;
var killed : boolean;
var fill_now : boolean;
begin
  if !l3.valid then
    return;
  end;
  killed := false;
  fill_now := false;
  if pending.valid then
    fill_now := pending.op = OpFill;
    if is_lookup(l3) & !BUG_NO_REPLAY_ON_WRITE & pending.set = set_of(l3.page) then
      killed := true;
    end;
  end;
  killed := killed | l3.killed;

  switch l3.op
  case OpLookup:
    if killed then
      cover "lookup sent back by a line write" true;
      leave(parking, Ready, m);
    elsif l3.held then
      cover "LOOKUP held by a relocation" true;
      leave(parking, WaitRelease, m);
    elsif l3.hit then
      assert l3.data.line = line_of(l3.page) "LOOKUP returned an entry of another line";
      assert l3.page != 0 | l3.data.version = current "LOOKUP returned a stale location";
      if !isundefined(l3.after_map) then
        assert !l3.after_map "LOOKUP sent after a MAP returned the entry that the MAP replaced";
      end;
      if !isundefined(l3.after_reloc) then
        assert !l3.after_reloc "LOOKUP sent after a RELOC answered before the relocation ended";
      end;
      done(next_l2);
    else
      take_miss(line_of(l3.page), wake, m);
      leave(parking, wake, m);
    end;

  case OpMap:
    -- a MAP answered busy does not depend on the line, so it is never sent back
    if l3.held then
      if l3.busy then
        cover "MAP answered busy at L0" true;
      else
        cover "MAP answered busy at L2" true;
      end;
      assert map_met_reloc "MAP answered BUSY with no relocation of its page in flight at its transfer";
      map_done();
      done(next_l2);
    elsif killed then
      leave(parking, Ready, m);
    elsif l3.hit then
      assert l3.data.line = 0 "MAP merged into another line";
      assert l3.data.version = current "MAP returned a stale previous entry";
      assert !map_overlaps "MAP accepted during a relocation of its page changed the entry";
      if map_ahead_of_reloc then
        cover "MAP ahead of a waiting RELOC writes its entry" true;
      end;
      line_write.valid := true;
      line_write.op := OpMap;
      line_write.set := 0;
      line_write.way := l3.way;
      line_write.data := l3.data;
      line_write.data.version := next_version;
      send_meta(WriteEntry, 0, next_version);
      mark_stale(0);
      current := next_version;
      next_version := next_version + 1;
      map_done();
      done(next_l2);
    else
      take_miss(0, wake, m);
      leave(parking, wake, m);
    end;

  -- the compactor retries after any fill written since its lookup was requested
  case OpCompactor:
    if killed then
      cover "compactor lookup sent back by a line write" true;
      compactor.state := CompLookup;
    elsif l3.hit then
      assert l3.data.line = 0 & l3.data.version = current "compactor read a stale location";
      compactor.state := CompMoving;
      undefine compactor.fill_seen;
    else
      take_miss(0, wake, m);
      if fill_now then
        compactor.state := CompLookup;
      elsif compactor.fill_seen then
        compactor.state := CompQueued;
        undefine compactor.fill_seen;
      else
        compactor.state := CompWaitFill;
        undefine compactor.fill_seen;
      end;
    end;

  case OpFill:
    -- reuse the way that holds the line, else the first invalid way, else the victim
    row := l3.tags;
    if !BUG_FILL_NO_REUSE & find_way(row, l3.data.line, w) then
    elsif exists x : Way do !row[x].valid endexists then
      for x : Way do
        if !row[WAYS-1-x].valid then
          w := WAYS-1-x;
        end;
      end;
    else
      cover "fill replaces the victim way" true;
      w := victim;
      victim := (victim + 1) % WAYS;
    end;
    row[w].valid := true;
    row[w].line := l3.data.line;
    line_write.valid := true;
    line_write.op := OpFill;
    line_write.set := set_of(l3.page);
    line_write.tags := row;
    line_write.way := w;
    line_write.data := l3.data;
    line_write.miss := l3.miss;

  case OpCommit:
    if l3.hit then
      line_write.valid := true;
      line_write.op := OpCommit;
      line_write.set := 0;
      line_write.way := l3.way;
      line_write.data := l3.data;
      line_write.data.version := next_version;
    end;
    if exists x : MissId do miss[x].valid & miss[x].line = 0 endexists then
      cover "commit meets an outstanding read of its line" true;
    end;
    send_meta(WriteEntry, 0, next_version);
    mark_stale(0);
    current := next_version;
    next_version := next_version + 1;
    tracker_valid := false;
    wake_release();
    reloc_done();
    compactor.state := CompDone;

  case OpRelease:
    cover "relocation answered full" true;
    tracker_valid := false;
    wake_release();
    reloc_done();
    compactor.state := CompDone;

  case OpInvalidate:
    row := l3.tags;
    if find_way(row, 0, w) then
      undefine row[w];
      row[w].valid := false;
      line_write.valid := true;
      line_write.op := OpInvalidate;
      line_write.set := 0;
      line_write.tags := row;
    end;
    mark_stale(0);
    epoch := epoch + 1;

  case OpReloc:
    assert !l3.held "second relocation of one page";

  else
    error "unexpected operation at L3";
  end;
end;

-- the entry is written after this cycle's releases, which wake only entries already written
procedure settle(var parking : Parking; var next_l2 : Stage);
var slot : ReplaySlot;
begin
  if !parking.valid then
    return;
  end;
  if parking.again & !BUG_PARK_ORDER_AGE then
    slot := parking.slot;
    if exists x : ReplaySlot do x > slot & replay[x].valid endexists then
      cover "replayed entry keeps its age ahead of a younger one" true;
    end;
  else
    if parking.again then
      remove_slot(parking.slot, next_l2);
    end;
    assert free_slot(slot) "replay queue full, lookup lost";
  end;
  undefine replay[slot];
  replay[slot].valid := true;
  replay[slot].issued := false;
  replay[slot].op := parking.op;
  replay[slot].page := parking.page;
  if !isundefined(parking.after_map) then
    cover "LOOKUP sent after a MAP waits for it" true;
    replay[slot].after_map := parking.after_map;
  end;
  if !isundefined(parking.after_reloc) then
    replay[slot].after_reloc := parking.after_reloc;
  end;
  if parking.wake != Ready & satisfied(parking.wake, parking.miss, line_of(parking.page)) then
    cover "replay entry ready as it is written" true;
  end;
  if parking.wake = Ready
     | (!BUG_NO_WAKE_CHECK & satisfied(parking.wake, parking.miss, line_of(parking.page))) then
    replay[slot].wake := Ready;
  else
    replay[slot].wake := parking.wake;
    if parking.wake = WaitMiss then
      replay[slot].miss := parking.miss;
    end;
  end;
end;

procedure write_line(pending : LineWrite);
var m : MissId;
var set : SetIndex;
begin
  set := pending.set;
  if pending.op = OpFill | pending.op = OpInvalidate then
    tags[set] := pending.tags;
    for x : Way do
      if !tags[set][x].valid then
        clear data[set][x];
        data[set][x].line := NO_LINE;
      end;
    end;
  end;
  if pending.op != OpInvalidate then
    data[set][pending.way] := pending.data;
  end;
  if pending.op = OpFill then
    m := pending.miss;
    undefine miss[m];
    miss[m].valid := false;
    wake_miss(m);
    if compactor.state = CompWaitFill then
      compactor.state := CompQueued;
    elsif compactor.state = CompLookup | compactor.state = CompInPipe then
      compactor.fill_seen := true;
    end;
  end;
end;

-- L1 read of the set, with the tag compare that the hardware makes at L2 on the same row
procedure read_set(var s : Stage; op : Op; p : Page; busy : boolean);
var w : Way;
var set : SetIndex;
begin
  undefine s;
  s.valid := true;
  s.op := op;
  s.page := p;
  s.again := false;
  s.busy := busy;
  s.held := busy;
  s.killed := false;
  set := set_of(p);
  if busy then
    return;
  end;
  if BUG_HAZARD_AT_L1 & (op = OpLookup | op = OpMap) then
    s.held := p = 0 & tracker_valid;
  end;
  if op = OpLookup | op = OpMap | op = OpCompactor | op = OpCommit then
    s.hit := find_way(tags[set], line_of(p), w);
    if s.hit then
      s.way := w;
      s.data := data[set][w];
    end;
  end;
  if op = OpFill | op = OpInvalidate then
    s.tags := tags[set];
  end;
end;

function issuable(s : ReplaySlot) : boolean;
begin
  if !waiting(s) then
    return false;
  end;
  if replay[s].wake != Ready then
    return false;
  end;
  return replay[s].op != OpMap | !set_held(set_of(replay[s].page));
end;

function ready(s : ReplaySlot) : boolean;
begin
  if !waiting(s) then
    return false;
  end;
  return replay[s].wake = Ready;
end;

function any_ready() : boolean;
begin
  return exists x : ReplaySlot do ready(x) endexists;
end;

-- a MAP that has not yet taken effect, leaving out one flagged at L0
function open_map(s : Stage) : boolean;
begin
  return s.valid & s.op = OpMap & !s.busy;
end;

-- an issued entry is counted in L2 or L3 instead
function map_parked() : boolean;
begin
  return exists x : ReplaySlot do waiting(x) & replay[x].op = OpMap endexists;
end;

function map_of_page(p : Page) : boolean;
begin
  return (exists x : ReplaySlot do waiting(x) & replay[x].op = OpMap & replay[x].page = p endexists)
    | (open_map(l2) & l2.page = p)
    | (open_map(l3) & l3.page = p);
end;

-- the oldest ready entry goes first, and a MAP that waits for its set stops the others
function replay_turn(s : ReplaySlot) : boolean;
begin
  if BUG_REPLAY_ANY_ORDER then
    return issuable(s);
  end;
  for x : ReplaySlot do
    if ready(x) then
      return x = s & issuable(s);
    end;
  end;
  return false;
end;

function host_turn() : boolean;
begin
  if BUG_REPLAY_ANY_ORDER then
    return !exists x : ReplaySlot do issuable(x) endexists;
  end;
  return !any_ready();
end;

function host_can_issue() : boolean;
begin
  if !request.valid then
    return false;
  end;
  switch request.op
  case OpLookup:
    return replay_credit() & meta_credit();
  case OpMap:
    -- a MAP that met its page's relocation at L0 is answered busy without a slot
    if request.busy then
      return true;
    end;
    return replay_credit() & meta_credit() & !set_held(0);
  case OpReloc:
    if BUG_RELOC_PASSES_MAP then
      return true;
    end;
    return reloc_in_order;
  case OpInvalidate:
    return !set_held(0);
  end;
  return false;
end;

-- L1 selection on the registers at the start of the cycle
function select(slot : ReplaySlot) : Select;
var m : MissId;
begin
  if line_write.valid then
    return SelWrite;
  end;
  if line_count > 0 then
    m := lines[0].miss;
    if !set_held(set_of(page_of(lines[0].data.line))) then
      if !miss[m].valid then
        return SelFill;
      end;
      if !miss[m].stale then
        return SelFill;
      end;
      if meta_credit() then
        return SelReread;
      end;
    end;
  end;
  if compactor.state = CompCommit & !set_held(0) & meta_credit() then
    return SelCommit;
  end;
  if compactor.state = CompRelease then
    return SelRelease;
  end;
  if compactor.state = CompLookup & meta_credit()
     & (!BUG_COMPACTOR_USES_REPLAY | replay_used() < REPLAY_DEPTH) then
    return SelCompactor;
  end;
  if any_ready() & !host_turn() then
    if meta_credit() & replay_turn(slot) then
      return SelReplay;
    end;
    return SelNone;
  end;
  if host_turn() & host_can_issue() then
    return SelHost;
  end;
  return SelNone;
end;

procedure issue(sel : Select; slot : ReplaySlot; var s : Stage);
var head : LineResponse;
var m : MissId;
begin
  undefine s;
  s.valid := false;

  switch sel
  case SelFill, SelReread:
    head := lines[0];
    for i := 0 to LINE_DEPTH-2 do
      if i + 1 < line_count then
        lines[i] := lines[i+1];
      else
        undefine lines[i];
      end;
    end;
    undefine lines[LINE_DEPTH-1];
    line_count := line_count - 1;
    m := head.miss;
    assert miss[m].valid "line with no read outstanding";
    if sel = SelReread then
      -- a stale fill is dropped and the line read again
      cover "stale fill dropped" true;
      miss[m].stale := false;
      miss[m].epoch := epoch;
      send_meta(ReadLine, m, 0);
    else
      read_set(s, OpFill, page_of(head.data.line), false);
      s.data := head.data;
      s.miss := m;
    end;

  case SelCommit:
    read_set(s, OpCommit, 0, false);
    compactor.state := CompCommitInPipe;

  case SelRelease:
    read_set(s, OpRelease, 0, false);
    compactor.state := CompReleaseInPipe;

  case SelCompactor:
    read_set(s, OpCompactor, 0, false);
    compactor.state := CompInPipe;

  case SelReplay:
    read_set(s, replay[slot].op, replay[slot].page, false);
    s.again := true;
    s.slot := slot;
    if !isundefined(replay[slot].after_map) then
      s.after_map := replay[slot].after_map;
    end;
    if !isundefined(replay[slot].after_reloc) then
      s.after_reloc := replay[slot].after_reloc;
    end;
    undefine replay[slot];
    replay[slot].valid := true;
    replay[slot].issued := true;

  case SelHost:
    read_set(s, request.op, request.page, request.busy);
    if !isundefined(request.after_map) then
      s.after_map := request.after_map;
    end;
    if !isundefined(request.after_reloc) then
      s.after_reloc := request.after_reloc;
    end;
    undefine request;
    request.valid := false;
  end;
end;

procedure serve_meta(serve : 0..2);
var pick : 0..META_DEPTH-1;
var m : MissId;
begin
  if serve = 0 then
    return;
  end;
  if serve = 1 then
    pick := 0;
  else
    pick := 0;
    for i := META_DEPTH-1 to 1 by -1 do
      if i < meta_count then
        if meta_queue[i].kind != meta_queue[0].kind then
          pick := i;
        end;
      end;
    end;
  end;
  if meta_queue[pick].kind = WriteEntry then
    meta_version := meta_queue[pick].version;
  elsif line_count = LINE_DEPTH then
    return;
  else
    m := meta_queue[pick].miss;
    undefine lines[line_count];
    lines[line_count].miss := m;
    lines[line_count].data.line := miss[m].line;
    lines[line_count].data.epoch := meta_queue[pick].epoch;
    if miss[m].line = 0 then
      lines[line_count].data.version := meta_version;
    else
      lines[line_count].data.version := 0;
    end;
    line_count := line_count + 1;
  end;
  for i := 0 to META_DEPTH-2 do
    if i >= pick & i + 1 < meta_count then
      meta_queue[i] := meta_queue[i+1];
    elsif i >= pick then
      undefine meta_queue[i];
    end;
  end;
  undefine meta_queue[META_DEPTH-1];
  meta_count := meta_count - 1;
end;

-- one clock cycle
procedure cycle(host : 0..PAGES+3; serve : 0..2; move : 0..2; slot : ReplaySlot);
var sel : Select;
var next_l2 : Stage;
var pending : LineWrite;
var parking : Parking;
var allocate : boolean;
var l0_match : boolean;
var in_order : boolean;
begin
  sel := select(slot);

  -- a RELOC at L0 issues after a cycle with no MAP in flight, or with none of its page while it held L0
  in_order := !(map_parked() | open_map(l2) | open_map(l3)
                | (sel = SelHost & request.op = OpMap & !request.busy));
  if request.valid & sel != SelHost then
    if request.op = OpReloc then
      in_order := in_order | !map_of_page(request.page);
      if !reloc_in_order & map_pending then
        cover "RELOC waits at L0 for an earlier MAP of its page" true;
      end;
    end;
  end;

  -- hazard compare of the L0 word, on the tracker at the start of the cycle
  l0_match := false;
  if request.valid & !BUG_NO_L0_BUSY then
    if request.op = OpMap | request.op = OpReloc then
      l0_match := request.page = 0 & tracker_valid;
    end;
  end;

  -- L2 hazard compare and relocation entry
  allocate := false;
  if l2.valid & !l2.busy then
    if (l2.op = OpLookup | l2.op = OpMap) & !BUG_HAZARD_AT_L1 then
      l2.held := l2.page = 0 & tracker_valid;
    elsif l2.op = OpReloc then
      l2.held := tracker_valid;
      allocate := !tracker_valid;
    end;
    if l2.held & (l2.op = OpLookup | l2.op = OpMap) then
      undefine l2.hit;
      undefine l2.way;
      undefine l2.data;
    end;
  end;

  -- L1
  issue(sel, slot, next_l2);

  -- L3 decides on its registered copy while the line write lands
  pending := line_write;
  undefine line_write;
  line_write.valid := false;
  undefine parking;
  parking.valid := false;
  stage_l3(pending, parking, next_l2);
  if !map_pending then
    undefine next_l2.after_map;
  end;
  if !reloc_in_flight() then
    undefine next_l2.after_reloc;
  end;
  if pending.valid then
    write_line(pending);
  end;

  -- compactor start and move end
  if move = 1 & compactor.state = CompQueued then
    compactor.state := CompLookup;
    compactor.fill_seen := false;
  elsif move = 1 then
    compactor.state := CompCommit;
    reloc_phase := RelocEnding;
  elsif move = 2 then
    -- no destination
    compactor.state := CompRelease;
    reloc_phase := RelocEnding;
    if map_pending then
      map_overlaps := false;
    end;
  end;

  settle(parking, next_l2);

  if allocate then
    if map_pending then
      assert !map_ahead_of_reloc "RELOC took effect before a MAP sent ahead of it";
    end;
    tracker_valid := true;
    compactor.state := CompQueued;
  end;

  -- pipeline advance, with the L2 lookup sent back by a line write
  l3 := l2;
  if pending.valid & is_lookup(l2) & !BUG_NO_REPLAY_ON_WRITE then
    if pending.set = set_of(l2.page) then
      l3.killed := true;
    end;
  end;
  if l3.valid & l3.killed then
    undefine l3.hit;
    undefine l3.way;
    undefine l3.data;
  end;
  l2 := next_l2;

  serve_meta(serve);

  -- a MAP or RELOC that meets its page's relocation at L0 stays flagged until it issues
  if request.valid & l0_match then
    request.busy := true;
  end;

  -- host transfer into L0, in the cycle in which L0 empties
  if host < PAGES + 3 then
    undefine request;
    request.valid := true;
    request.busy := false;
  end;
  if host < PAGES then
    request.op := OpLookup;
    request.page := host;
    if host = 0 & map_pending then
      request.after_map := true;
    end;
    if host = 0 & reloc_in_flight() then
      request.after_reloc := true;
    end;
    lookups_left := lookups_left - 1;
  elsif host = PAGES then
    request.op := OpMap;
    request.page := 0;
    map_pending := true;
    map_overlaps := reloc_phase = RelocMoving;
    map_met_reloc := reloc_in_flight();
    map_ahead_of_reloc := false;
    maps_left := maps_left - 1;
  elsif host = PAGES + 1 then
    request.op := OpReloc;
    request.page := 0;
    reloc_phase := RelocMoving;
    if map_pending then
      map_ahead_of_reloc := true;
    end;
    relocs_left := relocs_left - 1;
  elsif host = PAGES + 2 then
    request.op := OpInvalidate;
    request.page := 0;
    invalidates_left := invalidates_left - 1;
  end;
  if request.valid & request.op = OpReloc then
    reloc_in_order := in_order;
  else
    undefine reloc_in_order;
  end;
end;

startstate "reset"
begin
  undefine request;
  request.valid := false;
  lookups_left := LOOKUPS;
  maps_left := MAPS;
  relocs_left := RELOCS;
  invalidates_left := INVALIDATES;

  for s : SetIndex do
    for w : Way do
      undefine tags[s][w];
      tags[s][w].valid := false;
      clear data[s][w];
      data[s][w].line := NO_LINE;
    end;
  end;
  victim := 0;

  undefine l2;
  l2.valid := false;
  undefine l3;
  l3.valid := false;
  undefine line_write;
  line_write.valid := false;

  for m : MissId do
    undefine miss[m];
    miss[m].valid := false;
  end;
  for s : ReplaySlot do
    undefine replay[s];
    replay[s].valid := false;
  end;
  tracker_valid := false;
  undefine compactor;
  compactor.state := CompIdle;
  undefine reloc_in_order;

  undefine meta_queue;
  meta_count := 0;
  undefine lines;
  line_count := 0;
  meta_version := 0;

  map_pending := false;
  undefine map_overlaps;
  undefine map_met_reloc;
  undefine map_ahead_of_reloc;
  reloc_phase := RelocNone;
  current := 0;
  next_version := 1;
  epoch := 0;
end;

-- the replay queue may issue its ready entries in any order
ruleset host : 0..PAGES+3; serve : 0..2; move : 0..2; slot : ReplaySlot do
  rule "cycle"
    (host = PAGES + 3
     | (((host < PAGES & lookups_left > 0)
         | (host = PAGES & maps_left > 0)
         | (host = PAGES + 1 & relocs_left > 0)
         | (host = PAGES + 2 & invalidates_left > 0))
        & (!request.valid | select(slot) = SelHost)))
    & (serve = 0
       | (meta_count > 0 & (serve = 1 | BUG_SPLIT_META_QUEUES)))
    & (move = 0
       | compactor.state = CompMoving
       | (move = 1 & compactor.state = CompQueued))
    & (replay_turn(slot) | (slot = 0 & !exists x : ReplaySlot do replay_turn(x) endexists))
  ==>
  begin
    cycle(host, serve, move, slot);
  end;
end;

-- every operation that the host sent has left the block, whatever it may still send
function idle() : boolean;
begin
  return !request.valid & !l2.valid & !l3.valid & !line_write.valid
    & replay_used() = 0 & meta_count = 0 & line_count = 0
    & (forall m : MissId do !miss[m].valid endforall)
    & !tracker_valid & (compactor.state = CompIdle | compactor.state = CompDone);
end;

-- properties

invariant "no line in two ways"
  forall s : SetIndex do forall x : Way do forall y : Way do
    (x < y & tags[s][x].valid & tags[s][y].valid) -> tags[s][x].line != tags[s][y].line
  endforall endforall endforall;

invariant "an invalidate is never undone"
  !line_write.valid ->
    forall x : Way do (tags[0][x].valid & tags[0][x].line = 0) -> data[0][x].epoch = epoch endforall;

liveness "every lookup is answered" idle();
