-- Calendar crossing as built in the RTL

const
  CLIENTS: 2;
  PHYS: 2;
  ENTRIES: 2;
  ROUNDS: 4;
  FRAME_ROUNDS: 2;
  COUNT_RANGE: 16;
  GENERATIONS: 16;
  SWITCHES: 1;
  EVENTS: 1;

  -- A commit covers both positions of a round, as it covers the four positions of a pair in
  -- the block, so the count crosses in units of two blocks and moves one unit a cycle at most.
  UNIT: 2;

  -- 1280 ps and 941.2 ps in steps of 37.65 ps. The ratio 34/25 = 1.36 lies inside the
  -- 1.3597 to 1.3602 that the two 100 ppm tolerances allow.
  FLX_PERIOD: 34;
  ODU_PERIOD: 25;

  FLX_CHOICES: 7;
  ODU_CHOICES: 6;

  FLX_QUIET: 4;
  ODU_QUIET: 6;
  RESET_CYCLES: 4;

type
  phase_t: -FLX_PERIOD..ODU_PERIOD;
  client_t: 0..CLIENTS;
  client_id: 1..CLIENTS;
  phy_t: 0..PHYS-1;
  entry_t: 0..ENTRIES-1;
  round_t: 0..ROUNDS-1;
  frame_t: 0..ROUNDS/FRAME_ROUNDS-1;
  count_t: 0..COUNT_RANGE-1;
  units_t: 0..COUNT_RANGE/UNIT-1;
  fill_t: -COUNT_RANGE/2..COUNT_RANGE/2;
  generation_t: 0..GENERATIONS-1;
  calendar_id: 0..1;
  table_t: array[phy_t] of client_t;
  flags_t: array[client_id] of boolean;
  counts_t: array[client_id] of count_t;
  units_array_t: array[client_id] of units_t;

  write_kind_t: enum { CALENDAR_WRITE, ENABLE_WRITE };
  write_t: record
    kind: write_kind_t;
    calendar: calendar_id;
    client: client_t;
    enable: boolean;
  end;

  stage_t: record
    valid: boolean;
    round: round_t;
    owner: table_t;
  end;

  block_t: record
    round: round_t;
    far: client_t;
    committed: boolean;
    owner: client_t;
    sequence: count_t;
  end;

  read_state_t: enum { LOST, RECOVERING, RUNNING };
  reader_t: record
    state: read_state_t;
    fill: fill_t;
    entry: entry_t;
    position: phy_t;
    next: count_t;
    step: boolean;
    parity: boolean;
    stale: boolean;
  end;

  -- first stage, output and a flag for a change that the first stage let pass one edge
  sync_t: record
    first: boolean;
    out: boolean;
    missed: boolean;
  end;

  flx_options_t: array[0..FLX_CHOICES-1] of boolean;
  odu_options_t: array[0..ODU_CHOICES-1] of boolean;

  count_sync_t: record
    first: units_t;
    out: units_t;
    missed: boolean;
  end;

var
  phase: phase_t;
  flx_limit: 1..128;
  odu_limit: 1..64;

  -- line and framers
  line_round: array[phy_t] of round_t;
  frame_sent: array[phy_t] of boolean;
  far_calendar: array[frame_t] of calendar_id;
  switches: 0..SWITCHES;
  events: 0..EVENTS;
  writes_queued: 0..EVENTS;
  writes_applied: 0..EVENTS;
  ring: array[phy_t] of array[entry_t] of block_t;
  phy_locked: array[phy_t] of boolean;
  frame_start: array[phy_t] of boolean;
  frame_c: array[phy_t] of calendar_id;
  position_valid: array[phy_t] of boolean;
  position: array[phy_t] of round_t;

  -- clk_flx resets
  rst_flx: boolean;
  flx_reset_cycles: 0..RESET_CYCLES;
  odu_in_reset: sync_t;
  odu_quiet: 0..FLX_QUIET;
  flx_quiet: 0..FLX_QUIET;

  -- clk_flx calendars and table
  provisioned: array[calendar_id] of table_t;
  enable: flags_t;
  group_c: calendar_id;
  phy_c: array[phy_t] of calendar_id;
  frame_waiting: array[phy_t] of boolean;
  disagree: boolean;
  locked: array[phy_t] of boolean;
  lost: boolean;
  generation: generation_t;
  message_pending: boolean;
  message_toggle: boolean;
  message_ack: sync_t;
  message_generation: generation_t;
  message_c: calendar_id;
  message_lost: boolean;
  request_sync: sync_t;
  request_seen: boolean;
  request_pending: boolean;
  request: write_t;

  -- clk_flx commit pointer and counts
  commit_round: round_t;
  resync: boolean;
  lookup: stage_t;
  committed: stage_t;
  delayed: stage_t;
  counted: stage_t;
  generation_lookup: generation_t;
  generation_round: generation_t;
  count: counts_t;
  settled: boolean;
  snapshot_toggle: boolean;
  snapshot_ack: sync_t;
  snapshot_entry: entry_t;
  snapshot_count: counts_t;
  snapshot_generation: generation_t;

  -- clk_odu
  rst_odu: boolean;
  odu_reset_cycles: 0..RESET_CYCLES;
  odu_reset_owed: boolean;
  flx_in_reset: sync_t;
  receive_quiet: 0..ODU_QUIET;
  queue_entries: 0..1;
  queue_data: write_t;
  request_toggle: boolean;
  request_ack: sync_t;
  message_sync: sync_t;
  message_seen: boolean;
  table_generation: generation_t;
  table_calendar: table_t;
  table_enable: flags_t;
  table_lost: boolean;
  table_changed: flags_t;
  snapshot_sync: sync_t;
  snapshot_seen: boolean;
  snapshot_valid: boolean;
  gray: array[client_id] of count_sync_t;
  reader: array[client_id] of reader_t;

