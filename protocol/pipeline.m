-- SIZES
const
  ENTRIES: 2;
  WAYS: 2;                -- one set
  KEYS: 2;
  GENS: 4;                -- two-bit install generation
  FRAMES: 3;              -- frames in one run
  WRITES: 2;              -- installs and removes in one run
  MAX_BEATS: 4;
  TIMEOUT: 4;             -- idle cycles before an aging close acts
  MAX_WAIT: 4;            -- cycles a registered close may wait
  DRAIN: 12;              -- cycles after the last input to an empty table
  WRITE_SLOTS: 2;         -- reorder buffer writes in one cycle

-- PIPELINE
-- Cycles count from the header beat on rx_* (cycle 0). Cycles 1 to 3 (input
-- register, header fields, hash) and 5 (hit and way select) only carry the
-- frame here.
  LOOKUP_CYCLE: 4;        -- tag and state read
  S1_CYCLE: 6;
  S2_CYCLE: 7;
  VERDICT_DELAY: 5;       -- last beat to CRC verdict
  ORDER_DELAY: 7;         -- closing time to reorder buffer write
  LAST_AGE: MAX_BEATS - 1 + ORDER_DELAY;

-- SETTLED RULES
-- Each can be turned off for a fault run.
  ACT_ORDER: true;        -- aging and install closes take closing time act - 7
  S1_SKIPS_ACTING: true;  -- S1 ignores an entry whose close acts in that cycle
  CLOSE_AFTER_TWO: true;  -- install close registered one cycle after the write
  WAY_IN_CONTINUES: true; -- continues compares the way with the generation
  ONE_CLOSE: true;        -- one aging or install close a cycle, in a free slot
  MISS_TAKES_PART: true;  -- a lookup miss still matches and breaks its session

type
  Entry: 0..ENTRIES-1;
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Gen: 0..GENS-1;
  FrameId: 0..FRAMES-1;
  FrameCount: 0..FRAMES;
  LastFrame: -1..FRAMES-1;
  InstallId: 0..WRITES;
  Offset: 0..2*FRAMES;
  Age: 0..LAST_AGE;
  Beat: 0..MAX_BEATS-1;
  Idle: 1..TIMEOUT-1;
  SlotCount: 0..WRITE_SLOTS+ENTRIES+2;
  FrameSet: array [FrameId] of boolean;
  EntrySet: array [Entry] of boolean;

  EntryState: enum { FREE, RESERVED, OPEN };
  FrameState: enum { COMING, FLIGHT, GONE };

  TableWay: record
    valid: boolean;
    key: Key;
    gen: Gen;
    install: InstallId;
  end;

  SessionEntry: record
    state: EntryState;
    lock: boolean;
    pending: boolean;     -- aging or install close registered
    wait: 0..MAX_WAIT;
    key: Key;
    way: Way;
    gen: Gen;
    install: InstallId;
    expected: Offset;     -- next relative offset
    frames: FrameSet;
    idle: Idle;
  end;

  Frame: record
    state: FrameState;
    key: Key;
    offset: Offset;
    ends: boolean;        -- End_Sequence, CRC error or size limit
    age: Age;
    last_beat: Beat;
    complete: boolean;
    hit: boolean;
    way: Way;
    gen: Gen;
    install: InstallId;
    has_entry: boolean;
    entry: Entry;
    matched: boolean;
    continues: boolean;
    ended: boolean;
    closing: boolean;     -- own close waits for its write cycle
    close_frames: FrameSet;
  end;

  XiWrite: record
    valid: boolean;
    remove: boolean;
    way: Way;
    key: Key;
  end;

  LateWrite: record
    valid: boolean;
    key: Key;
    frames: FrameSet;
  end;

var
  table: array [Way] of TableWay;
  manager_gen: array [Way] of Gen;
  writes: 0..WRITES;
  xi: XiWrite;
  install_request: record valid: boolean; way: Way; end;
  entry: array [Entry] of SessionEntry;
  frame: array [FrameId] of Frame;
  arrived: FrameCount;
  since_start: 0..2;
  since_input: 0..DRAIN;
  next_offset: array [Key] of Offset;
  late: array [0..ORDER_DELAY] of LateWrite;   -- used only without ACT_ORDER
  described: FrameSet;
  last_described: array [Key] of LastFrame;

