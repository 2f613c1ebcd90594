-- SIZES
const
  ENTRIES: 3;
  TIMEOUT_ENTRIES: 2;     -- entries in use in a run with timeouts
  WAYS: 2;                -- one set
  KEYS: 2;
  GENS: 4;                -- two-bit install generation
  FRAMES: 2;              -- frames of the two exchanges in a run with timeouts
  EARLIER: 2;             -- frames in the open sessions a run without timeouts starts from
  LATER: 1;               -- frames of the two exchanges in a run without timeouts
  OTHERS: 1;              -- frames of the other set in a run without timeouts
  FOLLOW_GAP: 2;          -- cycles from the last tracked frame to one more frame without timeouts
  WRITES: 2;              -- installs and removes in one run
  MAX_BEATS: 4;
  TIMEOUT: 4;             -- cycles from a session's last E to its timeout
  MAX_WAIT: 20;           -- cycles after w + 3 or E + 2 by which an install or held close has acted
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

-- RELEASE 4.2 RULES
-- Setting COMPANION_CLOSES to false gives the session rules of release 4.1,
-- and HELD_FROM_E false the continue condition of the release 4.2 RTL.
  COMPANION_CLOSES: true;  -- a frame that matches its own way closes its key's session at another way
  COMPANION_AT_S2: true;   -- that close is handed over at S2 + 1, not at E + 1
  COMPANION_RESERVES: true; -- that session is reserved from S1 to the close
  HELD_CLOSES: true;       -- the session of such a frame with E = S2 gets a held close instead of closing at E
  HELD_BREAKS: true;       -- a session with a held close is never continued
  HELD_FROM_E: true;       -- from its frame's E on, and not only from S2 + 2

type
  Entry: 0..ENTRIES-1;
  LastEntry: -1..ENTRIES-1;
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Gen: 0..GENS-1;
  FrameId: 0..EARLIER+FRAMES-1;
  FrameCount: 0..EARLIER+FRAMES;
  LastFrame: -1..EARLIER+FRAMES-1;
  InstallId: 0..WRITES;
  Offset: 0..2*FRAMES+1;
  Age: 0..LAST_AGE;
  Beat: 0..MAX_BEATS-1;
  Idle: 0..TIMEOUT;
  Lead: -1..1;              -- ordering time minus hand-over cycle
  Lag: -1..1;               -- cycles since the last ordering time, saturated
  Wait: -1..MAX_WAIT+1;     -- cycles since w + 2 or E + 1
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
    held: boolean;        -- held close of a frame with a companion close
    wait: Wait;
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
    ordered: boolean;     -- in arrival order within its exchange
    key: Key;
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
    companion: LastEntry;    -- session of the frame's key at another way, closed at S2 + 1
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
  timeouts: boolean;        -- TIMEOUT set, or 0
  others: 0..OTHERS;
  other: array [0..S2_CYCLE+1] of OtherFrame;   -- by age
  aggregation: boolean;
  since_start: 0..2;
  since_input: 0..DRAIN;
  next_offset: array [Key] of Offset;
  delayed: array [0..ORDER_DELAY] of Descriptor;   -- used only without ACT_ORDER
  described: FrameSet;
  last_described: array [Key] of LastFrame;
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

function free(k: Entry): boolean;
begin
  return entry[k].state = FREE & !entry[k].lock & (!timeouts | k < TIMEOUT_ENTRIES);
end;

function companion_age(i: FrameId): Age;
begin
  if COMPANION_AT_S2 then
    return S2_CYCLE + 1;
  end;
  return end_age(i) + 1;
end;

function reserves(i: FrameId; k: Entry): boolean;
begin
  return frame[i].state = FLIGHT & frame[i].companion = k;
end;

function reserved(k: Entry): boolean;
begin
  return exists i: FrameId do reserves(i, k) end;
end;