-- modular arithmetic
function next_round(r: round_t): round_t;
begin
  return (r + 1) % ROUNDS;
end;

function round_distance(start: round_t; finish: round_t): round_t;
begin
  return (finish + ROUNDS - start) % ROUNDS;
end;

function distance(start: count_t; finish: count_t): count_t;
begin
  return (finish + COUNT_RANGE - start) % COUNT_RANGE;
end;

function unit_distance(start: units_t; finish: units_t): units_t;
begin
  return (finish + COUNT_RANGE/UNIT - start) % (COUNT_RANGE/UNIT);
end;

function units_of(n: count_t): units_t;
begin
  return n / UNIT;
end;

function signed_difference(a: count_t; b: count_t): fill_t;
var d: count_t;
begin
  d := distance(b, a);
  if d > COUNT_RANGE/2 then
    return d - COUNT_RANGE;
  end;
  return d;
end;

function other(p: phy_t): phy_t;
begin
  return 1 - p;
end;

function frame_of(r: round_t): frame_t;
begin
  return r / FRAME_ROUNDS;
end;

-- synchronizers
-- The first stage takes a change at the first or the second receiver edge after it, so the
-- output follows 2 to 3 receiver cycles after the source. Cross paths are bounded to 940 ps.
function may_miss(s: sync_t; source: boolean): boolean;
begin
  return s.first != source & !s.missed;
end;

procedure sample(var s: sync_t; source: boolean; late: boolean);
begin
  s.out := s.first;
  if s.first != source & late then
    s.missed := true;
  else
    s.first := source;
    s.missed := false;
  end;
end;

function count_may_miss(s: count_sync_t; source: units_t): boolean;
begin
  return unit_distance(s.first, source) = 1 & !s.missed;
end;

-- Each Gray value is seen for at least one clk_odu edge. This holds only while the bits of one
-- count reach their first stages within 1280 - 941.2 = 338 ps of each other.
procedure sample_count(var s: count_sync_t; source: units_t; late: boolean);
begin
  s.out := s.first;
  if unit_distance(s.first, source) = 2 then
    s.first := (s.first + 1) % (COUNT_RANGE/UNIT);
    s.missed := false;
  elsif s.first != source & late then
    s.missed := true;
  else
    s.first := source;
    s.missed := false;
  end;
end;

-- tables
function has_position(t: table_t; c: client_id): boolean;
begin
  return exists p: phy_t do t[p] = c end;
end;

function first_position(t: table_t; c: client_id): phy_t;
begin
  for p: phy_t do
    if t[p] = c then
      return p;
    end;
  end;
  error "client without a position";
end;

function names_enabled(c: client_t; e: flags_t): boolean;
begin
  return c != 0 & e[c];
end;

-- line
function frame_start_due(p: phy_t): boolean;
begin
  return line_round[p] % FRAME_ROUNDS = 0 & !frame_sent[p];
end;

-- The other PHY has already passed the frame start that PHY p is about to deliver
function frame_follower(p: phy_t): boolean;
begin
  return line_round[other(p)] = next_round(line_round[p])
         | line_round[other(p)] = line_round[p] & frame_sent[other(p)];
end;

function snapshot_relevant(): boolean;
begin
  return snapshot_toggle != snapshot_seen | snapshot_sync.first != snapshot_seen
         | snapshot_sync.out != snapshot_seen | snapshot_valid;
end;

function needed(cell: block_t): boolean;
var c: client_id;
begin
  if !cell.committed | isundefined(cell.owner) then
    return false;
  end;
  if cell.owner = 0 | isundefined(cell.sequence) then
    return false;
  end;
  c := cell.owner;
  if reader[c].state != LOST then
    if distance(reader[c].next, cell.sequence) < COUNT_RANGE/2 then
      return true;
    end;
  end;
  if snapshot_relevant() then
    if distance(snapshot_count[c], cell.sequence) < COUNT_RANGE/2 then
      return true;
    end;
  end;
  return false;
end;

function commit_pointer_live(): boolean;
begin
  return !rst_flx & position_valid[0] & position_valid[1] & !resync;
end;

-- The commit pointer and every stage of the count pipeline have left a round before either PHY
-- writes its entry again. This and needed() stand in for the depth of the ring.
function round_in_use(r: round_t): boolean;
begin
  return commit_pointer_live() & commit_round = r
         | lookup.valid & lookup.round = r
         | committed.valid & committed.round = r
         | delayed.valid & delayed.round = r
         | counted.valid & counted.round = r;
