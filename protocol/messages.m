-- SIZES
const
  ENTRIES: 2;
  WAYS: 2;                -- one set
  KEYS: 2;
  GENS: 4;                -- two-bit install generation
  FRAMES: 3;              -- frames in a run from an empty table
  EARLIER: 2;             -- frames in the idle sessions a run may start from
  LATER: 2;               -- frames in a run from those sessions
  MESSAGES: 3;            -- install and remove headers in one run
  CUTS: 1;                -- installs the manager abandons after the header
  LOSSES: 1;              -- headers the engine loses to a core reset
  BAD_SETS: 1;            -- headers whose set fails the hash check

-- SETTLED RULES
-- Each can be turned off for a fault run.
  FIRST_MARKS_HEADER: true;   -- xi_first tells a header from a state beat
  CLOSE_AFTER_LOOKUPS: true;  -- install close registered after older lookups reach S1
  WAY_IN_CONTINUES: true;     -- continues compares the way with the generation

-- RELEASE 4.1 RULES
-- Setting all three to false gives the session rules of release 4.0.
  REGISTERED_BREAKS: true;    -- a session with a registered install close is never continued
  OWN_WAY_FIRST: true;        -- a frame matches a registered session of its way first
  BYPASS_CLOSES: true;        -- a bypassing frame closes a registered session of its way

-- RELEASE 4.2 RULES
-- Setting COMPANION_CLOSES to false gives the session rules of release 4.1.
  COMPANION_CLOSES: true;     -- a frame that matches its own way closes its key's session at another way
  COMPANION_RESERVES: true;   -- that session is reserved until the companion close
  HELD_CLOSES: true;          -- a frame that ends before its companion close gets a held close instead
  HELD_BREAKS: true;          -- a session with a held close is never continued

type
  Entry: 0..ENTRIES-1;
  LastEntry: -1..ENTRIES-1;
  Way: 0..WAYS-1;
  Key: 0..KEYS-1;
  Gen: 0..GENS-1;
  FrameId: 0..EARLIER+FRAMES-1;
  FrameCount: 0..EARLIER+FRAMES;
  LastFrame: -1..EARLIER+FRAMES-1;
  InstallId: 0..MESSAGES;
  Offset: 0..2*FRAMES+1;
  MessageId: 0..MESSAGES;
  FrameSet: array [FrameId] of boolean;

  BeatKind: enum { INSTALL_HEADER, REMOVE_HEADER, STATE_BEAT };
  ManagerState: enum { MANAGER_IDLE, HEADER_SENT };
  InstallState: enum { WAIT_HEADER, WAIT_STATE };
  EntryState: enum { FREE, OPEN };
  FrameState: enum { COMING, LOOKED_UP, IN_SESSION, GONE };

  Beat: record
    kind: BeatKind;
    way: Way;
    key: Key;
    gen: Gen;
    set_ok: boolean;
    install: InstallId;   -- buffer named by the state beat
    message: MessageId;   -- for the check only
  end;

  TableWay: record
    valid: boolean;
    key: Key;
    gen: Gen;
    install: InstallId;
  end;

  SessionEntry: record
    state: EntryState;
    lock: boolean;
    pending: boolean;     -- install close registered
    held: boolean;        -- held close of a frame with a companion close
    key: Key;
    way: Way;
    gen: Gen;
    install: InstallId;
    expected: Offset;
    frames: FrameSet;
  end;

  Frame: record
    state: FrameState;
    key: Key;
    offset: Offset;
    ends: boolean;        -- End_Sequence, CRC error or size limit
    bypass: boolean;      -- aggregation disabled at its S1
    hit: boolean;
    way: Way;
    gen: Gen;
    install: InstallId;
    has_entry: boolean;
    entry: Entry;
    companion: LastEntry; -- session of its key at another way, closed at S2 + 1
  end;

  CloseRequest: record
    valid: boolean;
    after: FrameCount;    -- lookups before the write
  end;

var
  -- exchange manager
  manager: ManagerState;
  manager_way: Way;
  manager_key: Key;
  manager_set_ok: boolean;
  manager_gen: array [Way] of Gen;
  manager_table: array [Way] of record valid: boolean; key: Key; end;
  messages: 0..MESSAGES;
  cuts: 0..CUTS;
  losses: 0..LOSSES;
  bad_sets: 0..BAD_SETS;
  manager_stopped: boolean;   -- tables differ until the manager reinstalls

  -- install link, one beat deep
  link_full: boolean;
  link: Beat;

  -- engine
  install_state: InstallState;
  header: Beat;
  table: array [Way] of TableWay;
  request: array [Way] of CloseRequest;
  entry: array [Entry] of SessionEntry;
  frame: array [FrameId] of Frame;
  looked_up: FrameCount;
  last_frame: FrameCount;
  in_session: FrameCount;
  next_offset: array [Key] of Offset;
  aggregation: boolean;

  -- descriptors
  described: FrameSet;
  last_described: array [Key] of LastFrame;
  last_install: array [Way] of InstallId;