-- FUNCTIONS
function receiving(): boolean;
begin
  return exists i: FrameId do frame[i].state = FLIGHT & !frame[i].complete end;
end;

function lookup_now(): boolean;
begin
  return exists i: FrameId do frame[i].state = FLIGHT & frame[i].age = LOOKUP_CYCLE end;
end;

function end_age(i: FrameId): Age;
begin
  if frame[i].last_beat + VERDICT_DELAY > S2_CYCLE then
    return frame[i].last_beat + VERDICT_DELAY;
  end;
  return S2_CYCLE;
end;

function placed(i: FrameId): boolean;
begin
  return frame[i].has_entry & frame[i].hit;
end;

function owes_close(i: FrameId): boolean;
begin
  return !placed(i) | frame[i].ends;
end;

function key_elsewhere(key: Key; way: Way): boolean;
begin
  return exists w: Way do w != way & table[w].valid & table[w].key = key end;
end;

function quiet(): boolean;
begin
  return (forall i: FrameId do frame[i].state != FLIGHT end)
       & (forall k: Entry do entry[k].state = FREE & !entry[k].lock end)
       & (forall d: 0..ORDER_DELAY do !late[d].valid end)
       & !install_request.valid;
end;

-- Frame closes written in this cycle: a break at S2 and own closes due now.
function frame_writes_now(): SlotCount;
var count: SlotCount;
begin
  count := 0;
  for i: FrameId do
    alias f: frame[i] do
      if f.state = FLIGHT then
        if f.age = S2_CYCLE & f.matched & !f.continues then
          count := count + 1;
        end;
        if f.complete & f.age = f.last_beat + ORDER_DELAY & owes_close(i) then
          count := count + 1;
        end;
      end;
    end;
  end;
  if late[0].valid then
    count := count + 1;
  end;
  return count;
end;

-- REORDER BUFFER WRITE
procedure write_descriptor(key: Key; frames: FrameSet; var slots: SlotCount);
var first: boolean;
begin
  assert slots < WRITE_SLOTS "more descriptors than write slots in one cycle";
  slots := slots + 1;
  cover "two descriptors written in one cycle" slots = 2;
  first := true;
  for i: FrameId do
    if frames[i] then
      assert !described[i] "frame in two descriptors";
      assert i > last_described[key] "descriptors of one exchange out of arrival order";
      described[i] := true;
      first := false;
    end;
  end;
  assert !first "empty descriptor";
  for i: FrameId do
    if frames[i] then
      last_described[key] := i;
    end;
  end;
end;

-- ENTRY UPDATES
procedure open_entry(k: Entry; i: FrameId; var written: EntrySet);
begin
  alias e: entry[k]; f: frame[i] do
    e.state := OPEN;
    e.key := f.key;
    e.way := f.way;
    e.gen := f.gen;
    e.install := f.install;
    e.expected := f.offset + 1;
    for j: FrameId do e.frames[j] := (j = i); end;
    written[k] := true;
  end;
end;

procedure free_entry(k: Entry);
begin
  alias e: entry[k] do
    e.state := FREE;
    e.pending := false;
    undefine e.wait;
    undefine e.key;
    undefine e.way;
    undefine e.gen;
    undefine e.install;
    undefine e.expected;
    undefine e.frames;
    undefine e.idle;
  end;
end;

procedure register_close(k: Entry);
begin
  if !entry[k].pending then
    entry[k].pending := true;
    entry[k].wait := 0;
  end;
end;

procedure mark_way(way: Way);
begin
  for k: Entry do
    if entry[k].state != FREE & entry[k].way = way then
      register_close(k);
      cover "install close catches an entry reserved at S1" entry[k].state = RESERVED;
    end;
  end;
end;

-- LOOKUP
procedure lookup(i: FrameId);
begin
  alias f: frame[i] do
    f.hit := false;
    for w: Way do
      if table[w].valid & table[w].key = f.key then
        f.hit := true;
        f.way := w;
        f.gen := table[w].gen;
        f.install := table[w].install;
      end;
    end;
  end;