end;

function may_deliver(p: phy_t): boolean;
var r: round_t;
begin
  if frame_start_due(p) then
    return true;
  end;
  r := line_round[p];
  if phy_locked[p] & !rst_flx then
    if round_in_use((r + ROUNDS - ENTRIES) % ROUNDS) | needed(ring[p][r % ENTRIES]) then
      return false;
    end;
  end;
  return true;
end;

-- Only differences between counts carry meaning. Shift them so that the oldest is near zero,
-- keeping the parity of the units, and forget ring tags that nobody can still read. The events
-- of a run bound the number of table changes, so generations are kept as they are.
procedure normalize();
var low: count_t;
    shift: count_t;
    newest: count_t;

begin
  for p: phy_t do
    for e: entry_t do
      if ring[p][e].committed & !isundefined(ring[p][e].owner) then
        undefine ring[p][e].round;
        if !needed(ring[p][e]) then
          undefine ring[p][e].far;
          undefine ring[p][e].owner;
          undefine ring[p][e].sequence;
        end;
      end;
    end;
  end;

  for c: client_id do
    newest := count[c];
    low := newest;
    if distance(gray[c].out * UNIT, newest) > distance(low, newest) then
      low := gray[c].out * UNIT;
    end;
    if distance(gray[c].first * UNIT, newest) > distance(low, newest) then
      low := gray[c].first * UNIT;
    end;
    if snapshot_relevant() then
      if distance(snapshot_count[c], newest) > distance(low, newest) then
        low := snapshot_count[c];
      end;
    end;
    if reader[c].state != LOST then
      if distance(reader[c].next, newest) > distance(low, newest) then
        low := reader[c].next;
      end;
    end;
    for p: phy_t do
      for e: entry_t do
        if ring[p][e].committed & !isundefined(ring[p][e].sequence) then
          if ring[p][e].owner = c then
            if distance(ring[p][e].sequence, newest) > distance(low, newest) then
              low := ring[p][e].sequence;
            end;
          end;
        end;
      end;
    end;
    shift := low - low % (2 * UNIT);
    assert distance(shift, newest) < COUNT_RANGE - 2 * UNIT "count range too small";

    -- Move a snapshot register that no toggle is delivering into the range. Only a toggle
    -- cleared by a clk_flx reset could deliver it again, and clk_odu sees that reset first.
    if distance(snapshot_count[c], newest) > distance(shift, newest) then
      snapshot_count[c] := shift;
    end;

    count[c] := distance(shift, count[c]);
    gray[c].out := units_of(distance(shift, gray[c].out * UNIT));
    gray[c].first := units_of(distance(shift, gray[c].first * UNIT));
    snapshot_count[c] := distance(shift, snapshot_count[c]);
    if reader[c].state != LOST then
      reader[c].next := distance(shift, reader[c].next);
    end;
    for p: phy_t do
      for e: entry_t do
        if ring[p][e].committed & !isundefined(ring[p][e].sequence) then
          if ring[p][e].owner = c then
            ring[p][e].sequence := distance(shift, ring[p][e].sequence);
          end;
        end;
      end;
    end;
  end;

end;

-- clk_flx edge
procedure flx_edge(deliver: array[phy_t] of boolean; switch_c: boolean; acquire: boolean;
                   late_reset: boolean; late_request: boolean; late_message: boolean;
                   late_snapshot: boolean; expire: boolean);
var both_valid, commit, restart, both_in_reset: boolean;
    message_idle, snapshot_idle, odu_ready, flx_open: boolean;
    request_capture, request_apply, calendar_apply, calendar_drop, in_use_change: boolean;
    old_value: client_t;
    enable_next: flags_t;
    pair_ready, judge: boolean;
    phy_c_next: array[phy_t] of calendar_id;
    group_c_next: calendar_id;
    disagree_next, lost_next, table_change: boolean;
    waiting_next: array[phy_t] of boolean;
    message_launch, snapshot_launch: boolean;
    count_now: counts_t;
    lead: round_t;
    flx_calendar: table_t;
    r: round_t;
    e: entry_t;
    f: frame_t;
    o: client_t;
    next_locked: array[phy_t] of boolean;
    next_start: array[phy_t] of boolean;
    next_valid: array[phy_t] of boolean;
    entered: round_t;
    switched: boolean;
    write_calendar: calendar_id;
    write_client: client_t;
