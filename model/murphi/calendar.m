-- Calendar and ring-position messages

const
  CLIENTS: 2;
  PHYS: 2;
  ENTRIES: 2;
  FRAME_ROUNDS: 2;
  ROUNDS: 4;
  COUNT_RANGE: 8;
  GENERATIONS: 8;
  RING_BLOCKS: 4;
  MID_MARK: 1;
  SWITCHES: 2;
  EVENTS: 1;

type
  client_t: 0..CLIENTS;
  client_id: 1..CLIENTS;
  position_t: 0..PHYS-1;
  entry_t: 0..ENTRIES-1;
  round_t: 0..ROUNDS-1;
  frame_t: 0..ROUNDS/FRAME_ROUNDS-1;
  count_t: 0..COUNT_RANGE-1;
  generation_t: 0..GENERATIONS-1;
  calendar_id: 0..1;
  table_t: array[position_t] of client_t;
  flags_t: array[client_id] of boolean;
  counts_t: array[client_id] of count_t;

  handshake_t: record
    request: boolean;
    acknowledge: boolean;
  end;

  config_kind_t: enum { CALENDAR_WRITE, ENABLE_WRITE };
  config_message_t: record
    kind: config_kind_t;
    calendar: calendar_id;
    position: position_t;
    client: client_t;
    enable: boolean;
  end;

  table_message_t: record
    generation: generation_t;
    table: table_t;
    enabled: flags_t;
    lost: flags_t;
    restarted: boolean;
  end;

  snapshot_t: record
    entry: entry_t;
    count: counts_t;
    generation: generation_t;
  end;

  ring_entry_t: record
    round: round_t;
    committed: boolean;
    owner: client_t;
    sequence: count_t;
  end;

  read_state_t: enum { LOST, RECOVERING, RUNNING };
  reader_t: record
    state: read_state_t;
    entry: entry_t;
    position: position_t;
    count: count_t;
  end;

var
  -- line and framers
  line_round: array[position_t] of round_t;
  far_calendar: array[frame_t] of calendar_id;
  locked: array[position_t] of boolean;
  switches: 0..SWITCHES;
  events: 0..EVENTS;
  ring: array[position_t] of array[entry_t] of ring_entry_t;

  -- clk_flx
  flx_reset: boolean;
  commit_valid: boolean;
  commit_round: round_t;
  commit_first: boolean;
  restarted: boolean;
  in_use: calendar_id;
  calendar: array[calendar_id] of table_t;
  enabled: flags_t;
  generation: generation_t;
  table_due: boolean;
  count: counts_t;
  odu_reset_seen: boolean;
  flx_reset_echo: boolean;

  -- clk_odu
  odu_reset: boolean;
  flx_reset_seen: boolean;
  synced: counts_t;
  has_table: boolean;
  table_copy: table_message_t;
  reader: array[client_id] of reader_t;

  -- crossings
  config_link: handshake_t;
  config_held: config_message_t;
  table_link: handshake_t;
  table_held: table_message_t;
  snapshot_link: handshake_t;
  snapshot_held: snapshot_t;

-- modular arithmetic
function next_round(r: round_t): round_t;
begin
  return (r + 1) % ROUNDS;
end;

function round_distance(start: round_t; finish: round_t): round_t;
begin
  return (finish + ROUNDS - start) % ROUNDS;
end;

function next_count(n: count_t): count_t;
begin
  return (n + 1) % COUNT_RANGE;
end;

function distance(start: count_t; finish: count_t): count_t;
begin
  return (finish + COUNT_RANGE - start) % COUNT_RANGE;
end;

function generation_distance(start: generation_t; finish: generation_t): generation_t;
begin
  return (finish + GENERATIONS - start) % GENERATIONS;
end;

function other(p: position_t): position_t;
begin
  return 1 - p;
end;

function frame_of(r: round_t): frame_t;
begin
  return r / FRAME_ROUNDS;
end;

function frame_leader(p: position_t): boolean;
begin
  return line_round[p] % FRAME_ROUNDS = 0 & line_round[other(p)] != next_round(line_round[p]);
end;

function pending(link: handshake_t): boolean;
begin
  return link.request != link.acknowledge;
end;

-- write side
function lost_flags(): flags_t;
var flags: flags_t;
begin
  for c: client_id do
    flags[c] := !(locked[0] & locked[1]);
  end;
  return flags;
end;

function disabled_or_unused(c: client_t): boolean;
begin
  return c = 0 | !enabled[c];
