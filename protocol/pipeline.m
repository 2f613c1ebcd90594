-- SIZES
const
  ENTRIES: 2;
  WAYS: 2;                -- one set
  KEYS: 2;
  GENS: 4;                -- two-bit install generation
  FRAMES: 2;              -- frames of the two exchanges in one run
  WRITES: 2;              -- installs and removes in one run
  MAX_BEATS: 4;
  TIMEOUT: 4;             -- cycles from a session's last E to its timeout
  MAX_WAIT: 16;           -- cycles after w + 3 by which an install close has acted
  DRAIN: 12;              -- cycles after the last input to an empty table
  OTHER_SET: true;        -- frames of an exchange of another set

-- PIPELINE
-- Cycles count from the header beat on rx_* (cycle 0). Cycles 1 to 3 (input
-- register, header fields, hash) and 5 (hit and way select) only carry the
-- frame here.
  LOOKUP_CYCLE: 4;        -- tag and state read
  S1_CYCLE: 6;
  S2_CYCLE: 7;
  VERDICT_DELAY: 5;       -- last beat to CRC verdict
  ORDER_DELAY: 7;         -- last beat to ordering time
  REGISTER_DELAY: 2;      -- table write to install close registration
  LAST_AGE: MAX_BEATS - 1 + VERDICT_DELAY + 1;

-- SETTLED RULES
-- Each can be turned off for a fault run.
  ACT_ORDER: true;        -- a timeout or install close is handed over in the cycle it acts
  S1_SKIPS_ACTING: true;  -- S1 ignores an entry whose close acts in that cycle
  CLOSE_AFTER_TWO: true;  -- install close registered two cycles after the write
  WAY_IN_CONTINUES: true; -- continues compares the way with the generation
  ONE_CLOSE: true;        -- one timeout or install close a cycle

-- RELEASE 4.1 RULES
-- Setting all four to false gives the session rules of release 4.0.
  REGISTERED_BREAKS: true; -- a session with a registered install close is never continued
  OWN_WAY_FIRST: true;     -- S1 matches a registered session of the frame's way first
  BYPASS_CLOSES: true;     -- a bypassing frame closes a registered session of its way at S2
  HANDOVER_HOLDS: true;    -- only a hand-over in its cycle holds a close back

type
  Entry: 0..ENTRIES-1;
  LastEntry: -1..ENTRIES-1;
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
  Idle: 0..TIMEOUT;
  Lead: -1..1;              -- ordering time minus hand-over cycle
  Lag: -1..1;               -- cycles since the last ordering time, saturated
  FrameSet: array [FrameId] of boolean;
  EntrySet: array [Entry] of boolean;

  OtherFrame: record
    present: boolean;
    entry: LastEntry;
  end;

  EntryState: enum { FREE, RESERVED, OPEN };
  FrameState: enum { COMING, FLIGHT, GONE };
  FrameMode: enum { UNPLACED, BYPASS, BYPASS_CLOSE, SINGLE, MATCH, ALLOCATE };

  TableWay: record
    valid: boolean;
    key: Key;
    gen: Gen;
    install: InstallId;
  end;

  SessionEntry: record
    state: EntryState;
    lock: boolean;
    registered: boolean;  -- install close registered
    wait: 0..MAX_WAIT+1;
    key: Key;
    way: Way;
    gen: Gen;
    install: InstallId;
    expected: Offset;     -- next relative offset
    frames: FrameSet;
    idle: Idle;
  end;

  Descriptor: record
    valid: boolean;
    placed: boolean;
    ordered: boolean;     -- in arrival order within its install
    way: Way;
    install: InstallId;
    frames: FrameSet;
    lead: Lead;
  end;

  Frame: record
    state: FrameState;
    key: Key;
    offset: Offset;
    ends: boolean;        -- End_Sequence, CRC error or size limit
    bypass: boolean;      -- aggregation disabled
    age: Age;
    last_beat: Beat;
    complete: boolean;
    hit: boolean;
    way: Way;
    gen: Gen;
    install: InstallId;
    mode: FrameMode;
    entry: Entry;
    continues: boolean;
    install_close: boolean;  -- held in the registration cycle, closes at E
    ended: boolean;
    late: Descriptor;        -- handed over at E + 1
  end;

  XiWrite: record
    valid: boolean;
    remove: boolean;
    way: Way;
    key: Key;
  end;

  Request: record
    valid: boolean;
    way: Way;
  end;

