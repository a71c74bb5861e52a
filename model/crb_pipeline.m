const
  WAYS : 2;
  LINES : 3;
  PAGES : LINES + 1;
  NO_LINE : LINES;
  MISS_ENTRIES : 2;
  REPLAY_DEPTH : 2;
  META_DEPTH : 3;
  LINE_DEPTH : 2;
  LOOKUPS : 3;
  MAPS : 1;
  RELOCS : 1;
  INVALIDATES : 1;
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

type
  Way : 0..WAYS-1;
  Line : 0..LINES-1;
  -- page 0 is the page that is mapped and relocated, page 1 shares its line
  Page : 0..PAGES-1;
  MissId : 0..MISS_ENTRIES-1;
  ReplaySlot : 0..REPLAY_DEPTH-1;
  Version : 0..VERSIONS-1;
  Epoch : 0..EPOCHS-1;

  Op : enum { OpLookup, OpMap, OpReloc, OpInvalidate, OpCompactor, OpFill, OpCommit };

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

  Stage : record
    valid : boolean;
    op : Op;
    page : Page;
    after_map : boolean;
    held : boolean;
    killed : boolean;
    hit : boolean;
    way : Way;
    data : DataRow;
    tags : TagRow;
    victim : Way;
    miss : MissId;
  end;

  LineWrite : record
    valid : boolean;
    op : Op;
    tags : TagRow;
    data_valid : boolean;
    way : Way;
    data : DataRow;
    victim : Way;
    miss : MissId;
  end;

  MissEntry : record
    valid : boolean;
    line : Line;
    stale : boolean;
    epoch : Epoch;
  end;

  Wake : enum { Ready, WaitMiss, WaitAnyMiss, WaitRelease };

  ReplayEntry : record
    valid : boolean;
    op : Op;
    page : Page;
    after_map : boolean;
    wake : Wake;
    miss : MissId;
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

  CompactorState : enum { CompIdle, CompLookup, CompInPipe, CompWaitMiss, CompWaitAny,
                          CompMoving, CompCommit, CompCommitInPipe, CompDone };

  Compactor : record
    state : CompactorState;
    miss : MissId;
  end;

  -- a lookup leaving L3 for the replay queue or the retry register
  Parking : record
    valid : boolean;
    op : Op;
    page : Page;
    after_map : boolean;
    wake : Wake;
    miss : MissId;
  end;

  HostRequest : record
    valid : boolean;
    op : Op;
    page : Page;
    after_map : boolean;
  end;

var
  -- host port
  request : HostRequest;
  lookups_left : 0..LOOKUPS;
  maps_left : 0..MAPS;
  relocs_left : 0..RELOCS;
  invalidates_left : 0..INVALIDATES;

  -- one set of the cache
  tags : TagRow;
  data : array [Way] of DataRow;
  round_robin : Way;

  -- pipeline registers
  l2 : Stage;
  l3 : Stage;
  line_write : LineWrite;

  -- tables
  miss : array [MissId] of MissEntry;
  replay : array [ReplaySlot] of ReplayEntry;
  tracker_valid : boolean;
  compactor : Compactor;

  -- metadata port and engine
  meta_queue : array [0..META_DEPTH-1] of MetaRequest;
  meta_count : 0..META_DEPTH;
  lines : array [0..LINE_DEPTH-1] of LineResponse;
  line_count : 0..LINE_DEPTH;
  meta_version : Version;

  -- reference state
  map_pending : boolean;
  current : Version;
  next_version : 0..VERSIONS;
  epoch : Epoch;

function line_of(p : Page) : Line;
begin
  if p = 0 then
    return 0;
  end;
  return p - 1;
end;

function is_lookup(s : Stage) : boolean;
begin
  return s.valid & (s.op = OpLookup | s.op = OpMap | s.op = OpCompactor);
end;

function is_host(s : Stage) : boolean;
begin
  return s.valid & (s.op = OpLookup | s.op = OpMap);
end;

function changes_line(s : Stage) : boolean;
begin
  return s.valid & (s.op = OpFill | s.op = OpCommit | s.op = OpInvalidate
                    | (s.op = OpMap & !s.held));