-- A close kept past E is due from E + 1, so that it acts from E + 2.
function due(k: Entry): boolean;
begin
  return entry[k].state = OPEN
       & (((entry[k].registered | entry[k].held) & entry[k].wait >= 0)
          | (timeouts & entry[k].idle >= TIMEOUT - 1));
end;

function due_now(k: Entry): boolean;
begin
  return entry[k].state = OPEN
       & (((entry[k].registered | entry[k].held) & entry[k].wait > 0)
          | (timeouts & entry[k].idle = TIMEOUT));
end;

-- In S2 + 1 of its frame the RTL has a held close only as that cycle's
-- decision, and takes it as pending from S2 + 2.
function held_now(k: Entry): boolean;
begin
  return entry[k].held & exists i: FrameId do
    frame[i].state = FLIGHT & frame[i].companion >= 0 & frame[i].age = S2_CYCLE + 1
    & in_session(i) & frame[i].entry = k
  end;
end;

function closing(k: Entry): boolean;
begin
  return entry[k].registered | entry[k].held | reserved(k);
end;

-- A run without timeouts may add one frame, a one-beat frame of the tracked
-- frame's key or one of the other set, exactly FOLLOW_GAP cycles after its
-- last tracked frame. Such a frame can hand over in S2 + 2 of a companion
-- frame and has its S1 in S2 + 1. A frame of any shape took the run too close
-- to the time limit.
function follower_due(): boolean;
begin
  return !timeouts & arrived = EARLIER + LATER
       & frame[EARLIER+LATER-1].state = FLIGHT & frame[EARLIER+LATER-1].age = FOLLOW_GAP;
end;

-- Without timeouts an idle session with no close to come stays open.
function quiet(): boolean;
begin
  return (forall i: FrameId do frame[i].state != FLIGHT end)
       & (forall a: 0..S2_CYCLE+1 do !other[a].present end)
       & (forall k: Entry do
            (entry[k].state = FREE & !entry[k].lock)
            | (!timeouts & entry[k].state = OPEN & !entry[k].lock & !closing(k))
          end)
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
        assert i > last_described[d.key] "descriptors of one exchange out of arrival order";
        last_described[d.key] := i;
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
  d.key := entry[k].key;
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
    d.key := f.key;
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
    e.held := false;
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
    e.held := false;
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
          if holds(i, k) & frame[i].way = way & !frame[i].install_close then
            frame[i].install_close := true;
            cover "install close of a held session" true;
          end;
        end;
      elsif entry[k].way = way & !entry[k].registered then
        entry[k].registered := true;
        if !entry[k].held | entry[k].wait < 0 then
          entry[k].wait := 0;
        end;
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
      if !f.hit & table[w].valid & table[w].key = f.key then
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
-- An entry reserved for a companion close stays locked to the end of the
-- cycle of that close, so a frame whose S1 falls in it neither matches the
-- session nor takes the entry as free.
function usable(k: Entry; acting: EntrySet): boolean;
begin
  return entry[k].state = OPEN & !entry[k].lock & !(S1_SKIPS_ACTING & acting[k]);
end;

