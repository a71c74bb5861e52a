const
  CHANNELS : 2;
  RUNS_PER_CHANNEL : 2;
  RUNS : CHANNELS * RUNS_PER_CHANNEL;
  BEATS : 2;
  LOOKUPS : 3;
  MAPS : 1;
  RELOCS : 2;
  TRACKER_ENTRIES : 2;
  REPLAY_DEPTH : 2;
  RESPONSE_DEPTH : 2;
  META_DEPTH : 2;

  -- the design's lanes hold 6 beats, and 2 credits hold the model's whole chunk
  LINK_DEPTH : 2;

  TIMER_DEPTH : 5;
  VERSIONS : 2;

  -- the compactor takes one relocation at a time unless the next lookup may overlap a move
  COMPACTOR_OVERLAP : false;

  -- deliberately broken variants, each false in the normal run
  BUG_COMPACTOR_USES_REPLAY : false;
  BUG_FULL_KEEPS_ENTRY : false;
  BUG_MAP_NOT_BUSY : false;
  BUG_RELOC_NOT_BUSY : false;
  BUG_NO_STALE_MARK : false;
  BUG_SPLIT_META_QUEUES : false;
  BUG_DONE_ON_LAST_SENT : false;
  BUG_DONE_PER_BEAT : false;
  BUG_REREAD_AT_MARK : false;
  BUG_FREE_AT_COMMIT : false;
  BUG_RELOC_PASSES_MAP : false;

type
  RunId : 0..RUNS-1;
  ChannelId : 0..CHANNELS-1;
  Version : 0..VERSIONS-1;
  BeatCount : 0..BEATS;
  EntryId : 0..TRACKER_ENTRIES-1;
  ReplaySlot : 0..REPLAY_DEPTH-1;
  ReplayCount : 0..REPLAY_DEPTH;
  ResponseCount : 0..RESPONSE_DEPTH;
  MetaCount : 0..META_DEPTH;
  LinkCount : 0..LINK_DEPTH;
  TimerCount : 0..TIMER_DEPTH;

  Owner : enum { Free, HostNew, Mapped, Returned, RelocDest, RelocSource, OtherPage };

  HostOp : enum { OpLookup, OpLookupOther, OpMap, OpReloc, OpAlloc, OpFree };

  Request : record
    valid : boolean;
    op : HostOp;
    run : RunId;
  end;

  ResponseKind : enum { RspEntry, RspOther, RspPrevious, RspMapBusy, RspRelocNew, RspRelocBusy, RspRelocFull };

  Response : record
    kind : ResponseKind;
    run : RunId;
    source : RunId;
    version : Version;
  end;

  MetaKind : enum { ReadLine, WriteEntry };

  MetaRequest : record
    kind : MetaKind;
    run : RunId;
  end;

  MetaQueue : record
    count : MetaCount;
    slot : array [0..META_DEPTH-1] of MetaRequest;
  end;

  LineQueue : record
    count : MetaCount;
    slot : array [0..META_DEPTH-1] of RunId;
  end;

  Wake : enum { WaitFill, WaitRelease, Ready };

  ReplayEntry : record
    valid : boolean;
    op : HostOp;
    run : RunId;
    wake : Wake;
    entry : EntryId;
  end;

  TrackerStage : enum { Waiting, InFront, InMover };

  TrackerEntry : record
    valid : boolean;
    stage : TrackerStage;
  end;

  FrontState : enum { FrontIdle, FrontLookup, FrontWaitFill, FrontAllocate, FrontHandOff };

  Front : record
    state : FrontState;
    entry : EntryId;
    source : RunId;
    dest : RunId;
  end;

  MoverState : enum { MoverIdle, MoverSend, MoverWaitDone, MoverCommit };

  Mover : record
    state : MoverState;
    entry : EntryId;
    source : RunId;
    dest : RunId;
    sent : BeatCount;
  end;

  Content : record
    version : Version;
    beats : BeatCount;
  end;

  TimerKind : enum { LeaseEnd, SourceFree };

  TimerEvent : record
    kind : TimerKind;
    run : RunId;
    version : Version;
  end;