end;

-- S1: MATCH, CONTINUES, ALLOCATE, LOCK
procedure stage_one(i: FrameId; acting: EntrySet);
begin
  alias f: frame[i] do
    if !f.hit & !MISS_TAKES_PART then
      return;
    end;

    for k: Entry do
      if !f.matched & entry[k].state = OPEN & entry[k].key = f.key
         & !(S1_SKIPS_ACTING & acting[k]) then
        f.matched := true;
        f.entry := k;
      end;
      cover "S1 skips an entry whose close acts" entry[k].state = OPEN & entry[k].key = f.key & acting[k];
    end;

    if f.matched then
      alias e: entry[f.entry] do
        assert !e.lock "S1 before the previous frame's E";
        f.has_entry := true;
        e.lock := true;
        if f.hit then
          f.continues := e.gen = f.gen & e.expected = f.offset
                       & (e.way = f.way | !WAY_IN_CONTINUES);
          cover "S1 locks an entry in its pending cycle" e.idle = TIMEOUT - 1 & !e.pending;
          cover "frame meets a session of an older install" e.install != f.install & e.expected = f.offset;
        end;
      end;
    elsif f.hit then
      for k: Entry do
        if !f.has_entry & entry[k].state = FREE & !entry[k].lock then
          f.has_entry := true;
          f.entry := k;
          entry[k].state := RESERVED;
          entry[k].lock := true;
          entry[k].way := f.way;
          entry[k].install := f.install;
        end;
      end;
      cover "frame passes alone with no free entry" !f.has_entry;
    end;
  end;
end;

-- S2: EXTEND, BREAK OR OPEN
procedure stage_two(i: FrameId; acting: EntrySet; var written: EntrySet; var slots: SlotCount);
begin
  alias f: frame[i] do
    if !f.has_entry then
      return;
    end;
    alias e: entry[f.entry] do
      if f.continues then
        assert e.state = OPEN & !acting[f.entry] "extend of an entry that is closed or closing";
        assert e.install = f.install "descriptor spans two installs";
        assert e.key = f.key & e.expected = f.offset "descriptor not contiguous";
        e.frames[i] := true;
        e.expected := f.offset + 1;
        written[f.entry] := true;
        cover "session extended" true;
      elsif f.matched then
        assert e.state = OPEN & !acting[f.entry] "break of an entry that is closed or closing";
        write_descriptor(e.key, e.frames, slots);
        if f.hit then
          open_entry(f.entry, i, written);
        else
          free_entry(f.entry);
          cover "lookup miss breaks a session" true;
        end;
      else
        assert e.state = RESERVED "allocated entry in use";
        open_entry(f.entry, i, written);
      end;
    end;
  end;
end;

-- FRAME END E
procedure frame_end(i: FrameId; var written: EntrySet);
begin
  alias f: frame[i] do
    assert f.age <= f.last_beat + ORDER_DELAY "frame close found after its write cycle";
    if f.has_entry then
      entry[f.entry].lock := false;
    end;
    if placed(i) then
      alias e: entry[f.entry] do
        assert e.state = OPEN "frame end on a closed entry";
        written[f.entry] := true;
        if f.ends then
          f.close_frames := e.frames;
          f.closing := true;
          free_entry(f.entry);
        end;
      end;
    else
      for j: FrameId do f.close_frames[j] := (j = i); end;
      f.closing := true;
    end;
    f.ended := true;
  end;
end;

-- AGING AND INSTALL CLOSE
procedure act_close(k: Entry; var slots: SlotCount);
begin
  alias e: entry[k] do
    if ACT_ORDER then
      write_descriptor(e.key, e.frames, slots);
    else
      late[ORDER_DELAY].valid := true;
      late[ORDER_DELAY].key := e.key;
      late[ORDER_DELAY].frames := e.frames;
    end;
  end;
  free_entry(k);
end;