-- FUNCTIONS
function closing(k: Entry): boolean;
begin
  return entry[k].pending | entry[k].held
       | exists i: FrameId do frame[i].state = IN_SESSION & frame[i].companion = k end;
end;

function frame_busy(): boolean;
begin
  return exists i: FrameId do frame[i].state = IN_SESSION end;
end;

function quiet(): boolean;
begin
  return (forall i: FrameId do frame[i].state = COMING | frame[i].state = GONE end)
       & (forall k: Entry do entry[k].state = FREE & !entry[k].lock end)
       & (forall w: Way do !request[w].valid end)
       & !link_full;
end;

procedure send(kind: BeatKind; way: Way; key: Key; gen: Gen; set_ok: boolean; install: InstallId);
begin
  link_full := true;
  link.message := messages;
  link.kind := kind;
  link.way := way;
  link.key := key;
  link.gen := gen;
  link.set_ok := set_ok;
  link.install := install;
end;

-- DESCRIPTOR OUT
-- A bypassing frame is placed but not ordered within its install.
procedure describe(frames: FrameSet; placed: boolean; ordered: boolean;
                   key: Key; way: Way; install: InstallId);
var empty: boolean;
begin
  if placed then
    assert install >= last_install[way] "descriptor of an earlier install of a way after a later one";
    last_install[way] := install;
  end;

  empty := true;
  for i: FrameId do
    if frames[i] then
      assert !described[i] "frame in two descriptors";
      if ordered then
        assert i > last_described[key] "descriptors of one exchange out of arrival order";
        last_described[key] := i;
      end;
      described[i] := true;
      empty := false;
    end;
  end;
  assert !empty "empty descriptor";
end;

-- ENTRY UPDATES
procedure open_entry(k: Entry; i: FrameId);
begin
  alias e: entry[k]; f: frame[i] do
    e.state := OPEN;
    e.pending := false;
    e.held := false;
    e.key := f.key;
    e.way := f.way;
    e.gen := f.gen;
    e.install := f.install;
    e.expected := f.offset + 1;
    for j: FrameId do e.frames[j] := (j = i); end;
  end;
end;

procedure free_entry(k: Entry);
begin
  alias e: entry[k] do
    e.state := FREE;
    e.pending := false;
    e.held := false;
    undefine e.key;
    undefine e.way;
    undefine e.gen;
    undefine e.install;
    undefine e.expected;
    undefine e.frames;
  end;
end;

procedure close_entry(k: Entry);
begin
  describe(entry[k].frames, true, true, entry[k].key, entry[k].way, entry[k].install);
  free_entry(k);
end;

-- TABLE WRITE
-- Every write asks for a close of the way's sessions, which is registered
-- once the frames that read the old word have passed S1.
procedure write_way(way: Way);
begin
  request[way].valid := true;
  request[way].after := looked_up;
end;