var
  -- host
  lookups_left : 0..LOOKUPS;
  maps_left : 0..MAPS;
  relocs_left : 0..RELOCS;
  pending_lookups : 0..LOOKUPS;
  pending_maps : 0..MAPS;
  pending_relocs : 0..RELOCS;
  host_new_run : RunId;
  host_return_run : RunId;
  next_version : Version;
  request : Request;

  -- lookup pipeline and its tables
  line_valid : boolean;
  line_entry : RunId;
  miss_valid : boolean;
  miss_stale : boolean;
  replay : array [ReplaySlot] of ReplayEntry;
  tracker : array [EntryId] of TrackerEntry;
  responses : array [0..RESPONSE_DEPTH-1] of Response;
  response_count : ResponseCount;

  -- compactor
  front : Front;
  mover : Mover;
  link : array [0..LINK_DEPTH-1] of Version;
  link_count : LinkCount;
  write_done : boolean;

  -- metadata engine
  meta_queue : MetaQueue;
  meta_writes : MetaQueue;
  meta_lines : LineQueue;
  meta_entry : RunId;

  -- channel storage and time
  owner : array [RunId] of Owner;
  content : array [RunId] of Content;
  timers : array [0..TIMER_DEPTH-1] of TimerEvent;
  timer_count : TimerCount;

  -- reference state
  mapping : RunId;
  page_version : Version;
  map_met_reloc : boolean;

function channel_of(run : RunId) : ChannelId;
begin
  return run / RUNS_PER_CHANNEL;
end;