var
  table: array [Way] of TableWay;
  manager_gen: array [Way] of Gen;
  writes: 0..WRITES;
  xi: XiWrite;
  request: array [1..REGISTER_DELAY] of Request;
  entry: array [Entry] of SessionEntry;
  chosen: LastEntry;
  frame: array [FrameId] of Frame;
  arrived: FrameCount;
  other: array [0..S2_CYCLE+1] of OtherFrame;   -- by age
  aggregation: boolean;
  since_start: 0..2;
  since_input: 0..DRAIN;
  next_offset: array [Key] of Offset;
  delayed: array [0..ORDER_DELAY] of Descriptor;   -- used only without ACT_ORDER
  described: FrameSet;
  last_described: array [InstallId] of LastFrame;
  last_install: array [Way] of InstallId;
  order_lag: Lag;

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

function in_session(i: FrameId): boolean;
begin
  return frame[i].mode = MATCH | frame[i].mode = ALLOCATE;
end;

function holds(i: FrameId; k: Entry): boolean;
begin
  return frame[i].state = FLIGHT & !frame[i].ended
       & (in_session(i) | (frame[i].mode = BYPASS_CLOSE & frame[i].age <= S2_CYCLE))
       & frame[i].entry = k;
end;

function key_elsewhere(key: Key; way: Way): boolean;
begin
  return exists w: Way do w != way & table[w].valid & table[w].key = key end;
end;

function due(k: Entry): boolean;
begin
  return entry[k].state = OPEN & (entry[k].registered | entry[k].idle >= TIMEOUT - 1);
end;

function due_now(k: Entry): boolean;
begin
  return entry[k].state = OPEN
       & ((entry[k].registered & entry[k].wait > 0) | entry[k].idle = TIMEOUT);
end;

function quiet(): boolean;
begin
  return (forall i: FrameId do frame[i].state != FLIGHT end)
       & (forall a: 0..S2_CYCLE+1 do !other[a].present end)
       & (forall k: Entry do entry[k].state = FREE & !entry[k].lock end)
       & (forall d: 0..ORDER_DELAY do !delayed[d].valid end)
       & (forall d: 1..REGISTER_DELAY do !request[d].valid end);
end;

-- Release 4.0 also holds a close back in the S2 cycle of a one-beat frame and
-- while a descriptor with an ordering time of this cycle waits for E + 1.
function short_hold(): boolean;
begin
  return exists i: FrameId do
    frame[i].state = FLIGHT
    & ((frame[i].age = S2_CYCLE & frame[i].complete & frame[i].last_beat = 0 & in_session(i))
       | (frame[i].late.valid & frame[i].late.lead = -1))
  end
  | (other[S2_CYCLE].present & other[S2_CYCLE].entry >= 0);
end;

-- ORDERING UNIT
-- Descriptors leave in the order they are handed over. Ties in ordering time
-- are not checked (see the findings in README.rst).
procedure take_descriptor(lead: Lead; var handed: boolean);
begin
  assert !handed "two descriptors handed over in one cycle";
  handed := true;
  assert lead >= -order_lag "descriptor handed over after one with a later ordering time";
  order_lag := -lead;
end;

procedure hand_over(d: Descriptor; var handed: boolean);
var first: boolean;
begin
  take_descriptor(d.lead, handed);

  if d.placed then
    assert d.install >= last_install[d.way] "descriptor of an earlier install of a way after a later one";
    last_install[d.way] := d.install;
  end;

  first := true;
  for i: FrameId do
    if d.frames[i] then
      assert !described[i] "frame in two descriptors";
      if d.ordered then
        assert i > last_described[d.install] "descriptors of one install out of arrival order";
        last_described[d.install] := i;
      end;
      described[i] := true;
      first := false;
    end;
  end;
  assert !first "empty descriptor";