-- START
-- A run starts from an empty table or from an idle session of each
-- exchange, J's (key 0) at way 0 and K's (key 1) at way 1. A run from the
-- idle sessions has no cut, lost or dropped message, because the runs from
-- an empty table cover those and with them the model takes too long.
ruleset idle: boolean do
startstate
begin
  manager := MANAGER_IDLE;
  undefine manager_way;
  undefine manager_key;
  undefine manager_set_ok;
  for w: Way do
    manager_gen[w] := 0;
    manager_table[w].valid := false;
    undefine manager_table[w].key;
    table[w].valid := false;
    undefine table[w].key;
    undefine table[w].gen;
    undefine table[w].install;
    request[w].valid := false;
    undefine request[w].after;
  end;
  manager_table[0].valid := true;
  manager_table[0].key := 0;
  table[0].valid := true;
  table[0].key := 0;
  table[0].gen := 0;
  table[0].install := 0;
  messages := 0;
  cuts := 0;
  losses := 0;
  bad_sets := 0;
  manager_stopped := false;
  link_full := false;
  undefine link;
  install_state := WAIT_HEADER;
  undefine header;
  for k: Entry do
    entry[k].lock := false;
    free_entry(k);
  end;
  for i: FrameId do
    undefine frame[i];
    frame[i].state := COMING;
    described[i] := false;
  end;
  looked_up := EARLIER;
  in_session := EARLIER;
  for x: Key do
    next_offset[x] := 0;
  end;
  aggregation := true;
  for x: Key do
    last_described[x] := -1;
  end;
  for w: Way do
    last_install[w] := 0;
  end;

  -- earlier frames
  for i: 0..EARLIER-1 do
    frame[i].state := GONE;
    described[i] := !idle;
  end;
  if idle then
    last_frame := EARLIER + LATER;
    cuts := CUTS;
    losses := LOSSES;
    bad_sets := BAD_SETS;
    manager_table[1].valid := true;
    manager_table[1].key := 1;
    table[1].valid := true;
    table[1].key := 1;
    table[1].gen := 0;
    table[1].install := 0;
    for x: Key do
      alias e: entry[x] do
        e.state := OPEN;
        e.key := x;
        e.way := x;
        e.gen := 0;
        e.install := 0;
        e.expected := 1;
        for j: FrameId do e.frames[j] := (j = x); end;
      end;
      next_offset[x] := 1;
    end;
  else
    last_frame := EARLIER + FRAMES;
  end;
end;
end;

-- EXCHANGE MANAGER
ruleset way: Way; key: Key; set_ok: boolean do
  rule "manager sends install header"
    manager = MANAGER_IDLE & !link_full & messages < MESSAGES & !manager_stopped
    & (set_ok | bad_sets < BAD_SETS)
  ==>
  begin
    manager_gen[way] := (manager_gen[way] + 1) % GENS;
    messages := messages + 1;
    if !set_ok then
      bad_sets := bad_sets + 1;
    end;
    send(INSTALL_HEADER, way, key, manager_gen[way], set_ok, 0);
    manager := HEADER_SENT;
    manager_way := way;
    manager_key := key;
    manager_set_ok := set_ok;
  end;
end;

rule "manager sends state beat"
  manager = HEADER_SENT & !link_full
==>
begin
  send(STATE_BEAT, manager_way, manager_key, manager_gen[manager_way], true, messages);
  if manager_set_ok then
    manager_table[manager_way].valid := true;
    manager_table[manager_way].key := manager_key;
  end;
  manager := MANAGER_IDLE;
  undefine manager_way;
  undefine manager_key;
  undefine manager_set_ok;
end;

rule "manager abandons install"
  manager = HEADER_SENT & cuts < CUTS
==>
begin
  cuts := cuts + 1;
  manager := MANAGER_IDLE;
  undefine manager_way;
  undefine manager_key;
  undefine manager_set_ok;
end;

ruleset way: Way do
  rule "manager sends remove"
    manager = MANAGER_IDLE & !link_full & messages < MESSAGES & !manager_stopped
    & manager_table[way].valid
  ==>
  begin
    messages := messages + 1;
    send(REMOVE_HEADER, way, manager_table[way].key, manager_gen[way], true, 0);
    manager_table[way].valid := false;
    undefine manager_table[way].key;
  end;
end;

-- ENGINE INSTALL PORT
-- Only the install port's loss of its header is modelled, not the rest of a
-- core reset.
rule "engine loses install header"
  install_state = WAIT_STATE & losses < LOSSES
==>
begin
  losses := losses + 1;
  install_state := WAIT_HEADER;
  undefine header;
end;

-- The install close of a write is registered before the next write, which
-- comes at least three cycles later.
rule "engine takes install beat"
  link_full & !(exists w: Way do request[w].valid end)