function replay_used() : ReplayCount;
var count : ReplayCount;
begin
  count := 0;
  for s : ReplaySlot do
    if replay[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function replay_free() : boolean;
begin
  return replay_used() < REPLAY_DEPTH;
end;

function replay_ready() : boolean;
begin
  return exists s : ReplaySlot do replay[s].valid & replay[s].wake = Ready endexists;
end;

function response_free() : boolean;
begin
  return response_count < RESPONSE_DEPTH;
end;

function meta_free() : boolean;
begin
  return meta_queue.count + meta_writes.count < META_DEPTH;
end;

-- a line change may send an entry write and, in one variant, a second read
function meta_free_for_change() : boolean;
begin
  if BUG_REREAD_AT_MARK then
    return meta_queue.count + meta_writes.count + 1 < META_DEPTH;
  end;
  return meta_free();
end;

function relocating() : boolean;
begin
  return exists e : EntryId do tracker[e].valid endexists;
end;

function holding_entry() : EntryId;
var found : EntryId;
begin
  for e : EntryId do
    if tracker[e].valid then
      found := e;
    end;
  end;
  return found;
end;

function map_parked() : boolean;
begin
  return exists s : ReplaySlot do replay[s].valid & replay[s].op = OpMap endexists;
end;

function tracker_free() : boolean;
begin
  return exists e : EntryId do !tracker[e].valid endexists;
end;

function leased(run : RunId) : boolean;
begin
  return exists i : 0..TIMER_DEPTH-1 do
    i < timer_count & timers[i].kind = LeaseEnd & timers[i].run = run
  endexists;
end;

function commit_due() : boolean;
begin
  return mover.state = MoverCommit;
end;

function front_due() : boolean;
begin
  return front.state = FrontLookup;
end;

procedure respond(kind : ResponseKind; run : RunId; source : RunId);
begin
  assert response_count < RESPONSE_DEPTH "response queue overflow";
  responses[response_count].kind := kind;
  responses[response_count].run := run;
  responses[response_count].source := source;
  responses[response_count].version := page_version;
  if kind = RspRelocBusy | kind = RspRelocFull | kind = RspOther then
    undefine responses[response_count].run;
  end;
  if kind != RspRelocNew then
    undefine responses[response_count].source;
  end;
  if kind != RspEntry then
    undefine responses[response_count].version;
  end;
  response_count := response_count + 1;
end;

procedure send_meta(kind : MetaKind; run : RunId);
begin
  assert meta_free() "metadata request queue overflow";
  if BUG_SPLIT_META_QUEUES & kind = WriteEntry then
    meta_writes.slot[meta_writes.count].kind := kind;
    meta_writes.slot[meta_writes.count].run := run;
    meta_writes.count := meta_writes.count + 1;
  else
    meta_queue.slot[meta_queue.count].kind := kind;
    meta_queue.slot[meta_queue.count].run := run;
    if kind = ReadLine then
      undefine meta_queue.slot[meta_queue.count].run;
    end;
    meta_queue.count := meta_queue.count + 1;
  end;
end;

procedure push_timer(kind : TimerKind; run : RunId; version : Version);
begin
  assert timer_count < TIMER_DEPTH "timer queue overflow";
  timers[timer_count].kind := kind;
  timers[timer_count].run := run;
  timers[timer_count].version := version;
  if kind = SourceFree then
    undefine timers[timer_count].version;
  end;
  timer_count := timer_count + 1;
end;

procedure release_entry(e : EntryId);
begin
  undefine tracker[e];
  tracker[e].valid := false;
  for s : ReplaySlot do
    if replay[s].valid & replay[s].wake = WaitRelease then
      if replay[s].entry = e then
        replay[s].wake := Ready;
        undefine replay[s].entry;
      end;
    end;
  end;
end;

procedure mark_stale();
begin
  if miss_valid & BUG_REREAD_AT_MARK then
    send_meta(ReadLine, 0);
  elsif miss_valid & !BUG_NO_STALE_MARK then
    miss_stale := true;
  end;
end;

-- a miss allocates the miss entry, or waits on the one already outstanding
procedure miss();
begin
  if !miss_valid then
    miss_valid := true;
    miss_stale := false;
    send_meta(ReadLine, 0);
  end;
end;

procedure park(s : ReplaySlot; op : HostOp; var run : RunId; wake : Wake; e : EntryId);
begin
  replay[s].valid := true;
  replay[s].op := op;
  replay[s].wake := wake;
  undefine replay[s].run;
  undefine replay[s].entry;
  if op = OpMap then
    replay[s].run := run;
  end;
  if wake = WaitRelease then
    replay[s].entry := e;
  end;
end;

procedure unpark(s : ReplaySlot);
begin
  undefine replay[s];
  replay[s].valid := false;
end;

function free_slot() : ReplaySlot;
var found : ReplaySlot;
begin
  for s : ReplaySlot do
    if !replay[s].valid then
      found := s;
    end;
  end;
  return found;
end;

-- one pass of a lookup or map through L1 to L3, from the host or from slot s
procedure pass(op : HostOp; var request_run : RunId; s : ReplaySlot);
var prev : RunId;
var run : RunId;
begin
  if op = OpMap then
    run := request_run;
  end;
  if relocating() & op = OpLookup then
    park(s, op, run, WaitRelease, holding_entry());
  elsif relocating() & op = OpMap & !BUG_MAP_NOT_BUSY then
    cover "MAP answered busy" true;
    assert map_met_reloc "MAP answered BUSY with no relocation of its page in flight at its transfer";
    undefine map_met_reloc;
    unpark(s);
    respond(RspMapBusy, run, 0);
  elsif !line_valid then
    miss();
    park(s, op, run, WaitFill, 0);
  elsif op = OpLookupOther then
    unpark(s);
    respond(RspOther, 0, 0);
  elsif op = OpLookup then
    unpark(s);
    assert line_entry = mapping "LOOKUP returned a stale location";
    respond(RspEntry, line_entry, 0);
  else
    unpark(s);
    undefine map_met_reloc;
    if request.valid & request.op = OpReloc then
      cover "MAP ahead of a waiting RELOC installs its run" true;
    end;
    prev := line_entry;
    assert prev = mapping "MAP replaced an entry other than the current one";
    assert owner[run] = HostNew "MAP of a run the host did not allocate";
    line_entry := run;
    send_meta(WriteEntry, run);
    mark_stale();
    owner[prev] := Returned;
    owner[run] := Mapped;
    mapping := run;
    page_version := content[run].version;
    respond(RspPrevious, prev, 0);
  end;
end;

procedure fill(run : RunId);
begin
  line_valid := true;
  line_entry := run;
  miss_valid := false;
  undefine miss_stale;
  for s : ReplaySlot do
    if replay[s].valid & replay[s].wake = WaitFill then
      replay[s].wake := Ready;
    end;
  end;
  if front.state = FrontWaitFill then
    front.state := FrontLookup;
  end;
end;

startstate "reset"
begin
  lookups_left := LOOKUPS;
  maps_left := MAPS;
  relocs_left := RELOCS;
  pending_lookups := 0;
  pending_maps := 0;
  pending_relocs := 0;
  undefine host_new_run;
  undefine host_return_run;
  next_version := 1;
  undefine request;
  request.valid := false;

  line_valid := false;
  undefine line_entry;
  miss_valid := false;
  undefine miss_stale;
  for s : ReplaySlot do
    undefine replay[s];
    replay[s].valid := false;
  end;
  for e : EntryId do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  undefine responses;
  response_count := 0;

  undefine front;
  front.state := FrontIdle;
  undefine mover;
  mover.state := MoverIdle;
  undefine link;
  link_count := 0;
  write_done := false;

  undefine meta_queue;
  meta_queue.count := 0;
  undefine meta_writes;
  meta_writes.count := 0;
  undefine meta_lines;
  meta_lines.count := 0;

  -- the page starts mapped to run 0 on channel 0
  for r : RunId do
    owner[r] := Free;
    undefine content[r];
  end;
  owner[0] := Mapped;
  owner[RUNS-1] := OtherPage;
  content[0].version := 0;
  content[0].beats := BEATS;
  meta_entry := 0;
  mapping := 0;
  page_version := 0;
  undefine map_met_reloc;
  undefine timers;
  timer_count := 0;
end;

-- host requests into the L0 register

rule "host sends LOOKUP"
  !request.valid & lookups_left > 0
==>
begin
  request.valid := true;
  request.op := OpLookup;
  lookups_left := lookups_left - 1;
  pending_lookups := pending_lookups + 1;
end;

rule "host sends LOOKUP of the other page"
  !request.valid & lookups_left > 0
==>
begin
  request.valid := true;
  request.op := OpLookupOther;
  lookups_left := lookups_left - 1;
  pending_lookups := pending_lookups + 1;
end;

rule "host sends ALLOC"
  !request.valid & maps_left > 0 & isundefined(host_new_run)
  & pending_maps = 0
==>
begin
  request.valid := true;
  request.op := OpAlloc;
end;

rule "host sends MAP"
  !request.valid & maps_left > 0 & !isundefined(host_new_run)
==>
begin
  request.valid := true;
  request.op := OpMap;
  request.run := host_new_run;
  undefine host_new_run;
  maps_left := maps_left - 1;
  pending_maps := pending_maps + 1;
  map_met_reloc := relocating();
end;

rule "host gives up MAP"
  !request.valid & maps_left > 0 & isundefined(host_new_run)
  & pending_maps = 0
==>
begin
  maps_left := 0;
end;

rule "host sends RELOC"
  !request.valid & relocs_left > 0
==>
begin
  request.valid := true;
  request.op := OpReloc;
  relocs_left := relocs_left - 1;
  pending_relocs := pending_relocs + 1;
end;

-- the host frees the run that MAP returned once it no longer reads it
rule "host sends FREE"
  !request.valid & !isundefined(host_return_run)
  & !leased(host_return_run)
==>
begin
  request.valid := true;
  request.op := OpFree;
  request.run := host_return_run;
  undefine host_return_run;
end;

-- L1 takes the host request behind commits, compactor lookups and replays

rule "pipeline takes LOOKUP"
  request.valid & request.op = OpLookup
  & !commit_due() & !front_due() & !replay_ready()
  & replay_free() & response_free() & meta_free()
==>
begin
  pass(OpLookup, request.run, free_slot());
  undefine request;
  request.valid := false;
end;

rule "pipeline takes LOOKUP of the other page"
  request.valid & request.op = OpLookupOther
  & !commit_due() & !front_due() & !replay_ready()
  & replay_free() & response_free() & meta_free()
==>
begin
  pass(OpLookupOther, request.run, free_slot());
  undefine request;
  request.valid := false;
end;

rule "pipeline takes MAP"
  request.valid & request.op = OpMap
  & !commit_due() & !front_due() & !replay_ready()
  & replay_free() & response_free() & meta_free_for_change()
==>
begin
  pass(OpMap, request.run, free_slot());
  undefine request;
  request.valid := false;
end;

-- a RELOC waits in L0 while an earlier MAP of its page waits in the replay queue
rule "pipeline takes RELOC"
  request.valid & request.op = OpReloc
  & !commit_due() & !front_due() & !replay_ready()
  & response_free() & (!map_parked() | BUG_RELOC_PASSES_MAP)
==>
var slot : EntryId;
begin
  if relocating() & !BUG_RELOC_NOT_BUSY then
    cover "RELOC answered busy" true;
    respond(RspRelocBusy, 0, 0);
  elsif !tracker_free() then
    respond(RspRelocBusy, 0, 0);
  else
    for e : EntryId do
      if !tracker[e].valid then
        slot := e;
      end;
    end;
    tracker[slot].valid := true;
    tracker[slot].stage := Waiting;
  end;
  undefine request;
  request.valid := false;
end;

ruleset r : RunId do
  rule "pipeline takes ALLOC"
    request.valid & request.op = OpAlloc & owner[r] = Free
    & !commit_due() & !front_due() & !replay_ready()
  ==>
  begin
    if exists i : 0..TIMER_DEPTH-1 do i < timer_count & timers[i].kind = LeaseEnd endexists then
      cover "run allocated while a lease is live" true;
    end;
    owner[r] := HostNew;
    content[r].version := next_version;
    content[r].beats := BEATS;
    host_new_run := r;
    undefine request;
    request.valid := false;
  end;
end;

rule "pipeline answers ALLOC full"
  request.valid & request.op = OpAlloc
  & !(exists r : RunId do owner[r] = Free endexists)
  & !commit_due() & !front_due() & !replay_ready()
==>
begin
  undefine request;
  request.valid := false;
end;

rule "pipeline takes FREE"
  request.valid & request.op = OpFree
  & !commit_due() & !front_due() & !replay_ready()
==>
begin
  assert owner[request.run] = Returned "FREE of a run that MAP did not return";
  owner[request.run] := Free;
  undefine content[request.run];
  undefine request;
  request.valid := false;
end;

-- replay

ruleset s : ReplaySlot do
  rule "replay issues"
    replay[s].valid & replay[s].wake = Ready
    & !commit_due() & !front_due()
    & response_free() & meta_free_for_change()
  ==>
  begin
    pass(replay[s].op, replay[s].run, s);
  end;
end;

-- compactor front end from its own retry register

ruleset e : EntryId do
  rule "compactor takes relocation"
    front.state = FrontIdle & tracker[e].valid & tracker[e].stage = Waiting
    & (COMPACTOR_OVERLAP | mover.state = MoverIdle)
  ==>
  begin
    tracker[e].stage := InFront;
    front.state := FrontLookup;
    front.entry := e;
  end;
end;

rule "compactor looks up"
  front.state = FrontLookup & !commit_due() & meta_free()
  & (!BUG_COMPACTOR_USES_REPLAY | replay_free())
==>
begin
  if forall x : ReplaySlot do replay[x].valid & replay[x].wake = WaitRelease endforall then
    cover "compactor looks up with the replay queue full of held lookups" true;
  end;
  if !line_valid then
    miss();
    front.state := FrontWaitFill;
  else
    assert line_entry = mapping "compactor read a stale location";
    front.source := line_entry;
    front.state := FrontAllocate;
  end;
end;

ruleset d : RunId do
  rule "compactor allocates destination"
    front.state = FrontAllocate & owner[d] = Free
    & channel_of(d) != channel_of(front.source)
  ==>
  begin
    assert mapping = front.source & owner[front.source] = Mapped
      "relocation source is no longer the page's run";
    owner[d] := RelocDest;
    content[d].version := content[front.source].version;
    content[d].beats := 0;
    front.dest := d;
    front.state := FrontHandOff;
  end;
end;

rule "compactor answers full"
  front.state = FrontAllocate & !BUG_FULL_KEEPS_ENTRY
  & !(exists d : RunId do owner[d] = Free & channel_of(d) != channel_of(front.source) endexists)
  & !commit_due() & response_free()
==>
begin
  release_entry(front.entry);
  respond(RspRelocFull, 0, 0);
  undefine front;
  front.state := FrontIdle;
end;

rule "compactor retries allocation"
  front.state = FrontAllocate & BUG_FULL_KEEPS_ENTRY
  & !(exists d : RunId do owner[d] = Free & channel_of(d) != channel_of(front.source) endexists)
==>
begin
end;

rule "mover takes relocation"
  front.state = FrontHandOff & mover.state = MoverIdle
==>
begin
  tracker[front.entry].stage := InMover;
  mover.state := MoverSend;
  mover.entry := front.entry;
  mover.source := front.source;
  mover.dest := front.dest;
  mover.sent := 0;
  undefine front;
  front.state := FrontIdle;
end;

-- move through the destination partition

rule "mover sends beat"
  mover.state = MoverSend & link_count < LINK_DEPTH
==>
begin
  assert owner[mover.source] = Mapped & content[mover.source].beats = BEATS
    "move read a source run that is not the page's";
  link[link_count] := content[mover.source].version;
  link_count := link_count + 1;
  mover.sent := mover.sent + 1;
  if mover.sent = BEATS then
    undefine mover.sent;
    mover.state := MoverWaitDone;
    if BUG_DONE_ON_LAST_SENT then
      write_done := true;
    end;
  end;
end;

-- wr_valid & wr_ready at the destination controller
rule "controller accepts beat"
  link_count > 0
==>
begin
  assert owner[mover.dest] = RelocDest "write beat for a run that is not a destination";
  content[mover.dest].beats := content[mover.dest].beats + 1;
  for i := 0 to LINK_DEPTH-2 do
    if i + 1 < link_count then
      link[i] := link[i+1];
    else
      undefine link[i];
    end;
  end;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
  if BUG_DONE_PER_BEAT | (content[mover.dest].beats = BEATS & !BUG_DONE_ON_LAST_SENT) then
    write_done := true;
  end;
end;

rule "compactor receives WRITE_DONE"
  write_done
==>
begin
  assert mover.state = MoverWaitDone "WRITE_DONE while no move waits for it";
  write_done := false;
  mover.state := MoverCommit;
end;

-- commit is a line write and takes L1 ahead of every other operation
rule "compactor commits"
  mover.state = MoverCommit & response_free() & meta_free_for_change()
==>
begin
  assert content[mover.dest].beats = BEATS "commit before the last write beat was accepted";
  assert mapping = mover.source & owner[mover.source] = Mapped
    "commit over an entry that changed after the compactor read it";
  if line_valid then
    line_entry := mover.dest;
  end;
  send_meta(WriteEntry, mover.dest);
  mark_stale();
  mapping := mover.dest;
  owner[mover.dest] := Mapped;
  owner[mover.source] := RelocSource;
  release_entry(mover.entry);
  respond(RspRelocNew, mover.dest, mover.source);
  if BUG_FREE_AT_COMMIT then
    push_timer(SourceFree, mover.source, 0);
  end;
  undefine mover;
  mover.state := MoverIdle;
end;

-- metadata engine, strictly in order

rule "metadata engine serves"
  meta_queue.count > 0
  & (meta_queue.slot[0].kind = WriteEntry | meta_lines.count < META_DEPTH)
==>
begin
  if meta_queue.slot[0].kind = ReadLine then
    meta_lines.slot[meta_lines.count] := meta_entry;
    meta_lines.count := meta_lines.count + 1;
  else
    meta_entry := meta_queue.slot[0].run;
  end;
  for i := 0 to META_DEPTH-2 do
    if i + 1 < meta_queue.count then
      meta_queue.slot[i] := meta_queue.slot[i+1];
    else
      undefine meta_queue.slot[i];
    end;
  end;
  undefine meta_queue.slot[META_DEPTH-1];
  meta_queue.count := meta_queue.count - 1;
end;

rule "metadata engine serves write queue"
  meta_writes.count > 0
==>
begin
  meta_entry := meta_writes.slot[0].run;
  for i := 0 to META_DEPTH-2 do
    if i + 1 < meta_writes.count then
      meta_writes.slot[i] := meta_writes.slot[i+1];
    else
      undefine meta_writes.slot[i];
    end;
  end;
  undefine meta_writes.slot[META_DEPTH-1];
  meta_writes.count := meta_writes.count - 1;
end;

rule "line arrives"
  meta_lines.count > 0
  & (!miss_valid | !miss_stale | meta_free())
==>
var run : RunId;
begin
  assert miss_valid "line with no read outstanding";
  run := meta_lines.slot[0];
  for i := 0 to META_DEPTH-2 do
    if i + 1 < meta_lines.count then
      meta_lines.slot[i] := meta_lines.slot[i+1];
    else
      undefine meta_lines.slot[i];
    end;
  end;
  undefine meta_lines.slot[META_DEPTH-1];
  meta_lines.count := meta_lines.count - 1;
  if miss_stale then
    cover "stale line dropped" true;
    miss_stale := false;
    send_meta(ReadLine, 0);
  else
    fill(run);
  end;
end;

-- a fill of another line of the set takes the way
rule "line evicted"
  line_valid
==>
begin
  line_valid := false;
  undefine line_entry;
end;

-- host response port

rule "host takes response"
  response_count > 0
==>
var head : Response;
begin
  head := responses[0];
  for i := 0 to RESPONSE_DEPTH-2 do
    if i + 1 < response_count then
      responses[i] := responses[i+1];
    else
      undefine responses[i];
    end;
  end;
  undefine responses[RESPONSE_DEPTH-1];
  response_count := response_count - 1;

  switch head.kind
  case RspEntry:
    assert pending_lookups > 0 "entry response with no LOOKUP outstanding";
    pending_lookups := pending_lookups - 1;
    if head.run != mapping then
      cover "old location leaves the port after the commit" true;
    end;
    push_timer(LeaseEnd, head.run, head.version);
  case RspOther:
    assert pending_lookups > 0 "entry response with no LOOKUP outstanding";
    pending_lookups := pending_lookups - 1;
  case RspPrevious:
    assert pending_maps > 0 "MAP response with no MAP outstanding";
    assert isundefined(host_return_run) "second run to free";
    pending_maps := pending_maps - 1;
    host_return_run := head.run;
  case RspMapBusy:
    assert pending_maps > 0 "MAP busy with no MAP outstanding";
    pending_maps := pending_maps - 1;
    host_new_run := head.run;
    maps_left := maps_left + 1;
  case RspRelocNew:
    assert pending_relocs > 0 "RELOC response with no RELOC outstanding";
    pending_relocs := pending_relocs - 1;
    if !BUG_FREE_AT_COMMIT then
      push_timer(SourceFree, head.source, 0);
    end;
  case RspRelocBusy, RspRelocFull:
    assert pending_relocs > 0 "RELOC response with no RELOC outstanding";
    pending_relocs := pending_relocs - 1;
  end;
end;

-- every timer runs 1,024 cycles from its start, so they expire in start order
rule "1024 cycles pass for the oldest timer"
  timer_count > 0
==>
var head : TimerEvent;
begin
  head := timers[0];
  for i := 0 to TIMER_DEPTH-2 do
    if i + 1 < timer_count then
      timers[i] := timers[i+1];
    else
      undefine timers[i];
    end;
  end;
  undefine timers[TIMER_DEPTH-1];
  timer_count := timer_count - 1;
  if head.kind = SourceFree then
    assert owner[head.run] = RelocSource "source run freed twice";
    cover "source run freed" true;
    owner[head.run] := Free;
    undefine content[head.run];
  end;
end;

function all_done() : boolean;
begin
  return lookups_left = 0 & maps_left = 0 & relocs_left = 0
    & pending_lookups = 0 & pending_maps = 0 & pending_relocs = 0
    & isundefined(host_return_run) & !request.valid
    & response_count = 0 & !relocating()
    & front.state = FrontIdle & mover.state = MoverIdle
    & meta_queue.count = 0 & meta_writes.count = 0 & meta_lines.count = 0
    & timer_count = 0 & replay_used() = 0;
end;

rule "quiescent"
  all_done()
==>
begin
end;

-- properties

invariant "one run holds the page"
  forall r : RunId do (owner[r] = Mapped) = (r = mapping) endforall;

invariant "a location the host holds is intact"
  forall i : 0..TIMER_DEPTH-1 do
    (i < timer_count & timers[i].kind = LeaseEnd) ->
      ((owner[timers[i].run] = Mapped | owner[timers[i].run] = Returned
        | owner[timers[i].run] = RelocSource)
       & content[timers[i].run].beats = BEATS
       & content[timers[i].run].version = timers[i].version)
  endforall;

cover "RELOC waits in L0 for a MAP in the replay queue"
  request.valid & request.op = OpReloc & map_parked()
  & !commit_due() & !front_due() & !replay_ready() & response_free();

cover "relocation finds no destination"
  front.state = FrontAllocate
  & !(exists d : RunId do owner[d] = Free & channel_of(d) != channel_of(front.source) endexists);

liveness "every request completes" all_done();