end;

procedure session_descriptor(k: Entry; lead: Lead; var d: Descriptor);
begin
  d.valid := true;
  d.placed := true;
  d.ordered := true;
  d.way := entry[k].way;
  d.install := entry[k].install;
  d.frames := entry[k].frames;
  d.lead := lead;
end;

procedure own_descriptor(i: FrameId; lead: Lead; var d: Descriptor);
begin
  alias f: frame[i] do
    d.valid := true;
    d.placed := f.hit;
    d.ordered := f.hit & !f.bypass;
    if f.hit then
      d.way := f.way;
      d.install := f.install;
    else
      undefine d.way;
      undefine d.install;
    end;
    for j: FrameId do d.frames[j] := (j = i); end;
    d.lead := lead;
  end;
end;

procedure clear_descriptor(var d: Descriptor);
begin
  undefine d;
  d.valid := false;
end;

-- ENTRY UPDATES
procedure open_entry(k: Entry; i: FrameId);
begin
  alias e: entry[k]; f: frame[i] do
    e.state := OPEN;
    e.registered := false;
    undefine e.wait;
    e.key := f.key;
    e.way := f.way;
    e.gen := f.gen;
    e.install := f.install;
    e.expected := f.offset + 1;
    for j: FrameId do e.frames[j] := (j = i); end;
    e.idle := 0;
  end;
end;

procedure free_entry(k: Entry);
begin
  alias e: entry[k] do
    e.state := FREE;
    e.registered := false;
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

-- INSTALL CLOSE REGISTRATION
-- A held session follows the way of its frame, which writes the entry at S2.
procedure register_way(way: Way);
begin
  for k: Entry do
    if entry[k].state != FREE then
      if entry[k].lock then
        for i: FrameId do
          if holds(i, k) & frame[i].way = way then
            frame[i].install_close := true;
            cover "install close of a held session" true;
          end;
        end;
      elsif entry[k].way = way & !entry[k].registered then
        entry[k].registered := true;
        entry[k].wait := 0;
      end;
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
    if !f.hit then
      f.mode := UNPLACED;
    end;
  end;
end;

-- S1: MATCH, CONTINUES, ALLOCATE, LOCK
procedure stage_one(i: FrameId; acting: EntrySet; var taken: LastEntry);
var found: boolean;
begin
  alias f: frame[i] do
    if !f.hit then
      return;
    end;

    f.bypass := !aggregation;
    found := false;
    if f.bypass then
      if BYPASS_CLOSES then
        for k: Entry do
          alias e: entry[k] do
            if !found & e.state = OPEN & !(S1_SKIPS_ACTING & acting[k])
               & e.way = f.way & e.registered then
              found := true;
              f.entry := k;
            end;
          end;
        end;
      end;
      if !found then
        f.mode := BYPASS;
        return;
      end;
      f.mode := BYPASS_CLOSE;
      cover "bypassing frame meets a registered session" true;
    else
      if OWN_WAY_FIRST then
        for k: Entry do
          alias e: entry[k] do
            if !found & e.state = OPEN & !(S1_SKIPS_ACTING & acting[k]) & e.way = f.way
               & (e.registered | e.key = f.key) then
              found := true;
              f.entry := k;
              cover "frame of a later install meets a registered session" e.registered & e.key != f.key;
            end;
          end;
        end;
      end;
      for k: Entry do
        if !found & entry[k].state = OPEN & entry[k].key = f.key
           & !(S1_SKIPS_ACTING & acting[k]) then
          found := true;
          f.entry := k;
        end;
      end;

      if found then
        f.mode := MATCH;
        alias e: entry[f.entry] do
          f.continues := e.gen = f.gen & e.expected = f.offset
                       & (e.way = f.way | !WAY_IN_CONTINUES)
                       & !(e.registered & REGISTERED_BREAKS);
          assert !(f.continues & e.registered) "session continued after its install close was registered";
          cover "frame meets a session of an older install" e.install != f.install & e.expected = f.offset;
        end;
      else
        for k: Entry do
          if !found & entry[k].state = FREE & !entry[k].lock then
            found := true;
            f.entry := k;
            entry[k].state := RESERVED;
            entry[k].way := f.way;
            entry[k].install := f.install;
          end;
        end;
        if !found then
          f.mode := SINGLE;
          return;
        end;
        f.mode := ALLOCATE;
      end;
    end;

    assert !entry[f.entry].lock "S1 before the previous frame's E";
    entry[f.entry].lock := true;
    taken := f.entry;
  end;