end;

function may_send_meta(s : Stage) : boolean;
begin
  return s.valid & (s.op = OpLookup | s.op = OpMap | s.op = OpCompactor | s.op = OpCommit);
end;

-- the set is held from the read of a line change to its write
function set_held() : boolean;
begin
  if BUG_NO_SET_HOLD then
    return false;
  end;
  return changes_line(l2) | changes_line(l3) | line_write.valid;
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

-- a host LOOKUP or MAP needs a replay slot for itself and each one in L2 and L3
function replay_credit() : boolean;
var ahead : 0..2;
begin
  ahead := 0;
  if is_host(l2) then
    ahead := ahead + 1;
  end;
  if is_host(l3) then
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

-- a LOOKUP sent after a MAP must see it, so it is marked until the MAP takes effect
procedure map_done();
begin
  map_pending := false;
  if request.valid then
    undefine request.after_map;
  end;
  undefine l2.after_map;
  undefine l3.after_map;
  for s : ReplaySlot do
    undefine replay[s].after_map;
  end;
end;

-- wake-up of entries already waiting
procedure wake_miss(m : MissId);
begin
  for s : ReplaySlot do
    if replay[s].valid then
      if replay[s].wake = WaitAnyMiss & !BUG_NO_MISS_RETRY then
        replay[s].wake := Ready;
      elsif replay[s].wake = WaitMiss then
        if replay[s].miss = m then
          replay[s].wake := Ready;
          undefine replay[s].miss;
        end;
      end;
    end;
  end;
  if compactor.state = CompWaitAny then
    compactor.state := CompLookup;
  elsif compactor.state = CompWaitMiss then
    if compactor.miss = m then
      compactor.state := CompLookup;
      undefine compactor.miss;
    end;
  end;
end;

procedure wake_release();
begin
  for s : ReplaySlot do
    if replay[s].valid & replay[s].wake = WaitRelease then
      replay[s].wake := Ready;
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

-- the queue is kept in age order, oldest in slot 0
procedure park(op : Op; p : Page; var after_map : boolean; wake : Wake; var m : MissId);
var slot : ReplaySlot;
var found : boolean;
begin
  found := false;
  for s : ReplaySlot do
    if !found & !replay[s].valid then
      slot := s;
      found := true;
    end;
  end;
  assert found "replay queue full, lookup lost";
  undefine replay[slot];
  replay[slot].valid := true;
  replay[slot].op := op;
  replay[slot].page := p;
  if !isundefined(after_map) then
    cover "LOOKUP sent after a MAP waits for it" true;
    replay[slot].after_map := after_map;
  end;
  if wake != Ready & satisfied(wake, m, line_of(p)) then
    cover "replay entry ready as it is written" true;
  end;
  if wake = Ready | (!BUG_NO_WAKE_CHECK & satisfied(wake, m, line_of(p))) then
    replay[slot].wake := Ready;
  else
    replay[slot].wake := wake;
    if wake = WaitMiss then
      replay[slot].miss := m;
    end;
  end;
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

procedure leave(var parking : Parking; op : Op; p : Page; wake : Wake; var m : MissId);
begin
  parking.valid := true;
  parking.op := op;
  parking.page := p;
  if !isundefined(l3.after_map) then
    parking.after_map := l3.after_map;
  end;
  parking.wake := wake;
  if wake = WaitMiss then
    parking.miss := m;
  end;
end;