begin
  -- combinational values of the cycle
  both_valid := !rst_flx & position_valid[0] & position_valid[1];
  commit := both_valid & !resync
            & round_distance(commit_round, position[0]) <= 1
            & round_distance(commit_round, position[1]) <= 1;
  restart := both_valid & resync;
  if both_valid then
    if round_distance(position[0], position[1]) <= 1 then
      lead := position[1];
    else
      lead := position[0];
    end;
  end;
  both_in_reset := rst_flx & odu_in_reset.out;
  flx_calendar := provisioned[group_c];
  message_idle := message_toggle = message_ack.out;
  snapshot_idle := snapshot_toggle = snapshot_ack.out;
  odu_ready := !odu_in_reset.out & odu_quiet = FLX_QUIET;
  flx_open := !rst_flx & flx_quiet = FLX_QUIET;

  request_capture := !rst_flx & !odu_in_reset.out & !request_pending & request_sync.out != request_seen;
  request_apply := !rst_flx & request_pending & message_idle;
  calendar_apply := false;
  calendar_drop := false;
  in_use_change := false;
  enable_next := enable;
  if request_apply then
    assert writes_applied < writes_queued "configuration write applied twice";
    writes_applied := writes_applied + 1;
    if request.kind = ENABLE_WRITE then
      enable_next[request.client] := request.enable;
    else
      write_calendar := request.calendar;
      write_client := request.client;
      old_value := provisioned[request.calendar][1];
      if request.calendar != group_c
         | (!names_enabled(old_value, enable) & !names_enabled(request.client, enable)) then
        calendar_apply := true;
        in_use_change := request.calendar = group_c & old_value != request.client;
      else
        calendar_drop := true;
      end;
    end;
  end;

  -- C of the group from frame starts of both PHYs, or of a lone one when the window expires
  pair_ready := frame_waiting[0] & frame_waiting[1];
  judge := pair_ready | (expire & (frame_waiting[0] | frame_waiting[1]));
  group_c_next := group_c;
  disagree_next := disagree;
  if judge then
    if phy_c[0] = phy_c[1] then
      group_c_next := phy_c[0];
      disagree_next := false;
    else
      disagree_next := true;
    end;
  end;
  for p: phy_t do
    phy_c_next[p] := phy_c[p];
    if frame_start[p] then
      phy_c_next[p] := frame_c[p];
    end;
    waiting_next[p] := phy_locked[p] & !pair_ready & !expire & (frame_waiting[p] | frame_start[p]);
  end;
  lost_next := !(locked[0] & locked[1]) | disagree;

  table_change := in_use_change | calendar_drop | enable_next != enable
                  | group_c_next != group_c | disagree_next != disagree
                  | phy_c_next[0] != phy_c[0] | phy_c_next[1] != phy_c[1]
                  | phy_locked[0] != locked[0] | phy_locked[1] != locked[1]
                  | lost_next != lost;

  message_launch := flx_open & odu_ready & message_pending & message_idle & !request_apply;
  snapshot_launch := !rst_flx & odu_ready & delayed.valid & snapshot_idle & settled;
  if delayed.valid then
    entered := delayed.round;
  end;

  for c: client_id do
    count_now[c] := count[c];
  end;
  if counted.valid & !both_in_reset then
    e := counted.round % ENTRIES;
    for p: phy_t do
      o := counted.owner[p];
      assert !isundefined(ring[p][e].round) & ring[p][e].round = counted.round & ring[p][e].committed
        "count of a round that was overwritten";
      ring[p][e].owner := o;
      if o != 0 then
        ring[p][e].sequence := count_now[o];
        count_now[o] := (count_now[o] + 1) % COUNT_RANGE;
      else
        undefine ring[p][e].sequence;
      end;
    end;
  end;

  -- commit pointer and count pipeline
  if commit then
    for p: phy_t do
      assert !isundefined(ring[p][commit_round % ENTRIES].round)
             & ring[p][commit_round % ENTRIES].round = commit_round
        "commit of a round that was not written";
      ring[p][commit_round % ENTRIES].committed := true;
    end;
  end;

  if both_in_reset then
    counted.valid := false;
    undefine counted.round;
    undefine counted.owner;
  else
    counted := delayed;
  end;
  if rst_flx then
    delayed.valid := false;
    undefine delayed.round;
    undefine delayed.owner;
  else
    delayed := committed;
  end;
  if rst_flx | !lookup.valid then
    committed.valid := false;
    undefine committed.round;
    undefine committed.owner;
  else
    committed.valid := true;
    committed.round := lookup.round;
    committed.owner := flx_calendar;
  end;
  lookup.valid := commit;
  if commit then
    lookup.round := commit_round;
  else
    undefine lookup.round;
  end;
  undefine lookup.owner;
  if restart then
    commit_round := next_round(lead);
  elsif commit then
    commit_round := next_round(commit_round);
  end;
  resync := !both_valid;

  -- snapshot
  if both_in_reset then
    snapshot_entry := 0;
    snapshot_count := count;
    snapshot_generation := 0;
  elsif snapshot_launch then
    snapshot_entry := entered % ENTRIES;
    snapshot_count := count_now;
    snapshot_generation := generation_round;
  end;
  if rst_flx then
    snapshot_toggle := false;
  elsif snapshot_launch then
    snapshot_toggle := !snapshot_toggle;
  end;
  sample(snapshot_ack, snapshot_seen, late_snapshot);
  generation_round := generation_lookup;
  generation_lookup := generation;

  -- The counts are cleared with the snapshot in a reset of both domains. Keeping them and
  -- clearing the snapshot to them moves only the origin, and clk_odu takes no count then.
  if !both_in_reset then
    count := count_now;
  end;
  settled := !rst_flx;

  -- table message
  if message_launch then
    message_generation := generation;
    message_c := group_c;
    message_lost := lost;
  end;
  if rst_flx then
    message_toggle := false;
  elsif message_launch then
    message_toggle := !message_toggle;
  end;
  if rst_flx | odu_in_reset.out then
    message_pending := true;
  else
    message_pending := (message_pending & !message_launch) | table_change;
  end;
  sample(message_ack, message_seen, late_message);

  -- configuration writes
  if request_capture then
    request := queue_data;
  end;
  if both_in_reset then
    request_pending := false;
  elsif request_capture then
    request_pending := true;
  elsif request_apply then
    request_pending := false;
  end;
  if !request_pending then
    undefine request;
  end;
  if odu_in_reset.out | request_capture then
    request_seen := request_sync.out;
  end;
  sample(request_sync, request_toggle, late_request);

  if both_in_reset then
    for k: calendar_id do
      for p: phy_t do
        provisioned[k][p] := 0;
      end;
    end;
    for c: client_id do
      enable[c] := false;
    end;
    group_c := 0;
    generation := 0;
  else
    if calendar_apply then
      provisioned[write_calendar][1] := write_client;
    end;
    enable := enable_next;
    group_c := group_c_next;
    if table_change then
      generation := (generation + 1) % GENERATIONS;
    end;
  end;

  if rst_flx then
    for p: phy_t do
      locked[p] := false;
      phy_c[p] := 0;
      frame_waiting[p] := false;
    end;
    disagree := false;
    lost := true;
  else
    locked := phy_locked;
    phy_c := phy_c_next;
    frame_waiting := waiting_next;
    disagree := disagree_next;
    lost := lost_next;
  end;

  -- resets
  if odu_in_reset.out then
    odu_quiet := 0;
  elsif odu_quiet < FLX_QUIET then
    odu_quiet := odu_quiet + 1;
  end;
  if rst_flx then
    flx_quiet := 0;
    if flx_reset_cycles < RESET_CYCLES then
      flx_reset_cycles := flx_reset_cycles + 1;
    end;
  elsif flx_quiet < FLX_QUIET then
    flx_quiet := flx_quiet + 1;
  end;
  sample(odu_in_reset, rst_odu, late_reset);

  -- line, framers and slot demux
  switched := false;
  for p: phy_t do
    next_locked[p] := phy_locked[p] & !rst_flx;
    next_start[p] := false;
    next_valid[p] := phy_locked[p] & !rst_flx & position_valid[p];
    if deliver[p] then
      r := line_round[p];
      f := frame_of(r);
      if frame_start_due(p) then
        if !frame_follower(p) then
          if switch_c then
            switched := true;
            far_calendar[f] := 1 - far_calendar[1 - f];
          else
            far_calendar[f] := far_calendar[1 - f];
          end;
        end;
        frame_sent[p] := true;
        if !rst_flx & (phy_locked[p] | acquire) then
          next_locked[p] := true;
          next_start[p] := true;
          frame_c[p] := far_calendar[f];
        end;
      else
        e := r % ENTRIES;
        if phy_locked[p] & !rst_flx then
          ring[p][e].round := r;
          ring[p][e].far := provisioned[far_calendar[f]][p];
          ring[p][e].committed := false;
          undefine ring[p][e].owner;
          undefine ring[p][e].sequence;
          position[p] := r;
          next_valid[p] := true;
        elsif !ring[p][e].committed then
          undefine ring[p][e];
          ring[p][e].committed := false;
        end;
        line_round[p] := next_round(r);
        frame_sent[p] := false;
      end;
    end;
  end;
  if switched then
    switches := switches + 1;
    events := events + 1;
  end;
  phy_locked := next_locked;
  frame_start := next_start;
  position_valid := next_valid;
  for p: phy_t do
    if !frame_start[p] then
      undefine frame_c[p];
    end;
    if !position_valid[p] then
      undefine position[p];
    end;
  end;
  if !commit_pointer_live() & !restart then
    undefine commit_round;
  end;