-- START
startstate
begin
  for w: Way do
    table[w].valid := false;
    undefine table[w].key;
    undefine table[w].gen;
    undefine table[w].install;
    manager_gen[w] := 0;
  end;
  table[0].valid := true;
  table[0].key := 0;
  table[0].gen := 0;
  table[0].install := 0;
  writes := 0;
  xi.valid := false;
  undefine xi.remove;
  undefine xi.way;
  undefine xi.key;
  install_request.valid := false;
  undefine install_request.way;
  for k: Entry do
    entry[k].lock := false;
    free_entry(k);
  end;
  for d: 0..ORDER_DELAY do
    undefine late[d];
    late[d].valid := false;
  end;
  for i: FrameId do
    undefine frame[i];
    frame[i].state := COMING;
    described[i] := false;
  end;
  arrived := 0;
  since_start := 2;
  since_input := DRAIN;
  for x: Key do
    next_offset[x] := 0;
    last_described[x] := -1;
  end;
end;

-- CLOCK
procedure clock();
var
  acting: EntrySet;
  written: EntrySet;
  slots: SlotCount;
  free_slots: SlotCount;
  chosen: boolean;
  input: boolean;
begin
  input := xi.valid | since_start = 0;

  -- lookup read
  for i: FrameId do
    if frame[i].state = FLIGHT & frame[i].age = LOOKUP_CYCLE then
      lookup(i);
    end;
  end;

  -- close arbitration
  -- Frame closes keep their write cycle. An aging or install close takes a
  -- slot that they leave free, lowest entry first.
  slots := 0;
  free_slots := 0;
  if frame_writes_now() < WRITE_SLOTS then
    free_slots := WRITE_SLOTS - frame_writes_now();
  end;
  chosen := false;
  for k: Entry do
    written[k] := false;
    acting[k] := false;
    cover "close deferred by a lock" entry[k].pending & entry[k].lock;
    if entry[k].pending & !entry[k].lock & entry[k].state = OPEN then
      cover "close waits for a write slot" free_slots = 0;
      if !ONE_CLOSE then
        acting[k] := true;
      elsif !chosen & free_slots > 0 then
        acting[k] := true;
        chosen := true;
      end;
    end;
  end;

  -- session stages
  for i: FrameId do
    if frame[i].state = FLIGHT & frame[i].age = S1_CYCLE then
      stage_one(i, acting);
    end;
  end;
  for i: FrameId do
    if frame[i].state = FLIGHT & frame[i].age = S2_CYCLE then
      stage_two(i, acting, written, slots);
    end;
  end;
  for i: FrameId do
    if frame[i].state = FLIGHT & frame[i].complete & !frame[i].ended
       & frame[i].age = end_age(i) then
      frame_end(i, written);
    end;
  end;

  cover "frame end after S2" exists i: FrameId do
    frame[i].state = FLIGHT & frame[i].ended & frame[i].last_beat + VERDICT_DELAY > S2_CYCLE
  end;

  -- frame closes at closing time + 7
  for i: FrameId do
    alias f: frame[i] do
      if f.state = FLIGHT & f.closing & f.age = f.last_beat + ORDER_DELAY then
        write_descriptor(f.key, f.close_frames, slots);
        f.closing := false;
        undefine f.close_frames;
      end;
    end;
  end;

  -- aging and install closes by entry
  if late[0].valid then
    write_descriptor(late[0].key, late[0].frames, slots);
  end;
  for k: Entry do
    if acting[k] then
      act_close(k, slots);
    end;
  end;
  for d: 0..ORDER_DELAY-1 do
    late[d] := late[d+1];
  end;
  undefine late[ORDER_DELAY];
  late[ORDER_DELAY].valid := false;

  -- waiting closes
  for k: Entry do
    if entry[k].pending then
      assert entry[k].wait < MAX_WAIT "close starved";
      entry[k].wait := entry[k].wait + 1;
    end;
  end;

  -- aging
  for k: Entry do
    alias e: entry[k] do
      if e.state = OPEN then
        if written[k] then
          e.idle := 1;
        elsif e.idle = TIMEOUT - 1 then
          register_close(k);
        else
          e.idle := e.idle + 1;
        end;
      end;
    end;
  end;

  -- install close registration
  if install_request.valid then
    mark_way(install_request.way);
    install_request.valid := false;
    undefine install_request.way;
  end;
  if xi.valid then
    if CLOSE_AFTER_TWO then
      install_request.valid := true;
      install_request.way := xi.way;
    else
      mark_way(xi.way);
    end;
  end;

  -- tag and state write
  if xi.valid then
    writes := writes + 1;
    alias t: table[xi.way] do
      if xi.remove then
        t.valid := false;
        undefine t.key;
        undefine t.gen;
        undefine t.install;
      else
        manager_gen[xi.way] := (manager_gen[xi.way] + 1) % GENS;
        t.valid := true;
        t.key := xi.key;
        t.gen := manager_gen[xi.way];
        t.install := writes;
      end;
    end;
    xi.valid := false;
    undefine xi.remove;
    undefine xi.way;
    undefine xi.key;
  end;

  -- frame ages
  for i: FrameId do
    alias f: frame[i] do
      if f.state = FLIGHT then
        if f.ended & !f.closing then
          undefine f;
          f.state := GONE;
        else
          f.age := f.age + 1;
        end;
      end;
    end;
  end;
  if since_start < 2 then
    since_start := since_start + 1;
  end;
  if input then
    since_input := 0;
  elsif since_input < DRAIN then
    since_input := since_input + 1;
  end;