end;

-- S2: EXTEND, BREAK OR OPEN
procedure stage_two(i: FrameId; var handed: boolean);
var d: Descriptor;
begin
  alias f: frame[i] do
    switch f.mode
    case MATCH:
      alias e: entry[f.entry] do
        assert e.state = OPEN "extend or break of a closed entry";
        if f.continues then
          assert e.install = f.install "descriptor spans two installs";
          assert e.key = f.key & e.expected = f.offset "descriptor not contiguous";
          e.frames[i] := true;
          e.expected := f.offset + 1;
          cover "session extended" true;
        else
          session_descriptor(f.entry, 0, d);
          hand_over(d, handed);
          open_entry(f.entry, i);
        end;
      end;
    case BYPASS_CLOSE:
      assert entry[f.entry].state = OPEN "extend or break of a closed entry";
      session_descriptor(f.entry, 0, d);
      hand_over(d, handed);
      entry[f.entry].lock := false;
      free_entry(f.entry);
      cover "bypassing frame closes a session" true;
    case ALLOCATE:
      assert entry[f.entry].state = RESERVED "allocated entry in use";
      open_entry(f.entry, i);
    else
    end;
  end;
end;

-- FRAME END E
procedure frame_end(i: FrameId; var handed: boolean);
var d: Descriptor;
begin
  alias f: frame[i] do
    if in_session(i) then
      alias e: entry[f.entry] do
        assert e.state = OPEN "frame end on a closed entry";
        e.lock := false;
        if f.ends | f.install_close | e.registered then
          session_descriptor(f.entry, f.last_beat + ORDER_DELAY - f.age - 1, f.late);
          free_entry(f.entry);
          cover "held session closes at E for its install" f.install_close & !f.ends;
        else
          e.idle := 0;
        end;
      end;
    elsif f.last_beat >= 2 | f.mode = BYPASS_CLOSE then
      own_descriptor(i, f.last_beat + ORDER_DELAY - f.age - 1, f.late);
    else
      own_descriptor(i, f.last_beat + ORDER_DELAY - f.age, d);
      hand_over(d, handed);
    end;
    f.ended := true;
    cover "frame end after S2" f.age > S2_CYCLE;
  end;
end;

-- TIMEOUT AND INSTALL CLOSE
procedure act_close(k: Entry; var handed: boolean);
var d: Descriptor;
begin
  cover "install close acts" entry[k].registered;
  if entry[k].registered then
    cover "install close waits" entry[k].wait > 2;
  end;
  if ACT_ORDER then
    session_descriptor(k, 0, d);
    hand_over(d, handed);
  else
    session_descriptor(k, 0, delayed[ORDER_DELAY]);
  end;
  free_entry(k);
end;

-- OTHER SET
-- One-beat frames with End_Sequence of an exchange of another set. Each
-- opens a session at S2 and closes it at E, or passes alone, so it only
-- takes entries and hand-over cycles.
procedure other_stage_one(var taken: LastEntry);
begin
  alias o: other[S1_CYCLE] do
    o.entry := -1;
    if aggregation then
      for k: Entry do
        if o.entry = -1 & entry[k].state = FREE & !entry[k].lock then
          o.entry := k;
          entry[k].state := RESERVED;
          entry[k].lock := true;
        end;
      end;
      taken := o.entry;
    end;
  end;