end;

-- clk_odu edge
procedure odu_edge(read: flags_t; start: flags_t; late_reset: boolean; late_request: boolean;
                   late_message: boolean; late_snapshot: boolean; late_count: flags_t);
var receive_open, request_launch, message_arrived, snapshot_arrived, table_clear: boolean;
    snapshot_current: boolean;
    cause, lose, accept: flags_t;
    base: fill_t;
    p: phy_t;
    e: entry_t;
    changed_next: flags_t;
    new_calendar: table_t;
begin
  receive_open := receive_quiet = ODU_QUIET;

  -- read side, from the registers of the cycle
  snapshot_current := snapshot_valid & snapshot_generation = table_generation;
  for c: client_id do
    cause[c] := !table_enable[c] | table_lost | flx_in_reset.out;
    lose[c] := cause[c] | table_changed[c];
    accept[c] := snapshot_current & reader[c].state = LOST & !cause[c] & !table_changed[c]
                 & !reader[c].stale & has_position(table_calendar, c);
  end;

  for c: client_id do
    if rst_odu | lose[c] then
      reader[c].state := LOST;
      undefine reader[c].fill;
      undefine reader[c].entry;
      undefine reader[c].position;
      undefine reader[c].next;
    elsif accept[c] then
      reader[c].state := RECOVERING;
      reader[c].fill := signed_difference(gray[c].out * UNIT, snapshot_count[c]);
      reader[c].entry := snapshot_entry;
      reader[c].position := first_position(table_calendar, c);
      reader[c].next := snapshot_count[c];
    elsif reader[c].state != LOST then
      base := reader[c].fill;
      if reader[c].step then
        base := base + UNIT;
      end;
      if read[c] then
        p := reader[c].position;
        e := reader[c].entry;
        assert ring[p][e].committed & !isundefined(ring[p][e].owner) "read of a block that is not committed";
        assert ring[p][e].owner = c "read of another client's block";
        assert !isundefined(ring[p][e].far) & ring[p][e].far = c
          "read of a block that the far end sent for another client";
        assert !isundefined(ring[p][e].sequence) & ring[p][e].sequence = reader[c].next "read out of order";
        base := base - 1;
        reader[c].next := (reader[c].next + 1) % COUNT_RANGE;
        if p = 0 & table_calendar[1] = c then
          reader[c].position := 1;
        else
          reader[c].entry := (e + 1) % ENTRIES;
          reader[c].position := first_position(table_calendar, c);
        end;
      end;
      reader[c].fill := base;
      if start[c] then
        reader[c].state := RUNNING;
      end;
    end;

    if rst_odu then
      reader[c].step := false;
    else
      reader[c].step := (gray[c].out % 2 = 1) != reader[c].parity & !accept[c];
    end;
    reader[c].parity := gray[c].out % 2 = 1;
  end;

  -- successor tables, rebuilt in the cycle after a change
  for c: client_id do
    if rst_odu then
      reader[c].stale := true;
    elsif table_changed[1] | table_changed[2] then
      reader[c].stale := reader[c].stale | table_changed[c];
    else
      reader[c].stale := false;
    end;
  end;

  -- write requests to clk_flx
  request_launch := receive_open & !flx_in_reset.out & request_toggle = request_ack.out & queue_entries != 0;
  if rst_odu then
    queue_entries := 0;
    request_toggle := false;
  elsif request_launch then
    queue_entries := 0;
    request_toggle := !request_toggle;
  end;
  sample(request_ack, request_seen, late_request);

  -- table messages
  message_arrived := receive_open & !flx_in_reset.out & message_sync.out != message_seen;
  table_clear := rst_odu & flx_in_reset.out;
  new_calendar := provisioned[message_c];
  for c: client_id do
    changed_next[c] := false;
    if !rst_odu & message_arrived then
      for q: phy_t do
        if (table_calendar[q] = c) != (new_calendar[q] = c) then
          changed_next[c] := true;
        end;
      end;
    end;
  end;
  table_changed := changed_next;
  if table_clear then
    table_generation := 0;
    for q: phy_t do
      table_calendar[q] := 0;
    end;
    for c: client_id do
      table_enable[c] := false;
    end;
    table_lost := true;
  elsif message_arrived then
    table_generation := message_generation;
    table_calendar := new_calendar;
    table_enable := enable;
    table_lost := message_lost;
  end;
  message_seen := message_sync.out;
  sample(message_sync, message_toggle, late_message);

  -- snapshots
  snapshot_arrived := receive_open & !flx_in_reset.out & snapshot_sync.out != snapshot_seen;
  snapshot_valid := !rst_odu & snapshot_arrived;
  snapshot_seen := snapshot_sync.out;
  sample(snapshot_sync, snapshot_toggle, late_snapshot);

  -- committed counts
  for c: client_id do
    sample_count(gray[c], units_of(count[c]), late_count[c]);
  end;

  -- resets
  if rst_odu then
    receive_quiet := 0;
    if odu_reset_cycles < RESET_CYCLES then
      odu_reset_cycles := odu_reset_cycles + 1;
    end;
  elsif receive_quiet < ODU_QUIET then
    receive_quiet := receive_quiet + 1;
  end;
  sample(flx_in_reset, rst_flx, late_reset);