==>
begin
  -- Without xi_first the engine can only go by position.
  if !FIRST_MARKS_HEADER then
    if install_state = WAIT_HEADER & link.kind = STATE_BEAT then
      link.kind := INSTALL_HEADER;
    elsif install_state = WAIT_STATE then
      link.kind := STATE_BEAT;
    end;
  end;

  -- a header while a state beat is awaited ends the cut message, which is
  -- dropped and counted
  if install_state = WAIT_STATE & link.kind != STATE_BEAT then
    install_state := WAIT_HEADER;
    undefine header;
    cover "header while a state beat is awaited" true;
  end;

  switch install_state
  case WAIT_HEADER:
    switch link.kind
    case INSTALL_HEADER:
      header := link;
      install_state := WAIT_STATE;
    case REMOVE_HEADER:
      table[link.way].valid := false;
      undefine table[link.way].key;
      undefine table[link.way].gen;
      undefine table[link.way].install;
      write_way(link.way);
    case STATE_BEAT:
      -- dropped and counted
      manager_stopped := true;
      cover "state beat without a header" true;
    else
      error "unexpected beat while waiting for a header";
    end;
  case WAIT_STATE:
    switch link.kind
    case STATE_BEAT:
      -- A header that failed the set check is dropped with its state beat.
      assert header.message = link.message "state beat joined to another header";
      if header.set_ok then
        table[header.way].valid := true;
        table[header.way].key := header.key;
        table[header.way].gen := header.gen;
        table[header.way].install := link.install;
        write_way(header.way);
      else
        manager_stopped := true;
        cover "set check fails" true;
      end;
      install_state := WAIT_HEADER;
      undefine header;
    else
      error "unexpected beat while waiting for a state beat";
    end;
  end;

  link_full := false;
  undefine link;
end;

ruleset way: Way do
  rule "engine registers install close"
    request[way].valid & (in_session >= request[way].after | !CLOSE_AFTER_LOOKUPS)
  ==>
  begin
    for k: Entry do
      if entry[k].state = OPEN & entry[k].way = way then
        entry[k].pending := true;
        cover "install close registered" true;
      end;
    end;
    request[way].valid := false;
    undefine request[way].after;
  end;
end;

-- FRAMES
-- A lookup reads the table. S1 and S2 of one frame are one step here,
-- because the entry is locked from S1 on.
ruleset key: Key; gap: boolean; ends: boolean do
  rule "frame looks up"
    looked_up < last_frame & looked_up = in_session & (gap -> next_offset[key] > 0)
  ==>
  begin
    alias f: frame[looked_up] do
      f.state := LOOKED_UP;
      f.key := key;
      f.offset := next_offset[key];
      if gap then
        f.offset := f.offset + 1;
      end;
      next_offset[key] := f.offset + 1;
      f.ends := ends;
      f.has_entry := false;
      f.companion := -1;
      f.hit := false;
      for w: Way do
        if !f.hit & table[w].valid & table[w].key = key then
          f.hit := true;
          f.way := w;
          f.gen := table[w].gen;
          f.install := table[w].install;
        end;
      end;
    end;
    looked_up := looked_up + 1;
  end;
end;

-- The pipeline registers an install close in cycle w + 2, after the S1 of
-- every lookup before the write and before the S1 of any lookup after it.
rule "frame session step"
  in_session < looked_up & !frame_busy()
  & !(exists w: Way do request[w].valid & request[w].after <= in_session end)
==>
var found: boolean;
var own: boolean;
begin
  alias i: in_session; f: frame[in_session] do
    cover "close registration waits for an older lookup"
      exists w: Way do request[w].valid & request[w].after > in_session end;
    f.bypass := !aggregation;
    found := false;
    if f.hit & f.bypass then
      if BYPASS_CLOSES then
        for k: Entry do
          if !found & entry[k].state = OPEN & entry[k].way = f.way & entry[k].pending then
            found := true;
            close_entry(k);
            cover "bypassing frame closes a registered session" true;
          end;
        end;
      end;
    elsif f.hit then
      if OWN_WAY_FIRST then
        for k: Entry do
          alias e: entry[k] do
            if !found & e.state = OPEN & e.way = f.way & (e.pending | e.key = f.key) then
              found := true;
              f.entry := k;
              cover "frame of a later install meets a registered session" e.pending & e.key != f.key;
            end;
          end;
        end;
      end;
      own := found;
      for k: Entry do
        if !found & entry[k].state = OPEN & entry[k].key = f.key then
          found := true;
          f.entry := k;
          cover "frame meets a registered session at another way" entry[k].pending & entry[k].way != f.way;
        end;
      end;

      -- companion close, made at S2 + 1
      if own & COMPANION_CLOSES then
        for k: Entry do
          alias e: entry[k] do
            if f.companion = -1 & k != f.entry & e.state = OPEN
               & e.key = f.key & e.way != f.way then
              f.companion := k;
              e.lock := COMPANION_RESERVES;
              cover "companion close of a registered session" e.pending;
            end;
          end;
        end;
      end;

      if found then
        f.has_entry := true;
        alias e: entry[f.entry] do
          e.lock := true;
          cover "frame meets a session with a held close" e.held;
          if e.gen = f.gen & e.expected = f.offset & (e.way = f.way | !WAY_IN_CONTINUES)
             & !(e.pending & REGISTERED_BREAKS) & !(e.held & HELD_BREAKS) then
            assert !e.pending "session continued after its install close was registered";
            assert !e.held "session continued after its close was held";
            assert e.install = f.install "descriptor spans two installs";
            e.frames[i] := true;
            e.expected := f.offset + 1;
            cover "session extended" true;
          else
            close_entry(f.entry);
            e.lock := true;
            open_entry(f.entry, i);
          end;
        end;
      else
        for k: Entry do
          if !f.has_entry & entry[k].state = FREE & !entry[k].lock then
            f.has_entry := true;
            f.entry := k;
            entry[k].lock := true;
            open_entry(k, i);
          end;
        end;
      end;
    end;
    cover "session opened from a lookup before a write"
      f.has_entry & !(table[f.way].valid & table[f.way].install = f.install);
    f.state := IN_SESSION;
  end;
  in_session := in_session + 1;