end;

function frozen(): boolean;
begin
  return table_due | pending(table_link);
end;

procedure table_changed();
begin
  generation := (generation + 1) % GENERATIONS;
  table_due := true;
end;

procedure check_lost(before: flags_t);
begin
  if lost_flags() != before then
    table_changed();
  end;
end;

function needed(cell: ring_entry_t): boolean;
var c: client_id;
begin
  if !cell.committed | isundefined(cell.owner) then
    return false;
  end;
  if cell.owner = 0 | isundefined(cell.sequence) then
    return false;
  end;
  c := cell.owner;
  if reader[c].state != LOST & distance(reader[c].count, cell.sequence) < RING_BLOCKS then
    return true;
  end;
  if pending(snapshot_link) & !odu_reset & !isundefined(snapshot_held.generation) then
    if distance(snapshot_held.count[c], cell.sequence) < RING_BLOCKS then
      return true;
    end;
  end;
  return false;
end;

procedure take_snapshot(e: entry_t);
begin
  if !pending(snapshot_link) & !odu_reset_seen & !flx_reset_echo then
    snapshot_held.entry := e;
    snapshot_held.count := count;
    snapshot_held.generation := generation;
    snapshot_link.request := !snapshot_link.request;
  end;
end;

procedure apply_config(message: config_message_t);
var old: client_t;
begin
  if message.kind = ENABLE_WRITE then
    if enabled[message.client] != message.enable then
      enabled[message.client] := message.enable;
      table_changed();
    end;
  elsif message.calendar != in_use then
    calendar[message.calendar][message.position] := message.client;
  else
    old := calendar[message.calendar][message.position];
    if old = message.client then
      cover "live calendar rewritten with its own value" true;
    elsif disabled_or_unused(old) & disabled_or_unused(message.client) then
      cover "live calendar written with its clients disabled" commit_valid;
      calendar[message.calendar][message.position] := message.client;
      table_changed();
    else
      cover "live calendar write dropped" true;
    end;
  end;
end;

-- read side
function owns(t: table_t; c: client_id; p: position_t): boolean;
begin
  return t[p] = c;
end;

function has_position(t: table_t; c: client_id): boolean;
begin
  return exists p: position_t do t[p] = c end;
end;

function first_position(t: table_t; c: client_id): position_t;
begin
  for p: position_t do
    if t[p] = c then
      return p;
    end;
  end;
  error "client without a position";
end;

function visible_fill(c: client_id): count_t;
var d: count_t;
begin
  d := distance(reader[c].count, synced[c]);
  if d > RING_BLOCKS then
    return 0;
  end;
  return d;
end;

procedure make_lost(c: client_id);
begin
  reader[c].state := LOST;
  undefine reader[c].entry;
  undefine reader[c].position;
  undefine reader[c].count;
end;

-- Only differences between counts, and between generations, carry meaning.
-- Shift each group so that its oldest value is zero and forget ring contents
-- that nobody can still read, so that equal situations give equal states.
procedure normalize();
var low: count_t;
    oldest: generation_t;
begin
  for p: position_t do
    for e: entry_t do
      if ring[p][e].committed then
        undefine ring[p][e].round;
        if !needed(ring[p][e]) then
          undefine ring[p][e].owner;
          undefine ring[p][e].sequence;
        end;
      end;
    end;
  end;

  for c: client_id do
    low := synced[c];
    if reader[c].state != LOST then
      if distance(reader[c].count, count[c]) > distance(low, count[c]) then
        low := reader[c].count;
      end;
    end;
    if !isundefined(snapshot_held.generation) then
      if distance(snapshot_held.count[c], count[c]) > distance(low, count[c]) then
        low := snapshot_held.count[c];
      end;
    end;
    count[c] := distance(low, count[c]);
    synced[c] := distance(low, synced[c]);
    if reader[c].state != LOST then
      reader[c].count := distance(low, reader[c].count);
    end;
    if !isundefined(snapshot_held.generation) then
      snapshot_held.count[c] := distance(low, snapshot_held.count[c]);
    end;
    for p: position_t do
      for e: entry_t do
        if ring[p][e].committed & !isundefined(ring[p][e].sequence) then
          if ring[p][e].owner = c then
            ring[p][e].sequence := distance(low, ring[p][e].sequence);
          end;
        end;
      end;
    end;
  end;

  oldest := generation;
  if !isundefined(table_held.generation) then
    if generation_distance(table_held.generation, generation) > generation_distance(oldest, generation) then
      oldest := table_held.generation;
    end;
  end;
  if has_table then
    if generation_distance(table_copy.generation, generation) > generation_distance(oldest, generation) then
      oldest := table_copy.generation;
    end;
  end;
  if !isundefined(snapshot_held.generation) then
    if generation_distance(snapshot_held.generation, generation) > generation_distance(oldest, generation) then
      oldest := snapshot_held.generation;
    end;
  end;
  generation := generation_distance(oldest, generation);
  if !isundefined(table_held.generation) then
    table_held.generation := generation_distance(oldest, table_held.generation);
  end;
  if has_table then
    table_copy.generation := generation_distance(oldest, table_copy.generation);
  end;
  if !isundefined(snapshot_held.generation) then
    snapshot_held.generation := generation_distance(oldest, snapshot_held.generation);
  end;