end;

function read_allowed(c: client_id): boolean;
var base: fill_t;
begin
  if reader[c].state != RUNNING | rst_odu then
    return false;
  end;
  if !table_enable[c] | table_lost | flx_in_reset.out | table_changed[c] then
    return false;
  end;
  base := reader[c].fill;
  if reader[c].step then
    base := base + UNIT;
  end;
  return base >= 1;
end;

function start_allowed(c: client_id): boolean;
var base: fill_t;
begin
  if reader[c].state != RECOVERING | rst_odu then
    return false;
  end;
  if !table_enable[c] | table_lost | flx_in_reset.out | table_changed[c] then
    return false;
  end;
  base := reader[c].fill;
  if reader[c].step then
    base := base + UNIT;
  end;
  return base >= 1;
end;

-- A PHY relocks at least a frame after it lost lock, far longer than a table message takes, so
-- clk_flx has sent the loss and seen it acknowledged.
function relock_allowed(): boolean;
begin
  return !message_pending & message_toggle = message_ack.out;
end;

-- The line steps both PHYs at every clk_flx edge, PHY 1 a fixed one block or no block behind
-- PHY 0. A step waits while either PHY may not write.
function line_may_step(): boolean;
begin
  return may_deliver(0) & may_deliver(1);
end;

-- clock edges
-- Each edge chooses among the options open in its state. Option i is taken when bit n of the
-- rule's index is set, n counting the open options before it, so an edge has 2^n instances.
function flx_open_options(): flx_options_t;
var o: flx_options_t;
begin
  o[0] := switches < SWITCHES & events < EVENTS
          & exists p: phy_t do frame_start_due(p) & !frame_follower(p) end;
  o[1] := relock_allowed() & !rst_flx
          & exists p: phy_t do frame_start_due(p) & !phy_locked[p] end;
  o[2] := may_miss(odu_in_reset, rst_odu);
  o[3] := may_miss(request_sync, request_toggle);
  o[4] := may_miss(message_ack, message_seen);
  o[5] := may_miss(snapshot_ack, snapshot_seen);
  o[6] := frame_waiting[0] & !phy_locked[1] & !frame_waiting[1]
          | frame_waiting[1] & !phy_locked[0] & !frame_waiting[0];
  return o;