procedure stage_one(i: FrameId; acting: EntrySet; var taken: LastEntry; var reserving: LastEntry);
var found: boolean;
var own: boolean;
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
            if !found & usable(k, acting) & e.way = f.way & e.registered then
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
            if !found & usable(k, acting) & e.way = f.way
               & (e.registered | e.key = f.key) then
              found := true;
              f.entry := k;
              cover "frame of a later install meets a registered session" e.registered & e.key != f.key;
            end;
          end;
        end;
      end;
      own := found;
      for k: Entry do
        if !found & usable(k, acting) & entry[k].key = f.key then
          found := true;
          f.entry := k;
        end;
      end;

      if found then
        f.mode := MATCH;
        alias e: entry[f.entry] do
          f.continues := e.gen = f.gen & e.expected = f.offset
                       & (e.way = f.way | !WAY_IN_CONTINUES)
                       & !(e.registered & REGISTERED_BREAKS)
                       & !(e.held & HELD_BREAKS & (HELD_FROM_E | !held_now(f.entry)));
          assert !(f.continues & e.registered) "session continued after its install close was registered";
          assert !(f.continues & e.held) "session continued after its close was held";
          cover "S1 in S2 + 1 of a held session's frame" held_now(f.entry);
          cover "S1 in S2 + 1 of a held session's frame, RO continuing"
            held_now(f.entry) & e.way = f.way & e.gen = f.gen & e.expected = f.offset;
          cover "frame meets a session of an older install" e.install != f.install & e.expected = f.offset;
        end;

        -- companion close
        if own & COMPANION_CLOSES then
          for k: Entry do
            if f.companion = -1 & k != f.entry & usable(k, acting)
               & entry[k].key = f.key & entry[k].way != f.way then
              f.companion := k;
              reserving := k;
              if COMPANION_RESERVES then
                entry[k].lock := true;
              end;
            end;
          end;
        end;
      else
        for k: Entry do
          if !found & free(k) then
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
        assert !e.held "held reason and flags overwritten at a frame's E";
        e.lock := false;
        if (f.ends | f.install_close | e.registered) & f.companion >= 0
           & end_age(i) = S2_CYCLE & HELD_CLOSES then
          -- The session stays open past the companion close at S2 + 1, and
          -- its held or install close counts its bound from E + 2.
          if !e.registered then
            e.wait := -1;
          end;
          if f.install_close then
            e.registered := true;
          end;
          if f.ends then
            e.held := true;
          end;
          e.idle := 0;
          cover "held close" f.ends;
          cover "held close with an install close" f.ends & e.registered;
          cover "install close kept past E" f.install_close & !f.ends;
        elsif f.ends | f.install_close | e.registered then
          session_descriptor(f.entry, f.last_beat + ORDER_DELAY - f.age - 1, f.late);
          free_entry(f.entry);
          cover "held session closes at E for its install" f.install_close & !f.ends;
          cover "frame with a companion close closes at E" f.companion >= 0 & end_age(i) > S2_CYCLE;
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
  cover "held close acts" entry[k].held;
  if entry[k].held then
    cover "held close waits" entry[k].wait > 2;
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
        if o.entry = -1 & free(k) then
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
-- A run without timeouts starts from an idle session of each exchange, J's
-- (key 0) at way 0 and K's (key 1) at way 1, in either order in the entries
-- and with the third entry free. A run with timeouts starts from an empty
-- table and uses two of the entries, as the release 4.1 model did, to stay
-- within the time limit.
ruleset aging: boolean; first: Entry do
startstate
begin
  timeouts := aging;
  others := 0;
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
  for x: Key do
    last_described[x] := -1;
  end;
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

  -- earlier frames
  arrived := EARLIER;
  for i: 0..EARLIER-1 do
    frame[i].state := GONE;
    described[i] := aging;
  end;
  if !aging then
    table[1].valid := true;
    table[1].key := 1;
    table[1].gen := 0;
    table[1].install := 0;
    for x: Key do
      alias e: entry[(first + x) % ENTRIES] do
        e.state := OPEN;
        e.key := x;
        e.way := x;
        e.gen := 0;
        e.install := 0;
        e.expected := 1;
        for j: FrameId do e.frames[j] := (j = x); end;
        e.idle := 0;
      end;
      next_offset[x] := 1;
    end;
  end;
end;
end;

-- CLOCK
procedure clock();
var
  acting: EntrySet;
  handed: boolean;
  taken: LastEntry;
  reserving: LastEntry;
  held: boolean;
  input: boolean;
  d: Descriptor;