end;

procedure other_frame_end(var handed: boolean);
begin
  alias o: other[S2_CYCLE] do
    if o.entry >= 0 then
      entry[o.entry].lock := false;
      free_entry(o.entry);
    else
      take_descriptor(0, handed);
    end;
  end;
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
    last_install[w] := 0;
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
  for d: 1..REGISTER_DELAY do
    request[d].valid := false;
    undefine request[d].way;
  end;
  for k: Entry do
    entry[k].lock := false;
    free_entry(k);
  end;
  chosen := -1;
  for d: 0..ORDER_DELAY do
    clear_descriptor(delayed[d]);
  end;
  for i: FrameId do
    undefine frame[i];
    frame[i].state := COMING;
    described[i] := false;
  end;
  for n: InstallId do
    last_described[n] := -1;
  end;
  arrived := 0;
  for a: 0..S2_CYCLE+1 do
    other[a].present := false;
    undefine other[a].entry;
  end;
  aggregation := true;
  since_start := 2;
  since_input := DRAIN;
  for x: Key do
    next_offset[x] := 0;
  end;
  order_lag := 1;
end;

-- CLOCK
procedure clock();
var
  acting: EntrySet;
  handed: boolean;
  taken: LastEntry;
  held: boolean;
  input: boolean;
begin
  input := xi.valid | since_start = 0;
  handed := false;
  taken := -1;

  -- lookup read
  for i: FrameId do
    if frame[i].state = FLIGHT & frame[i].age = LOOKUP_CYCLE then
      lookup(i);
    end;
  end;

  -- install close registration
  if request[REGISTER_DELAY].valid then
    register_way(request[REGISTER_DELAY].way);
  end;

  -- S2 and E
  for i: FrameId do
    if frame[i].state = FLIGHT & frame[i].age = S2_CYCLE then
      stage_two(i, handed);
    end;
  end;
  for i: FrameId do
    if frame[i].state = FLIGHT & frame[i].complete & !frame[i].ended
       & frame[i].age = end_age(i) then
      frame_end(i, handed);
    end;
  end;
  if other[S2_CYCLE].present then
    other_frame_end(handed);
  end;

  -- hand-overs at E + 1
  for i: FrameId do
    alias f: frame[i] do
      if f.state = FLIGHT & f.late.valid & f.age = end_age(i) + 1 then
        hand_over(f.late, handed);
        clear_descriptor(f.late);
      end;
    end;
  end;
  if other[S2_CYCLE+1].present & other[S2_CYCLE+1].entry >= 0 then
    take_descriptor(-1, handed);
  end;
  if delayed[0].valid then
    hand_over(delayed[0], handed);
  end;

  -- the close chosen last cycle
  for k: Entry do
    acting[k] := false;
  end;
  if ONE_CLOSE then
    if chosen >= 0 then
      if due_now(chosen) & !entry[chosen].lock then
        held := handed | (!HANDOVER_HOLDS & short_hold());
        cover "close held back" held;
        cover "install close held back" held & entry[chosen].registered;
        acting[chosen] := !held;
      end;
    end;
  else
    for k: Entry do
      acting[k] := due_now(k) & !entry[k].lock;
    end;
  end;
  for i: FrameId do
    if frame[i].state = FLIGHT & frame[i].age = S1_CYCLE & frame[i].hit then
      cover "S1 in the cycle a close of its exchange acts"
        exists k: Entry do acting[k] & entry[k].key = frame[i].key end;
    end;
  end;
  if S1_SKIPS_ACTING then
    for k: Entry do
      if acting[k] then
        act_close(k, handed);
      end;
    end;
  end;

  -- S1
  for i: FrameId do
    if frame[i].state = FLIGHT & frame[i].age = S1_CYCLE then
      stage_one(i, acting, taken);
    end;
  end;
  if other[S1_CYCLE].present then
    other_stage_one(taken);
  end;
  if !S1_SKIPS_ACTING then
    for k: Entry do
      if acting[k] then
        act_close(k, handed);
      end;
    end;
  end;

  -- choice for the next cycle
  -- An S1 that takes the entry due first leaves the next cycle without a close.
  chosen := -1;
  for n: Entry do
    if chosen = -1 & due(n) & (!entry[n].lock | n = taken) then
      chosen := n;
    end;
  end;
  if chosen >= 0 & chosen = taken then
    chosen := -1;
    cover "S1 takes the entry chosen to close" true;
  end;

  -- waiting install closes
  for k: Entry do
    alias e: entry[k] do
      if e.state = OPEN & e.registered then
        assert e.wait <= MAX_WAIT "install close waits too long";
        e.wait := e.wait + 1;
      end;
      if e.state = OPEN & !e.lock & e.idle < TIMEOUT then
        e.idle := e.idle + 1;
      end;
    end;
  end;

  -- tag and state write
  for d: 2..REGISTER_DELAY do
    request[d] := request[d-1];
  end;
  request[1].valid := false;
  undefine request[1].way;
  if xi.valid then
    if CLOSE_AFTER_TWO then
      request[1].valid := true;
      request[1].way := xi.way;
    else
      register_way(xi.way);
    end;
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

  -- delayed closes
  for d: 0..ORDER_DELAY-1 do
    delayed[d] := delayed[d+1];
  end;
  clear_descriptor(delayed[ORDER_DELAY]);

  -- frame ages
  for a: 1..S2_CYCLE+1 do
    other[S2_CYCLE+2-a] := other[S2_CYCLE+1-a];
  end;
  other[0].present := false;
  undefine other[0].entry;
  for i: FrameId do
    alias f: frame[i] do
      if f.state = FLIGHT then
        if f.ended & !f.late.valid then
          undefine f;
          f.state := GONE;
        else
          f.age := f.age + 1;
        end;
      end;
    end;
  end;
  if order_lag < 1 then
    order_lag := order_lag + 1;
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
      f.mode := UNPLACED;
      f.continues := false;
      f.install_close := false;
      f.ended := false;
      clear_descriptor(f.late);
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