end;

function odu_open_options(): odu_options_t;
var o: odu_options_t;
begin
  o[0] := may_miss(flx_in_reset, rst_flx);
  o[1] := may_miss(request_ack, request_seen);
  o[2] := may_miss(message_sync, message_toggle);
  o[3] := may_miss(snapshot_sync, snapshot_toggle);
  o[4] := count_may_miss(gray[1], units_of(count[1]));
  o[5] := count_may_miss(gray[2], units_of(count[2]));
  return o;
end;

procedure count_options();
var f: flx_options_t;
    o: odu_options_t;
begin
  f := flx_open_options();
  flx_limit := 1;
  for i: 0..FLX_CHOICES-1 do
    if f[i] then
      flx_limit := flx_limit * 2;
    end;
  end;
  o := odu_open_options();
  odu_limit := 1;
  for i: 0..ODU_CHOICES-1 do
    if o[i] then
      odu_limit := odu_limit * 2;
    end;
  end;
end;

ruleset index: 0..127 do
  rule "clk_flx edge"
    phase >= 0 & index < flx_limit
  ==>
  var open: flx_options_t;
      taken: flx_options_t;
      rest: 0..127;
      deliver: array[phy_t] of boolean;
  begin
    open := flx_open_options();
    rest := index;
    for i: 0..FLX_CHOICES-1 do
      taken[i] := open[i] & rest % 2 = 1;
      if open[i] then
        rest := rest / 2;
      end;
    end;
    deliver[0] := line_may_step();
    deliver[1] := deliver[0];
    flx_edge(deliver, taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6]);
    phase := phase - FLX_PERIOD;
    normalize();
    count_options();
  end;
end;

ruleset index: 0..63 do
  rule "clk_odu edge"
    phase <= 0 & index < odu_limit
  ==>
  var open: odu_options_t;
      taken: odu_options_t;
      rest: 0..63;
      read, start, late_count: flags_t;
  begin
    open := odu_open_options();
    rest := index;
    for i: 0..ODU_CHOICES-1 do
      taken[i] := open[i] & rest % 2 = 1;
      if open[i] then
        rest := rest / 2;
      end;
    end;
    -- The framer asks for a block whenever the fill allows one
    for c: client_id do
      read[c] := read_allowed(c);
      start[c] := start_allowed(c);
    end;
    late_count[1] := taken[4];
    late_count[2] := taken[5];
    odu_edge(read, start, taken[0], taken[1], taken[2], taken[3], late_count);
    phase := phase + ODU_PERIOD;
    normalize();
    count_options();
  end;
end;