procedure stage_l3(writing : boolean; var parking : Parking);
var wake : Wake;
var m : MissId;
var w : Way;
var row : TagRow;
var killed : boolean;
begin
  if !l3.valid then
    return;
  end;
  killed := l3.killed | (writing & is_lookup(l3) & !BUG_NO_REPLAY_ON_WRITE);

  switch l3.op
  case OpLookup:
    if killed then
      cover "lookup sent back by a line write" true;
      leave(parking, OpLookup, l3.page, Ready, m);
    elsif l3.held then
      leave(parking, OpLookup, l3.page, WaitRelease, m);
    elsif l3.hit then
      assert l3.data.line = line_of(l3.page) "LOOKUP returned an entry of another line";
      assert l3.page != 0 | l3.data.version = current "LOOKUP returned a stale location";
      if !isundefined(l3.after_map) then
        assert !l3.after_map "LOOKUP sent after a MAP returned the entry that the MAP replaced";
      end;
    else
      take_miss(line_of(l3.page), wake, m);
      leave(parking, OpLookup, l3.page, wake, m);
    end;

  case OpMap:
    if killed then
      leave(parking, OpMap, l3.page, Ready, m);
    elsif l3.held then
      cover "MAP answered busy" true;
      map_done();
    elsif l3.hit then
      assert l3.data.line = 0 "MAP merged into another line";
      assert l3.data.version = current "MAP returned a stale previous entry";
      line_write.valid := true;
      line_write.op := OpMap;
      line_write.tags := l3.tags;
      line_write.data_valid := true;
      line_write.way := l3.way;
      line_write.data := l3.data;
      line_write.data.version := next_version;
      line_write.victim := l3.victim;
      send_meta(WriteEntry, 0, next_version);
      mark_stale(0);
      current := next_version;
      next_version := next_version + 1;
      map_done();
    else
      take_miss(0, wake, m);
      leave(parking, OpMap, l3.page, wake, m);
    end;

  case OpCompactor:
    if killed then
      cover "compactor lookup sent back by a line write" true;
      leave(parking, OpCompactor, 0, Ready, m);
    elsif l3.hit then
      assert l3.data.line = 0 & l3.data.version = current "compactor read a stale location";
      compactor.state := CompMoving;
    else
      take_miss(0, wake, m);
      leave(parking, OpCompactor, 0, wake, m);
    end;

  case OpFill:
    -- reuse the way that holds the line, else an invalid way, else the victim
    row := l3.tags;
    if !BUG_FILL_NO_REUSE & find_way(row, l3.data.line, w) then
      line_write.victim := l3.victim;
    elsif exists x : Way do !row[x].valid endexists then
      for x : Way do
        if !row[WAYS-1-x].valid then
          w := WAYS-1-x;
        end;
      end;
      line_write.victim := l3.victim;
    else
      cover "fill replaces the victim way" true;
      w := l3.victim;
      line_write.victim := (l3.victim + 1) % WAYS;
    end;
    row[w].valid := true;
    row[w].line := l3.data.line;
    line_write.valid := true;
    line_write.op := OpFill;
    line_write.tags := row;
    line_write.data_valid := true;
    line_write.way := w;
    line_write.data := l3.data;
    line_write.miss := l3.miss;

  case OpCommit:
    if find_way(l3.tags, 0, w) then
      line_write.valid := true;
      line_write.op := OpCommit;
      line_write.tags := l3.tags;
      line_write.data_valid := true;
      line_write.way := w;
      line_write.data := l3.data;
      line_write.data.version := next_version;
      line_write.victim := l3.victim;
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
    compactor.state := CompDone;

  case OpInvalidate:
    row := l3.tags;
    if find_way(row, 0, w) then
      undefine row[w];
      row[w].valid := false;
      line_write.valid := true;
      line_write.op := OpInvalidate;
      line_write.tags := row;
      line_write.data_valid := false;
      line_write.victim := l3.victim;
    end;
    mark_stale(0);
    epoch := epoch + 1;

  else
    error "unexpected operation at L3";
  end;
end;

-- the entry is written after this cycle's releases, which wake only entries already written
procedure settle(var parking : Parking);
begin
  if !parking.valid then
    return;
  end;
  if parking.op != OpCompactor then
    park(parking.op, parking.page, parking.after_map, parking.wake, parking.miss);
  elsif parking.wake = Ready | (!BUG_NO_WAKE_CHECK & satisfied(parking.wake, parking.miss, 0)) then
    compactor.state := CompLookup;
  elsif parking.wake = WaitMiss then
    compactor.state := CompWaitMiss;
    compactor.miss := parking.miss;
  else
    compactor.state := CompWaitAny;
  end;
end;