begin
  input := xi.valid | since_start = 0;
  handed := false;
  taken := -1;
  reserving := -1;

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

  -- hand-overs at E + 1 and companion closes
  -- A companion close at S2 + 1 has its own cycle as ordering time. The
  -- entry stays locked until the ages move on.
  for i: FrameId do
    alias f: frame[i] do
      if f.state = FLIGHT & f.late.valid & f.age = end_age(i) + 1 then
        hand_over(f.late, handed);
        clear_descriptor(f.late);
      end;
      if f.state = FLIGHT & f.companion >= 0 & f.age = companion_age(i) then
        alias e: entry[f.companion] do
          assert e.state = OPEN & e.key = f.key & e.way != f.way "companion close of a closed entry";
          if COMPANION_AT_S2 then
            session_descriptor(f.companion, 0, d);
          else
            session_descriptor(f.companion, f.last_beat + ORDER_DELAY - f.age, d);
          end;
          hand_over(d, handed);
          free_entry(f.companion);
        end;
        cover "companion close" true;
        cover "companion close of a frame of at most three beats" f.complete & end_age(i) = S2_CYCLE;
        cover "companion close of a four-beat frame" f.complete & f.last_beat = MAX_BEATS - 1;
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
        cover "held close held back" held & entry[chosen].held;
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
      stage_one(i, acting, taken, reserving);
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
  -- An S1 that takes or reserves the entry due first leaves the next cycle
  -- without a close.
  chosen := -1;
  for n: Entry do
    if chosen = -1 & due(n) & (!entry[n].lock | n = taken | n = reserving) then
      chosen := n;
    end;
  end;
  if chosen >= 0 & (chosen = taken | chosen = reserving) then
    cover "S1 takes the entry chosen to close" chosen = taken;
    chosen := -1;
  end;

  -- waiting install and held closes
  -- Both bounds are equal, so the earlier start is the one checked.
  for k: Entry do
    alias e: entry[k] do
      if e.state = OPEN & e.registered then
        assert e.wait <= MAX_WAIT "install close waits too long";
        e.wait := e.wait + 1;
      elsif e.state = OPEN & e.held then
        assert e.wait <= MAX_WAIT "held close waits too long";
        e.wait := e.wait + 1;
      end;
      if timeouts & e.state = OPEN & !e.lock & e.idle < TIMEOUT then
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
      if f.state = FLIGHT & f.companion >= 0 & f.age = companion_age(i) then
        entry[f.companion].lock := false;
        f.companion := -1;
      end;
      if f.state = FLIGHT then
        if f.ended & !f.late.valid & f.companion = -1 then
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
-- lookup read. A key may be installed at a second way, and lookups then take
-- the lower way.
ruleset way: Way; key: Key do
  rule "install write"
    !xi.valid & writes < WRITES & !lookup_now()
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
    (arrived < EARLIER + (timeouts ? FRAMES : LATER)
     | (follower_due() & key = frame[EARLIER+LATER-1].key & single))
    & since_start = 2 & !receiving() & (gap -> next_offset[key] > 0)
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
      f.companion := -1;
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
  OTHER_SET & since_start = 2 & !receiving() & (timeouts | others < OTHERS | follower_due())
==>
begin
  if !timeouts & others < OTHERS then
    others := others + 1;
  end;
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
-- Across ways the Order property stands in for this check, because release
-- 4.1 leaves two open sessions of one exchange at two ways.
invariant "one session per exchange and way without a close to come"
  forall k: Entry do forall j: Entry do
    (k != j & entry[k].state = OPEN & entry[j].state = OPEN & entry[k].way = entry[j].way
     & !closing(k) & !closing(j)) -> entry[k].key != entry[j].key
  end end;

invariant "lock held only by a frame between S1 and E, or to its companion close"
  forall k: Entry do
    entry[k].lock -> ((exists i: FrameId do holds(i, k) end)
                      | (exists i: FrameId do reserves(i, k) end)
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
invariant "every frame in exactly one descriptor or idle session"
  quiet() -> forall i: FrameId do
    i < arrived -> (described[i]
                    | exists k: Entry do entry[k].state = OPEN & entry[k].frames[i] end)
  end;

-- DEADLOCK
invariant "table drains once input stops"
  since_input = DRAIN -> quiet();