end;

-- power-on, with client 2 enabled or not
ruleset initially_enabled: boolean do
  startstate "power-on"
  begin
    for p: position_t do
      line_round[p] := 0;
      locked[p] := true;
      for e: entry_t do
        undefine ring[p][e].round;
        ring[p][e].committed := false;
        undefine ring[p][e].owner;
        undefine ring[p][e].sequence;
      end;
    end;
    for f: frame_t do
      far_calendar[f] := 0;
    end;
    switches := 0;
    events := 0;

    flx_reset := false;
    commit_valid := true;
    commit_round := 0;
    commit_first := true;
    restarted := false;
    in_use := 0;
    calendar[0][0] := 1;
    calendar[0][1] := 2;
    calendar[1][0] := 1;
    calendar[1][1] := 1;
    enabled[1] := true;
    enabled[2] := initially_enabled;
    generation := 0;
    table_due := true;
    for c: client_id do
      count[c] := 0;
      synced[c] := 0;
      make_lost(c);
    end;
    odu_reset_seen := false;
    flx_reset_echo := false;

    odu_reset := false;
    flx_reset_seen := false;
    has_table := false;
    undefine table_copy;

    config_link.request := false;
    config_link.acknowledge := false;
    undefine config_held;
    table_link := config_link;
    undefine table_held;
    snapshot_link := config_link;
    undefine snapshot_held;
  end;
end;

-- The line never overwrites a block that the read side, or a snapshot in
-- flight, still refers to, and never runs two rounds ahead of the commit
-- pointer. Both stand in for the ring depth and commit rate of the design.
ruleset p: position_t; c: calendar_id do
  rule "line delivers a round"
    (p = 0 & line_round[0] = line_round[1] | p = 1 & next_round(line_round[1]) = line_round[0])
    & (frame_leader(p) & (c = far_calendar[1 - frame_of(line_round[p])] | switches < SWITCHES)
       | !frame_leader(p) & c = far_calendar[frame_of(line_round[p])])
    & !flx_reset
    & (!locked[p]
       | (!(commit_valid & round_distance(commit_round, line_round[p]) = 2)
          & !needed(ring[p][line_round[p] % ENTRIES])))
  ==>
  var r: round_t;
  begin
    r := line_round[p];
    if frame_leader(p) & c != far_calendar[1 - frame_of(r)] then
      switches := switches + 1;
    end;
    far_calendar[frame_of(r)] := c;

    -- write every slot of the round into its entry
    if locked[p] then
      ring[p][r % ENTRIES].round := r;
      ring[p][r % ENTRIES].committed := false;
      undefine ring[p][r % ENTRIES].owner;
      undefine ring[p][r % ENTRIES].sequence;
    end;
    line_round[p] := next_round(r);
    normalize();
  end;
end;

ruleset p: position_t do
  rule "framer loses lock"
    locked[p] & !flx_reset & events < EVENTS
  ==>
  var before: flags_t;
  begin
    before := lost_flags();
    locked[p] := false;
    commit_valid := false;
    undefine commit_round;
    events := events + 1;
    check_lost(before);
    normalize();
  end;

  rule "framer locks"
    !locked[p] & !flx_reset
  ==>
  var before: flags_t;
  begin
    before := lost_flags();
    locked[p] := true;

    -- restart at the next round that the leading PHY starts
    if locked[other(p)] then
      commit_valid := true;
      commit_first := true;
      restarted := true;
      if round_distance(line_round[p], line_round[other(p)]) = 1 then
        commit_round := line_round[other(p)];
      else
        commit_round := line_round[p];
      end;
    end;
    check_lost(before);
    normalize();
  end;
end;