rule "other set frame"
  OTHER_SET & since_start = 2 & !receiving()
==>
begin
  other[0].present := true;
  since_start := 0;
  clock();
end;

-- REGISTERS
rule "aggregation off"
  aggregation
==>
begin
  aggregation := false;
end;

-- OWNERSHIP
invariant "one session per exchange without an install close"
  forall k: Entry do forall j: Entry do
    (k != j & entry[k].state = OPEN & entry[j].state = OPEN
     & !entry[k].registered & !entry[j].registered) -> entry[k].key != entry[j].key
  end end;

invariant "lock held only by a frame between S1 and E"
  forall k: Entry do
    entry[k].lock -> ((exists i: FrameId do holds(i, k) end)
                      | (other[S2_CYCLE].present & other[S2_CYCLE].entry = k))
  end;

invariant "every session of a replaced install is closing"
  forall k: Entry do
    (entry[k].state = OPEN & !entry[k].lock & !entry[k].registered)
    -> ((table[entry[k].way].valid & table[entry[k].way].install = entry[k].install)
        | exists d: 1..REGISTER_DELAY do request[d].valid & request[d].way = entry[k].way end)
  end;

invariant "every held session of a replaced install is closing"
  forall i: FrameId do
    (frame[i].state = FLIGHT & in_session(i) & !frame[i].ended & frame[i].age > S2_CYCLE)
    -> ((table[frame[i].way].valid & table[frame[i].way].install = frame[i].install)
        | frame[i].install_close
        | exists d: 1..REGISTER_DELAY do request[d].valid & request[d].way = frame[i].way end)
  end;

-- ORDER
invariant "every frame in exactly one descriptor"
  quiet() -> forall i: FrameId do i < arrived -> described[i] end;

-- DEADLOCK
invariant "table drains once input stops"
  since_input = DRAIN -> quiet();