procedure write_line(pending : LineWrite);
var m : MissId;
begin
  tags := pending.tags;
  if pending.data_valid then
    data[pending.way] := pending.data;
  end;
  round_robin := pending.victim;
  for x : Way do
    if !tags[x].valid then
      clear data[x];
      data[x].line := NO_LINE;
    end;
  end;
  if pending.op = OpFill then
    m := pending.miss;
    undefine miss[m];
    miss[m].valid := false;
    wake_miss(m);
  end;
end;

-- L1 read of the set for an operation
procedure read_set(var s : Stage; op : Op; p : Page);
var w : Way;
begin
  undefine s;
  s.valid := true;
  s.op := op;
  s.killed := false;
  if op = OpLookup | op = OpMap | op = OpCompactor then
    s.page := p;
    s.held := (op != OpCompactor) & p = 0 & tracker_valid;
    if s.held then
      return;
    end;
    s.hit := find_way(tags, line_of(p), w);
    if s.hit then
      s.way := w;
      s.data := data[w];
    end;
  end;
  if op = OpMap | op = OpCommit | op = OpFill | op = OpInvalidate then
    s.tags := tags;
    s.victim := round_robin;
  end;
  if op = OpCommit then
    if find_way(tags, 0, w) then
      s.data := data[w];
    end;
  end;
end;

function issuable(s : ReplaySlot) : boolean;
begin
  return replay[s].valid & replay[s].wake = Ready & (replay[s].op != OpMap | !set_held());
end;

function any_ready() : boolean;
begin
  return exists x : ReplaySlot do replay[x].valid & replay[x].wake = Ready endexists;
end;

-- the oldest ready entry goes first, and a MAP that waits for its set stops the others
function replay_turn(s : ReplaySlot) : boolean;
begin
  if BUG_REPLAY_ANY_ORDER then
    return issuable(s);
  end;
  for x : ReplaySlot do
    if replay[x].valid & replay[x].wake = Ready then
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