-- Committing waits while a count leads its synchronized copy by more than
-- one block. This stands in for the 10-bit counts, which the small counts
-- of the model could otherwise alias.
rule "commit a round"
  commit_valid & !flx_reset & locked[0] & locked[1]
  & round_distance(commit_round, line_round[0]) >= 1 & round_distance(commit_round, line_round[0]) <= 2
  & round_distance(commit_round, line_round[1]) >= 1 & round_distance(commit_round, line_round[1]) <= 2
  & (forall c: client_id do distance(synced[c], count[c]) <= 1 end)
==>
var r: round_t;
    e: entry_t;
    owner: client_t;
begin
  r := commit_round;
  e := r % ENTRIES;

  -- apply the C bit at a frame start
  if r % FRAME_ROUNDS = 0 | commit_first then
    if far_calendar[frame_of(r)] != in_use then
      in_use := far_calendar[frame_of(r)];
      if calendar[0] != calendar[1] then
        table_changed();
      end;
    end;
    commit_first := false;
  end;

  take_snapshot(e);

  -- count each slot pair for the client of the calendar in use
  for p: position_t do
    assert !isundefined(ring[p][e].round) & ring[p][e].round = r & !ring[p][e].committed
      "commit of a round that was not written";
    owner := calendar[in_use][p];
    ring[p][e].committed := true;
    ring[p][e].owner := owner;
    if owner != 0 then
      ring[p][e].sequence := count[owner];
      count[owner] := next_count(count[owner]);
    end;
  end;
  commit_round := next_round(r);
  normalize();
end;

ruleset c: client_id do
  rule "count step crosses"
    !flx_reset & !frozen() & synced[c] != count[c]
  ==>
  begin
    synced[c] := next_count(synced[c]);
    normalize();
  end;
end;

-- configuration writes, one per run
ruleset k: calendar_id; c: client_t do
  rule "configuration writes a calendar entry"
    c != 1 & !odu_reset & events < EVENTS & !pending(config_link)
  ==>
  begin
    config_held.kind := CALENDAR_WRITE;
    config_held.calendar := k;
    config_held.position := 1;
    config_held.client := c;
    undefine config_held.enable;
    config_link.request := !config_link.request;
    events := events + 1;
    normalize();
  end;
end;

ruleset b: boolean do
  rule "configuration writes an enable"
    !odu_reset & events < EVENTS & !pending(config_link)
  ==>
  begin
    config_held.kind := ENABLE_WRITE;
    undefine config_held.calendar;
    undefine config_held.position;
    config_held.client := 2;
    config_held.enable := b;
    config_link.request := !config_link.request;
    events := events + 1;
    normalize();
  end;
end;

rule "clk_flx applies a configuration message"
  pending(config_link) & !flx_reset
==>
begin
  assert !isundefined(config_held.kind) "configuration message without data";
  apply_config(config_held);
  config_link.acknowledge := !config_link.acknowledge;
  undefine config_held;
  normalize();
end;

-- table messages
rule "clk_flx sends the table"
  !pending(table_link) & table_due & !flx_reset & !odu_reset_seen & !flx_reset_echo
==>
begin
  table_held.generation := generation;
  table_held.table := calendar[in_use];
  table_held.enabled := enabled;
  table_held.lost := lost_flags();
  table_held.restarted := restarted;
  restarted := false;
  table_link.request := !table_link.request;
  table_due := false;
  normalize();
end;

rule "clk_odu takes a table message"
  pending(table_link) & !odu_reset & !flx_reset_seen
==>
begin
  assert !isundefined(table_held.generation) "table message without data";
  assert !has_table | table_held.generation != table_copy.generation "table message repeated";
  for c: client_id do
    if reader[c].state != LOST then
      if !table_held.enabled[c] | table_held.lost[c] | table_held.restarted then
        make_lost(c);
      else
        for p: position_t do
          if owns(table_copy.table, c, p) != owns(table_held.table, c, p) then
            make_lost(c);
          end;
        end;
      end;
    end;
  end;
  cover "client keeps running through a table change"
    has_table & table_copy.table != table_held.table
    & exists c: client_id do reader[c].state = RUNNING end;
  table_copy := table_held;
  has_table := true;
  table_link.acknowledge := !table_link.acknowledge;
  undefine table_held;
  normalize();
end;

-- snapshots
rule "clk_odu takes a snapshot"
  pending(snapshot_link) & !odu_reset & !flx_reset_seen