-- power-on, with client 2 enabled or not, at every phase of the clocks
ruleset initially_enabled: boolean; start_phase: phase_t do
  startstate "configured"
  begin
    phase := start_phase;
    for p: phy_t do
      line_round[p] := 0;
      frame_sent[p] := false;
      for e: entry_t do
        undefine ring[p][e];
        ring[p][e].committed := false;
      end;
      phy_locked[p] := true;
      frame_start[p] := false;
      undefine frame_c[p];
      position_valid[p] := false;
      undefine position[p];
    end;
    frame_sent[0] := true;
    for f: frame_t do
      far_calendar[f] := 0;
    end;
    switches := 0;
    events := 0;
    writes_queued := 0;
    writes_applied := 0;

    rst_flx := false;
    flx_reset_cycles := 0;
    odu_in_reset.first := false;
    odu_in_reset.out := false;
    odu_in_reset.missed := false;
    odu_quiet := FLX_QUIET;
    flx_quiet := FLX_QUIET;

    provisioned[0][0] := 1;
    provisioned[0][1] := 2;
    provisioned[1][0] := 1;
    provisioned[1][1] := 1;
    enable[1] := true;
    enable[2] := initially_enabled;
    group_c := 0;
    for p: phy_t do
      phy_c[p] := 0;
      frame_waiting[p] := false;
      locked[p] := true;
    end;
    disagree := false;
    lost := false;
    generation := 1;
    message_pending := true;
    message_toggle := false;
    message_ack := odu_in_reset;
    message_generation := 0;
    message_c := 0;
    message_lost := true;
    request_sync := odu_in_reset;
    request_seen := false;
    request_pending := false;
    undefine request;

    undefine commit_round;
    resync := true;
    lookup.valid := false;
    undefine lookup.round;
    undefine lookup.owner;
    committed := lookup;
    delayed := lookup;
    counted := lookup;
    generation_lookup := 1;
    generation_round := 1;
    for c: client_id do
      count[c] := 0;
      snapshot_count[c] := 0;
    end;
    settled := false;
    snapshot_toggle := false;
    snapshot_ack := odu_in_reset;
    snapshot_entry := 0;
    snapshot_generation := 0;

    rst_odu := false;
    odu_reset_cycles := 0;
    odu_reset_owed := false;
    flx_in_reset := odu_in_reset;
    receive_quiet := ODU_QUIET;
    queue_entries := 0;
    undefine queue_data;
    request_toggle := false;
    request_ack := odu_in_reset;
    message_sync := odu_in_reset;
    message_seen := false;
    table_generation := 0;
    for p: phy_t do
      table_calendar[p] := 0;
    end;
    for c: client_id do
      table_enable[c] := false;
      table_changed[c] := false;
    end;
    table_lost := true;
    snapshot_sync := odu_in_reset;
    snapshot_seen := false;
    snapshot_valid := false;
    for c: client_id do
      gray[c].first := 0;
      gray[c].out := 0;
      gray[c].missed := false;
      reader[c].state := LOST;
      undefine reader[c].fill;
      undefine reader[c].entry;
      undefine reader[c].position;
      undefine reader[c].next;
      reader[c].step := false;
      reader[c].parity := false;
      reader[c].stale := true;
    end;
    normalize();
    count_options();
  end;
end;

-- configuration writes, queued in clk_odu
-- Calendar A is in use in a run with a write. Its PHY 1 entry is cleared, which is accepted only
-- with client 2 disabled, or calendar B's is given to client 2.
ruleset k: calendar_id do
  rule "configuration writes a calendar entry"
    !rst_odu & events < EVENTS & queue_entries = 0
  ==>
  begin
    queue_data.kind := CALENDAR_WRITE;
    queue_data.calendar := k;
    queue_data.client := 2 * k;
    undefine queue_data.enable;
    queue_entries := 1;
    events := events + 1;
    writes_queued := writes_queued + 1;
    normalize();
    count_options();
  end;
end;

ruleset b: boolean do
  rule "configuration writes an enable"
    !rst_odu & events < EVENTS & queue_entries = 0
  ==>
  begin
    queue_data.kind := ENABLE_WRITE;
    undefine queue_data.calendar;
    queue_data.client := 2;
    queue_data.enable := b;
    queue_entries := 1;
    events := events + 1;
    writes_queued := writes_queued + 1;
    normalize();
    count_options();
  end;
end;

-- lock loss, taken at the last clk_flx edge
ruleset p: phy_t do
  rule "framer loses lock"
    phy_locked[p] & !rst_flx & events < EVENTS
  ==>
  begin
    phy_locked[p] := false;
    events := events + 1;
    normalize();
    count_options();
  end;
end;

-- resets, each taken at the last edge of its own clock
-- In a reset of both domains, clk_odu enters reset at any time after clk_flx
ruleset both: boolean do
  rule "clk_flx reset starts"
    !rst_flx & !rst_odu & events < EVENTS
  ==>
  begin
    rst_flx := true;
    flx_reset_cycles := 0;
    odu_reset_owed := both;
    events := events + 1;
    normalize();
    count_options();
  end;
end;

rule "clk_odu reset starts"
  !rst_odu & !rst_flx & events < EVENTS
==>
begin
  rst_odu := true;
  odu_reset_cycles := 0;
  events := events + 1;
  normalize();
  count_options();
end;

rule "clk_odu reset of both starts"
  odu_reset_owed & !rst_odu
==>
begin
  rst_odu := true;
  odu_reset_cycles := 0;
  odu_reset_owed := false;
  normalize();
  count_options();
end;

rule "clk_flx reset ends"
  rst_flx & flx_reset_cycles = RESET_CYCLES & !odu_reset_owed
==>
begin
  rst_flx := false;
  flx_reset_cycles := 0;
  normalize();
  count_options();
end;

rule "clk_odu reset ends"
  rst_odu & odu_reset_cycles = RESET_CYCLES & !odu_reset_owed
==>
begin
  rst_odu := false;
  odu_reset_cycles := 0;
  normalize();
  count_options();
end;

-- properties
liveness "enabled clients run"
  forall c: client_id do
    !(enable[c] & has_position(provisioned[group_c], c) & phy_locked[0] & phy_locked[1]
      & !rst_flx & !rst_odu)
    | reader[c].state = RUNNING
  end;