procedure unpark(s : ReplaySlot);
begin
  for x : ReplaySlot do
    if x >= s & x < REPLAY_DEPTH - 1 then
      replay[x] := replay[x + 1];
    end;
  end;
  undefine replay[REPLAY_DEPTH - 1];
  replay[REPLAY_DEPTH - 1].valid := false;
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
    return replay_credit() & meta_credit() & !set_held();
  case OpReloc:
    return true;
  case OpInvalidate:
    return !set_held();
  end;
  return false;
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
var next_l2 : Stage;
var writing : boolean;
var head : LineResponse;
var m : MissId;
var pending : LineWrite;
var parking : Parking;
var fill_ready : boolean;
begin
  undefine next_l2;
  next_l2.valid := false;
  writing := line_write.valid;

  -- L1 selection on the registers at the start of the cycle
  fill_ready := false;
  if !writing & line_count > 0 & !set_held() then
    fill_ready := true;
    if miss[lines[0].miss].valid then
      if miss[lines[0].miss].stale then
        fill_ready := meta_credit();
      end;
    end;
  end;

  if writing then
    -- line write
  elsif fill_ready then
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
    if miss[m].stale then
      -- a stale fill is dropped and the line read again
      cover "stale fill dropped" true;
      miss[m].stale := false;
      miss[m].epoch := epoch;
      send_meta(ReadLine, m, 0);
    else
      read_set(next_l2, OpFill, 0);
      next_l2.data := head.data;
      next_l2.miss := m;
      undefine next_l2.page;
    end;
  elsif compactor.state = CompCommit & !set_held() & meta_credit() then
    read_set(next_l2, OpCommit, 0);
    compactor.state := CompCommitInPipe;
  elsif compactor.state = CompLookup & meta_credit()
        & (!BUG_COMPACTOR_USES_REPLAY | replay_used() < REPLAY_DEPTH) then
    read_set(next_l2, OpCompactor, 0);
    compactor.state := CompInPipe;
  elsif any_ready() & !host_turn() then
    if meta_credit() & replay_turn(slot) then
      read_set(next_l2, replay[slot].op, replay[slot].page);
      if !isundefined(replay[slot].after_map) then
        next_l2.after_map := replay[slot].after_map;
      end;
      unpark(slot);
    end;
  elsif host_turn() & host_can_issue() then
    switch request.op
    case OpLookup, OpMap, OpInvalidate:
      read_set(next_l2, request.op, request.page);
      if !isundefined(request.after_map) then
        next_l2.after_map := request.after_map;
      end;
    case OpReloc:
      assert !tracker_valid "second relocation of one page";
      tracker_valid := true;
      compactor.state := CompLookup;
    end;
    undefine request;
    request.valid := false;
  end;

  -- L3 decides on its registered copy while the line write lands
  pending := line_write;
  undefine line_write;
  line_write.valid := false;
  undefine parking;
  parking.valid := false;
  stage_l3(writing, parking);
  if !map_pending then
    undefine next_l2.after_map;
  end;
  if writing then
    write_line(pending);
  end;

  -- compactor move and its end
  if move = 1 then
    compactor.state := CompCommit;
  elsif move = 2 then
    -- no destination: release the entry and answer full
    cover "relocation answered full" true;
    tracker_valid := false;
    wake_release();
    compactor.state := CompDone;
  end;

  settle(parking);

  -- pipeline advance, with the L2 lookup sent back by a line write
  l3 := l2;
  if writing & is_lookup(l2) & !BUG_NO_REPLAY_ON_WRITE then
    l3.killed := true;
  end;
  l2 := next_l2;

  serve_meta(serve);

  -- host presents its next request at L0
  if host < PAGES then
    request.valid := true;
    request.op := OpLookup;
    request.page := host;
    if host = 0 & map_pending then
      request.after_map := true;
    end;
    lookups_left := lookups_left - 1;
  elsif host = PAGES then
    request.valid := true;
    request.op := OpMap;
    request.page := 0;
    map_pending := true;
    maps_left := maps_left - 1;
  elsif host = PAGES + 1 then
    request.valid := true;
    request.op := OpReloc;
    request.page := 0;
    relocs_left := relocs_left - 1;
  elsif host = PAGES + 2 then
    request.valid := true;
    request.op := OpInvalidate;
    request.page := 0;
    invalidates_left := invalidates_left - 1;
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

  for w : Way do
    undefine tags[w];
    tags[w].valid := false;
    clear data[w];
    data[w].line := NO_LINE;
  end;
  round_robin := 0;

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

  undefine meta_queue;
  meta_count := 0;
  undefine lines;
  line_count := 0;
  meta_version := 0;

  map_pending := false;
  current := 0;
  next_version := 1;
  epoch := 0;
end;

-- the replay queue may issue its ready entries in any order
ruleset host : 0..PAGES+3; serve : 0..2; move : 0..2; slot : ReplaySlot do
  rule "cycle"
    (host = PAGES + 3
     | (!request.valid
        & ((host < PAGES & lookups_left > 0)
           | (host = PAGES & maps_left > 0)
           | (host = PAGES + 1 & relocs_left > 0)
           | (host = PAGES + 2 & invalidates_left > 0))))
    & (serve = 0
       | (meta_count > 0 & (serve = 1 | BUG_SPLIT_META_QUEUES)))
    & (move = 0 | compactor.state = CompMoving)
    & (replay_turn(slot) | (slot = 0 & !exists x : ReplaySlot do replay_turn(x) endexists))
  ==>
  begin
    cycle(host, serve, move, slot);
  end;
end;

function all_done() : boolean;
begin
  return lookups_left = 0 & maps_left = 0 & relocs_left = 0 & invalidates_left = 0
    & !request.valid & !l2.valid & !l3.valid & !line_write.valid
    & replay_used() = 0 & meta_count = 0 & line_count = 0
    & (forall m : MissId do !miss[m].valid endforall)
    & !tracker_valid & (compactor.state = CompIdle | compactor.state = CompDone);
end;

-- properties

invariant "no line in two ways"
  forall x : Way do forall y : Way do
    (x < y & tags[x].valid & tags[y].valid) -> tags[x].line != tags[y].line
  endforall endforall;

invariant "an invalidate is never undone"
  !line_write.valid ->
    forall x : Way do (tags[x].valid & tags[x].line = 0) -> data[x].epoch = epoch endforall;

liveness "every lookup is answered" all_done();