end;

-- EXCHANGE INSTALL
-- A write is given before the cycle's beat and takes a cycle without a
-- lookup read.
ruleset way: Way; key: Key do
  rule "install write"
    !xi.valid & writes < WRITES & !lookup_now() & !key_elsewhere(key, way)
  ==>
  begin
    xi.valid := true;
    xi.remove := false;
    xi.way := way;
    xi.key := key;
  end;
end;

ruleset way: Way do
  rule "remove write"
    !xi.valid & writes < WRITES & !lookup_now() & table[way].valid
  ==>
  begin
    xi.valid := true;
    xi.remove := true;
    xi.way := way;
  end;
end;

-- RECEIVE STREAM
-- Each of these rules is one cycle.
ruleset key: Key; gap: boolean; ends: boolean; single: boolean do
  rule "frame header"
    arrived < FRAMES & since_start = 2 & !receiving() & (gap -> next_offset[key] > 0)
  ==>
  begin
    alias f: frame[arrived] do
      f.state := FLIGHT;
      f.key := key;
      f.offset := next_offset[key];
      if gap then
        f.offset := f.offset + 1;
      end;
      next_offset[key] := f.offset + 1;
      f.ends := ends;
      f.age := 0;
      f.last_beat := 0;
      f.complete := single;
      f.has_entry := false;
      f.matched := false;
      f.continues := false;
      f.ended := false;
      f.closing := false;
    end;
    arrived := arrived + 1;
    since_start := 0;
    clock();
  end;
end;

ruleset last: boolean do
  rule "frame beat"
    receiving()
  ==>
  begin
    for i: FrameId do
      alias f: frame[i] do
        if f.state = FLIGHT & !f.complete then
          f.last_beat := f.age;
          f.complete := last | f.age = MAX_BEATS - 1;
        end;
      end;
    end;
    clock();
  end;
end;

rule "no beat"
  !receiving()
==>
begin
  clock();
end;

-- OWNERSHIP
invariant "one open session per exchange"
  forall k: Entry do forall j: Entry do
    (k != j & entry[k].state = OPEN & entry[j].state = OPEN) -> entry[k].key != entry[j].key
  end end;

invariant "lock held only by a frame between S1 and E"
  forall k: Entry do
    entry[k].lock -> exists i: FrameId do
      frame[i].state = FLIGHT & frame[i].has_entry & frame[i].entry = k & !frame[i].ended
    end
  end;

invariant "every session of a replaced install is closing"
  forall k: Entry do
    (entry[k].state != FREE & !entry[k].pending)
    -> ((table[entry[k].way].valid & table[entry[k].way].install = entry[k].install)
        | (install_request.valid & install_request.way = entry[k].way))
  end;

-- ORDER
invariant "every frame in exactly one descriptor"
  quiet() -> forall i: FrameId do i < arrived -> described[i] end;

-- DEADLOCK
invariant "table drains once input stops"
  since_input = DRAIN -> quiet();