==>
begin
  assert !isundefined(snapshot_held.generation) "snapshot without data";
  for c: client_id do
    if reader[c].state = LOST & has_table then
      if table_copy.enabled[c] & !table_copy.lost[c]
         & snapshot_held.generation = table_copy.generation
         & has_position(table_copy.table, c) then
        reader[c].state := RECOVERING;
        reader[c].entry := snapshot_held.entry;
        reader[c].position := first_position(table_copy.table, c);
        reader[c].count := snapshot_held.count[c];
      end;
    end;
  end;
  snapshot_link.acknowledge := !snapshot_link.acknowledge;
  undefine snapshot_held;
  normalize();
end;

-- drop messages while either domain is in reset
rule "clk_odu drops a table message"
  (odu_reset | flx_reset_seen) & pending(table_link)
==>
begin
  table_link.acknowledge := table_link.request;
  undefine table_held;
  normalize();
end;

rule "clk_odu drops a snapshot"
  (odu_reset | flx_reset_seen) & pending(snapshot_link)
==>
begin
  snapshot_link.acknowledge := snapshot_link.request;
  undefine snapshot_held;
  normalize();
end;

-- in-reset flags across the domains
rule "clk_odu sees the clk_flx reset flag"
  flx_reset_seen != flx_reset
==>
begin
  flx_reset_seen := flx_reset;
  if flx_reset_seen then
    for c: client_id do
      make_lost(c);
    end;
    has_table := false;
    undefine table_copy;
  end;
  normalize();
end;

rule "clk_flx sees its reset flag echoed"
  flx_reset_echo != flx_reset_seen
==>
begin
  flx_reset_echo := flx_reset_seen;
  normalize();
end;

rule "clk_flx sees the clk_odu reset flag"
  odu_reset_seen != odu_reset
==>
begin
  odu_reset_seen := odu_reset;
  if !odu_reset_seen then
    table_due := true;
  end;
  normalize();
end;

-- read side
ruleset c: client_id do
  rule "recovering client starts"
    !odu_reset & reader[c].state = RECOVERING & visible_fill(c) >= MID_MARK
  ==>
  begin
    reader[c].state := RUNNING;
    normalize();
  end;

  rule "read side reads a block"
    !odu_reset & reader[c].state = RUNNING & visible_fill(c) > 0
  ==>
  var e: entry_t;
      p: position_t;
  begin
    e := reader[c].entry;
    p := reader[c].position;
    assert ring[p][e].committed "read of an entry that is not committed";
    assert ring[p][e].owner = c "read of another client's entry";
    assert ring[p][e].sequence = reader[c].count "read out of order";

    -- step to the next owned position in calendar order
    reader[c].count := next_count(reader[c].count);
    if p = 0 & owns(table_copy.table, c, 1) then
      reader[c].position := 1;
    else
      reader[c].entry := (e + 1) % ENTRIES;
      reader[c].position := first_position(table_copy.table, c);
    end;
    normalize();
  end;
end;

-- resets of one domain, one event per run
rule "clk_flx reset starts"
  events < EVENTS & !flx_reset & !flx_reset_seen & !flx_reset_echo & !odu_reset & !odu_reset_seen
==>
begin
  flx_reset := true;
  events := events + 1;
  locked[0] := false;
  locked[1] := false;
  commit_valid := false;
  undefine commit_round;
  table_changed();
  normalize();
end;

rule "clk_flx reset ends"
  flx_reset & flx_reset_echo & !pending(table_link) & !pending(snapshot_link)
==>
begin
  flx_reset := false;
  table_due := true;
  normalize();
end;

rule "clk_odu reset starts"
  events < EVENTS & !odu_reset & !odu_reset_seen & !flx_reset & !flx_reset_seen
==>
begin
  odu_reset := true;
  events := events + 1;
  has_table := false;
  undefine table_copy;
  for c: client_id do
    make_lost(c);
  end;
  normalize();
end;

rule "clk_odu reset ends"
  odu_reset & odu_reset_seen & !pending(table_link) & !pending(snapshot_link)
==>
begin
  odu_reset := false;
  normalize();
end;

-- properties
invariant "read side holds the table in use while counts move"
  frozen() | odu_reset | odu_reset_seen | flx_reset | !has_table
  | table_copy.generation = generation;

liveness "enabled clients run"
  forall c: client_id do
    !(enabled[c] & has_position(calendar[in_use], c) & locked[0] & locked[1]
      & !flx_reset & !odu_reset)
    | reader[c].state = RUNNING
  end;