end;

-- COMPANION CLOSE AND FRAME END
-- The companion close is handed over at S2 + 1. A frame of four or more
-- beats ends after it and closes its session as in release 4.1. A frame of
-- at most three beats ends at S2, one cycle before it, and only such a frame
-- gets a held close.
procedure companion_close(i: FrameId);
begin
  alias f: frame[i] do
    assert entry[f.companion].state = OPEN & entry[f.companion].key = f.key
         & entry[f.companion].way != f.way "companion close of a closed entry";
    entry[f.companion].lock := false;
    close_entry(f.companion);
    f.companion := -1;
    cover "companion close" true;
  end;
end;

ruleset i: FrameId do
  rule "companion close ahead of the frame end"
    frame[i].state = IN_SESSION & frame[i].companion >= 0
  ==>
  begin
    companion_close(i);
    cover "companion close ahead of the frame end" true;
  end;

  rule "frame end"
    frame[i].state = IN_SESSION
  ==>
  var own: FrameSet;
  begin
    alias f: frame[i] do
      if f.has_entry then
        assert !entry[f.entry].held "held reason and flags overwritten at a frame's end";
        entry[f.entry].lock := false;
      end;

      if f.companion >= 0 then
        alias e: entry[f.entry] do
          -- Without the held close the frame's own session closes first.
          if !HELD_CLOSES & (f.ends | e.pending) then
            close_entry(f.entry);
          end;
          companion_close(i);
          if HELD_CLOSES & f.ends then
            e.held := true;
            cover "held close with an install close" e.pending;
          end;
          cover "held close" HELD_CLOSES & f.ends;
          cover "install close kept past the frame's end" HELD_CLOSES & e.pending & !f.ends;
        end;
      elsif f.has_entry then
        cover "held session closes at its frame's end" entry[f.entry].pending & !f.ends;
        if f.ends | entry[f.entry].pending then
          close_entry(f.entry);
        end;
      else
        for j: FrameId do own[j] := (j = i); end;
        if f.hit then
          describe(own, true, !f.bypass, f.key, f.way, f.install);
        else
          describe(own, false, false, f.key, 0, 0);
        end;
      end;
      undefine f;
      f.state := GONE;
    end;
  end;
end;

-- CLOSES
ruleset k: Entry do
  rule "session times out"
    entry[k].state = OPEN & !entry[k].lock
  ==>
  begin
    close_entry(k);
  end;

  rule "install close acts"
    entry[k].state = OPEN & !entry[k].lock & entry[k].pending
  ==>
  begin
    close_entry(k);
    cover "install close acts" true;
  end;

  rule "held close acts"
    entry[k].state = OPEN & !entry[k].lock & entry[k].held
  ==>
  begin
    close_entry(k);
    cover "held close acts" true;
  end;
end;

rule "run complete"
  quiet()
==>
begin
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

invariant "lock held only by a frame between S1 and its end"
  forall k: Entry do
    entry[k].lock -> exists i: FrameId do
      frame[i].state = IN_SESSION
      & ((frame[i].has_entry & frame[i].entry = k) | frame[i].companion = k)
    end
  end;

invariant "every session of a replaced install is closing"
  forall k: Entry do
    (entry[k].state = OPEN & !entry[k].pending & !request[entry[k].way].valid)
    -> (table[entry[k].way].valid & table[entry[k].way].install = entry[k].install)
  end;

-- ORDER
invariant "every frame in exactly one descriptor"
  quiet() -> forall i: FrameId do i < looked_up -> described[i] end;
